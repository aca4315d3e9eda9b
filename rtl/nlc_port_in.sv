module nlc_port_in (
  input  logic clk,
  input  logic rst_n,
  input  logic [127:0] in_sym,
  input  logic in_valid,
  input  logic in_frame,
  input  logic in_hold,
  output logic [127:0] symbol,
  output logic valid,
  output logic frame,
  output logic [7:0] hold_region,
  output logic reset
);

  // one hold copy for each region of the die
  always_ff @(posedge clk) begin
    symbol <= in_sym;
    valid <= in_valid;
    frame <= in_frame;
    hold_region <= {8{in_hold}};
    reset <= ~rst_n;
  end

endmodule
