`timescale 1ns/1ps

module ccu_top_tb;

  import ccu_ref_model_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 7.5;
  real reg_period_ns = 30.0;
  logic clk_main = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_main_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic [63:0] cycle = '0;
  longint unsigned main_count = 0;               // clk_main cycles since rst_main_n was released
  string test = "random";
  bit started = 1'b0;
  bit alarm_expected = 1'b0;
  bit alarm_known = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    forever #(period_ns / 2.0) clk_main = ~clk_main;
  end

  // clk_reg starts 4.3 ns late, so its edges never meet clk_main's
  initial begin
    #4.3;
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_main) begin
    cycle <= cycle + 64'd1;
    main_count <= rst_main_n ? main_count + 1 : 0;
    if (scoreboard != null) scoreboard.tick(cycle);
  end

  // PORTS
  logic [3:0]  core_req_valid;
  logic [3:0]  core_req_ready;
  logic [1:0]  core_req_op [4];
  logic [3:0]  core_req_id [4];
  logic [26:0] core_req_addr [4];
  logic [63:0] core_req_data [4];
  logic [3:0]  core_req_last;
  logic [3:0]  core_rsp_valid;
  logic [3:0]  core_rsp_ready;
  logic [3:0]  core_rsp_modified;
  logic [3:0]  core_rsp_id [4];
  logic [63:0] core_rsp_data [4];
  logic [3:0]  core_rsp_last;
  logic [3:0]  core_ack_valid;
  logic [3:0]  core_ack_ready;
  logic [1:0]  core_ack_kind [4];
  logic [3:0]  core_ack_id [4];
  logic [3:0]  core_rcl_valid;
  logic [3:0]  core_rcl_ready;
  logic [1:0]  core_rcl_kind [4];
  logic [26:0] core_rcl_addr [4];
  logic [4:0]  core_rcl_tag [4];
  logic [3:0]  core_rpl_valid;
  logic [3:0]  core_rpl_ready;
  logic [1:0]  core_rpl_kind [4];
  logic [4:0]  core_rpl_tag [4];
  logic [63:0] core_rpl_data [4];
  logic [3:0]  core_rpl_last;
  logic [3:0]  bank_req_valid;
  logic [3:0]  bank_req_ready;
  logic [3:0]  bank_req_write;
  logic [24:0] bank_req_addr [4];
  logic [63:0] bank_req_data [4];
  logic [3:0]  bank_req_last;
  logic [3:0]  bank_rsp_valid;
  logic [3:0]  bank_rsp_ready;
  logic [3:0]  bank_rsp_write;
  logic [63:0] bank_rsp_data [4];
  logic [3:0]  bank_rsp_last;
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_alarm;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  ccu_top dut (
    .clk_main            (clk_main),
    .rst_main_n          (rst_main_n),
    .clk_reg             (clk_reg),
    .rst_reg_n           (rst_reg_n),
    .core0_req_valid     (core_req_valid[0]),
    .core0_req_ready     (core_req_ready[0]),
    .core0_req_op        (core_req_op[0]),
    .core0_req_id        (core_req_id[0]),
    .core0_req_addr      (core_req_addr[0]),
    .core0_req_data      (core_req_data[0]),
    .core0_req_last      (core_req_last[0]),
    .core0_rsp_valid     (core_rsp_valid[0]),
    .core0_rsp_ready     (core_rsp_ready[0]),
    .core0_rsp_modified  (core_rsp_modified[0]),
    .core0_rsp_id        (core_rsp_id[0]),
    .core0_rsp_data      (core_rsp_data[0]),
    .core0_rsp_last      (core_rsp_last[0]),
    .core0_rsp_ack_valid (core_ack_valid[0]),
    .core0_rsp_ack_ready (core_ack_ready[0]),
    .core0_rsp_ack_kind  (core_ack_kind[0]),
    .core0_rsp_ack_id    (core_ack_id[0]),
    .core0_rcl_valid     (core_rcl_valid[0]),
    .core0_rcl_ready     (core_rcl_ready[0]),
    .core0_rcl_kind      (core_rcl_kind[0]),
    .core0_rcl_addr      (core_rcl_addr[0]),
    .core0_rcl_tag       (core_rcl_tag[0]),
    .core0_rpl_valid     (core_rpl_valid[0]),
    .core0_rpl_ready     (core_rpl_ready[0]),
    .core0_rpl_kind      (core_rpl_kind[0]),
    .core0_rpl_tag       (core_rpl_tag[0]),
    .core0_rpl_data      (core_rpl_data[0]),
    .core0_rpl_last      (core_rpl_last[0]),
    .core1_req_valid     (core_req_valid[1]),
    .core1_req_ready     (core_req_ready[1]),
    .core1_req_op        (core_req_op[1]),
    .core1_req_id        (core_req_id[1]),
    .core1_req_addr      (core_req_addr[1]),
    .core1_req_data      (core_req_data[1]),
    .core1_req_last      (core_req_last[1]),
    .core1_rsp_valid     (core_rsp_valid[1]),
    .core1_rsp_ready     (core_rsp_ready[1]),
    .core1_rsp_modified  (core_rsp_modified[1]),
    .core1_rsp_id        (core_rsp_id[1]),
    .core1_rsp_data      (core_rsp_data[1]),
    .core1_rsp_last      (core_rsp_last[1]),
    .core1_rsp_ack_valid (core_ack_valid[1]),
    .core1_rsp_ack_ready (core_ack_ready[1]),
    .core1_rsp_ack_kind  (core_ack_kind[1]),
    .core1_rsp_ack_id    (core_ack_id[1]),
    .core1_rcl_valid     (core_rcl_valid[1]),
    .core1_rcl_ready     (core_rcl_ready[1]),
    .core1_rcl_kind      (core_rcl_kind[1]),
    .core1_rcl_addr      (core_rcl_addr[1]),
    .core1_rcl_tag       (core_rcl_tag[1]),
    .core1_rpl_valid     (core_rpl_valid[1]),
    .core1_rpl_ready     (core_rpl_ready[1]),
    .core1_rpl_kind      (core_rpl_kind[1]),
    .core1_rpl_tag       (core_rpl_tag[1]),
    .core1_rpl_data      (core_rpl_data[1]),
    .core1_rpl_last      (core_rpl_last[1]),
    .core2_req_valid     (core_req_valid[2]),
    .core2_req_ready     (core_req_ready[2]),
    .core2_req_op        (core_req_op[2]),
    .core2_req_id        (core_req_id[2]),
    .core2_req_addr      (core_req_addr[2]),
    .core2_req_data      (core_req_data[2]),
    .core2_req_last      (core_req_last[2]),
    .core2_rsp_valid     (core_rsp_valid[2]),
    .core2_rsp_ready     (core_rsp_ready[2]),
    .core2_rsp_modified  (core_rsp_modified[2]),
    .core2_rsp_id        (core_rsp_id[2]),
    .core2_rsp_data      (core_rsp_data[2]),
    .core2_rsp_last      (core_rsp_last[2]),
    .core2_rsp_ack_valid (core_ack_valid[2]),
    .core2_rsp_ack_ready (core_ack_ready[2]),
    .core2_rsp_ack_kind  (core_ack_kind[2]),
    .core2_rsp_ack_id    (core_ack_id[2]),
    .core2_rcl_valid     (core_rcl_valid[2]),
    .core2_rcl_ready     (core_rcl_ready[2]),
    .core2_rcl_kind      (core_rcl_kind[2]),
    .core2_rcl_addr      (core_rcl_addr[2]),
    .core2_rcl_tag       (core_rcl_tag[2]),
    .core2_rpl_valid     (core_rpl_valid[2]),
    .core2_rpl_ready     (core_rpl_ready[2]),
    .core2_rpl_kind      (core_rpl_kind[2]),
    .core2_rpl_tag       (core_rpl_tag[2]),
    .core2_rpl_data      (core_rpl_data[2]),
    .core2_rpl_last      (core_rpl_last[2]),
    .core3_req_valid     (core_req_valid[3]),
    .core3_req_ready     (core_req_ready[3]),
    .core3_req_op        (core_req_op[3]),
    .core3_req_id        (core_req_id[3]),
    .core3_req_addr      (core_req_addr[3]),
    .core3_req_data      (core_req_data[3]),
    .core3_req_last      (core_req_last[3]),
    .core3_rsp_valid     (core_rsp_valid[3]),
    .core3_rsp_ready     (core_rsp_ready[3]),
    .core3_rsp_modified  (core_rsp_modified[3]),
    .core3_rsp_id        (core_rsp_id[3]),
    .core3_rsp_data      (core_rsp_data[3]),
    .core3_rsp_last      (core_rsp_last[3]),
    .core3_rsp_ack_valid (core_ack_valid[3]),
    .core3_rsp_ack_ready (core_ack_ready[3]),
    .core3_rsp_ack_kind  (core_ack_kind[3]),
    .core3_rsp_ack_id    (core_ack_id[3]),
    .core3_rcl_valid     (core_rcl_valid[3]),
    .core3_rcl_ready     (core_rcl_ready[3]),
    .core3_rcl_kind      (core_rcl_kind[3]),
    .core3_rcl_addr      (core_rcl_addr[3]),
    .core3_rcl_tag       (core_rcl_tag[3]),
    .core3_rpl_valid     (core_rpl_valid[3]),
    .core3_rpl_ready     (core_rpl_ready[3]),
    .core3_rpl_kind      (core_rpl_kind[3]),
    .core3_rpl_tag       (core_rpl_tag[3]),
    .core3_rpl_data      (core_rpl_data[3]),
    .core3_rpl_last      (core_rpl_last[3]),
    .l2b0_req_valid      (bank_req_valid[0]),
    .l2b0_req_ready      (bank_req_ready[0]),
    .l2b0_req_write      (bank_req_write[0]),
    .l2b0_req_addr       (bank_req_addr[0]),
    .l2b0_req_data       (bank_req_data[0]),
    .l2b0_req_last       (bank_req_last[0]),
    .l2b0_rsp_valid      (bank_rsp_valid[0]),
    .l2b0_rsp_ready      (bank_rsp_ready[0]),
    .l2b0_rsp_write      (bank_rsp_write[0]),
    .l2b0_rsp_data       (bank_rsp_data[0]),
    .l2b0_rsp_last       (bank_rsp_last[0]),
    .l2b1_req_valid      (bank_req_valid[1]),
    .l2b1_req_ready      (bank_req_ready[1]),
    .l2b1_req_write      (bank_req_write[1]),
    .l2b1_req_addr       (bank_req_addr[1]),
    .l2b1_req_data       (bank_req_data[1]),
    .l2b1_req_last       (bank_req_last[1]),
    .l2b1_rsp_valid      (bank_rsp_valid[1]),
    .l2b1_rsp_ready      (bank_rsp_ready[1]),
    .l2b1_rsp_write      (bank_rsp_write[1]),
    .l2b1_rsp_data       (bank_rsp_data[1]),
    .l2b1_rsp_last       (bank_rsp_last[1]),
    .l2b2_req_valid      (bank_req_valid[2]),
    .l2b2_req_ready      (bank_req_ready[2]),
    .l2b2_req_write      (bank_req_write[2]),
    .l2b2_req_addr       (bank_req_addr[2]),
    .l2b2_req_data       (bank_req_data[2]),
    .l2b2_req_last       (bank_req_last[2]),
    .l2b2_rsp_valid      (bank_rsp_valid[2]),
    .l2b2_rsp_ready      (bank_rsp_ready[2]),
    .l2b2_rsp_write      (bank_rsp_write[2]),
    .l2b2_rsp_data       (bank_rsp_data[2]),
    .l2b2_rsp_last       (bank_rsp_last[2]),
    .l2b3_req_valid      (bank_req_valid[3]),
    .l2b3_req_ready      (bank_req_ready[3]),
    .l2b3_req_write      (bank_req_write[3]),
    .l2b3_req_addr       (bank_req_addr[3]),
    .l2b3_req_data       (bank_req_data[3]),
    .l2b3_req_last       (bank_req_last[3]),
    .l2b3_rsp_valid      (bank_rsp_valid[3]),
    .l2b3_rsp_ready      (bank_rsp_ready[3]),
    .l2b3_rsp_write      (bank_rsp_write[3]),
    .l2b3_rsp_data       (bank_rsp_data[3]),
    .l2b3_rsp_last       (bank_rsp_last[3]),
    .cfg_req             (cfg_req),
    .cfg_ack             (cfg_ack),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .cfg_alarm           (cfg_alarm),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // CORE MODELS
  for (genvar c = 0; c < 4; c++) begin : g_core
    ccu_core_model #(.CORE(c)) u_core (
      .clk           (clk_main),
      .rst_n         (rst_main_n),
      .cycle         (cycle),
      .req_valid     (core_req_valid[c]),
      .req_ready     (core_req_ready[c]),
      .req_op        (core_req_op[c]),
      .req_id        (core_req_id[c]),
      .req_addr      (core_req_addr[c]),
      .req_data      (core_req_data[c]),
      .req_last      (core_req_last[c]),
      .rsp_valid     (core_rsp_valid[c]),
      .rsp_ready     (core_rsp_ready[c]),
      .rsp_modified  (core_rsp_modified[c]),
      .rsp_id        (core_rsp_id[c]),
      .rsp_data      (core_rsp_data[c]),
      .rsp_last      (core_rsp_last[c]),
      .rsp_ack_valid (core_ack_valid[c]),
      .rsp_ack_ready (core_ack_ready[c]),
      .rsp_ack_kind  (core_ack_kind[c]),
      .rsp_ack_id    (core_ack_id[c]),
      .rcl_valid     (core_rcl_valid[c]),
      .rcl_ready     (core_rcl_ready[c]),
      .rcl_kind      (core_rcl_kind[c]),
      .rcl_addr      (core_rcl_addr[c]),
      .rcl_tag       (core_rcl_tag[c]),
      .rpl_valid     (core_rpl_valid[c]),
      .rpl_ready     (core_rpl_ready[c]),
      .rpl_kind      (core_rpl_kind[c]),
      .rpl_tag       (core_rpl_tag[c]),
      .rpl_data      (core_rpl_data[c]),
      .rpl_last      (core_rpl_last[c])
    );
  end

  // L2 BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    ccu_l2_model #(.BANK(b)) u_bank (
      .clk       (clk_main),
      .rst_n     (rst_main_n),
      .cycle     (cycle),
      .req_valid (bank_req_valid[b]),
      .req_ready (bank_req_ready[b]),
      .req_write (bank_req_write[b]),
      .req_addr  (bank_req_addr[b]),
      .req_data  (bank_req_data[b]),
      .req_last  (bank_req_last[b]),
      .rsp_valid (bank_rsp_valid[b]),
      .rsp_ready (bank_rsp_ready[b]),
      .rsp_write (bank_rsp_write[b]),
      .rsp_data  (bank_rsp_data[b]),
      .rsp_last  (bank_rsp_last[b])
    );
  end

  // REGISTER HOST
  ccu_reg_host u_host (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata)
  );

  // ACCESS TO THE MODELS
  `define ON_CORE(c, action) \
    case (c) \
      0: g_core[0].u_core.action; \
      1: g_core[1].u_core.action; \
      2: g_core[2].u_core.action; \
      default: g_core[3].u_core.action; \
    endcase

  `define ON_BANK(b, action) \
    case (b) \
      0: g_bank[0].u_bank.action; \
      1: g_bank[1].u_bank.action; \
      2: g_bank[2].u_bank.action; \
      default: g_bank[3].u_bank.action; \
    endcase

  function automatic logic [26:0] line_at(int slice, int set, int tag);
    return {17'(tag), 8'(set), 2'(slice)};
  endfunction

  function automatic void plan(int core, logic [1:0] op, logic [26:0] line);
    `ON_CORE(core, plan(op, line))
  endfunction

  function automatic bit core_idle(int core);
    case (core)
      0: return g_core[0].u_core.idle();
      1: return g_core[1].u_core.idle();
      2: return g_core[2].u_core.idle();
      default: return g_core[3].u_core.idle();
    endcase
  endfunction

  function automatic bit bank_idle(int bank);
    case (bank)
      0: return g_bank[0].u_bank.answers.size() == 0 && !g_bank[0].u_bank.answer_active;
      1: return g_bank[1].u_bank.answers.size() == 0 && !g_bank[1].u_bank.answer_active;
      2: return g_bank[2].u_bank.answers.size() == 0 && !g_bank[2].u_bank.answer_active;
      default: return g_bank[3].u_bank.answers.size() == 0 && !g_bank[3].u_bank.answer_active;
    endcase
  endfunction

  function automatic longint unsigned bank_read_time(int bank);
    case (bank)
      0: return g_bank[0].u_bank.last_read_time;
      1: return g_bank[1].u_bank.last_read_time;
      2: return g_bank[2].u_bank.last_read_time;
      default: return g_bank[3].u_bank.last_read_time;
    endcase
  endfunction

  function automatic bit all_idle();
    for (int k = 0; k < 4; k++) begin
      if (!core_idle(k) || !bank_idle(k)) return 1'b0;
    end
    return scoreboard.open_count() == 0;
  endfunction

  task automatic settle(int limit = 3000);
    int waited = 0;
    while (!all_idle()) begin
      @(posedge clk_main);
      waited++;
      if (waited > limit) begin
        scoreboard.fail($sformatf("traffic still open after %0d cycles", limit));
        break;
      end
    end
    @(posedge clk_main);
  endtask

  task automatic pause(int cycles);
    repeat (cycles) @(posedge clk_main);
  endtask

  function automatic int last_result(int core, output longint unsigned latency);
    int kind;
    kind = -1;
    latency = 0;
    case (core)
      0: if (g_core[0].u_core.result_kind.size() != 0) begin kind = g_core[0].u_core.result_kind[$]; latency = g_core[0].u_core.result_latency[$]; end
      1: if (g_core[1].u_core.result_kind.size() != 0) begin kind = g_core[1].u_core.result_kind[$]; latency = g_core[1].u_core.result_latency[$]; end
      2: if (g_core[2].u_core.result_kind.size() != 0) begin kind = g_core[2].u_core.result_kind[$]; latency = g_core[2].u_core.result_latency[$]; end
      default: if (g_core[3].u_core.result_kind.size() != 0) begin kind = g_core[3].u_core.result_kind[$]; latency = g_core[3].u_core.result_latency[$]; end
    endcase
    return kind;
  endfunction

  task automatic expect_result(int core, int kind, string what);
    longint unsigned latency;
    int seen;
    seen = last_result(core, latency);
    if (seen != kind) scoreboard.fail($sformatf("%s: core %0d result %0d, expected %0d (0 S, 1 M, 2 upgrade, 3 put, 4 error)", what, core, seen, kind));
  endtask

  function automatic int result_count(int core);
    case (core)
      0: return g_core[0].u_core.result_line.size();
      1: return g_core[1].u_core.result_line.size();
      2: return g_core[2].u_core.result_line.size();
      default: return g_core[3].u_core.result_line.size();
    endcase
  endfunction

  function automatic logic [26:0] result_line_at(int core, int index);
    case (core)
      0: return g_core[0].u_core.result_line[index];
      1: return g_core[1].u_core.result_line[index];
      2: return g_core[2].u_core.result_line[index];
      default: return g_core[3].u_core.result_line[index];
    endcase
  endfunction

  task automatic set_modes(int mode, int permille);
    for (int c = 0; c < 4; c++) begin
      `ON_CORE(c, mode = mode)
      `ON_CORE(c, issue_permille = permille)
    end
  endtask

  task automatic clear_pools();
    for (int c = 0; c < 4; c++) begin
      `ON_CORE(c, pool.delete())
    end
  endtask

  task automatic set_readiness(int core_permille, int bank_permille);
    for (int k = 0; k < 4; k++) begin
      `ON_CORE(k, rsp_ready_permille = core_permille)
      `ON_CORE(k, ack_ready_permille = core_permille)
      `ON_CORE(k, rcl_ready_permille = core_permille)
      `ON_BANK(k, ready_permille = bank_permille)
    end
  endtask

  // REGISTERS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0004;
  localparam logic [15:0] REG_SNAPSHOT = 16'h0008;
  localparam logic [15:0] REG_CYCLES = 16'h000C;
  localparam logic [15:0] REG_ALARM = 16'h0010;

  function automatic logic [15:0] slice_reg(int slice, int offset);
    return 16'h1000 + 16'(slice * 'h100) + 16'(offset);
  endfunction

  task automatic snapshot(output logic [31:0] cycles, output logic [31:0] lookups [4]);
    u_host.write_word(REG_SNAPSHOT, 32'h1);
    u_host.read_word(REG_CYCLES, cycles);
    for (int n = 0; n < 4; n++) u_host.read_word(slice_reg(n, 'h00), lookups[n]);
  endtask

  // SLICE PORT PROBES
  logic [3:0]  slice_req_valid;
  logic [3:0]  slice_req_ready;
  logic [1:0]  slice_req_core [4];
  logic [1:0]  slice_req_op [4];
  logic [3:0]  slice_req_id [4];
  logic [24:0] slice_req_addr [4];
  logic [3:0]  slice_wdat_valid;
  logic [3:0]  slice_wdat_ready;
  logic [1:0]  slice_wdat_core [4];
  logic [3:0]  slice_wdat_id [4];
  logic [63:0] slice_wdat_data [4];
  logic [3:0]  slice_wdat_last;
  logic [3:0]  slice_rsp_valid;
  logic [3:0]  slice_rsp_ready;
  logic [3:0]  slice_rst_n;
  logic [3:0]  slice_rpl_ready;
  logic [3:0]  slice_l2_rsp_ready;
  logic [3:0]  slice_ack_valid;
  logic [3:0]  slice_rcl_valid;
  logic [3:0]  slice_l2_req_valid;
  logic [3:0]  slice_csr_done;
  logic [3:0]  slice_csr_alarm;

  `define PROBE_SLICE(n) \
    assign slice_req_valid[n] = dut.u_slice``n.req_valid; \
    assign slice_req_ready[n] = dut.u_slice``n.req_ready; \
    assign slice_req_core[n] = dut.u_slice``n.req_core; \
    assign slice_req_op[n] = dut.u_slice``n.req_op; \
    assign slice_req_id[n] = dut.u_slice``n.req_id; \
    assign slice_req_addr[n] = dut.u_slice``n.req_addr; \
    assign slice_wdat_valid[n] = dut.u_slice``n.wdat_valid; \
    assign slice_wdat_ready[n] = dut.u_slice``n.wdat_ready; \
    assign slice_wdat_core[n] = dut.u_slice``n.wdat_core; \
    assign slice_wdat_id[n] = dut.u_slice``n.wdat_id; \
    assign slice_wdat_data[n] = dut.u_slice``n.wdat_data; \
    assign slice_wdat_last[n] = dut.u_slice``n.wdat_last; \
    assign slice_rsp_valid[n] = dut.u_slice``n.rsp_valid; \
    assign slice_rsp_ready[n] = dut.u_slice``n.rsp_ready; \
    assign slice_rst_n[n] = dut.u_slice``n.rst_main_n; \
    assign slice_rpl_ready[n] = dut.u_slice``n.rpl_ready; \
    assign slice_l2_rsp_ready[n] = dut.u_slice``n.l2_rsp_ready; \
    assign slice_ack_valid[n] = dut.u_slice``n.rsp_ack_valid; \
    assign slice_rcl_valid[n] = dut.u_slice``n.rcl_valid; \
    assign slice_l2_req_valid[n] = dut.u_slice``n.l2_req_valid; \
    assign slice_csr_done[n] = dut.u_slice``n.csr_done; \
    assign slice_csr_alarm[n] = dut.u_slice``n.csr_alarm;

  // The probes reach inside ccu_top, so they are built only with CCU_PROBES (make sim-top). The sign-off bench, which
  // also runs on netlists, sees the pins alone and leaves out the checks that need them.
`ifdef CCU_PROBES
  `PROBE_SLICE(0)
  `PROBE_SLICE(1)
  `PROBE_SLICE(2)
  `PROBE_SLICE(3)
`else
  initial begin
    slice_req_valid = '0;
    slice_req_ready = '0;
    slice_wdat_valid = '0;
    slice_wdat_ready = '0;
    slice_rsp_valid = '0;
    slice_rsp_ready = '0;
    slice_rst_n = '1;
    slice_rpl_ready = '0;
    slice_l2_rsp_ready = '0;
    slice_ack_valid = '0;
    slice_rcl_valid = '0;
    slice_l2_req_valid = '0;
    slice_csr_done = '0;
    slice_csr_alarm = '0;
  end
`endif

  // CORE PORT PROBES
  // The ready rule of each request queue is not visible at the pins, so these are built with CCU_PROBES only
  logic [3:0] port_ready;
  logic [3:0] port_putm;
  logic [3:0] port_last_due;
  logic [3:0] port_push;
  logic [1:0] port_home [4];
  logic [3:0] port_header_one [4];
  logic [3:0] port_header_two [4];
  logic [3:0] port_data_one [4];
  logic [3:0] port_data_two [4];
  logic [3:0] port_data_burst [4];
  logic [3:0] port_data_short [4];
  logic [3:0] port_data_push [4];
  logic [3:0] port_data_pop [4];

  `define PROBE_PORT(n) \
    assign port_ready[n] = dut.u_core``n.u_request.in_ready; \
    assign port_putm[n] = dut.u_core``n.u_request.in_putm; \
    assign port_last_due[n] = dut.u_core``n.u_request.last_due; \
    assign port_push[n] = dut.u_core``n.u_request.push; \
    assign port_home[n] = dut.u_core``n.u_request.putm_home; \
    assign port_header_one[n] = dut.u_core``n.u_request.header_one; \
    assign port_header_two[n] = dut.u_core``n.u_request.header_two; \
    assign port_data_one[n] = dut.u_core``n.u_request.data_one; \
    assign port_data_two[n] = dut.u_core``n.u_request.data_two; \
    assign port_data_burst[n] = dut.u_core``n.u_request.data_burst; \
    assign port_data_short[n] = dut.u_core``n.u_request.data_short; \
    assign port_data_push[n] = dut.u_core``n.u_request.data_push; \
    assign port_data_pop[n] = dut.u_core``n.u_request.data_pop;

