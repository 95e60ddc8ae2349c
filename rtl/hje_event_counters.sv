// Event counters on clk, read directly by the register port
module hje_event_counters (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            build_accepted,
  input  logic            probe_accepted,
  input  logic            result_sent,
  input  logic [3:0]      sts_overflow,
  output logic [3:0][31:0] counters
);

  logic [3:0]       overflow_q;
  logic [2:0]       dropped_q;
  logic [3:0]       increment_valid;
  logic [3:0][2:0]  increment;

  // Drops arrive from four slices at once, so we add them up a cycle ahead.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow_q <= 4'd0;
      dropped_q <= 3'd0;
    end else begin
      overflow_q <= sts_overflow;
      dropped_q <= 3'(overflow_q[0]) + 3'(overflow_q[1]) + 3'(overflow_q[2]) + 3'(overflow_q[3]);
    end
  end

  assign increment = {dropped_q, 3'(result_sent), 3'(probe_accepted), 3'(build_accepted)};

  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    logic        count_clk;
    logic [31:0] count_q;

    assign increment_valid[counter] = increment[counter] != 3'd0;

    hje_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (increment_valid[counter] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!reset_n)
        count_q <= 32'd0;
      else
        count_q <= count_q + 32'(increment[counter]);
    end

    assign counters[counter] = count_q;
  end

endmodule
