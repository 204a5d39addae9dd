// Request queues of one core port: a header queue and a PutM data queue for each slice.
module ccu_request_queue #(
  parameter HEADER_DEPTH = 5,
  parameter DATA_DEPTH = 6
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
  input  wire [3:0]   header_pop,    // the head leaves at this edge

  output wire [3:0]   data_valid,
  output wire [259:0] data_data,     // data, last
  input  wire [3:0]   data_pop
);

  localparam [1:0] PUTM = 2'd3;
  localparam       BURST = 4;
  localparam       HEADER_BITS = $clog2(HEADER_DEPTH + 1);
  localparam       DATA_BITS = $clog2(DATA_DEPTH + 1);

  // A PutM ends on its fourth beat whatever in_last says, so the ready rule always knows what may come next.
  reg  [1:0] putm_beats;  // beats of the open PutM taken so far
  reg  [1:0] putm_home;
  wire       in_putm = putm_beats != 2'd0;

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
  wire [3:0] header_one;  // a slot free in this cycle
  wire [3:0] header_two;
  wire [3:0] data_one;
  wire [3:0] data_two;
  wire [3:0] data_burst;  // at most one burst held
  wire [3:0] data_short;  // room for the beat taken now within one burst

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      ccu_fifo #(
        .WIDTH (31),
        .DEPTH (HEADER_DEPTH),
        .LATE  (0),
        .FREE_WRITE (1)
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
        .LATE  (0),
        .FREE_WRITE (1)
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

      // LEVELS
      // The queues' own counts sit with their entries, far from the pins, so the port keeps its own copy of
      // each for the ready flop.
      reg  [HEADER_BITS-1:0] header_count;
      reg  [DATA_BITS-1:0]   data_count;
      wire [HEADER_BITS-1:0] header_level = header_count - {{(HEADER_BITS-1){1'b0}}, header_pop[s]};
      wire [DATA_BITS-1:0]   data_level = data_count - {{(DATA_BITS-1){1'b0}}, data_pop[s]};

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          header_count <= {HEADER_BITS{1'b0}};
          data_count <= {DATA_BITS{1'b0}};
        end else begin
          header_count <= header_level + {{(HEADER_BITS-1){1'b0}}, header_push[s]};
          data_count <= data_level + {{(DATA_BITS-1){1'b0}}, data_push[s]};
        end
      end

      assign header_one[s] = header_level < HEADER_DEPTH;
      assign header_two[s] = header_level < HEADER_DEPTH - 1;
      assign data_one[s] = data_level < DATA_DEPTH;
      assign data_two[s] = data_level < DATA_DEPTH - 1;
      assign data_burst[s] = data_level <= BURST && data_one[s];
      assign data_short[s] = data_level < BURST && data_two[s];
    end
  endgenerate

  // PIN READY
  // The ready flop sees no pin, so its next value must hold whatever the pins do at this edge. A queue that
  // may take a beat now needs room for that beat and the next. A new request needs a slot in every header
  // queue and at most one burst in every data queue, so its first beat finds room and no data queue ever
  // holds beats of three PutMs.
  wire       last_due = putm_beats == 2'd3;
  wire       new_next = &header_one && &data_burst;
  reg        ready_next;

  always @(*) begin
    if (!in_ready)
      ready_next = in_putm ? data_one[putm_home] : new_next;
    else if (!in_putm)
      ready_next = &header_two && &(data_burst & data_two);
    else if (!last_due)
      ready_next = data_two[putm_home];
    else
      ready_next = data_short[putm_home] && new_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      putm_beats <= 2'd0;
      putm_home <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (push && data_beat)
        putm_beats <= putm_beats + 2'd1;
      if (push && !in_putm)
        putm_home <= in_addr[1:0];
      in_ready <= ready_next;
    end
  end

  wire unused = &{1'b0, header_full, data_full, header_room, data_room, in_last};

endmodule
