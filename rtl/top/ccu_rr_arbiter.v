// Round-robin arbiter over four requesters that keeps a multi-beat message whole.
module ccu_rr_arbiter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] request,
  input  wire       advance,   // granted beat taken this cycle
  input  wire       last,      // that beat ends its message
  output wire [3:0] grant
);

  reg       locked;
  reg [3:0] owner;
  reg [1:0] pointer;

  // ROTATE, PICK, ROTATE BACK
  wire [7:0] request_twice = {request, request};
  wire [3:0] rotated = request_twice[{1'b0, pointer} +: 4];
  wire [3:0] first = rotated & (~rotated + 4'd1);
  wire [7:0] first_twice = {first, first};
  wire [2:0] back = 3'd4 - {1'b0, pointer};
  wire [3:0] pick = first_twice[back +: 4];

  assign grant = locked ? (request & owner) : pick;

  wire [1:0] grant_index = {grant[3] | grant[2], grant[3] | grant[1]};

  // LOCK AND POINTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      owner <= 4'd0;
      pointer <= 2'd0;
    end else if (advance) begin
      locked <= !last;
      owner <= grant;
      if (last) begin
        pointer <= grant_index + 2'd1;
      end
    end
  end

endmodule
