`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = 2 * LONGEST + 64;

  logic clk;
  logic rst_n;
  logic [127:0] in_sym;
  logic in_valid;
  logic in_frame;
  logic in_hold;
  logic [127:0] out_sym;
  logic out_valid;
  logic [15:0] cfg_in_data;
  logic cfg_in_valid;
  logic cfg_in_first;
  logic cfg_in_last;
  logic [15:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_first;
  logic cfg_out_last;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  nlc dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_sym(in_sym),
    .in_valid(in_valid),
    .in_frame(in_frame),
    .in_hold(in_hold),
    .out_sym(out_sym),
    .out_valid(out_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_first(cfg_in_first),
    .cfg_in_last(cfg_in_last),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_first(cfg_out_first),
    .cfg_out_last(cfg_out_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // bit k enters at the edge after cycle k and leaves after LENGTH edges
  function automatic int misses(int chain, int delay, bit inverted);
    int count = 0;
    for (int k = 0; k + delay - 1 < CYCLES; k++)
      if (seen[k + delay - 1][chain] != (sent[k][chain] ^ inverted))
        count++;
    return count;
  endfunction

  function automatic int shortest();
    int length = LONGEST;
    foreach (LENGTH[chain])
      if (LENGTH[chain] < length)
        length = LENGTH[chain];
    return length;
  endfunction

  // the delay and sense at which a chain does shift, for the report
  function automatic string measured(int chain);
    for (int delay = 1; delay <= CYCLES - 64; delay++)
      for (int inverted = 0; inverted < 2; inverted++)
        if (misses(chain, delay, inverted[0]) == 0)
          return $sformatf("it shifts after %0d edges%s", delay, inverted ? " inverted" : "");
    return "no delay fits";
  endfunction

  // Functional inputs are held at random values for the whole run, so that a
  // flop that captured its functional input would break the pattern.
  initial begin
    int failed = 0;
    string first_miss = "";

    for (int k = 0; k < CYCLES; k++)
      for (int chain = 0; chain < CHAINS; chain++)
        sent[k][chain] = $urandom_range(1);
    rst_n = $urandom_range(1);
    for (int word = 0; word < 4; word++)
      in_sym[32*word +: 32] = $urandom;
    in_valid = $urandom_range(1);
    in_frame = $urandom_range(1);
    in_hold = $urandom_range(1);
    cfg_in_data = $urandom;
    cfg_in_valid = $urandom_range(1);
    cfg_in_first = $urandom_range(1);
    cfg_in_last = $urandom_range(1);
    scan_en = 1'b1;
    clk = 1'b0;
    scan_in = sent[0];

    for (int k = 0; k < CYCLES; k++) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      seen[k] = scan_out;
      if (k + 1 < CYCLES)
        scan_in = sent[k + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int count;
      string sense;
      count = misses(chain, LENGTH[chain], INVERTS[chain]);
      sense = INVERTS[chain] ? "inverting" : "not inverting";
      $display("chain %0d: %0d flops, %s, %0d of %0d bits missed", chain, LENGTH[chain], sense,
               count, CYCLES - LENGTH[chain] + 1);
      if (count != 0) begin
        failed++;
        if (first_miss == "")
          first_miss = $sformatf("chain %0d of %0d flops: %s", chain, LENGTH[chain], measured(chain));
      end
    end

    if (failed == 0)
      $display("PASS scan shift: %0d flops on %0d chains of %0d to %0d, each scan_out matched after its length over %0d cycles",
               FLOPS, CHAINS, shortest(), LONGEST, CYCLES);
    else
      $display("FAIL scan shift: %0d of %0d chains missed, first %s", failed, CHAINS, first_miss);
    $finish;
  end

endmodule
