// Slice number of a key
module hje_fold (
  input  logic [31:0] key,
  output logic [1:0]  slice
);

  // XOR of the sixteen 2-bit fields
  always_comb begin
    slice = 2'b00;
    for (int field = 0; field < 16; field++)
      slice = slice ^ key[2*field +: 2];
  end

endmodule
