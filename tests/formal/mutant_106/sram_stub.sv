// Profile macro stub for formal runs
// The formal top drives free_data of each instance from a free input of its own.

module sea_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] free_data;

  assign rdata = free_data;

endmodule
