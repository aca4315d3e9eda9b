// revision B's configuration unit against release 1.0's
// Module names with the prefix b_ are revision B's copy.
`include "proof_harness.svh"

module gated_config
  import nlc_pkg::*;
(
  input logic                         clk,
  input logic                         scan_en,
  input logic                         reset,
  input logic [15:0]                  cfg_in_data,
  input logic                         cfg_in_valid,
  input logic                         cfg_in_first,
  input logic                         cfg_in_last,
  input logic [BANDS-1:0]             skew_pending,
  input logic                         switch_taken,
  input logic [BANDS-1:0]             band_switched,
  input logic [63:0]                  macro_data
);

  localparam int OUTPUTS = 2 * BANDS;

  logic [15:0]                  frozen_data, gated_data;
  logic                         frozen_valid, gated_valid;
  logic                         frozen_first, gated_first;
  logic                         frozen_last, gated_last;
  logic [BANDS-1:0]             frozen_skew_write, gated_skew_write;
  logic [5:0]                   frozen_skew_value, gated_skew_value;
  logic                         frozen_switch_ready, gated_switch_ready;
  logic [BANDS*2*GROUPS*16-1:0] frozen_shadow, gated_shadow;

  nlc_config u_frozen (
    .clk           (clk),
    `CONFIG_PORTS(frozen)
  );

  b_nlc_config u_gated (
    .clk           (clk),
    .scan_en       (scan_en),
    `CONFIG_PORTS(gated)
  );

  // one memory read word for both copies
  assign u_frozen.u_store.u_ram.u_macro.rd_out = macro_data;
  assign u_gated.u_store.u_ram.u_macro.rd_out = macro_data;

  // reset first, scan_en low throughout
  `RESET_FIRST

  // register state
  // Both copies start from one arbitrary power-up state, and every register
  // stays equal to its frozen counterpart.
  `define SAME(path) (u_gated.path == u_frozen.path)

  logic [OUTPUTS*GROUPS-1:0] shadow_equal;
  logic [4:0]                entry_equal;
  logic                      ports_equal;
  logic                      parser_equal;
  logic                      registers_equal;
  logic                      store_equal;
  logic                      queue_equal;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign shadow_equal[o * GROUPS + g] = `SAME(u_store.shadow[o][g]);
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_entry
    assign entry_equal[i] = `SAME(u_queue.entry[i]);
  end

  assign ports_equal = `SAME(in_data) && `SAME(in_valid) && `SAME(in_first) && `SAME(in_last) &&
                       `SAME(cfg_out_valid) && `SAME(cfg_out_first) && `SAME(cfg_out_last) &&
                       `SAME(cfg_out_data);

  assign parser_equal = `CONFIG_PARSER_EQUAL;
  assign registers_equal = `CONFIG_REGISTERS_EQUAL;
  assign store_equal = `CONFIG_STORE_EQUAL(&shadow_equal);

  assign queue_equal = `SAME(u_queue.spare_valid) && `SAME(u_queue.spare_reply) &&
                       `SAME(u_queue.delay_valid) && `SAME(u_queue.delay_entry) &&
                       (&entry_equal) && `SAME(u_queue.write_slot) &&
                       `SAME(u_queue.read_slot) && `SAME(u_queue.count) &&
                       `SAME(u_queue.remaining) && `SAME(u_queue.idle) &&
                       `SAME(u_queue.coefficient_reply) && `SAME(u_queue.held_word);

  always_comb
    if (!started) begin
      assume (ports_equal && parser_equal && registers_equal && store_equal && queue_equal);
    end

  // invariants
  // A trace that looks for the first difference at the outputs leaves these out.
  always_comb
    if (started) begin
      state_ports: assert (ports_equal);
      state_parser: assert (parser_equal);
      state_registers: assert (registers_equal);
      state_store: assert (store_equal);
      state_queue: assert (queue_equal);
    end

  // outputs
  always_comb
    if (started) begin
      out_valid: assert (gated_valid == frozen_valid);
      out_first: assert (gated_first == frozen_first);
      out_last: assert (gated_last == frozen_last);
      out_data: assert (gated_data == frozen_data);
      out_skew_write: assert (gated_skew_write == frozen_skew_write);
      out_skew_value: assert (gated_skew_value == frozen_skew_value);
      out_switch_ready: assert (gated_switch_ready == frozen_switch_ready);
      out_shadow: assert (gated_shadow == frozen_shadow);
    end

endmodule
