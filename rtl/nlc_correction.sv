module nlc_correction
  import nlc_pkg::*;
#(
  parameter int BAND,
  parameter int HALF_LIMIT
) (
  input  logic clk,
  input  logic scan_en,
  input  logic hold,
  input  logic [22:1] reset_stage,
  input  logic [BANDS-1:0][1:0][GROUPS-1:0][1:0][SUM_WIDTH-1:0] link_sum,
  input  logic switch_bit,
  input  logic [1:0][GROUPS-1:0][2*COEF_WIDTH-1:0] shadow_coef,
  output logic band_switched,
  output logic [1:0][1:0][SAMPLE_WIDTH-1:0] correction
);

  // sums carry half values, so E/2 is rounded at one place less
  localparam int SHIFT = ROUND_SHIFT - 1;
  localparam int SUM_LIMIT = TERMS_PER_GROUP * HALF_LIMIT;
  localparam int GROUP_WIDTH = $clog2(SUM_LIMIT + 1) + 1;
  localparam int COEF_LIMIT = 2 ** (COEF_WIDTH - 1);
  localparam int PRODUCT_WIDTH = $clog2(2 * SUM_LIMIT * COEF_LIMIT + 1) + 1;
  localparam int TOTAL_WIDTH = $clog2(2 * TERMS * HALF_LIMIT * COEF_LIMIT + 2 ** (SHIFT - 1) + 1) + 1;
  localparam int QUOTIENT_WIDTH = TOTAL_WIDTH - SHIFT;
  localparam int SAMPLE_MAX = 2 ** (SAMPLE_WIDTH - 1) - 1;
  localparam int SAMPLE_MIN = -(2 ** (SAMPLE_WIDTH - 1));

  function automatic bit is_source(input int source);
    return source == BAND || source == source_band(BAND, int'(ROLE_LOWER)) ||
           source == source_band(BAND, int'(ROLE_UPPER));
  endfunction

  // K = clamp(floor((E/2 + 32) / 64))
  function automatic logic [SAMPLE_WIDTH-1:0] round_clamp(input logic signed [TOTAL_WIDTH-1:0] value);
    logic signed [QUOTIENT_WIDTH-1:0] quotient;
    quotient = QUOTIENT_WIDTH'((value + TOTAL_WIDTH'(2 ** (SHIFT - 1))) >>> SHIFT);
    if (quotient > QUOTIENT_WIDTH'(SAMPLE_MAX))
      return SAMPLE_WIDTH'(SAMPLE_MAX);
    if (quotient < QUOTIENT_WIDTH'(SAMPLE_MIN))
      return SAMPLE_WIDTH'(SAMPLE_MIN);
    return quotient[SAMPLE_WIDTH-1:0];
  endfunction

  // clock gates
  logic group_clk, bank_clk, first_clk, second_clk, correction_clk;

  nlc_clock_gate u_group_gate (
    .clk, .enable(!hold), .test_enable(scan_en), .gated_clk(group_clk)
  );
  // the bank opens only for the switch slot, or in reset
  nlc_clock_gate u_bank_gate (
    .clk, .enable((!hold && switch_bit) || reset_stage[18]), .test_enable(scan_en), .gated_clk(bank_clk)
  );
  nlc_clock_gate u_first_gate (
    .clk, .enable(!hold), .test_enable(scan_en), .gated_clk(first_clk)
  );
  nlc_clock_gate u_second_gate (
    .clk, .enable(!hold), .test_enable(scan_en), .gated_clk(second_clk)
  );
  nlc_clock_gate u_correction_gate (
    .clk, .enable(!hold), .test_enable(scan_en), .gated_clk(correction_clk)
  );

  // active bank, loaded together with the group sums of the switch slot so
  // that the first multiplier stage of that slot already uses the new set
  logic [1:0][GROUPS-1:0][2*COEF_WIDTH-1:0] bank;

  always_ff @(posedge bank_clk)
    bank <= reset_stage[18] ? '0 : shadow_coef;

  always_ff @(posedge clk)
    band_switched <= !reset_stage[18] && !hold && switch_bit;

  // group sums, multipliers and the sum over groups
  logic signed [PRODUCT_WIDTH-1:0] product_re [2][GROUPS];
  logic signed [PRODUCT_WIDTH-1:0] product_im [2][GROUPS];

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic signed [GROUP_WIDTH-1:0] next_re, next_im, group_re, group_im;

      always_comb begin
        next_re = '0;
        next_im = '0;
        for (int s = 0; s < BANDS; s++)
          if (is_source(s)) begin
            next_re += GROUP_WIDTH'(signed'(link_sum[s][p][g][0]));
            next_im += GROUP_WIDTH'(signed'(link_sum[s][p][g][1]));
          end
      end

      always_ff @(posedge group_clk) begin
        group_re <= next_re;
        group_im <= next_im;
      end

      nlc_complex_multiply #(
        .SUM_LIMIT(SUM_LIMIT),
        .GROUP_WIDTH(GROUP_WIDTH),
        .PRODUCT_WIDTH(PRODUCT_WIDTH)
      ) u_multiply (
        .first_clk,
        .second_clk,
        .sum_re(group_re),
        .sum_im(group_im),
        .coef_re(bank[p][g][COEF_WIDTH-1:0]),
        .coef_im(bank[p][g][2*COEF_WIDTH-1:COEF_WIDTH]),
        .product_re(product_re[p][g]),
        .product_im(product_im[p][g])
      );
    end

    logic signed [TOTAL_WIDTH-1:0] total_re, total_im;
    logic [SAMPLE_WIDTH-1:0] rounded_re, rounded_im, value_re, value_im;

    always_comb begin
      total_re = '0;
      total_im = '0;
      for (int g = 0; g < GROUPS; g++) begin
        total_re += TOTAL_WIDTH'(product_re[p][g]);
        total_im += TOTAL_WIDTH'(product_im[p][g]);
      end
    end

    assign rounded_re = round_clamp(total_re);
    assign rounded_im = round_clamp(total_im);

    always_ff @(posedge correction_clk) begin
      value_re <= rounded_re;
      value_im <= rounded_im;
    end

    assign correction[p] = {value_im, value_re};
  end

endmodule
