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
  input  wire [2:0]              req_id,
  input  wire [24:0]             req_addr,
  input  wire [63:0]             req_data,
  input  wire                    req_last,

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
  output wire [2:0]              rsp_ack_id,

  // lookup pipeline
  output wire                    cand_any,
  output wire                    cand_ok,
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

  // line buffers
  input  wire                    buf_free_two,
  input  wire [2:0]              buf_low,
  input  wire [2:0]              buf_high,
  input  wire                    buf_freed,
  input  wire [LINE_BUFFERS-1:0] buf_complete,
  input  wire [LINE_BUFFERS-1:0] buf_complete_soon,
  input  wire [LINE_BUFFERS-1:0] buf_written,
  output wire                    putm_alloc,
  output wire [24:0]             putm_addr,
  output wire                    putm_we,
  output wire [2:0]              putm_buf,
  output wire [63:0]             putm_data,
  output wire                    reply_we,
  output wire [2:0]              reply_buf,
  output wire [63:0]             reply_data,
  output wire [2:0]              x_buf,
  output wire [1:0]              x_req_core,
  output wire [2:0]              x_req_id,

  // L2 reads
  input  wire                    l2_slot_free,
  output wire                    rd_valid,
  output wire [24:0]             rd_addr,
  output wire [1:0]              rd_core,
  output wire [2:0]              rd_id,
  output wire                    rd_mod,
  input  wire                    rd_take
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
  reg [15:0]  core;
  reg [15:0]  op;
  reg [15:0]  way;
  reg [15:0]  rcl_kinds;
  reg [15:0]  ack_kind;
  reg [23:0]  id;
  reg [23:0]  pred;
  reg [23:0]  acks_left;
  reg [23:0]  buf_idx;
  reg [31:0]  rcl_mask;
  reg [135:0] rcl_tags;
  reg [199:0] addr;
  reg [63:0]  ahead;         // entries allocated before this one
  reg [3:0]   count;

  // REQUEST SKID
  reg        s0_valid;
  reg        s1_valid;
  reg [96:0] s0;
  reg [96:0] s1;
  reg        in_burst;
  reg [2:0]  cur_putm_buf;

  wire        h_hdr = s0[96];
  wire [1:0]  h_core = s0[95:94];
  wire [1:0]  h_op = s0[93:92];
  wire [2:0]  h_id = s0[91:89];
  wire [24:0] h_addr = s0[88:64];
  wire [63:0] h_data = s0[63:0];

  // ENTRY STATUS
  reg [7:0] free_vec;
  reg [7:0] ready_vec;
  reg [7:0] wait_done;
  reg [7:0] match;
  reg [7:0] sel_vec;
  reg [7:0] ack_cand;
  reg [7:0] read_cand;
  reg [7:0] rcl_cand;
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
  wire       sel_valid = |ready_vec;

  // buffer status widened to the index range
  wire [7:0] complete = {{(8-LINE_BUFFERS){1'b0}}, buf_complete};
  wire [7:0] complete_soon = {{(8-LINE_BUFFERS){1'b0}}, buf_complete_soon};
  wire [7:0] written = {{(8-LINE_BUFFERS){1'b0}}, buf_written};
  wire       chained = |match;
  wire       wake = |free_vec || buf_freed;

  // ALLOCATION
  wire can_alloc = s0_valid && h_hdr && valid != 8'hff && (h_op != OP_PUTM || buf_free_two);
  wire data_pop = s0_valid && !h_hdr;
  wire pop = can_alloc || data_pop;
  wire start_new = start && !sel_valid;

  assign cand_any = sel_valid || (s0_valid && h_hdr);
  assign cand_ok = sel_valid || (can_alloc && !chained);
  assign cand_idx = sel_valid ? sel_idx : alloc_idx;
  assign cand_addr = sel_valid ? addr[sel_idx*25 +: 25] : h_addr;

  assign putm_alloc = can_alloc && h_op == OP_PUTM;
  assign putm_addr = h_addr;
  assign putm_we = putm_alloc || data_pop;
  assign putm_buf = h_hdr ? buf_low : cur_putm_buf;
  assign putm_data = h_data;

  // REQUEST SKID AND READY
  // The valid pin steers only the two valid bits and req_ready. The slots load the port whenever
  // they are free or refilled, so the wide data enables depend on registers alone.
  wire        push = req_valid && req_ready;
  wire [96:0] incoming = {!in_burst, req_core, req_op, req_id, req_addr, req_data};
  wire [1:0]  occupancy = {1'b0, s0_valid} + {1'b0, s1_valid};
  wire [1:0]  kept = occupancy - {1'b0, pop};
  wire [1:0]  headers = {1'b0, s0_valid && s0[96]} + {1'b0, s1_valid && s1[96]};
  wire [1:0]  headers_kept = headers - {1'b0, pop && h_hdr};
  wire [3:0]  count_next = count + {3'd0, can_alloc} - free_count;
  wire [4:0]  claimed_idle = {1'b0, count_next} + {3'd0, headers_kept};
  wire [4:0]  claimed_push = claimed_idle + {4'd0, !in_burst};
  wire        ready_idle = sweep_done && kept != 2'd2 && (in_burst || claimed_idle < 5'd8);
  wire        ready_push = sweep_done && kept == 2'd0 && (!req_last || claimed_push < 5'd8);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      in_burst <= 1'b0;
      req_ready <= 1'b0;
      count <= 4'd0;
    end else begin
      count <= count_next;
      if (push) begin
        in_burst <= !req_last;
        req_ready <= ready_push;
      end else begin
        req_ready <= ready_idle;
      end
      if (pop) begin
        s0_valid <= s1_valid || push;
        s1_valid <= s1_valid && push;
      end else begin
        s0_valid <= s0_valid || push;
        s1_valid <= s1_valid || (s0_valid && push);
      end
    end
  end

  always @(posedge clk) begin
    if (pop)
      s0 <= s1_valid ? s1 : incoming;
    else if (!s0_valid)
      s0 <= incoming;
    if (pop || !s1_valid)
      s1 <= incoming;
    if (putm_alloc)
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
  assign x_req_id = id[x_idx*3 +: 3];

  wire [1:0] x_op = op[x_idx*2 +: 2];
  wire       x_beats_ready = x_op != OP_PUTM || complete_soon[x_buf];
  wire       ack_room;
  wire       rcl_room;
  wire       ack_direct = x_valid && res_ack && ack_room && x_beats_ready;
  wire       read_direct = x_valid && res_read && l2_slot_free;
  wire       ack_send = !x_valid && |ack_cand && ack_room;
  wire       rcl_send = |rcl_cand && rcl_room;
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
          want[i] <= !start_new;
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
          acks_left[i*3 +: 3] <= 3'd0;
          rcl_mask[i*4 +: 4] <= 4'd0;
          buf_idx[i*3 +: 3] <= buf_low;
          ahead[i*8 +: 8] <= valid & ~free_vec;
        end
        if (can_alloc && chained && pred_idx == i[2:0])
          tail[i] <= 1'b0;

        // lookup start
        if (start && sel_valid && sel_idx == i[2:0]) begin
          want[i] <= 1'b0;
          inflight[i] <= 1'b1;
          wake_seen[i] <= 1'b0;
        end

        // stage X result
        if (x_valid && x_idx == i[2:0]) begin
          inflight[i] <= 1'b0;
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
        if (wb_wait[i] && written[buf_idx[i*3 +: 3]])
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
        id[i*3 +: 3] <= h_id;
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
  wire [2:0] ack_id = ack_direct ? x_req_id : id[ack_idx*3 +: 3];

  ccu_egress #(
    .WIDTH (7)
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
  assign rd_id = x_valid ? x_req_id : id[read_idx*3 +: 3];
  assign rd_mod = x_valid ? res_read_mod : read_mod[read_idx];

endmodule
