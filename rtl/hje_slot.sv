// Comparator slot: signed A op B with a one-hot operator
module hje_slot (
  input  logic [6:0]         operator_select,
  input  logic signed [31:0] operand_a,
  input  logic signed [31:0] operand_b,
  output logic               pass
);

  logic equal;
  logic less;

  assign equal = operand_a == operand_b;
  assign less = operand_a < operand_b;

  // operators: =, !=, <, <=, >, >=, always
  assign pass = (operator_select[0] && equal)
             || (operator_select[1] && !equal)
             || (operator_select[2] && less)
             || (operator_select[3] && (less || equal))
             || (operator_select[4] && !(less || equal))
             || (operator_select[5] && !less)
             || operator_select[6];

endmodule
