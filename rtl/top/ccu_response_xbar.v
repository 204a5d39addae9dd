// Response, acknowledge and recall crossbar from the four slice links to the four core ports.
module ccu_response_xbar (
  input  wire         clk,
  input  wire         rst_n,

  // SLICE SIDE, ONE FIELD PER SLICE
  input  wire [3:0]   response_valid,
  output wire [3:0]   response_ready,
  input  wire [291:0] response_data,     // core one-hot, modified, id, data, last

  input  wire [3:0]   acknowledge_valid,
  output wire [3:0]   acknowledge_ready,
  input  wire [27:0]  acknowledge_data,  // core, kind, id

  input  wire [3:0]   recall_valid,
  output wire [3:0]   recall_ready,
  input  wire [127:0] recall_data,       // core, kind, addr[26:2], tag[2:0]

  // CORE SIDE, ONE FIELD PER CORE
  output wire [3:0]   core_response_valid,
  input  wire [3:0]   core_response_ready,
  output wire [275:0] core_response_data,    // modified, id, data, last

  output wire [3:0]   core_acknowledge_valid,
  input  wire [3:0]   core_acknowledge_ready,
  output wire [19:0]  core_acknowledge_data, // kind, id

  output wire [3:0]   core_recall_valid,
  input  wire [3:0]   core_recall_ready,
  output wire [135:0] core_recall_data       // kind, addr[26:0], tag[4:0]
);

  wire [7:0]   acknowledge_target;
  wire [7:0]   recall_target;
  wire [135:0] recall_routed;
  wire [15:0]  response_grant;      // [4 n + s]: core n takes slice s
  wire [15:0]  acknowledge_grant;
  wire [15:0]  recall_grant;

  // CORE FORMAT PER SLICE
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      localparam [1:0] SLICE = s;
      wire [31:0] recall = recall_data[32*s +: 32];

      assign acknowledge_target[2*s +: 2] = acknowledge_data[7*s + 5 +: 2];
      assign recall_target[2*s +: 2] = recall[31:30];

      // the recall leaves with the home bits put back into its address and tag
      assign recall_routed[34*s +: 34] = {recall[29:28], recall[27:3], SLICE, SLICE, recall[2:0]};

      assign response_ready[s] = |({response_grant[12 + s], response_grant[8 + s], response_grant[4 + s], response_grant[s]} & core_response_ready);
      assign acknowledge_ready[s] = |({acknowledge_grant[12 + s], acknowledge_grant[8 + s], acknowledge_grant[4 + s], acknowledge_grant[s]} & core_acknowledge_ready);
      assign recall_ready[s] = |({recall_grant[12 + s], recall_grant[8 + s], recall_grant[4 + s], recall_grant[s]} & core_recall_ready);
    end
  endgenerate

  // ARBITRATION AND SELECT PER CORE
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_core
      localparam [1:0] CORE = n;
      wire [3:0] response_wanted;
      wire [3:0] acknowledge_wanted;
      wire [3:0] recall_wanted;
      wire [3:0] response_win = response_grant[4*n +: 4];
      wire [3:0] acknowledge_win = acknowledge_grant[4*n +: 4];
      wire [3:0] recall_win = recall_grant[4*n +: 4];
      reg  [68:0] response_pick;
      reg  [4:0]  acknowledge_pick;
      reg  [33:0] recall_pick;
      integer k;

      for (s = 0; s < 4; s = s + 1) begin : g_want
        assign response_wanted[s] = response_valid[s] & response_data[73*s + 69 + n];
        assign acknowledge_wanted[s] = acknowledge_valid[s] & (acknowledge_target[2*s +: 2] == CORE);
        assign recall_wanted[s] = recall_valid[s] & (recall_target[2*s +: 2] == CORE);
      end

      always @* begin
        response_pick = 69'd0;
        acknowledge_pick = 5'd0;
        recall_pick = 34'd0;
        for (k = 0; k < 4; k = k + 1) begin
          response_pick = response_pick | ({69{response_win[k]}} & response_data[73*k +: 69]);
          acknowledge_pick = acknowledge_pick | ({5{acknowledge_win[k]}} & acknowledge_data[7*k +: 5]);
          recall_pick = recall_pick | ({34{recall_win[k]}} & recall_routed[34*k +: 34]);
        end
      end

      ccu_rr_arbiter u_response_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (response_wanted),
        .advance (core_response_valid[n] & core_response_ready[n]),
        .last    (response_pick[0]),
        .grant   (response_grant[4*n +: 4])
      );

      ccu_rr_arbiter u_acknowledge_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (acknowledge_wanted),
        .advance (core_acknowledge_valid[n] & core_acknowledge_ready[n]),
        .last    (1'b1),
        .grant   (acknowledge_grant[4*n +: 4])
      );

      ccu_rr_arbiter u_recall_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (recall_wanted),
        .advance (core_recall_valid[n] & core_recall_ready[n]),
        .last    (1'b1),
        .grant   (recall_grant[4*n +: 4])
      );

      assign core_response_valid[n] = |response_win;
      assign core_response_data[69*n +: 69] = response_pick;
      assign core_acknowledge_valid[n] = |acknowledge_win;
      assign core_acknowledge_data[5*n +: 5] = acknowledge_pick;
      assign core_recall_valid[n] = |recall_win;
      assign core_recall_data[34*n +: 34] = recall_pick;
    end
  endgenerate

endmodule
