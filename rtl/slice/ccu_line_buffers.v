// Line buffers with the writeback-before-forward sequencer.
module ccu_line_buffers #(
  parameter LINE_BUFFERS = 2
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,

  // allocation and status
  output wire                    free_one,
  output wire                    free_two,
  output wire [2:0]              low,
  output wire [2:0]              high,
  output wire                    freed,
  output wire [LINE_BUFFERS-1:0] complete,
  output wire [LINE_BUFFERS-1:0] complete_soon,

  // PutM beats
  input  wire                    putm_alloc,
  input  wire [2:0]              putm_entry,
  input  wire                    putm_we,
  input  wire [2:0]              putm_buf,
  input  wire [63:0]             putm_data,

  // recall reply beats
  input  wire                    reply_we,
  input  wire [2:0]              reply_buf,
  input  wire [63:0]             reply_data,

  // stage X and stale PutM release
  input  wire                    take,
  input  wire [2:0]              take_entry,
  input  wire [24:0]             take_addr,
  input  wire                    take_fwd,
  input  wire                    take_mod,
  input  wire [1:0]              take_core,
  input  wire [3:0]              take_id,
  input  wire                    keep,
  input  wire [2:0]              x_buf,
  input  wire                    stale_free,
  input  wire [2:0]              stale_buf,

  // L2 write
  output wire                    wr_valid,
  output reg                     wr_active,
  output wire [2:0]              wr_buf,
  output wire [2:0]              wr_entry,
  output wire                    wr_fwd,
  output wire [24:0]             wr_addr,
  output wire [63:0]             wr_data,
  output wire                    wr_last,
  input  wire                    wr_take,
  input  wire                    wr_ack,
  input  wire                    wr_ack_fwd,
  input  wire [2:0]              wr_ack_buf,

  // forward
  output wire                    fwd_valid,
  output wire [1:0]              fwd_core,
  output wire [3:0]              fwd_id,
  output wire                    fwd_mod,
  output wire [63:0]             fwd_data,
  output wire                    fwd_last,
  input  wire                    fwd_take
);

  localparam N = LINE_BUFFERS;


  // BUFFER STATE
  reg [N-1:0]    used;
  reg [N-1:0]    wr_en;
  reg [N-1:0]    release_now;   // freed in this cycle: write out or stale PutM acknowledged
  reg [N-1:0]    wr_sent;
  reg [N-1:0]    acked;
  reg [N-1:0]    fwd;
  reg [N-1:0]    fwd_sent;
  reg [N-1:0]    fwd_done;
  reg [N-1:0]    mods;
  reg [N*3-1:0]  beats;
  reg [N*2-1:0]  cores;
  reg [N*4-1:0]  ids;
  reg [N*3-1:0]  owners;
  reg [N*25-1:0] addrs;

  reg [2:0]      wr_cur;
  reg [1:0]      wr_beat;
  reg            fwd_active;
  reg [2:0]      fwd_cur;
  reg [1:0]      fwd_beat;

  // STATUS
  reg [N-1:0] beat_we;
  reg [N-1:0] freeing;
  reg [N-1:0] wr_ready;
  reg [N-1:0] fwd_ready;
  reg [2:0]   low_idx;
  reg [2:0]   high_idx;
  reg [2:0]   wr_first;
  reg [2:0]   fwd_first;
  reg [3:0]   free_count;

  always @(*) begin : status
    integer b;
    free_count = 4'd0;
    low_idx = 3'd0;
    high_idx = 3'd0;
    wr_first = 3'd0;
    fwd_first = 3'd0;
    for (b = N - 1; b >= 0; b = b - 1) begin
      beat_we[b] = (putm_we && putm_buf == b[2:0]) || (reply_we && reply_buf == b[2:0]);
      freeing[b] = used[b] && (release_now[b] || (acked[b] && fwd_done[b]));
      wr_ready[b] = used[b] && wr_en[b] && !wr_sent[b] && beats[b*3 +: 3] == 3'd4;
      // Forward and retire on the write acknowledge, not on the slice's own last-beat handshake.
      // The top's bank port stage can take that beat well before the bank does.
      fwd_ready[b] = used[b] && fwd[b] && acked[b] && !fwd_sent[b];
      if (!used[b])
        low_idx = b[2:0];
      if (wr_ready[b])
        wr_first = b[2:0];
      if (fwd_ready[b])
        fwd_first = b[2:0];
    end
    for (b = 0; b < N; b = b + 1) begin
      if (!used[b])
        high_idx = b[2:0];
      free_count = free_count + {3'd0, !used[b]};
    end
  end

  assign free_one = free_count != 4'd0;
  assign free_two = free_count > 4'd1;
  assign low = low_idx;
  assign high = high_idx;
  assign freed = |freeing;

  genvar g;
  generate
    for (g = 0; g < N; g = g + 1) begin : g_status
      assign complete[g] = beats[g*3 +: 3] == 3'd4;
      assign complete_soon[g] = complete[g] || (beats[g*3 +: 3] == 3'd3 && beat_we[g]);
    end
  endgenerate

  // STATE UPDATE
  always @(posedge clk or negedge rst_n) begin : buffers
    integer b;
    if (!rst_n) begin
      used <= {N{1'b0}};
      wr_en <= {N{1'b0}};
      release_now <= {N{1'b0}};
      wr_sent <= {N{1'b0}};
      acked <= {N{1'b0}};
      fwd <= {N{1'b0}};
      fwd_sent <= {N{1'b0}};
      fwd_done <= {N{1'b0}};
      mods <= {N{1'b0}};
      beats <= {N*3{1'b0}};
    end else begin
      for (b = 0; b < N; b = b + 1) begin
        if (freeing[b])
          used[b] <= 1'b0;

        // A buffer that forwards nothing goes once its last beat is in the L2 egress. A write acknowledge
        // after that belongs to the table entry alone, since the buffer may already serve another line.
        release_now[b] <= (stale_free && stale_buf == b[2:0]) || (wr_take && wr_last && wr_cur == b[2:0] && !fwd[b]);

        if (beat_we[b])
          beats[b*3 +: 3] <= beats[b*3 +: 3] + 3'd1;

        if (putm_alloc && low_idx == b[2:0]) begin
          used[b] <= 1'b1;
          wr_en[b] <= 1'b0;
          wr_sent[b] <= 1'b0;
          acked[b] <= 1'b0;
          fwd[b] <= 1'b0;
          fwd_sent[b] <= 1'b0;
          fwd_done[b] <= 1'b0;
          beats[b*3 +: 3] <= 3'd0;
        end

        if (take && high_idx == b[2:0]) begin
          used[b] <= 1'b1;
          wr_en[b] <= 1'b1;
          wr_sent[b] <= 1'b0;
          acked[b] <= 1'b0;
          fwd[b] <= take_fwd;
          fwd_sent[b] <= 1'b0;
          fwd_done[b] <= 1'b0;
          mods[b] <= take_mod;
          beats[b*3 +: 3] <= 3'd0;
        end

        if (keep && x_buf == b[2:0])
          wr_en[b] <= 1'b1;

        if (wr_take && !wr_active && wr_first == b[2:0])
          wr_sent[b] <= 1'b1;
        if (wr_ack && wr_ack_fwd && wr_ack_buf == b[2:0])
          acked[b] <= 1'b1;

        if (fwd_take && !fwd_active && fwd_first == b[2:0])
          fwd_sent[b] <= 1'b1;
        if (fwd_take && fwd_last && fwd_cur == b[2:0])
          fwd_done[b] <= 1'b1;
      end
    end
  end

  // BUFFER FIELDS
  always @(posedge clk) begin : fields
    integer b;
    for (b = 0; b < N; b = b + 1) begin
      if (putm_alloc && low_idx == b[2:0])
        owners[b*3 +: 3] <= putm_entry;
      if (take && high_idx == b[2:0]) begin
        owners[b*3 +: 3] <= take_entry;
        cores[b*2 +: 2] <= take_core;
        ids[b*4 +: 4] <= take_id;
      end
      if ((take && high_idx == b[2:0]) || (keep && x_buf == b[2:0]))
        addrs[b*25 +: 25] <= take_addr;
    end
  end

  // BURST SEQUENCING
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_active <= 1'b0;
      wr_cur <= 3'd0;
      wr_beat <= 2'd0;
      fwd_active <= 1'b0;
      fwd_cur <= 3'd0;
      fwd_beat <= 2'd0;
    end else begin
      if (wr_take) begin
        wr_active <= !wr_last;
        wr_cur <= wr_buf;
        wr_beat <= wr_active ? wr_beat + 2'd1 : 2'd1;
      end
      if (fwd_take) begin
        fwd_active <= !fwd_last;
        fwd_cur <= fwd_active ? fwd_cur : fwd_first;
        fwd_beat <= fwd_active ? fwd_beat + 2'd1 : 2'd1;
      end
    end
  end

  // LINE DATA
  wire [N*256-1:0] store;

  generate
    for (g = 0; g < N; g = g + 1) begin : g_line
      wire [3:0] line_we = {4{beat_we[g]}} & (4'b0001 << beats[g*3 +: 2]);

      ccu_line_store u_store (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (line_we),
        .write_data ((putm_we && putm_buf == g) ? putm_data : reply_data),
        .data       (store[g*256 +: 256])
      );
    end
  endgenerate

  // OFFERS
  wire [2:0] fwd_buf = fwd_active ? fwd_cur : fwd_first;
  wire [N-1:0] fwd_select = {{(N-1){1'b0}}, 1'b1} << fwd_buf;
  wire [N-1:0] wr_select = {{(N-1){1'b0}}, 1'b1} << wr_buf;

  reg [255:0] wr_line;
  reg [255:0] fwd_line;

  always @(*) begin : readout
    integer b;
    wr_line = store[255:0];
    fwd_line = store[255:0];
    for (b = 1; b < N; b = b + 1) begin
      if (wr_buf == b[2:0])
        wr_line = store[b*256 +: 256];
      if (fwd_buf == b[2:0])
        fwd_line = store[b*256 +: 256];
    end
  end

  assign wr_valid = wr_active || |wr_ready;
  assign wr_buf = wr_active ? wr_cur : wr_first;
  assign wr_entry = owners[wr_buf*3 +: 3];
  assign wr_fwd = |(fwd & wr_select);
  assign wr_addr = addrs[wr_buf*25 +: 25];
  assign wr_data = wr_line[{wr_active ? wr_beat : 2'd0, 6'd0} +: 64];
  assign wr_last = wr_active && wr_beat == 2'd3;

  assign fwd_valid = fwd_active || |fwd_ready;
  assign fwd_core = cores[fwd_buf*2 +: 2];
  assign fwd_id = ids[fwd_buf*4 +: 4];
  assign fwd_mod = |(mods & fwd_select);
  assign fwd_data = fwd_line[{fwd_active ? fwd_beat : 2'd0, 6'd0} +: 64];
  assign fwd_last = fwd_active && fwd_beat == 2'd3;

endmodule
