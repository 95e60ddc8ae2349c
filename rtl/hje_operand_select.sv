// Slot operand: one of the four build fields or the four probe fields, by one-hot select
module hje_operand_select (
  input  logic [7:0]   select,
  input  logic [127:0] build_row,
  input  logic [127:0] probe_tuple,
  output logic [31:0]  operand
);

  always_comb begin
    operand = 32'd0;
    for (int field = 0; field < 4; field++) begin
      operand |= {32{select[field]}} & build_row[32*field +: 32];
      operand |= {32{select[field + 4]}} & probe_tuple[32*field +: 32];
    end
  end

endmodule
