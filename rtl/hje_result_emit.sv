// Result emit: join decision, result register and result credits
//
// A pair passes when its keys match and every enabled slot passes. Inner and
// outer joins send each passing pair, and at the last step of a probe the outer,
// semi and anti joins decide their null row from the probe's match flag. Each
// step took a result credit when it issued, and a step that sends nothing gives
// it back here, so the pipeline never waits for credits after the issue.
module hje_result_emit #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // pair stage
  input  logic                    pair_valid,
  input  logic [NUM_CONTEXTS-1:0] pair_context,
  input  logic                    pair_end,
  input  logic                    pair_key_match,
  input  logic [7:0]              pair_slot_pass,
  input  logic [127:0]            pair_build_row,
  input  logic [127:0]            pair_probe_tuple,

  // program and contexts
  input  logic [3:0]              join_select,
  input  logic [NUM_CONTEXTS-1:0] matched,
  output logic [NUM_CONTEXTS-1:0] match_set,
  output logic [NUM_CONTEXTS-1:0] release_context,

  // credits
  input  logic                    end_tag,
  input  logic                    issue_fire,
  input  logic                    res_credit,
  output logic                    credits_one,
  output logic                    credits_two,

  // result port
  output logic                    res_valid,
  output logic [255:0]            res_data,
  output logic                    res_null,
  output logic                    res_end
);

  localparam logic [6:0] RESULT_CREDITS = 7'd64;

  logic       credit_pulse;
  logic       pass;
  logic       any_pass;
  logic       last;
  logic       join_inner;
  logic       join_outer;
  logic       join_semi;
  logic       join_anti;
  logic       emit_pair;
  logic       emit_null;
  logic       emit;
  logic       data_clk;
  logic [6:0] credits;

  // join decision
  assign join_inner = join_select[0];
  assign join_outer = join_select[1];
  assign join_semi = join_select[2];
  assign join_anti = join_select[3];

  assign pass = pair_valid && pair_key_match && &pair_slot_pass;
  assign any_pass = pass || |(matched & pair_context);
  assign last = pair_valid && pair_end;
  assign emit_pair = pass && (join_inner || join_outer);
  assign emit_null = last && ((join_outer && !any_pass) || (join_semi && any_pass) || (join_anti && !any_pass));
  assign emit = emit_pair || emit_null;

  assign match_set = pair_context & {NUM_CONTEXTS{pass}};
  assign release_context = pair_context & {NUM_CONTEXTS{last}};

  // result register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_null <= 1'b0;
      res_end <= 1'b0;
    end else begin
      res_valid <= emit || end_tag;
      res_null <= emit_null;
      res_end <= end_tag;
    end
  end

  hje_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (emit || end_tag),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // An end tag finds the pipeline empty, so emit is low and both halves load zeros.
  always_ff @(posedge data_clk) begin
    res_data <= {pair_probe_tuple & {128{emit}}, pair_build_row & {128{emit_pair}}};
  end

  // credits
  always_ff @(posedge clk) begin
    credit_pulse <= res_credit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      credits <= RESULT_CREDITS;
    else
      credits <= credits + {6'd0, credit_pulse} + {6'd0, pair_valid && !emit} - {6'd0, issue_fire} - {6'd0, end_tag};
  end

  assign credits_one = credits != 7'd0;
  assign credits_two = |credits[6:1];

`ifndef SYNTHESIS
  // checks, armed after a full reset
  logic checks_on;

  hje_checks_arm u_checks_arm (
    .clk       (clk),
    .reset_n   (reset_n),
    .checks_on (checks_on)
  );

  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) credits <= RESULT_CREDITS);
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(credits == 7'd0 && (issue_fire || end_tag)));
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(end_tag && (pair_valid || issue_fire)));
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) (join_select & (join_select - 4'd1)) == 4'd0 && join_select != 4'd0);
`endif

endmodule
