// Stream port with a two-entry skid buffer and a registered tready.
// The pin register is the first entry and loads tdata, tlast and tvalid on every edge
// at which tready is high, so no logic sits between a pin and its flop. A held tuple
// moves to the spill register when a new one may arrive. Because tready is set before
// the edge, we count a transfer whenever it is high and keep room for one more.
module hje_ingress_skid (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready,
  output logic         head_valid,
  output logic [127:0] head_tuple,
  output logic         head_last,
  input  logic         pop,
  output logic         accepted,
  output logic         accepted_first
);

  logic         ready_q;
  logic         presented_q;
  logic         first_q;
  logic         pin_live_q;
  logic         pin_valid_q;
  logic         pin_last_q;
  logic [127:0] pin_tuple_q;
  logic         spill_valid_q;
  logic         spill_last_q;
  logic [127:0] spill_tuple_q;
  logic         pin_full;
  logic         pop_pin;
  logic         pop_spill;
  logic         move;
  logic         ready_d;
  logic         pin_clk;
  logic         spill_clk;

  // The reset gate stops a transfer as soon as the core reset asserts.
  assign tready = ready_q && port_reset_n;

  // pin register
  hje_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (tready),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_valid_q <= tvalid;
    pin_last_q <= tlast;
    pin_tuple_q <= tdata;
  end

  // occupancy
  assign pin_full = pin_valid_q && pin_live_q;
  assign pop_spill = pop && spill_valid_q;
  assign pop_pin = pop && !spill_valid_q;
  assign move = pin_full && !pop_pin && tready;

  // Worst case after this edge is the held count, less a pop, plus a transfer if
  // tready is high now; tready stays high only if that leaves room for one more.
  always_comb begin
    case ({spill_valid_q, pin_full})
      2'b00:   ready_d = enable;
      2'b11:   ready_d = enable && pop;
      default: ready_d = enable && (pop || !ready_q);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      presented_q <= 1'b0;
      first_q <= 1'b1;
      pin_live_q <= 1'b0;
      spill_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      presented_q <= tready;
      if (accepted)
        first_q <= pin_last_q;
      pin_live_q <= tready || (pin_live_q && !pop_pin && !move);
      spill_valid_q <= move || (spill_valid_q && !pop_spill);
    end
  end

  // spill register
  hje_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_last_q <= pin_last_q;
    spill_tuple_q <= pin_tuple_q;
  end

  // head, oldest first
  assign head_valid = spill_valid_q || pin_full;
  assign head_tuple = spill_valid_q ? spill_tuple_q : pin_tuple_q;
  assign head_last = spill_valid_q ? spill_last_q : pin_last_q;
  assign accepted = presented_q && pin_valid_q;
  assign accepted_first = accepted && first_q;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(pop && !head_valid));
      assert (!(move && spill_valid_q && !pop_spill));
    end
  end

endmodule
