// Data of one line buffer, four beats behind their own clock gates.
module ccu_line_store (
  input  wire         clk,
  input  wire         scan_en,
  input  wire [3:0]   write_en,
  input  wire [63:0]  write_data,
  output wire [255:0] data
);

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_beat
      wire       clk_beat;
      reg [63:0] beat;

      ccu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_en[k]),
        .test_enable (scan_en),
        .clk_gated   (clk_beat)
      );

      always @(posedge clk_beat) begin
        beat <= write_data;
      end

      assign data[k*64 +: 64] = beat;
    end
  endgenerate

endmodule
