// Compare pipeline: bank select, key compare, operand select and the eight slots
//
// The fetched build row is registered after the bank select in two copies, one
// for slots 0 to 3 and the key compare, the other for slots 4 to 7 and the
// result. The next stage registers the key match and the sixteen operands, and
// the last one the slot results, so the emit stage only ANDs them.
module hje_compare_pipe #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // fetch stage
  input  logic                    fetch_valid,
  input  logic                    fetch_read,
  input  logic [3:0]              fetch_bank,
  input  logic [3:0][127:0]       entry_read_data,
  input  logic [127:0]            fetch_tuple,

  // entry stage
  input  logic                    entry_valid,
  input  logic                    entry_read,
  input  logic [NUM_CONTEXTS-1:0] entry_context,
  input  logic                    entry_end,

  // active program
  input  logic [7:0][7:0]         operand_a_select,
  input  logic [7:0][7:0]         operand_b_select,
  input  logic [7:0][6:0]         slot_operator,

  // pair stage
  output logic                    pair_valid,
  output logic [NUM_CONTEXTS-1:0] pair_context,
  output logic                    pair_end,
  output logic                    pair_key_match,
  output logic [7:0]              pair_slot_pass,
  output logic [127:0]            pair_build_row,
  output logic [127:0]            pair_probe_tuple
);

  logic [127:0]            fetch_row;
  logic [127:0]            entry_row_low;
  logic [127:0]            entry_row_high;
  logic [127:0]            entry_probe;
  logic                    key_match;
  logic                    operand_valid;
  logic [NUM_CONTEXTS-1:0] operand_context;
  logic                    operand_end;
  logic                    operand_key_match;
  logic [127:0]            operand_build_row;
  logic [127:0]            operand_probe_tuple;
  logic [7:0]              slot_result;
  logic                    row_low_clk;
  logic                    row_high_clk;
  logic                    probe_clk;
  logic                    operand_row_clk;
  logic                    pair_row_clk;

  // bank select
  always_comb begin
    fetch_row = 128'd0;
    for (int bank = 0; bank < 4; bank++)
      fetch_row |= {128{fetch_bank[bank]}} & entry_read_data[bank];
  end

  // entry registers
  hje_clock_gate u_gate_row_low (
    .clk         (clk),
    .enable      (fetch_read),
    .test_enable (scan_en),
    .gated_clk   (row_low_clk)
  );

  always_ff @(posedge row_low_clk) begin
    entry_row_low <= fetch_row;
  end

  hje_clock_gate u_gate_row_high (
    .clk         (clk),
    .enable      (fetch_read),
    .test_enable (scan_en),
    .gated_clk   (row_high_clk)
  );

  always_ff @(posedge row_high_clk) begin
    entry_row_high <= fetch_row;
  end

  hje_clock_gate u_gate_probe (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    entry_probe <= fetch_tuple;
  end

  // key compare
  assign key_match = entry_read && entry_row_low[31:0] == entry_probe[31:0];

  // operand select and slots
  for (genvar slot = 0; slot < 8; slot++) begin : gen_slot
    logic [127:0] build_row;
    logic [31:0]  select_a;
    logic [31:0]  select_b;
    logic [31:0]  operand_a;
    logic [31:0]  operand_b;
    logic         operand_clk;

    if (slot < 4) begin : gen_low
      assign build_row = entry_row_low;
    end else begin : gen_high
      assign build_row = entry_row_high;
    end

    hje_operand_select u_operand_a (
      .select      (operand_a_select[slot]),
      .build_row   (build_row),
      .probe_tuple (entry_probe),
      .operand     (select_a)
    );

    hje_operand_select u_operand_b (
      .select      (operand_b_select[slot]),
      .build_row   (build_row),
      .probe_tuple (entry_probe),
      .operand     (select_b)
    );

    hje_clock_gate u_gate_operand (
      .clk         (clk),
      .enable      (entry_valid),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_a <= select_a;
      operand_b <= select_b;
    end

    hje_slot u_slot (
      .operator_select (slot_operator[slot]),
      .operand_a       (operand_a),
      .operand_b       (operand_b),
      .pass            (slot_result[slot])
    );
  end

  // operand stage
  always_ff @(posedge clk) begin
    if (!reset_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= entry_valid;
  end

  always_ff @(posedge clk) begin
    operand_context <= entry_context;
    operand_end <= entry_end;
    operand_key_match <= key_match;
  end

  hje_clock_gate u_gate_operand_row (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_row_clk)
  );

  always_ff @(posedge operand_row_clk) begin
    operand_build_row <= entry_row_high;
    operand_probe_tuple <= entry_probe;
  end

  // pair stage
  always_ff @(posedge clk) begin
    if (!reset_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    pair_context <= operand_context;
    pair_end <= operand_end;
    pair_key_match <= operand_key_match;
    pair_slot_pass <= slot_result;
  end

  hje_clock_gate u_gate_pair_row (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_row_clk)
  );

  always_ff @(posedge pair_row_clk) begin
    pair_build_row <= operand_build_row;
    pair_probe_tuple <= operand_probe_tuple;
  end

endmodule
