module ccu_core_model #(
  parameter int CORE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cycle,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [1:0]  req_op,
  output logic [3:0]  req_id,
  output logic [26:0] req_addr,
  output logic [63:0] req_data,
  output logic        req_last,

  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic        rsp_modified,
  input  logic [3:0]  rsp_id,
  input  logic [63:0] rsp_data,
  input  logic        rsp_last,

  input  logic        rsp_ack_valid,
  output logic        rsp_ack_ready,
  input  logic [1:0]  rsp_ack_kind,
  input  logic [3:0]  rsp_ack_id,

  input  logic        rcl_valid,
  output logic        rcl_ready,
  input  logic [1:0]  rcl_kind,
  input  logic [26:0] rcl_addr,
  input  logic [4:0]  rcl_tag,

  output logic        rpl_valid,
  input  logic        rpl_ready,
  output logic [1:0]  rpl_kind,
  output logic [4:0]  rpl_tag,
  output logic [63:0] rpl_data,
  output logic        rpl_last
);

  import ccu_ref_model_pkg::*;

  // RESULT CODES
  localparam int RESULT_S = 0;
  localparam int RESULT_M = 1;
  localparam int RESULT_UPGRADE = 2;
  localparam int RESULT_PUT = 3;
  localparam int RESULT_ERROR = 4;

  // CONTROLS SET BY THE TESTBENCH
  int mode = 0;                              // 0 planned, 1 random, 2 workload, 3 contend for M
  logic [26:0] pool [$];
  int issue_permille = 1000;
  int rsp_ready_permille = 1000;
  int ack_ready_permille = 1000;
  int rcl_ready_permille = 1000;
  bit hold_rsp = 1'b0;
  int reply_delay = 4;
  int beat_gap_permille = 0;                 // chance of an idle cycle between PutM beats
  int reply_gap_permille = 0;                // chance of an idle cycle between reply beats
  int max_open = 16;
  int max_per_slice = 16;                    // open requests to one home slice

  // STATISTICS
  int open_count = 0;
  int grants_done = 0;
  int puts_done = 0;
  int errors_seen = 0;
  int skipped = 0;
  longint unsigned max_grant_latency = 0;
  longint unsigned req_beats = 0;
  longint unsigned req_stalls = 0;          // cycles with a request offered and not taken
  longint unsigned req_idle = 0;            // cycles with no request offered
  longint unsigned rsp_beats = 0;
  longint unsigned ack_beats = 0;
  longint unsigned rcl_beats = 0;
  longint unsigned rpl_beats = 0;
  int result_kind [$];
  logic [1:0] result_op [$];
  logic [26:0] result_line [$];
  longint unsigned result_latency [$];

  // PLANNED REQUESTS
  logic [1:0] plan_op [$];
  logic [26:0] plan_line [$];
  bit plan_stale [$];                        // PutM sent for a line that this core does not own
  bit send_stale;

  // CACHE
  logic [1:0] cache_state [logic [26:0]];
  line_t cache_data [logic [26:0]];
  line_t wb_data [logic [26:0]];
  int unsigned stamp = 0;

  // OPEN REQUESTS
  bit open_valid [16];
  logic [1:0] open_op [16];
  logic [26:0] open_line [16];
  longint unsigned open_accepted [16];
  logic [3:0] next_id;

  // REQUEST SENDER
  bit send_active;
  int send_beat;
  logic [1:0] send_op;
  logic [3:0] send_id;
  logic [26:0] send_line;
  line_t send_value;
  int pool_pointer = 0;
  int even_steps = 0;
  int odd_steps = 0;

  // DATA RECEIVER
  int rx_beat;
  logic [3:0] rx_id;
  logic rx_modified;
  line_t rx_value;
  longint unsigned rx_first;

  // HELD RECALLS
  typedef struct packed {
    logic [26:0] line;
    logic [1:0] kind;
    logic [4:0] tag;
    longint unsigned accepted;
  } held_t;
  held_t held [$];

  // REPLIES
  typedef struct packed {
    longint unsigned due;
    logic [1:0] kind;
    logic [4:0] tag;
    logic [26:0] line;
    line_t value;
  } reply_t;
  reply_t replies [$];
  bit reply_active;
  int reply_beat;
  reply_t reply_now;

  // PROTOCOL WATCH
  bit rsp_waiting;
  logic [70:0] rsp_seen;
  bit ack_waiting;
  logic [5:0] ack_seen;
  bit rcl_waiting;
  logic [33:0] rcl_seen;

  function automatic void fail(string text);
    scoreboard.fail($sformatf("core %0d: %s", CORE, text));
  endfunction

  // PLAN INTERFACE
  function automatic void plan(logic [1:0] op, logic [26:0] line);
    plan_op.push_back(op);
    plan_line.push_back(line);
    plan_stale.push_back(1'b0);
  endfunction

  // The home must drop its data and acknowledge it
  function automatic void plan_stale_putm(logic [26:0] line);
    plan_op.push_back(OP_PUTM);
    plan_line.push_back(line);
    plan_stale.push_back(1'b1);
  endfunction

  function automatic bit idle();
    return plan_op.size() == 0 && open_count == 0 && !send_active && !reply_active && replies.size() == 0 && held.size() == 0;
  endfunction

  function automatic logic [1:0] state_of(logic [26:0] line);
    if (!cache_state.exists(line)) return STATE_I;
    return cache_state[line];
  endfunction

  function automatic void set_state(logic [26:0] line, logic [1:0] state);
    cache_state[line] = state;
    scoreboard.set_state(CORE, line, state);
  endfunction

  function automatic bit line_busy(logic [26:0] line);
    if (wb_data.exists(line)) return 1'b1;
    for (int i = 0; i < 16; i++) begin
      if (open_valid[i] && open_line[i] == line) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Lines of a home slice that already has max_per_slice requests open wait
  function automatic bit blocked(logic [26:0] line);
    int count = 0;
    if (line_busy(line)) return 1'b1;
    for (int i = 0; i < 16; i++) begin
      if (open_valid[i] && open_line[i][1:0] == line[1:0]) count++;
    end
    return count >= max_per_slice;
  endfunction

  // A bench that moves requests through its own queues dates them from the handshake at the design
  function automatic void mark_accepted(logic [3:0] id, longint unsigned at);
    if (open_valid[id]) open_accepted[id] = at;
  endfunction

  function automatic bit open_for(logic [26:0] line, logic [1:0] op);
    for (int i = 0; i < 16; i++) begin
      if (open_valid[i] && open_line[i] == line && open_op[i] == op) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every write stamps the core, a running count and the line, so stale data never matches
  function automatic void write_line(logic [26:0] line);
    line_t value;
    stamp++;
    for (int k = 0; k < 4; k++) begin
      value[k] = {4'hC, 4'(CORE), stamp[23:0], line, 5'(k)};
    end
    cache_data[line] = value;
    scoreboard.core_write(CORE, line, value);
  endfunction

  function automatic void log_result(int kind, logic [1:0] op, logic [26:0] line, longint unsigned latency);
    result_kind.push_back(kind);
    result_op.push_back(op);
    result_line.push_back(line);
    result_latency.push_back(latency);
  endfunction

  // CHOOSING THE NEXT REQUEST
  function automatic bit choose(output logic [1:0] op, output logic [26:0] line);
    logic [1:0] state;
    op = OP_GETS;
    line = '0;
    if (open_count >= max_open) return 1'b0;
    // Planned requests go first in every mode
    if (mode == 0 || plan_op.size() != 0) begin
      while (plan_op.size() != 0) begin
        line = plan_line[0];
        op = plan_op[0];
        if (blocked(line)) return 1'b0;
        state = state_of(line);
        send_stale = plan_stale[0];
        void'(plan_op.pop_front());
        void'(plan_line.pop_front());
        void'(plan_stale.pop_front());
        if (send_stale) begin
          if (state == STATE_I) return 1'b1;
          skipped++;
        end else if ((op == OP_GETS && state != STATE_I) || (op == OP_GETM && state == STATE_M) ||
            (op == OP_PUTS && state == STATE_M) || (op == OP_PUTM && state != STATE_M)) begin
          skipped++;
        end else begin
          return 1'b1;
        end
      end
      send_stale = 1'b0;
      if (mode == 0) return 1'b0;
    end
    if (pool.size() == 0 || $urandom_range(999) >= issue_permille) return 1'b0;
    if (mode == 3) begin
      foreach (pool[i]) begin
        line = pool[i];
        if (!blocked(line) && state_of(line) != STATE_M) begin
          op = OP_GETM;
          return 1'b1;
        end
      end
      return 1'b0;
    end
    if (mode == 1) begin
      for (int attempt = 0; attempt < 4; attempt++) begin
        line = pool[$urandom_range(pool.size() - 1)];
        if (!blocked(line)) begin
          case (state_of(line))
            STATE_I: op = $urandom_range(1) ? OP_GETM : OP_GETS;
            STATE_S: op = ($urandom_range(9) < 3) ? OP_GETM : OP_PUTS;
            default: op = OP_PUTM;
          endcase
          return 1'b1;
        end
      end
      return 1'b0;
    end

    // Even pool lines run fill, upgrade and PutM, odd ones fill and PutS, three steps to two
    for (int pass = 0; pass < 2; pass++) begin
      int wanted;
      wanted = (even_steps * 2 <= odd_steps * 3) ? 0 : 1;
      for (int step = 0; step < pool.size(); step++) begin
        int index;
        index = (pool_pointer + step) % pool.size();
        line = pool[index];
        if (!blocked(line) && (pass == 1 || index % 2 == wanted)) begin
          case (state_of(line))
            STATE_I: op = OP_GETS;
            STATE_S: op = (index % 2 == 0) ? OP_GETM : OP_PUTS;
            default: op = OP_PUTM;
          endcase
          if (index % 2 == 0) even_steps++;
          else odd_steps++;
          pool_pointer = (index + 1) % pool.size();
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void issue(logic [1:0] op, logic [26:0] line);
    logic [3:0] id;
    id = next_id;
    for (int i = 0; i < 16; i++) begin
      if (open_valid[id]) id = id + 4'd1;
    end
    next_id = id + 4'd1;
    open_valid[id] = 1'b1;
    open_op[id] = op;
    open_line[id] = line;
    open_accepted[id] = '0;
    open_count++;
    scoreboard.request(CORE, id, op, line);
    send_value = '0;
    if (op == OP_PUTS && state_of(line) == STATE_S) begin
      set_state(line, STATE_I);
    end
    if (op == OP_PUTM && send_stale) begin
      stamp++;
      for (int k = 0; k < 4; k++) send_value[k] = {4'hD, 4'(CORE), stamp[23:0], line, 5'(k)};
      wb_data[line] = send_value;
      send_stale = 1'b0;
    end else if (op == OP_PUTM) begin
      wb_data[line] = cache_data[line];
      send_value = cache_data[line];
      set_state(line, STATE_I);
    end
    send_active = 1'b1;
    send_beat = 0;
    send_op = op;
    send_id = id;
    send_line = line;
  endfunction

  function automatic void close(logic [3:0] id);
    open_valid[id] = 1'b0;
    open_count--;
  endfunction

  // REPLIES
  function automatic void schedule(logic [1:0] kind, logic [4:0] tag, logic [26:0] line, line_t value, longint unsigned due);
    reply_t entry;
    entry.due = due;
    entry.kind = kind;
    entry.tag = tag;
    entry.line = line;
    entry.value = value;
    replies.push_back(entry);
    if (kind != RPL_ACK) scoreboard.recall_reply(CORE, line, value);
  endfunction

  // A held recall waits for its grant, then one access, then the answer
  function automatic void release_held(logic [26:0] line);
    longint unsigned due;
    for (int i = 0; i < held.size(); i++) begin
      if (held[i].line == line) begin
        due = held[i].accepted + reply_delay;
        if (due < cycle + 1) due = cycle + 1;
        if (held[i].kind == RCL_INVALIDATE) begin
          set_state(line, STATE_I);
          schedule(RPL_ACK, held[i].tag, line, '0, due);
        end else begin
          set_state(line, held[i].kind == RCL_TO_S ? STATE_S : STATE_I);
          schedule(RPL_CACHE, held[i].tag, line, cache_data[line], due);
        end
        held.delete(i);
        return;
      end
    end
  endfunction

  // INCOMING MESSAGES
  function automatic void take_data_beat();
    if (rx_beat == 0) begin
      rx_id = rsp_id;
      rx_modified = rsp_modified;
      rx_first = cycle;
      if (!open_valid[rsp_id]) fail($sformatf("data beat for id %0d, which is not open", rsp_id));
    end else if (rsp_id != rx_id || rsp_modified != rx_modified) begin
      fail($sformatf("beat %0d of a grant changes id or modified", rx_beat));
    end
    if (rsp_last != (rx_beat == 3)) fail($sformatf("grant beat %0d has last %0b", rx_beat, rsp_last));
    rx_value[rx_beat] = rsp_data;
    if (rx_beat != 3) begin
      rx_beat++;
    end else begin
      logic [26:0] line;
      logic [1:0] op;
      longint unsigned latency;
      rx_beat = 0;
      if (!open_valid[rx_id]) return;
      line = open_line[rx_id];
      op = open_op[rx_id];
      latency = rx_first - open_accepted[rx_id];
      scoreboard.data_grant(CORE, rx_id, rx_modified, rx_value);
      close(rx_id);
      cache_data[line] = rx_value;
      set_state(line, rx_modified ? STATE_M : STATE_S);
      if (rx_modified) write_line(line);
      grants_done++;
      if (latency > max_grant_latency) max_grant_latency = latency;
      log_result(rx_modified ? RESULT_M : RESULT_S, op, line, latency);
      release_held(line);
    end
  endfunction

  function automatic void take_ack();
    logic [26:0] line;
    logic [1:0] op;
    longint unsigned latency;
    if (!open_valid[rsp_ack_id]) begin
      scoreboard.ack(CORE, rsp_ack_id, rsp_ack_kind);
      return;
    end
    line = open_line[rsp_ack_id];
    op = open_op[rsp_ack_id];
    latency = cycle - open_accepted[rsp_ack_id];
    scoreboard.ack(CORE, rsp_ack_id, rsp_ack_kind);
    close(rsp_ack_id);
    case (rsp_ack_kind)
      ACK_GRANT_M: begin
        set_state(line, STATE_M);
        write_line(line);
        grants_done++;
        if (latency > max_grant_latency) max_grant_latency = latency;
        log_result(RESULT_UPGRADE, op, line, latency);
        release_held(line);
      end
      ACK_PUT: begin
        if (wb_data.exists(line)) wb_data.delete(line);
        puts_done++;
        log_result(RESULT_PUT, op, line, latency);
      end
      default: begin
        if (wb_data.exists(line)) wb_data.delete(line);
        errors_seen++;
        log_result(RESULT_ERROR, op, line, latency);
        for (int i = 0; i < held.size(); i++) begin
          if (held[i].line == line) fail($sformatf("error ends %s %07h while a recall of it is held", op_name(op), line));
        end
      end
    endcase
  endfunction

  function automatic void take_recall();
    logic [26:0] line;
    held_t entry;
    line = rcl_addr;
    if (rcl_tag[4:3] != rcl_addr[1:0]) fail($sformatf("recall of %07h carries home slice %0d", line, rcl_tag[4:3]));
    scoreboard.recall(CORE, line, rcl_kind);
    entry.line = line;
    entry.kind = rcl_kind;
    entry.tag = rcl_tag;
    entry.accepted = cycle;
    if (rcl_kind == RCL_INVALIDATE) begin
      if (open_for(line, OP_GETS)) begin
        held.push_back(entry);
      end else begin
        if (state_of(line) == STATE_S) set_state(line, STATE_I);
        schedule(RPL_ACK, rcl_tag, line, '0, cycle + reply_delay);
      end
    end else begin
      if (open_for(line, OP_GETM)) begin
        held.push_back(entry);
      end else if (wb_data.exists(line)) begin
        schedule(RPL_BUFFER, rcl_tag, line, wb_data[line], cycle + reply_delay);
      end else if (state_of(line) == STATE_M) begin
        line_t value;
        value = cache_data[line];
        set_state(line, rcl_kind == RCL_TO_S ? STATE_S : STATE_I);
        schedule(RPL_CACHE, rcl_tag, line, value, cycle + reply_delay);
      end
    end
  endfunction

  // CYCLE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_op <= '0;
      req_id <= '0;
      req_addr <= '0;
      req_data <= '0;
      req_last <= 1'b0;
      rsp_ready <= 1'b0;
      rsp_ack_ready <= 1'b0;
      rcl_ready <= 1'b0;
      rpl_valid <= 1'b0;
      rpl_kind <= '0;
      rpl_tag <= '0;
      rpl_data <= '0;
      rpl_last <= 1'b0;
      plan_op.delete();
      plan_line.delete();
      plan_stale.delete();
      send_stale = 1'b0;
      cache_state.delete();
      cache_data.delete();
      wb_data.delete();
      held.delete();
      replies.delete();
      for (int i = 0; i < 16; i++) open_valid[i] = 1'b0;
      open_count = 0;
      send_active = 1'b0;
      send_beat = 0;
      rx_beat = 0;
      reply_active = 1'b0;
      reply_beat = 0;
      rsp_waiting = 1'b0;
      ack_waiting = 1'b0;
      rcl_waiting = 1'b0;
      next_id = '0;
    end else begin
      logic [1:0] op;
      logic [26:0] line;
      bit beat_taken;
      bit reply_taken;

      // sender rules on the three incoming lanes
      if (rsp_waiting && (!rsp_valid || rsp_seen != {rsp_modified, rsp_id, rsp_data, rsp_last, 1'b0}))
        fail("data response changed or withdrawn before its handshake");
      if (ack_waiting && (!rsp_ack_valid || ack_seen != {rsp_ack_kind, rsp_ack_id}))
        fail("acknowledge changed or withdrawn before its handshake");
      if (rcl_waiting && (!rcl_valid || rcl_seen != {rcl_kind, rcl_addr, rcl_tag}))
        fail("recall changed or withdrawn before its handshake");
      rsp_waiting = rsp_valid && !rsp_ready;
      rsp_seen = {rsp_modified, rsp_id, rsp_data, rsp_last, 1'b0};
      ack_waiting = rsp_ack_valid && !rsp_ack_ready;
      ack_seen = {rsp_ack_kind, rsp_ack_id};
      rcl_waiting = rcl_valid && !rcl_ready;
      rcl_seen = {rcl_kind, rcl_addr, rcl_tag};

      // request handshake
      if (req_valid && !req_ready) req_stalls++;
      if (!req_valid) req_idle++;
      beat_taken = req_valid && req_ready && !req_last;
      reply_taken = rpl_valid && rpl_ready && !rpl_last;
      if (req_valid && req_ready) begin
        req_beats++;
        if (send_beat == 0) open_accepted[send_id] = cycle;
        if (req_last) begin
          send_active = 1'b0;
        end else begin
          send_beat++;
        end
      end

      // incoming
      if (rsp_valid && rsp_ready) begin
        rsp_beats++;
        take_data_beat();
      end
      if (rsp_ack_valid && rsp_ack_ready) begin
        ack_beats++;
        take_ack();
      end
      if (rcl_valid && rcl_ready) begin
        rcl_beats++;
        take_recall();
      end

      // reply handshake
      if (rpl_valid && rpl_ready) begin
        rpl_beats++;
        if (rpl_last) begin
          reply_active = 1'b0;
        end else begin
          reply_beat++;
        end
      end

      // next request
      if (!send_active && choose(op, line)) issue(op, line);
      req_valid <= send_active && !(beat_taken && $urandom_range(999) < beat_gap_permille);
      req_op <= send_op;
      req_id <= send_id;
      req_addr <= send_line;
      req_data <= send_value[send_beat];
      req_last <= send_op != OP_PUTM || send_beat == 3;

      // next reply, the oldest that is due
      if (!reply_active) begin
        for (int i = 0; i < replies.size(); i++) begin
          if (replies[i].due <= cycle + 1) begin
            reply_now = replies[i];
            replies.delete(i);
            reply_active = 1'b1;
            reply_beat = 0;
            break;
          end
        end
      end
      rpl_valid <= reply_active && !(reply_gap_permille != 0 && reply_taken && $urandom_range(999) < reply_gap_permille);
      rpl_kind <= reply_now.kind;
      rpl_tag <= reply_now.tag;
      rpl_data <= reply_now.kind == RPL_ACK ? 64'd0 : reply_now.value[reply_beat];
      rpl_last <= reply_now.kind == RPL_ACK || reply_beat == 3;

      // readiness never depends on this core's own requests
      rsp_ready <= !hold_rsp && $urandom_range(999) < rsp_ready_permille;
      rsp_ack_ready <= $urandom_range(999) < ack_ready_permille;
      rcl_ready <= $urandom_range(999) < rcl_ready_permille;
    end
  end

endmodule
