// the coefficient memory's read data is left free: the queue's control does not depend on it
module nlc_coef_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule
