`timescale 1ns/1ps

module ccu_top_reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int REG_RESET_EXTRA = 4;     // clk_reg cycles that rst_reg_n stays low after rst_main_n
  localparam int SWEEP_LIMIT = 400;       // clk_main cycles allowed for the 256-cycle directory sweep
  localparam int AFTER_SWEEP = 64;

  // CLOCKS AND RESETS
  logic clk_main = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_main_n;
  logic rst_reg_n;
  logic ready_level = 1'b1;

  always #3.75 clk_main = ~clk_main;

  // clk_reg starts 4.3 ns late, so its edges never meet clk_main's
  initial begin
    #4.3;
    forever #15 clk_reg = ~clk_reg;
  end

  // TOP PORTS
  // Every input starts unknown. The bench makes known only what the interface requires of a sender.
  logic [3:0]   core_req_valid;
  wire  [3:0]   core_req_ready;
  logic [1:0]   core_req_op [4];
  logic [3:0]   core_req_id [4];
  logic [26:0]  core_req_addr [4];
  logic [63:0]  core_req_data [4];
  logic [3:0]   core_req_last;
  wire  [3:0]   core_rsp_valid;
  logic [3:0]   core_rsp_ready;
  wire  [3:0]   core_rsp_modified;
  wire  [3:0]   core_rsp_id [4];
  wire  [63:0]  core_rsp_data [4];
  wire  [3:0]   core_rsp_last;
  wire  [3:0]   core_rsp_ack_valid;
  logic [3:0]   core_rsp_ack_ready;
  wire  [1:0]   core_rsp_ack_kind [4];
  wire  [3:0]   core_rsp_ack_id [4];
  wire  [3:0]   core_rcl_valid;
  logic [3:0]   core_rcl_ready;
  wire  [1:0]   core_rcl_kind [4];
  wire  [26:0]  core_rcl_addr [4];
  wire  [4:0]   core_rcl_tag [4];
  logic [3:0]   core_rpl_valid;
  wire  [3:0]   core_rpl_ready;
  logic [1:0]   core_rpl_kind [4];
  logic [4:0]   core_rpl_tag [4];
  logic [63:0]  core_rpl_data [4];
  logic [3:0]   core_rpl_last;
  wire  [3:0]   bank_req_valid;
  logic [3:0]   bank_req_ready;
  wire  [3:0]   bank_req_write;
  wire  [24:0]  bank_req_addr [4];
  wire  [63:0]  bank_req_data [4];
  wire  [3:0]   bank_req_last;
  logic [3:0]   bank_rsp_valid;
  wire  [3:0]   bank_rsp_ready;
  logic [3:0]   bank_rsp_write;
  logic [63:0]  bank_rsp_data [4];
  logic [3:0]   bank_rsp_last;
  logic         cfg_req;
  wire          cfg_ack;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  wire  [31:0]  cfg_rdata;
  wire          cfg_alarm;
  logic         scan_en;
  logic         test_mode;
  logic [20:0]  scan_in;
  wire  [20:0]  scan_out;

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
    .core0_rsp_ack_valid (core_rsp_ack_valid[0]),
    .core0_rsp_ack_ready (core_rsp_ack_ready[0]),
    .core0_rsp_ack_kind  (core_rsp_ack_kind[0]),
    .core0_rsp_ack_id    (core_rsp_ack_id[0]),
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
    .core1_rsp_ack_valid (core_rsp_ack_valid[1]),
    .core1_rsp_ack_ready (core_rsp_ack_ready[1]),
    .core1_rsp_ack_kind  (core_rsp_ack_kind[1]),
    .core1_rsp_ack_id    (core_rsp_ack_id[1]),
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
    .core2_rsp_ack_valid (core_rsp_ack_valid[2]),
    .core2_rsp_ack_ready (core_rsp_ack_ready[2]),
    .core2_rsp_ack_kind  (core_rsp_ack_kind[2]),
    .core2_rsp_ack_id    (core_rsp_ack_id[2]),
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
    .core3_rsp_ack_valid (core_rsp_ack_valid[3]),
    .core3_rsp_ack_ready (core_rsp_ack_ready[3]),
    .core3_rsp_ack_kind  (core_rsp_ack_kind[3]),
    .core3_rsp_ack_id    (core_rsp_ack_id[3]),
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

  // CONTROL OUTPUTS
  localparam int CONTROLS = 30;
  wire control [CONTROLS];
  string name [CONTROLS];

  for (genvar n = 0; n < 4; n++) begin : g_port
    assign control[5 * n] = core_req_ready[n];
    assign control[5 * n + 1] = core_rsp_valid[n];
    assign control[5 * n + 2] = core_rsp_ack_valid[n];
    assign control[5 * n + 3] = core_rcl_valid[n];
    assign control[5 * n + 4] = core_rpl_ready[n];
    assign control[20 + 2 * n] = bank_req_valid[n];
    assign control[21 + 2 * n] = bank_rsp_ready[n];
  end
  assign control[28] = cfg_ack;
  assign control[29] = cfg_alarm;

  initial begin
    for (int n = 0; n < 4; n++) begin
      name[5 * n] = $sformatf("core%0d_req_ready", n);
      name[5 * n + 1] = $sformatf("core%0d_rsp_valid", n);
      name[5 * n + 2] = $sformatf("core%0d_rsp_ack_valid", n);
      name[5 * n + 3] = $sformatf("core%0d_rcl_valid", n);
      name[5 * n + 4] = $sformatf("core%0d_rpl_ready", n);
      name[20 + 2 * n] = $sformatf("l2b%0d_req_valid", n);
      name[21 + 2 * n] = $sformatf("l2b%0d_rsp_ready", n);
    end
    name[28] = "cfg_ack";
    name[29] = "cfg_alarm";
  end

  // CHECK ON EVERY EDGE
  int unknown_edges [CONTROLS];
  real first_unknown [CONTROLS];
  string first_phase [CONTROLS];
  int edges = 0;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_edges[i] = 0;
    end
  end

  always @(clk_main or clk_reg) begin
    edges++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        if (unknown_edges[i] == 0) begin
          first_unknown[i] = $realtime;
          first_phase[i] = rst_main_n !== 1'b1 ? "in reset"
            : rst_reg_n !== 1'b1 ? "with rst_reg_n alone asserted"
            : "after release";
        end
        unknown_edges[i]++;
      end
    end
  end

  // STIMULUS
  wire swept = dut.u_slice0.req_ready === 1'b1 && dut.u_slice1.req_ready === 1'b1 && dut.u_slice2.req_ready === 1'b1
    && dut.u_slice3.req_ready === 1'b1;
  int sweep_cycles;
  int failures;

  always @(posedge clk_main) begin
    if (rst_main_n === 1'b1 && !swept) begin
      sweep_cycles++;
    end
  end

  initial begin
    void'($value$plusargs("ready=%d", ready_level));

    // The resets go from unknown to low, so the registers reset before the first edge.
    #1;
    rst_main_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (2) @(negedge clk_main);

    core_req_valid = 4'd0;
    core_rpl_valid = 4'd0;
    core_rsp_ready = {4{ready_level}};
    core_rsp_ack_ready = {4{ready_level}};
    core_rcl_ready = {4{ready_level}};
    bank_req_ready = {4{ready_level}};
    bank_rsp_valid = 4'd0;
    cfg_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_main);

    // The main domain leaves reset first, so cfg_ack is also watched while only the register port is in reset.
    sweep_cycles = 0;
    rst_main_n = 1'b1;
    repeat (REG_RESET_EXTRA) @(negedge clk_reg);
    rst_reg_n = 1'b1;

    while (!swept && sweep_cycles < SWEEP_LIMIT) begin
      @(negedge clk_main);
    end
    repeat (AFTER_SWEEP) @(negedge clk_main);

    // REPORT
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_edges[i] > 0) begin
        failures++;
        $display("X %s unknown on %0d of %0d edges, first at %0.2f ns %s", name[i], unknown_edges[i], edges,
                 first_unknown[i], first_phase[i]);
      end
    end
    if (!swept) begin
      failures++;
      $display("SWEEP the slices did not finish within %0d cycles of the release", SWEEP_LIMIT);
    end else begin
      $display("SWEEP every slice raised req_ready %0d cycles after the release of rst_main_n", sweep_cycles);
    end
    $display("RESET X %s: %0d control outputs checked on %0d edges, ready inputs at %0d", failures ? "FAIL" : "PASS",
             CONTROLS, edges, ready_level);
    $finish;
  end

endmodule
