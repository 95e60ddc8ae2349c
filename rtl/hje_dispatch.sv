// Command dispatch: which unit takes the command at the queue head
module hje_dispatch (
  input  logic       head_valid,
  input  logic [2:0] head_op,
  input  logic       build_taken,
  input  logic       build_idle,
  input  logic       context_free,
  input  logic       contexts_idle,
  input  logic       credit_available,
  output logic       build_request,
  output logic       build_end,
  output logic       probe_take,
  output logic       probe_end_take,
  output logic       program_take,
  output logic       table_close,
  output logic       pop
);

  localparam logic [2:0] OP_BUILD_ROW = 3'd0;
  localparam logic [2:0] OP_BUILD_END = 3'd1;
  localparam logic [2:0] OP_PROBE = 3'd2;
  localparam logic [2:0] OP_PROBE_END = 3'd3;
  localparam logic [2:0] OP_PROGRAM = 3'd4;

  logic ignore_take;

  // Builds also wait for the last chain walk, so no row changes under a live chain.
  assign build_request = head_valid && (head_op == OP_BUILD_ROW || head_op == OP_BUILD_END) && contexts_idle;
  assign build_end = head_op == OP_BUILD_END;

  assign probe_take = head_valid && head_op == OP_PROBE && context_free && build_idle;
  assign probe_end_take = head_valid && head_op == OP_PROBE_END && contexts_idle && build_idle && credit_available;
  assign program_take = head_valid && head_op == OP_PROGRAM && contexts_idle && build_idle;

  // codes 5 to 7
  assign ignore_take = head_valid && head_op > OP_PROGRAM;

  assign table_close = probe_take || probe_end_take || program_take;
  assign pop = build_taken || probe_take || probe_end_take || program_take || ignore_take;

endmodule
