// Context lane memory, one fakeregfile_128x64 macro
module fgdmx_ram_context (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  fakeregfile_128x64 u_ram (
    .rclk      (rclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out),
    .wclk      (wclk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

endmodule
