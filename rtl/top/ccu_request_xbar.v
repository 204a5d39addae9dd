// Header, PutM data and reply lanes from the four core ports to the four slice links.
module ccu_request_xbar #(
  parameter GET_CREDITS = 2,    // Gets of one core in flight at one slice, bursts its link queue holds
  parameter LANE_CREDITS = 3    // beats that one lane of a slice link holds
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // CORE SIDE, [4 n + s] FOR CORE n AND SLICE s
  input  wire [15:0]   header_valid,
  input  wire [495:0]  header_data,      // op, id, addr[26:2]
  output wire [15:0]   header_pop,

  input  wire [15:0]   data_valid,
  input  wire [1039:0] data_data,        // data, last
  output wire [15:0]   data_pop,

  // CORE SIDE, ONE FIELD PER CORE
  input  wire [3:0]    reply_valid,
  input  wire [287:0]  reply_data,       // kind, tag[4:0], data, last
  output wire [3:0]    reply_pop,

  // SLICE SIDE, ONE FIELD PER SLICE
  output wire [3:0]    lane_header_valid,
  output wire [131:0]  lane_header_data, // core, op, id, addr[26:2]
  input  wire [3:0]    lane_header_free,  // a beat left the link's lane at the last edge
  input  wire [3:0]    lane_putm_accepted,
  input  wire [23:0]   lane_putm_source, // core, id

  output wire [3:0]    lane_data_valid,
  output wire [283:0]  lane_data_data,   // core, id, data, last
  input  wire [3:0]    lane_data_free,

  output wire [3:0]    lane_reply_valid,
  output wire [287:0]  lane_reply_data,  // core, kind, tag[2:0], data, last
  input  wire [3:0]    lane_reply_free,

  // RESPONSES LEAVING THE LINKS, [4 s + n]
  input  wire [15:0]   grant_done,
  input  wire [63:0]   grant_done_id,
  input  wire [15:0]   acknowledge_done,
  input  wire [63:0]   acknowledge_done_id
);

  localparam COUNT_BITS = $clog2(GET_CREDITS + 1);
  localparam CREDIT_BITS = $clog2(LANE_CREDITS + 1);

  wire [15:0] reply_commit;   // [4 s + n]

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_core
      assign reply_pop[n] = reply_commit[n] | reply_commit[4 + n] | reply_commit[8 + n] | reply_commit[12 + n];
    end
  endgenerate

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      localparam [1:0] SLICE = s;

      // LANE CREDITS
      // The link returns a credit from a flop, so a grant never waits on the far end of the lane.
      wire [3:0] header_grant;
      wire [3:0] reply_grant;
      wire       data_send;
      reg  [CREDIT_BITS-1:0] header_credit;
      reg  [CREDIT_BITS-1:0] data_credit;
      reg  [CREDIT_BITS-1:0] reply_credit;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          header_credit <= LANE_CREDITS[CREDIT_BITS-1:0];
          data_credit <= LANE_CREDITS[CREDIT_BITS-1:0];
          reply_credit <= LANE_CREDITS[CREDIT_BITS-1:0];
        end else begin
          header_credit <= header_credit - {{(CREDIT_BITS-1){1'b0}}, |header_grant}
            + {{(CREDIT_BITS-1){1'b0}}, lane_header_free[s]};
          data_credit <= data_credit - {{(CREDIT_BITS-1){1'b0}}, data_send}
            + {{(CREDIT_BITS-1){1'b0}}, lane_data_free[s]};
          reply_credit <= reply_credit - {{(CREDIT_BITS-1){1'b0}}, |reply_grant}
            + {{(CREDIT_BITS-1){1'b0}}, lane_reply_free[s]};
        end
      end

      // HEADER LANE
      // Round robin over the cores. Each core offers the heads of all four of its header queues at once, one
      // to each lane, so a core never has to choose between slices. The granted header leaves and its queue
      // pops at the same edge.
      wire [3:0] header_wanted = {header_valid[12 + s], header_valid[8 + s], header_valid[4 + s], header_valid[s]};
      wire [3:0] header_request;
      reg  [32:0] header_pick;

      // GET CREDITS
      // A GetS or GetM leaves only while its core has fewer than GET_CREDITS Gets open at this slice, so the
      // link queue of that core can always take their data grants and a core that holds off its responses
      // never stops the slice's response lane. A Get is open from the edge that sends its header until its
      // data grant's last beat or its acknowledge leaves the link.
      for (n = 0; n < 4; n = n + 1) begin : g_credit
        wire        put = header_data[124*n + 31*s + 30];
        reg  [15:0] open_ids;
        reg  [COUNT_BITS-1:0] open_count;
        wire        opened = header_grant[n] && !put;
        wire [15:0] opened_hot = {15'd0, opened} << header_pick[28:25];
        wire [3:0]  grant_id = grant_done_id[4*(4*s + n) +: 4];
        wire [3:0]  acknowledge_id = acknowledge_done_id[4*(4*s + n) +: 4];
        wire        grant_closed = grant_done[4*s + n] && open_ids[grant_id];
        wire        acknowledge_closed = acknowledge_done[4*s + n] && open_ids[acknowledge_id];
        wire [15:0] closed_hot = ({15'd0, grant_closed} << grant_id) | ({15'd0, acknowledge_closed} << acknowledge_id);

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            open_ids <= 16'd0;
            open_count <= {COUNT_BITS{1'b0}};
          end else begin
            open_ids <= (open_ids | opened_hot) & ~closed_hot;
            open_count <= open_count + {{(COUNT_BITS-1){1'b0}}, opened} - {{(COUNT_BITS-1){1'b0}}, grant_closed}
              - {{(COUNT_BITS-1){1'b0}}, acknowledge_closed};
          end
        end

        assign header_request[n] = header_wanted[n] && (put || open_count < GET_CREDITS);
      end

      ccu_lane_arbiter u_header_arbiter (
        .clk          (clk),
        .rst_n        (rst_n),
        .request      (header_request),
        .request_last (4'b1111),
        .enable       (header_credit != {CREDIT_BITS{1'b0}}),
        .grant        (header_grant)
      );

      always @(*) begin : header_select
        integer k;
        header_pick = 33'd0;
        for (k = 0; k < 4; k = k + 1)
          header_pick = header_pick | ({33{header_grant[k]}} & {k[1:0], header_data[124*k + 31*s +: 31]});
      end

      assign {header_pop[12 + s], header_pop[8 + s], header_pop[4 + s], header_pop[s]} = header_grant;
      assign lane_header_valid[s] = |header_grant;
      assign lane_header_data[33*s +: 33] = header_pick;

      // DATA LANE
      // Bursts go in the order in which the slice accepted their PutM headers, one burst at a time. A burst
      // is never sent before its header is in the slice, so a burst at the head of the lane can always be
      // taken once a line buffer is free. A core holds at most two PutMs per slice in its data queue, so eight
      // entries never fill.
      wire        order_valid;
      wire        order_full;
      wire        order_room;
      wire [5:0]  order_head;     // core, id
      wire [1:0]  burst_core = order_head[5:4];
      wire [3:0]  burst_core_hot = 4'd1 << burst_core;
      wire        beat_valid = order_valid && data_valid[4*burst_core + s];
      wire [64:0] beat = data_data[260*burst_core + 65*s +: 65];

      assign data_send = beat_valid && data_credit != {CREDIT_BITS{1'b0}};

      ccu_fifo #(
        .WIDTH (6),
        .DEPTH (8),
        .LATE  (0)
      ) u_order (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (lane_putm_accepted[s]),
        .push_data (lane_putm_source[6*s +: 6]),
        .full      (order_full),
        .room      (order_room),
        .out_valid (order_valid),
        .out_data  (order_head),
        .pop       (data_send && beat[0])
      );

      assign {data_pop[12 + s], data_pop[8 + s], data_pop[4 + s], data_pop[s]} = burst_core_hot & {4{data_send}};
      wire unused = &{1'b0, order_full, order_room};

      assign lane_data_valid[s] = data_send;
      assign lane_data_data[71*s +: 71] = {order_head, beat};

      // REPLY LANE
      wire [3:0] reply_request;
      wire [3:0] reply_last;
      reg  [71:0] reply_pick;

      for (n = 0; n < 4; n = n + 1) begin : g_want
        assign reply_request[n] = reply_valid[n] && reply_data[72*n + 68 +: 2] == SLICE;
        assign reply_last[n] = reply_data[72*n];
      end

      ccu_lane_arbiter u_reply_arbiter (
        .clk          (clk),
        .rst_n        (rst_n),
        .request      (reply_request),
        .request_last (reply_last),
        .enable       (reply_credit != {CREDIT_BITS{1'b0}}),
        .grant        (reply_grant)
      );

      assign reply_commit[4*s +: 4] = reply_grant;

      always @(*) begin : reply_select
        integer k;
        reply_pick = 72'd0;
        for (k = 0; k < 4; k = k + 1)
          reply_pick = reply_pick | ({72{reply_grant[k]}} & {k[1:0], reply_data[72*k + 70 +: 2], reply_data[72*k + 65 +: 3],
            reply_data[72*k +: 65]});
      end

      assign lane_reply_valid[s] = |reply_grant;
      assign lane_reply_data[72*s +: 72] = reply_pick;
    end
  endgenerate

endmodule
