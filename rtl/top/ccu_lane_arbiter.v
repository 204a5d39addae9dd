// Round-robin arbiter for a lane with a burst lock, committed at the edge of its grant.
module ccu_lane_arbiter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] request,
  input  wire [3:0] request_last,  // that requester's beat ends its message
  input  wire       enable,        // the lane holds a credit, so a granted beat leaves at this edge
  output wire [3:0] grant
);

  // The grant is the commit, so the granted queue pops at this edge and nothing from the far end enters.
  reg [3:0] owner;   // requester holding the lane until its last beat
  reg [3:0] after;   // requesters after the last winner

  wire [3:0] late = request & after;
  wire [3:0] late_first = {late[3] & ~|late[2:0], late[2] & ~|late[1:0], late[1] & ~late[0], late[0]};
  wire [3:0] early_first = {request[3] & ~|request[2:0], request[2] & ~|request[1:0], request[1] & ~request[0], request[0]};
  wire [3:0] pick = |late ? late_first : early_first;

  assign grant = !enable ? 4'd0 : |owner ? (request & owner) : pick;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= 4'd0;
      after <= 4'b1111;
    end else if (|grant) begin
      owner <= |(grant & request_last) ? 4'd0 : grant;
      after <= {|grant[2:0], |grant[1:0], grant[0], 1'b0};
    end
  end

endmodule
