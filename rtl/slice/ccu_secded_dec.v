// SEC-DED (32,26) decoder and corrector for one directory entry.
module ccu_secded_dec (
  input  wire [31:0] codeword,
  output wire [25:0] data,
  output wire        single,
  output wire        double,
  output wire [5:0]  syndrome
);

  localparam [25:0] COVER0 = 26'h2aaad5b;
  localparam [25:0] COVER1 = 26'h333366d;
  localparam [25:0] COVER2 = 26'h3c3c78e;
  localparam [25:0] COVER3 = 26'h3fc07f0;
  localparam [25:0] COVER4 = 26'h3fff800;

  // Hamming position of each data bit, bit 25 first
  localparam [129:0] POSITION = {
    5'd31, 5'd30, 5'd29, 5'd28, 5'd27, 5'd26, 5'd25, 5'd24, 5'd23,
    5'd22, 5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13,
    5'd12, 5'd11, 5'd10, 5'd9, 5'd7, 5'd6, 5'd5, 5'd3
  };

  wire [25:0] raw = codeword[25:0];
  wire [4:0]  check = codeword[30:26];
  wire [4:0]  hamming;
  wire        parity;

  // SYNDROME
  assign hamming[0] = check[0] ^ (^(raw & COVER0));
  assign hamming[1] = check[1] ^ (^(raw & COVER1));
  assign hamming[2] = check[2] ^ (^(raw & COVER2));
  assign hamming[3] = check[3] ^ (^(raw & COVER3));
  assign hamming[4] = check[4] ^ (^(raw & COVER4));
  assign parity = ^codeword;

  assign single = parity;
  assign double = !parity && (hamming != 5'd0);
  assign syndrome = {parity, hamming};

  // CORRECTION
  genvar i;
  generate
    for (i = 0; i < 26; i = i + 1) begin : g_bit
      assign data[i] = raw[i] ^ (parity && (hamming == POSITION[i*5 +: 5]));
    end
  endgenerate

endmodule
