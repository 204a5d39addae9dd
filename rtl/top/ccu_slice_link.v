// Lane registers between the crossbars and one slice, placed at the north end of the spine.
module ccu_slice_link (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // CROSSBAR SIDE
  input  wire          header_valid,
  input  wire [32:0]   header_data,       // core, op, id, addr
  output wire          header_free,       // a header left for the slice at the last edge
  output reg           putm_accepted,     // that header was a PutM
  output reg  [5:0]    putm_source,       // its core, id

  input  wire          data_valid,
  input  wire [70:0]   data_data,         // core, id, data, last
  output wire          data_free,

  input  wire          reply_valid,
  input  wire [71:0]   reply_data,        // core, kind, tag, data, last
  output wire          reply_free,

  output wire [3:0]    response_valid,    // one field per core
  output wire [279:0]  response_data,     // modified, id, data, last
  input  wire [3:0]    response_take,

  output wire [3:0]    acknowledge_valid,
  output wire [23:0]   acknowledge_data,  // kind, id
  input  wire [3:0]    acknowledge_take,

  output wire [3:0]    recall_valid,
  output wire [119:0]  recall_data,       // kind, addr, tag
  input  wire [3:0]    recall_take,

  // SLICE SIDE
  output wire          req_valid,
  input  wire          req_ready,
  output wire [1:0]    req_core,
  output wire [1:0]    req_op,
  output wire [3:0]    req_id,
  output wire [24:0]   req_addr,

  output wire          wdat_valid,
  input  wire          wdat_ready,
  output wire [1:0]    wdat_core,
  output wire [3:0]    wdat_id,
  output wire [63:0]   wdat_data,
  output wire          wdat_last,

  output wire          rpl_valid,
  input  wire          rpl_ready,
  output wire [1:0]    rpl_core,
  output wire [1:0]    rpl_kind,
  output wire [2:0]    rpl_tag,
  output wire [63:0]   rpl_data,
  output wire          rpl_last,

  input  wire          rsp_valid,
  output wire          rsp_ready,
  input  wire [1:0]    rsp_core,
  input  wire          rsp_modified,
  input  wire [3:0]    rsp_id,
  input  wire [63:0]   rsp_data,
  input  wire          rsp_last,

  input  wire          rsp_ack_valid,
  output wire          rsp_ack_ready,
  input  wire [1:0]    rsp_ack_core,
  input  wire [1:0]    rsp_ack_kind,
  input  wire [3:0]    rsp_ack_id,

  input  wire          rcl_valid,
  output wire          rcl_ready,
  input  wire [1:0]    rcl_core,
  input  wire [1:0]    rcl_kind,
  input  wire [24:0]   rcl_addr,
  input  wire [2:0]    rcl_tag
);

  localparam [1:0] PUTM = 2'd3;

  // TOWARD THE SLICE
  // Each lane is a send register at the slice pins with two waiting slots behind it, filled by the request
  // crossbar on credits (ccu_link_send).
  ccu_link_send #(.WIDTH(33)) u_header (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (header_valid),
    .in_data   (header_data),
    .free      (header_free),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  ({req_core, req_op, req_id, req_addr})
  );

  ccu_link_send #(.WIDTH(71)) u_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (data_valid),
    .in_data   (data_data),
    .free      (data_free),
    .out_valid (wdat_valid),
    .out_ready (wdat_ready),
    .out_data  ({wdat_core, wdat_id, wdat_data, wdat_last})
  );

  ccu_link_send #(.WIDTH(72)) u_reply (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (reply_valid),
    .in_data   (reply_data),
    .free      (reply_free),
    .out_valid (rpl_valid),
    .out_ready (rpl_ready),
    .out_data  ({rpl_core, rpl_kind, rpl_tag, rpl_data, rpl_last})
  );

  // ACCEPTED PUTM HEADERS
  // Read from the send register at the edge on which the slice takes it, one cycle before the crossbar
  // writes {core, id} into its burst order.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      putm_accepted <= 1'b0;
      putm_source <= 6'd0;
    end else begin
      putm_accepted <= req_valid && req_ready && req_op == PUTM;
      putm_source <= {req_core, req_id};
    end
  end

  // FROM THE SLICE
  // Two bursts per core, the Get credits of the request crossbar.
  ccu_spine_receive #(
    .WIDTH (70),
    .DEPTH (8),
    .BURST (1)
  ) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rsp_valid),
    .in_ready  (rsp_ready),
    .in_core   (rsp_core),
    .in_data   ({rsp_modified, rsp_id, rsp_data, rsp_last}),
    .out_valid (response_valid),
    .out_data  (response_data),
    .out_take  (response_take)
  );

  ccu_spine_receive #(
    .WIDTH (6),
    .DEPTH (2),
    .BURST (0)
  ) u_acknowledge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rsp_ack_valid),
    .in_ready  (rsp_ack_ready),
    .in_core   (rsp_ack_core),
    .in_data   ({rsp_ack_kind, rsp_ack_id}),
    .out_valid (acknowledge_valid),
    .out_data  (acknowledge_data),
    .out_take  (acknowledge_take)
  );

  ccu_spine_receive #(
    .WIDTH (30),
    .DEPTH (1),
    .BURST (0)
  ) u_recall (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rcl_valid),
    .in_ready  (rcl_ready),
    .in_core   (rcl_core),
    .in_data   ({rcl_kind, rcl_addr, rcl_tag}),
    .out_valid (recall_valid),
    .out_data  (recall_data),
    .out_take  (recall_take)
  );

endmodule
