// Pending table: request ingress, line chains, lookup selection and the recall and acknowledge senders.
module ccu_pend_table #(
  parameter LINE_BUFFERS = 2
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    sweep_done,

  // request port
  input  wire                    req_valid,
  output reg                     req_ready,
  input  wire [1:0]              req_core,
  input  wire [1:0]              req_op,
  input  wire [3:0]              req_id,
  input  wire [24:0]             req_addr,

  // PutM data port
  input  wire                    wdat_valid,
  output reg                     wdat_ready,
  input  wire [1:0]              wdat_core,
  input  wire [3:0]              wdat_id,
  input  wire [63:0]             wdat_data,
  input  wire                    wdat_last,

  // reply port
  input  wire                    rpl_valid,
  output reg                     rpl_ready,
  input  wire [1:0]              rpl_kind,
  input  wire [2:0]              rpl_tag,
  input  wire [63:0]             rpl_data,

  // recall port
  output wire                    rcl_valid,
  input  wire                    rcl_ready,
  output wire [1:0]              rcl_core,
  output wire [1:0]              rcl_kind,
  output wire [24:0]             rcl_addr,
  output wire [2:0]              rcl_tag,

  // acknowledge port
  output wire                    rsp_ack_valid,
  input  wire                    rsp_ack_ready,
  output wire [1:0]              rsp_ack_core,
  output wire [1:0]              rsp_ack_kind,
  output wire [3:0]              rsp_ack_id,

  // lookup pipeline
  output wire                    cand_any,
  output wire                    cand_ok,
  output wire                    cand_queued,
  output wire [2:0]              cand_idx,
  output wire [24:0]             cand_addr,
  input  wire                    start,
  input  wire [2:0]              c_idx,
  output wire [1:0]              c_op,
  output wire [1:0]              c_core,
  output wire                    c_finish,
  output wire                    c_evicted,
  output wire [1:0]              c_way,
  output wire                    c_kind2,
  output wire                    c_handover,
  input  wire                    x_valid,
  input  wire [2:0]              x_idx,
  input  wire                    res_sleep,
  input  wire                    res_wait,
  input  wire                    res_done,
  input  wire                    res_finish,
  input  wire                    res_evict,
  input  wire [1:0]              res_way,
  input  wire [2:0]              res_acks,
  input  wire [3:0]              res_rcl_mask,
  input  wire [1:0]              res_rcl_kind,
  input  wire [16:0]             res_rcl_tag,
  input  wire                    res_recall,
  input  wire                    res_buf_take,
  input  wire                    res_fwd,
  input  wire                    res_ack,
  input  wire [1:0]              res_ack_kind,
  input  wire                    res_read,
  input  wire                    res_read_mod,
  input  wire                    res_putm_keep,
  input  wire                    res_putm_drop,
  input  wire                    res_buf_wait,

  // line buffers
  input  wire                    buf_free_one,
  input  wire                    buf_free_two,
  input  wire [2:0]              buf_low,
  input  wire [2:0]              buf_high,
  input  wire                    buf_freed,
  input  wire [LINE_BUFFERS-1:0] buf_complete,
  input  wire [LINE_BUFFERS-1:0] buf_complete_soon,
  output wire                    putm_alloc,
  output wire [2:0]              putm_entry,
  output wire                    putm_we,
  output wire [2:0]              putm_buf,
  output wire [63:0]             putm_data,
  output wire                    reply_we,
  output wire [2:0]              reply_buf,
  output wire [63:0]             reply_data,
  output wire                    stale_free,
  output wire [2:0]              stale_buf,
  output wire [2:0]              x_buf,
  output wire [1:0]              x_req_core,
  output wire [3:0]              x_req_id,

  // L2 reads
  input  wire                    l2_slot_free,
  output wire                    rd_valid,
  output wire [24:0]             rd_addr,
  output wire [1:0]              rd_core,
  output wire [3:0]              rd_id,
  output wire                    rd_mod,
  input  wire                    rd_take,
  input  wire                    wr_ack,
  input  wire [2:0]              wr_ack_entry
);

  localparam [1:0] OP_PUTM = 2'd3;


  // ENTRY STATE
  reg [7:0]   valid;
  reg [7:0]   tail;          // youngest entry of its line
  reg [7:0]   blocked;       // waits for the entry ahead on its line
  reg [7:0]   want;          // ready for a lookup
  reg [7:0]   inflight;
  reg [7:0]   sleeping;
  reg [7:0]   waiting;       // waits for acknowledges, a recall reply or an eviction
  reg [7:0]   finish;
  reg [7:0]   evicted;
  reg [7:0]   recall_wait;
  reg [7:0]   kind2;
  reg [7:0]   handover;
  reg [7:0]   ack_owed;
  reg [7:0]   beats_wait;
  reg [7:0]   read_owed;
  reg [7:0]   read_mod;
  reg [7:0]   wb_wait;
  reg [7:0]   done;
  reg [7:0]   wake_seen;
  reg [7:0]   need_buf;      // PutM whose burst has no line buffer yet
  reg [7:0]   buf_hungry;    // slept for want of a recall buffer
  reg [7:0]   stale;
  reg [15:0]  core;
  reg [15:0]  op;
  reg [15:0]  way;
  reg [15:0]  rcl_kinds;
  reg [15:0]  ack_kind;
  reg [31:0]  id;
  reg [23:0]  pred;
  reg [23:0]  acks_left;
  reg [23:0]  buf_idx;
  reg [31:0]  rcl_mask;
  reg [135:0] rcl_tags;
  reg [199:0] addr;
  reg [63:0]  ahead;         // entries allocated before this one
  reg [3:0]   count;

  // HEADER REGISTER
  reg        h_valid;
  reg [32:0] header;

  wire [1:0]  h_core = header[32:31];
  wire [1:0]  h_op = header[30:29];
  wire [3:0]  h_id = header[28:25];
  wire [24:0] h_addr = header[24:0];

  // DATA LANE
  reg        offer_valid;   // a burst waits on the lane, its core and id seen
  reg [1:0]  offer_core;
  reg [3:0]  offer_id;
  reg        in_burst;      // the offered burst has its buffer and is being taken
  reg [2:0]  cur_putm_buf;
  reg        beat_valid;
  reg [63:0] beat_data;

  // ENTRY STATUS
  reg [7:0] free_vec;
  reg [7:0] ready_vec;
  reg [7:0] wait_done;
  reg [7:0] match;
  reg [7:0] sel_vec;
  reg [7:0] ack_cand;
  reg [7:0] read_cand;
  reg [7:0] rcl_cand;
  reg [7:0] burst_match;
  reg [3:0] free_count;

  always @(*) begin : status
    integer i;
    free_count = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
      free_vec[i] = valid[i] && done[i] && !ack_owed[i] && !read_owed[i] && !wb_wait[i];
      ready_vec[i] = valid[i] && want[i] && !blocked[i];
      wait_done[i] = waiting[i] && acks_left[i*3 +: 3] == 3'd0 && !recall_wait[i] && !(evicted[i] && wb_wait[i]);
      match[i] = valid[i] && tail[i] && !free_vec[i] && addr[i*25 +: 25] == h_addr;
      ack_cand[i] = valid[i] && ack_owed[i] && !beats_wait[i];
      read_cand[i] = valid[i] && read_owed[i];
      rcl_cand[i] = valid[i] && rcl_mask[i*4 +: 4] != 4'd0;
      burst_match[i] = valid[i] && need_buf[i] && core[i*2 +: 2] == offer_core && id[i*4 +: 4] == offer_id;
      free_count = free_count + {3'd0, free_vec[i]};
    end
    for (i = 0; i < 8; i = i + 1)
      sel_vec[i] = ready_vec[i] && (ahead[i*8 +: 8] & ready_vec) == 8'd0;
  end

  function [2:0] lowest;
    input [7:0] vec;
    integer k;
    begin
      lowest = 3'd0;
      for (k = 7; k >= 0; k = k - 1)
        if (vec[k])
          lowest = k[2:0];
    end
  endfunction

  wire [2:0] sel_idx = lowest(sel_vec);
  wire [2:0] alloc_idx = lowest(~valid);
  wire [2:0] pred_idx = lowest(match);
  wire [2:0] ack_idx = lowest(ack_cand);
  wire [2:0] read_idx = lowest(read_cand);
  wire [2:0] rcl_idx = lowest(rcl_cand);
  wire [2:0] table_burst_idx = lowest(burst_match);
  wire       sel_valid = |ready_vec;

  // buffer status widened to the index range
  wire [7:0] complete = {{(8-LINE_BUFFERS){1'b0}}, buf_complete};
  wire [7:0] complete_soon = {{(8-LINE_BUFFERS){1'b0}}, buf_complete_soon};
  wire       chained = |match;
  wire       wake = |free_vec || buf_freed;

  // ALLOCATION
  // req_ready reserves an entry for every accepted header, so the header register always drains at once.
  wire can_alloc = h_valid;
  wire start_new = start && !sel_valid;

  assign cand_any = sel_valid || h_valid;
  assign cand_ok = sel_valid || (h_valid && !chained && h_op != OP_PUTM);
  assign cand_queued = sel_valid;
  assign cand_idx = sel_valid ? sel_idx : alloc_idx;
  assign cand_addr = sel_valid ? addr[sel_idx*25 +: 25] : h_addr;

  // HEADER REGISTER AND READY
  wire       push = req_valid && req_ready;
  wire [3:0] count_next = count + {3'd0, can_alloc} - free_count;
  wire [4:0] claimed = {1'b0, count_next} + {4'd0, push};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      req_ready <= 1'b0;
      count <= 4'd0;
    end else begin
      h_valid <= push;
      count <= count_next;
      req_ready <= sweep_done && claimed < 5'd8;
    end
  end

  always @(posedge clk) begin
    header <= {req_core, req_op, req_id, req_addr};
  end

  // BUFFER GRANT
  // Only the burst at the head of the lane may take a buffer. The last free one goes to a PutM that heads its line's
  // chain while stage X cannot take it for a recall and no recall sleeps for one.
  // A header in the header register is allocated in this cycle, and its burst may take a buffer at the same time.
  wire       header_burst = h_valid && h_op == OP_PUTM && h_core == offer_core && h_id == offer_id;
  wire       burst_head = offer_valid && !in_burst;
  wire       burst_found = |burst_match || header_burst;
  wire [2:0] burst_idx = |burst_match ? table_burst_idx : alloc_idx;
  wire       burst_first = |(burst_match & ~blocked) || (header_burst && !chained);
  wire       last_ok = buf_free_one && burst_first && !x_valid && !(|buf_hungry);
  wire burst_grant = burst_head && burst_found && (buf_free_two || last_ok);

  assign putm_alloc = burst_grant;
  assign putm_entry = burst_idx;
  assign putm_we = beat_valid;
  assign putm_buf = cur_putm_buf;
  assign putm_data = beat_data;

  // DATA LANE AND READY
  // The offered beat is held by the sender, so its core and id are registered without a handshake. wdat_ready
  // rises only for a burst that has its buffer and falls after its last beat, so every accepted beat goes straight on
  // into the buffer.
  wire d_push = wdat_valid && wdat_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      in_burst <= 1'b0;
      wdat_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      offer_valid <= wdat_valid && !wdat_ready;
      beat_valid <= d_push;
      if (burst_grant) begin
        in_burst <= 1'b1;
        wdat_ready <= 1'b1;
      end else if (d_push && wdat_last) begin
        in_burst <= 1'b0;
        wdat_ready <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    offer_core <= wdat_core;
    offer_id <= wdat_id;
    beat_data <= wdat_data;
    if (burst_grant)
      cur_putm_buf <= buf_low;
  end

  // REPLY INGRESS
  reg        rq_valid;
  reg [1:0]  rq_kind;
  reg [2:0]  rq_tag;
  reg [63:0] rq_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpl_ready <= 1'b0;
      rq_valid <= 1'b0;
    end else begin
      rpl_ready <= 1'b1;
      rq_valid <= rpl_valid && rpl_ready;
    end
  end

  always @(posedge clk) begin
    if (rpl_valid && rpl_ready) begin
      rq_kind <= rpl_kind;
      rq_tag <= rpl_tag;
      rq_data <= rpl_data;
    end
  end

  assign reply_we = rq_valid && rq_kind != 2'd0;
  assign reply_buf = buf_idx[rq_tag*3 +: 3];
  assign reply_data = rq_data;

  // STAGE C AND X FIELDS
  assign c_op = op[c_idx*2 +: 2];
  assign c_core = core[c_idx*2 +: 2];
  assign c_finish = finish[c_idx];
  assign c_evicted = evicted[c_idx];
  assign c_way = way[c_idx*2 +: 2];
  assign c_kind2 = kind2[c_idx];
  assign c_handover = handover[c_idx];
  assign x_buf = buf_idx[x_idx*3 +: 3];
  assign x_req_core = core[x_idx*2 +: 2];
  assign x_req_id = id[x_idx*4 +: 4];

  wire [1:0] x_op = op[x_idx*2 +: 2];
  wire       x_beats_ready = x_op != OP_PUTM || complete_soon[x_buf];
  wire       ack_room;
  wire       rcl_room;
  wire       ack_direct = x_valid && res_ack && ack_room && x_beats_ready;
  wire       read_direct = x_valid && res_read && l2_slot_free;
  wire       ack_send = !x_valid && |ack_cand && ack_room;
  wire       rcl_send = |rcl_cand && rcl_room;

  // A stale PutM gives its buffer back when its acknowledge is loaded.
  assign stale_free = (ack_direct && res_putm_drop) || (ack_send && stale[ack_idx]);
  assign stale_buf = ack_direct ? x_buf : buf_idx[ack_idx*3 +: 3];
  wire [3:0] rcl_pending = rcl_mask[rcl_idx*4 +: 4];
  reg  [1:0] rcl_target;

  always @(*) begin : recall_target
    integer i;
    rcl_target = 2'd0;
    for (i = 3; i >= 0; i = i - 1)
      if (rcl_pending[i])
        rcl_target = i[1:0];
  end

  // ENTRY UPDATE
  always @(posedge clk or negedge rst_n) begin : entries
    integer i;
    if (!rst_n) begin
      valid <= 8'd0;
      tail <= 8'd0;
      blocked <= 8'd0;
      want <= 8'd0;
      inflight <= 8'd0;
      sleeping <= 8'd0;
      waiting <= 8'd0;
      finish <= 8'd0;
      evicted <= 8'd0;
      recall_wait <= 8'd0;
      kind2 <= 8'd0;
      handover <= 8'd0;
      ack_owed <= 8'd0;
      beats_wait <= 8'd0;
      read_owed <= 8'd0;
      read_mod <= 8'd0;
      wb_wait <= 8'd0;
      done <= 8'd0;
      wake_seen <= 8'd0;
      need_buf <= 8'd0;
      buf_hungry <= 8'd0;
      stale <= 8'd0;
      acks_left <= 24'd0;
      rcl_mask <= 32'd0;
      ahead <= 64'd0;
      way <= 16'd0;
      rcl_kinds <= 16'd0;
      rcl_tags <= 136'd0;
      ack_kind <= 16'd0;
      buf_idx <= 24'd0;
    end else begin
      for (i = 0; i < 8; i = i + 1) begin

        // retire
        if (free_vec[i])
          valid[i] <= 1'b0;
        ahead[i*8 +: 8] <= ahead[i*8 +: 8] & ~free_vec;
        if (blocked[i] && free_vec[pred[i*3 +: 3]])
          blocked[i] <= 1'b0;

        // allocate
        if (can_alloc && alloc_idx == i[2:0]) begin
          valid[i] <= 1'b1;
          tail[i] <= 1'b1;
          blocked[i] <= chained;
          want[i] <= !start_new && h_op != OP_PUTM;
          inflight[i] <= start_new;
          sleeping[i] <= 1'b0;
          waiting[i] <= 1'b0;
          finish[i] <= 1'b0;
          evicted[i] <= 1'b0;
          recall_wait[i] <= 1'b0;
          kind2[i] <= 1'b0;
          handover[i] <= 1'b0;
          ack_owed[i] <= 1'b0;
          beats_wait[i] <= 1'b0;
          read_owed[i] <= 1'b0;
          wb_wait[i] <= 1'b0;
          done[i] <= 1'b0;
          wake_seen[i] <= 1'b0;
          need_buf[i] <= h_op == OP_PUTM;
          buf_hungry[i] <= 1'b0;
          stale[i] <= 1'b0;
          acks_left[i*3 +: 3] <= 3'd0;
          rcl_mask[i*4 +: 4] <= 4'd0;
          ahead[i*8 +: 8] <= valid & ~free_vec;
        end
        if (can_alloc && chained && pred_idx == i[2:0])
          tail[i] <= 1'b0;

        // buffer grant
        if (burst_grant && burst_idx == i[2:0]) begin
          need_buf[i] <= 1'b0;
          want[i] <= 1'b1;
          buf_idx[i*3 +: 3] <= buf_low;
        end

        // lookup start
        if (start && sel_valid && sel_idx == i[2:0]) begin
          want[i] <= 1'b0;
          inflight[i] <= 1'b1;
          wake_seen[i] <= 1'b0;
        end

        // stage X result
        if (x_valid && x_idx == i[2:0]) begin
          inflight[i] <= 1'b0;
          buf_hungry[i] <= res_buf_wait;
          if (res_sleep) begin
            if (wake_seen[i] || wake)
              want[i] <= 1'b1;
            else
              sleeping[i] <= 1'b1;
          end
          if (res_wait) begin
            waiting[i] <= 1'b1;
            finish[i] <= res_finish;
            evicted[i] <= res_evict;
            way[i*2 +: 2] <= res_way;
            acks_left[i*3 +: 3] <= res_acks;
            rcl_mask[i*4 +: 4] <= res_rcl_mask;
            rcl_kinds[i*2 +: 2] <= res_rcl_kind;
            rcl_tags[i*17 +: 17] <= res_rcl_tag;
            recall_wait[i] <= res_recall;
            handover[i] <= res_fwd;
            if (res_buf_take) begin
              buf_idx[i*3 +: 3] <= buf_high;
              wb_wait[i] <= 1'b1;
            end
          end
          if (res_done) begin
            done[i] <= 1'b1;
            ack_owed[i] <= res_ack && !ack_direct;
            ack_kind[i*2 +: 2] <= res_ack_kind;
            beats_wait[i] <= res_ack && !x_beats_ready;
            read_owed[i] <= res_read && !read_direct;
            read_mod[i] <= res_read_mod;
            stale[i] <= res_putm_drop;
            if (res_putm_keep)
              wb_wait[i] <= 1'b1;
          end
        end else if (inflight[i] && wake) begin
          wake_seen[i] <= 1'b1;
        end

        // wake and wait completion
        if (sleeping[i] && wake) begin
          sleeping[i] <= 1'b0;
          want[i] <= 1'b1;
        end
        if (wait_done[i]) begin
          waiting[i] <= 1'b0;
          want[i] <= 1'b1;
        end

        // replies
        if (rq_valid && rq_tag == i[2:0]) begin
          if (rq_kind == 2'd0) begin
            acks_left[i*3 +: 3] <= acks_left[i*3 +: 3] - 3'd1;
          end else begin
            recall_wait[i] <= 1'b0;
            kind2[i] <= rq_kind == 2'd2;
          end
        end

        // senders
        if (rcl_send && rcl_idx == i[2:0])
          rcl_mask[{i[2:0], rcl_target}] <= 1'b0;
        if (ack_send && ack_idx == i[2:0])
          ack_owed[i] <= 1'b0;
        if (rd_take && !x_valid && read_idx == i[2:0])
          read_owed[i] <= 1'b0;

        // line buffer progress
        if (wr_ack && wr_ack_entry == i[2:0])
          wb_wait[i] <= 1'b0;
        if (beats_wait[i] && complete[buf_idx[i*3 +: 3]])
          beats_wait[i] <= 1'b0;
      end
    end
  end

  // ENTRY FIELDS
  always @(posedge clk) begin : fields
    integer i;
    for (i = 0; i < 8; i = i + 1) begin
      if (can_alloc && alloc_idx == i[2:0]) begin
        core[i*2 +: 2] <= h_core;
        op[i*2 +: 2] <= h_op;
        id[i*4 +: 4] <= h_id;
        addr[i*25 +: 25] <= h_addr;
        pred[i*3 +: 3] <= pred_idx;
      end
    end
  end

  // RECALL SENDER
  ccu_egress #(
    .WIDTH (32)
  ) u_rcl_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (rcl_send),
    .load_data ({rcl_target, rcl_kinds[rcl_idx*2 +: 2], rcl_tags[rcl_idx*17 +: 17], addr[rcl_idx*25 +: 8], rcl_idx}),
    .room      (rcl_room),
    .valid     (rcl_valid),
    .ready     (rcl_ready),
    .data      ({rcl_core, rcl_kind, rcl_addr, rcl_tag})
  );

  // ACKNOWLEDGE SENDER
  wire [1:0] ack_core = ack_direct ? x_req_core : core[ack_idx*2 +: 2];
  wire [1:0] ack_type = ack_direct ? res_ack_kind : ack_kind[ack_idx*2 +: 2];
  wire [3:0] ack_id = ack_direct ? x_req_id : id[ack_idx*4 +: 4];

  ccu_egress #(
    .WIDTH (8)
  ) u_ack_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (ack_direct || ack_send),
    .load_data ({ack_core, ack_type, ack_id}),
    .room      (ack_room),
    .valid     (rsp_ack_valid),
    .ready     (rsp_ack_ready),
    .data      ({rsp_ack_core, rsp_ack_kind, rsp_ack_id})
  );

  // L2 READ REQUESTS
  // In an X cycle only that lookup's read may go out, so the field multiplexer is steered by a register.
  assign rd_valid = x_valid ? read_direct : |read_cand;
  assign rd_addr = x_valid ? addr[x_idx*25 +: 25] : addr[read_idx*25 +: 25];
  assign rd_core = x_valid ? x_req_core : core[read_idx*2 +: 2];
  assign rd_id = x_valid ? x_req_id : id[read_idx*4 +: 4];
  assign rd_mod = x_valid ? res_read_mod : read_mod[read_idx];

endmodule
