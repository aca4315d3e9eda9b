module nlc_backend
  import nlc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [BANDS-1:0] hold,
  input  logic [22:1] reset_stage,
  input  logic [BANDS-1:0][DECISION_WIDTH-1:0] decision,
  input  logic [BANDS-1:0] decision_valid,
  input  logic [BANDS-1:0] decision_switch,
  input  logic [BANDS*2*GROUPS*2*COEF_WIDTH-1:0] shadow_coef,
  output logic [BANDS-1:0] band_switched,
  output logic [BANDS-1:0][SLOT_WIDTH-1:0] correction
);

  // every term part is even and within +-54, so the sums carry half values
  localparam int HALF_LIMIT = 27;

  logic [BANDS-1:0][BANDS-1:0][1:0][GROUPS-1:0][1:0][SUM_WIDTH-1:0] partial_sum, link_sum;
  logic [BANDS-1:0] engine_switch, link_switch;
  logic [BANDS-1:0][1:0][GROUPS-1:0][2*COEF_WIDTH-1:0] coef;

  assign coef = shadow_coef;

  for (genvar b = 0; b < BANDS; b++) begin : g_band
    nlc_engine #(.BAND(b), .HALF_LIMIT(HALF_LIMIT)) u_engine (
      .clk,
      .scan_en,
      .hold(hold[b]),
      .reset_stage,
      .decision(decision[b]),
      .decision_valid(decision_valid[b]),
      .decision_switch(decision_switch[b]),
      .partial_sum(partial_sum[b]),
      .switch_bit(engine_switch[b])
    );

    nlc_correction #(.BAND(b), .HALF_LIMIT(HALF_LIMIT)) u_correction (
      .clk,
      .scan_en,
      .hold(hold[b]),
      .reset_stage,
      .link_sum(link_sum[b]),
      .switch_bit(link_switch[b]),
      .shadow_coef(coef[b]),
      .band_switched(band_switched[b]),
      .correction(correction[b])
    );
  end

  nlc_crossbar #(.HALF_LIMIT(HALF_LIMIT)) u_crossbar (
    .clk,
    .scan_en,
    .hold,
    .reset_stage,
    .partial_sum,
    .switch_in(engine_switch),
    .link_sum,
    .switch_out(link_switch)
  );

endmodule
