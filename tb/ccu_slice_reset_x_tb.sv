`timescale 1ns/1ps

module ccu_slice_reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SWEEP_LIMIT = 400;       // cycles allowed for the 256-cycle directory sweep
  localparam int AFTER_SWEEP = 64;

  // CLOCK AND RESET
  logic clk_main = 1'b0;
  logic rst_main_n;
  logic ready_level = 1'b1;

  always #3.75 clk_main = ~clk_main;

  // SLICE PORTS
  // Every input starts unknown. The bench makes known only what the interface requires of a sender.
  logic        req_valid;
  wire         req_ready;
  logic [1:0]  req_core;
  logic [1:0]  req_op;
  logic [3:0]  req_id;
  logic [24:0] req_addr;
  logic        wdat_valid;
  wire         wdat_ready;
  logic [1:0]  wdat_core;
  logic [3:0]  wdat_id;
  logic [63:0] wdat_data;
  logic        wdat_last;
  logic        rpl_valid;
  wire         rpl_ready;
  logic [1:0]  rpl_core;
  logic [1:0]  rpl_kind;
  logic [2:0]  rpl_tag;
  logic [63:0] rpl_data;
  logic        rpl_last;
  wire         rsp_valid;
  logic        rsp_ready;
  wire [1:0]   rsp_core;
  wire         rsp_modified;
  wire [3:0]   rsp_id;
  wire [63:0]  rsp_data;
  wire         rsp_last;
  wire         rsp_ack_valid;
  logic        rsp_ack_ready;
  wire [1:0]   rsp_ack_core;
  wire [1:0]   rsp_ack_kind;
  wire [3:0]   rsp_ack_id;
  wire         rcl_valid;
  logic        rcl_ready;
  wire [1:0]   rcl_core;
  wire [1:0]   rcl_kind;
  wire [24:0]  rcl_addr;
  wire [2:0]   rcl_tag;
  wire         l2_req_valid;
  logic        l2_req_ready;
  wire         l2_req_write;
  wire [24:0]  l2_req_addr;
  wire [63:0]  l2_req_data;
  wire         l2_req_last;
  logic        l2_rsp_valid;
  wire         l2_rsp_ready;
  logic        l2_rsp_write;
  logic [63:0] l2_rsp_data;
  logic        l2_rsp_last;
  logic        csr_valid;
  logic        csr_write;
  logic [7:0]  csr_addr;
  logic [31:0] csr_wdata;
  wire         csr_done;
  wire [31:0]  csr_rdata;
  logic        csr_snapshot;
  wire         csr_alarm;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  wire [3:0]   scan_out;

  ccu_slice dut (
    .clk_main      (clk_main),
    .rst_main_n    (rst_main_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_core      (req_core),
    .req_op        (req_op),
    .req_id        (req_id),
    .req_addr      (req_addr),
    .wdat_valid    (wdat_valid),
    .wdat_ready    (wdat_ready),
    .wdat_core     (wdat_core),
    .wdat_id       (wdat_id),
    .wdat_data     (wdat_data),
    .wdat_last     (wdat_last),
    .rpl_valid     (rpl_valid),
    .rpl_ready     (rpl_ready),
    .rpl_core      (rpl_core),
    .rpl_kind      (rpl_kind),
    .rpl_tag       (rpl_tag),
    .rpl_data      (rpl_data),
    .rpl_last      (rpl_last),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_core      (rsp_core),
    .rsp_modified  (rsp_modified),
    .rsp_id        (rsp_id),
    .rsp_data      (rsp_data),
    .rsp_last      (rsp_last),
    .rsp_ack_valid (rsp_ack_valid),
    .rsp_ack_ready (rsp_ack_ready),
    .rsp_ack_core  (rsp_ack_core),
    .rsp_ack_kind  (rsp_ack_kind),
    .rsp_ack_id    (rsp_ack_id),
    .rcl_valid     (rcl_valid),
    .rcl_ready     (rcl_ready),
    .rcl_core      (rcl_core),
    .rcl_kind      (rcl_kind),
    .rcl_addr      (rcl_addr),
    .rcl_tag       (rcl_tag),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_write  (l2_req_write),
    .l2_req_addr   (l2_req_addr),
    .l2_req_data   (l2_req_data),
    .l2_req_last   (l2_req_last),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_ready  (l2_rsp_ready),
    .l2_rsp_write  (l2_rsp_write),
    .l2_rsp_data   (l2_rsp_data),
    .l2_rsp_last   (l2_rsp_last),
    .csr_valid     (csr_valid),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_done      (csr_done),
    .csr_rdata     (csr_rdata),
    .csr_snapshot  (csr_snapshot),
    .csr_alarm     (csr_alarm),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 10;
  wire control [CONTROLS];
  string name [CONTROLS];

  assign control[0] = req_ready;
  assign control[1] = rpl_ready;
  assign control[2] = rsp_valid;
  assign control[3] = rsp_ack_valid;
  assign control[4] = rcl_valid;
  assign control[5] = l2_req_valid;
  assign control[6] = l2_rsp_ready;
  assign control[7] = csr_done;
  assign control[8] = csr_alarm;
  assign control[9] = wdat_ready;

  initial begin
    name[0] = "req_ready";
    name[1] = "rpl_ready";
    name[2] = "rsp_valid";
    name[3] = "rsp_ack_valid";
    name[4] = "rcl_valid";
    name[5] = "l2_req_valid";
    name[6] = "l2_rsp_ready";
    name[7] = "csr_done";
    name[8] = "csr_alarm";
    name[9] = "wdat_ready";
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

  always @(clk_main) begin
    edges++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        if (unknown_edges[i] == 0) begin
          first_unknown[i] = $realtime;
          first_phase[i] = rst_main_n === 1'b1 ? "after release" : "in reset";
        end
        unknown_edges[i]++;
      end
    end
  end

  // STIMULUS
  int sweep_cycles;
  int failures;

  initial begin
    void'($value$plusargs("ready=%d", ready_level));

    // The reset goes from unknown to low, so the registers reset before the first edge.
    #1 rst_main_n = 1'b0;
    repeat (2) @(negedge clk_main);

    req_valid = 1'b0;
    wdat_valid = 1'b0;
    rpl_valid = 1'b0;
    l2_rsp_valid = 1'b0;
    csr_valid = 1'b0;
    csr_snapshot = 1'b0;
    rsp_ready = ready_level;
    rsp_ack_ready = ready_level;
    rcl_ready = ready_level;
    l2_req_ready = ready_level;
    scan_en = 1'b0;
    test_mode = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_main);

    rst_main_n = 1'b1;
    sweep_cycles = 0;
    while (req_ready !== 1'b1 && sweep_cycles < SWEEP_LIMIT) begin
      @(negedge clk_main);
      sweep_cycles++;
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
    if (req_ready !== 1'b1) begin
      failures++;
      $display("SWEEP req_ready did not rise within %0d cycles of the release", SWEEP_LIMIT);
    end else begin
      $display("SWEEP req_ready rose %0d cycles after the release", sweep_cycles);
    end
    $display("RESET X %s: %0d control outputs checked on %0d edges, ready inputs at %0d", failures ? "FAIL" : "PASS",
             CONTROLS, edges, ready_level);
    $finish;
  end

endmodule
