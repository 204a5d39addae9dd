// Register port on clk_reg and its four-phase handshake into the clk_main register file.
module ccu_reg_port (
  input  wire        scan_en,

  // CLK_REG SIDE
  input  wire        clk_reg,
  input  wire        rst_reg_n,          // register domain, synchronized
  input  wire        rst_main_in_reg_n,  // main domain reset state seen in clk_reg

  input  wire        cfg_req,
  output reg         cfg_ack,
  input  wire        cfg_write,
  input  wire [15:2] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output reg  [31:0] cfg_rdata,
  output wire        cfg_alarm,

  // CLK_MAIN SIDE
  input  wire        clk_main,
  input  wire        rst_reg_in_main_n,  // register domain reset state, clk_main edges only

  output wire        access_request,
  output reg         access_write,
  output reg  [15:2] access_addr,
  output reg  [31:0] access_wdata,
  input  wire        access_finished,
  input  wire [31:0] access_rdata,
  input  wire        alarm
);

  reg  request_pin;
  reg  loading;           // pin registers follow the pins
  reg  armed;             // fields frozen, request level rises next
  reg  request_level;
  reg  acknowledged;
  wire done_reg;

  // PIN REGISTERS
  // Address and data carry no reset and load only while loading is set. loading is a register that a reset
  // clears, so a register reset freezes the fields instead of reloading them, and the last load comes one
  // edge before the request level rises. The main side never reads a field that is changing.
  wire capture_clk;

  ccu_clock_gate u_capture_gate (
    .clk         (clk_reg),
    .enable      (loading),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  always @(posedge capture_clk) begin
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  // HANDSHAKE STATE
  wire start = loading & request_pin & !done_reg;
  wire finish = request_level & done_reg;
  wire acknowledged_next = finish | (acknowledged & request_pin);

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_pin <= 1'b0;
      loading <= 1'b0;
      armed <= 1'b0;
      request_level <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      request_pin <= cfg_req;
      loading <= !start & !armed & !request_level & !acknowledged;
      armed <= start;
      request_level <= armed | (request_level & !done_reg);
      acknowledged <= acknowledged_next;
    end
  end

  // ACKNOWLEDGE AND READ DATA
  // cfg_ack also clears while the main domain is in reset and comes back after its release,
  // because the handshake state above survives a main reset.
  wire ack_rst_n = rst_reg_n & rst_main_in_reg_n;

  always @(posedge clk_reg or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= acknowledged_next;
    end
  end

  wire rdata_clk;

  ccu_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (finish),
    .test_enable (scan_en),
    .clk_gated   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    cfg_rdata <= access_rdata;
  end

  // CROSSING INTO CLK_MAIN
  // The main side has no asynchronous reset. A main reset must not forget a performed access, and the
  // register domain's state arrives as a level that changes on clk_main edges only. The register file's
  // finish passes a synchronizer of its own, because a main reset clears it at any moment, and the done
  // level takes only its rising edge, so a finish left over from a withdrawn request never completes the next.
  wire request_main;
  wire finished_main;
  reg  finished_seen;
  reg  done_main;

  ccu_sync u_request_sync (
    .clk   (clk_main),
    .rst_n (1'b1),
    .d     (request_level),
    .q     (request_main)
  );

  ccu_sync u_finish_sync (
    .clk   (clk_main),
    .rst_n (1'b1),
    .d     (access_finished),
    .q     (finished_main)
  );

  wire finish_main = finished_main & !finished_seen;

  always @(posedge clk_main) begin
    finished_seen <= finished_main;
    done_main <= rst_reg_in_main_n & request_main & (done_main | finish_main);
  end

  assign access_request = rst_reg_in_main_n & request_main & !done_main;

  // CROSSING BACK INTO CLK_REG
  ccu_sync u_done_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (done_main),
    .q     (done_reg)
  );

  ccu_sync u_alarm_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (alarm),
    .q     (cfg_alarm)
  );

endmodule
