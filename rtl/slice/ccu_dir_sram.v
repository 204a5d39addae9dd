// One directory way: the SRAM macro with its read capture and write registers.
module ccu_dir_sram (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        read_en,
  input  wire [7:0]  read_addr,
  input  wire        write_load,
  input  wire [7:0]  write_addr_in,
  input  wire [31:0] write_data_in,
  output reg  [31:0] read_data
);

  reg        write_en;
  reg [7:0]  write_addr;
  reg [31:0] write_data;
  wire [31:0] dout;

  // WRITE REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_en <= 1'b0;
    else
      write_en <= write_load;
  end

  always @(posedge clk) begin
    if (write_load) begin
      write_addr <= write_addr_in;
      write_data <= write_data_in;
    end
  end

  // READ CAPTURE
  // The macro holds its output between reads, so capturing every cycle needs no enable.
  always @(posedge clk) begin
    read_data <= dout;
  end

  // MACRO
  // The read address arrives unregistered from stage I, to avoid a cycle on every lookup.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (!test_mode),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (write_en ? write_addr : read_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
