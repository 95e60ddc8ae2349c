// Slice program: shadow words written over the configuration port, decoded into the active program
//
// The shadow takes configuration writes at any time. A program command copies
// it into the active program in one cycle, decoding the join type, the slot
// operators and the operand selects into one-hot registers. A disabled slot
// decodes as an operator that always passes.
module hje_slice_program (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,

  // configuration port
  input  logic            cfg_valid,
  input  logic [3:0]      cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits outside the control and slot fields are not stored.
  input  logic [31:0]     cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // active program
  input  logic            activate,
  output logic [3:0]      join_select,
  output logic            bucket_hash,
  output logic [7:0][6:0] slot_operator,
  output logic [7:0][7:0] operand_a_select,
  output logic [7:0][7:0] operand_b_select
);

  logic       cfg_write;
  logic [3:0] cfg_word;
  logic [1:0] cfg_join;
  logic       cfg_hash;
  logic [9:0] cfg_slot;
  logic [1:0] shadow_join;
  logic       shadow_hash;

  // port capture
  // slot fields: [9:7] operand B, [6:4] operand A, [3:1] operator, [0] enable
  always_ff @(posedge clk) begin
    cfg_write <= cfg_valid;
    cfg_word <= cfg_addr;
    cfg_join <= cfg_data[1:0];
    cfg_hash <= cfg_data[8];
    cfg_slot <= {cfg_data[14:12], cfg_data[10:8], cfg_data[6:4], cfg_data[0]};
  end

  // shadow control word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_join <= 2'd0;
      shadow_hash <= 1'b0;
    end else if (cfg_write && cfg_word == 4'd0) begin
      shadow_join <= cfg_join;
      shadow_hash <= cfg_hash;
    end
  end

  // active control word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      join_select <= 4'b0001;
      bucket_hash <= 1'b0;
    end else if (activate) begin
      join_select <= 4'b0001 << shadow_join;
      bucket_hash <= shadow_hash;
    end
  end

  // slots
  for (genvar slot = 0; slot < 8; slot++) begin : gen_slot
    logic [9:0] shadow_slot;
    logic [6:0] operator_decoded;
    logic [6:0] active_operator;
    logic [7:0] active_a;
    logic [7:0] active_b;
    logic       shadow_clk;
    logic       active_clk;

    hje_clock_gate u_gate_shadow (
      .clk         (clk),
      .enable      ((cfg_write && cfg_word == 4'(slot + 1)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!reset_n)
        shadow_slot <= 10'd0;
      else
        shadow_slot <= cfg_slot;
    end

    // operators: =, !=, <, <=, >, >=, always
    for (genvar code = 0; code < 6; code++) begin : gen_operator
      assign operator_decoded[code] = shadow_slot[0] && shadow_slot[3:1] == 3'(code);
    end

    assign operator_decoded[6] = !shadow_slot[0] || shadow_slot[3:2] == 2'b11;

    hje_clock_gate u_gate_active (
      .clk         (clk),
      .enable      (activate || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (!reset_n) begin
        active_operator <= 7'b1000000;
        active_a <= 8'b00000001;
        active_b <= 8'b00000001;
      end else begin
        active_operator <= operator_decoded;
        active_a <= 8'b00000001 << shadow_slot[6:4];
        active_b <= 8'b00000001 << shadow_slot[9:7];
      end
    end

    assign slot_operator[slot] = active_operator;
    assign operand_a_select[slot] = active_a;
    assign operand_b_select[slot] = active_b;
  end

endmodule
