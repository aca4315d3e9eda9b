module nlc_coef_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_done;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // the macro output arrives late in the cycle, so it is registered next to the macro
  always_ff @(posedge clk)
    read_done <= enable && !write;

  always_ff @(posedge clk)
    if (read_done)
      read_data <= macro_data;

endmodule
