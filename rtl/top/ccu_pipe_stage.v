// Two-entry register stage whose ready toward the sender comes straight from a flip-flop.
module ccu_pipe_stage #(
  parameter WIDTH = 8,
  parameter EAGER = 0     // data registers load whenever a slot is free, so in_valid reaches the valid flops only
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,

  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;

  wire push = in_valid & in_ready;
  wire pop = out_valid & out_ready;

  // HEAD AND SPARE LOADS
  wire head_load = EAGER ? (pop | !out_valid) : ((push & (!out_valid | pop)) | (pop & spare_valid));
  wire spare_load = (EAGER ? in_ready : push) & out_valid & !pop;
  wire spare_valid_next = spare_valid ? !pop : (push & out_valid & !pop);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= pop ? (spare_valid | push) : (out_valid | push);
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
    end
  end

  // DATA REGISTERS
  wire head_clk;
  wire spare_clk;

  ccu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_gated   (head_clk)
  );

  ccu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .clk_gated   (spare_clk)
  );

  always @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
