// Output port register with a spare slot, so that the port's ready reaches only this stage.
module ccu_egress #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             load,
  input  wire [WIDTH-1:0] load_data,
  output wire             room,
  output reg              valid,
  input  wire             ready,
  output reg  [WIDTH-1:0] data
);

  reg             spare_valid;
  reg [WIDTH-1:0] spare;

  wire take = valid && ready;

  // Loads are only made while the spare slot is empty, so the sender decides from registers alone.
  assign room = !spare_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      spare_valid <= 1'b0;
      data <= {WIDTH{1'b0}};
    end else begin
      if (take) begin
        valid <= spare_valid || load;
        spare_valid <= 1'b0;
      end else begin
        valid <= valid || load;
        spare_valid <= spare_valid || (valid && load);
      end
      if (take || !valid)
        data <= spare_valid ? spare : load_data;
    end
  end

  always @(posedge clk) begin
    if (!spare_valid)
      spare <= load_data;
  end

endmodule
