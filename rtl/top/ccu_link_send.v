// Lane buffer at a slice's pins, filled by the request crossbar on credits.
module ccu_link_send #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  // CROSSBAR SIDE
  input  wire             in_valid,   // sent only with a credit, so a beat always finds room
  input  wire [WIDTH-1:0] in_data,
  output reg              free,       // a beat left for the slice at the last edge: one credit back

  // SLICE SIDE
  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  // Three beats cover the round trip of a credit, so the lane moves a beat every cycle. A beat that finds the
  // send register free and nothing waiting goes straight in, so the buffer adds no cycle.
  reg  [1:0]       waiting;       // beats in the slots
  reg              read_slot;
  reg              write_slot;
  wire [2*WIDTH-1:0] slot;

  wire move = !out_valid || out_ready;   // the send register loads at this edge
  wire queued = waiting != 2'd0;
  wire bypass = move && !queued;
  wire write = in_valid && !bypass;
  wire read = move && queued;
  wire [WIDTH-1:0] head = read_slot ? slot[WIDTH +: WIDTH] : slot[0 +: WIDTH];

  // SEND REGISTER
  wire send_clk;

  ccu_clock_gate u_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .clk_gated   (send_clk)
  );

  always @(posedge send_clk) begin
    out_data <= queued ? head : in_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      waiting <= 2'd0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
      free <= 1'b0;
    end else begin
      out_valid <= !move || queued || in_valid;
      waiting <= waiting + {1'b0, write} - {1'b0, read};
      if (write)
        write_slot <= !write_slot;
      if (read)
        read_slot <= !read_slot;
      free <= out_valid && out_ready;
    end
  end

  // SLOTS
  // The free slot under the write pointer loads at every edge, beat or not, so no far valid reaches its gate.
  genvar e;
  generate
    for (e = 0; e < 2; e = e + 1) begin : g_slot
      wire             slot_clk;
      reg [WIDTH-1:0]  data;

      ccu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_slot == e[0] && waiting != 2'd2),
        .test_enable (scan_en),
        .clk_gated   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= in_data;
      end

      assign slot[WIDTH*e +: WIDTH] = data;
    end
  endgenerate

`ifdef CCU_PROBES
  always @(posedge clk) begin
    if (rst_n && in_valid && write && waiting == 2'd2)
      $error("lane buffer overflow");
  end
`endif

endmodule
