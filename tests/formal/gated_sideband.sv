// revision B's sideband against release 1.0's
// Module names with the prefix b_ are revision B's copy.
`include "proof_harness.svh"

module gated_sideband
  import nlc_pkg::*;
(
  input logic                    clk,
  input logic                    scan_en,
  input logic                    hold,
  input logic                    reset,
  input logic                    valid,
  input logic [2*BANDS-1:0][5:0] read_index
);

  logic [2*BANDS-1:0] frozen_read_valid;
  logic [2*BANDS-1:0] gated_read_valid;

  nlc_sideband u_frozen (
    .clk (clk), .scan_en (scan_en), .hold (hold), .reset (reset), .valid (valid),
    .read_index (read_index), .read_valid (frozen_read_valid)
  );

  b_nlc_sideband u_gated (
    .clk (clk), .scan_en (scan_en), .hold (hold), .reset (reset), .valid (valid),
    .read_index (read_index), .read_valid (gated_read_valid)
  );

  // reset first, scan_en low throughout
  `RESET_FIRST

  // register state, equal at power-up and after
  logic state_equal;

  assign state_equal = u_gated.write_index == u_frozen.write_index && u_gated.entry == u_frozen.entry &&
                       gated_read_valid == frozen_read_valid;

  always_comb
    if (!started)
      assume (state_equal);

  // invariants
  // A trace that looks for the first difference at the outputs leaves these out.
  always_comb
    if (started)
      state_registers: assert (state_equal);

  always_comb
    if (started)
      out_read_valid: assert (gated_read_valid == frozen_read_valid);

endmodule
