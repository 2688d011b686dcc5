module hub_apb (
  input  logic pclk,
  input  logic presetn,
  input  logic clk,
  input  logic rst_n,

  // APB slave
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0] pstrb,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // register access in the clk domain
  output logic req_valid,
  output logic req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic rsp_error
);

endmodule
