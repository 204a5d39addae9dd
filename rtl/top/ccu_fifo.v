// Small FIFO with one-hot pointers whose pop may arrive one cycle after the offer.
module ccu_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 2,
  parameter LATE = 0,        // 1: pop names the entry offered in the previous cycle
  parameter FREE_WRITE = 0   // 1: the free entry under the tail loads push_data at every edge, push or not
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  output wire             full,      // no slot free in this cycle
  output wire             room,      // a slot is free after this edge

  output wire             out_valid,
  output reg  [WIDTH-1:0] out_data,
  input  wire             pop
);

  localparam COUNT_BITS = $clog2(DEPTH + 1);

  reg [DEPTH-1:0]      head;
  reg [DEPTH-1:0]      tail;
  reg [COUNT_BITS-1:0] count;
  wire [DEPTH*WIDTH-1:0] entry;

  // POINTERS
  // With LATE set, the pop of the last cycle's offer moves the head before this cycle's offer is made,
  // so the offer never repeats an entry that the reader has already taken.
  wire [DEPTH-1:0]      head_step = (head << 1) | (head >> (DEPTH - 1));
  wire [DEPTH-1:0]      head_offer = (LATE != 0 && pop) ? head_step : head;
  wire [COUNT_BITS-1:0] count_offer = (LATE != 0) ? count - {{(COUNT_BITS-1){1'b0}}, pop} : count;
  wire                  pop_now = (LATE == 0) && pop;
  wire [COUNT_BITS-1:0] count_next = count_offer - {{(COUNT_BITS-1){1'b0}}, pop_now} + {{(COUNT_BITS-1){1'b0}}, push};

  assign out_valid = count_offer != {COUNT_BITS{1'b0}};
  assign full = count_offer == DEPTH;
  assign room = count_next < DEPTH;

  always @(*) begin : select
    integer i;
    out_data = {WIDTH{1'b0}};
    for (i = 0; i < DEPTH; i = i + 1)
      out_data = out_data | ({WIDTH{head_offer[i]}} & entry[WIDTH*i +: WIDTH]);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= {{(DEPTH-1){1'b0}}, 1'b1};
      tail <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= {COUNT_BITS{1'b0}};
    end else begin
      head <= pop_now ? head_step : head_offer;
      if (push)
        tail <= (tail << 1) | (tail >> (DEPTH - 1));
      count <= count_next;
    end
  end

  // ENTRIES
  // With FREE_WRITE, a push from a pin reaches the pointers and the count but no gate enable. The entry under
  // the tail is free while the count is below DEPTH, and a push always comes with room.
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire             entry_clk;
      reg [WIDTH-1:0]  data;

      ccu_clock_gate u_gate (
        .clk         (clk),
        .enable      (FREE_WRITE != 0 ? tail[e] && count != DEPTH : push && tail[e]),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign entry[WIDTH*e +: WIDTH] = data;
    end
  endgenerate

`ifdef CCU_PROBES
  always @(posedge clk) begin
    if (rst_n && push && count_offer == DEPTH && !pop_now)
      $error("FIFO overflow");
    if (rst_n && FREE_WRITE != 0 && push && count == DEPTH)
      $error("FIFO push into a held entry");
  end
`endif

endmodule
