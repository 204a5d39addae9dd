// Directory lookup pipeline, stages I to W, with the reset sweep.
module ccu_lookup (
  input  wire         clk,
  input  wire         rst_n,

  // stage I
  input  wire         cand_any,
  input  wire         cand_ok,
  input  wire         cand_queued,
  input  wire [2:0]   cand_idx,
  input  wire [24:0]  cand_addr,
  output wire         start,
  output wire         sweep_done,
  output wire         sram_read_en,
  output wire [7:0]   sram_read_addr,

  // SRAM write registers and capture flops
  output wire [3:0]   sram_write_load,
  output wire [7:0]   sram_write_addr,
  output wire [127:0] sram_write_data,
  input  wire [127:0] sram_read_data,

  // entry fields of the lookup in stage C
  output reg  [2:0]   c_idx,
  input  wire [1:0]   c_op,
  input  wire [1:0]   c_core,
  input  wire         c_finish,
  input  wire         c_evicted,
  input  wire [1:0]   c_way,
  input  wire         c_kind2,
  input  wire         c_has_buf,

  // stage X results
  input  wire         buf_ok,
  output reg          x_valid,
  output reg  [2:0]   x_idx,
  output wire [7:0]   x_set,
  output reg          res_sleep,
  output reg          res_wait,
  output reg          res_done,
  output reg          res_finish,
  output reg          res_evict,
  output reg  [1:0]   res_way,
  output reg  [2:0]   res_acks,
  output reg  [3:0]   res_rcl_mask,
  output reg  [1:0]   res_rcl_kind,
  output reg  [16:0]  res_rcl_tag,
  output reg          res_recall,
  output reg          res_buf_take,
  output reg          res_fwd,
  output reg          res_fwd_mod,
  output reg          res_ack,
  output reg  [1:0]   res_ack_kind,
  output reg          res_read,
  output reg          res_read_mod,
  output reg          res_putm_keep,
  output reg          res_putm_drop,
  output reg          res_buf_wait,

  // ECC log and injection
  input  wire         inj_armed,
  input  wire [1:0]   inj_way,
  input  wire [31:0]  inj_mask,
  output wire         inj_done,
  output reg  [2:0]   ecc_corr,
  output reg  [2:0]   ecc_uncorr,
  output reg          ecc_seen,
  output reg  [7:0]   ecc_set,
  output reg  [1:0]   ecc_way,
  output reg  [5:0]   ecc_syndrome,
  output reg          ecc_double
);

  localparam [1:0] OP_GETS = 2'd0;
  localparam [1:0] OP_GETM = 2'd1;
  localparam [1:0] OP_PUTS = 2'd2;
  localparam [1:0] OP_PUTM = 2'd3;

  localparam [1:0] MSI_I = 2'd0;
  localparam [1:0] MSI_S = 2'd1;
  localparam [1:0] MSI_M = 2'd2;
  localparam [1:0] MSI_POISON = 2'd3;

  localparam [2:0] T_NONE = 3'd0;
  localparam [2:0] T_INV = 3'd1;
  localparam [2:0] T_RECALL = 3'd2;
  localparam [2:0] T_EVICT = 3'd3;

  localparam [1:0] RCL_INV = 2'd0;
  localparam [1:0] RCL_TO_S = 2'd1;
  localparam [1:0] RCL_TO_I = 2'd2;

  localparam [1:0] ACK_GRANT_M = 2'd0;
  localparam [1:0] ACK_PUT = 2'd1;
  localparam [1:0] ACK_ERROR = 2'd2;


  // RESET SWEEP
  reg       sweep_active;
  reg       sweep_last;   // last sweep write still in its W cycle
  reg [7:0] sweep_set;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_last <= 1'b0;
      sweep_set <= 8'd0;
    end else begin
      sweep_last <= sweep_active;
      if (sweep_active) begin
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'd255)
          sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_done = !sweep_active && !sweep_last;

  // STAGE I
  reg        r_valid;
  reg        c_valid;
  reg        e_valid;
  reg        w_write;
  reg [2:0]  r_idx;
  reg [24:0] r_addr;
  reg [24:0] c_addr;
  reg [24:0] x_addr;

  // A lookup one cycle ahead is still beyond the bypass, and a write in W holds the single port. A lookup in X
  // blocks only while another request waits, so that a queue keeps the writes on the parity opposite the reads.
  wire slot_ok = sweep_done && !r_valid && !w_write && !(x_valid && cand_queued);

  assign start = slot_ok && cand_ok;
  assign sram_read_en = slot_ok && cand_any;
  assign sram_read_addr = cand_addr[7:0];

  // STAGE R
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      c_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      r_valid <= start;
      c_valid <= r_valid;
      e_valid <= x_valid;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      r_idx <= cand_idx;
      r_addr <= cand_addr;
    end
    if (r_valid) begin
      c_idx <= r_idx;
      c_addr <= r_addr;
    end
  end

  // STAGE C: CORRECTION
  wire [103:0] corrected;
  wire [3:0]   single;
  wire [3:0]   double;
  wire [23:0]  syndrome;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_dec
      ccu_secded_dec u_dec (
        .codeword (sram_read_data[g*32 +: 32]),
        .data     (corrected[g*26 +: 26]),
        .single   (single[g]),
        .double   (double[g]),
        .syndrome (syndrome[g*6 +: 6])
      );
    end
  endgenerate

  // STAGE C: BYPASS
  // Updates of the two previous lookups, each live for the three cycles before its write can be read back.
  reg [7:0]   xr_set;
  reg [3:0]   xr_wen;
  reg [103:0] xr_data;
  reg [1:0]   xr_age;
  reg [7:0]   pr_set;
  reg [3:0]   pr_wen;
  reg [103:0] pr_data;
  reg [1:0]   pr_age;

  wire [7:0]  c_set = c_addr[7:0];
  wire [16:0] c_tag = c_addr[24:8];
  wire        xr_match = (xr_age != 2'd3) && (xr_set == c_set);
  wire        pr_match = (pr_age != 2'd3) && (pr_set == c_set);

  reg [103:0] entry;
  reg [3:0]   sbe;
  reg [3:0]   dbe;
  reg [3:0]   fix_wen;
  reg [103:0] fix_data;

  always @(*) begin : bypass
    integer w;
    for (w = 0; w < 4; w = w + 1) begin
      if (xr_match && xr_wen[w])
        entry[w*26 +: 26] = xr_data[w*26 +: 26];
      else if (pr_match && pr_wen[w])
        entry[w*26 +: 26] = pr_data[w*26 +: 26];
      else
        entry[w*26 +: 26] = corrected[w*26 +: 26];

      // a bypassed way is repaired by the newer write, so it is neither written back nor counted
      sbe[w] = c_valid && single[w] && !(xr_match && xr_wen[w]) && !(pr_match && pr_wen[w]);
      dbe[w] = c_valid && double[w] && !(xr_match && xr_wen[w]) && !(pr_match && pr_wen[w]);
      fix_wen[w] = sbe[w] || dbe[w];
      fix_data[w*26 +: 26] = entry[w*26 +: 26];
      if (dbe[w])
        fix_data[w*26+17 +: 2] = MSI_POISON;
    end
  end

  // STAGE C: WAY CLASSES
  reg [3:0] hit;
  reg [3:0] free;
  reg [3:0] stable;
  reg [3:0] poison;
  reg [3:0] busy;
  reg [1:0] rr;

  wire [3:0] core_bit = 4'b0001 << c_core;

  always @(*) begin : classes
    integer w;
    for (w = 0; w < 4; w = w + 1) begin
      poison[w] = dbe[w] || (entry[w*26+17 +: 2] == MSI_POISON);
      busy[w] = entry[w*26+23 +: 3] != T_NONE;
      hit[w] = !poison[w] && (busy[w] || entry[w*26+17 +: 2] != MSI_I) && (entry[w*26 +: 17] == c_tag);
      free[w] = (!poison[w] && !busy[w] && entry[w*26+17 +: 2] == MSI_I) || (c_evicted && c_way == w[1:0]);
      stable[w] = !poison[w] && !busy[w] && entry[w*26+17 +: 2] != MSI_I;
    end
  end

  reg [1:0] hit_way;
  reg [1:0] free_way;
  reg [1:0] victim_way;
  reg       victim_any;
  reg [1:0] rot;

  always @(*) begin : choose
    integer w;
    hit_way = 2'd0;
    for (w = 3; w >= 0; w = w - 1)
      if (hit[w])
        hit_way = w[1:0];

    free_way = 2'd0;
    for (w = 3; w >= 0; w = w - 1)
      if (free[w])
        free_way = w[1:0];
    if (c_evicted)
      free_way = c_way;

    victim_way = 2'd0;
    victim_any = 1'b0;
    for (w = 3; w >= 0; w = w - 1) begin
      rot = rr + w[1:0];
      if (stable[rot]) begin
        victim_way = rot;
        victim_any = 1'b1;
      end
    end
  end

  wire [1:0]  hit_msi = entry[hit_way*26+17 +: 2];
  wire [3:0]  hit_sharers = entry[hit_way*26+19 +: 4];
  wire [1:0]  victim_msi = entry[victim_way*26+17 +: 2];
  wire [3:0]  victim_sharers = entry[victim_way*26+19 +: 4];
  wire [3:0]  own_sharers = entry[c_way*26+19 +: 4];

  // STAGE C: ECC EVENTS
  reg [1:0] err_way;

  always @(*) begin : errors
    integer w;
    err_way = 2'd0;
    for (w = 3; w >= 0; w = w - 1)
      if (sbe[w] || dbe[w])
        err_way = w[1:0];
  end

  // STAGE C REGISTERS
  reg [1:0]   x_op;
  reg [1:0]   x_core;
  reg         x_finish;
  reg         x_evicted;
  reg [1:0]   x_way;
  reg         x_kind2;
  reg         x_has_buf;
  reg         x_hit;
  reg [1:0]   x_hit_way;
  reg         x_hit_busy;
  reg [1:0]   x_hit_msi;
  reg [3:0]   x_hit_sharers;
  reg         x_poison;
  reg         x_free;
  reg [1:0]   x_free_way;
  reg         x_victim;
  reg [1:0]   x_victim_way;
  reg [1:0]   x_victim_msi;
  reg [3:0]   x_victim_sharers;
  reg [3:0]   x_own_sharers;
  reg         x_own_listed;
  reg [3:0]   x_fix_wen;
  reg [103:0] x_fix_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      ecc_seen <= 1'b0;
      ecc_corr <= 3'd0;
      ecc_uncorr <= 3'd0;
    end else begin
      x_valid <= c_valid;
      ecc_seen <= |(sbe | dbe);
      ecc_corr <= {2'd0, sbe[0]} + {2'd0, sbe[1]} + {2'd0, sbe[2]} + {2'd0, sbe[3]};
      ecc_uncorr <= {2'd0, dbe[0]} + {2'd0, dbe[1]} + {2'd0, dbe[2]} + {2'd0, dbe[3]};
    end
  end

  always @(posedge clk) begin
    if (c_valid) begin
      x_idx <= c_idx;
      x_addr <= c_addr;
      x_op <= c_op;
      x_core <= c_core;
      x_finish <= c_finish;
      x_evicted <= c_evicted;
      x_way <= c_way;
      x_kind2 <= c_kind2;
      x_has_buf <= c_has_buf;
      x_hit <= |hit;
      x_hit_way <= hit_way;
      x_hit_busy <= |(hit & busy);
      x_hit_msi <= hit_msi;
      x_hit_sharers <= hit_sharers;
      x_poison <= |poison;
      x_free <= |free;
      x_free_way <= free_way;
      x_victim <= victim_any;
      x_victim_way <= victim_way;
      x_victim_msi <= victim_msi;
      x_victim_sharers <= victim_sharers;
      x_own_sharers <= own_sharers;
      x_own_listed <= |(own_sharers & core_bit);
      x_fix_wen <= fix_wen;
      x_fix_data <= fix_data;
      ecc_set <= c_set;
      ecc_way <= err_way;
      ecc_syndrome <= syndrome[err_way*6 +: 6];
      ecc_double <= dbe[err_way];
    end
  end

  // STAGE X: TRANSITION
  assign x_set = x_addr[7:0];

  wire [3:0]  x_core_bit = 4'b0001 << x_core;
  wire [16:0] x_tag = x_addr[24:8];

  // The sharer counts, the requester's bit and the victim's tag are taken from the stage C registers, to keep them
  // out of the correction cycle. Every way's tag stands unchanged in x_fix_data.
  wire [3:0]  x_others = x_hit_sharers & ~x_core_bit;
  wire        x_listed = |(x_hit_sharers & x_core_bit);
  wire [2:0]  x_others_count = {2'd0, x_others[0]} + {2'd0, x_others[1]} + {2'd0, x_others[2]} + {2'd0, x_others[3]};
  wire [16:0] x_victim_tag = x_fix_data[x_victim_way*26 +: 17];
  wire [2:0]  x_victim_count = {2'd0, x_victim_sharers[0]} + {2'd0, x_victim_sharers[1]} + {2'd0, x_victim_sharers[2]} +
                               {2'd0, x_victim_sharers[3]};

  reg        upd_wen;
  reg [1:0]  upd_way;
  reg [25:0] upd_data;
  reg        rr_step;

  always @(*) begin
    upd_wen = 1'b0;
    upd_way = x_hit_way;
    upd_data = 26'd0;
    rr_step = 1'b0;
    res_sleep = 1'b0;
    res_wait = 1'b0;
    res_done = 1'b0;
    res_finish = 1'b0;
    res_evict = 1'b0;
    res_way = x_hit_way;
    res_acks = 3'd0;
    res_rcl_mask = 4'd0;
    res_rcl_kind = RCL_INV;
    res_rcl_tag = x_tag;
    res_recall = 1'b0;
    res_buf_take = 1'b0;
    res_fwd = 1'b0;
    res_fwd_mod = 1'b0;
    res_ack = 1'b0;
    res_ack_kind = ACK_PUT;
    res_read = 1'b0;
    res_read_mod = 1'b0;
    res_putm_keep = 1'b0;
    res_putm_drop = 1'b0;
    res_buf_wait = 1'b0;

    if (x_finish) begin
      // completion lookup: final state of the line, transient cleared
      upd_wen = 1'b1;
      upd_way = x_way;
      res_done = 1'b1;
      if (x_op == OP_GETS) begin
        // a reply from the writeback buffer leaves the old owner without a copy
        upd_data = {T_NONE, x_core_bit | (x_kind2 ? 4'd0 : x_own_sharers), MSI_S, x_tag};
      end else begin
        upd_data = {T_NONE, x_core_bit, MSI_M, x_tag};
        if (!x_has_buf) begin
          res_ack = x_own_listed;
          res_ack_kind = ACK_GRANT_M;
          res_read = !x_own_listed;
          res_read_mod = 1'b1;
        end
      end
    end else if (x_hit_busy) begin
      res_sleep = 1'b1;
    end else if (x_hit) begin
      case (x_op)
        OP_GETS: begin
          if (x_hit_msi == MSI_M) begin
            if (buf_ok) begin
              upd_wen = 1'b1;
              upd_data = {T_RECALL, x_hit_sharers, x_hit_msi, x_tag};
              res_wait = 1'b1;
              res_finish = 1'b1;
              res_rcl_mask = x_hit_sharers;
              res_rcl_kind = RCL_TO_S;
              res_recall = 1'b1;
              res_buf_take = 1'b1;
              res_fwd = 1'b1;
            end else begin
              res_sleep = 1'b1;
              res_buf_wait = 1'b1;
            end
          end else begin
            upd_wen = 1'b1;
            upd_data = {T_NONE, x_hit_sharers | x_core_bit, MSI_S, x_tag};
            res_done = 1'b1;
            res_read = 1'b1;
          end
        end
        OP_GETM: begin
          if (x_others != 4'd0 && x_hit_msi == MSI_M) begin
            if (buf_ok) begin
              upd_wen = 1'b1;
              upd_data = {T_RECALL, x_hit_sharers, x_hit_msi, x_tag};
              res_wait = 1'b1;
              res_finish = 1'b1;
              res_rcl_mask = x_hit_sharers;
              res_rcl_kind = RCL_TO_I;
              res_recall = 1'b1;
              res_buf_take = 1'b1;
              res_fwd = 1'b1;
              res_fwd_mod = 1'b1;
            end else begin
              res_sleep = 1'b1;
              res_buf_wait = 1'b1;
            end
          end else if (x_others != 4'd0) begin
            upd_wen = 1'b1;
            upd_data = {T_INV, x_hit_sharers, x_hit_msi, x_tag};
            res_wait = 1'b1;
            res_finish = 1'b1;
            res_acks = x_others_count;
            res_rcl_mask = x_others;
          end else begin
            upd_wen = 1'b1;
            upd_data = {T_NONE, x_core_bit, MSI_M, x_tag};
            res_done = 1'b1;
            res_ack = x_listed;
            res_ack_kind = ACK_GRANT_M;
            res_read = !x_listed;
            res_read_mod = 1'b1;
          end
        end
        OP_PUTS: begin
          upd_wen = 1'b1;
          if (x_others != 4'd0)
            upd_data = {T_NONE, x_others, x_hit_msi, x_tag};
          res_done = 1'b1;
          res_ack = 1'b1;
        end
        default: begin
          res_done = 1'b1;
          res_ack = 1'b1;
          if (x_hit_msi == MSI_M && x_hit_sharers == x_core_bit) begin
            upd_wen = 1'b1;
            res_putm_keep = 1'b1;
          end else begin
            res_putm_drop = 1'b1;
          end
        end
      endcase
    end else if (x_op == OP_PUTS) begin
      res_done = 1'b1;
      res_ack = 1'b1;
    end else if (x_op == OP_PUTM) begin
      res_done = 1'b1;
      res_ack = 1'b1;
      res_ack_kind = x_poison ? ACK_ERROR : ACK_PUT;
      res_putm_drop = 1'b1;
    end else if (x_poison) begin
      // the line may sit in the poisoned way, so no copy is granted; a way freed by an eviction is released
      res_done = 1'b1;
      res_ack = 1'b1;
      res_ack_kind = ACK_ERROR;
      upd_wen = x_evicted;
      upd_way = x_way;
    end else if (x_free) begin
      upd_wen = 1'b1;
      upd_way = x_free_way;
      upd_data = {T_NONE, x_core_bit, (x_op == OP_GETM) ? MSI_M : MSI_S, x_tag};
      res_done = 1'b1;
      res_read = 1'b1;
      res_read_mod = x_op == OP_GETM;
    end else if (x_victim && (x_victim_msi != MSI_M || buf_ok)) begin
      upd_wen = 1'b1;
      upd_way = x_victim_way;
      upd_data = {T_EVICT, x_victim_sharers, x_victim_msi, x_victim_tag};
      rr_step = 1'b1;
      res_wait = 1'b1;
      res_evict = 1'b1;
      res_way = x_victim_way;
      res_rcl_mask = x_victim_sharers;
      res_rcl_tag = x_victim_tag;
      if (x_victim_msi == MSI_M) begin
        res_rcl_kind = RCL_TO_I;
        res_recall = 1'b1;
        res_buf_take = 1'b1;
      end else begin
        res_acks = x_victim_count;
      end
    end else begin
      res_sleep = 1'b1;
      res_buf_wait = x_victim;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rr <= 2'd0;
    else if (x_valid && rr_step)
      rr <= x_victim_way + 2'd1;
  end

  // STAGE X REGISTER
  always @(posedge clk or negedge rst_n) begin : xr_enable
    integer w;
    if (!rst_n) begin
      xr_wen <= 4'd0;
      xr_age <= 2'd3;
      pr_wen <= 4'd0;
      pr_age <= 2'd3;
    end else if (x_valid) begin
      for (w = 0; w < 4; w = w + 1)
        xr_wen[w] <= x_fix_wen[w] || (upd_wen && upd_way == w[1:0]);
      xr_age <= 2'd0;
      pr_wen <= xr_wen;
      pr_age <= (xr_age == 2'd3) ? 2'd3 : xr_age + 2'd1;
    end else begin
      if (xr_age != 2'd3)
        xr_age <= xr_age + 2'd1;
      if (pr_age != 2'd3)
        pr_age <= pr_age + 2'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      w_write <= 1'b0;
    else
      w_write <= e_valid && |xr_wen;
  end

  always @(posedge clk) begin : xr_fill
    integer w;
    if (x_valid) begin
      xr_set <= x_addr[7:0];
      for (w = 0; w < 4; w = w + 1)
        xr_data[w*26 +: 26] <= (upd_wen && upd_way == w[1:0]) ? upd_data : x_fix_data[w*26 +: 26];
      pr_set <= xr_set;
      pr_data <= xr_data;
    end
  end

  // STAGE E: ENCODE
  wire [127:0] encoded;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_enc
      ccu_secded_enc u_enc (
        .data     (xr_data[g*26 +: 26]),
        .codeword (encoded[g*32 +: 32])
      );
    end
  endgenerate

  wire [3:0] inject = {4{inj_armed && e_valid}} & xr_wen & (4'b0001 << inj_way);

  assign inj_done = |inject;

  // WRITE REGISTER LOAD
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_write
      assign sram_write_load[g] = sweep_active || (e_valid && xr_wen[g]);
      assign sram_write_data[g*32 +: 32] = sweep_active ? 32'd0 : encoded[g*32 +: 32] ^ (inject[g] ? inj_mask : 32'd0);
    end
  endgenerate

  assign sram_write_addr = sweep_active ? sweep_set : xr_set;

endmodule
