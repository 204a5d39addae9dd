module ccu_l2_model #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cycle,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [24:0] req_addr,
  input  logic [63:0] req_data,
  input  logic        req_last,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic        rsp_write,
  output logic [63:0] rsp_data,
  output logic        rsp_last
);

  import ccu_ref_model_pkg::*;

  // CONTROLS SET BY THE TESTBENCH
  int ready_permille = 1000;
  bit hold_ready = 1'b0;
  int latency = 4;
  int write_ack_extra = 0;                      // further cycles before a write acknowledge

  // STATISTICS
  longint unsigned req_beats = 0;
  longint unsigned rsp_beats = 0;
  int reads = 0;
  int writes = 0;
  longint unsigned last_read_request = 0;
  longint unsigned last_read_time = 0;          // read request to first data beat
  longint unsigned write_beat_cycle = 0;        // last write beat accepted
  longint unsigned last_write_ack = 0;

  line_t memory [logic [26:0]];

  typedef struct packed {
    longint unsigned due;
    longint unsigned requested;
    bit write;
    line_t value;
  } answer_t;
  answer_t answers [$];
  bit answer_active;
  int answer_beat;
  answer_t answer_now;

  int write_beat;
  logic [24:0] write_addr;
  line_t write_value;

  bit req_waiting;
  logic [90:0] req_seen;

  function automatic void fail(string text);
    scoreboard.fail($sformatf("bank %0d: %s", BANK, text));
  endfunction

  function automatic line_t read_line(logic [26:0] line);
    if (memory.exists(line)) return memory[line];
    return memory_hash(line);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_write <= 1'b0;
      rsp_data <= '0;
      rsp_last <= 1'b0;
      memory.delete();
      answers.delete();
      answer_active = 1'b0;
      answer_beat = 0;
      write_beat = 0;
      req_waiting = 1'b0;
    end else begin
      answer_t entry;

      // sender rule on the request lane
      if (req_waiting && (!req_valid || req_seen != {req_write, req_addr, req_data, req_last}))
        fail("request changed or withdrawn before its handshake");
      req_waiting = req_valid && !req_ready;
      req_seen = {req_write, req_addr, req_data, req_last};

      // requests, in order
      if (req_valid && req_ready) begin
        req_beats++;
        if (!req_write) begin
          if (write_beat != 0) fail("read inside a write burst");
          if (!req_last) fail("read without last");
          entry.due = cycle + latency;
          entry.requested = cycle;
          entry.write = 1'b0;
          entry.value = read_line({req_addr, 2'(BANK)});
          answers.push_back(entry);
          reads++;
        end else begin
          if (write_beat != 0 && req_addr != write_addr) fail("write burst changes its address");
          if (req_last != (write_beat == 3)) fail($sformatf("write beat %0d has last %0b", write_beat, req_last));
          write_addr = req_addr;
          write_value[write_beat] = req_data;
          if (write_beat != 3) begin
            write_beat++;
          end else begin
            write_beat = 0;
            scoreboard.l2_write({req_addr, 2'(BANK)}, write_value);
            memory[{req_addr, 2'(BANK)}] = write_value;
            write_beat_cycle = cycle;
            entry.due = cycle + latency + write_ack_extra;
            entry.requested = cycle;
            entry.write = 1'b1;
            entry.value = '0;
            answers.push_back(entry);
            writes++;
          end
        end
      end

      // answers, in order
      if (rsp_valid && rsp_ready) begin
        rsp_beats++;
        if (!answer_now.write && answer_beat == 0) begin
          last_read_request = answer_now.requested;
          last_read_time = cycle - answer_now.requested;
        end
        if (answer_now.write) last_write_ack = cycle;
        if (answer_now.write || answer_beat == 3) begin
          answer_active = 1'b0;
        end else begin
          answer_beat++;
        end
      end
      if (!answer_active && answers.size() != 0 && answers[0].due <= cycle + 1) begin
        answer_now = answers.pop_front();
        answer_active = 1'b1;
        answer_beat = 0;
      end
      rsp_valid <= answer_active;
      rsp_write <= answer_now.write;
      rsp_data <= answer_now.write ? 64'd0 : answer_now.value[answer_beat];
      rsp_last <= answer_now.write || answer_beat == 3;
      req_ready <= !hold_ready && $urandom_range(999) < ready_permille;
    end
  end

endmodule
