// Two-entry skid buffer with a registered ready and a registered output
module hje_pipe_reg #(
  parameter int WIDTH = 258
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid_q;
  logic             spill_valid_q;
  logic [WIDTH-1:0] main_q;
  logic [WIDTH-1:0] spill_q;
  logic             push;
  logic             pop;
  logic             main_load;
  logic             spill_load;
  logic             main_clk;
  logic             spill_clk;

  // handshakes
  assign in_ready = !spill_valid_q;
  assign push = in_valid && in_ready;
  assign pop = main_valid_q && out_ready;

  // The main register takes the spill first, so the order is kept.
  assign main_load = (!main_valid_q || pop) && (spill_valid_q || push);
  assign spill_load = push && main_valid_q && !pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid_q <= 1'b0;
      spill_valid_q <= 1'b0;
    end else begin
      main_valid_q <= (main_valid_q && !pop) || spill_valid_q || push;
      spill_valid_q <= spill_valid_q ? !pop : spill_load;
    end
  end

  // data registers
  hje_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= spill_valid_q ? spill_q : in_data;
  end

  hje_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_load),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_q <= in_data;
  end

  assign out_valid = main_valid_q;
  assign out_data = main_q;

endmodule
