// revision B1's configuration unit against revision B's
// Module names with the prefix b1_ are B1's copy. Bits 12:11 of the data word
// of a STATUS read are left out of the comparison, and only there, which a
// monitor on revision B's output port decides.
`include "proof_harness.svh"

module config_status_flags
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

  localparam logic [15:0] STATUS_HEADER = 16'h2005;
  localparam logic [15:0] FLAG_BITS = 16'h1800;

  logic [15:0]                 base_data, flags_data;
  logic                        base_valid, flags_valid;
  logic                        base_first, flags_first;
  logic                        base_last, flags_last;
  logic [BANDS-1:0]            base_skew_write, flags_skew_write;
  logic [5:0]                  base_skew_value, flags_skew_value;
  logic                        base_switch_ready, flags_switch_ready;
  logic [BANDS*2*GROUPS*16-1:0] base_shadow, flags_shadow;

  nlc_config u_base (
    .clk           (clk),
    .scan_en       (scan_en),
    `CONFIG_PORTS(base)
  );

  b1_nlc_config u_flags (
    .clk           (clk),
    .scan_en       (scan_en),
    `CONFIG_PORTS(flags)
  );

  // one memory read word for both copies
  assign u_base.u_store.u_ram.u_macro.rd_out = macro_data;
  assign u_flags.u_store.u_ram.u_macro.rd_out = macro_data;

  // reset first, scan_en low throughout
  `RESET_FIRST

  // data word of a STATUS read
  // The reply of an ok read leaves as a header that is not last, followed on
  // the next edge by its data word.
  logic status_header;
  logic status_word;
  logic [15:0] compared;

  always_ff @(posedge clk)
    status_header <= base_valid && base_first && !base_last && base_data == STATUS_HEADER;

  assign status_word = status_header && base_valid && !base_first;
  assign compared = status_word ? ~FLAG_BITS : '1;

  // register state
  // Both copies start from one arbitrary power-up state, and every register
  // they share stays equal, but for bits 12:11 of a STATUS read's data word on
  // its way through the response queue.
  `define SAME(path) (u_flags.path == u_base.path)

  // queue entry: opcode 33:30, status 29:27, argument 26:19, data 18:3, length 2:0
  function automatic logic status_entry(input logic [33:0] entry);
    return entry[33:30] == 4'd2 && entry[29:27] == 3'd0 && entry[26:19] == 8'd5 && entry[2:0] == 3'd1;
  endfunction

  function automatic logic entry_equal(input logic [33:0] flags, input logic [33:0] base);
    return flags[33:16] == base[33:16] && flags[13:0] == base[13:0] &&
           (flags[15:14] == base[15:14] || status_entry(base));
  endfunction

  logic ports_equal;
  logic parser_equal;
  logic registers_equal;
  logic store_equal;
  logic queue_equal;
  logic held_equal;

  assign ports_equal = `SAME(in_data) && `SAME(in_valid) && `SAME(in_first) && `SAME(in_last) &&
                       `SAME(cfg_out_valid) && `SAME(cfg_out_first) && `SAME(cfg_out_last) &&
                       `SAME(cfg_out_data[15:13]) && `SAME(cfg_out_data[10:0]);

  assign parser_equal = `CONFIG_PARSER_EQUAL;
  assign registers_equal = `CONFIG_REGISTERS_EQUAL;
  assign store_equal = `CONFIG_STORE_EQUAL(`SAME(u_store.shadow));

  assign queue_equal = `SAME(u_queue.spare_valid) && `SAME(u_queue.spare_reply) &&
                       `SAME(u_queue.delay_valid) && `SAME(u_queue.write_slot) &&
                       `SAME(u_queue.read_slot) && `SAME(u_queue.count) &&
                       `SAME(u_queue.remaining) && `SAME(u_queue.idle) &&
                       `SAME(u_queue.coefficient_reply) &&
                       `SAME(u_queue.held_word[15:13]) && `SAME(u_queue.held_word[10:0]) &&
                       (!u_base.u_queue.delay_valid ||
                        entry_equal(u_flags.u_queue.delay_entry, u_base.u_queue.delay_entry)) &&
                       entry_equal(u_flags.u_queue.entry[0], u_base.u_queue.entry[0]) &&
                       entry_equal(u_flags.u_queue.entry[1], u_base.u_queue.entry[1]) &&
                       entry_equal(u_flags.u_queue.entry[2], u_base.u_queue.entry[2]) &&
                       entry_equal(u_flags.u_queue.entry[3], u_base.u_queue.entry[3]) &&
                       entry_equal(u_flags.u_queue.entry[4], u_base.u_queue.entry[4]);

  // a STATUS data word in the held register is sent on the edge after its header
  assign held_equal = `SAME(u_queue.held_word[12:11]) || u_base.u_queue.idle ||
                      u_base.u_queue.remaining == 3'd1 && !u_base.u_queue.coefficient_reply &&
                      base_valid && base_first && !base_last && base_data == STATUS_HEADER;

  always_comb
    if (!started) begin
      assume (ports_equal && parser_equal && registers_equal && store_equal);
      assume (`SAME(cfg_out_data) && queue_equal && `SAME(u_queue.delay_entry) && `SAME(u_queue.held_word));
      assume (`SAME(u_queue.entry));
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
      state_held: assert (held_equal);
      state_read_slot: assert ($countones(u_base.u_queue.read_slot) == 1);
      state_reply_data: assert (u_base.u_registers.reply_data[12:11] == 2'b00);
      state_spare_data: assert (u_base.u_queue.spare_reply.data == 16'd0);
    end

  // outputs
  always_comb
    if (started) begin
      out_valid: assert (flags_valid == base_valid);
      out_first: assert (flags_first == base_first);
      out_last: assert (flags_last == base_last);
      out_data: assert ((flags_data & compared) == (base_data & compared));
      out_skew_write: assert (flags_skew_write == base_skew_write);
      out_skew_value: assert (flags_skew_value == base_skew_value);
      out_switch_ready: assert (flags_switch_ready == base_switch_ready);
      out_shadow: assert (flags_shadow == base_shadow);
      refused_seen: cover (status_word && flags_data[11]);
      dropped_seen: cover (status_word && flags_data[12]);
    end

endmodule
