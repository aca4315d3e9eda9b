module nlc_deskew_stream
  import nlc_pkg::*;
#(
  parameter int LAG = 4,
  parameter bit PARITY = 1'b0,
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic scan_en,
  input  logic hold,
  input  logic reset,
  input  logic write_parity,
  input  logic change_tagged,
  input  logic [SEQUENCE_WIDTH-1:0] change_slot,
  input  logic [SEQUENCE_WIDTH-1:0] change_before,
  input  logic [SEQUENCE_WIDTH-1:0] change_target,
  input  logic change_redirect,
  input  logic [2*WIDTH-1:0] capture,
  input  logic [WIDTH-1:0] marker_data,
  input  logic [WIDTH-1:0] before_data,
  output logic read_request,
  output logic [5:0] read_address,
  output logic [SEQUENCE_WIDTH-1:0] slot,
  output logic [5:0] index,
  output logic [WIDTH-1:0] data,
  output logic passing
);

  logic open;
  logic read_edge;
  logic next_read;
  logic control_clock;
  logic saved_clock;

  logic [SEQUENCE_WIDTH-1:0] third_slot;
  logic [SEQUENCE_WIDTH-1:0] second_slot;
  logic [SEQUENCE_WIDTH-1:0] next_slot;
  logic jumped;
  logic jump;
  logic last_second;
  logic last_next;
  logic [SEQUENCE_WIDTH-1:1] read_word;
  logic [SEQUENCE_WIDTH-1:1] capture_word;
  logic later_found;

  logic capture_match;
  logic marker_match;
  logic before_match;
  logic found;
  logic select_low;
  logic select_high;
  logic select_next;
  logic select_later;
  logic select_marker;
  logic select_before;

  logic [WIDTH-1:0] saved_next;
  logic [WIDTH-1:0] saved_later;

  assign open = ~hold;
  assign read_edge = write_parity == PARITY;
  assign next_read = ~read_edge;
  assign read_request = open & read_edge;

  // the slot after the change marker follows the new skew
  assign jump = change_tagged & ~jumped & (third_slot == change_slot);

  // a change in the middle of a word can need one word more than a read
  // period brings, so the first word of the new skew is read in place of the
  // marker's word and the marker and the slot before it come from the store
  assign read_word = (jump & change_redirect) ? change_target[SEQUENCE_WIDTH-1:1] : third_slot[SEQUENCE_WIDTH-1:1];
  assign read_address = read_word[6:1];
  assign index = next_slot[5:0];

  nlc_clock_gate u_control_gate (
    .clk(clk),
    .enable(open | reset),
    .test_enable(scan_en),
    .gated_clk(control_clock)
  );

  nlc_clock_gate u_saved_gate (
    .clk(clk),
    .enable(read_request),
    .test_enable(scan_en),
    .gated_clk(saved_clock)
  );

  // slot numbers of this edge and the three after it
  always_ff @(posedge control_clock) begin
    if (reset) begin
      third_slot <= SEQUENCE_WIDTH'(3 - LAG);
      second_slot <= SEQUENCE_WIDTH'(2 - LAG);
      next_slot <= SEQUENCE_WIDTH'(1 - LAG);
      slot <= SEQUENCE_WIDTH'(0 - LAG);
      jumped <= 1'b0;
      last_second <= 1'b0;
      last_next <= 1'b0;
      passing <= 1'b0;
    end else begin
      third_slot <= jump ? change_target : third_slot + 1'b1;
      second_slot <= third_slot;
      next_slot <= second_slot;
      slot <= next_slot;
      jumped <= change_tagged & (jumped | jump);
      last_second <= jump;
      last_next <= last_second;
      passing <= last_next;
    end
  end

  // source of the next edge's slot
  assign capture_match = capture_word == next_slot[SEQUENCE_WIDTH-1:1];
  assign marker_match = change_tagged & (next_slot == change_slot);
  assign before_match = change_tagged & (next_slot == change_before);
  assign found = capture_match | (next_read & later_found);

  always_ff @(posedge control_clock) begin
    if (reset) begin
      capture_word <= '0;
      later_found <= 1'b0;
      select_low <= 1'b0;
      select_high <= 1'b0;
      select_next <= 1'b0;
      select_later <= 1'b0;
      select_marker <= 1'b0;
      select_before <= 1'b0;
    end else begin
      if (read_edge) begin
        capture_word <= read_word;
        later_found <= capture_word == second_slot[SEQUENCE_WIDTH-1:1];
      end
      select_low <= next_read & capture_match & ~next_slot[0];
      select_high <= next_read & capture_match & next_slot[0];
      select_next <= read_edge & capture_match;
      select_later <= next_read & ~capture_match & later_found;
      select_marker <= ~found & marker_match;
      select_before <= ~found & ~marker_match & before_match;
    end
  end

  // halves of the captured word for the two edges after a read
  always_ff @(posedge saved_clock) begin
    saved_next <= next_slot[0] ? capture[2*WIDTH-1:WIDTH] : capture[WIDTH-1:0];
    saved_later <= second_slot[0] ? capture[2*WIDTH-1:WIDTH] : capture[WIDTH-1:0];
  end

  assign data = ({WIDTH{select_low}} & capture[WIDTH-1:0])
              | ({WIDTH{select_high}} & capture[2*WIDTH-1:WIDTH])
              | ({WIDTH{select_next}} & saved_next)
              | ({WIDTH{select_later}} & saved_later)
              | ({WIDTH{select_marker}} & marker_data)
              | ({WIDTH{select_before}} & before_data);

endmodule
