// Round-robin arbiter over four requesters that keeps a multi-beat message whole.
module ccu_rr_arbiter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] request,
  input  wire       advance,   // granted beat taken this cycle
  input  wire       last,      // that beat ends its message
  output wire [3:0] grant
);

  reg [3:0] owner;     // requester holding the lane until its last beat
  reg [3:0] after;     // requesters after the last winner

  // PICK
  wire [3:0] late = request & after;
  wire [3:0] late_first = {late[3] & ~|late[2:0], late[2] & ~|late[1:0], late[1] & ~late[0], late[0]};
  wire [3:0] early_first = {request[3] & ~|request[2:0], request[2] & ~|request[1:0], request[1] & ~request[0], request[0]};
  wire [3:0] pick = |late ? late_first : early_first;

  assign grant = |owner ? (request & owner) : pick;

  // LOCK AND PRIORITY
  // The priority mask moves on every taken beat rather than on the last one only. Inside a message the
  // grant is the owner on every beat, so the mask ends the same, and last stays off this path.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= 4'd0;
      after <= 4'b1111;
    end else if (advance) begin
      owner <= last ? 4'd0 : grant;
      after <= {|grant[2:0], |grant[1:0], grant[0], 1'b0};
    end
  end

endmodule
