// Register that drives a far receiver's pins and loads on that receiver's ready or while it is empty.
module ccu_spine_send #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             offer_valid,
  input  wire [WIDTH-1:0] offer_data,
  output wire             loaded,     // the register loaded at the last edge
  output reg              empty,      // local copy of !out_valid

  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  // The far ready reaches this stage's clock gate and its valid, empty and seen flops through one gate
  // each, beside a local flop. At every edge on which the ready is high the beat shown was taken, so the
  // register loads the next offer then. The sender learns from loaded in the following cycle that its offer
  // has left. Loading while empty keeps the lane moving for a receiver whose ready waits for valid. The empty
  // flag is a flop of its own, so that out_valid drives the far pin alone.
  wire send_clk;
  reg  ready_seen;
  reg  empty_seen;

  ccu_clock_gate u_gate (
    .clk         (clk),
    .enable      (out_ready || empty),
    .test_enable (scan_en),
    .clk_gated   (send_clk)
  );

  always @(posedge send_clk) begin
    out_data <= offer_data;
  end

  // valid and empty stay on the free-running clock, so that reset reaches them without a clock edge
  wire hold = !empty && !out_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      empty <= 1'b1;
      ready_seen <= 1'b0;
      empty_seen <= 1'b0;
    end else begin
      out_valid <= hold || offer_valid;
      empty <= !hold && !offer_valid;
      ready_seen <= out_ready;
      empty_seen <= empty;
    end
  end

  assign loaded = ready_seen || empty_seen;

endmodule
