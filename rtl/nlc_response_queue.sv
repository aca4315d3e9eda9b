module nlc_response_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        abort_done,
  input  logic [3:0]  abort_opcode,
  input  logic [7:0]  abort_argument,
  input  logic        request_done,
  input  logic [3:0]  request_opcode,
  input  logic [2:0]  request_status,
  input  logic [7:0]  request_argument,
  input  logic [15:0] request_data,
  input  logic [63:0] read_data,
  input  logic        read_capture,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_last,
  output logic [15:0] word_data
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_ABORTED = 3'd5;

  // five entries, because replies leave back to back and none is longer than the request words
  // since the previous one (an abort reply has one to spare), so at most five reply words wait
  localparam int DEPTH = 5;

  typedef struct packed {
    logic [3:0]  opcode;
    logic [2:0]  status;
    logic [7:0]  argument;
    logic [15:0] data;
  } reply_t;

  typedef struct packed {
    reply_t      reply;
    logic [2:0]  length;
  } entry_t;

  reply_t           abort_reply;
  reply_t           request_reply;
  reply_t           spare_reply;
  reply_t           first_reply;
  reply_t           second_reply;
  logic             spare_valid;
  logic             first_valid;
  logic             second_valid;
  logic             delay_valid;
  entry_t           delay_entry;
  entry_t           entry [DEPTH];
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [2:0]       count;
  entry_t           head;
  logic             push;
  logic             pop;
  logic             idle;
  logic [2:0]       remaining;
  logic             coefficient_reply;
  logic [15:0]      held_word;
  logic [1:0]       coefficient_index;

  assign abort_reply = '{opcode: abort_opcode, status: STATUS_ABORTED, argument: abort_argument,
                         data: 16'd0};
  assign request_reply = '{opcode: request_opcode, status: request_status,
                           argument: request_argument, data: request_data};

  // a one-word packet that aborts an open one ends two requests in one cycle, so the second
  // reply waits a cycle in the spare register. it is always a bare header, and no third reply
  // can arrive meanwhile because the word before closed every packet.
  assign first_valid = spare_valid || abort_done || request_done;
  assign first_reply = spare_valid ? spare_reply : abort_done ? abort_reply : request_reply;
  assign second_valid = spare_valid && (abort_done || request_done) || abort_done && request_done;
  assign second_reply = spare_valid && abort_done ? abort_reply : request_reply;

  always_ff @(posedge clk) begin
    if (reset)
      spare_valid <= 1'b0;
    else
      spare_valid <= second_valid;
    spare_reply <= '{opcode: second_reply.opcode, status: second_reply.status,
                     argument: second_reply.argument, data: 16'd0};
  end

  // one stage to line up with the coefficient read data
  always_ff @(posedge clk) begin
    if (reset)
      delay_valid <= 1'b0;
    else
      delay_valid <= first_valid;
    delay_entry.reply <= first_reply;
    if (first_reply.status != STATUS_OK)
      delay_entry.length <= 3'd0;
    else if (first_reply.opcode == 4'd2)
      delay_entry.length <= 3'd1;
    else if (first_reply.opcode == 4'd4)
      delay_entry.length <= 3'd4;
    else
      delay_entry.length <= 3'd0;
  end

  // descriptor queue, one-hot pointers
  assign push = delay_valid;
  assign pop = count != 3'd0 && idle;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++)
      head |= read_slot[i] ? entry[i] : '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= 3'd0;
    end else begin
      if (push)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      if (pop)
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++)
      if (push && write_slot[i])
        entry[i] <= delay_entry;

  // serializer
  assign coefficient_index = 2'(3'd4 - remaining);

  always_comb begin
    word_valid = 1'b0;
    word_first = 1'b0;
    word_last = 1'b0;
    word_data = 16'd0;
    if (!idle) begin
      word_valid = 1'b1;
      word_last = remaining == 3'd1;
      word_data = coefficient_reply ? read_data[16 * coefficient_index +: 16] : held_word;
    end else if (pop) begin
      word_valid = 1'b1;
      word_first = 1'b1;
      word_last = head.length == 3'd0;
      word_data = {head.reply.opcode, 1'b0, head.reply.status, head.reply.argument};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= 3'd0;
      idle <= 1'b1;
    end else if (pop) begin
      remaining <= head.length;
      idle <= head.length == 3'd0;
    end else if (!idle) begin
      remaining <= remaining - 3'd1;
      idle <= remaining == 3'd1;
    end
  end

  always_ff @(posedge clk)
    if (pop) begin
      coefficient_reply <= head.length == 3'd4;
      held_word <= head.reply.data;
    end

  // queue bound, two replies per cycle at most, and coefficient data exactly on time
  assert property (@(posedge clk) disable iff (reset) !(push && !pop && count == 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (reset) !(spare_valid && abort_done && request_done));
  assert property (@(posedge clk) disable iff (reset) (pop && head.length == 3'd4) == read_capture);

endmodule
