module nlc_deskew
  import nlc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic hold,
  input  logic reset,
  input  logic output_reset,
  input  logic [SLOT_WIDTH-1:0] symbol,
  input  logic change_tagged,
  input  logic [SEQUENCE_WIDTH-1:0] change_slot,
  input  logic [SEQUENCE_WIDTH-1:0] change_before,
  input  logic [SEQUENCE_WIDTH-1:0] change_target,
  input  logic change_redirect,
  input  logic valid_b,
  output logic [DECISION_WIDTH-1:0] coarse,
  output logic [SEQUENCE_WIDTH-1:0] slot_a,
  output logic [5:0] index_a,
  output logic [5:0] index_b,
  output logic [SLOT_WIDTH-1:0] stream_symbol,
  output logic stream_valid,
  output logic change_done
);

  logic open;
  logic write_clock;
  logic store_clock;
  logic output_clock;

  logic [6:0] write_slot;
  logic [SLOT_WIDTH-1:0] marker_symbol;
  logic [SLOT_WIDTH-1:0] before_symbol;

  logic request_a;
  logic request_b;
  logic [5:0] address_a;
  logic [5:0] address_b;
  logic [2*DECISION_WIDTH-1:0] read_coarse;
  logic [2*SLOT_WIDTH-1:0] read_word;
  logic [SLOT_WIDTH-1:0] data_b;
  logic passing_b;

  assign open = ~hold;

  nlc_clock_gate u_write_gate (
    .clk(clk),
    .enable(open | reset),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (reset) begin
      write_slot <= '0;
    end else begin
      write_slot <= write_slot + 1'b1;
    end
  end

  // the change marker and the slot before it stay until stream b takes the
  // marker, and the store runs again on that edge because the next change
  // marker can follow within two slots
  nlc_clock_gate u_store_gate (
    .clk(clk),
    .enable(open & (~change_tagged | passing_b)),
    .test_enable(scan_en),
    .gated_clk(store_clock)
  );

  always_ff @(posedge store_clock) begin
    marker_symbol <= symbol;
    before_symbol <= marker_symbol;
  end

  nlc_deskew_ram u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .write_enable(open & ~reset),
    .write_address(write_slot[6:1]),
    .write_high(write_slot[0]),
    .write_data(symbol),
    .read_enable(request_a | request_b),
    .read_stream(request_b),
    .read_address(request_b ? address_b : address_a),
    .read_coarse(read_coarse),
    .read_word(read_word)
  );

  // stream a to the slicer
  nlc_deskew_stream #(
    .LAG(4),
    .PARITY(1'b0),
    .WIDTH(DECISION_WIDTH)
  ) u_stream_a (
    .clk(clk),
    .scan_en(scan_en),
    .hold(hold),
    .reset(reset),
    .write_parity(write_slot[0]),
    .change_tagged(change_tagged),
    .change_slot(change_slot),
    .change_before(change_before),
    .change_target(change_target),
    .change_redirect(change_redirect),
    .capture(read_coarse),
    .marker_data({marker_symbol[31:30], marker_symbol[23:22], marker_symbol[15:14], marker_symbol[7:6]}),
    .before_data({before_symbol[31:30], before_symbol[23:22], before_symbol[15:14], before_symbol[7:6]}),
    .read_request(request_a),
    .read_address(address_a),
    .slot(slot_a),
    .index(index_a),
    .data(coarse),
    .passing()
  );

  // stream b to the output adder
  nlc_deskew_stream #(
    .LAG(20),
    .PARITY(1'b1),
    .WIDTH(SLOT_WIDTH)
  ) u_stream_b (
    .clk(clk),
    .scan_en(scan_en),
    .hold(hold),
    .reset(reset),
    .write_parity(write_slot[0]),
    .change_tagged(change_tagged),
    .change_slot(change_slot),
    .change_before(change_before),
    .change_target(change_target),
    .change_redirect(change_redirect),
    .capture(read_word),
    .marker_data(marker_symbol),
    .before_data(before_symbol),
    .read_request(request_b),
    .read_address(address_b),
    .slot(),
    .index(index_b),
    .data(data_b),
    .passing(passing_b)
  );

  // one read port for both streams
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(request_a && request_b));
    end
  end

  assign change_done = open & passing_b;

  // e21
  nlc_clock_gate u_output_gate (
    .clk(clk),
    .enable(open | output_reset),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    stream_symbol <= data_b;
    if (output_reset) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= valid_b;
    end
  end

endmodule
