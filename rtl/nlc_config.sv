module nlc_config
  import nlc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic [15:0]                   cfg_in_data,
  input  logic                          cfg_in_valid,
  input  logic                          cfg_in_first,
  input  logic                          cfg_in_last,
  output logic [15:0]                   cfg_out_data,
  output logic                          cfg_out_valid,
  output logic                          cfg_out_first,
  output logic                          cfg_out_last,
  output logic [BANDS-1:0]              skew_write,
  output logic [5:0]                    skew_value,
  input  logic [BANDS-1:0]              skew_pending,
  output logic                          switch_ready,
  input  logic                          switch_taken,
  input  logic [BANDS-1:0]              band_switched,
  output logic [BANDS*2*GROUPS*16-1:0]  shadow_coef
);

  logic [15:0] in_data;
  logic        in_valid;
  logic        in_first;
  logic        in_last;

  logic        request_done;
  logic        request_single;
  logic [3:0]  request_opcode;
  logic [7:0]  request_argument;
  logic        packet_done;
  logic [3:0]  header_opcode;
  logic [7:0]  header_argument;
  logic        request_length_ok;
  logic [63:0] request_words;
  logic        abort_done;
  logic [3:0]  abort_opcode;
  logic [7:0]  abort_argument;

  logic        reply_done;
  logic [3:0]  reply_opcode;
  logic [2:0]  reply_status;
  logic [7:0]  reply_argument;
  logic [15:0] reply_data;
  logic        arm_start;
  logic [2:0]  arm_set;
  logic        access_valid;
  logic        access_write;
  logic [6:0]  access_address;
  logic [63:0] access_data;

  logic [63:0] read_data;
  logic        read_capture;
  logic [2:0]  armed_set;
  logic        preload_running;
  logic        switch_in_flight;
  logic        switch_done;
  logic [2:0]  active_set;

  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [15:0] word_data;

  // input port register, without reset because the registered reset is sampled with the
  // word, so the word is dropped exactly when rst_n was low at that edge
  always_ff @(posedge clk) begin
    in_data <= cfg_in_data;
    in_valid <= cfg_in_valid;
    in_first <= cfg_in_first;
    in_last <= cfg_in_last;
  end

  nlc_config_parser u_parser (
    .clk               (clk),
    .reset             (reset),
    .word_data         (in_data),
    .word_valid        (in_valid),
    .word_first        (in_first),
    .word_last         (in_last),
    .request_done      (request_done),
    .request_single    (request_single),
    .request_opcode    (request_opcode),
    .request_argument  (request_argument),
    .packet_done       (packet_done),
    .header_opcode     (header_opcode),
    .header_argument   (header_argument),
    .request_length_ok (request_length_ok),
    .request_words     (request_words),
    .abort_done        (abort_done),
    .abort_opcode      (abort_opcode),
    .abort_argument    (abort_argument)
  );

  nlc_config_registers u_registers (
    .clk               (clk),
    .reset             (reset),
    .request_done      (request_done),
    .request_single    (request_single),
    .request_opcode    (request_opcode),
    .request_argument  (request_argument),
    .packet_done       (packet_done),
    .header_opcode     (header_opcode),
    .header_argument   (header_argument),
    .request_length_ok (request_length_ok),
    .request_words     (request_words),
    .skew_pending      (skew_pending),
    .armed_set         (armed_set),
    .preload_running   (preload_running),
    .switch_ready      (switch_ready),
    .switch_in_flight  (switch_in_flight),
    .switch_done       (switch_done),
    .active_set        (active_set),
    .reply_done        (reply_done),
    .reply_opcode      (reply_opcode),
    .reply_status      (reply_status),
    .reply_argument    (reply_argument),
    .reply_data        (reply_data),
    .arm_start         (arm_start),
    .arm_set           (arm_set),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .skew_write        (skew_write),
    .skew_value        (skew_value)
  );

  nlc_coef_store u_store (
    .clk              (clk),
    .reset            (reset),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .read_data        (read_data),
    .read_capture     (read_capture),
    .arm_start        (arm_start),
    .arm_set          (arm_set),
    .armed_set        (armed_set),
    .preload_running  (preload_running),
    .switch_ready     (switch_ready),
    .switch_in_flight (switch_in_flight),
    .switch_done      (switch_done),
    .active_set       (active_set),
    .switch_taken     (switch_taken),
    .band_switched    (band_switched),
    .shadow_coef      (shadow_coef)
  );

  nlc_response_queue u_queue (
    .clk              (clk),
    .reset            (reset),
    .abort_done       (abort_done),
    .abort_opcode     (abort_opcode),
    .abort_argument   (abort_argument),
    .request_done     (reply_done),
    .request_opcode   (reply_opcode),
    .request_status   (reply_status),
    .request_argument (reply_argument),
    .request_data     (reply_data),
    .read_data        (read_data),
    .read_capture     (read_capture),
    .word_valid       (word_valid),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_data        (word_data)
  );

  // output port register
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_out_valid <= 1'b0;
      cfg_out_first <= 1'b0;
      cfg_out_last <= 1'b0;
      cfg_out_data <= 16'd0;
    end else begin
      cfg_out_valid <= word_valid;
      cfg_out_first <= word_first;
      cfg_out_last <= word_last;
      cfg_out_data <= word_data;
    end
  end

endmodule