`ifdef CCU_PROBES
  `PROBE_PORT(0)
  `PROBE_PORT(1)
  `PROBE_PORT(2)
  `PROBE_PORT(3)
`else
  initial begin
    port_ready = '0;
    port_putm = '0;
    port_last_due = '0;
    port_push = '0;
    port_home = '{default: '0};
    port_header_one = '{default: '0};
    port_header_two = '{default: '0};
    port_data_one = '{default: '0};
    port_data_two = '{default: '0};
    port_data_burst = '{default: '0};
    port_data_short = '{default: '0};
    port_data_push = '{default: '0};
    port_data_pop = '{default: '0};
  end
`endif

  // ONE-BURST RULE OF THE CORE PORTS
  // Each port's next req_ready is worked out twice, with the rule and with a free slot in its place, to count the
  // cycles in which the rule alone decides. The PutMs in each data queue are numbered as the queue's own count sees them.
  longint unsigned rule_cycles = 0;          // the rule alone decided a port's next req_ready
  longint unsigned rule_refusals = 0;        // a new request then waited at the pins
  longint unsigned rule_passes = 0;          // a new request was then taken
  int most_putms = 0;
  bit [3:0] rule_decided = '0;
  int queue_putm [4][4][$];                  // PutM number of every beat in each data queue
  int putm_count [4] = '{default: 0};

  function automatic bit ready_with(int core, logic [3:0] data_new);
    bit new_next;
    new_next = &port_header_one[core] && &data_new;
    if (!port_ready[core]) return port_putm[core] ? port_data_one[core][port_home[core]] : new_next;
    if (!port_putm[core]) return &port_header_two[core] && &(data_new & port_data_two[core]);
    if (!port_last_due[core]) return port_data_two[core][port_home[core]];
    return port_data_short[core][port_home[core]] && new_next;
  endfunction

  always @(posedge clk_main) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_main_n) begin
        rule_decided[c] = 1'b0;
        for (int n = 0; n < 4; n++) queue_putm[c][n].delete();
      end else begin
        if (rule_decided[c] && core_req_valid[c] && !port_putm[c]) begin
          if (core_req_ready[c]) rule_passes++;
          else rule_refusals++;
        end
        rule_decided[c] = ready_with(c, port_data_one[c]) && !ready_with(c, port_data_burst[c]);
        if (rule_decided[c]) rule_cycles++;

        // PutMs by number in each data queue
        if (port_push[c] && !port_putm[c]) putm_count[c]++;
        for (int n = 0; n < 4; n++) begin
          int putms;
          if (port_data_pop[c][n]) begin
            if (queue_putm[c][n].size() == 0) scoreboard.fail($sformatf("core %0d: data queue %0d pops a beat it does not hold", c, n));
            else void'(queue_putm[c][n].pop_front());
          end
          if (port_data_push[c][n]) queue_putm[c][n].push_back(putm_count[c]);
          putms = 0;
          foreach (queue_putm[c][n][i]) if (i == 0 || queue_putm[c][n][i] != queue_putm[c][n][i - 1]) putms++;
          if (putms > most_putms) most_putms = putms;
        end
      end
    end
  end

  // SLICE CYCLE CLASSES
  localparam int CLASSES = 7;
  string class_name [CLASSES] = '{"lookup", "after_lookup", "write_parity", "putm_buffer", "table_full", "no_request", "sweep"};

  function automatic longint unsigned slice_class(int slice, int kind);
`ifdef CCU_PROBES
    case (slice)
      0: return dut.u_slice0.u_observer.count[kind];
      1: return dut.u_slice1.u_observer.count[kind];
      2: return dut.u_slice2.u_observer.count[kind];
      default: return dut.u_slice3.u_observer.count[kind];
    endcase
