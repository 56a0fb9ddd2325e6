// level-16 bucket of a /16 key
module lpm_bucket_hash (
  input  logic [15:0] key_high,
  input  logic [7:0]  tenant,
  input  logic        family,
  output logic [7:0]  bucket
);

  // key_high holds key[31:16]
  assign bucket = key_high[7:0] ^ {key_high[12:8], key_high[15:13]} ^ {tenant[2:0], tenant[7:3]} ^ {7'b0, family};

endmodule
