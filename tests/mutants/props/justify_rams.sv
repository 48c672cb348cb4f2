// Memories of fgdmx_justify for the grant_pins proof: the macros become ports of
// the module, and the context lanes pass only the pins that their enables qualify.
(* blackbox *)
module ram_context_core (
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
endmodule

// The macro ignores its address, data and mask pins while their enable is low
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
  ram_context_core u_core (
    .rclk(rclk), .ren_in(ren_in), .raddr_in(ren_in ? raddr_in : 7'd0), .rdata_out(rdata_out),
    .wclk(wclk), .wen_in(wen_in), .waddr_in(wen_in ? waddr_in : 7'd0),
    .wdata_in(wen_in ? wdata_in : 64'd0), .wmask_in(wen_in ? wmask_in : 64'd0)
  );
endmodule

(* blackbox *)
module fgdmx_ram_slot (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule
