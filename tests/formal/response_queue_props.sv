// properties of the response queue, bound into it
module nlc_response_queue_props (
  input logic       clk,
  input logic       reset,
  input logic [2:0] count,
  input logic       push,
  input logic       pop
);
  logic started = 1'b0;
  always_ff @(posedge clk)
    started <= 1'b1;
  // every run starts in reset
  always_comb
    if (!started)
      assume (reset);
  // a full queue pops on the same edge, so no entry waits in the slot that the write pointer names
  always_ff @(posedge clk)
    if (started && !reset) begin
      full_pops: assert (count != 3'd5 || pop);
      bounded: assert (count <= 3'd5);
      full: cover (count == 3'd5 && push);
    end
endmodule

bind nlc_response_queue nlc_response_queue_props u_props (.clk, .reset, .count, .push, .pop);
