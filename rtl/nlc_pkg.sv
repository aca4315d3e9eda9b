package nlc_pkg;

  // sizing
  parameter int GROUPS = 3;
  parameter int BANDS = 4;
  parameter int TERMS = 12;
  parameter int REACH = 8;
  parameter int WINDOW = 2 * REACH + 1;
  parameter int ROUND_SHIFT = 7;
  parameter int MAX_SKEW = 32;

  // widths
  parameter int SAMPLE_WIDTH = 8;
  parameter int SLOT_WIDTH = 32;
  parameter int DECISION_WIDTH = 8;
  parameter int COEF_WIDTH = 8;
  parameter int TERM_WIDTH = 7;
  parameter int TERMS_PER_GROUP = (TERMS + GROUPS - 1) / GROUPS;
  parameter int SUM_WIDTH = $clog2(TERMS_PER_GROUP * 54 + 1) + 1;
  parameter int SEQUENCE_WIDTH = 8;

  // term roles
  parameter logic [1:0] ROLE_SELF = 2'd0;
  parameter logic [1:0] ROLE_LOWER = 2'd1;
  parameter logic [1:0] ROLE_UPPER = 2'd2;

  // polarization of a factor against the output's own
  parameter bit SAME = 1'b0;
  parameter bit OTHER = 1'b1;

  typedef struct packed {
    logic [1:0] role;
    logic first_pol;
    logic second_pol;
    logic third_pol;
    logic signed [4:0] first_offset;
    logic signed [4:0] second_offset;
    logic signed [4:0] third_offset;
  } term_t;

  // term table of every output: d1[first] * d2[second] * conj(d3[third])
  parameter term_t TERM_TABLE [TERMS] = '{
    '{ROLE_SELF,  SAME,  SAME,  SAME,   5'sd1,  -5'sd1,  5'sd0},
    '{ROLE_SELF,  SAME,  SAME,  SAME,   5'sd2,   5'sd1,  5'sd3},
    '{ROLE_SELF,  OTHER, SAME,  OTHER,  5'sd1,   5'sd0,  5'sd1},
    '{ROLE_SELF,  OTHER, SAME,  OTHER, -5'sd3,   5'sd2, -5'sd1},
    '{ROLE_LOWER, SAME,  SAME,  SAME,   5'sd4,  -5'sd2,  5'sd2},
    '{ROLE_LOWER, OTHER, OTHER, SAME,  -5'sd1,   5'sd1,  5'sd0},
    '{ROLE_LOWER, SAME,  OTHER, OTHER, -5'sd5,   5'sd3, -5'sd2},
    '{ROLE_LOWER, SAME,  SAME,  SAME,  -5'sd8,   5'sd8,  5'sd0},
    '{ROLE_UPPER, SAME,  SAME,  SAME,   5'sd3,  -5'sd4, -5'sd1},
    '{ROLE_UPPER, OTHER, SAME,  OTHER,  5'sd6,  -5'sd7, -5'sd1},
    '{ROLE_UPPER, OTHER, OTHER, SAME,   5'sd2,  -5'sd2,  5'sd0},
    '{ROLE_UPPER, SAME,  SAME,  SAME,   5'sd5,   5'sd3,  5'sd8}
  };

  function automatic int term_group(input int term);
    return term % GROUPS;
  endfunction

  // an edge band takes both neighbor roles from its one neighbor
  function automatic int source_band(input int band, input int role);
    if (role == int'(ROLE_LOWER))
      return (band == 0) ? 1 : band - 1;
    if (role == int'(ROLE_UPPER))
      return (band == BANDS - 1) ? BANDS - 2 : band + 1;
    return band;
  endfunction

endpackage
