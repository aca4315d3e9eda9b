// revision B's marker unit against release 1.0's
// Module names with the prefix b_ are revision B's copy.
`include "proof_harness.svh"

module gated_marker
  import nlc_pkg::*;
(
  input logic             clk,
  input logic             scan_en,
  input logic             hold,
  input logic             reset,
  input logic             valid,
  input logic             frame,
  input logic [BANDS-1:0] skew_write,
  input logic [5:0]       skew_value,
  input logic             switch_ready,
  input logic [BANDS-1:0] change_done,
  input logic [BANDS-1:0] switch_done
);

  typedef struct packed {
    logic [BANDS-1:0]                     skew_pending;
    logic [BANDS-1:0]                     change_tagged;
    logic [BANDS-1:0][SEQUENCE_WIDTH-1:0] change_slot;
    logic [BANDS-1:0][SEQUENCE_WIDTH-1:0] change_before;
    logic [BANDS-1:0][SEQUENCE_WIDTH-1:0] change_target;
    logic [BANDS-1:0]                     change_redirect;
    logic                                 switch_taken;
    logic [BANDS-1:0]                     switch_pending;
    logic [SEQUENCE_WIDTH-1:0]            switch_slot;
  } outputs_t;

  outputs_t frozen, gated;

  // ports but clk and scan_en, on the outputs of one copy
  `define MARKER_PORTS(copy) \
    .hold            (hold), \
    .reset           (reset), \
    .valid           (valid), \
    .frame           (frame), \
    .skew_write      (skew_write), \
    .skew_value      (skew_value), \
    .switch_ready    (switch_ready), \
    .change_done     (change_done), \
    .switch_done     (switch_done), \
    .skew_pending    (copy.skew_pending), \
    .change_tagged   (copy.change_tagged), \
    .change_slot     (copy.change_slot), \
    .change_before   (copy.change_before), \
    .change_target   (copy.change_target), \
    .change_redirect (copy.change_redirect), \
    .switch_taken    (copy.switch_taken), \
    .switch_pending  (copy.switch_pending), \
    .switch_slot     (copy.switch_slot)

  nlc_marker u_frozen (
    .clk             (clk),
    `MARKER_PORTS(frozen)
  );

  b_nlc_marker u_gated (
    .clk             (clk),
    .scan_en         (scan_en),
    `MARKER_PORTS(gated)
  );

  // reset first, scan_en low throughout
  `RESET_FIRST

  // register state
  // Both copies start from one arbitrary power-up state, and every register
  // stays equal to its frozen counterpart.
  `define SAME(path) (u_gated.path == u_frozen.path)

  logic [BANDS-1:0] band_equal;
  logic             state_equal;

  for (genvar b = 0; b < BANDS; b++) begin : g_band
    assign band_equal[b] = `SAME(g_band[b].skew) && `SAME(g_band[b].target) && `SAME(g_band[b].offset);
  end

  assign state_equal = `SAME(sequence_number) && `SAME(switch_busy) && (&band_equal) && gated == frozen;

  always_comb
    if (!started)
      assume (state_equal);

  // invariants
  // A trace that looks for the first difference at the outputs leaves these out.
  always_comb
    if (started)
      state_registers: assert (&band_equal && `SAME(sequence_number) && `SAME(switch_busy));

  // outputs
  always_comb
    if (started) begin
      out_skew_pending: assert (gated.skew_pending == frozen.skew_pending);
      out_change_tagged: assert (gated.change_tagged == frozen.change_tagged);
      out_change_slot: assert (gated.change_slot == frozen.change_slot);
      out_change_before: assert (gated.change_before == frozen.change_before);
      out_change_target: assert (gated.change_target == frozen.change_target);
      out_change_redirect: assert (gated.change_redirect == frozen.change_redirect);
      out_switch_taken: assert (gated.switch_taken == frozen.switch_taken);
      out_switch_pending: assert (gated.switch_pending == frozen.switch_pending);
      out_switch_slot: assert (gated.switch_slot == frozen.switch_slot);
    end

endmodule
