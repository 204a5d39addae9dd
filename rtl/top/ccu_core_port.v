// Pin-side queues and register stages of one core port.
module ccu_core_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // REQUEST PINS
  input  wire         req_valid,
  output wire         req_ready,
  input  wire [1:0]   req_op,
  input  wire [3:0]   req_id,
  input  wire [26:0]  req_addr,
  input  wire [63:0]  req_data,
  input  wire         req_last,

  // REPLY PINS
  input  wire         rpl_valid,
  output reg          rpl_ready,
  input  wire [1:0]   rpl_kind,
  input  wire [4:0]   rpl_tag,
  input  wire [63:0]  rpl_data,
  input  wire         rpl_last,

  // RESPONSE PINS
  output wire         rsp_valid,
  input  wire         rsp_ready,
  output wire         rsp_modified,
  output wire [3:0]   rsp_id,
  output wire [63:0]  rsp_data,
  output wire         rsp_last,

  // ACKNOWLEDGE PINS
  output wire         rsp_ack_valid,
  input  wire         rsp_ack_ready,
  output wire [1:0]   rsp_ack_kind,
  output wire [3:0]   rsp_ack_id,

  // RECALL PINS
  output wire         rcl_valid,
  input  wire         rcl_ready,
  output wire [1:0]   rcl_kind,
  output wire [26:0]  rcl_addr,
  output wire [4:0]   rcl_tag,

  // CROSSBAR SIDE
  output wire [3:0]   header_valid,      // one field per slice
  output wire [123:0] header_data,       // op, id, addr[26:2]
  input  wire [3:0]   header_pop,

  output wire [3:0]   data_valid,
  output wire [259:0] data_data,         // data, last
  input  wire [3:0]   data_pop,

  output wire         reply_valid,
  output wire [71:0]  reply_data,        // kind, tag, data, last
  input  wire         reply_pop,

  input  wire         response_valid,
  output wire         response_ready,
  input  wire [69:0]  response_data,     // modified, id, data, last

  input  wire         acknowledge_valid,
  output wire         acknowledge_ready,
  input  wire [5:0]   acknowledge_data,  // kind, id

  input  wire         recall_valid,
  output wire         recall_ready,
  input  wire [33:0]  recall_data        // kind, addr, tag
);

  // REQUESTS
  ccu_request_queue u_request (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (req_valid),
    .in_ready     (req_ready),
    .in_op        (req_op),
    .in_id        (req_id),
    .in_addr      (req_addr),
    .in_data      (req_data),
    .in_last      (req_last),
    .header_valid (header_valid),
    .header_data  (header_data),
    .header_pop   (header_pop),
    .data_valid   (data_valid),
    .data_data    (data_data),
    .data_pop     (data_pop)
  );

  // REPLIES
  // Three entries, as sized when a reply lane popped its queue one cycle after the offer; the lanes now pop at
  // the edge of the grant, and the depth was not reduced.
  wire reply_full;
  wire reply_room;

  ccu_fifo #(
    .WIDTH (72),
    .DEPTH (3),
    .LATE  (0),
    .FREE_WRITE (1)
  ) u_reply (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rpl_valid && rpl_ready),
    .push_data ({rpl_kind, rpl_tag, rpl_data, rpl_last}),
    .full      (reply_full),
    .room      (reply_room),
    .out_valid (reply_valid),
    .out_data  (reply_data),
    .pop       (reply_pop)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rpl_ready <= 1'b0;
    else
      rpl_ready <= reply_room;
  end

  wire unused = &{1'b0, reply_full};

  // RESPONSES, ACKNOWLEDGES AND RECALLS
  ccu_pipe_stage #(.WIDTH(70)) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (response_valid),
    .in_ready  (response_ready),
    .in_data   (response_data),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  ({rsp_modified, rsp_id, rsp_data, rsp_last})
  );

  ccu_pipe_stage #(.WIDTH(6)) u_acknowledge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (acknowledge_valid),
    .in_ready  (acknowledge_ready),
    .in_data   (acknowledge_data),
    .out_valid (rsp_ack_valid),
    .out_ready (rsp_ack_ready),
    .out_data  ({rsp_ack_kind, rsp_ack_id})
  );

  ccu_pipe_stage #(.WIDTH(34)) u_recall (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (recall_valid),
    .in_ready  (recall_ready),
    .in_data   (recall_data),
    .out_valid (rcl_valid),
    .out_ready (rcl_ready),
    .out_data  ({rcl_kind, rcl_addr, rcl_tag})
  );

endmodule
