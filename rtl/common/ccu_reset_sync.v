// Reset synchronizer: asynchronous assertion, release after two clock edges.
module ccu_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test mode passes the reset pin straight through, so the tester holds it released during shift
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
