module nlc_complex_multiply
  import nlc_pkg::*;
#(
  parameter int SUM_LIMIT,
  parameter int GROUP_WIDTH,
  parameter int PRODUCT_WIDTH
) (
  input  logic first_clk,
  input  logic second_clk,
  input  logic signed [GROUP_WIDTH-1:0] sum_re,
  input  logic signed [GROUP_WIDTH-1:0] sum_im,
  input  logic signed [COEF_WIDTH-1:0] coef_re,
  input  logic signed [COEF_WIDTH-1:0] coef_im,
  output logic signed [PRODUCT_WIDTH-1:0] product_re,
  output logic signed [PRODUCT_WIDTH-1:0] product_im
);

  localparam int LOW = COEF_WIDTH / 2;
  localparam int HIGH = COEF_WIDTH - LOW;
  localparam int LOW_WIDTH = $clog2(2 * SUM_LIMIT * (2 ** LOW - 1) + 1) + 1;
  localparam int HIGH_WIDTH = $clog2(2 * SUM_LIMIT * 2 ** (HIGH - 1) + 1) + 1;

  // coefficient halves, the low one unsigned
  logic signed [LOW:0] low_coef_re, low_coef_im;
  logic signed [HIGH-1:0] high_coef_re, high_coef_im;

  assign low_coef_re = signed'({1'b0, coef_re[LOW-1:0]});
  assign low_coef_im = signed'({1'b0, coef_im[LOW-1:0]});
  assign high_coef_re = signed'(coef_re[COEF_WIDTH-1:LOW]);
  assign high_coef_im = signed'(coef_im[COEF_WIDTH-1:LOW]);

  // first stage, one product sum per coefficient half
  logic signed [LOW_WIDTH-1:0] low_re, low_im, next_low_re, next_low_im;
  logic signed [HIGH_WIDTH-1:0] high_re, high_im, next_high_re, next_high_im;

  assign next_low_re = sum_re * low_coef_re - sum_im * low_coef_im;
  assign next_low_im = sum_re * low_coef_im + sum_im * low_coef_re;
  assign next_high_re = sum_re * high_coef_re - sum_im * high_coef_im;
  assign next_high_im = sum_re * high_coef_im + sum_im * high_coef_re;

  always_ff @(posedge first_clk) begin
    low_re <= next_low_re;
    low_im <= next_low_im;
    high_re <= next_high_re;
    high_im <= next_high_im;
  end

  // second stage, the exact product fits PRODUCT_WIDTH so the sum may wrap
  logic signed [PRODUCT_WIDTH-1:0] next_re, next_im;

  assign next_re = (PRODUCT_WIDTH'(high_re) <<< LOW) + PRODUCT_WIDTH'(low_re);
  assign next_im = (PRODUCT_WIDTH'(high_im) <<< LOW) + PRODUCT_WIDTH'(low_im);

  always_ff @(posedge second_clk) begin
    product_re <= next_re;
    product_im <= next_im;
  end

endmodule
