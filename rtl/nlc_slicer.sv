module nlc_slicer
  import nlc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic hold,
  input  logic reset,
  input  logic [DECISION_WIDTH-1:0] coarse,
  input  logic valid,
  input  logic [SEQUENCE_WIDTH-1:0] slot,
  input  logic switch_pending,
  input  logic [SEQUENCE_WIDTH-1:0] switch_slot,
  output logic [DECISION_WIDTH-1:0] decision,
  output logic decision_valid,
  output logic decision_switch,
  output logic switch_done
);

  localparam logic [SEQUENCE_WIDTH-1:0] HALF_RANGE = 1 << (SEQUENCE_WIDTH - 1);

  logic open;
  logic stage_clock;
  logic reached;
  logic switching;

  assign open = ~hold;

  // the switch goes with the first slot at or past the switch marker
  assign reached = (slot - switch_slot) < HALF_RANGE;
  assign switching = switch_pending & reached;
  assign switch_done = open & ~reset & switching;

  nlc_clock_gate u_gate (
    .clk(clk),
    .enable(open | reset),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  // code is bit 7 inverted over bit 6 of each part
  always_ff @(posedge stage_clock) begin
    decision <= coarse ^ 8'b1010_1010;
    if (reset) begin
      decision_valid <= 1'b0;
      decision_switch <= 1'b0;
    end else begin
      decision_valid <= valid;
      decision_switch <= switching;
    end
  end

endmodule
