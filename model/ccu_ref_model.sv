package ccu_ref_model_pkg;

  typedef logic [3:0][63:0] line_t;          // four beats, beat 0 first

  // OPCODES AND KINDS
  localparam logic [1:0] OP_GETS = 2'd0;
  localparam logic [1:0] OP_GETM = 2'd1;
  localparam logic [1:0] OP_PUTS = 2'd2;
  localparam logic [1:0] OP_PUTM = 2'd3;

  localparam logic [1:0] ACK_GRANT_M = 2'd0;
  localparam logic [1:0] ACK_PUT = 2'd1;
  localparam logic [1:0] ACK_ERROR = 2'd2;

  localparam logic [1:0] RCL_INVALIDATE = 2'd0;
  localparam logic [1:0] RCL_TO_S = 2'd1;
  localparam logic [1:0] RCL_TO_I = 2'd2;

  localparam logic [1:0] RPL_ACK = 2'd0;
  localparam logic [1:0] RPL_CACHE = 2'd1;
  localparam logic [1:0] RPL_BUFFER = 2'd2;

  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_M = 2'd2;

  // Initial L2 contents, shared by the bank models and the golden memory
  function automatic line_t memory_hash(logic [26:0] line);
    line_t value;
    for (int k = 0; k < 4; k++) begin
      value[k] = ({32'd0, line, 3'(k), 2'b01} * 64'h9E3779B97F4A7C15) ^ 64'h5851_F42D_4C95_7F2D;
    end
    return value;
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_GETS: return "GetS";
      OP_GETM: return "GetM";
      OP_PUTS: return "PutS";
      default: return "PutM";
    endcase
  endfunction

  class ccu_ref_model;

    longint unsigned now;
    int unsigned bound = 3000;               // cycles a request may stay open
    int unsigned errors;
    int unsigned requests;
    int unsigned grants;
    int unsigned acks;
    int unsigned recalls;
    int unsigned l2_writes;
    int unsigned state_checks;
    longint unsigned closed;
    longint unsigned closed_cycles;          // issue to the last response beat, summed

    line_t golden [logic [26:0]];
    line_t l2_copy [logic [26:0]];
    bit unknown [logic [26:0]];
    logic [3:0][1:0] holders [logic [26:0]];
    bit poisoned_set [logic [9:0]];
    bit tracing;
    logic [26:0] traced;                     // line whose events are printed, from +trace=

    bit open_valid [4][16];
    logic [1:0] open_op [4][16];
    logic [26:0] open_line [4][16];
    longint unsigned open_since [4][16];

    function new();
      tracing = $value$plusargs("trace=%h", traced);
    endfunction

    function void note(logic [26:0] line, string text);
      if (tracing && line == traced) $display("trace %0d line %07h: %s", now, line, text);
    endfunction

    // FAILURE
    function void fail(string text);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", now, text);
      $error("%s", text);
    endfunction

    function void reset_all();
      golden.delete();
      l2_copy.delete();
      unknown.delete();
      holders.delete();
      poisoned_set.delete();
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 16; i++) begin
          open_valid[c][i] = 1'b0;
        end
      end
    endfunction

    // GOLDEN MEMORY
    function line_t value_of(logic [26:0] line);
      if (golden.exists(line)) begin
        return golden[line];
      end
      return memory_hash(line);
    endfunction

    function line_t l2_value_of(logic [26:0] line);
      if (l2_copy.exists(line)) begin
        return l2_copy[line];
      end
      return memory_hash(line);
    endfunction

    function logic [1:0] holder_state(int core, logic [26:0] line);
      if (!holders.exists(line)) begin
        return STATE_I;
      end
      return holders[line][core];
    endfunction

    function void allow_errors(logic [26:0] line);
      poisoned_set[line[9:0]] = 1'b1;
    endfunction

    function bit errors_allowed(logic [26:0] line);
      return poisoned_set.exists(line[9:0]);
    endfunction

    // SINGLE WRITER, MULTIPLE READERS
    function void set_state(int core, logic [26:0] line, logic [1:0] state);
      logic [3:0][1:0] row;
      int owners;
      int readers;
      row = holders.exists(line) ? holders[line] : '0;
      row[core] = state;
      holders[line] = row;
      note(line, $sformatf("core %0d state %0d", core, state));
      state_checks++;
      owners = 0;
      readers = 0;
      for (int c = 0; c < 4; c++) begin
        if (row[c] == STATE_M) owners++;
        if (row[c] == STATE_S) readers++;
      end
      if (owners > 1 || (owners == 1 && readers > 0)) begin
        fail($sformatf("line %07h held by cores %0d/%0d/%0d/%0d (0 I, 1 S, 2 M) after core %0d changed it",
                       line, row[0], row[1], row[2], row[3], core));
      end
    endfunction

    function void core_write(int core, logic [26:0] line, line_t value);
      if (holder_state(core, line) != STATE_M) begin
        fail($sformatf("core %0d writes line %07h without holding it in M", core, line));
      end
      golden[line] = value;
      note(line, $sformatf("core %0d writes %016h", core, value[0]));
      if (unknown.exists(line)) unknown.delete(line);
    endfunction

    function void check_data(string what, int core, logic [26:0] line, line_t data);
      line_t expected;
      if (unknown.exists(line)) return;
      expected = value_of(line);
      if (data != expected) begin
        for (int k = 0; k < 4; k++) begin
          if (data[k] != expected[k]) begin
            fail($sformatf("%s core %0d line %07h beat %0d: data %016h, expected %016h",
                           what, core, line, k, data[k], expected[k]));
            return;
          end
        end
      end
    endfunction

    // REQUESTS AND RESPONSES
    function void request(int core, logic [3:0] id, logic [1:0] op, logic [26:0] line);
      if (open_valid[core][id]) begin
        fail($sformatf("core %0d reuses open id %0d", core, id));
      end
      for (int i = 0; i < 16; i++) begin
        if (open_valid[core][i] && open_line[core][i] == line)
          fail($sformatf("core %0d sends a second request for line %07h, id %0d still open", core, line, i));
      end
      open_valid[core][id] = 1'b1;
      open_op[core][id] = op;
      open_line[core][id] = line;
      open_since[core][id] = now;
      requests++;
      note(line, $sformatf("core %0d %s id %0d", core, op_name(op), id));
    endfunction

    function bit has_open(int core, logic [26:0] line, logic [1:0] op);
      for (int i = 0; i < 16; i++) begin
        if (open_valid[core][i] && open_line[core][i] == line && open_op[core][i] == op) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit open_check(string what, int core, logic [3:0] id);
      if (!open_valid[core][id]) begin
        fail($sformatf("%s to core %0d id %0d, which has no open request", what, core, id));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void retire(int core, logic [3:0] id);
      open_valid[core][id] = 1'b0;
      closed++;
      closed_cycles += now - open_since[core][id];
    endfunction

    function void data_grant(int core, logic [3:0] id, logic modified, line_t data);
      logic [26:0] line;
      if (!open_check("data grant", core, id)) return;
      line = open_line[core][id];
      note(line, $sformatf("core %0d grant %s id %0d data %016h", core, modified ? "M" : "S", id, data[0]));
      case (open_op[core][id])
        OP_GETS: if (modified) fail($sformatf("core %0d GetS %07h answered with grant M", core, line));
        OP_GETM: if (!modified) fail($sformatf("core %0d GetM %07h answered with grant S", core, line));
        default: fail($sformatf("core %0d %s %07h answered with a data grant", core, op_name(open_op[core][id]), line));
      endcase
      check_data("grant", core, line, data);
      retire(core, id);
      grants++;
    endfunction

    function void ack(int core, logic [3:0] id, logic [1:0] kind);
      logic [26:0] line;
      logic [1:0] op;
      if (!open_check("acknowledge", core, id)) return;
      line = open_line[core][id];
      op = open_op[core][id];
      acks++;
      note(line, $sformatf("core %0d acknowledge kind %0d id %0d", core, kind, id));
      case (kind)
        ACK_GRANT_M: begin
          if (op != OP_GETM) fail($sformatf("core %0d %s %07h answered with grant M without data", core, op_name(op), line));
          else if (holder_state(core, line) != STATE_S) fail($sformatf("core %0d gets grant M without data for %07h, which it does not hold", core, line));
        end
        ACK_PUT: begin
          if (op != OP_PUTS && op != OP_PUTM) fail($sformatf("core %0d %s %07h answered with a put acknowledge", core, op_name(op), line));
        end
        ACK_ERROR: begin
          if (op == OP_PUTS) fail($sformatf("core %0d PutS %07h answered with an error", core, line));
          else if (!errors_allowed(line)) fail($sformatf("core %0d %s %07h answered with an error outside a poisoned set", core, op_name(op), line));
          if (op == OP_PUTM) begin
            bit owned = 1'b0;
            for (int c = 0; c < 4; c++) begin
              if (holder_state(c, line) == STATE_M) owned = 1'b1;
            end
            if (!owned) begin
              golden[line] = l2_value_of(line);
            end
          end
        end
        default: fail($sformatf("core %0d id %0d: acknowledge kind 3", core, id));
      endcase
      retire(core, id);
    endfunction

    // RECALLS
    function void recall(int core, logic [26:0] line, logic [1:0] kind);
      logic [1:0] state;
      state = holder_state(core, line);
      recalls++;
      note(line, $sformatf("core %0d recall kind %0d", core, kind));
      case (kind)
        RCL_INVALIDATE: begin
          if (!(state == STATE_S || has_open(core, line, OP_GETS) || has_open(core, line, OP_PUTS)))
            fail($sformatf("core %0d invalidated on %07h in state %0d without a GetS or PutS open", core, line, state));
        end
        RCL_TO_S, RCL_TO_I: begin
          if (!(state == STATE_M || has_open(core, line, OP_GETM) || has_open(core, line, OP_PUTM)))
            fail($sformatf("core %0d recalled on %07h in state %0d without a GetM or PutM open", core, line, state));
        end
        default: fail($sformatf("core %0d recall kind 3 on %07h", core, line));
      endcase
    endfunction

    function void recall_reply(int core, logic [26:0] line, line_t data);
      note(line, $sformatf("core %0d reply data %016h", core, data[0]));
      check_data("recall reply", core, line, data);
    endfunction

    // L2 WRITES
    function void l2_write(logic [26:0] line, line_t data);
      note(line, $sformatf("L2 write %016h", data[0]));
      check_data("L2 write", -1, line, data);
      l2_copy[line] = data;
      l2_writes++;
    endfunction

    // PROGRESS
    function void tick(longint unsigned cycle);
      now = cycle;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 16; i++) begin
          if (open_valid[c][i] && cycle - open_since[c][i] > bound) begin
            fail($sformatf("core %0d %s %07h id %0d open for %0d cycles", c, op_name(open_op[c][i]), open_line[c][i], i, bound));
            open_valid[c][i] = 1'b0;
          end
        end
      end
    endfunction

    function int open_of(logic [1:0] op);
      int count = 0;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 16; i++) begin
          if (open_valid[c][i] && open_op[c][i] == op) count++;
        end
      end
      return count;
    endfunction

    function int open_at_home(int slice, logic [1:0] op);
      int count = 0;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 16; i++) begin
          if (open_valid[c][i] && open_line[c][i][1:0] == slice && open_op[c][i] == op) count++;
        end
      end
      return count;
    endfunction

    function int open_count();
      int count = 0;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 16; i++) begin
          if (open_valid[c][i]) count++;
        end
      end
      return count;
    endfunction

  endclass

  ccu_ref_model scoreboard;

endpackage
