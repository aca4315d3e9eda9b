module nlc_config_registers
  import nlc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              request_done,
  input  logic              request_single,
  input  logic [3:0]        request_opcode,
  input  logic [7:0]        request_argument,
  input  logic              packet_done,
  input  logic [3:0]        header_opcode,
  input  logic [7:0]        header_argument,
  input  logic              request_length_ok,
  input  logic [63:0]       request_words,
  input  logic [BANDS-1:0]  skew_pending,
  input  logic [2:0]        armed_set,
  input  logic              preload_running,
  input  logic              switch_ready,
  input  logic              switch_in_flight,
  input  logic              switch_done,
  input  logic [2:0]        active_set,
  output logic              reply_done,
  output logic [3:0]        reply_opcode,
  output logic [2:0]        reply_status,
  output logic [7:0]        reply_argument,
  output logic [15:0]       reply_data,
  output logic              arm_start,
  output logic [2:0]        arm_set,
  output logic              access_valid,
  output logic              access_write,
  output logic [6:0]        access_address,
  output logic [63:0]       access_data,
  output logic [BANDS-1:0]  skew_write,
  output logic [5:0]        skew_value
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_LENGTH = 3'd1;
  localparam logic [2:0] STATUS_OPCODE = 3'd2;
  localparam logic [2:0] STATUS_ADDRESS = 3'd3;
  localparam logic [2:0] STATUS_BUSY = 3'd4;

  logic [5:0]  skew [BANDS];
  logic [5:0]  write_value;
  logic [1:0]  band;
  logic        skew_address;
  logic        arm_address;
  logic        value_high;
  logic        band_pending;
  logic        arm_busy;
  logic        write_packet;
  logic        skew_accept;
  logic [15:0] read_value;
  logic        decided_single;
  logic        decided_length_ok;
  logic        decided_high;
  logic        decided_pending;
  logic        decided_busy;

  // conditions at the decision edge, from the stored header
  assign write_value = request_words[53:48];
  assign band = header_argument[1:0];
  assign skew_address = header_argument < 8'd4;
  assign arm_address = header_argument == 8'd4;
  assign value_high = write_value > 6'd32;
  assign band_pending = skew_pending[band];
  assign arm_busy = preload_running || switch_ready || switch_in_flight;

  // effects of an accepted request
  assign write_packet = packet_done && request_length_ok && header_opcode == 4'd1;
  assign skew_accept = write_packet && skew_address && !value_high && !band_pending;
  assign arm_start = write_packet && arm_address && !arm_busy;
  assign arm_set = write_value[2:0];

  assign access_valid = packet_done && request_length_ok &&
                        (header_opcode == 4'd3 || header_opcode == 4'd4);
  assign access_write = header_opcode == 4'd3;
  assign access_address = header_argument[6:0];
  assign access_data = request_words;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < BANDS; b++)
        skew[b] <= 6'd0;
      skew_write <= '0;
      skew_value <= 6'd0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        skew_write[b] <= skew_accept && band == 2'(b);
        if (skew_accept && band == 2'(b))
          skew[b] <= write_value;
      end
      if (skew_accept)
        skew_value <= write_value;
    end
  end

  // register read
  always_comb begin
    case (header_argument[2:0])
      3'd0, 3'd1, 3'd2, 3'd3: read_value = {10'd0, skew[band]};
      3'd4: read_value = {13'd0, armed_set};
      default: read_value = {5'd0, active_set, switch_done, switch_in_flight, switch_ready,
                             preload_running, skew_pending};
    endcase
  end

  // the reply is formed a cycle later from the conditions sampled here, so its status
  // always agrees with the effects above
  always_ff @(posedge clk) begin
    if (reset)
      reply_done <= 1'b0;
    else
      reply_done <= request_done;
    reply_opcode <= request_opcode;
    reply_argument <= request_argument;
    reply_data <= read_value;
    decided_single <= request_single;
    decided_length_ok <= request_length_ok;
    decided_high <= value_high;
    decided_pending <= band_pending;
    decided_busy <= arm_busy;
  end

  always_comb begin
    if (reply_opcode == 4'd0 || reply_opcode > 4'd4)
      reply_status = STATUS_OPCODE;
    else if (decided_single || !decided_length_ok)
      reply_status = STATUS_LENGTH;
    else if (reply_opcode == 4'd1 && reply_argument < 8'd4)
      reply_status = decided_high ? STATUS_ADDRESS : decided_pending ? STATUS_BUSY : STATUS_OK;
    else if (reply_opcode == 4'd1 && reply_argument == 8'd4)
      reply_status = decided_busy ? STATUS_BUSY : STATUS_OK;
    else if (reply_opcode == 4'd1 || reply_opcode == 4'd2 && reply_argument > 8'd5)
      reply_status = STATUS_ADDRESS;
    else
      reply_status = STATUS_OK;
  end

endmodule
