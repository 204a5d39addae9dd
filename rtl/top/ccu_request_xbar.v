// Request and reply crossbar from the four core ports to the four slice links.
module ccu_request_xbar (
  input  wire         clk,
  input  wire         rst_n,

  // CORE SIDE, ONE FIELD PER CORE
  input  wire [3:0]   request_valid,
  output wire [3:0]   request_ready,
  input  wire [387:0] request_data,   // op, id, addr[26:0], data, last

  input  wire [3:0]   reply_valid,
  output wire [3:0]   reply_ready,
  input  wire [287:0] reply_data,     // kind, tag[4:0], data, last

  // SLICE SIDE, ONE FIELD PER SLICE
  output wire [3:0]   lane_request_valid,
  input  wire [3:0]   lane_request_ready,
  output wire [387:0] lane_request_data,  // core, op, id, addr[26:2], data, last

  output wire [3:0]   lane_reply_valid,
  input  wire [3:0]   lane_reply_ready,
  output wire [287:0] lane_reply_data     // core, kind, tag[2:0], data, last
);

  wire [387:0] request_routed;
  wire [287:0] reply_routed;
  wire [7:0]   request_home;
  wire [7:0]   reply_home;
  wire [15:0]  request_grant;   // [4 s + n]: slice s takes core n
  wire [15:0]  reply_grant;

  // SLICE FORMAT PER CORE
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_core
      wire [96:0] request = request_data[97*n +: 97];
      wire [71:0] reply = reply_data[72*n +: 72];
      localparam [1:0] CORE = n;

      assign request_home[2*n +: 2] = request[66:65];
      assign request_routed[97*n +: 97] = {CORE, request[96:92], request[91:67], request[64:0]};

      assign reply_home[2*n +: 2] = reply[69:68];
      assign reply_routed[72*n +: 72] = {CORE, reply[71:70], reply[67:65], reply[64:0]};

      assign request_ready[n] = |({request_grant[12 + n], request_grant[8 + n], request_grant[4 + n], request_grant[n]} & lane_request_ready);
      assign reply_ready[n] = |({reply_grant[12 + n], reply_grant[8 + n], reply_grant[4 + n], reply_grant[n]} & lane_reply_ready);
    end
  endgenerate

  // ARBITRATION AND SELECT PER SLICE
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      wire [3:0] request_wanted;
      wire [3:0] reply_wanted;
      wire [3:0] request_win = request_grant[4*s +: 4];
      wire [3:0] reply_win = reply_grant[4*s +: 4];
      reg  [96:0] request_pick;
      reg  [71:0] reply_pick;
      localparam [1:0] SLICE = s;
      integer k;

      for (n = 0; n < 4; n = n + 1) begin : g_want
        assign request_wanted[n] = request_valid[n] & (request_home[2*n +: 2] == SLICE);
        assign reply_wanted[n] = reply_valid[n] & (reply_home[2*n +: 2] == SLICE);
      end

      always @* begin
        request_pick = 97'd0;
        reply_pick = 72'd0;
        for (k = 0; k < 4; k = k + 1) begin
          request_pick = request_pick | ({97{request_win[k]}} & request_routed[97*k +: 97]);
          reply_pick = reply_pick | ({72{reply_win[k]}} & reply_routed[72*k +: 72]);
        end
      end

      ccu_rr_arbiter u_request_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request_wanted),
        .advance (lane_request_valid[s] & lane_request_ready[s]),
        .last    (request_pick[0]),
        .grant   (request_grant[4*s +: 4])
      );

      ccu_rr_arbiter u_reply_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (reply_wanted),
        .advance (lane_reply_valid[s] & lane_reply_ready[s]),
        .last    (reply_pick[0]),
        .grant   (reply_grant[4*s +: 4])
      );

      assign lane_request_valid[s] = |request_win;
      assign lane_request_data[97*s +: 97] = request_pick;
      assign lane_reply_valid[s] = |reply_win;
      assign lane_reply_data[72*s +: 72] = reply_pick;
    end
  endgenerate

endmodule
