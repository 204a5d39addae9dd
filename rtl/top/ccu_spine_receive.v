// Capture register for a lane from a far sender, with a queue for each destination core behind it.
module ccu_spine_receive #(
  parameter WIDTH = 8,   // payload without the core field, last in bit 0 when BURST is set
  parameter DEPTH = 2,   // beats per destination core
  parameter BURST = 0    // messages of several beats, each beat after the first for the same core
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,

  // FAR SIDE
  input  wire               in_valid,
  output reg                in_ready,
  input  wire [1:0]         in_core,
  input  wire [WIDTH-1:0]   in_data,

  // CROSSBAR SIDE, ONE FIELD PER CORE
  output wire [3:0]         out_valid,
  output wire [4*WIDTH-1:0] out_data,
  input  wire [3:0]         out_take
);

  // CAPTURE
  // The far valid, core and data go straight into flops. Whether a beat came is known one cycle later, from
  // the captured valid and the ready that was shown, so in_ready is worked out from registers alone.
  wire             capture_clk;
  reg              arrived_valid;
  reg              armed;         // in_ready at the last edge
  reg              held;          // captured beat still waiting for room
  reg  [1:0]       capture_core;
  reg  [WIDTH-1:0] capture_data;

  ccu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture_core <= in_core;
    capture_data <= in_data;
  end

  wire       arrived = arrived_valid && armed;
  wire       full = arrived || held;
  wire [3:0] hit = {4{full}} & (4'd1 << capture_core);

  // QUEUES PER CORE
  // A beat for a core whose queue is empty is offered from the capture register directly.
  wire [3:0] queued;
  wire [3:0] room;
  wire [3:0] can_push;
  wire [3:0] push;
  wire [3:0] bypass = out_take & hit & ~queued;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_core
      wire [WIDTH-1:0] head;
      wire             pop = out_take[k] && queued[k];
      wire             queue_full;

      assign can_push[k] = !queue_full || pop;
      assign push[k] = hit[k] && !bypass[k] && can_push[k];

      ccu_fifo #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH),
        .LATE  (0)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push[k]),
        .push_data (capture_data),
        .full      (queue_full),
        .room      (room[k]),
        .out_valid (queued[k]),
        .out_data  (head),
        .pop       (pop)
      );

      assign out_valid[k] = queued[k] || hit[k];
      assign out_data[WIDTH*k +: WIDTH] = queued[k] ? head : capture_data;
    end
  endgenerate

  wire placed = |(push | bypass);
  wire stays = full && !placed;

  // NEXT READY
  // A beat that may arrive at this edge must find room next cycle. Its core is known inside a burst, and
  // otherwise every queue must have a free slot.
  reg        expect_first;
  reg  [1:0] burst_core;
  wire       first_next = arrived ? (BURST == 0 || capture_data[0]) : expect_first;
  wire [1:0] core_next = arrived ? capture_core : burst_core;
  wire       room_next = (BURST != 0 && !first_next) ? room[core_next] : &room;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
      armed <= 1'b0;
      held <= 1'b0;
      in_ready <= 1'b0;
      expect_first <= 1'b1;
      burst_core <= 2'd0;
    end else begin
      arrived_valid <= in_valid;
      armed <= in_ready;
      held <= stays;
      in_ready <= !stays && (!in_ready || room_next);
      expect_first <= first_next;
      burst_core <= core_next;
    end
  end

endmodule
