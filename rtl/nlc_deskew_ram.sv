module nlc_deskew_ram (
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic write_high,
  input  logic [31:0] write_data,
  input  logic read_enable,
  input  logic read_stream,
  input  logic [5:0] read_address,
  output logic [15:0] read_coarse,
  output logic [63:0] read_word
);

  logic [63:0] write_mask;
  logic [63:0] read_data;
  logic read_done_a;
  logic read_done_b;
  logic clock_a;
  logic clock_b;

  assign write_mask = write_high ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .waddr_in(write_address),
    .raddr_in(read_address),
    .wdata_in({write_data, write_data}),
    .wmask_in(write_mask),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .rdata_out(read_data)
  );

  // read data is kept on the edge after the read, held or not, because the
  // macro drives unknown data after an edge without a read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done_a <= 1'b0;
      read_done_b <= 1'b0;
    end else begin
      read_done_a <= read_enable & ~read_stream;
      read_done_b <= read_enable & read_stream;
    end
  end

  nlc_clock_gate u_gate_a (
    .clk(clk),
    .enable(read_done_a),
    .test_enable(scan_en),
    .gated_clk(clock_a)
  );

  nlc_clock_gate u_gate_b (
    .clk(clk),
    .enable(read_done_b),
    .test_enable(scan_en),
    .gated_clk(clock_b)
  );

  // stream a needs bits 7 and 6 of every part only
  always_ff @(posedge clock_a) begin
    read_coarse <= {read_data[63:62], read_data[55:54], read_data[47:46], read_data[39:38],
                    read_data[31:30], read_data[23:22], read_data[15:14], read_data[7:6]};
  end

  always_ff @(posedge clock_b) begin
    read_word <= read_data;
  end

endmodule
