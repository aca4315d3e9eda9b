module nlc_sideband
  import nlc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic hold,
  input  logic reset,
  input  logic valid,
  input  logic [2*BANDS-1:0][5:0] read_index,
  output logic [2*BANDS-1:0] read_valid
);

  logic open;
  logic sideband_clock;
  logic [5:0] write_index;
  logic [63:0] entry;

  assign open = ~hold;

  nlc_clock_gate u_gate (
    .clk(clk),
    .enable(open | reset),
    .test_enable(scan_en),
    .gated_clk(sideband_clock)
  );

  // each read is registered one edge before its stream takes the slot
  always_ff @(posedge sideband_clock) begin
    if (reset) begin
      write_index <= '0;
      entry <= '0;
      read_valid <= '0;
    end else begin
      write_index <= write_index + 1'b1;
      entry[write_index] <= valid;
      for (int port = 0; port < 2 * BANDS; port++) begin
        read_valid[port] <= entry[read_index[port]];
      end
    end
  end

endmodule
