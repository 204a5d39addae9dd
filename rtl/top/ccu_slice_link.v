// Register stages between the crossbars and one slice.
module ccu_slice_link (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // CROSSBAR SIDE
  input  wire        request_valid,
  output wire        request_ready,
  input  wire [96:0] request_data,    // core, op, id, addr, data, last

  input  wire        reply_valid,
  output wire        reply_ready,
  input  wire [71:0] reply_data,      // core, kind, tag, data, last

  output wire        response_valid,
  input  wire        response_ready,
  output wire [72:0] response_data,   // core one-hot, modified, id, data, last

  output wire        acknowledge_valid,
  input  wire        acknowledge_ready,
  output wire [6:0]  acknowledge_data, // core, kind, id

  output wire        recall_valid,
  input  wire        recall_ready,
  output wire [31:0] recall_data,     // core, kind, addr, tag

  // SLICE SIDE
  output wire        req_valid,
  input  wire        req_ready,
  output wire [1:0]  req_core,
  output wire [1:0]  req_op,
  output wire [2:0]  req_id,
  output wire [24:0] req_addr,
  output wire [63:0] req_data,
  output wire        req_last,

  output wire        rpl_valid,
  input  wire        rpl_ready,
  output wire [1:0]  rpl_core,
  output wire [1:0]  rpl_kind,
  output wire [2:0]  rpl_tag,
  output wire [63:0] rpl_data,
  output wire        rpl_last,

  input  wire        rsp_valid,
  output wire        rsp_ready,
  input  wire [1:0]  rsp_core,
  input  wire        rsp_modified,
  input  wire [2:0]  rsp_id,
  input  wire [63:0] rsp_data,
  input  wire        rsp_last,

  input  wire        rsp_ack_valid,
  output wire        rsp_ack_ready,
  input  wire [1:0]  rsp_ack_core,
  input  wire [1:0]  rsp_ack_kind,
  input  wire [2:0]  rsp_ack_id,

  input  wire        rcl_valid,
  output wire        rcl_ready,
  input  wire [1:0]  rcl_core,
  input  wire [1:0]  rcl_kind,
  input  wire [24:0] rcl_addr,
  input  wire [2:0]  rcl_tag
);

  // TOWARD THE SLICE
  ccu_pipe_stage #(.WIDTH(97)) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   (request_data),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  ({req_core, req_op, req_id, req_addr, req_data, req_last})
  );

  ccu_pipe_stage #(.WIDTH(72)) u_reply (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (reply_valid),
    .in_ready  (reply_ready),
    .in_data   (reply_data),
    .out_valid (rpl_valid),
    .out_ready (rpl_ready),
    .out_data  ({rpl_core, rpl_kind, rpl_tag, rpl_data, rpl_last})
  );

  // FROM THE SLICE
  // The response carries its core one-hot, so the crossbar selects on a flip-flop rather than a compare.
  ccu_pipe_stage #(.WIDTH(73)) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rsp_valid),
    .in_ready  (rsp_ready),
    .in_data   ({4'd1 << rsp_core, rsp_modified, rsp_id, rsp_data, rsp_last}),
    .out_valid (response_valid),
    .out_ready (response_ready),
    .out_data  (response_data)
  );

  ccu_pipe_stage #(.WIDTH(7)) u_acknowledge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rsp_ack_valid),
    .in_ready  (rsp_ack_ready),
    .in_data   ({rsp_ack_core, rsp_ack_kind, rsp_ack_id}),
    .out_valid (acknowledge_valid),
    .out_ready (acknowledge_ready),
    .out_data  (acknowledge_data)
  );

  ccu_pipe_stage #(.WIDTH(32)) u_recall (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rcl_valid),
    .in_ready  (rcl_ready),
    .in_data   ({rcl_core, rcl_kind, rcl_addr, rcl_tag}),
    .out_valid (recall_valid),
    .out_ready (recall_ready),
    .out_data  (recall_data)
  );

endmodule
