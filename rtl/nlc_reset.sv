module nlc_reset (
  input  logic clk,
  input  logic reset_in,
  output logic [22:1] reset_stage
);

  logic [22:2] delayed;

  assign reset_stage[1] = reset_in;

  // asserted at every stage at once, released one stage per edge
  for (genvar stage = 2; stage <= 22; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      delayed[stage] <= reset_stage[stage - 1];
    end
    assign reset_stage[stage] = reset_in | delayed[stage];
  end

endmodule
