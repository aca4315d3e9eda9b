module nlc_crossbar
  import nlc_pkg::*;
#(
  parameter int HALF_LIMIT
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [BANDS-1:0] hold,
  input  logic [22:1] reset_stage,
  input  logic [BANDS-1:0][BANDS-1:0][1:0][GROUPS-1:0][1:0][SUM_WIDTH-1:0] partial_sum,
  input  logic [BANDS-1:0] switch_in,
  output logic [BANDS-1:0][BANDS-1:0][1:0][GROUPS-1:0][1:0][SUM_WIDTH-1:0] link_sum,
  output logic [BANDS-1:0] switch_out
);

  function automatic int partial_terms(input int source, input int destination, input int group);
    int count = 0;
    for (int k = 0; k < TERMS; k++)
      if (term_group(k) == group && source_band(destination, int'(TERM_TABLE[k].role)) == source)
        count++;
    return count;
  endfunction

  function automatic int partial_width(input int source, input int destination, input int group);
    return $clog2(partial_terms(source, destination, group) * HALF_LIMIT + 1) + 1;
  endfunction

  // partial_sum is indexed [source][destination], link_sum [destination][source]
  for (genvar d = 0; d < BANDS; d++) begin : g_destination
    logic data_clk, control_clk, switch_bit;

    nlc_clock_gate u_data_gate (
      .clk, .enable(!hold[d]), .test_enable(scan_en), .gated_clk(data_clk)
    );
    nlc_clock_gate u_control_gate (
      .clk, .enable(!hold[d] || reset_stage[17]), .test_enable(scan_en), .gated_clk(control_clk)
    );

    // the local link carries the switch bit with the sums
    always_ff @(posedge control_clk)
      switch_bit <= reset_stage[17] ? 1'b0 : switch_in[d];

    assign switch_out[d] = switch_bit;

    for (genvar s = 0; s < BANDS; s++) begin : g_source
      for (genvar p = 0; p < 2; p++) begin : g_polarization
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          localparam int WIDTH = partial_width(s, d, g);

          if (partial_terms(s, d, g) > 0) begin : g_link
            logic signed [WIDTH-1:0] sum_re, sum_im;

            always_ff @(posedge data_clk) begin
              sum_re <= WIDTH'(partial_sum[s][d][p][g][0]);
              sum_im <= WIDTH'(partial_sum[s][d][p][g][1]);
            end

            assign link_sum[d][s][p][g][0] = SUM_WIDTH'(sum_re);
            assign link_sum[d][s][p][g][1] = SUM_WIDTH'(sum_im);
          end else begin : g_none
            assign link_sum[d][s][p][g] = '0;
          end
        end
      end
    end
  end

endmodule
