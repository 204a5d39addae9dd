// Reset state synchronizer: a reset pin seen as a level in another clock, asserted and released on its edges.
module ccu_reset_state_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  // No asynchronous clear, so the level changes only on a clock edge and every path from it is timed
  always @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
