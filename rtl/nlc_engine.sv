module nlc_engine
  import nlc_pkg::*;
#(
  parameter int BAND,
  parameter int HALF_LIMIT
) (
  input  logic clk,
  input  logic scan_en,
  input  logic hold,
  input  logic [22:1] reset_stage,
  input  logic [DECISION_WIDTH-1:0] decision,
  input  logic decision_valid,
  input  logic decision_switch,
  output logic [BANDS-1:0][1:0][GROUPS-1:0][1:0][SUM_WIDTH-1:0] partial_sum,
  output logic switch_bit
);

  localparam int HALF_WIDTH = TERM_WIDTH - 1;

  // terms of one source, destination and group
  function automatic int partial_terms(input int destination, input int group);
    int count = 0;
    for (int k = 0; k < TERMS; k++)
      if (term_group(k) == group && source_band(destination, int'(TERM_TABLE[k].role)) == BAND)
        count++;
    return count;
  endfunction

  function automatic int partial_width(input int destination, input int group);
    return $clog2(partial_terms(destination, group) * HALF_LIMIT + 1) + 1;
  endfunction

  // a role is computed once even where two destinations take it
  function automatic bit role_used(input int role);
    for (int d = 0; d < BANDS; d++)
      if (source_band(d, role) == BAND)
        return 1'b1;
    return 1'b0;
  endfunction

  // clock gates
  logic window_control_clk, window_data_clk, term_clk, term_control_clk, sum_clk, sum_control_clk;

  nlc_clock_gate u_window_control_gate (
    .clk, .enable(!hold || reset_stage[6]), .test_enable(scan_en), .gated_clk(window_control_clk)
  );
  nlc_clock_gate u_window_data_gate (
    .clk, .enable(!hold), .test_enable(scan_en), .gated_clk(window_data_clk)
  );
  nlc_clock_gate u_term_gate (
    .clk, .enable(!hold), .test_enable(scan_en), .gated_clk(term_clk)
  );
  nlc_clock_gate u_term_control_gate (
    .clk, .enable(!hold || reset_stage[15]), .test_enable(scan_en), .gated_clk(term_control_clk)
  );
  nlc_clock_gate u_sum_gate (
    .clk, .enable(!hold), .test_enable(scan_en), .gated_clk(sum_clk)
  );
  nlc_clock_gate u_sum_control_gate (
    .clk, .enable(!hold || reset_stage[16]), .test_enable(scan_en), .gated_clk(sum_control_clk)
  );

  // window, position i holds aligned time t+REACH-i
  logic [WINDOW-1:0][DECISION_WIDTH-1:0] window_decision;
  logic [WINDOW-1:0] window_valid;
  logic [REACH:0] window_switch;

  always_ff @(posedge window_data_clk)
    window_decision <= {window_decision[WINDOW-2:0], decision};

  always_ff @(posedge window_control_clk)
    if (reset_stage[6]) begin
      window_valid <= '0;
      window_switch <= '0;
    end else begin
      window_valid <= {window_valid[WINDOW-2:0], decision_valid};
      window_switch <= {window_switch[REACH-1:0], decision_switch};
    end

  // triplet terms
  logic [TERMS-1:0][1:0][HALF_WIDTH-1:0] term_re, term_im;

  for (genvar k = 0; k < TERMS; k++) begin : g_term
    localparam term_t ENTRY = TERM_TABLE[k];
    localparam int FIRST = REACH - int'(signed'(ENTRY.first_offset));
    localparam int SECOND = REACH - int'(signed'(ENTRY.second_offset));
    localparam int THIRD = REACH - int'(signed'(ENTRY.third_offset));

    for (genvar p = 0; p < 2; p++) begin : g_polarization
      localparam int FIRST_POL = ENTRY.first_pol ? 1 - p : p;
      localparam int SECOND_POL = ENTRY.second_pol ? 1 - p : p;
      localparam int THIRD_POL = ENTRY.third_pol ? 1 - p : p;

      if (role_used(int'(ENTRY.role))) begin : g_used
        logic signed [HALF_WIDTH-1:0] next_re, next_im, value_re, value_im;

        nlc_term u_term (
          .first(window_decision[FIRST][4*FIRST_POL +: 4]),
          .second(window_decision[SECOND][4*SECOND_POL +: 4]),
          .third(window_decision[THIRD][4*THIRD_POL +: 4]),
          .valid({window_valid[FIRST], window_valid[SECOND], window_valid[THIRD]}),
          .half_re(next_re),
          .half_im(next_im)
        );

        always_ff @(posedge term_clk) begin
          value_re <= next_re;
          value_im <= next_im;
        end

        assign term_re[k][p] = value_re;
        assign term_im[k][p] = value_im;
      end else begin : g_unused
        assign term_re[k][p] = '0;
        assign term_im[k][p] = '0;
      end
    end
  end

  // partial sums by destination output and group, in half units
  for (genvar d = 0; d < BANDS; d++) begin : g_destination
    for (genvar p = 0; p < 2; p++) begin : g_polarization
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int WIDTH = partial_width(d, g);

        if (partial_terms(d, g) > 0) begin : g_sum
          logic signed [WIDTH-1:0] next_re, next_im, sum_re, sum_im;

          always_comb begin
            next_re = '0;
            next_im = '0;
            for (int k = 0; k < TERMS; k++)
              if (term_group(k) == g && source_band(d, int'(TERM_TABLE[k].role)) == BAND) begin
                next_re += WIDTH'(signed'(term_re[k][p]));
                next_im += WIDTH'(signed'(term_im[k][p]));
              end
          end

          always_ff @(posedge sum_clk) begin
            sum_re <= next_re;
            sum_im <= next_im;
          end

          assign partial_sum[d][p][g][0] = SUM_WIDTH'(sum_re);
          assign partial_sum[d][p][g][1] = SUM_WIDTH'(sum_im);
        end else begin : g_none
          assign partial_sum[d][p][g] = '0;
        end
      end
    end
  end

  // switch bit of the centre slot
  logic switch_term;

  always_ff @(posedge term_control_clk)
    switch_term <= reset_stage[15] ? 1'b0 : window_switch[REACH];

  always_ff @(posedge sum_control_clk)
    switch_bit <= reset_stage[16] ? 1'b0 : switch_term;

endmodule
