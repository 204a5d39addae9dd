`timescale 1ns/1ps
// Register port and register file under a main reset whose assertion reaches the register file's flip-flops at
// different times. An asynchronous reset has no bound on its skew at assertion, so each trial lets the reset reach
// one chosen flip-flop (or the upper half of SCRATCH, or both busy and that half) 100 ps after the others. The
// reset is asserted 50 ps before each clk_main edge from the read data load (edge E) to after the fall of busy,
// while a read of SCRATCH or of a slice register that holds 0xA5A55A5A is in flight. Checks:
//   - from an assertion after E to the release, access_rdata keeps the value it had (its load enable cannot rise);
//   - a read whose finish was taken by the finish synchronizer before the assertion (edge E+2 or earlier) returns
//     0xA5A55A5A;
//   - every read returns the register's value from before the reset (0xA5A55A5A) or after it (0).
// The last line is RESET SKEW PASS or RESET SKEW FAIL with the count of failed trials.
module ccu_reg_reset_skew_tb;

  localparam real MAIN_NS = 7.5;
  localparam real REG_NS = 30.0;
  localparam [31:0] VALUE = 32'hA5A5_5A5A;
  localparam [15:0] REG_SCRATCH = 16'h0004;
  localparam [15:0] SLICE1_REG = 16'h1110;   // slice space, slice 1
  localparam int LATE_KINDS = 9;

  logic clk_main = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_main_n = 1'b0;
  logic rst_reg_n = 1'b0;
  wire  test_mode = 1'b0;
  wire  scan_en = 1'b0;

  always #(MAIN_NS / 2) clk_main = !clk_main;
  initial begin
    #1.3;
    forever #(REG_NS / 2) clk_reg = !clk_reg;
  end

  // RESET SYNCHRONIZERS, AS IN THE TOP
  wire rst_main_sync_n;
  wire rst_reg_sync_n;
  wire rst_main_in_reg_n;
  wire rst_reg_in_main_n;

  ccu_reset_sync u_main_reset (.clk(clk_main), .rst_in_n(rst_main_n), .test_mode(test_mode), .rst_out_n(rst_main_sync_n));
  ccu_reset_sync u_reg_reset (.clk(clk_reg), .rst_in_n(rst_reg_n), .test_mode(test_mode), .rst_out_n(rst_reg_sync_n));
  ccu_reset_sync u_main_reset_in_reg (.clk(clk_reg), .rst_in_n(rst_main_n), .test_mode(test_mode), .rst_out_n(rst_main_in_reg_n));
  ccu_reset_state_sync u_reg_reset_in_main (.clk(clk_main), .rst_in_n(rst_reg_n), .test_mode(test_mode), .rst_out_n(rst_reg_in_main_n));

  // PORT AND FILE
  logic        cfg_req = 1'b0;
  wire         cfg_ack;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire  [31:0] cfg_rdata;
  wire         cfg_alarm;

  wire         access_request;
  wire         access_write;
  wire [15:2]  access_addr;
  wire [31:0]  access_wdata;
  wire         access_finished;
  wire [31:0]  access_rdata;
  wire         alarm;

  wire [3:0]   csr_valid;
  wire         csr_write;
  wire [7:0]   csr_addr;
  wire [31:0]  csr_wdata;
  logic [3:0]  csr_done;
  logic [127:0] csr_rdata;
  wire         csr_snapshot;

  ccu_reg_port u_reg_port (
    .scan_en(scan_en), .clk_reg(clk_reg), .rst_reg_n(rst_reg_sync_n), .rst_main_in_reg_n(rst_main_in_reg_n),
    .cfg_req(cfg_req), .cfg_ack(cfg_ack), .cfg_write(cfg_write), .cfg_addr(cfg_addr[15:2]), .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata), .cfg_alarm(cfg_alarm), .clk_main(clk_main), .rst_reg_in_main_n(rst_reg_in_main_n),
    .access_request(access_request), .access_write(access_write), .access_addr(access_addr),
    .access_wdata(access_wdata), .access_finished(access_finished), .access_rdata(access_rdata), .alarm(alarm)
  );

  ccu_reg_file u_reg_file (
    .clk(clk_main), .rst_n(rst_main_sync_n), .scan_en(scan_en), .access_request(access_request),
    .access_write(access_write), .access_addr(access_addr), .access_wdata(access_wdata),
    .access_finished(access_finished), .access_rdata(access_rdata), .csr_valid(csr_valid), .csr_write(csr_write),
    .csr_addr(csr_addr), .csr_wdata(csr_wdata), .csr_done(csr_done), .csr_rdata(csr_rdata),
    .csr_snapshot(csr_snapshot), .csr_alarm(4'd0), .alarm(alarm)
  );

  // SLICE REGISTERS
  // One register per slice, cleared by the main reset as the slices' registers are; csr_done answers one edge after
  // csr_valid with the register's value, as a slice does.
  logic [31:0] slice_reg [4];

  always @(posedge clk_main or negedge rst_main_sync_n) begin
    if (!rst_main_sync_n) begin
      csr_done <= '0;
      csr_rdata <= '0;
      for (int n = 0; n < 4; n++) slice_reg[n] <= '0;
    end else begin
      csr_done <= csr_valid;
      for (int n = 0; n < 4; n++) begin
        if (csr_valid[n] && csr_write) slice_reg[n] <= csr_wdata;
        if (csr_valid[n]) csr_rdata[32*n +: 32] <= csr_write ? 32'd0 : slice_reg[n];
      end
    end
  end

  // HOST
  int failures = 0;
  int trials = 0;

  task automatic fail(string what);
    failures++;
    $display("FAIL %s", what);
  endtask

  task automatic drive_point();
    @(posedge clk_reg);
    #(REG_NS * 0.25);
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata, output bit ok);
    int waited = 0;
    ok = 1'b0;
    drive_point();
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    while (!cfg_ack) begin
      drive_point();
      if (++waited > 200) begin
        cfg_req = 1'b0;
        return;
      end
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    while (cfg_ack) begin
      drive_point();
      if (++waited > 400) return;
    end
    ok = 1'b1;
  endtask

  // SKEWED ASSERTION
  // The named flip-flop keeps its value for 100 ps after rst_main_n falls and is then cleared, as a late arrival
  // of the reset at its pin would do.
  // Trial kinds 1 to 7 make one flip-flop late, and kind 8 makes busy and scratch[31:16] late together.
  function automatic int late_mask(int kind);
    return kind == 8 ? 8'b1000_0010 : kind == 0 ? 0 : 1 << kind;
  endfunction

  function automatic string late_name(int kind);
    case (kind)
      0: return "none";
      1: return "busy";
      2: return "kept";
      3: return "finished";
      4: return "issued";
      5: return "awaited";
      6: return "stepping";
      7: return "scratch[31:16]";
      default: return "busy and scratch[31:16]";
    endcase
  endfunction

  task automatic assert_skewed(int kind);
    int late = late_mask(kind);
    if (late[1]) begin if (u_reg_file.busy) force u_reg_file.busy = 1'b1; else force u_reg_file.busy = 1'b0; end
    if (late[2]) begin if (u_reg_file.kept) force u_reg_file.kept = 1'b1; else force u_reg_file.kept = 1'b0; end
    if (late[3]) begin if (u_reg_file.finished) force u_reg_file.finished = 1'b1; else force u_reg_file.finished = 1'b0; end
    if (late[4]) begin if (u_reg_file.issued) force u_reg_file.issued = 1'b1; else force u_reg_file.issued = 1'b0; end
    if (late[5]) begin
      case (u_reg_file.awaited)
        4'b0001: force u_reg_file.awaited = 4'b0001;
        4'b0010: force u_reg_file.awaited = 4'b0010;
        4'b0100: force u_reg_file.awaited = 4'b0100;
        4'b1000: force u_reg_file.awaited = 4'b1000;
        default: force u_reg_file.awaited = 4'b0000;
      endcase
    end
    if (late[6]) begin if (u_reg_file.stepping) force u_reg_file.stepping = 1'b1; else force u_reg_file.stepping = 1'b0; end
    if (late[7]) begin
      if (u_reg_file.scratch[31:16] == VALUE[31:16]) force u_reg_file.scratch = {VALUE[31:16], 16'd0};
      else force u_reg_file.scratch = 32'd0;
    end
    rst_main_n = 1'b0;
    #0.1;
    if (late[1]) begin force u_reg_file.busy = 1'b0; release u_reg_file.busy; end
    if (late[2]) begin force u_reg_file.kept = 1'b0; release u_reg_file.kept; end
    if (late[3]) begin force u_reg_file.finished = 1'b0; release u_reg_file.finished; end
    if (late[4]) begin force u_reg_file.issued = 1'b0; release u_reg_file.issued; end
    if (late[5]) begin force u_reg_file.awaited = 4'b0000; release u_reg_file.awaited; end
    if (late[6]) begin force u_reg_file.stepping = 1'b0; release u_reg_file.stepping; end
    if (late[7]) begin force u_reg_file.scratch = 32'd0; release u_reg_file.scratch; end
  endtask

  // TRIAL
  // Offset k asserts the reset 50 ps before edge E+k, where E is the edge that loads the read data. From an
  // assertion after E to the release, the monitor holds access_rdata to its value at the assertion.
  bit watching = 1'b0;
  logic [31:0] kept_rdata;
  string what;

  always @(access_rdata) begin
    if (watching && access_rdata !== kept_rdata) begin
      fail($sformatf("%s: access_rdata changed from %08h to %08h in the reset", what, kept_rdata, access_rdata));
    end
  end

  task automatic trial(logic [15:0] address, int late, int k);
    logic [31:0] value;
    logic [31:0] ignored;
    bit ok;
    what = $sformatf("%s read, reset before E+%0d, %s late", address == REG_SCRATCH ? "SCRATCH" : "slice", k,
                     late_name(late));
    trials++;
    // both domains reset and released
    rst_main_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #3.1;
    rst_reg_n = 1'b1;
    rst_main_n = 1'b1;
    repeat (3) @(posedge clk_reg);
    access(1'b1, address, VALUE, ignored, ok);
    if (!ok) begin
      fail({what, ": the write before the read was not acknowledged"});
      return;
    end
    fork
      access(1'b0, address, '0, value, ok);
      begin
        // the load enable rises just after edge E-1
        @(posedge u_reg_file.access_done);
        #(MAIN_NS * (k + 1) - 0.05);
        kept_rdata = access_rdata;
        watching = k > 0;
        assert_skewed(late);
        repeat (4) @(posedge clk_main);
        #(MAIN_NS / 4);
        watching = 1'b0;
        rst_main_n = 1'b1;
      end
    join
    if (!ok) begin
      fail({what, ": the read was not acknowledged"});
    end else if (k <= 2 && value !== VALUE && value !== 32'd0) begin
      fail($sformatf("%s: read returns %08h, neither the value before the reset nor after it", what, value));
    end else if (k > 2 && value !== VALUE) begin
      fail($sformatf("%s: the finish had reached its synchronizer, yet the read returns %08h", what, value));
    end
    repeat (4) @(posedge clk_reg);
  endtask

  initial begin
    for (int target = 0; target < 2; target++) begin
      for (int late = 0; late < LATE_KINDS; late++) begin
        for (int k = 0; k <= 6; k++) begin
          trial(target == 0 ? REG_SCRATCH : SLICE1_REG, late, k);
        end
      end
    end
    $display("RESET SKEW %s: %0d trials, %0d failed", failures == 0 ? "PASS" : "FAIL", trials, failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("RESET SKEW FAIL: time-out");
    $finish;
  end

endmodule
