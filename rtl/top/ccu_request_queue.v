// Request queue of one core port that offers its oldest request of each slice in turn.
module ccu_request_queue #(
  parameter DEPTH = 3                 // 2 to 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         in_valid,
  output reg          in_ready,
  input  wire [96:0]  in_data,     // op, id, addr, data, last

  output wire         out_valid,
  input  wire         out_ready,
  output reg  [96:0]  out_data
);

  reg  [DEPTH-1:0]       valid;
  reg  [DEPTH-1:0]       offer;       // entry driving the output
  reg  [DEPTH*DEPTH-1:0] ahead;       // [DEPTH i + j]: entry j holds an older request for the slice of entry i
  reg  [1:0]             pointer;     // index of the last offered entry
  reg                    in_burst;
  reg  [1:0]             burst_home;
  wire [97*DEPTH-1:0]    entry;

  // OUTPUT
  wire taken = out_valid && out_ready;

  assign out_valid = |offer;

  always @(*) begin : select
    integer i;
    out_data = 97'd0;
    for (i = 0; i < DEPTH; i = i + 1)
      out_data = out_data | ({97{offer[i]}} & entry[97*i +: 97]);
  end

  // NEXT STATE
  wire [DEPTH-1:0] leave = offer & {DEPTH{taken}};
  wire [DEPTH-1:0] first_free = ~valid & (valid + {{(DEPTH-1){1'b0}}, 1'b1});
  wire [DEPTH-1:0] allocate = {DEPTH{in_valid && in_ready}} & first_free;
  wire [DEPTH-1:0] valid_next = (valid & ~leave) | allocate;
  wire             burst_next = taken ? !out_data[0] : in_burst;
  wire [1:0]       burst_home_next = taken ? out_data[66:65] : burst_home;

  reg [DEPTH*DEPTH-1:0] ahead_next;
  reg [DEPTH-1:0]       same_home;
  reg [2*DEPTH-1:0]     home_next;
  reg [DEPTH-1:0]       head_next;
  reg [DEPTH-1:0]       burst_pick;

  always @(*) begin : heads
    integer i;
    for (i = 0; i < DEPTH; i = i + 1) begin
      same_home[i] = valid[i] && entry[97*i + 65 +: 2] == in_data[66:65];
      home_next[2*i +: 2] = allocate[i] ? in_data[66:65] : entry[97*i + 65 +: 2];
    end
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (allocate[i])
        ahead_next[DEPTH*i +: DEPTH] = same_home & ~leave;
      else
        ahead_next[DEPTH*i +: DEPTH] = ahead[DEPTH*i +: DEPTH] & ~leave;
      head_next[i] = valid_next[i] && (ahead_next[DEPTH*i +: DEPTH] & valid_next) == {DEPTH{1'b0}};
      burst_pick[i] = burst_next && head_next[i] && home_next[2*i +: 2] == burst_home_next;
    end
  end

  // The rest of a burst goes first, because its lane waits for this port. Otherwise a request that was
  // not taken hands the output to the next slice's request, so a busy slice never holds up the others.
  wire [DEPTH-1:0] others = head_next & ~(offer & ~leave);
  wire [DEPTH-1:0] choice = |burst_pick ? burst_pick : (|others ? others : head_next);

  reg [DEPTH-1:0] offer_next;
  reg [1:0]       pointer_next;

  always @(*) begin : round_robin
    integer c;
    integer k;
    integer j;
    offer_next = {DEPTH{1'b0}};
    pointer_next = pointer;
    for (c = 0; c < DEPTH; c = c + 1) begin
      for (k = DEPTH; k >= 1; k = k - 1) begin
        j = (c + k) % DEPTH;
        if (pointer == c[1:0] && choice[j]) begin
          offer_next = {{(DEPTH-1){1'b0}}, 1'b1} << j;
          pointer_next = j[1:0];
        end
      end
    end
  end

  // CONTROL REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= {DEPTH{1'b0}};
      offer <= {DEPTH{1'b0}};
      ahead <= {(DEPTH*DEPTH){1'b0}};
      pointer <= 2'd0;
      in_burst <= 1'b0;
      burst_home <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      valid <= valid_next;
      offer <= offer_next;
      ahead <= ahead_next;
      pointer <= pointer_next;
      in_burst <= burst_next;
      burst_home <= burst_home_next;
      in_ready <= !(&valid_next);
    end
  end

  // ENTRY REGISTERS
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire       entry_clk;
      reg [96:0] data;

      ccu_clock_gate u_gate (
        .clk         (clk),
        .enable      (allocate[e]),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= in_data;
      end

      assign entry[97*e +: 97] = data;
    end
  endgenerate

endmodule
