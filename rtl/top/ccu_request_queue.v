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
  reg  [DEPTH-1:0]       last_offer;  // one-hot, entry offered last
  reg  [1:0]             offer_home;  // copy of the offered entry's addr[1:0]
  reg                    offer_last;  // copy of the offered entry's last
  reg                    in_burst;
  reg  [1:0]             burst_home;
  wire [97*DEPTH-1:0]    entry;

  // OUTPUT
  // The crossbar routes and locks on the slice and last bits, so they come from their own copies
  // rather than through the entry multiplexer.
  wire taken = out_valid && out_ready;

  assign out_valid = |offer;

  reg [96:0] offer_data;

  always @(*) begin : select
    integer i;
    offer_data = 97'd0;
    for (i = 0; i < DEPTH; i = i + 1)
      offer_data = offer_data | ({97{offer[i]}} & entry[97*i +: 97]);
    out_data = {offer_data[96:67], offer_home, offer_data[64:1], offer_last};
  end

  // ROUND ROBIN AFTER THE LAST OFFER
  function [DEPTH-1:0] rotate_pick;
    input [DEPTH-1:0] choice;
    input [DEPTH-1:0] pointer;
    integer c;
    integer k;
    integer j;
    begin
      rotate_pick = {DEPTH{1'b0}};
      for (c = 0; c < DEPTH; c = c + 1) begin
        for (k = DEPTH; k >= 1; k = k - 1) begin
          j = (c + k) % DEPTH;
          if (pointer[c] && choice[j])
            rotate_pick = {{(DEPTH-1){1'b0}}, 1'b1} << j;
        end
      end
    end
  endfunction

  // ENTRY VALID AND ORDER
  wire [DEPTH-1:0] leave = offer & {DEPTH{taken}};
  wire [DEPTH-1:0] first_free = ~valid & (valid + {{(DEPTH-1){1'b0}}, 1'b1});
  wire             push = in_valid && in_ready;
  wire [DEPTH-1:0] allocate = {DEPTH{push}} & first_free;
  wire [1:0]       in_home = in_data[66:65];

  reg [DEPTH*DEPTH-1:0] ahead_next;
  reg [DEPTH-1:0]       same_home;
  reg [2*DEPTH-1:0]     home;
  reg [DEPTH-1:0]       last;

  always @(*) begin : order
    integer i;
    for (i = 0; i < DEPTH; i = i + 1) begin
      home[2*i +: 2] = entry[97*i + 65 +: 2];
      last[i] = entry[97*i];
      same_home[i] = valid[i] && !leave[i] && home[2*i +: 2] == in_home;
    end
    for (i = 0; i < DEPTH; i = i + 1)
      ahead_next[DEPTH*i +: DEPTH] = allocate[i] ? same_home : ahead[DEPTH*i +: DEPTH] & ~leave;
  end

  // NEXT OFFER FOR EITHER TAKEN
  // The offer is worked out for both values of taken, which arrives late through the crossbar, and
  // for an arriving request that is a head or a burst, which arrives late from the pins. Those
  // signals only select among the results.
  genvar t;
  generate
    for (t = 0; t < 2; t = t + 1) begin : g_taken
      wire [DEPTH-1:0] staying = t ? valid & ~offer : valid;
      wire [DEPTH-1:0] kept = t ? {DEPTH{1'b0}} : offer;
      wire             burst = t ? !offer_last : in_burst;
      wire [1:0]       burst_slice = t ? offer_home : burst_home;
      reg  [DEPTH-1:0] head_stay;
      reg  [DEPTH-1:0] burst_stay;
      reg  [3:0]       held;          // slice with a staying entry

      always @(*) begin : heads
        integer i;
        held = 4'd0;
        for (i = 0; i < DEPTH; i = i + 1) begin
          head_stay[i] = staying[i] && (ahead[DEPTH*i +: DEPTH] & staying) == {DEPTH{1'b0}};
          burst_stay[i] = burst && head_stay[i] && home[2*i +: 2] == burst_slice;
          held = held | ({4{staying[i]}} & (4'd1 << home[2*i +: 2]));
        end
      end

      // The arriving request is a head when no staying entry has its slice.
      wire new_head = push && !held[in_home];
      wire new_burst = new_head && burst && in_home == burst_slice;

      // The rest of a burst goes first, because its lane waits for this port. Otherwise a request that
      // was not taken hands the output to the next slice's request, so a busy slice never holds up the
      // others.
      wire [DEPTH-1:0] head_new = head_stay | first_free;
      wire [DEPTH-1:0] choice_stay = |burst_stay ? burst_stay : (|(head_stay & ~kept) ? head_stay & ~kept : head_stay);
      wire [DEPTH-1:0] choice_new = |burst_stay ? burst_stay : (|(head_new & ~kept) ? head_new & ~kept : head_new);
      wire [DEPTH-1:0] pick_stay = rotate_pick(choice_stay, last_offer);
      wire [DEPTH-1:0] pick_new = rotate_pick(choice_new, last_offer);
      wire [DEPTH-1:0] pointer_stay = |choice_stay ? pick_stay : last_offer;

      reg [1:0] home_stay;
      reg [1:0] home_new;
      reg       last_stay;
      reg       last_new;

      always @(*) begin : picked
        integer i;
        home_stay = 2'd0;
        home_new = |(first_free & pick_new) ? in_home : 2'd0;
        last_stay = 1'b0;
        last_new = |(first_free & pick_new) & in_data[0];
        for (i = 0; i < DEPTH; i = i + 1) begin
          home_stay = home_stay | ({2{pick_stay[i]}} & home[2*i +: 2]);
          home_new = home_new | ({2{pick_new[i] & !first_free[i]}} & home[2*i +: 2]);
          last_stay = last_stay | (pick_stay[i] & last[i]);
          last_new = last_new | (pick_new[i] & !first_free[i] & last[i]);
        end
      end

      wire [DEPTH-1:0] offer_next = new_burst ? first_free : (new_head ? pick_new : pick_stay);
      wire [DEPTH-1:0] last_offer_next = new_burst ? first_free : (new_head ? pick_new : pointer_stay);
      wire [1:0]       offer_home_next = new_burst ? in_home : (new_head ? home_new : home_stay);
      wire             offer_last_next = new_burst ? in_data[0] : (new_head ? last_new : last_stay);
      wire             in_ready_next = push ? !(&(staying | first_free)) : !(&staying);
    end
  endgenerate

  // CONTROL REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= {DEPTH{1'b0}};
      offer <= {DEPTH{1'b0}};
      ahead <= {(DEPTH*DEPTH){1'b0}};
      last_offer <= {{(DEPTH-1){1'b0}}, 1'b1};
      offer_home <= 2'd0;
      offer_last <= 1'b0;
      in_burst <= 1'b0;
      burst_home <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      valid <= (valid & ~leave) | allocate;
      ahead <= ahead_next;
      if (taken) begin
        offer <= g_taken[1].offer_next;
        last_offer <= g_taken[1].last_offer_next;
        offer_home <= g_taken[1].offer_home_next;
        offer_last <= g_taken[1].offer_last_next;
        in_burst <= !offer_last;
        burst_home <= offer_home;
        in_ready <= g_taken[1].in_ready_next;
      end else begin
        offer <= g_taken[0].offer_next;
        last_offer <= g_taken[0].last_offer_next;
        offer_home <= g_taken[0].offer_home_next;
        offer_last <= g_taken[0].offer_last_next;
        in_ready <= g_taken[0].in_ready_next;
      end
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
