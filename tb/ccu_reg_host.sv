module ccu_reg_host (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        cfg_req,
  input  logic        cfg_ack,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata
);

  import ccu_ref_model_pkg::*;

  real period_ns = 30.0;
  int limit = 40;                            // clk_reg cycles an access may take
  int accesses = 0;
  int longest = 0;
  longint unsigned reg_cycle = 0;
  longint unsigned ack_rise_cycle = 0;

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // Inputs change a quarter period after the edge, away from the port's sampling edge
  task automatic drive_point();
    @(posedge clk_reg);
    #(period_ns * 0.25);
  endtask

  // Four-phase access. ok is 0 when rst_reg_n cut it.
  task automatic access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata, output bit ok, input int allowed = 0);
    int waited;
    ok = 1'b0;
    rdata = '0;
    if (allowed == 0) allowed = limit;
    drive_point();
    if (!rst_reg_n) return;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    waited = 0;
    while (!cfg_ack) begin
      drive_point();
      waited++;
      if (!rst_reg_n) begin
        cfg_req = 1'b0;
        return;
      end
      if (waited > allowed) begin
        scoreboard.fail($sformatf("register access to %04h not acknowledged in %0d clk_reg cycles", address, allowed));
        cfg_req = 1'b0;
        return;
      end
    end
    ack_rise_cycle = reg_cycle;
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    while (cfg_ack) begin
      drive_point();
      waited++;
      if (waited > 2 * allowed) begin
        scoreboard.fail($sformatf("cfg_ack stays high after access to %04h", address));
        return;
      end
    end
    accesses++;
    if (waited > longest) longest = waited;
    ok = 1'b1;
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] wdata);
    logic [31:0] ignored;
    bit ok;
    access(1'b1, address, wdata, ignored, ok);
    if (!ok) scoreboard.fail($sformatf("write to %04h did not complete", address));
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] rdata);
    bit ok;
    access(1'b0, address, '0, rdata, ok);
    if (!ok) scoreboard.fail($sformatf("read of %04h did not complete", address));
  endtask

  task automatic expect_word(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] rdata;
    read_word(address, rdata);
    if ((rdata & mask) != value) scoreboard.fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, rdata, value, mask));
  endtask

  // HANDSHAKE RULES
  logic request_seen;
  logic ack_seen;
  logic [31:0] rdata_seen;
  always @(posedge clk_reg) begin
    if (rst_reg_n && !request_seen && !ack_seen && cfg_ack) scoreboard.fail("cfg_ack rises without cfg_req");
    if (rst_reg_n && ack_seen && cfg_ack && cfg_rdata != rdata_seen) scoreboard.fail("cfg_rdata changes while cfg_ack is high");
    request_seen <= cfg_req;
    ack_seen <= cfg_ack;
    rdata_seen <= cfg_rdata;
  end

endmodule
