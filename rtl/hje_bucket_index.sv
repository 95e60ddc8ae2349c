// Bucket of a key
module hje_bucket_index (
  /* verilator lint_off UNUSEDSIGNAL */
  // The upper key bits and hash_select are kept at the inputs for the CRC fold that will replace the low bits.
  input  logic [31:0] key,
  input  logic        hash_select,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  bucket
);

  assign bucket = key[9:0];

endmodule
