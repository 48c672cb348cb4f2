// Reset synchronizer: asynchronous active-low pin in, synchronous active-high reset out
module fgdmx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // Plain flops, because the ASAP7 scan flops have no asynchronous clear.
  // Assertion therefore also waits for two edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
