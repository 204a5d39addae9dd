// Pin registers of one L2 bank port, placed at the south pins.
module ccu_bank_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // SLICE SIDE
  input  wire        l2_req_valid,
  output wire        l2_req_ready,
  input  wire        l2_req_write,
  input  wire [24:0] l2_req_addr,
  input  wire [63:0] l2_req_data,
  input  wire        l2_req_last,

  output wire        l2_rsp_valid,
  input  wire        l2_rsp_ready,
  output wire        l2_rsp_write,
  output wire [63:0] l2_rsp_data,
  output wire        l2_rsp_last,

  // BANK PINS
  output wire        bank_req_valid,
  input  wire        bank_req_ready,
  output wire        bank_req_write,
  output wire [24:0] bank_req_addr,
  output wire [63:0] bank_req_data,
  output wire        bank_req_last,

  input  wire        bank_rsp_valid,
  output wire        bank_rsp_ready,
  input  wire        bank_rsp_write,
  input  wire [63:0] bank_rsp_data,
  input  wire        bank_rsp_last
);

  ccu_pipe_stage #(.WIDTH(91)) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (l2_req_valid),
    .in_ready  (l2_req_ready),
    .in_data   ({l2_req_write, l2_req_addr, l2_req_data, l2_req_last}),
    .out_valid (bank_req_valid),
    .out_ready (bank_req_ready),
    .out_data  ({bank_req_write, bank_req_addr, bank_req_data, bank_req_last})
  );

  ccu_pipe_stage #(.WIDTH(66)) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (bank_rsp_valid),
    .in_ready  (bank_rsp_ready),
    .in_data   ({bank_rsp_write, bank_rsp_data, bank_rsp_last}),
    .out_valid (l2_rsp_valid),
    .out_ready (l2_rsp_ready),
    .out_data  ({l2_rsp_write, l2_rsp_data, l2_rsp_last})
  );

endmodule
