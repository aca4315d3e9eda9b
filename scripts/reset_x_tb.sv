`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 2;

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

  int idle_cycles = 8;
  int traffic_cycles = 120;
  string netlist = "rtl";
  int edges = 0;
  int checked = 0;
  int unknown = 0;
  string first_miss = "";

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // idle inputs, reset low from the start
  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    void'($value$plusargs("netlist=%s", netlist));
    rst_n = 1'b0;
    in_sym = '0;
    in_valid = 1'b0;
    in_frame = 1'b0;
    in_hold = 1'b0;
    cfg_in_data = '0;
    cfg_in_valid = 1'b0;
    cfg_in_first = 1'b0;
    cfg_in_last = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // traffic after the idle cycles
  // Known symbols with frames and held cycles, and a register read, a SKEW
  // write and an ARM write in turn every 8 cycles, so that registers which
  // only traffic moves show an unknown start too. The SRAMs start unknown,
  // so only control outputs are judged.
  always @(posedge clk) begin
    automatic int cycle = edges - RESET_CYCLES - idle_cycles;
    if (cycle >= 0) begin
      in_sym <= {4{cycle[7:0], 8'h5a, ~cycle[7:0], 8'ha5}};
      in_valid <= cycle % 5 != 4;
      in_frame <= cycle % 16 == 0;
      in_hold <= cycle % 7 == 3;
      cfg_in_valid <= cycle % 8 < 2;
      cfg_in_first <= cycle % 8 == 0;
      cfg_in_last <= cycle % 8 == 1;
      case ((cycle / 8) % 3)
        0: cfg_in_data <= cycle % 8 == 0 ? 16'h2005 : 16'h0000;
        1: cfg_in_data <= cycle % 8 == 0 ? 16'h1000 + 16'((cycle / 24) % 4) : 16'h0003;
        default: cfg_in_data <= cycle % 8 == 0 ? 16'h1004 : 16'h0001;
      endcase
    end
  end

  // The outputs are judged at the falling edge, so each value is the one that
  // the next rising edge presents. The check starts after the last reset edge.
  always @(posedge clk) begin
    edges++;
    if (edges == RESET_CYCLES)
      rst_n <= 1'b1;
  end

  function automatic void judge(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (first_miss == "")
        first_miss = $sformatf("%s = %b after edge %0d", name, value, edges);
    end
  endfunction

  always @(negedge clk) begin
    if (edges >= RESET_CYCLES) begin
      judge("out_valid", {7'd0, out_valid});
      judge("cfg_out_valid", {7'd0, cfg_out_valid});
      judge("cfg_out_first", {7'd0, cfg_out_first});
      judge("cfg_out_last", {7'd0, cfg_out_last});
      judge("scan_out", scan_out);
      checked++;
    end
    if (edges == RESET_CYCLES + idle_cycles + traffic_cycles) begin
      if (unknown == 0)
        $display("PASS reset x %s: control outputs known at all %0d edges after a %0d-cycle reset",
                 netlist, checked, RESET_CYCLES);
      else
        $error("FAIL reset x %s: %0d unknown control outputs over %0d edges, first %s",
               netlist, unknown, checked, first_miss);
      $finish;
    end
  end

endmodule
