// Request queues of one core port: a header queue and a PutM data queue for each slice.
module ccu_request_queue #(
  parameter HEADER_DEPTH = 4,
  parameter DATA_DEPTH = 5
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // PINS
  input  wire         in_valid,
  output reg          in_ready,
  input  wire [1:0]   in_op,
  input  wire [3:0]   in_id,
  input  wire [26:0]  in_addr,
  input  wire [63:0]  in_data,
  input  wire         in_last,

  // CROSSBAR SIDE, ONE FIELD PER SLICE
  output wire [3:0]   header_valid,
  output wire [123:0] header_data,   // op, id, addr[26:2]
  input  wire [3:0]   header_pop,    // taken from the last cycle's offer

  output wire [3:0]   data_valid,
  output wire [259:0] data_data,     // data, last
  input  wire [3:0]   data_pop
);

  localparam [1:0] PUTM = 2'd3;

  reg        in_putm;     // next beat continues a PutM
  reg  [1:0] putm_home;

  // SPLIT
  // Every request leaves a header in its slice's queue. The beats of a PutM go to that slice's data queue,
  // so a header never waits behind data beats.
  wire       push = in_valid && in_ready;
  wire [1:0] home = in_putm ? putm_home : in_addr[1:0];
  wire       data_beat = in_putm || in_op == PUTM;
  wire [3:0] home_hot = 4'd1 << home;
  wire [3:0] header_push = {4{push && !in_putm}} & home_hot;
  wire [3:0] data_push = {4{push && data_beat}} & home_hot;
  wire [3:0] header_room;
  wire [3:0] header_full;
  wire [3:0] data_room;
  wire [3:0] data_full;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      ccu_fifo #(
        .WIDTH (31),
        .DEPTH (HEADER_DEPTH),
        .LATE  (1)
      ) u_header (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (header_push[s]),
        .push_data ({in_op, in_id, in_addr[26:2]}),
        .full      (header_full[s]),
        .room      (header_room[s]),
        .out_valid (header_valid[s]),
        .out_data  (header_data[31*s +: 31]),
        .pop       (header_pop[s])
      );

      ccu_fifo #(
        .WIDTH (65),
        .DEPTH (DATA_DEPTH),
        .LATE  (1)
      ) u_data (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (data_push[s]),
        .push_data ({in_data, in_last}),
        .full      (data_full[s]),
        .room      (data_room[s]),
        .out_valid (data_valid[s]),
        .out_data  (data_data[65*s +: 65]),
        .pop       (data_pop[s])
      );
    end
  endgenerate

  // PIN READY
  // Inside a PutM the next beat needs one data slot of its slice. A new request can go to any slice, so
  // every header queue needs a slot, and every data queue one slot for a possible PutM's first beat. A data
  // queue holds a burst and one more beat, so a burst that waits for its header to be accepted never stops
  // the pins by itself.
  wire       putm_next = push ? data_beat && !in_last : in_putm;
  wire [1:0] putm_home_next = push ? home : putm_home;
  wire       ready_next = putm_next ? data_room[putm_home_next] : (&header_room && &data_room);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_putm <= 1'b0;
      putm_home <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      in_putm <= putm_next;
      putm_home <= putm_home_next;
      in_ready <= ready_next;
    end
  end

  wire unused = &{1'b0, header_full, data_full};

endmodule
