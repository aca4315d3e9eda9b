module nlc
  import nlc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [127:0] in_sym,
  input  logic in_valid,
  input  logic in_frame,
  input  logic in_hold,
  output logic [127:0] out_sym,
  output logic out_valid,
  input  logic [15:0] cfg_in_data,
  input  logic cfg_in_valid,
  input  logic cfg_in_first,
  input  logic cfg_in_last,
  output logic [15:0] cfg_out_data,
  output logic cfg_out_valid,
  output logic cfg_out_first,
  output logic cfg_out_last,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic [127:0] symbol;
  logic valid;
  logic frame;
  logic [7:0] hold_region;
  logic port_reset;
  logic [22:1] reset_stage;

  logic [BANDS-1:0][DECISION_WIDTH-1:0] decision;
  logic [BANDS-1:0] decision_valid;
  logic [BANDS-1:0] decision_switch;
  logic [BANDS*2*GROUPS*16-1:0] shadow_coef;
  logic [BANDS-1:0] band_switched;
  logic [BANDS-1:0][SLOT_WIDTH-1:0] correction;
  logic [BANDS-1:0][SLOT_WIDTH-1:0] stream_symbol;
  logic [BANDS-1:0] stream_valid;

  logic [BANDS-1:0] skew_write;
  logic [5:0] skew_value;
  logic [BANDS-1:0] skew_pending;
  logic switch_ready;
  logic switch_taken;

  logic [BANDS-1:0] change_tagged;
  logic [BANDS-1:0][SEQUENCE_WIDTH-1:0] change_slot;
  logic [BANDS-1:0][SEQUENCE_WIDTH-1:0] change_before;
  logic [BANDS-1:0][SEQUENCE_WIDTH-1:0] change_target;
  logic [BANDS-1:0] change_redirect;
  logic [BANDS-1:0] change_done;
  logic [BANDS-1:0] switch_pending;
  logic [SEQUENCE_WIDTH-1:0] switch_slot;
  logic [BANDS-1:0] switch_done;

  logic [BANDS-1:0][DECISION_WIDTH-1:0] coarse;
  logic [BANDS-1:0][SEQUENCE_WIDTH-1:0] slot_a;
  logic [2*BANDS-1:0][5:0] read_index;
  logic [2*BANDS-1:0] read_valid;

  // chains are stitched after placement
  assign scan_out = '0;

  nlc_port_in u_port_in (
    .clk(clk),
    .rst_n(rst_n),
    .in_sym(in_sym),
    .in_valid(in_valid),
    .in_frame(in_frame),
    .in_hold(in_hold),
    .symbol(symbol),
    .valid(valid),
    .frame(frame),
    .hold_region(hold_region),
    .reset(port_reset)
  );

  nlc_reset u_reset (
    .clk(clk),
    .reset_in(port_reset),
    .reset_stage(reset_stage)
  );

  nlc_marker u_marker (
    .clk(clk),
    .hold(hold_region[1]),
    .reset(reset_stage[1]),
    .valid(valid),
    .frame(frame),
    .skew_write(skew_write),
    .skew_value(skew_value),
    .switch_ready(switch_ready),
    .change_done(change_done),
    .switch_done(switch_done),
    .skew_pending(skew_pending),
    .change_tagged(change_tagged),
    .change_slot(change_slot),
    .change_before(change_before),
    .change_target(change_target),
    .change_redirect(change_redirect),
    .switch_taken(switch_taken),
    .switch_pending(switch_pending),
    .switch_slot(switch_slot)
  );

  nlc_sideband u_sideband (
    .clk(clk),
    .scan_en(scan_en),
    .hold(hold_region[2]),
    .reset(reset_stage[1]),
    .valid(valid),
    .read_index(read_index),
    .read_valid(read_valid)
  );

  for (genvar band = 0; band < BANDS; band++) begin : g_band
    nlc_deskew u_deskew (
      .clk(clk),
      .scan_en(scan_en),
      .hold(hold_region[band]),
      .reset(reset_stage[1]),
      .output_reset(reset_stage[21]),
      .symbol(symbol[SLOT_WIDTH * band +: SLOT_WIDTH]),
      .change_tagged(change_tagged[band]),
      .change_slot(change_slot[band]),
      .change_before(change_before[band]),
      .change_target(change_target[band]),
      .change_redirect(change_redirect[band]),
      .valid_b(read_valid[2 * band + 1]),
      .coarse(coarse[band]),
      .slot_a(slot_a[band]),
      .index_a(read_index[2 * band]),
      .index_b(read_index[2 * band + 1]),
      .stream_symbol(stream_symbol[band]),
      .stream_valid(stream_valid[band]),
      .change_done(change_done[band])
    );

    nlc_slicer u_slicer (
      .clk(clk),
      .scan_en(scan_en),
      .hold(hold_region[band]),
      .reset(reset_stage[5]),
      .coarse(coarse[band]),
      .valid(read_valid[2 * band]),
      .slot(slot_a[band]),
      .switch_pending(switch_pending[band]),
      .switch_slot(switch_slot),
      .decision(decision[band]),
      .decision_valid(decision_valid[band]),
      .decision_switch(decision_switch[band]),
      .switch_done(switch_done[band])
    );
  end

  nlc_backend u_backend (
    .clk(clk),
    .scan_en(scan_en),
    .hold(hold_region[7:4]),
    .reset_stage(reset_stage),
    .decision(decision),
    .decision_valid(decision_valid),
    .decision_switch(decision_switch),
    .shadow_coef(shadow_coef),
    .band_switched(band_switched),
    .correction(correction)
  );

  nlc_config u_config (
    .clk(clk),
    .reset(reset_stage[1]),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_first(cfg_in_first),
    .cfg_in_last(cfg_in_last),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_first(cfg_out_first),
    .cfg_out_last(cfg_out_last),
    .skew_write(skew_write),
    .skew_value(skew_value),
    .skew_pending(skew_pending),
    .switch_ready(switch_ready),
    .switch_taken(switch_taken),
    .band_switched(band_switched),
    .shadow_coef(shadow_coef)
  );

  nlc_port_out u_port_out (
    .clk(clk),
    .hold(hold_region[7]),
    .reset(reset_stage[22]),
    .stream_symbol(stream_symbol),
    .correction(correction),
    .stream_valid(stream_valid),
    .out_sym(out_sym),
    .out_valid(out_valid)
  );

endmodule