`else
    return 0;
`endif
  endfunction

  // ISSUE ORDER AT THE SLICES
  // Every request is noted at the core pins, per core and home slice, and must reach the slice's req port in that
  // order. The data of each PutM must follow on wdat in the order of the core's PutM headers, one whole burst at a time.
  typedef struct packed {
    logic [1:0]  op;
    logic [3:0]  id;
    logic [26:0] line;
  } issued_t;

  issued_t issued [4][4][$];
  logic [3:0] putm_ids [4][4][$];
  logic [63:0] putm_beats [4][4][$];
  int pin_beat [4];
  logic [1:0] pin_slice [4];
  int burst_beat [4];
  logic [1:0] burst_core [4];
  logic [3:0] burst_id [4];
  longint unsigned headers_checked = 0;
  longint unsigned bursts_checked = 0;
  longint unsigned slice_beats [4][3];     // header, data and response handshakes of each slice

  always @(posedge clk_main) begin
    if (!rst_main_n) begin
      for (int c = 0; c < 4; c++) begin
        pin_beat[c] = 0;
        burst_beat[c] = 0;
        for (int n = 0; n < 4; n++) begin
          issued[c][n].delete();
          putm_ids[c][n].delete();
          putm_beats[c][n].delete();
        end
      end
    end else begin
      // core pins
      for (int c = 0; c < 4; c++) begin
        if (core_req_valid[c] && core_req_ready[c]) begin
          if (pin_beat[c] == 0) begin
            pin_slice[c] = core_req_addr[c][1:0];
            issued[c][pin_slice[c]].push_back('{core_req_op[c], core_req_id[c], core_req_addr[c]});
            if (core_req_op[c] == OP_PUTM) putm_ids[c][pin_slice[c]].push_back(core_req_id[c]);
          end
          if (core_req_op[c] == OP_PUTM) putm_beats[c][pin_slice[c]].push_back(core_req_data[c]);
          pin_beat[c] = core_req_last[c] ? 0 : pin_beat[c] + 1;
        end
      end

      // slice headers
      for (int n = 0; n < 4; n++) begin
        if (slice_req_valid[n] && slice_req_ready[n]) begin
          int c;
          issued_t expected;
          c = slice_req_core[n];
          scoreboard.note({slice_req_addr[n], 2'(n)}, $sformatf("slice %0d takes %s header of core %0d id %0d", n, op_name(slice_req_op[n]), c, slice_req_id[n]));
          slice_beats[n][0]++;
          headers_checked++;
          if (issued[c][n].size() == 0) begin
            scoreboard.fail($sformatf("slice %0d takes a %s header of core %0d id %0d that the core has not sent", n,
                                      op_name(slice_req_op[n]), c, slice_req_id[n]));
          end else begin
            expected = issued[c][n].pop_front();
            if (slice_req_op[n] != expected.op || slice_req_id[n] != expected.id || slice_req_addr[n] != expected.line[26:2])
              scoreboard.fail($sformatf("slice %0d takes %s id %0d line %07h from core %0d, but the core sent %s id %0d line %07h first",
                                        n, op_name(slice_req_op[n]), slice_req_id[n], {slice_req_addr[n], 2'(n)}, c,
                                        op_name(expected.op), expected.id, expected.line));
          end
        end

        // slice data lanes
        if (slice_wdat_valid[n] && slice_wdat_ready[n]) begin
          int c;
          c = slice_wdat_core[n];
          slice_beats[n][1]++;
          if (burst_beat[n] == 0) begin
            if (scoreboard.tracing) $display("trace %0d slice %0d takes the first data beat of core %0d id %0d", cycle, n, c, slice_wdat_id[n]);
            burst_core[n] = slice_wdat_core[n];
            burst_id[n] = slice_wdat_id[n];
            bursts_checked++;
            if (putm_ids[c][n].size() == 0)
              scoreboard.fail($sformatf("slice %0d takes a burst of core %0d id %0d with no PutM sent", n, c, slice_wdat_id[n]));
            else if (putm_ids[c][n].pop_front() != slice_wdat_id[n])
              scoreboard.fail($sformatf("slice %0d takes the burst of core %0d id %0d out of the order of its PutM headers", n, c, slice_wdat_id[n]));
          end else if (slice_wdat_core[n] != burst_core[n] || slice_wdat_id[n] != burst_id[n]) begin
            scoreboard.fail($sformatf("slice %0d: beat %0d of the burst of core %0d id %0d is followed by core %0d id %0d", n,
                                      burst_beat[n], burst_core[n], burst_id[n], slice_wdat_core[n], slice_wdat_id[n]));
          end
          if (slice_wdat_last[n] != (burst_beat[n] == 3))
            scoreboard.fail($sformatf("slice %0d: wdat beat %0d has last %0b", n, burst_beat[n], slice_wdat_last[n]));
          if (putm_beats[c][n].size() == 0)
            scoreboard.fail($sformatf("slice %0d takes a data beat of core %0d before the core sent it", n, c));
          else if (putm_beats[c][n].pop_front() != slice_wdat_data[n])
            scoreboard.fail($sformatf("slice %0d: data beat %0d of core %0d id %0d differs from the core's", n, burst_beat[n], c, slice_wdat_id[n]));
          burst_beat[n] = slice_wdat_last[n] ? 0 : burst_beat[n] + 1;
        end

        if (slice_rsp_valid[n] && slice_rsp_ready[n]) slice_beats[n][2]++;
      end
    end
  end

  // HANDSHAKE OUTPUTS IN RESET
  // The release of each reset passes two flip-flops of its own clock, so the logic behind the pins is still in reset
  // at the first two edges of that clock that sample the pin high. In test mode the synchronizers pass the pins
  // straight through. The first edge of power-on is not judged, because the registers start random.
  localparam int SYNC_EDGES = 2;
  int main_released = SYNC_EDGES;
  bit main_reset_seen = 1'b0;
  always @(posedge clk_main) begin
    main_reset_seen <= main_reset_seen || !rst_main_n;
    main_released <= !rst_main_n ? 0 : main_released < SYNC_EDGES ? main_released + 1 : SYNC_EDGES;
    if (main_reset_seen && (!rst_main_n || (main_released < SYNC_EDGES && !test_mode)) &&
        (core_req_ready != 0 || core_rpl_ready != 0 || core_rsp_valid != 0 || core_ack_valid != 0 ||
         core_rcl_valid != 0 || bank_req_valid != 0 || bank_rsp_ready != 0))
      scoreboard.fail($sformatf("handshake output high in main reset (%0s): req_ready %b rpl_ready %b rsp_valid %b ack_valid %b rcl_valid %b l2 req_valid %b l2 rsp_ready %b",
                                rst_main_n ? $sformatf("edge %0d after release", main_released + 1) : "pin low", core_req_ready,
                                core_rpl_ready, core_rsp_valid, core_ack_valid, core_rcl_valid, bank_req_valid, bank_rsp_ready));
  end

  // Each slice retimes the release of its own rst_main_n, the top's synchronized reset, through two flip-flops, so
  // its ports keep the reset rules for two edges after that pin rises (CCU_PROBES builds only)
  localparam int SLICE_RETIME_EDGES = 2;
  int slice_released [4] = '{default: SLICE_RETIME_EDGES};
  bit slice_reset_seen [4] = '{default: 1'b0};
  always @(posedge clk_main) begin
    for (int n = 0; n < 4; n++) begin
      if (slice_reset_seen[n] && (!slice_rst_n[n] || (slice_released[n] < SLICE_RETIME_EDGES && !test_mode)) &&
          (slice_req_ready[n] || slice_wdat_ready[n] || slice_rpl_ready[n] || slice_l2_rsp_ready[n] || slice_rsp_valid[n] ||
           slice_ack_valid[n] || slice_rcl_valid[n] || slice_l2_req_valid[n] || slice_csr_done[n] || slice_csr_alarm[n]))
        scoreboard.fail($sformatf("slice %0d handshake output high in reset (%0s): ready %b%b%b%b valid %b%b%b%b done %b alarm %b", n,
                                  slice_rst_n[n] ? $sformatf("edge %0d after release", slice_released[n] + 1) : "pin low",
                                  slice_req_ready[n], slice_wdat_ready[n], slice_rpl_ready[n], slice_l2_rsp_ready[n],
                                  slice_rsp_valid[n], slice_ack_valid[n], slice_rcl_valid[n], slice_l2_req_valid[n],
                                  slice_csr_done[n], slice_csr_alarm[n]));
      slice_reset_seen[n] <= slice_reset_seen[n] || !slice_rst_n[n];
      slice_released[n] <= !slice_rst_n[n] ? 0 : slice_released[n] < SLICE_RETIME_EDGES ? slice_released[n] + 1 : SLICE_RETIME_EDGES;
    end
  end

  // The main domain is in reset from the fall of rst_main_n to the second clk_main edge after its release
  bit main_release_pending = 1'b0;
  always @(posedge clk_main or negedge rst_main_n) begin
    if (!rst_main_n)
      main_release_pending <= 1'b1;
    else
      main_release_pending <= main_released + 1 < SYNC_EDGES;
  end

  // cfg_ack never rises while either domain is in reset, and is low from the third clk_reg edge of a main reset
  int reg_side_main_reset = 0;
  logic ack_before;
  int reg_released = SYNC_EDGES;
  always @(posedge clk_reg) begin
    bit main_held;
    bit reg_held;
    main_held = !rst_main_n || (main_release_pending && !test_mode);
    reg_held = !rst_reg_n || (reg_released < SYNC_EDGES && !test_mode);
    reg_side_main_reset <= rst_main_n ? 0 : reg_side_main_reset + 1;
    ack_before <= cfg_ack;
    reg_released <= !rst_reg_n ? 0 : reg_released < SYNC_EDGES ? reg_released + 1 : SYNC_EDGES;
    if (started) begin
      if (reg_held && (cfg_ack || cfg_alarm))
        scoreboard.fail($sformatf("cfg_ack %0b cfg_alarm %0b while the register port is in reset (%0s)", cfg_ack, cfg_alarm,
                                  rst_reg_n ? $sformatf("edge %0d after release", reg_released + 1) : "pin low"));
      if (main_held && cfg_ack && (!ack_before || reg_side_main_reset >= 3))
        scoreboard.fail($sformatf("cfg_ack high while the main domain is in reset (%0s)", rst_main_n ? "released, synchronizer not through" : "pin low"));
      if (!reg_held && alarm_known && cfg_alarm != alarm_expected) scoreboard.fail($sformatf("cfg_alarm is %0b, expected %0b", cfg_alarm, alarm_expected));
    end
  end

  // cfg_ack and cfg_alarm come from clk_reg registers, so they move only on a clk_reg edge or a reset
  realtime reg_edge_time;
  realtime reset_edge_time;
  always @(posedge clk_reg) reg_edge_time = $realtime;
  always @(rst_main_n or rst_reg_n) reset_edge_time = $realtime;
  // The simulator may show a reset edge after the fall of cfg_ack that it causes, so a fall in main reset is let pass
  always @(cfg_ack or cfg_alarm) begin
    if (started && rst_reg_n && $realtime != reg_edge_time && $realtime != reset_edge_time && !(!rst_main_n && !cfg_ack))
      scoreboard.fail($sformatf("cfg_ack or cfg_alarm changed at %0t, away from any clk_reg edge", $realtime));
  end

  // RESET CONTROL
  task automatic main_reset(int cycles);
    #(period_ns * 0.37);
    rst_main_n = 1'b0;
    scoreboard.reset_all();
    repeat (cycles) @(posedge clk_main);
    #(period_ns * 0.61);
    rst_main_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    #(reg_period_ns * 0.43);
    rst_reg_n = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #(reg_period_ns * 0.19);
    rst_reg_n = 1'b1;
  endtask

  // The slices sweep their directories for 256 cycles after rst_main_n
  task automatic wait_sweep();
    while (main_count < 300) @(posedge clk_main);
  endtask

  // LATENCY
  longint unsigned worst_grant = 0;

  task automatic measure(int core, int slice, bit fill, string what);
    longint unsigned latency;
    void'(last_result(core, latency));
    if (fill) latency = latency - bank_read_time(slice);
    if (latency > worst_grant) worst_grant = latency;
    if (latency > 13) scoreboard.fail($sformatf("%s for core %0d on slice %0d granted after %0d cycles, limit 13", what, core, slice, latency));
  endtask

  task automatic test_latency();
    for (int slice = 0; slice < 4; slice++) begin
      for (int k = 0; k < 4; k++) begin
        int core;
        logic [26:0] line;
        core = (slice + k) % 4;
        line = line_at(slice, 20 + k, 1);
        pause(12 + k + slice);
        plan(core, OP_GETS, line);
        settle();
        expect_result(core, 0, "fill S");
        measure(core, slice, 1'b1, "fill S");
        pause(15 + k);
        plan((core + 1) % 4, OP_GETM, line_at(slice, 40 + k, 1));
        settle();
        expect_result((core + 1) % 4, 1, "fill M");
        measure((core + 1) % 4, slice, 1'b1, "fill M");
        pause(13 + 2 * k);
        plan(core, OP_GETM, line);
        settle();
        expect_result(core, 2, "upgrade");
        measure(core, slice, 1'b0, "upgrade");
      end
    end

    // A PutS of an uncached line writes no way, so its W cycle must not hold back a lone header. Offset 1 meets
    // its stage R, which does.
    for (int slice = 0; slice < 4; slice++) begin
      for (int offset = 2; offset < 10; offset++) begin
        int core;
        core = (slice + 1) % 4;
        plan(slice, OP_PUTS, line_at(slice, 30 + offset, 2));
        pause(offset);
        plan(core, OP_GETS, line_at(slice, 30 + offset, 3));
        settle();
        expect_result(core, 0, "fill behind a PutS");
        measure(core, slice, 1'b1, $sformatf("fill %0d cycles behind a PutS that writes nothing", offset));
        pause(12);
      end
    end
    $display("FIGURE grant_cycles %0d", worst_grant);
  endtask

  // Four cores keep asking for M on one line, so every grant follows up to three handovers
  task automatic test_contended();
    longint unsigned worst;
    worst = 0;
    for (int slice = 0; slice < 4; slice++) begin
      logic [26:0] line;
      line = line_at(slice, 50 + slice, 7);
      plan(slice, OP_GETM, line);
      settle();
      for (int c = 0; c < 4; c++) begin
        `ON_CORE(c, max_grant_latency = 0)
        `ON_CORE(c, pool.push_back(line))
      end
      set_modes(3, 1000);
      pause(900);
      set_modes(0, 1000);
      settle();
      clear_pools();
      for (int c = 0; c < 4; c++) begin
        longint unsigned latency;
        int grants;
        case (c)
          0: begin latency = g_core[0].u_core.max_grant_latency; grants = g_core[0].u_core.grants_done; end
          1: begin latency = g_core[1].u_core.max_grant_latency; grants = g_core[1].u_core.grants_done; end
          2: begin latency = g_core[2].u_core.max_grant_latency; grants = g_core[2].u_core.grants_done; end
          default: begin latency = g_core[3].u_core.max_grant_latency; grants = g_core[3].u_core.grants_done; end
        endcase
        $display("slice %0d core %0d: %0d grants so far, worst %0d cycles", slice, c, grants, latency);
        if (latency > worst) worst = latency;
      end
    end
    $display("FIGURE contended_grant_cycles %0d", worst);
    if (worst > 128) scoreboard.fail($sformatf("contended grant after %0d cycles, limit 128", worst));
  endtask

  // SUSTAINED WORKLOAD
  // Every core runs the balanced mix on 16 lines of its own, four per slice
  task automatic workload_pools();
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 16; i++) begin
        `ON_CORE(c, pool.push_back(line_at((i / 2) % 4, 16 * c + i, 100 + c)))
      end
    end
  endtask

  task automatic test_workload();
    logic [31:0] cycles_start;
    logic [31:0] cycles_end;
    logic [31:0] lookups_start [4];
    logic [31:0] lookups_end [4];
    longint unsigned beats_start [4][10];
    longint unsigned beats_end [4][10];
    longint unsigned classes_start [4][CLASSES];
    longint unsigned classes_end [4][CLASSES];
    longint unsigned closed_start;
    longint unsigned closed_cycles_start;
    longint unsigned window_start;
    longint unsigned window_end;
    longint unsigned total;
    longint unsigned rate;
    longint unsigned open_sum = 0;
    real window;
    string lanes [10] = '{"req", "rsp", "ack", "rcl", "rpl", "bank_req", "bank_rsp", "slice_req", "slice_wdat", "slice_rsp"};

    workload_pools();
    set_modes(2, 1000);
    pause(300);
    snapshot(cycles_start, lookups_start);
    window_start = cycle;
    closed_start = scoreboard.closed;
    closed_cycles_start = scoreboard.closed_cycles;
    for (int k = 0; k < 4; k++) begin
      for (int lane = 0; lane < 10; lane++) beats_start[k][lane] = lane_beats(k, lane);
      for (int kind = 0; kind < CLASSES; kind++) classes_start[k][kind] = slice_class(k, kind);
    end
    for (int step = 0; step < 2600; step++) begin
      @(posedge clk_main);
      open_sum += scoreboard.open_count();
    end
    u_host.write_word(REG_SNAPSHOT, 32'h1);
    window_end = cycle;
    for (int k = 0; k < 4; k++) begin
      for (int lane = 0; lane < 10; lane++) beats_end[k][lane] = lane_beats(k, lane);
      for (int kind = 0; kind < CLASSES; kind++) classes_end[k][kind] = slice_class(k, kind);
    end
    u_host.read_word(REG_CYCLES, cycles_end);
    for (int n = 0; n < 4; n++) u_host.read_word(slice_reg(n, 'h00), lookups_end[n]);
    window = real'(window_end - window_start);
    $display("mean open time %0.1f cycles over %0d requests closed in the window",
             real'(scoreboard.closed_cycles - closed_cycles_start) / real'(scoreboard.closed - closed_start), scoreboard.closed - closed_start);
    $display("FIGURE mean_open_cycles %0.1f", real'(scoreboard.closed_cycles - closed_cycles_start) / real'(scoreboard.closed - closed_start));
    set_modes(0, 1000);
    settle();

    total = 0;
    for (int n = 0; n < 4; n++) begin
      $display("slice %0d: %0d lookups", n, lookups_end[n] - lookups_start[n]);
      total += lookups_end[n] - lookups_start[n];
    end
    if (cycles_end - cycles_start == 0) begin
      scoreboard.fail("CYCLES did not advance between snapshots");
      rate = 0;
    end else begin
      rate = total * 1000 / (cycles_end - cycles_start);
    end
    $display("%0d lookups in %0d cycles, %0.1f requests open on average", total, cycles_end - cycles_start, real'(open_sum) / 2600.0);
    for (int op = 0; op < 4; op++) begin
      longint unsigned sum;
      int count;
      sum = 0;
      count = 0;
      for (int c = 0; c < 4; c++) begin
        case (c)
          0: foreach (g_core[0].u_core.result_op[i]) if (g_core[0].u_core.result_op[i] == op) begin sum += g_core[0].u_core.result_latency[i]; count++; end
          1: foreach (g_core[1].u_core.result_op[i]) if (g_core[1].u_core.result_op[i] == op) begin sum += g_core[1].u_core.result_latency[i]; count++; end
          2: foreach (g_core[2].u_core.result_op[i]) if (g_core[2].u_core.result_op[i] == op) begin sum += g_core[2].u_core.result_latency[i]; count++; end
          default: foreach (g_core[3].u_core.result_op[i]) if (g_core[3].u_core.result_op[i] == op) begin sum += g_core[3].u_core.result_latency[i]; count++; end
        endcase
      end
      if (count != 0) $display("%s: %0d requests, mean %0.1f cycles to the response", op_name(2'(op)), count, real'(sum) / real'(count));
    end
    $display("core 0 request lane: %0d cycles stalled, %0d idle, %0d open", g_core[0].u_core.req_stalls, g_core[0].u_core.req_idle, g_core[0].u_core.open_count);

    // beats per cycle on every lane, cores first, then banks and slices
    for (int k = 0; k < 4; k++) begin
      for (int lane = 0; lane < 10; lane++) begin
        string owner;
        if (lane == 3 || lane == 4 || lane == 5 || lane == 6) continue;
`ifndef CCU_PROBES
        if (lane >= 7) continue;
`endif
        owner = lane < 3 ? "core" : "slice";
        $display("FIGURE lane_%s%0d_%s %0.3f", owner, k, lane < 3 ? lanes[lane] : lanes[lane].substr(6, lanes[lane].len() - 1),
                 real'(beats_end[k][lane] - beats_start[k][lane]) / window);
      end
    end
    for (int k = 0; k < 4; k++) begin
      $display("beats per cycle, core %0d: rcl %0.2f rpl %0.2f, bank %0d: req %0.2f rsp %0.2f", k,
               real'(beats_end[k][3] - beats_start[k][3]) / window, real'(beats_end[k][4] - beats_start[k][4]) / window, k,
               real'(beats_end[k][5] - beats_start[k][5]) / window, real'(beats_end[k][6] - beats_start[k][6]) / window);
    end

`ifdef CCU_PROBES
    // slice cycles by class, mean of the four slices
    for (int kind = 0; kind < CLASSES; kind++) begin
      longint unsigned sum = 0;
      for (int k = 0; k < 4; k++) sum += classes_end[k][kind] - classes_start[k][kind];
      $display("FIGURE slice_cycles_%s_pct %0.1f", class_name[kind], 100.0 * real'(sum) / (4.0 * window));
    end
`endif

    $display("FIGURE open_requests_per_core %0.2f", real'(open_sum) / 2600.0 / 4.0);
    $display("FIGURE lookups_per_kcycle %0d", rate);
  endtask

  function automatic longint unsigned lane_beats(int index, int lane);
    if (lane < 5) return core_beats(index, lane);
    if (lane < 7) return bank_beats(index, lane - 5);
    return slice_beats[index][lane - 7];
  endfunction

  function automatic longint unsigned core_beats(int core, int channel);
    longint unsigned counts [5];
    case (core)
      0: counts = '{g_core[0].u_core.req_beats, g_core[0].u_core.rsp_beats, g_core[0].u_core.ack_beats, g_core[0].u_core.rcl_beats, g_core[0].u_core.rpl_beats};
      1: counts = '{g_core[1].u_core.req_beats, g_core[1].u_core.rsp_beats, g_core[1].u_core.ack_beats, g_core[1].u_core.rcl_beats, g_core[1].u_core.rpl_beats};
      2: counts = '{g_core[2].u_core.req_beats, g_core[2].u_core.rsp_beats, g_core[2].u_core.ack_beats, g_core[2].u_core.rcl_beats, g_core[2].u_core.rpl_beats};
      default: counts = '{g_core[3].u_core.req_beats, g_core[3].u_core.rsp_beats, g_core[3].u_core.ack_beats, g_core[3].u_core.rcl_beats, g_core[3].u_core.rpl_beats};
    endcase
    return counts[channel];
  endfunction

  function automatic longint unsigned bank_beats(int bank, int channel);
    longint unsigned counts [2];
    case (bank)
      0: counts = '{g_bank[0].u_bank.req_beats, g_bank[0].u_bank.rsp_beats};
      1: counts = '{g_bank[1].u_bank.req_beats, g_bank[1].u_bank.rsp_beats};
      2: counts = '{g_bank[2].u_bank.req_beats, g_bank[2].u_bank.rsp_beats};
      default: counts = '{g_bank[3].u_bank.req_beats, g_bank[3].u_bank.rsp_beats};
    endcase
    return counts[channel];
  endfunction

  // ONE SLICE HELD FULL
  // The held slice's bank takes nothing, so its PutMs wait for buffers and its table fills. A core then keeps up to
  // six of its sixteen requests at the held slice (four workload lines and two PutMs), which leaves the other slices
  // ten against about twelve before, so they must keep 10 / 12 of their rate less a tenth for noise. As with the
  // workload's rate, a kept rate below its bound is printed and judged by the sign-off goal, not by the run.
  localparam real KEEP_SLICE_RATE = 0.75;
  localparam real KEEP_CORE_RATE = 0.8;      // the held core's window is its own, so only noise is allowed for

  longint unsigned refused [4];              // cycles with req_ready low, per slice
  longint unsigned grant_waits [4];          // cycles with a data grant offered and not taken, per core

  always @(posedge clk_main) begin
    for (int k = 0; k < 4; k++) begin
      if (!slice_req_ready[k]) refused[k]++;
      if (core_rsp_valid[k] && !core_rsp_ready[k]) grant_waits[k]++;
    end
  end

  task automatic test_table_full();
    logic [31:0] cycles [4];
    logic [31:0] lookups [4][4];
    longint unsigned refused_start;
    longint unsigned refused_cycle;
    longint unsigned held_cycles;
    string misses [$];
    longint unsigned stalls_start [4];
    real reference;
    real held;
    real worst;
    int stalled;
    worst = 1000.0;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 2; k++) begin
        plan(c, OP_GETM, line_at(2, 200 + 4 * k + c, 7));
        plan(c, OP_GETM, line_at(0, 200 + 4 * k + c, 7));
      end
    end
    settle();
    workload_pools();
    set_modes(2, 1000);
    for (int round = 0; round < 2; round++) begin
      stalled = round == 0 ? 2 : 0;
      pause(300);
      snapshot(cycles[0], lookups[0]);
      pause(800);
      snapshot(cycles[1], lookups[1]);
      // two PutMs per core reach the slice as its bank stops, so they wait for buffers in the table
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 2; k++) plan(c, OP_PUTM, line_at(stalled, 200 + 4 * k + c, 7));
      end
      pause(6);
      `ON_BANK(stalled, hold_ready = 1'b1)
      for (int c = 0; c < 4; c++) stalls_start[c] = pin_stalls(c);
      pause(150);
      snapshot(cycles[2], lookups[2]);
      refused_start = refused[stalled];
      refused_cycle = cycle;
      pause(800);
      held_cycles = refused[stalled] - refused_start;
      refused_cycle = cycle - refused_cycle;
      for (int c = 0; c < 4; c++) $display("core %0d request pins stalled in %0d cycles of the held window", c, pin_stalls(c) - stalls_start[c]);
      $display("open on slice %0d at the end of the held window: GetS %0d, GetM %0d, PutS %0d, PutM %0d", stalled,
               scoreboard.open_at_home(stalled, OP_GETS), scoreboard.open_at_home(stalled, OP_GETM),
               scoreboard.open_at_home(stalled, OP_PUTS), scoreboard.open_at_home(stalled, OP_PUTM));
      snapshot(cycles[3], lookups[3]);
      `ON_BANK(stalled, hold_ready = 1'b0)
      for (int n = 0; n < 4; n++) begin
        $display("slice %0d: %0.3f lookups per cycle, %0.3f with slice %0d held", n,
                 real'(lookups[1][n] - lookups[0][n]) / real'(cycles[1] - cycles[0]),
                 real'(lookups[3][n] - lookups[2][n]) / real'(cycles[3] - cycles[2]), stalled);
      end
`ifdef CCU_PROBES
      $display("slice %0d held: req_ready low in %0d of %0d cycles", stalled, held_cycles, refused_cycle);
      if (held_cycles * 2 < refused_cycle)
        misses.push_back($sformatf("slice %0d held req_ready high in more than half of the held window, so its table was not full", stalled));
`endif
      for (int n = 0; n < 4; n++) begin
        reference = real'(lookups[1][n] - lookups[0][n]) / real'(cycles[1] - cycles[0]);
        held = real'(lookups[3][n] - lookups[2][n]) / real'(cycles[3] - cycles[2]);
        if (n == stalled) continue;
        if (100.0 * held / reference < worst) worst = 100.0 * held / reference;
        if (held < KEEP_SLICE_RATE * reference)
          $display("slice %0d falls from %0.3f to %0.3f lookups per cycle while slice %0d is held full, below %0.0f %%",
                   n, reference, held, stalled, 100.0 * KEEP_SLICE_RATE);
      end
    end
    set_modes(0, 1000);
    settle();
    $display("FIGURE table_full_kept_rate_pct %0.1f", worst);
    foreach (misses[i]) scoreboard.fail(misses[i]);
  endtask

  function automatic longint unsigned pin_stalls(int core);
    case (core)
      0: return g_core[0].u_core.req_stalls;
      1: return g_core[1].u_core.req_stalls;
      2: return g_core[2].u_core.req_stalls;
      default: return g_core[3].u_core.req_stalls;
    endcase
  endfunction

  // ONE CORE REFUSING ITS GRANTS
  function automatic longint unsigned completed(int core);
    case (core)
      0: return g_core[0].u_core.grants_done + g_core[0].u_core.puts_done + g_core[0].u_core.errors_seen;
      1: return g_core[1].u_core.grants_done + g_core[1].u_core.puts_done + g_core[1].u_core.errors_seen;
      2: return g_core[2].u_core.grants_done + g_core[2].u_core.puts_done + g_core[2].u_core.errors_seen;
      default: return g_core[3].u_core.grants_done + g_core[3].u_core.puts_done + g_core[3].u_core.errors_seen;
    endcase
  endfunction

  task automatic test_rsp_hold();
    longint unsigned done [4][4];
    longint unsigned at [4];
    longint unsigned waits_start;
    string misses [$];
    real reference;
    real held;
    real worst;
    int holder;
    worst = 1000.0;
    workload_pools();
    set_modes(2, 1000);
    for (int round = 0; round < 2; round++) begin
      holder = round == 0 ? 1 : 3;
      pause(300);
      for (int step = 0; step < 4; step++) begin
        if (step == 2) begin
          `ON_CORE(holder, hold_rsp = 1'b1)
          pause(100);
          waits_start = grant_waits[holder];
        end
        at[step] = cycle;
        for (int c = 0; c < 4; c++) done[step][c] = completed(c);
        if (step % 2 == 0) pause(800);
      end
      `ON_CORE(holder, hold_rsp = 1'b0)
      $display("core %0d holds rsp_ready low: a grant waited at its pins in %0d of %0d cycles", holder,
               grant_waits[holder] - waits_start, at[3] - at[2]);
      for (int c = 0; c < 4; c++) begin
        $display("core %0d: %0.3f requests completed per cycle, %0.3f while core %0d holds rsp_ready low", c,
                 real'(done[1][c] - done[0][c]) / real'(at[1] - at[0]), real'(done[3][c] - done[2][c]) / real'(at[3] - at[2]), holder);
      end
      if ((grant_waits[holder] - waits_start) * 2 < at[3] - at[2])
        misses.push_back($sformatf("core %0d had a grant waiting in less than half of the held window", holder));
      for (int c = 0; c < 4; c++) begin
        reference = real'(done[1][c] - done[0][c]) / real'(at[1] - at[0]);
        held = real'(done[3][c] - done[2][c]) / real'(at[3] - at[2]);
        if (c == holder) continue;
        if (100.0 * held / reference < worst) worst = 100.0 * held / reference;
        if (held < KEEP_CORE_RATE * reference)
          $display("core %0d falls from %0.3f to %0.3f completions per cycle while core %0d refuses its grants, below %0.0f %%",
                   c, reference, held, holder, 100.0 * KEEP_CORE_RATE);
      end
    end
    set_modes(0, 1000);
    settle();
    $display("FIGURE rsp_hold_kept_rate_pct %0.1f", worst);
    foreach (misses[i]) scoreboard.fail(misses[i]);
  endtask

  // RANDOM TRAFFIC
  task automatic random_traffic(int cycles, int permille);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 12; k++) begin
        `ON_CORE(c, pool.push_back(line_at(k % 2 == 0 ? 1 : 3, 60 + k % 3, k % 6)))
      end
    end
    set_modes(1, permille);
    pause(cycles);
    set_modes(0, 1000);
    clear_pools();
  endtask

  // Back-to-back lookups in one set, both bypass distances, while the bank answers slowly.
  // Each burst queues behind a stream of puts and fills, so the slice's table is full when it arrives
  // and its requests are looked up next to each other.
  task automatic filler(int slice, int round);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 6; k++) begin
        plan(c, k % 3 == 2 ? OP_GETS : OP_PUTS, line_at(slice, 140 + 6 * c + k, 90 + round));
      end
    end
  endtask

  task automatic set_bursts(int slice);
    int set;
    for (int round = 0; round < 2; round++) begin
      set = 40 + 24 * round;
      filler(slice, round);
      for (int c = 0; c < 4; c++) plan(c, OP_GETS, line_at(slice, set, 10 + c));
      settle();
      filler(slice, round + 2);
      for (int c = 0; c < 4; c++) plan((c + 1) % 4, OP_GETM, line_at(slice, set, 10 + c));
      settle();
      for (int c = 0; c < 3; c++) plan(c, OP_GETS, line_at(slice, set + 8, 20));
      settle();
      filler(slice, round + 4);
      for (int c = 0; c < 3; c++) plan(c, OP_PUTS, line_at(slice, set + 8, 20));
      plan(3, OP_GETM, line_at(slice, set + 8, 20));
      settle();
      filler(slice, round + 6);
      plan(0, OP_GETS, line_at(slice, set + 16, 30));
      plan(1, OP_GETS, line_at(slice, set + 17, 30));
      plan(2, OP_GETS, line_at(slice, set + 16, 31));
      plan(3, OP_GETM, line_at(slice, set + 17, 31));
      settle();
      plan(0, OP_GETM, line_at(slice, set + 16, 31));
      plan(1, OP_GETM, line_at(slice, set + 16, 30));
      plan(2, OP_GETM, line_at(slice, set + 17, 30));
      plan(3, OP_GETS, line_at(slice, set + 17, 31));
      settle();
    end
  endtask

  task automatic test_random();
    set_readiness(1000, 400);
    for (int slice = 0; slice < 4; slice++) set_bursts(slice);
    set_readiness(700, 700);
    for (int c = 0; c < 4; c++) begin
      `ON_CORE(c, beat_gap_permille = 300)
      `ON_CORE(c, reply_gap_permille = 300)
    end
    random_traffic(4000, 400);
    settle();
    set_readiness(1000, 1000);
  endtask

  // REVIEW CASES ON HANDOVERS
  task automatic test_review();
    for (int slice = 0; slice < 4; slice++) begin
      int other;
      other = (slice + 1) % 4;

      // buffer held while the target core refuses its grant
      plan(0, OP_GETM, line_at(slice, 61, 1));
      for (int k = 0; k < 8; k++) plan(2, OP_GETM, line_at(slice, 62 + k, 1));
      settle();
      g_core[1].u_core.hold_rsp = 1'b1;
      plan(1, OP_GETM, line_at(slice, 61, 1));
      pause(20);
      for (int k = 0; k < 8; k++) plan(3, OP_GETM, line_at(slice, 62 + k, 1));
      pause(150);
      g_core[1].u_core.hold_rsp = 1'b0;
      settle();
      expect_result(1, 1, "grant after the held forward");

      // invalidation racing ahead of a grant that waits in the core's response lane
      g_core[0].u_core.hold_rsp = 1'b1;
      for (int k = 0; k < 3; k++) plan(0, OP_GETS, line_at(other, 71, 2 + k));
      plan(0, OP_GETS, line_at(slice, 70, 2));
      pause(40);
      plan(1, OP_GETM, line_at(slice, 70, 2));
      pause(60);
      g_core[0].u_core.hold_rsp = 1'b0;
      settle();
      expect_result(1, 1, "GetM after a held GetS grant");

      // PutM crossing a recall to S, then GetM from the same core
      for (int k = 0; k < 2; k++) begin
        logic [26:0] line;
        line = line_at(slice, 90 + k, 4);
        plan(2, OP_GETM, line);
        settle();
        plan(2, OP_PUTM, line);
        plan(3, OP_GETS, line);
        settle();
        plan(2, OP_GETM, line);
        settle();
        expect_result(2, 1, "GetM after a stale PutM");
      end

      // ownership round robin with readers mixed in
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < 4; c++) plan(c, (c + round) % 2 == 0 ? OP_GETM : OP_GETS, line_at(slice, 99, 9));
        settle();
      end
    end

    // acknowledges waiting at every slice leave in round robin
    for (int c = 0; c < 4; c++) begin
      int first;
      first = result_count(c);
      `ON_CORE(c, ack_ready_permille = 0)
      for (int k = 0; k < 8; k++) plan(c, OP_PUTS, line_at(k % 4, 170 + k / 4, 20 + c));
      pause(200);
      `ON_CORE(c, ack_ready_permille = 1000)
      settle();
      ack_rotation(c, first);
    end
  endtask

  // The first acknowledges may have entered the core's output stage while the others were still on their way, so
  // the rule is judged from the fourth one, when every slice's are waiting.
  task automatic ack_rotation(int core, int first);
    logic [1:0] home [8];
    for (int i = 0; i < 8; i++) begin
      logic [26:0] line;
      line = result_line_at(core, first + i);
      home[i] = line[1:0];
    end
    for (int i = 3; i < 8; i++) begin
      if (home[i] != home[i - 1]) continue;
      for (int j = i + 1; j < 8; j++) begin
        if (home[j] != home[i]) begin
          scoreboard.fail($sformatf("core %0d takes two acknowledges of slice %0d in a row while slice %0d has one waiting", core, home[i], home[j]));
          return;
        end
      end
    end
  endtask

  // REVIEW CASES ON LINE BUFFERS
  task automatic test_buffers();
    for (int slice = 0; slice < 4; slice++) begin
      // PutM against GetM with every buffer busy
      for (int k = 0; k < 8; k++) plan(0, OP_GETM, line_at(slice, 80 + k, 3));
      settle();
      g_core[1].u_core.hold_rsp = 1'b1;
      for (int k = 0; k < 8; k++) plan(1, OP_GETM, line_at(slice, 80 + k, 3));
      pause(8);
      for (int k = 0; k < 8; k++) plan(0, OP_PUTM, line_at(slice, 80 + k, 3));
      pause(200);
      g_core[1].u_core.hold_rsp = 1'b0;
      settle();

      // PutM then GetS from another core with the L2 write path backed up
      for (int k = 0; k < 4; k++) plan(3, OP_GETM, line_at(slice, 110 + k, 6));
      settle();
      `ON_BANK(slice, hold_ready = 1'b1)
      for (int k = 0; k < 4; k++) plan(3, OP_PUTM, line_at(slice, 110 + k, 6));
      pause(10);
      for (int k = 0; k < 4; k++) plan(k % 3, OP_GETS, line_at(slice, 110 + k, 6));
      pause(80);
      `ON_BANK(slice, hold_ready = 1'b0)
      settle();

      // eviction with every way busy
      for (int k = 0; k < 4; k++) plan(0, OP_GETM, line_at(slice, 101, k));
      settle();
      `ON_BANK(slice, hold_ready = 1'b1)
      for (int k = 0; k < 4; k++) plan(1, OP_GETM, line_at(slice, 101, k));
      pause(30);
      plan(2, OP_GETS, line_at(slice, 101, 9));
      pause(80);
      `ON_BANK(slice, hold_ready = 1'b0)
      settle();
      for (int k = 5; k < 12; k++) plan(k % 4, OP_GETS, line_at(slice, 101, k));
      settle();

      // three cores take eight owned lines at once, so requests sleep and wake on buffers
      for (int k = 0; k < 8; k++) plan(0, OP_GETM, line_at(slice, 130 + k, 7));
      settle();
      for (int c = 1; c < 4; c++) begin
        for (int k = 0; k < 8; k++) plan(c, OP_GETM, line_at(slice, 130 + (k + 3 * c) % 8, 7));
      end
      settle();

      // fills that find the L2 request lane busy with writebacks
      for (int k = 0; k < 4; k++) plan(3, OP_GETM, line_at(slice, 140 + k, 8));
      settle();
      `ON_BANK(slice, ready_permille = 500)
      for (int k = 0; k < 4; k++) plan(3, OP_PUTM, line_at(slice, 140 + k, 8));
      for (int c = 0; c < 3; c++) begin
        for (int k = 0; k < 3; k++) plan(c, OP_GETS, line_at(slice, 150 + 3 * c + k, 8));
      end
      settle();
      `ON_BANK(slice, ready_permille = 1000)
    end

    // handovers while the bank takes write beats slowly
    for (int slice = 0; slice < 4; slice++) begin
      for (int k = 0; k < 8; k++) plan(0, OP_GETM, line_at(slice, 120 + k, 6));
      settle();
      `ON_BANK(slice, ready_permille = 250)
      for (int k = 0; k < 8; k++) plan(1 + k % 3, OP_GETM, line_at(slice, 120 + k, 6));
      settle();
      `ON_BANK(slice, ready_permille = 1000)
    end
  endtask

  // READ SLOT UNDER A FULL TABLE
  task automatic test_stream();
    logic [31:0] cycles_start;
    logic [31:0] cycles_end;
    logic [31:0] lookups_start [4];
    logic [31:0] lookups_end [4];
    real rate;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 90; k++) begin
        if (k % 4 == 3) plan(c, OP_PUTS, line_at(0, 200 + k % 8, 40));
        else if (k % 8 == 1) plan(c, OP_GETS, line_at(0, 160 + k % 40, 40 + c));
        else plan(c, OP_PUTS, line_at(0, k + 4 * c, 50 + c));
      end
    end
    pause(30);
    snapshot(cycles_start, lookups_start);
    snapshot(cycles_end, lookups_end);
    rate = real'(lookups_end[0] - lookups_start[0]) / real'(cycles_end - cycles_start);
    $display("slice 0: %0d lookups in %0d cycles with a full table", lookups_end[0] - lookups_start[0], cycles_end - cycles_start);
    if (rate < 0.46) scoreboard.fail($sformatf("%0.3f lookups per cycle with a full table", rate));
    settle(5000);

    // Uncached lines never chain and every PutS is ready at once, so with the oldest ready entry taken first
    // each core's acknowledges come back in its issue order.
    for (int slice = 0; slice < 4; slice++) begin
      int first [4];
      for (int c = 0; c < 4; c++) begin
        first[c] = result_count(c);
        for (int k = 0; k < 24; k++) plan(c, OP_PUTS, line_at(slice, 100 + k, 60 + c));
      end
      settle();
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 24; k++) begin
          if (result_line_at(c, first[c] + k) != line_at(slice, 100 + k, 60 + c)) begin
            scoreboard.fail($sformatf("slice %0d: put acknowledge %0d of core %0d is for line %07h, expected its PutS %0d on %07h",
                                      slice, k, c, result_line_at(c, first[c] + k), k, line_at(slice, 100 + k, 60 + c)));
            break;
          end
        end
      end
    end
  endtask

  // PUTM BURSTS BEHIND A SLOW DATA LANE
  // The bank takes about one write beat in four, so the line buffers free slowly and a data queue holds a whole burst
  // behind the one that drains. The run judges only that one queue held beats of two PutMs, and prints how often the
  // one-burst rule decided.
  task automatic test_putm_queue();
    for (int round = 0; round < 2; round++) begin
      int slice;
      slice = 2 * round;
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 6; k++) plan(c, OP_GETM, line_at(slice, 180 + 8 * c + k, 12));
      end
      settle();
      `ON_BANK(slice, ready_permille = 250)
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 6; k++) begin
          plan(c, OP_PUTM, line_at(slice, 180 + 8 * c + k, 12));
          if (k % 2 == 1) plan(c, OP_GETS, line_at(slice + 1, 180 + 8 * c + k, 12));
        end
      end
      settle();
      `ON_BANK(slice, ready_permille = 1000)
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 6; k++) plan((c + 1) % 4, OP_GETS, line_at(slice, 180 + 8 * c + k, 12));
      end
      settle();
    end
`ifdef CCU_PROBES
    $display("FIGURE putm_queue_rule_cycles %0d", rule_cycles);
    $display("FIGURE putm_queue_rule_refusals %0d", rule_refusals);
    $display("FIGURE putm_queue_most_putms %0d", most_putms);
    if (most_putms < 2) scoreboard.fail("no data queue held beats of two PutMs, so the run missed its case");
`endif
  endtask

  // REGISTER PORT
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] cycles_start;
    logic [31:0] cycles_end;
    logic [31:0] lookups_start [4];
    logic [31:0] lookups_end [4];
    longint unsigned low;
    longint unsigned high;
    logic [15:0] unmapped [$] = '{16'h0014, 16'h0018, 16'h0020, 16'h0100, 16'h0FFC, 16'h101C, 16'h1020, 16'h10FC, 16'h1400, 16'h2000, 16'h8000, 16'hFFFC};

    u_host.expect_word(REG_ID, 32'hFFFF_FFFF, 32'h4343_5531, "ID");
    u_host.expect_word(16'h0003, 32'hFFFF_FFFF, 32'h4343_5531, "ID with address bits [1:0] set");
    u_host.expect_word(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after reset");
    u_host.write_word(REG_SCRATCH, 32'hC3A5_5A3C);
    u_host.expect_word(REG_SCRATCH, 32'hFFFF_FFFF, 32'hC3A5_5A3C, "SCRATCH");
    u_host.write_word(16'h0006, 32'h0F1E_2D3C);
    u_host.expect_word(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0F1E_2D3C, "SCRATCH written with address bits [1:0] set");
    u_host.write_word(REG_ID, 32'h0);
    u_host.expect_word(REG_ID, 32'hFFFF_FFFF, 32'h4343_5531, "ID after a write");
    u_host.expect_word(REG_ALARM, 32'hFFFF_FFFF, 32'h0, "ALARM after reset");
    foreach (unmapped[i]) begin
      u_host.write_word(unmapped[i], 32'hFFFF_FFFF);
      u_host.expect_word(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    u_host.expect_word(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0F1E_2D3C, "SCRATCH after unmapped writes");
    for (int n = 0; n < 4; n++) begin
      u_host.expect_word(slice_reg(n, 'h04), 32'hFFFF_FFFF, 0, "ECC_CORR after reset");
      u_host.expect_word(slice_reg(n, 'h08), 32'hFFFF_FFFF, 0, "ECC_UNCORR after reset");
      u_host.expect_word(slice_reg(n, 'h0C), 32'hFFFF_FFFF, 0, "ECC_LAST after reset");
      u_host.expect_word(slice_reg(n, 'h18), 32'hFFFF_FFFF, 0, "slice ALARM after reset");
      u_host.write_word(slice_reg(n, 'h10), 32'h1111_1111 * (n + 1));
      u_host.write_word(slice_reg(n, 'h14), 32'(2 * n));
    end
    for (int n = 0; n < 4; n++) begin
      u_host.expect_word(slice_reg(n, 'h10), 32'hFFFF_FFFF, 32'h1111_1111 * (n + 1), "INJ_MASK");
      u_host.expect_word(slice_reg(n, 'h14), 32'h7, 32'(2 * n), "INJ_CTRL");
      u_host.write_word(slice_reg(n, 'h14), 32'h0);
      u_host.write_word(slice_reg(n, 'h10), 32'h0);
    end

    // CYCLES lies between the request and the acknowledge of the snapshot write
    low = main_count;
    u_host.write_word(REG_SNAPSHOT, 32'h0);
    high = main_count;
    u_host.read_word(REG_CYCLES, value);
    if (value + 8 < low || value > high) scoreboard.fail($sformatf("CYCLES %0d outside the snapshot access, %0d to %0d", value, low, high));

    // each slice counts its own lookups
    snapshot(cycles_start, lookups_start);
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < n + 3; k++) plan(k % 4, OP_PUTS, line_at(n, 150 + k, 2));
    end
    settle();
    snapshot(cycles_end, lookups_end);
    for (int n = 0; n < 4; n++) begin
      if (lookups_end[n] - lookups_start[n] != n + 3) scoreboard.fail($sformatf("slice %0d LOOKUPS rose by %0d over %0d PutS", n, lookups_end[n] - lookups_start[n], n + 3));
    end
    if (cycles_end <= cycles_start) scoreboard.fail("CYCLES did not advance");
    $display("register accesses: %0d, longest %0d clk_reg cycles", u_host.accesses, u_host.longest);
  endtask

  // RESETS
  task automatic test_reset_main();
    logic [31:0] value;
    bit ok;
    u_host.write_word(REG_SCRATCH, 32'h5A5A_0001);

    // main reset in mid-traffic, cutting a register read
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 12; k++) begin
        `ON_CORE(c, pool.push_back(line_at(k % 4, 60 + k % 3, k % 5)))
      end
    end
    set_modes(1, 500);
    pause(500);
    fork
      begin
        u_host.access(1'b0, REG_SCRATCH, '0, value, ok, 200);
        if (!ok) scoreboard.fail("read cut by rst_main_n was dropped");
        else if (value != 32'h5A5A_0001 && value != 32'h0) scoreboard.fail($sformatf("read cut by rst_main_n returns %08h", value));
      end
      begin
        repeat (3) @(posedge clk_reg);
        main_reset(40);
      end
    join
    set_modes(0, 1000);
    settle();

    // a request and a register access in the first cycle after release
    u_host.expect_word(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after main reset");
    pause(400);
    main_reset(6);
    fork
      begin
        plan(0, OP_GETM, line_at(0, 7, 3));
        plan(1, OP_GETS, line_at(1, 7, 3));
        plan(2, OP_GETM, line_at(2, 7, 3));
      end
      begin
        logic [31:0] id;
        u_host.access(1'b0, REG_ID, '0, id, ok, 80);
        if (!ok || id != 32'h4343_5531) scoreboard.fail($sformatf("ID read in the first cycle after main reset returns %08h", id));
      end
    join
    settle(800);
    expect_result(0, 1, "GetM in the first cycle after main reset");
    expect_result(1, 0, "GetS in the first cycle after main reset");

    // a write whose main side is cut, then counters after reset
    fork
      begin
        u_host.access(1'b1, REG_SCRATCH, 32'h0000_BEEF, value, ok, 200);
        if (!ok) scoreboard.fail("write cut by rst_main_n was dropped");
      end
      begin
        repeat (2) @(posedge clk_reg);
        main_reset(10);
      end
    join
    u_host.read_word(REG_SCRATCH, value);
    if (value != 32'h0 && value != 32'h0000_BEEF) scoreboard.fail($sformatf("SCRATCH %08h after a write cut by rst_main_n", value));
    wait_sweep();

    // reads cut at each cycle of their crossing
    reset_read_sweep(slice_reg(1, 'h10), "INJ_MASK of slice 1");
    reset_read_sweep(REG_SCRATCH, "SCRATCH");
    wait_sweep();

    // resets at other points of busy pipelines, each followed by requests and a register access in the first cycle
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 12; k++) begin
          `ON_CORE(c, pool.push_back(line_at(k % 4, 60 + k % 3, k % 5)))
        end
      end
      set_modes(1, 1000);
      pause(150 + 7 * round);
      main_reset(2 + round);
      set_modes(0, 1000);
      clear_pools();
      fork
        begin
          plan(round, OP_GETM, line_at(round, 11, 3));
          plan(round + 1, OP_GETS, line_at(round + 1, 11, 3));
          @(posedge clk_main);
          #1;
          if (core_req_valid[round] !== 1'b1) scoreboard.fail($sformatf("core %0d offers no request in the first cycle after release", round));
        end
        begin
          logic [31:0] word;
          if (round == 1) begin
            u_host.access(1'b1, REG_SCRATCH, 32'h5C5C_0000 + round, word, ok, 80);
            if (!ok) scoreboard.fail("SCRATCH write in the first cycle after a main reset in traffic was not acknowledged");
            u_host.expect_word(REG_SCRATCH, 32'hFFFF_FFFF, 32'h5C5C_0000 + round, "SCRATCH written in the first cycle after a main reset in traffic");
          end else begin
            u_host.access(1'b0, REG_ID, '0, word, ok, 80);
            if (!ok || word != 32'h4343_5531)
              scoreboard.fail($sformatf("ID read in the first cycle after a main reset in traffic returns %08h", word));
          end
        end
      join
      settle(800);
      expect_result(round, 1, "GetM in the first cycle after a main reset in traffic");
      expect_result(round + 1, 0, "GetS in the first cycle after a main reset in traffic");
      wait_sweep();
    end
    random_traffic(600, 400);
    settle();

    // With test_mode high the synchronizers pass rst_main_n straight through, and cfg_ack must still stay low
    // in the reset. The directory macros are disabled in test mode, so no request is sent until a functional
    // reset has swept them again.
    test_mode = 1'b1;
    pause(4);
    for (int delay = 0; delay < 8; delay++) begin
      fork
        begin
          logic [31:0] id;
          u_host.access(1'b0, REG_ID, '0, id, ok, 200);
          if (!ok || id != 32'h4343_5531) scoreboard.fail($sformatf("ID read cut by rst_main_n in test mode returns %08h", id));
        end
        begin
          repeat (delay) @(posedge clk_reg);
          main_reset(40);
        end
      join
      pause(10);
    end
    test_mode = 1'b0;
    pause(4);
    main_reset(6);
    wait_sweep();
    for (int c = 0; c < 4; c++) plan(c, c % 2 == 0 ? OP_GETM : OP_GETS, line_at(c, 9, 4));
    settle();
  endtask

  // A read cut by rst_main_n returns the value from before the reset or the reset value, never the register file's
  // last result. k runs past cfg_ack, about 31 clk_main cycles after cfg_req, and each round writes a value of its
  // own, so a result left from an earlier round also fails.
  task automatic reset_read_sweep(logic [15:0] address, string name);
    for (int k = 0; k <= 40; k++) begin
      logic [31:0] written;
      logic [31:0] value;
      bit ok;

      // value before the reset, then another last result
      written = 32'h5A00_0000 | (32'(k) << 16) | 32'(address);
      u_host.write_word(address, written);
      u_host.expect_word(REG_ID, 32'hFFFF_FFFF, 32'h4343_5531, "ID before a read cut by rst_main_n");

      // read cut k clk_main cycles after cfg_req
      fork
        begin
          u_host.access(1'b0, address, '0, value, ok, 200);
          if (!ok) scoreboard.fail($sformatf("read of %s cut by rst_main_n %0d clk_main cycles after cfg_req was dropped", name, k));
          else if (value != written && value != 32'h0)
            scoreboard.fail($sformatf("read of %s cut by rst_main_n %0d clk_main cycles after cfg_req returns %08h, expected %08h or 0",
                                      name, k, value, written));
        end
        begin
          @(posedge cfg_req);
          repeat (k) @(posedge clk_main);
          main_reset(40);
        end
      join
      u_host.expect_word(address, 32'hFFFF_FFFF, 32'h0, $sformatf("%s after a main reset", name));
    end
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    bit ok;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 12; k++) begin
        `ON_CORE(c, pool.push_back(line_at(k % 4, 60 + k % 3, k % 5)))
      end
    end
    set_modes(1, 400);
    u_host.write_word(REG_SCRATCH, 32'h1234_0001);

    // a write cut by rst_reg_n is done at most once and never acknowledged
    fork
      begin
        u_host.access(1'b1, REG_SCRATCH, 32'h1234_0002, value, ok);
        if (ok) scoreboard.fail("write cut by rst_reg_n was acknowledged");
      end
      begin
        repeat (4) @(posedge clk_reg);
        reg_reset(5);
      end
    join
    u_host.access(1'b0, REG_ID, '0, value, ok);
    if (!ok || value != 32'h4343_5531) scoreboard.fail($sformatf("ID read in the first cycle after rst_reg_n returns %08h", value));
    u_host.read_word(REG_SCRATCH, value);
    if (value != 32'h1234_0001 && value != 32'h1234_0002) scoreboard.fail($sformatf("SCRATCH %08h after a cut write", value));

    // reset while idle, then an access in the first cycle after release
    reg_reset(3);
    u_host.access(1'b1, REG_SCRATCH, 32'h1234_0003, value, ok);
    if (!ok) scoreboard.fail("write in the first cycle after rst_reg_n did not complete");
    u_host.expect_word(REG_SCRATCH, 32'hFFFF_FFFF, 32'h1234_0003, "SCRATCH after rst_reg_n");
    pause(300);
    set_modes(0, 1000);
    clear_pools();
    settle();
  endtask

  // DIRECTORY ECC THROUGH THE REGISTER PORT
  task automatic inject(int slice, int way, logic [31:0] mask);
    u_host.write_word(slice_reg(slice, 'h10), mask);
    u_host.write_word(slice_reg(slice, 'h14), {29'd0, 2'(way), 1'b1});
  endtask

  task automatic injected(int slice, output bit done);
    logic [31:0] value;
    u_host.read_word(slice_reg(slice, 'h14), value);
    done = !value[0];
  endtask

  // The bench cannot choose a way, so it arms one way at a time and fills an empty set until the armed write lands
  task automatic inject_on_fill(int slice, int core, logic [1:0] op, int first_set, logic [31:0] mask, output logic [26:0] line);
    bit done;
    line = '0;
    for (int way = 0; way < 4; way++) begin
      inject(slice, way, mask);
      line = line_at(slice, first_set + way, 0);
      plan(core, op, line);
      settle();
      injected(slice, done);
      if (done) return;
      u_host.write_word(slice_reg(slice, 'h14), 32'h0);
    end
    scoreboard.fail("no armed injection landed on a fill of an empty set");
  endtask

  task automatic check_last_error(int slice, int set, int way, bit double, string what);
    logic [31:0] value;
    u_host.read_word(slice_reg(slice, 'h0C), value);
    if (value[31] != 1'b1 || value[16] != double || (way >= 0 && value[9:8] != 2'(way)) || value[7:0] != 8'(set) || value[15:10] == 6'd0)
      scoreboard.fail($sformatf("%s: ECC_LAST %08h, expected set %0d way %0d double %0b", what, value, set, way, double));
  endtask

  task automatic test_ecc();
    logic [26:0] line;
    int set;
    int hit;
    bit done;

    for (int slice = 0; slice < 4; slice++) begin
      // a single error in each way, corrected by a lookup that changes another way
      for (int way = 0; way < 4; way++) begin
        set = 120 + way;
        hit = -1;
        inject(slice, way, 32'h1 << ((8 + 5 * slice + 7 * way) % 32));
        if (way == 3) u_host.expect_word(slice_reg(slice, 'h14), 32'h7, 32'h7, "INJ_CTRL armed");
        for (int k = 0; k < 4; k++) begin
          plan(0, OP_GETS, line_at(slice, set, k));
          settle();
          if (hit < 0) begin
            injected(slice, done);
            if (done) hit = k;
          end
        end
        if (hit < 0) scoreboard.fail($sformatf("injection into way %0d of slice %0d never landed while the set filled", way, slice));
        plan(1, OP_GETS, line_at(slice, set, (hit + 1) % 4));
        settle();
        u_host.expect_word(slice_reg(slice, 'h04), 32'hFFFF_FFFF, way + 1, "ECC_CORR after one more upset");
        check_last_error(slice, set, way, 1'b0, "single error");
        for (int k = 0; k < 4; k++) plan(3, OP_GETM, line_at(slice, set, k));
        settle();
      end
      u_host.expect_word(slice_reg(slice, 'h04), 32'hFFFF_FFFF, 4, "ECC_CORR after the corrected ways are read again");

      // correction of a way that the previous lookup changed
      inject_on_fill(slice, 0, OP_GETS, 124, 32'h1 << (16 + 3 * slice), line);
      plan(1, OP_GETM, line);
      pause(1);
      plan(2, OP_GETS, line + 27'h400);
      settle();
      plan(2, OP_GETS, line);
      settle();
      u_host.expect_word(slice_reg(slice, 'h04), 32'hFFFF_FFFF, 5, "ECC_CORR after the bypassed correction");
    end

    // double error in the requested line's way raises the alarm
    alarm_known = 1'b0;
    inject_on_fill(1, 0, OP_GETS, 128, 32'h0000_0003, line);
    set = line[9:2];
    scoreboard.allow_errors(line);
    plan(1, OP_GETS, line);
    settle();
    expect_result(1, 4, "GetS on a poisoned way");
    plan(1, OP_GETM, line + 27'h400);
    settle();
    expect_result(1, 4, "GetM missing a poisoned set");
    plan(0, OP_PUTS, line);
    settle();
    expect_result(0, 3, "PutS in a poisoned set");
    u_host.expect_word(slice_reg(1, 'h08), 32'hFFFF_FFFF, 1, "ECC_UNCORR after one double error");
    check_last_error(1, set, -1, 1'b1, "double error");
    u_host.expect_word(slice_reg(1, 'h18), 32'h1, 1, "slice ALARM after a double error");
    u_host.expect_word(REG_ALARM, 32'hF, 32'h2, "ALARM after a double error in slice 1");
    if (!cfg_alarm) scoreboard.fail("cfg_alarm low after a double error");

    // cfg_alarm is low in a register-port reset and returns after it
    reg_reset(4);
    repeat (6) @(posedge clk_reg);
    if (!cfg_alarm) scoreboard.fail("cfg_alarm low after rst_reg_n while slice 1 alarm is set");

    u_host.write_word(slice_reg(1, 'h18), 32'h1);
    repeat (6) @(posedge clk_reg);
    alarm_expected = 1'b0;
    alarm_known = 1'b1;
    u_host.expect_word(REG_ALARM, 32'hF, 32'h0, "ALARM after clearing");

    // PutM into a poisoned set
    inject_on_fill(3, 2, OP_GETM, 132, 32'h0000_0810, line);
    alarm_known = 1'b0;
    scoreboard.allow_errors(line);
    plan(2, OP_PUTM, line);
    settle();
    expect_result(2, 4, "PutM into a poisoned set");
    plan(3, OP_GETS, line);
    settle();
    expect_result(3, 4, "GetS after the PutM error");
    u_host.expect_word(REG_ALARM, 32'hF, 32'h8, "ALARM after a double error in slice 3");
    if (!cfg_alarm) scoreboard.fail("cfg_alarm low after the double error in slice 3");

    // double error in a victim way
    set = 136;
    hit = -1;
    scoreboard.allow_errors(line_at(0, set, 0));
    inject(0, 2, 32'h8000_0001);
    for (int k = 0; k < 4; k++) begin
      plan(0, OP_GETS, line_at(0, set, k));
      settle();
      if (hit < 0) begin
        injected(0, done);
        if (done) hit = k;
      end
    end
    if (hit < 0) scoreboard.fail("injection into way 2 never landed while the set filled");
    plan(1, OP_GETS, line_at(0, set, 4));
    settle();
    expect_result(1, 4, "miss in a set whose victim way is poisoned");
    if (hit > 0) begin
      plan(2, OP_GETS, line_at(0, set, 0));
      settle();
      expect_result(2, 0, "hit in a good way of a poisoned set");
    end
    u_host.expect_word(slice_reg(0, 'h08), 32'hFFFF_FFFF, 1, "ECC_UNCORR in slice 0");
    check_last_error(0, set, 2, 1'b1, "double error in the victim way");
    u_host.expect_word(REG_ALARM, 32'hF, 32'h9, "ALARM with slices 0 and 3 set");
    u_host.write_word(slice_reg(3, 'h18), 32'h1);
    u_host.expect_word(REG_ALARM, 32'hF, 32'h1, "ALARM after clearing slice 3");
    if (!cfg_alarm) scoreboard.fail("cfg_alarm low while slice 0 alarm is set");
    u_host.write_word(slice_reg(0, 'h18), 32'h1);
    repeat (6) @(posedge clk_reg);
    alarm_expected = 1'b0;
    alarm_known = 1'b1;
    u_host.expect_word(REG_ALARM, 32'hF, 32'h0, "ALARM after clearing every slice");
    unmapped_sweep();
    correction_sweep();
  endtask

  // A single error in every codeword bit of every way, on all slices at once. Each set is filled by four cores in
  // S, so a bit left wrong by the correction loses the line, a sharer or the state, and the GetMs that follow
  // then fail at the reference model or hang on a transient state.
  task automatic correction_sweep();
    logic [31:0] corrected [4];
    for (int n = 0; n < 4; n++) u_host.read_word(slice_reg(n, 'h04), corrected[n]);
    for (int position = 0; position < 32; position++) begin
      for (int n = 0; n < 4; n++) u_host.write_word(slice_reg(n, 'h10), 32'h1 << position);
      for (int way = 0; way < 4; way++) begin
        int set;
        set = (140 + 4 * position + way) % 256;
        for (int n = 0; n < 4; n++) u_host.write_word(slice_reg(n, 'h14), {29'd0, 2'(way), 1'b1});
        for (int n = 0; n < 4; n++) begin
          for (int k = 0; k < 4; k++) plan(k, OP_GETS, line_at(n, set, 40 + k));
        end
        settle();
        for (int n = 0; n < 4; n++) begin
          for (int k = 0; k < 4; k++) plan((k + 1) % 4, OP_GETM, line_at(n, set, 40 + k));
        end
        settle();
        if (scoreboard.errors != 0) begin
          $display("correction sweep stops at codeword bit %0d, way %0d (set %0d)", position, way, set);
          return;
        end
      end
    end
    for (int n = 0; n < 4; n++) u_host.expect_word(slice_reg(n, 'h04), 32'hFFFF_FFFF, corrected[n] + 128, "ECC_CORR after an upset in every bit and way");
    for (int n = 0; n < 4; n++) u_host.write_word(slice_reg(n, 'h10), 32'h0);
  endtask

  // Unmapped addresses read 0 while the registers they could alias hold nonzero values
  task automatic unmapped_sweep();
    logic [15:0] aliases [$] = '{16'h0014, 16'h001C, 16'h010C, 16'h0204, 16'h0404, 16'h0804, 16'h080C, 16'h300C, 16'h500C, 16'h900C, 16'h140C, 16'h180C};
    logic [31:0] cycles;
    logic [31:0] lookups [4];
    u_host.write_word(REG_SCRATCH, 32'hA5A5_0F0F);
    snapshot(cycles, lookups);
    for (int n = 0; n < 4; n++) begin
      u_host.write_word(slice_reg(n, 'h10), 32'hFFFF_FFFF);
      u_host.write_word(slice_reg(n, 'h14), 32'h6);
      aliases.push_back(slice_reg(n, 'h2C));
      aliases.push_back(slice_reg(n, 'h4C));
      aliases.push_back(slice_reg(n, 'h8C));
      aliases.push_back(slice_reg(n, 'h90));
    end
    foreach (aliases[i]) u_host.expect_word(aliases[i], 32'hFFFF_FFFF, 0, "unmapped address while the registers are set");
    for (int n = 0; n < 4; n++) begin
      u_host.write_word(slice_reg(n, 'h14), 32'h0);
      u_host.write_word(slice_reg(n, 'h10), 32'h0);
    end
  endtask

  // RUN
  initial begin
    scoreboard = new;
    #1;
    rst_main_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (8) @(posedge clk_main);
    #(period_ns * 0.3);
    started = 1'b1;
    rst_main_n = 1'b1;
    #(reg_period_ns * 0.7);
    rst_reg_n = 1'b1;
    if (test == "reset_main") begin
      plan(3, OP_GETM, line_at(3, 3, 3));
    end
    wait_sweep();

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "contended": test_contended();
      "reset_main": test_reset_main();
      "reset_reg": test_reset_reg();
      "ecc": test_ecc();
      "regs": test_regs();
      "random": test_random();
      "review": test_review();
      "buffers": test_buffers();
      "stream": test_stream();
      "putm_queue": test_putm_queue();
      "stalls": begin
        test_table_full();
        test_rsp_hold();
      end
      default: scoreboard.fail($sformatf("unknown test %s", test));
    endcase
    settle();

    $display("requests %0d, grants %0d, acknowledges %0d, recalls %0d, L2 writes %0d, register accesses %0d",
             scoreboard.requests, scoreboard.grants, scoreboard.acks, scoreboard.recalls, scoreboard.l2_writes, u_host.accesses);
`ifdef CCU_PROBES
    $display("issue order: %0d headers and %0d bursts checked at the slices", headers_checked, bursts_checked);
    $display("- one-burst rule: decided %0d readies, %0d new requests refused and %0d taken, at most %0d PutMs in a data queue",
             rule_cycles, rule_refusals, rule_passes, most_putms);
    if (scoreboard.requests != 0 && headers_checked == 0) scoreboard.fail("no header was seen at the slice ports, so the issue order went unchecked");
`endif
    if (scoreboard.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 300000);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule

// Counts every slice cycle in the first class that applies, from the signals named in Slice micro-architecture
`ifdef CCU_PROBES
module ccu_slice_observer (
  input logic       clk,
  input logic       started,
  input logic       after_start,
  input logic       candidate,
  input logic       burst_waits,
  input logic       header_waits,
  input logic       swept
);

  longint unsigned count [7];

  initial begin
    foreach (count[i]) count[i] = 0;
  end

  always @(posedge clk) begin
    if (started) count[0]++;
    else if (after_start) count[1]++;
    else if (candidate) count[2]++;
    else if (burst_waits) count[3]++;
    else if (header_waits) count[4]++;
    else if (swept) count[5]++;
    else count[6]++;
  end

endmodule

bind ccu_slice ccu_slice_observer u_observer (
  .clk          (clk_main),
  .started      (u_lookup.start),
  .after_start  (u_lookup.r_valid),
  .candidate    (u_lookup.cand_ok),
  .burst_waits  (u_table.burst_head && u_table.burst_found && !u_table.burst_grant),
  .header_waits ((req_valid && !req_ready) || u_table.h_valid || (u_table.valid & ~u_table.done & ~u_table.inflight) != 8'd0),
  .swept        (u_lookup.sweep_done)
);
`endif

