// Response, acknowledge and recall crossbar from the four slice links to the four core ports.
module ccu_response_xbar (
  input  wire          clk,
  input  wire          rst_n,

  // SLICE SIDE, [4 s + n] FOR SLICE s AND CORE n
  input  wire [15:0]   response_valid,
  input  wire [1119:0] response_data,     // modified, id, data, last
  output wire [15:0]   response_take,

  input  wire [15:0]   acknowledge_valid,
  input  wire [95:0]   acknowledge_data,  // kind, id
  output wire [15:0]   acknowledge_take,

  input  wire [15:0]   recall_valid,
  input  wire [479:0]  recall_data,       // kind, addr[26:2], tag[2:0]
  output wire [15:0]   recall_take,

  // RESPONSES LEAVING THE LINKS, [4 s + n]
  output wire [15:0]   grant_done,        // last beat of a data grant
  output wire [63:0]   grant_done_id,
  output wire [15:0]   acknowledge_done,  // grant or error acknowledge
  output wire [63:0]   acknowledge_done_id,

  // CORE SIDE, ONE FIELD PER CORE
  output wire [3:0]    core_response_valid,
  input  wire [3:0]    core_response_ready,
  output wire [279:0]  core_response_data,    // modified, id, data, last

  output wire [3:0]    core_acknowledge_valid,
  input  wire [3:0]    core_acknowledge_ready,
  output wire [23:0]   core_acknowledge_data, // kind, id

  output wire [3:0]    core_recall_valid,
  input  wire [3:0]    core_recall_ready,
  output wire [135:0]  core_recall_data       // kind, addr[26:0], tag[4:0]
);

  // Each link keeps a queue per destination core, so every core picks among the four slices on its own.
  genvar n;
  genvar s;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_core
      wire [3:0] response_request = {response_valid[12 + n], response_valid[8 + n], response_valid[4 + n], response_valid[n]};
      wire [3:0] acknowledge_request = {acknowledge_valid[12 + n], acknowledge_valid[8 + n], acknowledge_valid[4 + n],
        acknowledge_valid[n]};
      wire [3:0] recall_request = {recall_valid[12 + n], recall_valid[8 + n], recall_valid[4 + n], recall_valid[n]};
      wire [3:0] response_grant;
      wire [3:0] acknowledge_grant;
      wire [3:0] recall_grant;
      reg  [69:0] response_pick;
      reg  [5:0]  acknowledge_pick;
      reg  [33:0] recall_pick;

      always @(*) begin : select
        integer k;
        response_pick = 70'd0;
        acknowledge_pick = 6'd0;
        recall_pick = 34'd0;
        for (k = 0; k < 4; k = k + 1) begin
          response_pick = response_pick | ({70{response_grant[k]}} & response_data[70*(4*k + n) +: 70]);
          acknowledge_pick = acknowledge_pick | ({6{acknowledge_grant[k]}} & acknowledge_data[6*(4*k + n) +: 6]);
          // the recall leaves with the home bits put back into its address and tag
          recall_pick = recall_pick | ({34{recall_grant[k]}} & {recall_data[30*(4*k + n) + 3 +: 27], k[1:0],
            k[1:0], recall_data[30*(4*k + n) +: 3]});
        end
      end

      ccu_rr_arbiter u_response_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (response_request),
        .advance (core_response_valid[n] && core_response_ready[n]),
        .last    (response_pick[0]),
        .grant   (response_grant)
      );

      ccu_rr_arbiter u_acknowledge_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (acknowledge_request),
        .advance (core_acknowledge_valid[n] && core_acknowledge_ready[n]),
        .last    (1'b1),
        .grant   (acknowledge_grant)
      );

      ccu_rr_arbiter u_recall_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (recall_request),
        .advance (core_recall_valid[n] && core_recall_ready[n]),
        .last    (1'b1),
        .grant   (recall_grant)
      );

      assign {response_take[12 + n], response_take[8 + n], response_take[4 + n], response_take[n]} =
        response_grant & {4{core_response_ready[n]}};
      assign {acknowledge_take[12 + n], acknowledge_take[8 + n], acknowledge_take[4 + n], acknowledge_take[n]} =
        acknowledge_grant & {4{core_acknowledge_ready[n]}};
      assign {recall_take[12 + n], recall_take[8 + n], recall_take[4 + n], recall_take[n]} =
        recall_grant & {4{core_recall_ready[n]}};

      // A Get ends with the last beat of its data grant or with an acknowledge other than a put acknowledge.
      for (s = 0; s < 4; s = s + 1) begin : g_done
        assign grant_done[4*s + n] = response_take[4*s + n] && response_data[70*(4*s + n)];
        assign grant_done_id[4*(4*s + n) +: 4] = response_data[70*(4*s + n) + 65 +: 4];
        assign acknowledge_done[4*s + n] = acknowledge_take[4*s + n] && acknowledge_data[6*(4*s + n) + 4 +: 2] != 2'd1;
        assign acknowledge_done_id[4*(4*s + n) +: 4] = acknowledge_data[6*(4*s + n) +: 4];
      end

      assign core_response_valid[n] = |response_grant;
      assign core_response_data[70*n +: 70] = response_pick;
      assign core_acknowledge_valid[n] = |acknowledge_grant;
      assign core_acknowledge_data[6*n +: 6] = acknowledge_pick;
      assign core_recall_valid[n] = |recall_grant;
      assign core_recall_data[34*n +: 34] = recall_pick;
    end
  endgenerate

endmodule
