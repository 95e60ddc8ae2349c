// Arms a module's assertions, in simulation only
//
// A simulation may start any register from any value, reset_n too, and a
// one-cycle low on reset_n from such a start leaves registers without reset in
// any state. We count a reset once reset_n has been low for four edges, the
// shortest core reset, and arm the checks on the edge after it ends. disable iff
// reads current values and the checks read sampled ones, so the flag lags
// reset_n by one edge.
module hje_checks_arm (
  input  logic clk,
  input  logic reset_n,
  output logic checks_on
);

  logic [2:0] reset_edges;
  logic       reset_seen;

  initial begin
    reset_edges = 3'd0;
    reset_seen = 1'b0;
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (reset_n)
      reset_edges <= 3'd0;
    else if (reset_edges != 3'd4)
      reset_edges <= reset_edges + 3'd1;
    reset_seen <= reset_seen || reset_edges == 3'd4;
    checks_on <= reset_seen && reset_n;
  end

endmodule
