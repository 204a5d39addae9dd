// SEC-DED (32,26) encoder for one directory entry.
module ccu_secded_enc (
  input  wire [25:0] data,
  output wire [31:0] codeword
);

  // Hamming coverage of the 26 data bits, which sit at the positions 1 to 31 that are not powers of two
  localparam [25:0] COVER0 = 26'h2aaad5b;
  localparam [25:0] COVER1 = 26'h333366d;
  localparam [25:0] COVER2 = 26'h3c3c78e;
  localparam [25:0] COVER3 = 26'h3fc07f0;
  localparam [25:0] COVER4 = 26'h3fff800;

  wire [4:0] check;

  assign check[0] = ^(data & COVER0);
  assign check[1] = ^(data & COVER1);
  assign check[2] = ^(data & COVER2);
  assign check[3] = ^(data & COVER3);
  assign check[4] = ^(data & COVER4);

  // overall parity on top, so the Invalid entry encodes as all zeros
  assign codeword = {^{check, data}, check, data};

endmodule
