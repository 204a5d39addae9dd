// Two-flop synchronizer for one level signal.
module ccu_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
