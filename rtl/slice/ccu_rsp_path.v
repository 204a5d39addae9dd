// Data response egress: L2 fills and line-buffer forwards, bursts kept whole.
module ccu_rsp_path (
  input  wire        clk,
  input  wire        rst_n,

  output wire        rsp_valid,
  input  wire        rsp_ready,
  output wire [1:0]  rsp_core,
  output wire        rsp_modified,
  output wire [3:0]  rsp_id,
  output wire [63:0] rsp_data,
  output wire        rsp_last,

  input  wire        fill_valid,
  input  wire [1:0]  fill_core,
  input  wire [3:0]  fill_id,
  input  wire        fill_mod,
  input  wire [63:0] fill_data,
  input  wire        fill_last,
  output wire        fill_take,

  input  wire        fwd_valid,
  input  wire [1:0]  fwd_core,
  input  wire [3:0]  fwd_id,
  input  wire        fwd_mod,
  input  wire [63:0] fwd_data,
  input  wire        fwd_last,
  output wire        fwd_take
);

  reg in_fill;
  reg in_fwd;
  reg prefer_fwd;

  wire egress_room;
  wire idle = !in_fill && !in_fwd;

  // ARBITRATION
  assign fill_take = egress_room && fill_valid && (in_fill || (idle && !(fwd_valid && prefer_fwd)));
  assign fwd_take = egress_room && fwd_valid && (in_fwd || (idle && !(fill_valid && !prefer_fwd)));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_fill <= 1'b0;
      in_fwd <= 1'b0;
      prefer_fwd <= 1'b0;
    end else begin
      if (fill_take) begin
        in_fill <= !fill_last;
        if (fill_last)
          prefer_fwd <= 1'b1;
      end
      if (fwd_take) begin
        in_fwd <= !fwd_last;
        if (fwd_last)
          prefer_fwd <= 1'b0;
      end
    end
  end

  // EGRESS REGISTER
  ccu_egress #(
    .WIDTH (72)
  ) u_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (fill_take || fwd_take),
    .load_data (fill_take ? {fill_core, fill_mod, fill_id, fill_data, fill_last} : {fwd_core, fwd_mod, fwd_id, fwd_data, fwd_last}),
    .room      (egress_room),
    .valid     (rsp_valid),
    .ready     (rsp_ready),
    .data      ({rsp_core, rsp_modified, rsp_id, rsp_data, rsp_last})
  );

endmodule
