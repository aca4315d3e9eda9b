`timescale 1ns / 1ps

module nlc_tb;

  import nlc_pkg::*;
  import nlc_model_pkg::*;
  import nlc_stimulus_pkg::*;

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
  logic [7:0] scan_in;
  logic [7:0] scan_out;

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

  nlc_model model;
  nlc_stimulus stimulus;
  real period_ns;
  int seed;
  int limit;
  string test;

  initial begin
    clk = 0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic sample_t sampled();
    sample_t s;
    s.rst_n = rst_n;
    s.hold = in_hold;
    s.valid = in_valid;
    s.frame = in_frame;
    s.sym = in_sym;
    s.cfg_valid = cfg_in_valid;
    s.cfg_first = cfg_in_first;
    s.cfg_last = cfg_in_last;
    s.cfg_data = cfg_in_data;
    return s;
  endfunction

  always @(posedge clk)
    stimulus.rising(sampled());

  // inputs change on the falling edge only
  always @(negedge clk) begin
    sample_t next;
    next = stimulus.falling(out_valid, out_sym, cfg_out_valid, cfg_out_first, cfg_out_last, cfg_out_data);
    rst_n = next.rst_n;
    in_hold = next.hold;
    in_valid = next.valid;
    in_frame = next.frame;
    in_sym = next.sym;
    cfg_in_valid = next.cfg_valid;
    cfg_in_first = next.cfg_first;
    cfg_in_last = next.cfg_last;
    cfg_in_data = next.cfg_data;
    scan_in = 8'($urandom);
    ->stimulus.driven;
  end

  // watchdog
  initial begin
    @(posedge clk);
    limit = stimulus.watchdog(test);
    while (model.edge_count < limit)
      @(posedge clk);
    $display("ERROR watchdog: no end after %0d cycles", limit);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    rst_n = 0;
    in_hold = 1;
    in_valid = 0;
    in_frame = 0;
    in_sym = '0;
    cfg_in_valid = 0;
    cfg_in_first = 0;
    cfg_in_last = 0;
    cfg_in_data = '0;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    model = new();
    stimulus = new(model);
    $display("test %s, seed %0d, period %.3f ns", test, seed, period_ns);
    @(stimulus.driven);
    stimulus.run(test);
  end

endmodule
