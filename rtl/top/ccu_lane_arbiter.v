// Round-robin arbiter for a lane whose register learns one cycle late that it took the granted beat.
module ccu_lane_arbiter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] request,
  input  wire [3:0] request_last,  // that requester's beat ends its message
  input  wire       loaded,        // the lane register loaded at the last edge
  output wire [3:0] grant,
  output wire [3:0] commit         // requester whose beat of the last cycle was taken
);

  reg [3:0] won;        // granted in the last cycle
  reg       won_last;
  reg [3:0] owner_held; // requester holding the lane until its last beat
  reg [3:0] after_held; // requesters after the last committed winner

  // LATE COMMIT
  assign commit = won & {4{loaded}};

  wire       taken = |commit;
  wire [3:0] owner = taken ? (won_last ? 4'd0 : won) : owner_held;
  wire [3:0] after = taken ? {|won[2:0], |won[1:0], won[0], 1'b0} : after_held;

  // PICK
  wire [3:0] late = request & after;
  wire [3:0] late_first = {late[3] & ~|late[2:0], late[2] & ~|late[1:0], late[1] & ~late[0], late[0]};
  wire [3:0] early_first = {request[3] & ~|request[2:0], request[2] & ~|request[1:0], request[1] & ~request[0], request[0]};
  wire [3:0] pick = |late ? late_first : early_first;

  assign grant = |owner ? (request & owner) : pick;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      won <= 4'd0;
      won_last <= 1'b0;
      owner_held <= 4'd0;
      after_held <= 4'b1111;
    end else begin
      won <= grant;
      won_last <= |(grant & request_last);
      owner_held <= owner;
      after_held <= after;
    end
  end

endmodule
