// L2 bank port: request egress, in-order response tracking and the response ingress.
module ccu_l2_port (
  input  wire        clk,
  input  wire        rst_n,

  // bank port
  output wire        l2_req_valid,
  input  wire        l2_req_ready,
  output wire        l2_req_write,
  output wire [24:0] l2_req_addr,
  output wire [63:0] l2_req_data,
  output wire        l2_req_last,
  input  wire        l2_rsp_valid,
  output reg         l2_rsp_ready,
  input  wire        l2_rsp_write,
  input  wire [63:0] l2_rsp_data,
  input  wire        l2_rsp_last,

  // reads from the pending table
  input  wire        x_valid,
  output wire        slot_free,
  input  wire        rd_valid,
  input  wire [24:0] rd_addr,
  input  wire [1:0]  rd_core,
  input  wire [3:0]  rd_id,
  input  wire        rd_mod,
  output wire        rd_take,

  // writes from the line buffers
  input  wire        wr_valid,
  input  wire        wr_active,
  input  wire [2:0]  wr_buf,
  input  wire [2:0]  wr_entry,
  input  wire        wr_fwd,
  input  wire [24:0] wr_addr,
  input  wire [63:0] wr_data,
  input  wire        wr_last,
  output wire        wr_take,
  output wire        wr_ack,
  output wire        wr_ack_fwd,
  output wire [2:0]  wr_ack_buf,
  output wire [2:0]  wr_ack_entry,

  // fill beats to the response port
  output wire        fill_valid,
  output wire [1:0]  fill_core,
  output wire [3:0]  fill_id,
  output wire        fill_mod,
  output wire [63:0] fill_data,
  output wire        fill_last,
  input  wire        fill_take
);

  // ORDER QUEUE
  // One record per request in port order: {core, id, modified} for a read, {forward, buffer, entry} for a write.
  reg [55:0] order;
  reg [2:0]  order_head;
  reg [2:0]  order_tail;
  reg [3:0]  order_count;

  wire [6:0] order_first = order[order_head*7 +: 7];
  wire       order_room = order_count != 4'd8;

  // REQUEST EGRESS
  wire req_room;
  wire req_write;
  wire req_last;

  assign slot_free = req_room && !wr_active && order_room;

  wire new_ok = req_room && !x_valid && order_room;
  wire load_direct = x_valid && rd_valid;
  wire load_burst = !load_direct && req_room && wr_active;
  wire load_write = !load_direct && new_ok && !wr_active && wr_valid;
  wire load_owed = new_ok && !wr_valid && rd_valid;
  wire load_read = load_direct || load_owed;

  assign wr_take = load_burst || load_write;
  assign rd_take = load_owed;
  assign l2_req_write = req_write;
  assign l2_req_last = req_last;

  ccu_egress #(
    .WIDTH (91)
  ) u_req_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (load_read || wr_take),
    .load_data (load_read ? {1'b0, 1'b1, rd_addr, 64'd0} : {1'b1, wr_last, wr_addr, wr_data}),
    .room      (req_room),
    .valid     (l2_req_valid),
    .ready     (l2_req_ready),
    .data      ({req_write, req_last, l2_req_addr, l2_req_data})
  );

  // RESPONSE INGRESS
  reg        q0_valid;
  reg        q1_valid;
  reg [65:0] q0;
  reg [65:0] q1;

  wire        rsp_push = l2_rsp_valid && l2_rsp_ready;
  wire [65:0] rsp_in = {l2_rsp_write, l2_rsp_last, l2_rsp_data};
  wire        head_ack = q0_valid && q0[65];
  wire        rsp_pop = head_ack || fill_take;
  wire [1:0]  q_count = {1'b0, q0_valid} + {1'b0, q1_valid};
  wire [1:0]  q_count_next = q_count + {1'b0, rsp_push} - {1'b0, rsp_pop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q0_valid <= 1'b0;
      q1_valid <= 1'b0;
      l2_rsp_ready <= 1'b0;
    end else begin
      l2_rsp_ready <= q_count_next != 2'd2;
      if (rsp_pop) begin
        q0_valid <= q1_valid || rsp_push;
        q1_valid <= q1_valid && rsp_push;
      end else if (rsp_push) begin
        q0_valid <= 1'b1;
        q1_valid <= q0_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (rsp_pop) begin
      q0 <= q1_valid ? q1 : rsp_in;
      q1 <= rsp_in;
    end else if (rsp_push) begin
      if (q0_valid)
        q1 <= rsp_in;
      else
        q0 <= rsp_in;
    end
  end

  assign wr_ack = head_ack;
  assign wr_ack_fwd = order_first[6];
  assign wr_ack_buf = order_first[5:3];
  assign wr_ack_entry = order_first[2:0];

  assign fill_valid = q0_valid && !q0[65];
  assign fill_core = order_first[6:5];
  assign fill_id = order_first[4:1];
  assign fill_mod = order_first[0];
  assign fill_data = q0[63:0];
  assign fill_last = q0[64];

  // ORDER QUEUE UPDATE
  wire order_push = load_read || load_write;
  wire order_pop = head_ack || (fill_take && fill_last);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head <= 3'd0;
      order_tail <= 3'd0;
      order_count <= 4'd0;
    end else begin
      if (order_push)
        order_tail <= order_tail + 3'd1;
      if (order_pop)
        order_head <= order_head + 3'd1;
      order_count <= order_count + {3'd0, order_push} - {3'd0, order_pop};
    end
  end

  wire [6:0] order_record = load_read ? {rd_core, rd_id, rd_mod} : {wr_fwd, wr_buf, wr_entry};

  // Decode the tail into one write enable per record. A part-select at order_tail*7 becomes a
  // shift by a negative offset in the Yosys netlist, which Verilator evaluates wrongly.
  always @(posedge clk) begin : order_write
    integer e;
    for (e = 0; e < 8; e = e + 1) begin
      if (order_push && order_tail == e[2:0])
        order[e*7 +: 7] <= order_record;
    end
  end

endmodule
