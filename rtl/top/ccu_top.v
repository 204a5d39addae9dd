// Poplar-CCU top level with its four directory slices.
module ccu_top (
  input  wire        clk_main,
  input  wire        rst_main_n,
  input  wire        clk_reg,
  input  wire        rst_reg_n,

  // CORE 0
  input  wire        core0_req_valid,
  output wire        core0_req_ready,
  input  wire [1:0]  core0_req_op,
  input  wire [3:0]  core0_req_id,
  input  wire [26:0] core0_req_addr,
  input  wire [63:0] core0_req_data,
  input  wire        core0_req_last,
  output wire        core0_rsp_valid,
  input  wire        core0_rsp_ready,
  output wire        core0_rsp_modified,
  output wire [3:0]  core0_rsp_id,
  output wire [63:0] core0_rsp_data,
  output wire        core0_rsp_last,
  output wire        core0_rsp_ack_valid,
  input  wire        core0_rsp_ack_ready,
  output wire [1:0]  core0_rsp_ack_kind,
  output wire [3:0]  core0_rsp_ack_id,
  output wire        core0_rcl_valid,
  input  wire        core0_rcl_ready,
  output wire [1:0]  core0_rcl_kind,
  output wire [26:0] core0_rcl_addr,
  output wire [4:0]  core0_rcl_tag,
  input  wire        core0_rpl_valid,
  output wire        core0_rpl_ready,
  input  wire [1:0]  core0_rpl_kind,
  input  wire [4:0]  core0_rpl_tag,
  input  wire [63:0] core0_rpl_data,
  input  wire        core0_rpl_last,

  // CORE 1
  input  wire        core1_req_valid,
  output wire        core1_req_ready,
  input  wire [1:0]  core1_req_op,
  input  wire [3:0]  core1_req_id,
  input  wire [26:0] core1_req_addr,
  input  wire [63:0] core1_req_data,
  input  wire        core1_req_last,
  output wire        core1_rsp_valid,
  input  wire        core1_rsp_ready,
  output wire        core1_rsp_modified,
  output wire [3:0]  core1_rsp_id,
  output wire [63:0] core1_rsp_data,
  output wire        core1_rsp_last,
  output wire        core1_rsp_ack_valid,
  input  wire        core1_rsp_ack_ready,
  output wire [1:0]  core1_rsp_ack_kind,
  output wire [3:0]  core1_rsp_ack_id,
  output wire        core1_rcl_valid,
  input  wire        core1_rcl_ready,
  output wire [1:0]  core1_rcl_kind,
  output wire [26:0] core1_rcl_addr,
  output wire [4:0]  core1_rcl_tag,
  input  wire        core1_rpl_valid,
  output wire        core1_rpl_ready,
  input  wire [1:0]  core1_rpl_kind,
  input  wire [4:0]  core1_rpl_tag,
  input  wire [63:0] core1_rpl_data,
  input  wire        core1_rpl_last,

  // CORE 2
  input  wire        core2_req_valid,
  output wire        core2_req_ready,
  input  wire [1:0]  core2_req_op,
  input  wire [3:0]  core2_req_id,
  input  wire [26:0] core2_req_addr,
  input  wire [63:0] core2_req_data,
  input  wire        core2_req_last,
  output wire        core2_rsp_valid,
  input  wire        core2_rsp_ready,
  output wire        core2_rsp_modified,
  output wire [3:0]  core2_rsp_id,
  output wire [63:0] core2_rsp_data,
  output wire        core2_rsp_last,
  output wire        core2_rsp_ack_valid,
  input  wire        core2_rsp_ack_ready,
  output wire [1:0]  core2_rsp_ack_kind,
  output wire [3:0]  core2_rsp_ack_id,
  output wire        core2_rcl_valid,
  input  wire        core2_rcl_ready,
  output wire [1:0]  core2_rcl_kind,
  output wire [26:0] core2_rcl_addr,
  output wire [4:0]  core2_rcl_tag,
  input  wire        core2_rpl_valid,
  output wire        core2_rpl_ready,
  input  wire [1:0]  core2_rpl_kind,
  input  wire [4:0]  core2_rpl_tag,
  input  wire [63:0] core2_rpl_data,
  input  wire        core2_rpl_last,

  // CORE 3
  input  wire        core3_req_valid,
  output wire        core3_req_ready,
  input  wire [1:0]  core3_req_op,
  input  wire [3:0]  core3_req_id,
  input  wire [26:0] core3_req_addr,
  input  wire [63:0] core3_req_data,
  input  wire        core3_req_last,
  output wire        core3_rsp_valid,
  input  wire        core3_rsp_ready,
  output wire        core3_rsp_modified,
  output wire [3:0]  core3_rsp_id,
  output wire [63:0] core3_rsp_data,
  output wire        core3_rsp_last,
  output wire        core3_rsp_ack_valid,
  input  wire        core3_rsp_ack_ready,
  output wire [1:0]  core3_rsp_ack_kind,
  output wire [3:0]  core3_rsp_ack_id,
  output wire        core3_rcl_valid,
  input  wire        core3_rcl_ready,
  output wire [1:0]  core3_rcl_kind,
  output wire [26:0] core3_rcl_addr,
  output wire [4:0]  core3_rcl_tag,
  input  wire        core3_rpl_valid,
  output wire        core3_rpl_ready,
  input  wire [1:0]  core3_rpl_kind,
  input  wire [4:0]  core3_rpl_tag,
  input  wire [63:0] core3_rpl_data,
  input  wire        core3_rpl_last,

  // L2 BANK 0
  output wire        l2b0_req_valid,
  input  wire        l2b0_req_ready,
  output wire        l2b0_req_write,
  output wire [24:0] l2b0_req_addr,
  output wire [63:0] l2b0_req_data,
  output wire        l2b0_req_last,
  input  wire        l2b0_rsp_valid,
  output wire        l2b0_rsp_ready,
  input  wire        l2b0_rsp_write,
  input  wire [63:0] l2b0_rsp_data,
  input  wire        l2b0_rsp_last,

  // L2 BANK 1
  output wire        l2b1_req_valid,
  input  wire        l2b1_req_ready,
  output wire        l2b1_req_write,
  output wire [24:0] l2b1_req_addr,
  output wire [63:0] l2b1_req_data,
  output wire        l2b1_req_last,
  input  wire        l2b1_rsp_valid,
  output wire        l2b1_rsp_ready,
  input  wire        l2b1_rsp_write,
  input  wire [63:0] l2b1_rsp_data,
  input  wire        l2b1_rsp_last,

  // L2 BANK 2
  output wire        l2b2_req_valid,
  input  wire        l2b2_req_ready,
  output wire        l2b2_req_write,
  output wire [24:0] l2b2_req_addr,
  output wire [63:0] l2b2_req_data,
  output wire        l2b2_req_last,
  input  wire        l2b2_rsp_valid,
  output wire        l2b2_rsp_ready,
  input  wire        l2b2_rsp_write,
  input  wire [63:0] l2b2_rsp_data,
  input  wire        l2b2_rsp_last,

  // L2 BANK 3
  output wire        l2b3_req_valid,
  input  wire        l2b3_req_ready,
  output wire        l2b3_req_write,
  output wire [24:0] l2b3_req_addr,
  output wire [63:0] l2b3_req_data,
  output wire        l2b3_req_last,
  input  wire        l2b3_rsp_valid,
  output wire        l2b3_rsp_ready,
  input  wire        l2b3_rsp_write,
  input  wire [63:0] l2b3_rsp_data,
  input  wire        l2b3_rsp_last,

  // REGISTER PORT
  input  wire        cfg_req,
  output wire        cfg_ack,
  input  wire        cfg_write,
  input  wire [15:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire [31:0] cfg_rdata,
  output wire        cfg_alarm,

  // TEST
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [20:0] scan_in,
  output wire [20:0] scan_out
);

  // RESETS
  wire rst_main_sync_n;
  wire rst_reg_sync_n;
  wire rst_main_in_reg_n;
  wire rst_reg_in_main_n;

  ccu_reset_sync u_main_reset (
    .clk       (clk_main),
    .rst_in_n  (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (rst_main_sync_n)
  );

  ccu_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  ccu_reset_sync u_main_reset_in_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (rst_main_in_reg_n)
  );

  // The main side of the register port reads this state as data on clk_main edges. An asynchronous
  // assertion would clear its request in the middle of a clk_main cycle, while the register file samples it.
  ccu_reset_state_sync u_reg_reset_in_main (
    .clk       (clk_main),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_in_main_n)
  );

  // CORE PORTS
  wire [15:0]   core_header_valid;     // [4 n + s] for core n and slice s
  wire [495:0]  core_header_data;
  wire [15:0]   core_header_pop;
  wire [15:0]   core_data_valid;
  wire [1039:0] core_data_data;
  wire [15:0]   core_data_pop;
  wire [3:0]    core_reply_valid;
  wire [287:0]  core_reply_data;
  wire [3:0]    core_reply_pop;
  wire [3:0]    core_response_valid;
  wire [3:0]    core_response_ready;
  wire [279:0]  core_response_data;
  wire [3:0]    core_acknowledge_valid;
  wire [3:0]    core_acknowledge_ready;
  wire [23:0]   core_acknowledge_data;
  wire [3:0]    core_recall_valid;
  wire [3:0]    core_recall_ready;
  wire [135:0]  core_recall_data;

  ccu_core_port u_core0 (
    .clk               (clk_main),
    .rst_n             (rst_main_sync_n),
    .scan_en           (scan_en),
    .req_valid         (core0_req_valid),
    .req_ready         (core0_req_ready),
    .req_op            (core0_req_op),
    .req_id            (core0_req_id),
    .req_addr          (core0_req_addr),
    .req_data          (core0_req_data),
    .req_last          (core0_req_last),
    .rpl_valid         (core0_rpl_valid),
    .rpl_ready         (core0_rpl_ready),
    .rpl_kind          (core0_rpl_kind),
    .rpl_tag           (core0_rpl_tag),
    .rpl_data          (core0_rpl_data),
    .rpl_last          (core0_rpl_last),
    .rsp_valid         (core0_rsp_valid),
    .rsp_ready         (core0_rsp_ready),
    .rsp_modified      (core0_rsp_modified),
    .rsp_id            (core0_rsp_id),
    .rsp_data          (core0_rsp_data),
    .rsp_last          (core0_rsp_last),
    .rsp_ack_valid     (core0_rsp_ack_valid),
    .rsp_ack_ready     (core0_rsp_ack_ready),
    .rsp_ack_kind      (core0_rsp_ack_kind),
    .rsp_ack_id        (core0_rsp_ack_id),
    .rcl_valid         (core0_rcl_valid),
    .rcl_ready         (core0_rcl_ready),
    .rcl_kind          (core0_rcl_kind),
    .rcl_addr          (core0_rcl_addr),
    .rcl_tag           (core0_rcl_tag),
    .header_valid      (core_header_valid[3:0]),
    .header_data       (core_header_data[123:0]),
    .header_pop        (core_header_pop[3:0]),
    .data_valid        (core_data_valid[3:0]),
    .data_data         (core_data_data[259:0]),
    .data_pop          (core_data_pop[3:0]),
    .reply_valid       (core_reply_valid[0]),
    .reply_data        (core_reply_data[71:0]),
    .reply_pop         (core_reply_pop[0]),
    .response_valid    (core_response_valid[0]),
    .response_ready    (core_response_ready[0]),
    .response_data     (core_response_data[69:0]),
    .acknowledge_valid (core_acknowledge_valid[0]),
    .acknowledge_ready (core_acknowledge_ready[0]),
    .acknowledge_data  (core_acknowledge_data[5:0]),
    .recall_valid      (core_recall_valid[0]),
    .recall_ready      (core_recall_ready[0]),
    .recall_data       (core_recall_data[33:0])
  );

  ccu_core_port u_core1 (
    .clk               (clk_main),
    .rst_n             (rst_main_sync_n),
    .scan_en           (scan_en),
    .req_valid         (core1_req_valid),
    .req_ready         (core1_req_ready),
    .req_op            (core1_req_op),
    .req_id            (core1_req_id),
    .req_addr          (core1_req_addr),
    .req_data          (core1_req_data),
    .req_last          (core1_req_last),
    .rpl_valid         (core1_rpl_valid),
    .rpl_ready         (core1_rpl_ready),
    .rpl_kind          (core1_rpl_kind),
    .rpl_tag           (core1_rpl_tag),
    .rpl_data          (core1_rpl_data),
    .rpl_last          (core1_rpl_last),
    .rsp_valid         (core1_rsp_valid),
    .rsp_ready         (core1_rsp_ready),
    .rsp_modified      (core1_rsp_modified),
    .rsp_id            (core1_rsp_id),
    .rsp_data          (core1_rsp_data),
    .rsp_last          (core1_rsp_last),
    .rsp_ack_valid     (core1_rsp_ack_valid),
    .rsp_ack_ready     (core1_rsp_ack_ready),
    .rsp_ack_kind      (core1_rsp_ack_kind),
    .rsp_ack_id        (core1_rsp_ack_id),
    .rcl_valid         (core1_rcl_valid),
    .rcl_ready         (core1_rcl_ready),
    .rcl_kind          (core1_rcl_kind),
    .rcl_addr          (core1_rcl_addr),
    .rcl_tag           (core1_rcl_tag),
    .header_valid      (core_header_valid[7:4]),
    .header_data       (core_header_data[247:124]),
    .header_pop        (core_header_pop[7:4]),
    .data_valid        (core_data_valid[7:4]),
    .data_data         (core_data_data[519:260]),
    .data_pop          (core_data_pop[7:4]),
    .reply_valid       (core_reply_valid[1]),
    .reply_data        (core_reply_data[143:72]),
    .reply_pop         (core_reply_pop[1]),
    .response_valid    (core_response_valid[1]),
    .response_ready    (core_response_ready[1]),
    .response_data     (core_response_data[139:70]),
    .acknowledge_valid (core_acknowledge_valid[1]),
    .acknowledge_ready (core_acknowledge_ready[1]),
    .acknowledge_data  (core_acknowledge_data[11:6]),
    .recall_valid      (core_recall_valid[1]),
    .recall_ready      (core_recall_ready[1]),
    .recall_data       (core_recall_data[67:34])
  );

  ccu_core_port u_core2 (
    .clk               (clk_main),
    .rst_n             (rst_main_sync_n),
    .scan_en           (scan_en),
    .req_valid         (core2_req_valid),
    .req_ready         (core2_req_ready),
    .req_op            (core2_req_op),
    .req_id            (core2_req_id),
    .req_addr          (core2_req_addr),
    .req_data          (core2_req_data),
    .req_last          (core2_req_last),
    .rpl_valid         (core2_rpl_valid),
    .rpl_ready         (core2_rpl_ready),
    .rpl_kind          (core2_rpl_kind),
    .rpl_tag           (core2_rpl_tag),
    .rpl_data          (core2_rpl_data),
    .rpl_last          (core2_rpl_last),
    .rsp_valid         (core2_rsp_valid),
    .rsp_ready         (core2_rsp_ready),
    .rsp_modified      (core2_rsp_modified),
    .rsp_id            (core2_rsp_id),
    .rsp_data          (core2_rsp_data),
    .rsp_last          (core2_rsp_last),
    .rsp_ack_valid     (core2_rsp_ack_valid),
    .rsp_ack_ready     (core2_rsp_ack_ready),
    .rsp_ack_kind      (core2_rsp_ack_kind),
    .rsp_ack_id        (core2_rsp_ack_id),
    .rcl_valid         (core2_rcl_valid),
    .rcl_ready         (core2_rcl_ready),
    .rcl_kind          (core2_rcl_kind),
    .rcl_addr          (core2_rcl_addr),
    .rcl_tag           (core2_rcl_tag),
    .header_valid      (core_header_valid[11:8]),
    .header_data       (core_header_data[371:248]),
    .header_pop        (core_header_pop[11:8]),
    .data_valid        (core_data_valid[11:8]),
    .data_data         (core_data_data[779:520]),
    .data_pop          (core_data_pop[11:8]),
    .reply_valid       (core_reply_valid[2]),
    .reply_data        (core_reply_data[215:144]),
    .reply_pop         (core_reply_pop[2]),
    .response_valid    (core_response_valid[2]),
    .response_ready    (core_response_ready[2]),
    .response_data     (core_response_data[209:140]),
    .acknowledge_valid (core_acknowledge_valid[2]),
    .acknowledge_ready (core_acknowledge_ready[2]),
    .acknowledge_data  (core_acknowledge_data[17:12]),
    .recall_valid      (core_recall_valid[2]),
    .recall_ready      (core_recall_ready[2]),
    .recall_data       (core_recall_data[101:68])
  );

  ccu_core_port u_core3 (
    .clk               (clk_main),
    .rst_n             (rst_main_sync_n),
    .scan_en           (scan_en),
    .req_valid         (core3_req_valid),
    .req_ready         (core3_req_ready),
    .req_op            (core3_req_op),
    .req_id            (core3_req_id),
    .req_addr          (core3_req_addr),
    .req_data          (core3_req_data),
    .req_last          (core3_req_last),
    .rpl_valid         (core3_rpl_valid),
    .rpl_ready         (core3_rpl_ready),
    .rpl_kind          (core3_rpl_kind),
    .rpl_tag           (core3_rpl_tag),
    .rpl_data          (core3_rpl_data),
    .rpl_last          (core3_rpl_last),
    .rsp_valid         (core3_rsp_valid),
    .rsp_ready         (core3_rsp_ready),
    .rsp_modified      (core3_rsp_modified),
    .rsp_id            (core3_rsp_id),
    .rsp_data          (core3_rsp_data),
    .rsp_last          (core3_rsp_last),
    .rsp_ack_valid     (core3_rsp_ack_valid),
    .rsp_ack_ready     (core3_rsp_ack_ready),
    .rsp_ack_kind      (core3_rsp_ack_kind),
    .rsp_ack_id        (core3_rsp_ack_id),
    .rcl_valid         (core3_rcl_valid),
    .rcl_ready         (core3_rcl_ready),
    .rcl_kind          (core3_rcl_kind),
    .rcl_addr          (core3_rcl_addr),
    .rcl_tag           (core3_rcl_tag),
    .header_valid      (core_header_valid[15:12]),
    .header_data       (core_header_data[495:372]),
    .header_pop        (core_header_pop[15:12]),
    .data_valid        (core_data_valid[15:12]),
    .data_data         (core_data_data[1039:780]),
    .data_pop          (core_data_pop[15:12]),
    .reply_valid       (core_reply_valid[3]),
    .reply_data        (core_reply_data[287:216]),
    .reply_pop         (core_reply_pop[3]),
    .response_valid    (core_response_valid[3]),
    .response_ready    (core_response_ready[3]),
    .response_data     (core_response_data[279:210]),
    .acknowledge_valid (core_acknowledge_valid[3]),
    .acknowledge_ready (core_acknowledge_ready[3]),
    .acknowledge_data  (core_acknowledge_data[23:18]),
    .recall_valid      (core_recall_valid[3]),
    .recall_ready      (core_recall_ready[3]),
    .recall_data       (core_recall_data[135:102])
  );

  // CROSSBARS
  wire [3:0]    lane_header_valid;
  wire [131:0]  lane_header_data;
  wire [3:0]    lane_header_free;
  wire [3:0]    lane_putm_accepted;
  wire [23:0]   lane_putm_source;
  wire [3:0]    lane_data_valid;
  wire [283:0]  lane_data_data;
  wire [3:0]    lane_data_free;
  wire [3:0]    lane_reply_valid;
  wire [287:0]  lane_reply_data;
  wire [3:0]    lane_reply_free;
  wire [15:0]   link_response_valid;     // [4 s + n] for slice s and core n
  wire [1119:0] link_response_data;
  wire [15:0]   link_response_take;
  wire [15:0]   link_acknowledge_valid;
  wire [95:0]   link_acknowledge_data;
  wire [15:0]   link_acknowledge_take;
  wire [15:0]   link_recall_valid;
  wire [479:0]  link_recall_data;
  wire [15:0]   link_recall_take;
  wire [15:0]   grant_done;
  wire [63:0]   grant_done_id;
  wire [15:0]   acknowledge_done;
  wire [63:0]   acknowledge_done_id;

  ccu_request_xbar u_request_xbar (
    .clk                 (clk_main),
    .rst_n               (rst_main_sync_n),
    .scan_en             (scan_en),
    .header_valid        (core_header_valid),
    .header_data         (core_header_data),
    .header_pop          (core_header_pop),
    .data_valid          (core_data_valid),
    .data_data           (core_data_data),
    .data_pop            (core_data_pop),
    .reply_valid         (core_reply_valid),
    .reply_data          (core_reply_data),
    .reply_pop           (core_reply_pop),
    .lane_header_valid   (lane_header_valid),
    .lane_header_data    (lane_header_data),
    .lane_header_free    (lane_header_free),
    .lane_putm_accepted  (lane_putm_accepted),
    .lane_putm_source    (lane_putm_source),
    .lane_data_valid     (lane_data_valid),
    .lane_data_data      (lane_data_data),
    .lane_data_free      (lane_data_free),
    .lane_reply_valid    (lane_reply_valid),
    .lane_reply_data     (lane_reply_data),
    .lane_reply_free     (lane_reply_free),
    .grant_done          (grant_done),
    .grant_done_id       (grant_done_id),
    .acknowledge_done    (acknowledge_done),
    .acknowledge_done_id (acknowledge_done_id)
  );

  ccu_response_xbar u_response_xbar (
    .clk                    (clk_main),
    .rst_n                  (rst_main_sync_n),
    .response_valid         (link_response_valid),
    .response_data          (link_response_data),
    .response_take          (link_response_take),
    .acknowledge_valid      (link_acknowledge_valid),
    .acknowledge_data       (link_acknowledge_data),
    .acknowledge_take       (link_acknowledge_take),
    .recall_valid           (link_recall_valid),
    .recall_data            (link_recall_data),
    .recall_take            (link_recall_take),
    .core_response_valid    (core_response_valid),
    .core_response_ready    (core_response_ready),
    .core_response_data     (core_response_data),
    .core_acknowledge_valid (core_acknowledge_valid),
    .core_acknowledge_ready (core_acknowledge_ready),
    .core_acknowledge_data  (core_acknowledge_data),
    .core_recall_valid      (core_recall_valid),
    .core_recall_ready      (core_recall_ready),
    .core_recall_data       (core_recall_data),
    .grant_done             (grant_done),
    .grant_done_id          (grant_done_id),
    .acknowledge_done       (acknowledge_done),
    .acknowledge_done_id    (acknowledge_done_id)
  );

  // SLICES
  wire [3:0]   csr_valid;
  wire         csr_write;
  wire [7:0]   csr_addr;
  wire [31:0]  csr_wdata;
  wire [3:0]   csr_done;
  wire [127:0] csr_rdata;
  wire         csr_snapshot;
  wire [3:0]   csr_alarm;

  wire        slice0_req_valid;
  wire        slice0_req_ready;
  wire [1:0]  slice0_req_core;
  wire [1:0]  slice0_req_op;
  wire [3:0]  slice0_req_id;
  wire [24:0] slice0_req_addr;
  wire        slice0_wdat_valid;
  wire        slice0_wdat_ready;
  wire [1:0]  slice0_wdat_core;
  wire [3:0]  slice0_wdat_id;
  wire [63:0] slice0_wdat_data;
  wire        slice0_wdat_last;
  wire        slice0_rpl_valid;
  wire        slice0_rpl_ready;
  wire [1:0]  slice0_rpl_core;
  wire [1:0]  slice0_rpl_kind;
  wire [2:0]  slice0_rpl_tag;
  wire [63:0] slice0_rpl_data;
  wire        slice0_rpl_last;
  wire        slice0_rsp_valid;
  wire        slice0_rsp_ready;
  wire [1:0]  slice0_rsp_core;
  wire        slice0_rsp_modified;
  wire [3:0]  slice0_rsp_id;
  wire [63:0] slice0_rsp_data;
  wire        slice0_rsp_last;
  wire        slice0_rsp_ack_valid;
  wire        slice0_rsp_ack_ready;
  wire [1:0]  slice0_rsp_ack_core;
  wire [1:0]  slice0_rsp_ack_kind;
  wire [3:0]  slice0_rsp_ack_id;
  wire        slice0_rcl_valid;
  wire        slice0_rcl_ready;
  wire [1:0]  slice0_rcl_core;
  wire [1:0]  slice0_rcl_kind;
  wire [24:0] slice0_rcl_addr;
  wire [2:0]  slice0_rcl_tag;
  wire        slice0_l2_req_valid;
  wire        slice0_l2_req_ready;
  wire        slice0_l2_req_write;
  wire [24:0] slice0_l2_req_addr;
  wire [63:0] slice0_l2_req_data;
  wire        slice0_l2_req_last;
  wire        slice0_l2_rsp_valid;
  wire        slice0_l2_rsp_ready;
  wire        slice0_l2_rsp_write;
  wire [63:0] slice0_l2_rsp_data;
  wire        slice0_l2_rsp_last;

  wire        slice1_req_valid;
  wire        slice1_req_ready;
  wire [1:0]  slice1_req_core;
  wire [1:0]  slice1_req_op;
  wire [3:0]  slice1_req_id;
  wire [24:0] slice1_req_addr;
  wire        slice1_wdat_valid;
  wire        slice1_wdat_ready;
  wire [1:0]  slice1_wdat_core;
  wire [3:0]  slice1_wdat_id;
  wire [63:0] slice1_wdat_data;
  wire        slice1_wdat_last;
  wire        slice1_rpl_valid;
  wire        slice1_rpl_ready;
  wire [1:0]  slice1_rpl_core;
  wire [1:0]  slice1_rpl_kind;
  wire [2:0]  slice1_rpl_tag;
  wire [63:0] slice1_rpl_data;
  wire        slice1_rpl_last;
  wire        slice1_rsp_valid;
  wire        slice1_rsp_ready;
  wire [1:0]  slice1_rsp_core;
  wire        slice1_rsp_modified;
  wire [3:0]  slice1_rsp_id;
  wire [63:0] slice1_rsp_data;
  wire        slice1_rsp_last;
  wire        slice1_rsp_ack_valid;
  wire        slice1_rsp_ack_ready;
  wire [1:0]  slice1_rsp_ack_core;
  wire [1:0]  slice1_rsp_ack_kind;
  wire [3:0]  slice1_rsp_ack_id;
  wire        slice1_rcl_valid;
  wire        slice1_rcl_ready;
  wire [1:0]  slice1_rcl_core;
  wire [1:0]  slice1_rcl_kind;
  wire [24:0] slice1_rcl_addr;
  wire [2:0]  slice1_rcl_tag;
  wire        slice1_l2_req_valid;
  wire        slice1_l2_req_ready;
  wire        slice1_l2_req_write;
  wire [24:0] slice1_l2_req_addr;
  wire [63:0] slice1_l2_req_data;
  wire        slice1_l2_req_last;
  wire        slice1_l2_rsp_valid;
  wire        slice1_l2_rsp_ready;
  wire        slice1_l2_rsp_write;
  wire [63:0] slice1_l2_rsp_data;
  wire        slice1_l2_rsp_last;

  wire        slice2_req_valid;
  wire        slice2_req_ready;
  wire [1:0]  slice2_req_core;
  wire [1:0]  slice2_req_op;
  wire [3:0]  slice2_req_id;
  wire [24:0] slice2_req_addr;
  wire        slice2_wdat_valid;
  wire        slice2_wdat_ready;
  wire [1:0]  slice2_wdat_core;
  wire [3:0]  slice2_wdat_id;
  wire [63:0] slice2_wdat_data;
  wire        slice2_wdat_last;
  wire        slice2_rpl_valid;
  wire        slice2_rpl_ready;
  wire [1:0]  slice2_rpl_core;
  wire [1:0]  slice2_rpl_kind;
  wire [2:0]  slice2_rpl_tag;
  wire [63:0] slice2_rpl_data;
  wire        slice2_rpl_last;
  wire        slice2_rsp_valid;
  wire        slice2_rsp_ready;
  wire [1:0]  slice2_rsp_core;
  wire        slice2_rsp_modified;
  wire [3:0]  slice2_rsp_id;
  wire [63:0] slice2_rsp_data;
  wire        slice2_rsp_last;
  wire        slice2_rsp_ack_valid;
  wire        slice2_rsp_ack_ready;
  wire [1:0]  slice2_rsp_ack_core;
  wire [1:0]  slice2_rsp_ack_kind;
  wire [3:0]  slice2_rsp_ack_id;
  wire        slice2_rcl_valid;
  wire        slice2_rcl_ready;
  wire [1:0]  slice2_rcl_core;
  wire [1:0]  slice2_rcl_kind;
  wire [24:0] slice2_rcl_addr;
  wire [2:0]  slice2_rcl_tag;
  wire        slice2_l2_req_valid;
  wire        slice2_l2_req_ready;
  wire        slice2_l2_req_write;
  wire [24:0] slice2_l2_req_addr;
  wire [63:0] slice2_l2_req_data;
  wire        slice2_l2_req_last;
  wire        slice2_l2_rsp_valid;
  wire        slice2_l2_rsp_ready;
  wire        slice2_l2_rsp_write;
  wire [63:0] slice2_l2_rsp_data;
  wire        slice2_l2_rsp_last;

  wire        slice3_req_valid;
  wire        slice3_req_ready;
  wire [1:0]  slice3_req_core;
  wire [1:0]  slice3_req_op;
  wire [3:0]  slice3_req_id;
  wire [24:0] slice3_req_addr;
  wire        slice3_wdat_valid;
  wire        slice3_wdat_ready;
  wire [1:0]  slice3_wdat_core;
  wire [3:0]  slice3_wdat_id;
  wire [63:0] slice3_wdat_data;
  wire        slice3_wdat_last;
  wire        slice3_rpl_valid;
  wire        slice3_rpl_ready;
  wire [1:0]  slice3_rpl_core;
  wire [1:0]  slice3_rpl_kind;
  wire [2:0]  slice3_rpl_tag;
  wire [63:0] slice3_rpl_data;
  wire        slice3_rpl_last;
  wire        slice3_rsp_valid;
  wire        slice3_rsp_ready;
  wire [1:0]  slice3_rsp_core;
  wire        slice3_rsp_modified;
  wire [3:0]  slice3_rsp_id;
  wire [63:0] slice3_rsp_data;
  wire        slice3_rsp_last;
  wire        slice3_rsp_ack_valid;
  wire        slice3_rsp_ack_ready;
  wire [1:0]  slice3_rsp_ack_core;
  wire [1:0]  slice3_rsp_ack_kind;
  wire [3:0]  slice3_rsp_ack_id;
  wire        slice3_rcl_valid;
  wire        slice3_rcl_ready;
  wire [1:0]  slice3_rcl_core;
  wire [1:0]  slice3_rcl_kind;
  wire [24:0] slice3_rcl_addr;
  wire [2:0]  slice3_rcl_tag;
  wire        slice3_l2_req_valid;
  wire        slice3_l2_req_ready;
  wire        slice3_l2_req_write;
  wire [24:0] slice3_l2_req_addr;
  wire [63:0] slice3_l2_req_data;
  wire        slice3_l2_req_last;
  wire        slice3_l2_rsp_valid;
  wire        slice3_l2_rsp_ready;
  wire        slice3_l2_rsp_write;
  wire [63:0] slice3_l2_rsp_data;
  wire        slice3_l2_rsp_last;

  ccu_slice_link u_link0 (
    .clk               (clk_main),
    .rst_n             (rst_main_sync_n),
    .scan_en           (scan_en),
    .header_valid      (lane_header_valid[0]),
    .header_data       (lane_header_data[32:0]),
    .header_free       (lane_header_free[0]),
    .putm_accepted     (lane_putm_accepted[0]),
    .putm_source       (lane_putm_source[5:0]),
    .data_valid        (lane_data_valid[0]),
    .data_data         (lane_data_data[70:0]),
    .data_free         (lane_data_free[0]),
    .reply_valid       (lane_reply_valid[0]),
    .reply_data        (lane_reply_data[71:0]),
    .reply_free        (lane_reply_free[0]),
    .response_valid    (link_response_valid[3:0]),
    .response_data     (link_response_data[279:0]),
    .response_take     (link_response_take[3:0]),
    .acknowledge_valid (link_acknowledge_valid[3:0]),
    .acknowledge_data  (link_acknowledge_data[23:0]),
    .acknowledge_take  (link_acknowledge_take[3:0]),
    .recall_valid      (link_recall_valid[3:0]),
    .recall_data       (link_recall_data[119:0]),
    .recall_take       (link_recall_take[3:0]),
    .req_valid         (slice0_req_valid),
    .req_ready         (slice0_req_ready),
    .req_core          (slice0_req_core),
    .req_op            (slice0_req_op),
    .req_id            (slice0_req_id),
    .req_addr          (slice0_req_addr),
    .wdat_valid        (slice0_wdat_valid),
    .wdat_ready        (slice0_wdat_ready),
    .wdat_core         (slice0_wdat_core),
    .wdat_id           (slice0_wdat_id),
    .wdat_data         (slice0_wdat_data),
    .wdat_last         (slice0_wdat_last),
    .rpl_valid         (slice0_rpl_valid),
    .rpl_ready         (slice0_rpl_ready),
    .rpl_core          (slice0_rpl_core),
    .rpl_kind          (slice0_rpl_kind),
    .rpl_tag           (slice0_rpl_tag),
    .rpl_data          (slice0_rpl_data),
    .rpl_last          (slice0_rpl_last),
    .rsp_valid         (slice0_rsp_valid),
    .rsp_ready         (slice0_rsp_ready),
    .rsp_core          (slice0_rsp_core),
    .rsp_modified      (slice0_rsp_modified),
    .rsp_id            (slice0_rsp_id),
    .rsp_data          (slice0_rsp_data),
    .rsp_last          (slice0_rsp_last),
    .rsp_ack_valid     (slice0_rsp_ack_valid),
    .rsp_ack_ready     (slice0_rsp_ack_ready),
    .rsp_ack_core      (slice0_rsp_ack_core),
    .rsp_ack_kind      (slice0_rsp_ack_kind),
    .rsp_ack_id        (slice0_rsp_ack_id),
    .rcl_valid         (slice0_rcl_valid),
    .rcl_ready         (slice0_rcl_ready),
    .rcl_core          (slice0_rcl_core),
    .rcl_kind          (slice0_rcl_kind),
    .rcl_addr          (slice0_rcl_addr),
    .rcl_tag           (slice0_rcl_tag)
  );

  ccu_slice_link u_link1 (
    .clk               (clk_main),
    .rst_n             (rst_main_sync_n),
    .scan_en           (scan_en),
    .header_valid      (lane_header_valid[1]),
    .header_data       (lane_header_data[65:33]),
    .header_free       (lane_header_free[1]),
    .putm_accepted     (lane_putm_accepted[1]),
    .putm_source       (lane_putm_source[11:6]),
    .data_valid        (lane_data_valid[1]),
    .data_data         (lane_data_data[141:71]),
    .data_free         (lane_data_free[1]),
    .reply_valid       (lane_reply_valid[1]),
    .reply_data        (lane_reply_data[143:72]),
    .reply_free        (lane_reply_free[1]),
    .response_valid    (link_response_valid[7:4]),
    .response_data     (link_response_data[559:280]),
    .response_take     (link_response_take[7:4]),
    .acknowledge_valid (link_acknowledge_valid[7:4]),
    .acknowledge_data  (link_acknowledge_data[47:24]),
    .acknowledge_take  (link_acknowledge_take[7:4]),
    .recall_valid      (link_recall_valid[7:4]),
    .recall_data       (link_recall_data[239:120]),
    .recall_take       (link_recall_take[7:4]),
    .req_valid         (slice1_req_valid),
    .req_ready         (slice1_req_ready),
    .req_core          (slice1_req_core),
    .req_op            (slice1_req_op),
    .req_id            (slice1_req_id),
    .req_addr          (slice1_req_addr),
    .wdat_valid        (slice1_wdat_valid),
    .wdat_ready        (slice1_wdat_ready),
    .wdat_core         (slice1_wdat_core),
    .wdat_id           (slice1_wdat_id),
    .wdat_data         (slice1_wdat_data),
    .wdat_last         (slice1_wdat_last),
    .rpl_valid         (slice1_rpl_valid),
    .rpl_ready         (slice1_rpl_ready),
    .rpl_core          (slice1_rpl_core),
    .rpl_kind          (slice1_rpl_kind),
    .rpl_tag           (slice1_rpl_tag),
    .rpl_data          (slice1_rpl_data),
    .rpl_last          (slice1_rpl_last),
    .rsp_valid         (slice1_rsp_valid),
    .rsp_ready         (slice1_rsp_ready),
    .rsp_core          (slice1_rsp_core),
    .rsp_modified      (slice1_rsp_modified),
    .rsp_id            (slice1_rsp_id),
    .rsp_data          (slice1_rsp_data),
    .rsp_last          (slice1_rsp_last),
    .rsp_ack_valid     (slice1_rsp_ack_valid),
    .rsp_ack_ready     (slice1_rsp_ack_ready),
    .rsp_ack_core      (slice1_rsp_ack_core),
    .rsp_ack_kind      (slice1_rsp_ack_kind),
    .rsp_ack_id        (slice1_rsp_ack_id),
    .rcl_valid         (slice1_rcl_valid),
    .rcl_ready         (slice1_rcl_ready),
    .rcl_core          (slice1_rcl_core),
    .rcl_kind          (slice1_rcl_kind),
    .rcl_addr          (slice1_rcl_addr),
    .rcl_tag           (slice1_rcl_tag)
  );

  ccu_slice_link u_link2 (
    .clk               (clk_main),
    .rst_n             (rst_main_sync_n),
    .scan_en           (scan_en),
    .header_valid      (lane_header_valid[2]),
    .header_data       (lane_header_data[98:66]),
    .header_free       (lane_header_free[2]),
    .putm_accepted     (lane_putm_accepted[2]),
    .putm_source       (lane_putm_source[17:12]),
    .data_valid        (lane_data_valid[2]),
    .data_data         (lane_data_data[212:142]),
    .data_free         (lane_data_free[2]),
    .reply_valid       (lane_reply_valid[2]),
    .reply_data        (lane_reply_data[215:144]),
    .reply_free        (lane_reply_free[2]),
    .response_valid    (link_response_valid[11:8]),
    .response_data     (link_response_data[839:560]),
    .response_take     (link_response_take[11:8]),
    .acknowledge_valid (link_acknowledge_valid[11:8]),
    .acknowledge_data  (link_acknowledge_data[71:48]),
    .acknowledge_take  (link_acknowledge_take[11:8]),
    .recall_valid      (link_recall_valid[11:8]),
    .recall_data       (link_recall_data[359:240]),
    .recall_take       (link_recall_take[11:8]),
    .req_valid         (slice2_req_valid),
    .req_ready         (slice2_req_ready),
    .req_core          (slice2_req_core),
    .req_op            (slice2_req_op),
    .req_id            (slice2_req_id),
    .req_addr          (slice2_req_addr),
    .wdat_valid        (slice2_wdat_valid),
    .wdat_ready        (slice2_wdat_ready),
    .wdat_core         (slice2_wdat_core),
    .wdat_id           (slice2_wdat_id),
    .wdat_data         (slice2_wdat_data),
    .wdat_last         (slice2_wdat_last),
    .rpl_valid         (slice2_rpl_valid),
    .rpl_ready         (slice2_rpl_ready),
    .rpl_core          (slice2_rpl_core),
    .rpl_kind          (slice2_rpl_kind),
    .rpl_tag           (slice2_rpl_tag),
    .rpl_data          (slice2_rpl_data),
    .rpl_last          (slice2_rpl_last),
    .rsp_valid         (slice2_rsp_valid),
    .rsp_ready         (slice2_rsp_ready),
    .rsp_core          (slice2_rsp_core),
    .rsp_modified      (slice2_rsp_modified),
    .rsp_id            (slice2_rsp_id),
    .rsp_data          (slice2_rsp_data),
    .rsp_last          (slice2_rsp_last),
    .rsp_ack_valid     (slice2_rsp_ack_valid),
    .rsp_ack_ready     (slice2_rsp_ack_ready),
    .rsp_ack_core      (slice2_rsp_ack_core),
    .rsp_ack_kind      (slice2_rsp_ack_kind),
    .rsp_ack_id        (slice2_rsp_ack_id),
    .rcl_valid         (slice2_rcl_valid),
    .rcl_ready         (slice2_rcl_ready),
    .rcl_core          (slice2_rcl_core),
    .rcl_kind          (slice2_rcl_kind),
    .rcl_addr          (slice2_rcl_addr),
    .rcl_tag           (slice2_rcl_tag)
  );

  ccu_slice_link u_link3 (
    .clk               (clk_main),
    .rst_n             (rst_main_sync_n),
    .scan_en           (scan_en),
    .header_valid      (lane_header_valid[3]),
    .header_data       (lane_header_data[131:99]),
    .header_free       (lane_header_free[3]),
    .putm_accepted     (lane_putm_accepted[3]),
    .putm_source       (lane_putm_source[23:18]),
    .data_valid        (lane_data_valid[3]),
    .data_data         (lane_data_data[283:213]),
    .data_free         (lane_data_free[3]),
    .reply_valid       (lane_reply_valid[3]),
    .reply_data        (lane_reply_data[287:216]),
    .reply_free        (lane_reply_free[3]),
    .response_valid    (link_response_valid[15:12]),
    .response_data     (link_response_data[1119:840]),
    .response_take     (link_response_take[15:12]),
    .acknowledge_valid (link_acknowledge_valid[15:12]),
    .acknowledge_data  (link_acknowledge_data[95:72]),
    .acknowledge_take  (link_acknowledge_take[15:12]),
    .recall_valid      (link_recall_valid[15:12]),
    .recall_data       (link_recall_data[479:360]),
    .recall_take       (link_recall_take[15:12]),
    .req_valid         (slice3_req_valid),
    .req_ready         (slice3_req_ready),
    .req_core          (slice3_req_core),
    .req_op            (slice3_req_op),
    .req_id            (slice3_req_id),
    .req_addr          (slice3_req_addr),
    .wdat_valid        (slice3_wdat_valid),
    .wdat_ready        (slice3_wdat_ready),
    .wdat_core         (slice3_wdat_core),
    .wdat_id           (slice3_wdat_id),
    .wdat_data         (slice3_wdat_data),
    .wdat_last         (slice3_wdat_last),
    .rpl_valid         (slice3_rpl_valid),
    .rpl_ready         (slice3_rpl_ready),
    .rpl_core          (slice3_rpl_core),
    .rpl_kind          (slice3_rpl_kind),
    .rpl_tag           (slice3_rpl_tag),
    .rpl_data          (slice3_rpl_data),
    .rpl_last          (slice3_rpl_last),
    .rsp_valid         (slice3_rsp_valid),
    .rsp_ready         (slice3_rsp_ready),
    .rsp_core          (slice3_rsp_core),
    .rsp_modified      (slice3_rsp_modified),
    .rsp_id            (slice3_rsp_id),
    .rsp_data          (slice3_rsp_data),
    .rsp_last          (slice3_rsp_last),
    .rsp_ack_valid     (slice3_rsp_ack_valid),
    .rsp_ack_ready     (slice3_rsp_ack_ready),
    .rsp_ack_core      (slice3_rsp_ack_core),
    .rsp_ack_kind      (slice3_rsp_ack_kind),
    .rsp_ack_id        (slice3_rsp_ack_id),
    .rcl_valid         (slice3_rcl_valid),
    .rcl_ready         (slice3_rcl_ready),
    .rcl_core          (slice3_rcl_core),
    .rcl_kind          (slice3_rcl_kind),
    .rcl_addr          (slice3_rcl_addr),
    .rcl_tag           (slice3_rcl_tag)
  );

  ccu_slice u_slice0 (
    .clk_main      (clk_main),
    .rst_main_n    (rst_main_sync_n),
    .req_valid     (slice0_req_valid),
    .req_ready     (slice0_req_ready),
    .req_core      (slice0_req_core),
    .req_op        (slice0_req_op),
    .req_id        (slice0_req_id),
    .req_addr      (slice0_req_addr),
    .wdat_valid    (slice0_wdat_valid),
    .wdat_ready    (slice0_wdat_ready),
    .wdat_core     (slice0_wdat_core),
    .wdat_id       (slice0_wdat_id),
    .wdat_data     (slice0_wdat_data),
    .wdat_last     (slice0_wdat_last),
    .rpl_valid     (slice0_rpl_valid),
    .rpl_ready     (slice0_rpl_ready),
    .rpl_core      (slice0_rpl_core),
    .rpl_kind      (slice0_rpl_kind),
    .rpl_tag       (slice0_rpl_tag),
    .rpl_data      (slice0_rpl_data),
    .rpl_last      (slice0_rpl_last),
    .rsp_valid     (slice0_rsp_valid),
    .rsp_ready     (slice0_rsp_ready),
    .rsp_core      (slice0_rsp_core),
    .rsp_modified  (slice0_rsp_modified),
    .rsp_id        (slice0_rsp_id),
    .rsp_data      (slice0_rsp_data),
    .rsp_last      (slice0_rsp_last),
    .rsp_ack_valid (slice0_rsp_ack_valid),
    .rsp_ack_ready (slice0_rsp_ack_ready),
    .rsp_ack_core  (slice0_rsp_ack_core),
    .rsp_ack_kind  (slice0_rsp_ack_kind),
    .rsp_ack_id    (slice0_rsp_ack_id),
    .rcl_valid     (slice0_rcl_valid),
    .rcl_ready     (slice0_rcl_ready),
    .rcl_core      (slice0_rcl_core),
    .rcl_kind      (slice0_rcl_kind),
    .rcl_addr      (slice0_rcl_addr),
    .rcl_tag       (slice0_rcl_tag),
    .l2_req_valid  (slice0_l2_req_valid),
    .l2_req_ready  (slice0_l2_req_ready),
    .l2_req_write  (slice0_l2_req_write),
    .l2_req_addr   (slice0_l2_req_addr),
    .l2_req_data   (slice0_l2_req_data),
    .l2_req_last   (slice0_l2_req_last),
    .l2_rsp_valid  (slice0_l2_rsp_valid),
    .l2_rsp_ready  (slice0_l2_rsp_ready),
    .l2_rsp_write  (slice0_l2_rsp_write),
    .l2_rsp_data   (slice0_l2_rsp_data),
    .l2_rsp_last   (slice0_l2_rsp_last),
    .csr_valid     (csr_valid[0]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_done      (csr_done[0]),
    .csr_rdata     (csr_rdata[31:0]),
    .csr_snapshot  (csr_snapshot),
    .csr_alarm     (csr_alarm[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  ccu_slice u_slice1 (
    .clk_main      (clk_main),
    .rst_main_n    (rst_main_sync_n),
    .req_valid     (slice1_req_valid),
    .req_ready     (slice1_req_ready),
    .req_core      (slice1_req_core),
    .req_op        (slice1_req_op),
    .req_id        (slice1_req_id),
    .req_addr      (slice1_req_addr),
    .wdat_valid    (slice1_wdat_valid),
    .wdat_ready    (slice1_wdat_ready),
    .wdat_core     (slice1_wdat_core),
    .wdat_id       (slice1_wdat_id),
    .wdat_data     (slice1_wdat_data),
    .wdat_last     (slice1_wdat_last),
    .rpl_valid     (slice1_rpl_valid),
    .rpl_ready     (slice1_rpl_ready),
    .rpl_core      (slice1_rpl_core),
    .rpl_kind      (slice1_rpl_kind),
    .rpl_tag       (slice1_rpl_tag),
    .rpl_data      (slice1_rpl_data),
    .rpl_last      (slice1_rpl_last),
    .rsp_valid     (slice1_rsp_valid),
    .rsp_ready     (slice1_rsp_ready),
    .rsp_core      (slice1_rsp_core),
    .rsp_modified  (slice1_rsp_modified),
    .rsp_id        (slice1_rsp_id),
    .rsp_data      (slice1_rsp_data),
    .rsp_last      (slice1_rsp_last),
    .rsp_ack_valid (slice1_rsp_ack_valid),
    .rsp_ack_ready (slice1_rsp_ack_ready),
    .rsp_ack_core  (slice1_rsp_ack_core),
    .rsp_ack_kind  (slice1_rsp_ack_kind),
    .rsp_ack_id    (slice1_rsp_ack_id),
    .rcl_valid     (slice1_rcl_valid),
    .rcl_ready     (slice1_rcl_ready),
    .rcl_core      (slice1_rcl_core),
    .rcl_kind      (slice1_rcl_kind),
    .rcl_addr      (slice1_rcl_addr),
    .rcl_tag       (slice1_rcl_tag),
    .l2_req_valid  (slice1_l2_req_valid),
    .l2_req_ready  (slice1_l2_req_ready),
    .l2_req_write  (slice1_l2_req_write),
    .l2_req_addr   (slice1_l2_req_addr),
    .l2_req_data   (slice1_l2_req_data),
    .l2_req_last   (slice1_l2_req_last),
    .l2_rsp_valid  (slice1_l2_rsp_valid),
    .l2_rsp_ready  (slice1_l2_rsp_ready),
    .l2_rsp_write  (slice1_l2_rsp_write),
    .l2_rsp_data   (slice1_l2_rsp_data),
    .l2_rsp_last   (slice1_l2_rsp_last),
    .csr_valid     (csr_valid[1]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_done      (csr_done[1]),
    .csr_rdata     (csr_rdata[63:32]),
    .csr_snapshot  (csr_snapshot),
    .csr_alarm     (csr_alarm[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  ccu_slice u_slice2 (
    .clk_main      (clk_main),
    .rst_main_n    (rst_main_sync_n),
    .req_valid     (slice2_req_valid),
    .req_ready     (slice2_req_ready),
    .req_core      (slice2_req_core),
    .req_op        (slice2_req_op),
    .req_id        (slice2_req_id),
    .req_addr      (slice2_req_addr),
    .wdat_valid    (slice2_wdat_valid),
    .wdat_ready    (slice2_wdat_ready),
    .wdat_core     (slice2_wdat_core),
    .wdat_id       (slice2_wdat_id),
    .wdat_data     (slice2_wdat_data),
    .wdat_last     (slice2_wdat_last),
    .rpl_valid     (slice2_rpl_valid),
    .rpl_ready     (slice2_rpl_ready),
    .rpl_core      (slice2_rpl_core),
    .rpl_kind      (slice2_rpl_kind),
    .rpl_tag       (slice2_rpl_tag),
    .rpl_data      (slice2_rpl_data),
    .rpl_last      (slice2_rpl_last),
    .rsp_valid     (slice2_rsp_valid),
    .rsp_ready     (slice2_rsp_ready),
    .rsp_core      (slice2_rsp_core),
    .rsp_modified  (slice2_rsp_modified),
    .rsp_id        (slice2_rsp_id),
    .rsp_data      (slice2_rsp_data),
    .rsp_last      (slice2_rsp_last),
    .rsp_ack_valid (slice2_rsp_ack_valid),
    .rsp_ack_ready (slice2_rsp_ack_ready),
    .rsp_ack_core  (slice2_rsp_ack_core),
    .rsp_ack_kind  (slice2_rsp_ack_kind),
    .rsp_ack_id    (slice2_rsp_ack_id),
    .rcl_valid     (slice2_rcl_valid),
    .rcl_ready     (slice2_rcl_ready),
    .rcl_core      (slice2_rcl_core),
    .rcl_kind      (slice2_rcl_kind),
    .rcl_addr      (slice2_rcl_addr),
    .rcl_tag       (slice2_rcl_tag),
    .l2_req_valid  (slice2_l2_req_valid),
    .l2_req_ready  (slice2_l2_req_ready),
    .l2_req_write  (slice2_l2_req_write),
    .l2_req_addr   (slice2_l2_req_addr),
    .l2_req_data   (slice2_l2_req_data),
    .l2_req_last   (slice2_l2_req_last),
    .l2_rsp_valid  (slice2_l2_rsp_valid),
    .l2_rsp_ready  (slice2_l2_rsp_ready),
    .l2_rsp_write  (slice2_l2_rsp_write),
    .l2_rsp_data   (slice2_l2_rsp_data),
    .l2_rsp_last   (slice2_l2_rsp_last),
    .csr_valid     (csr_valid[2]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_done      (csr_done[2]),
    .csr_rdata     (csr_rdata[95:64]),
    .csr_snapshot  (csr_snapshot),
    .csr_alarm     (csr_alarm[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  ccu_slice u_slice3 (
    .clk_main      (clk_main),
    .rst_main_n    (rst_main_sync_n),
    .req_valid     (slice3_req_valid),
    .req_ready     (slice3_req_ready),
    .req_core      (slice3_req_core),
    .req_op        (slice3_req_op),
    .req_id        (slice3_req_id),
    .req_addr      (slice3_req_addr),
    .wdat_valid    (slice3_wdat_valid),
    .wdat_ready    (slice3_wdat_ready),
    .wdat_core     (slice3_wdat_core),
    .wdat_id       (slice3_wdat_id),
    .wdat_data     (slice3_wdat_data),
    .wdat_last     (slice3_wdat_last),
    .rpl_valid     (slice3_rpl_valid),
    .rpl_ready     (slice3_rpl_ready),
    .rpl_core      (slice3_rpl_core),
    .rpl_kind      (slice3_rpl_kind),
    .rpl_tag       (slice3_rpl_tag),
    .rpl_data      (slice3_rpl_data),
    .rpl_last      (slice3_rpl_last),
    .rsp_valid     (slice3_rsp_valid),
    .rsp_ready     (slice3_rsp_ready),
    .rsp_core      (slice3_rsp_core),
    .rsp_modified  (slice3_rsp_modified),
    .rsp_id        (slice3_rsp_id),
    .rsp_data      (slice3_rsp_data),
    .rsp_last      (slice3_rsp_last),
    .rsp_ack_valid (slice3_rsp_ack_valid),
    .rsp_ack_ready (slice3_rsp_ack_ready),
    .rsp_ack_core  (slice3_rsp_ack_core),
    .rsp_ack_kind  (slice3_rsp_ack_kind),
    .rsp_ack_id    (slice3_rsp_ack_id),
    .rcl_valid     (slice3_rcl_valid),
    .rcl_ready     (slice3_rcl_ready),
    .rcl_core      (slice3_rcl_core),
    .rcl_kind      (slice3_rcl_kind),
    .rcl_addr      (slice3_rcl_addr),
    .rcl_tag       (slice3_rcl_tag),
    .l2_req_valid  (slice3_l2_req_valid),
    .l2_req_ready  (slice3_l2_req_ready),
    .l2_req_write  (slice3_l2_req_write),
    .l2_req_addr   (slice3_l2_req_addr),
    .l2_req_data   (slice3_l2_req_data),
    .l2_req_last   (slice3_l2_req_last),
    .l2_rsp_valid  (slice3_l2_rsp_valid),
    .l2_rsp_ready  (slice3_l2_rsp_ready),
    .l2_rsp_write  (slice3_l2_rsp_write),
    .l2_rsp_data   (slice3_l2_rsp_data),
    .l2_rsp_last   (slice3_l2_rsp_last),
    .csr_valid     (csr_valid[3]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_done      (csr_done[3]),
    .csr_rdata     (csr_rdata[127:96]),
    .csr_snapshot  (csr_snapshot),
    .csr_alarm     (csr_alarm[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // L2 BANK PORTS
  ccu_bank_port u_bank_port0 (
    .clk            (clk_main),
    .rst_n          (rst_main_sync_n),
    .scan_en        (scan_en),
    .l2_req_valid   (slice0_l2_req_valid),
    .l2_req_ready   (slice0_l2_req_ready),
    .l2_req_write   (slice0_l2_req_write),
    .l2_req_addr    (slice0_l2_req_addr),
    .l2_req_data    (slice0_l2_req_data),
    .l2_req_last    (slice0_l2_req_last),
    .l2_rsp_valid   (slice0_l2_rsp_valid),
    .l2_rsp_ready   (slice0_l2_rsp_ready),
    .l2_rsp_write   (slice0_l2_rsp_write),
    .l2_rsp_data    (slice0_l2_rsp_data),
    .l2_rsp_last    (slice0_l2_rsp_last),
    .bank_req_valid (l2b0_req_valid),
    .bank_req_ready (l2b0_req_ready),
    .bank_req_write (l2b0_req_write),
    .bank_req_addr  (l2b0_req_addr),
    .bank_req_data  (l2b0_req_data),
    .bank_req_last  (l2b0_req_last),
    .bank_rsp_valid (l2b0_rsp_valid),
    .bank_rsp_ready (l2b0_rsp_ready),
    .bank_rsp_write (l2b0_rsp_write),
    .bank_rsp_data  (l2b0_rsp_data),
    .bank_rsp_last  (l2b0_rsp_last)
  );

  ccu_bank_port u_bank_port1 (
    .clk            (clk_main),
    .rst_n          (rst_main_sync_n),
    .scan_en        (scan_en),
    .l2_req_valid   (slice1_l2_req_valid),
    .l2_req_ready   (slice1_l2_req_ready),
    .l2_req_write   (slice1_l2_req_write),
    .l2_req_addr    (slice1_l2_req_addr),
    .l2_req_data    (slice1_l2_req_data),
    .l2_req_last    (slice1_l2_req_last),
    .l2_rsp_valid   (slice1_l2_rsp_valid),
    .l2_rsp_ready   (slice1_l2_rsp_ready),
    .l2_rsp_write   (slice1_l2_rsp_write),
    .l2_rsp_data    (slice1_l2_rsp_data),
    .l2_rsp_last    (slice1_l2_rsp_last),
    .bank_req_valid (l2b1_req_valid),
    .bank_req_ready (l2b1_req_ready),
    .bank_req_write (l2b1_req_write),
    .bank_req_addr  (l2b1_req_addr),
    .bank_req_data  (l2b1_req_data),
    .bank_req_last  (l2b1_req_last),
    .bank_rsp_valid (l2b1_rsp_valid),
    .bank_rsp_ready (l2b1_rsp_ready),
    .bank_rsp_write (l2b1_rsp_write),
    .bank_rsp_data  (l2b1_rsp_data),
    .bank_rsp_last  (l2b1_rsp_last)
  );

  ccu_bank_port u_bank_port2 (
    .clk            (clk_main),
    .rst_n          (rst_main_sync_n),
    .scan_en        (scan_en),
    .l2_req_valid   (slice2_l2_req_valid),
    .l2_req_ready   (slice2_l2_req_ready),
    .l2_req_write   (slice2_l2_req_write),
    .l2_req_addr    (slice2_l2_req_addr),
    .l2_req_data    (slice2_l2_req_data),
    .l2_req_last    (slice2_l2_req_last),
    .l2_rsp_valid   (slice2_l2_rsp_valid),
    .l2_rsp_ready   (slice2_l2_rsp_ready),
    .l2_rsp_write   (slice2_l2_rsp_write),
    .l2_rsp_data    (slice2_l2_rsp_data),
    .l2_rsp_last    (slice2_l2_rsp_last),
    .bank_req_valid (l2b2_req_valid),
    .bank_req_ready (l2b2_req_ready),
    .bank_req_write (l2b2_req_write),
    .bank_req_addr  (l2b2_req_addr),
    .bank_req_data  (l2b2_req_data),
    .bank_req_last  (l2b2_req_last),
    .bank_rsp_valid (l2b2_rsp_valid),
    .bank_rsp_ready (l2b2_rsp_ready),
    .bank_rsp_write (l2b2_rsp_write),
    .bank_rsp_data  (l2b2_rsp_data),
    .bank_rsp_last  (l2b2_rsp_last)
  );

  ccu_bank_port u_bank_port3 (
    .clk            (clk_main),
    .rst_n          (rst_main_sync_n),
    .scan_en        (scan_en),
    .l2_req_valid   (slice3_l2_req_valid),
    .l2_req_ready   (slice3_l2_req_ready),
    .l2_req_write   (slice3_l2_req_write),
    .l2_req_addr    (slice3_l2_req_addr),
    .l2_req_data    (slice3_l2_req_data),
    .l2_req_last    (slice3_l2_req_last),
    .l2_rsp_valid   (slice3_l2_rsp_valid),
    .l2_rsp_ready   (slice3_l2_rsp_ready),
    .l2_rsp_write   (slice3_l2_rsp_write),
    .l2_rsp_data    (slice3_l2_rsp_data),
    .l2_rsp_last    (slice3_l2_rsp_last),
    .bank_req_valid (l2b3_req_valid),
    .bank_req_ready (l2b3_req_ready),
    .bank_req_write (l2b3_req_write),
    .bank_req_addr  (l2b3_req_addr),
    .bank_req_data  (l2b3_req_data),
    .bank_req_last  (l2b3_req_last),
    .bank_rsp_valid (l2b3_rsp_valid),
    .bank_rsp_ready (l2b3_rsp_ready),
    .bank_rsp_write (l2b3_rsp_write),
    .bank_rsp_data  (l2b3_rsp_data),
    .bank_rsp_last  (l2b3_rsp_last)
  );

  // REGISTER PORT AND FILE
  wire        access_request;
  wire        access_write;
  wire [15:2] access_addr;
  wire [31:0] access_wdata;
  wire        access_finished;
  wire [31:0] access_rdata;
  wire        alarm;

  ccu_reg_port u_reg_port (
    .scan_en           (scan_en),
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_sync_n),
    .rst_main_in_reg_n (rst_main_in_reg_n),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr[15:2]),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .cfg_alarm         (cfg_alarm),
    .clk_main          (clk_main),
    .rst_reg_in_main_n (rst_reg_in_main_n),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_finished   (access_finished),
    .access_rdata      (access_rdata),
    .alarm             (alarm)
  );

  ccu_reg_file u_reg_file (
    .clk             (clk_main),
    .rst_n           (rst_main_sync_n),
    .scan_en         (scan_en),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_finished (access_finished),
    .access_rdata    (access_rdata),
    .csr_valid       (csr_valid),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_done        (csr_done),
    .csr_rdata       (csr_rdata),
    .csr_snapshot    (csr_snapshot),
    .csr_alarm       (csr_alarm),
    .alarm           (alarm)
  );

  // TOP SCAN CHAINS
  // Chains 16 to 20 are stitched by the scan insertion step, so their outputs stay tied low here.
  assign scan_out[20:16] = 5'd0;

  // word address and the top's own scan inputs
  wire unused = &{1'b0, cfg_addr[1:0], scan_in[20:16]};

endmodule
