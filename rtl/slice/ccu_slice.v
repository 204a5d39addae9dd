// Directory slice of the coherence controller, home for one quarter of the lines.
module ccu_slice #(
  parameter LINE_BUFFERS = 2
) (
  input  wire        clk_main,
  input  wire        rst_main_n,

  // REQUESTS
  input  wire        req_valid,
  output wire        req_ready,
  input  wire [1:0]  req_core,
  input  wire [1:0]  req_op,
  input  wire [3:0]  req_id,
  input  wire [24:0] req_addr,

  // PUTM DATA
  input  wire        wdat_valid,
  output wire        wdat_ready,
  input  wire [1:0]  wdat_core,
  input  wire [3:0]  wdat_id,
  input  wire [63:0] wdat_data,
  input  wire        wdat_last,

  // RECALL REPLIES
  input  wire        rpl_valid,
  output wire        rpl_ready,
  input  wire [1:0]  rpl_core,
  input  wire [1:0]  rpl_kind,
  input  wire [2:0]  rpl_tag,
  input  wire [63:0] rpl_data,
  input  wire        rpl_last,

  // DATA RESPONSES
  output wire        rsp_valid,
  input  wire        rsp_ready,
  output wire [1:0]  rsp_core,
  output wire        rsp_modified,
  output wire [3:0]  rsp_id,
  output wire [63:0] rsp_data,
  output wire        rsp_last,

  // ACKNOWLEDGE RESPONSES
  output wire        rsp_ack_valid,
  input  wire        rsp_ack_ready,
  output wire [1:0]  rsp_ack_core,
  output wire [1:0]  rsp_ack_kind,
  output wire [3:0]  rsp_ack_id,

  // RECALLS
  output wire        rcl_valid,
  input  wire        rcl_ready,
  output wire [1:0]  rcl_core,
  output wire [1:0]  rcl_kind,
  output wire [24:0] rcl_addr,
  output wire [2:0]  rcl_tag,

  // L2 BANK
  output wire        l2_req_valid,
  input  wire        l2_req_ready,
  output wire        l2_req_write,
  output wire [24:0] l2_req_addr,
  output wire [63:0] l2_req_data,
  output wire        l2_req_last,
  input  wire        l2_rsp_valid,
  output wire        l2_rsp_ready,
  input  wire        l2_rsp_write,
  input  wire [63:0] l2_rsp_data,
  input  wire        l2_rsp_last,

  // REGISTER BUS
  input  wire        csr_valid,
  input  wire        csr_write,
  input  wire [7:0]  csr_addr,
  input  wire [31:0] csr_wdata,
  output wire        csr_done,
  output wire [31:0] csr_rdata,
  input  wire        csr_snapshot,
  output wire        csr_alarm,

  // TEST
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // Chains are stitched by the flow after synthesis.
  assign scan_out = 4'd0;

  // Replies are routed by their table tag and counted in the line buffer, so their core and last
  // fields are not needed; the low address bits of a register access are ignored.
  wire unused = &{1'b0, rpl_core, rpl_last, scan_in, csr_addr[1:0]};

  // RESET RELEASE
  // rst_main_n reaches about a thousand reset pins. Its release is retimed by two flops of the slice's own, so that
  // the reset tree has a full cycle instead of what is left of the port budget.
  wire rst_n;

  ccu_reset_sync u_reset_sync (
    .clk       (clk_main),
    .rst_in_n  (rst_main_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // PIPELINE AND TABLE WIRES
  wire         sweep_done;
  wire         cand_any;
  wire         cand_ok;
  wire         cand_queued;
  wire [2:0]   cand_idx;
  wire [24:0]  cand_addr;
  wire         start;
  wire         sram_read_en;
  wire [7:0]   sram_read_addr;
  wire [3:0]   sram_write_load;
  wire [7:0]   sram_write_addr;
  wire [127:0] sram_write_data;
  wire [127:0] sram_read_data;
  wire [2:0]   c_idx;
  wire [1:0]   c_op;
  wire [1:0]   c_core;
  wire         c_finish;
  wire         c_evicted;
  wire [1:0]   c_way;
  wire         c_kind2;
  wire         c_handover;
  wire         x_valid;
  wire [2:0]   x_idx;
  wire [7:0]   x_set;
  wire         res_sleep;
  wire         res_wait;
  wire         res_done;
  wire         res_finish;
  wire         res_evict;
  wire [1:0]   res_way;
  wire [2:0]   res_acks;
  wire [3:0]   res_rcl_mask;
  wire [1:0]   res_rcl_kind;
  wire [16:0]  res_rcl_tag;
  wire         res_recall;
  wire         res_buf_take;
  wire         res_fwd;
  wire         res_fwd_mod;
  wire         res_ack;
  wire [1:0]   res_ack_kind;
  wire         res_read;
  wire         res_read_mod;
  wire         res_putm_keep;
  wire         res_putm_drop;
  wire         res_buf_wait;
  wire [2:0]   x_buf;
  wire [1:0]   x_req_core;
  wire [3:0]   x_req_id;

  // BUFFER WIRES
  wire                    buf_free_one;
  wire                    buf_free_two;
  wire [2:0]              buf_low;
  wire [2:0]              buf_high;
  wire                    buf_freed;
  wire [LINE_BUFFERS-1:0] buf_complete;
  wire [LINE_BUFFERS-1:0] buf_complete_soon;
  wire                    putm_alloc;
  wire [2:0]              putm_entry;
  wire                    putm_we;
  wire [2:0]              putm_buf;
  wire [63:0]             putm_data;
  wire                    reply_we;
  wire [2:0]              reply_buf;
  wire [63:0]             reply_data;
  wire                    stale_free;
  wire [2:0]              stale_buf;

  // L2 AND RESPONSE WIRES
  wire        l2_slot_free;
  wire        rd_valid;
  wire [24:0] rd_addr;
  wire [1:0]  rd_core;
  wire [3:0]  rd_id;
  wire        rd_mod;
  wire        rd_take;
  wire        wr_valid;
  wire        wr_active;
  wire [2:0]  wr_buf;
  wire [2:0]  wr_entry;
  wire        wr_fwd;
  wire [24:0] wr_addr;
  wire [63:0] wr_data;
  wire        wr_last;
  wire        wr_take;
  wire        wr_ack;
  wire        wr_ack_fwd;
  wire [2:0]  wr_ack_buf;
  wire [2:0]  wr_ack_entry;
  wire        fill_valid;
  wire [1:0]  fill_core;
  wire [3:0]  fill_id;
  wire        fill_mod;
  wire [63:0] fill_data;
  wire        fill_last;
  wire        fill_take;
  wire        fwd_valid;
  wire [1:0]  fwd_core;
  wire [3:0]  fwd_id;
  wire        fwd_mod;
  wire [63:0] fwd_data;
  wire        fwd_last;
  wire        fwd_take;

  // ECC AND REGISTER WIRES
  wire        inj_armed;
  wire [1:0]  inj_way;
  wire [31:0] inj_mask;
  wire        inj_done;
  wire [2:0]  ecc_corr;
  wire [2:0]  ecc_uncorr;
  wire        ecc_seen;
  wire [7:0]  ecc_set;
  wire [1:0]  ecc_way;
  wire [5:0]  ecc_syndrome;
  wire        ecc_double;

  // PENDING TABLE
  ccu_pend_table #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_table (
    .clk               (clk_main),
    .rst_n             (rst_n),
    .sweep_done        (sweep_done),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_core          (req_core),
    .req_op            (req_op),
    .req_id            (req_id),
    .req_addr          (req_addr),
    .wdat_valid        (wdat_valid),
    .wdat_ready        (wdat_ready),
    .wdat_core         (wdat_core),
    .wdat_id           (wdat_id),
    .wdat_data         (wdat_data),
    .wdat_last         (wdat_last),
    .rpl_valid         (rpl_valid),
    .rpl_ready         (rpl_ready),
    .rpl_kind          (rpl_kind),
    .rpl_tag           (rpl_tag),
    .rpl_data          (rpl_data),
    .rcl_valid         (rcl_valid),
    .rcl_ready         (rcl_ready),
    .rcl_core          (rcl_core),
    .rcl_kind          (rcl_kind),
    .rcl_addr          (rcl_addr),
    .rcl_tag           (rcl_tag),
    .rsp_ack_valid     (rsp_ack_valid),
    .rsp_ack_ready     (rsp_ack_ready),
    .rsp_ack_core      (rsp_ack_core),
    .rsp_ack_kind      (rsp_ack_kind),
    .rsp_ack_id        (rsp_ack_id),
    .cand_any          (cand_any),
    .cand_ok           (cand_ok),
    .cand_queued       (cand_queued),
    .cand_idx          (cand_idx),
    .cand_addr         (cand_addr),
    .start             (start),
    .c_idx             (c_idx),
    .c_op              (c_op),
    .c_core            (c_core),
    .c_finish          (c_finish),
    .c_evicted         (c_evicted),
    .c_way             (c_way),
    .c_kind2           (c_kind2),
    .c_handover        (c_handover),
    .x_valid           (x_valid),
    .x_idx             (x_idx),
    .res_sleep         (res_sleep),
    .res_wait          (res_wait),
    .res_done          (res_done),
    .res_finish        (res_finish),
    .res_evict         (res_evict),
    .res_way           (res_way),
    .res_acks          (res_acks),
    .res_rcl_mask      (res_rcl_mask),
    .res_rcl_kind      (res_rcl_kind),
    .res_rcl_tag       (res_rcl_tag),
    .res_recall        (res_recall),
    .res_buf_take      (res_buf_take),
    .res_fwd           (res_fwd),
    .res_ack           (res_ack),
    .res_ack_kind      (res_ack_kind),
    .res_read          (res_read),
    .res_read_mod      (res_read_mod),
    .res_putm_keep     (res_putm_keep),
    .res_putm_drop     (res_putm_drop),
    .res_buf_wait      (res_buf_wait),
    .buf_free_one      (buf_free_one),
    .buf_free_two      (buf_free_two),
    .buf_low           (buf_low),
    .buf_high          (buf_high),
    .buf_freed         (buf_freed),
    .buf_complete      (buf_complete),
    .buf_complete_soon (buf_complete_soon),
    .putm_alloc        (putm_alloc),
    .putm_entry        (putm_entry),
    .putm_we           (putm_we),
    .putm_buf          (putm_buf),
    .putm_data         (putm_data),
    .reply_we          (reply_we),
    .reply_buf         (reply_buf),
    .reply_data        (reply_data),
    .stale_free        (stale_free),
    .stale_buf         (stale_buf),
    .x_buf             (x_buf),
    .x_req_core        (x_req_core),
    .x_req_id          (x_req_id),
    .l2_slot_free      (l2_slot_free),
    .rd_valid          (rd_valid),
    .rd_addr           (rd_addr),
    .rd_core           (rd_core),
    .rd_id             (rd_id),
    .rd_mod            (rd_mod),
    .rd_take           (rd_take),
    .wr_ack            (wr_ack),
    .wr_ack_entry      (wr_ack_entry)
  );

  // LOOKUP PIPELINE
  ccu_lookup u_lookup (
    .clk             (clk_main),
    .rst_n           (rst_n),
    .cand_any        (cand_any),
    .cand_ok         (cand_ok),
    .cand_queued     (cand_queued),
    .cand_idx        (cand_idx),
    .cand_addr       (cand_addr),
    .start           (start),
    .sweep_done      (sweep_done),
    .sram_read_en    (sram_read_en),
    .sram_read_addr  (sram_read_addr),
    .sram_write_load (sram_write_load),
    .sram_write_addr (sram_write_addr),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data),
    .c_idx           (c_idx),
    .c_op            (c_op),
    .c_core          (c_core),
    .c_finish        (c_finish),
    .c_evicted       (c_evicted),
    .c_way           (c_way),
    .c_kind2         (c_kind2),
    .c_has_buf       (c_handover),
    .buf_ok          (buf_free_one),
    .x_valid         (x_valid),
    .x_idx           (x_idx),
    .x_set           (x_set),
    .res_sleep       (res_sleep),
    .res_wait        (res_wait),
    .res_done        (res_done),
    .res_finish      (res_finish),
    .res_evict       (res_evict),
    .res_way         (res_way),
    .res_acks        (res_acks),
    .res_rcl_mask    (res_rcl_mask),
    .res_rcl_kind    (res_rcl_kind),
    .res_rcl_tag     (res_rcl_tag),
    .res_recall      (res_recall),
    .res_buf_take    (res_buf_take),
    .res_fwd         (res_fwd),
    .res_fwd_mod     (res_fwd_mod),
    .res_ack         (res_ack),
    .res_ack_kind    (res_ack_kind),
    .res_read        (res_read),
    .res_read_mod    (res_read_mod),
    .res_putm_keep   (res_putm_keep),
    .res_putm_drop   (res_putm_drop),
    .res_buf_wait    (res_buf_wait),
    .inj_armed       (inj_armed),
    .inj_way         (inj_way),
    .inj_mask        (inj_mask),
    .inj_done        (inj_done),
    .ecc_corr        (ecc_corr),
    .ecc_uncorr      (ecc_uncorr),
    .ecc_seen        (ecc_seen),
    .ecc_set         (ecc_set),
    .ecc_way         (ecc_way),
    .ecc_syndrome    (ecc_syndrome),
    .ecc_double      (ecc_double)
  );

  // DIRECTORY WAYS
  ccu_dir_sram u_way0 (
    .clk           (clk_main),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_en       (sram_read_en),
    .read_addr     (sram_read_addr),
    .write_load    (sram_write_load[0]),
    .write_addr_in (sram_write_addr),
    .write_data_in (sram_write_data[31:0]),
    .read_data     (sram_read_data[31:0])
  );

  ccu_dir_sram u_way1 (
    .clk           (clk_main),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_en       (sram_read_en),
    .read_addr     (sram_read_addr),
    .write_load    (sram_write_load[1]),
    .write_addr_in (sram_write_addr),
    .write_data_in (sram_write_data[63:32]),
    .read_data     (sram_read_data[63:32])
  );

  ccu_dir_sram u_way2 (
    .clk           (clk_main),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_en       (sram_read_en),
    .read_addr     (sram_read_addr),
    .write_load    (sram_write_load[2]),
    .write_addr_in (sram_write_addr),
    .write_data_in (sram_write_data[95:64]),
    .read_data     (sram_read_data[95:64])
  );

  ccu_dir_sram u_way3 (
    .clk           (clk_main),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_en       (sram_read_en),
    .read_addr     (sram_read_addr),
    .write_load    (sram_write_load[3]),
    .write_addr_in (sram_write_addr),
    .write_data_in (sram_write_data[127:96]),
    .read_data     (sram_read_data[127:96])
  );

  // LINE BUFFERS
  ccu_line_buffers #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_buffers (
    .clk           (clk_main),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .free_one      (buf_free_one),
    .free_two      (buf_free_two),
    .low           (buf_low),
    .high          (buf_high),
    .freed         (buf_freed),
    .complete      (buf_complete),
    .complete_soon (buf_complete_soon),
    .putm_alloc    (putm_alloc),
    .putm_entry    (putm_entry),
    .putm_we       (putm_we),
    .putm_buf      (putm_buf),
    .putm_data     (putm_data),
    .reply_we      (reply_we),
    .reply_buf     (reply_buf),
    .reply_data    (reply_data),
    .take          (x_valid && res_buf_take),
    .take_entry    (x_idx),
    .take_addr     ({res_rcl_tag, x_set}),
    .take_fwd      (res_fwd),
    .take_mod      (res_fwd_mod),
    .take_core     (x_req_core),
    .take_id       (x_req_id),
    .keep          (x_valid && res_putm_keep),
    .x_buf         (x_buf),
    .stale_free    (stale_free),
    .stale_buf     (stale_buf),
    .wr_valid      (wr_valid),
    .wr_active     (wr_active),
    .wr_buf        (wr_buf),
    .wr_entry      (wr_entry),
    .wr_fwd        (wr_fwd),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .wr_take       (wr_take),
    .wr_ack        (wr_ack),
    .wr_ack_fwd    (wr_ack_fwd),
    .wr_ack_buf    (wr_ack_buf),
    .fwd_valid     (fwd_valid),
    .fwd_core      (fwd_core),
    .fwd_id        (fwd_id),
    .fwd_mod       (fwd_mod),
    .fwd_data      (fwd_data),
    .fwd_last      (fwd_last),
    .fwd_take      (fwd_take)
  );

  // L2 PORT
  ccu_l2_port u_l2 (
    .clk           (clk_main),
    .rst_n         (rst_n),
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
    .x_valid       (x_valid),
    .slot_free     (l2_slot_free),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_core       (rd_core),
    .rd_id         (rd_id),
    .rd_mod        (rd_mod),
    .rd_take       (rd_take),
    .wr_valid      (wr_valid),
    .wr_active     (wr_active),
    .wr_buf        (wr_buf),
    .wr_entry      (wr_entry),
    .wr_fwd        (wr_fwd),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .wr_take       (wr_take),
    .wr_ack        (wr_ack),
    .wr_ack_fwd    (wr_ack_fwd),
    .wr_ack_buf    (wr_ack_buf),
    .wr_ack_entry  (wr_ack_entry),
    .fill_valid    (fill_valid),
    .fill_core     (fill_core),
    .fill_id       (fill_id),
    .fill_mod      (fill_mod),
    .fill_data     (fill_data),
    .fill_last     (fill_last),
    .fill_take     (fill_take)
  );

  // DATA RESPONSES
  ccu_rsp_path u_rsp (
    .clk          (clk_main),
    .rst_n        (rst_n),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_core     (rsp_core),
    .rsp_modified (rsp_modified),
    .rsp_id       (rsp_id),
    .rsp_data     (rsp_data),
    .rsp_last     (rsp_last),
    .fill_valid   (fill_valid),
    .fill_core    (fill_core),
    .fill_id      (fill_id),
    .fill_mod     (fill_mod),
    .fill_data    (fill_data),
    .fill_last    (fill_last),
    .fill_take    (fill_take),
    .fwd_valid    (fwd_valid),
    .fwd_core     (fwd_core),
    .fwd_id       (fwd_id),
    .fwd_mod      (fwd_mod),
    .fwd_data     (fwd_data),
    .fwd_last     (fwd_last),
    .fwd_take     (fwd_take)
  );

  // REGISTERS
  ccu_slice_csr u_csr (
    .clk          (clk_main),
    .rst_n        (rst_n),
    .csr_valid    (csr_valid),
    .csr_write    (csr_write),
    .csr_word     (csr_addr[7:2]),
    .csr_wdata    (csr_wdata),
    .csr_done     (csr_done),
    .csr_rdata    (csr_rdata),
    .csr_snapshot (csr_snapshot),
    .csr_alarm    (csr_alarm),
    .lookup_start (start),
    .ecc_seen     (ecc_seen),
    .ecc_corr     (ecc_corr),
    .ecc_uncorr   (ecc_uncorr),
    .ecc_set      (ecc_set),
    .ecc_way      (ecc_way),
    .ecc_syndrome (ecc_syndrome),
    .ecc_double   (ecc_double),
    .inj_armed    (inj_armed),
    .inj_way      (inj_way),
    .inj_mask     (inj_mask),
    .inj_done     (inj_done)
  );

endmodule
