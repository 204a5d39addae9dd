// Clock gate with scan enable, behind the kit's latch-based gate cell.
module ccu_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire clk_gated
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clk_gated)
  );

endmodule
