// Register file on clk_main with the slice register buses.
module ccu_reg_file (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // ACCESS FROM THE REGISTER PORT
  input  wire         access_request,
  input  wire         access_write,
  input  wire [15:2]  access_addr,
  input  wire [31:0]  access_wdata,
  output reg          access_finished,
  output reg  [31:0]  access_rdata,

  // SLICE REGISTER BUSES
  output reg  [3:0]   csr_valid,
  output wire         csr_write,
  output wire [7:0]   csr_addr,
  output wire [31:0]  csr_wdata,
  input  wire [3:0]   csr_done,
  input  wire [127:0] csr_rdata,
  output reg          csr_snapshot,
  input  wire [3:0]   csr_alarm,

  output reg          alarm
);

  localparam [31:0] ID_VALUE = 32'h43435531;

  reg        busy;
  reg        stepping;         // started and not yet done
  reg        kept;             // request held since the start
  reg        finished;
  reg        issued;
  reg        held_write;
  reg [15:2] held_addr;
  reg [31:0] held_wdata;
  reg [31:0] scratch;
  reg [31:0] cycles;
  reg [31:0] cycles_captured;
  reg [3:0]  awaited;          // slice whose answer is due

  // CAPTURE ON START
  wire start = access_request & !busy;
  wire held_clk;

  ccu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .clk_gated   (held_clk)
  );

  always @(posedge held_clk) begin
    held_write <= access_write;
    held_addr <= access_addr;
    held_wdata <= access_wdata;
  end

  // DECODE
  wire       local_space = held_addr[15:5] == 11'd0;
  wire       slice_space = held_addr[15:10] == 6'b000100;
  wire [1:0] slice = held_addr[9:8];
  wire       local_step = stepping & !slice_space;
  wire       issue = stepping & !issued & slice_space;
  wire       slice_back = issued & |(csr_done & awaited);
  wire       local_write = local_step & held_write & local_space;

  wire write_scratch = local_write & (held_addr[4:2] == 3'd1);
  wire write_snapshot = local_write & (held_addr[4:2] == 3'd2);

  wire access_done = local_step | slice_back;

  assign csr_write = held_write;
  assign csr_addr = {held_addr[7:2], 2'b00};
  assign csr_wdata = held_wdata;

  // SEQUENCE
  // An access runs to its end once started. It stays finished until the port drops its request, and one whose
  // request fell on the way ends without finishing, so a register reset never hands its result to the next
  // request. access_finished rises one edge after the read data load, so a main reset that disturbs the load
  // clears the finish before the port can see it.
  // access_done, the read data's load enable, is high only with stepping or issued set. Both are cleared to 0 by
  // the main reset and by the load edge itself, so the enable cannot rise while that reset is asserted, in
  // whatever order the reset reaches the flip-flops.
  wire finish_next = access_request & kept & (finished | access_done);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stepping <= 1'b0;
      kept <= 1'b0;
      finished <= 1'b0;
      access_finished <= 1'b0;
      issued <= 1'b0;
      csr_valid <= 4'd0;
      awaited <= 4'd0;
    end else begin
      busy <= start | (busy & !finished & !access_done) | finish_next;
      stepping <= start | (stepping & !access_done);
      kept <= start | (kept & access_request);
      finished <= finish_next;
      access_finished <= finished;
      issued <= issue | (issued & !slice_back);
      csr_valid <= {4{issue}} & (4'b0001 << slice);
      if (issue) begin
        awaited <= 4'b0001 << slice;
      end
    end
  end

  // READ DATA
  reg [31:0] local_rdata;

  always @* begin
    case (held_addr[4:2])
      3'd0:    local_rdata = ID_VALUE;
      3'd1:    local_rdata = scratch;
      3'd3:    local_rdata = cycles_captured;
      3'd4:    local_rdata = {28'd0, csr_alarm};
      default: local_rdata = 32'd0;
    endcase
  end

  reg [31:0] slice_rdata;
  integer k;

  always @* begin
    slice_rdata = 32'd0;
    for (k = 0; k < 4; k = k + 1) begin
      slice_rdata = slice_rdata | ({32{awaited[k]}} & csr_rdata[32*k +: 32]);
    end
  end

  // Read data keeps no reset, so a result taken before a main reset is still there to
  // be returned once the port sees the domain back.
  wire rdata_clk;

  ccu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .clk_gated   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (slice_back) begin
      access_rdata <= slice_rdata;
    end else if (local_space && !held_write) begin
      access_rdata <= local_rdata;
    end else begin
      access_rdata <= 32'd0;
    end
  end

  // SCRATCH
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (write_scratch) begin
      scratch <= held_wdata;
    end
  end

  // CYCLE COUNTER AND SNAPSHOT
  // The slices register csr_snapshot at their edge before capturing LOOKUPS, so CYCLES is
  // captured one cycle after the pulse to land on the same edge.
  reg snapshot_late;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 32'd0;
      cycles_captured <= 32'd0;
      csr_snapshot <= 1'b0;
      snapshot_late <= 1'b0;
    end else begin
      cycles <= cycles + 32'd1;
      csr_snapshot <= write_snapshot;
      snapshot_late <= csr_snapshot;
      if (snapshot_late) begin
        cycles_captured <= cycles;
      end
    end
  end

  // ALARM
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm <= 1'b0;
    end else begin
      alarm <= |csr_alarm;
    end
  end

endmodule
