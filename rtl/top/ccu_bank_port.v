// Registers of one L2 bank port, placed at the south pins.
module ccu_bank_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // SLICE SIDE
  input  wire        l2_req_valid,
  output wire        l2_req_ready,
  input  wire        l2_req_write,
  input  wire [24:0] l2_req_addr,
  input  wire [63:0] l2_req_data,
  input  wire        l2_req_last,

  output wire        l2_rsp_valid,
  input  wire        l2_rsp_ready,
  output wire        l2_rsp_write,
  output wire [63:0] l2_rsp_data,
  output wire        l2_rsp_last,

  // BANK PINS
  output wire        bank_req_valid,
  input  wire        bank_req_ready,
  output wire        bank_req_write,
  output wire [24:0] bank_req_addr,
  output wire [63:0] bank_req_data,
  output wire        bank_req_last,

  input  wire        bank_rsp_valid,
  output reg         bank_rsp_ready,
  input  wire        bank_rsp_write,
  input  wire [63:0] bank_rsp_data,
  input  wire        bank_rsp_last
);

  // REQUESTS
  // One register both captures the slice's beat and drives the bank pins, which keeps the L2 read in the
  // cycle budget. The slice data therefore passes one multiplexer whose select is the local spare flag, and
  // the slice valid reaches the two valid flops through a few gates.
  ccu_pipe_stage #(
    .WIDTH (91),
    .EAGER (1)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (l2_req_valid),
    .in_ready  (l2_req_ready),
    .in_data   ({l2_req_write, l2_req_addr, l2_req_data, l2_req_last}),
    .out_valid (bank_req_valid),
    .out_ready (bank_req_ready),
    .out_data  ({bank_req_write, bank_req_addr, bank_req_data, bank_req_last})
  );

  // RESPONSES
  // Every bank beat is written to the queue. When the queue holds nothing older, the same beat is offered to
  // the slice register straight from the pins, and the queue entry is dropped once the register took it.
  wire        bank_push = bank_rsp_valid && bank_rsp_ready;
  wire [65:0] bank_beat = {bank_rsp_write, bank_rsp_data, bank_rsp_last};
  wire        queued;
  wire [65:0] queue_head;
  wire        queue_room;
  wire        loaded;
  wire        queue_full;
  wire        response_empty;
  reg         offered;

  ccu_fifo #(
    .WIDTH (66),
    .DEPTH (2),
    .LATE  (1)
  ) u_response_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (bank_push),
    .push_data (bank_beat),
    .full      (queue_full),
    .room      (queue_room),
    .out_valid (queued),
    .out_data  (queue_head),
    .pop       (loaded && offered)
  );

  wire offer_valid = queued || bank_push;

  ccu_spine_send #(.WIDTH(66)) u_response (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .offer_valid (offer_valid),
    .offer_data  (queued ? queue_head : bank_beat),
    .loaded      (loaded),
    .empty       (response_empty),
    .out_valid   (l2_rsp_valid),
    .out_ready   (l2_rsp_ready),
    .out_data    ({l2_rsp_write, l2_rsp_data, l2_rsp_last})
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= 1'b0;
      bank_rsp_ready <= 1'b0;
    end else begin
      offered <= offer_valid;
      bank_rsp_ready <= queue_room;
    end
  end

  wire unused = &{1'b0, queue_full, response_empty};

endmodule
