module nlc_port_out
  import nlc_pkg::*;
(
  input  logic clk,
  input  logic hold,
  input  logic reset,
  input  logic [BANDS-1:0][SLOT_WIDTH-1:0] stream_symbol,
  input  logic [BANDS-1:0][SLOT_WIDTH-1:0] correction,
  input  logic [BANDS-1:0] stream_valid,
  output logic [BANDS*SLOT_WIDTH-1:0] out_sym,
  output logic out_valid
);

  localparam int PARTS = SLOT_WIDTH / SAMPLE_WIDTH;

  logic [BANDS*SLOT_WIDTH-1:0] corrected;

  // saturating add per part
  for (genvar part = 0; part < BANDS * PARTS; part++) begin : g_part
    logic [SAMPLE_WIDTH-1:0] sample;
    logic [SAMPLE_WIDTH-1:0] offset;
    logic [SAMPLE_WIDTH:0] sum;
    logic overflow;

    assign sample = stream_symbol[part / PARTS][SAMPLE_WIDTH * (part % PARTS) +: SAMPLE_WIDTH];
    assign offset = correction[part / PARTS][SAMPLE_WIDTH * (part % PARTS) +: SAMPLE_WIDTH];
    assign sum = {sample[SAMPLE_WIDTH-1], sample} + {offset[SAMPLE_WIDTH-1], offset};
    assign overflow = sum[SAMPLE_WIDTH] != sum[SAMPLE_WIDTH-1];
    assign corrected[SAMPLE_WIDTH * part +: SAMPLE_WIDTH] = overflow ? {sum[SAMPLE_WIDTH], {(SAMPLE_WIDTH-1){~sum[SAMPLE_WIDTH]}}} : sum[SAMPLE_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_sym <= '0;
      out_valid <= 1'b0;
    end else begin
      out_sym <= corrected;
      out_valid <= ~hold & (&stream_valid);
    end
  end

endmodule
