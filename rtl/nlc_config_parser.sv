module nlc_config_parser (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] word_data,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  output logic        request_done,
  output logic        request_single,
  output logic [3:0]  request_opcode,
  output logic [7:0]  request_argument,
  output logic        packet_done,
  output logic [3:0]  header_opcode,
  output logic [7:0]  header_argument,
  output logic        request_length_ok,
  output logic [63:0] request_words,
  output logic        abort_done,
  output logic [3:0]  abort_opcode,
  output logic [7:0]  abort_argument
);

  logic        open;
  logic        short_opcode;
  logic        long_opcode;
  logic [2:0]  count;
  logic [47:0] collected;

  // packet end, without reset in the terms because every register that they reach is
  // reset itself, so a word sampled during reset leaves no trace
  assign request_done = word_valid && word_last && (word_first || open);
  assign request_single = word_first;
  assign request_opcode = word_first ? word_data[15:12] : header_opcode;
  assign request_argument = word_first ? word_data[7:0] : header_argument;
  assign packet_done = word_valid && word_last && !word_first && open;
  assign request_length_ok = short_opcode && count == 3'd1 || long_opcode && count == 3'd4;
  assign request_words = {word_data, collected};

  always_ff @(posedge clk) begin
    if (reset)
      open <= 1'b0;
    else if (word_valid && word_first)
      open <= !word_last;
    else if (word_valid && word_last)
      open <= 1'b0;
  end

  // a first word inside a packet aborts it
  always_ff @(posedge clk) begin
    if (reset)
      abort_done <= 1'b0;
    else
      abort_done <= word_valid && word_first && open;
    abort_opcode <= header_opcode;
    abort_argument <= header_argument;
  end

  // header and word count
  always_ff @(posedge clk) begin
    if (word_valid && word_first) begin
      header_opcode <= word_data[15:12];
      header_argument <= word_data[7:0];
      short_opcode <= word_data[15:12] == 4'd1 || word_data[15:12] == 4'd2;
      long_opcode <= word_data[15:12] == 4'd3 || word_data[15:12] == 4'd4;
      count <= 3'd1;
    end else if (word_valid && open && count != 3'd5) begin
      count <= count + 3'd1;
    end
  end

  // data words, the first one ends up lowest
  always_ff @(posedge clk)
    if (word_valid && open && !word_first)
      collected <= {word_data, collected[47:16]};

endmodule
