module nlc_term
  import nlc_pkg::*;
(
  input  logic [3:0] first,
  input  logic [3:0] second,
  input  logic [3:0] third,
  input  logic [2:0] valid,
  output logic signed [TERM_WIDTH-2:0] half_re,
  output logic signed [TERM_WIDTH-2:0] half_im
);

  localparam int WIDTH = TERM_WIDTH - 1;

  // sign and size of each level, [factor][part]
  logic [2:0][1:0] positive, three;

  assign positive = {third[3], third[1], second[3], second[1], first[3], first[1]};
  assign three = {third[3] ~^ third[2], third[1] ~^ third[0], second[3] ~^ second[2],
                  second[1] ~^ second[0], first[3] ~^ first[2], first[1] ~^ first[0]};

  // A product of three levels is +-3^k, where k counts the levels of size 3.
  // It is written 2q+1 with q = (3^k-1)/2, and the negative product has q
  // inverted. Every part of a term is a sum of four such products, so half
  // the term is the sum of the four q plus 2.
  function automatic logic signed [WIDTH-1:0] product(input bit x, input bit y, input bit z, input bit negate);
    logic [1:0] count;
    logic [WIDTH-1:0] q;
    count = 2'(three[0][x]) + 2'(three[1][y]) + 2'(three[2][z]);
    q = WIDTH'({count[1] & count[0], count[1], 1'b0, count[0]});
    return (positive[0][x] ^ positive[1][y] ^ positive[2][z] ^ negate) ? q : ~q;
  endfunction

  // first * second * conj(third), parts indexed 0 for I and 1 for Q
  logic signed [WIDTH-1:0] sum_re, sum_im;

  always_comb begin
    sum_re = product(0, 0, 0, 0) + product(1, 1, 0, 1) + product(0, 1, 1, 0) + product(1, 0, 1, 0) + WIDTH'(2);
    sum_im = product(1, 0, 0, 0) + product(0, 1, 0, 0) + product(0, 0, 1, 1) + product(1, 1, 1, 0) + WIDTH'(2);
  end

  assign half_re = &valid ? sum_re : '0;
  assign half_im = &valid ? sum_im : '0;

endmodule
