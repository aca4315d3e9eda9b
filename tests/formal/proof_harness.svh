// parts shared by the proofs that compare two copies of a unit
// Each proof defines SAME(path), which compares a register of its two copies.

// reset first, scan_en low throughout
`define RESET_FIRST \
  logic started = 1'b0; \
  always_ff @(posedge clk) \
    started <= 1'b1; \
  always_comb begin \
    assume (!scan_en); \
    if (!started) \
      assume (reset); \
  end

// ports of a configuration unit but clk and scan_en, on the signals of the
// copy whose names start with p_
`define CONFIG_PORTS(p) \
    .reset         (reset), \
    .cfg_in_data   (cfg_in_data), \
    .cfg_in_valid  (cfg_in_valid), \
    .cfg_in_first  (cfg_in_first), \
    .cfg_in_last   (cfg_in_last), \
    .cfg_out_data  (p``_data), \
    .cfg_out_valid (p``_valid), \
    .cfg_out_first (p``_first), \
    .cfg_out_last  (p``_last), \
    .skew_write    (p``_skew_write), \
    .skew_value    (p``_skew_value), \
    .skew_pending  (skew_pending), \
    .switch_ready  (p``_switch_ready), \
    .switch_taken  (switch_taken), \
    .band_switched (band_switched), \
    .shadow_coef   (p``_shadow)

// registers of a configuration unit's parser, register file and coefficient
// store, equal in both copies; shadow compares the shadow bank
`define CONFIG_PARSER_EQUAL \
  (`SAME(u_parser.open) && `SAME(u_parser.abort_done) && \
   `SAME(u_parser.abort_opcode) && `SAME(u_parser.abort_argument) && \
   `SAME(u_parser.header_opcode) && `SAME(u_parser.header_argument) && \
   `SAME(u_parser.short_opcode) && `SAME(u_parser.long_opcode) && \
   `SAME(u_parser.count) && `SAME(u_parser.collected))

`define CONFIG_REGISTERS_EQUAL \
  (`SAME(u_registers.skew[0]) && `SAME(u_registers.skew[1]) && \
   `SAME(u_registers.skew[2]) && `SAME(u_registers.skew[3]) && \
   `SAME(u_registers.skew_write) && `SAME(u_registers.skew_value) && \
   `SAME(u_registers.reply_done) && `SAME(u_registers.reply_opcode) && \
   `SAME(u_registers.reply_argument) && `SAME(u_registers.reply_data) && \
   `SAME(u_registers.decided_single) && `SAME(u_registers.decided_length_ok) && \
   `SAME(u_registers.decided_high) && `SAME(u_registers.decided_pending) && \
   `SAME(u_registers.decided_busy))

`define CONFIG_STORE_EQUAL(shadow) \
  (`SAME(u_store.ram_enable) && `SAME(u_store.ram_write) && \
   `SAME(u_store.ram_address) && `SAME(u_store.ram_write_data) && \
   `SAME(u_store.config_read) && `SAME(u_store.preload_read) && \
   `SAME(u_store.preload_index[0]) && `SAME(u_store.preload_index[1]) && \
   `SAME(u_store.preload_index[2]) && `SAME(u_store.read_data) && \
   `SAME(u_store.issue_index) && `SAME(u_store.issue_done) && \
   (shadow) && `SAME(u_store.armed_set) && \
   `SAME(u_store.preload_running) && `SAME(u_store.switch_ready) && \
   `SAME(u_store.switch_in_flight) && `SAME(u_store.switch_done) && \
   `SAME(u_store.active_set) && `SAME(u_store.bands_switched) && \
   `SAME(u_store.u_ram.read_done) && `SAME(u_store.u_ram.read_data))
