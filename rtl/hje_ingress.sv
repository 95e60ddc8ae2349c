// The ingress picks the stream of the open batch and holds the next command for dispatch.
// One batch is open at a time, and batches open in the order in which their first
// transfers were accepted at the ports, build first when both came on the same edge.
// The head register keeps each tuple until dispatch takes it, and after the last tuple
// of a batch it turns into the batch end, which goes to all four slices.
module hje_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic         open_allowed,
  input  logic [127:0] s_axis_build_tdata,
  input  logic         s_axis_build_tvalid,
  input  logic         s_axis_build_tlast,
  output logic         s_axis_build_tready,
  input  logic [127:0] s_axis_probe_tdata,
  input  logic         s_axis_probe_tvalid,
  input  logic         s_axis_probe_tlast,
  output logic         s_axis_probe_tready,
  output logic         head_valid,
  output logic         head_end,
  output logic         head_build,
  output logic [1:0]   head_slice,
  output logic [127:0] head_tuple,
  input  logic         tuple_sent,
  input  logic         end_sent,
  output logic         batch_open,
  output logic         build_accepted,
  output logic         probe_accepted
);

  logic         build_valid;
  logic         build_first;
  logic         build_last;
  logic [127:0] build_tuple;
  logic         build_pop;
  logic         probe_valid;
  logic         probe_first;
  logic         probe_last;
  logic [127:0] probe_tuple;
  logic         probe_pop;
  logic         head_valid_q;
  logic         head_end_q;
  logic         head_build_q;
  logic         head_last_q;
  logic [1:0]   head_slice_q;
  logic [127:0] head_tuple_q;
  logic         batch_open_q;
  logic         open_build_q;
  logic         head_free;
  logic         select_build;
  logic [3:0]   order_build_q;
  logic [2:0]   order_count_q;
  logic [3:0]   order_build_d;
  logic [2:0]   order_count_d;
  logic         order_build;
  logic         order_ready;
  logic         opening;
  logic         take;
  logic         next_last;
  logic [127:0] next_tuple;
  logic [1:0]   next_slice;
  logic         head_clk;

  // stream ports
  hje_ingress_skid u_build_skid (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_reset_n (port_reset_n),
    .scan_en      (scan_en),
    .enable       (core_ready),
    .tdata        (s_axis_build_tdata),
    .tvalid       (s_axis_build_tvalid),
    .tlast        (s_axis_build_tlast),
    .tready       (s_axis_build_tready),
    .head_valid   (build_valid),
    .head_tuple   (build_tuple),
    .head_last    (build_last),
    .pop          (build_pop),
    .accepted     (build_accepted),
    .accepted_first (build_first)
  );

  hje_ingress_skid u_probe_skid (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_reset_n (port_reset_n),
    .scan_en      (scan_en),
    .enable       (core_ready),
    .tdata        (s_axis_probe_tdata),
    .tvalid       (s_axis_probe_tvalid),
    .tlast        (s_axis_probe_tlast),
    .tready       (s_axis_probe_tready),
    .head_valid   (probe_valid),
    .head_tuple   (probe_tuple),
    .head_last    (probe_last),
    .pop          (probe_pop),
    .accepted     (probe_accepted),
    .accepted_first (probe_first)
  );

  // batch order
  // A queue of port ids, one for each batch whose first transfer has been accepted
  // but which has not opened yet. A port holds at most two tuples, so at most four
  // batches wait. A first transfer can open its batch in the cycle it is accepted,
  // so the choice also sees the entries that go in on this edge.
  assign order_ready = order_count_q != 3'd0 || build_first || probe_first;
  assign order_build = order_count_q != 3'd0 ? order_build_q[0] : build_first;
  assign opening = take && !batch_open_q;

  always_comb begin
    order_build_d = order_build_q;
    order_count_d = order_count_q;
    if (build_first) begin
      order_build_d[order_count_d[1:0]] = 1'b1;
      order_count_d = order_count_d + 3'd1;
    end
    if (probe_first) begin
      order_build_d[order_count_d[1:0]] = 1'b0;
      order_count_d = order_count_d + 3'd1;
    end
    if (opening) begin
      order_build_d = {1'b0, order_build_d[3:1]};
      order_count_d = order_count_d - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_build_q <= 4'd0;
      order_count_q <= 3'd0;
    end else begin
      order_build_q <= order_build_d;
      order_count_q <= order_count_d;
    end
  end

  // stream choice
  assign head_free = !head_valid_q || (tuple_sent && !head_last_q) || end_sent;
  assign select_build = batch_open_q ? open_build_q : order_build;
  assign build_pop = head_free && build_valid && select_build && (batch_open_q || (open_allowed && order_ready));
  assign probe_pop = head_free && probe_valid && !select_build && (batch_open_q || (open_allowed && order_ready));
  assign take = build_pop || probe_pop;

  assign next_last = select_build ? build_last : probe_last;
  assign next_tuple = select_build ? build_tuple : probe_tuple;

  hje_fold u_fold (
    .key   (next_tuple[31:0]),
    .slice (next_slice)
  );

  // head register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      head_end_q <= 1'b0;
      head_build_q <= 1'b0;
      head_last_q <= 1'b0;
      head_slice_q <= 2'd0;
      batch_open_q <= 1'b0;
      open_build_q <= 1'b0;
    end else if (take) begin
      head_valid_q <= 1'b1;
      head_end_q <= 1'b0;
      head_build_q <= select_build;
      head_last_q <= next_last;
      head_slice_q <= next_slice;
      batch_open_q <= !next_last;
      open_build_q <= select_build;
    end else if (tuple_sent && head_last_q) begin
      head_end_q <= 1'b1;
    end else if (head_free) begin
      head_valid_q <= 1'b0;
    end
  end

  hje_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_tuple_q <= next_tuple;
  end

  assign head_valid = head_valid_q;
  assign head_end = head_end_q;
  assign head_build = head_build_q;
  assign head_slice = head_slice_q;
  assign head_tuple = head_tuple_q;
  assign batch_open = batch_open_q;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(tuple_sent && (!head_valid_q || head_end_q)));
      assert (!(end_sent && !head_end_q));
      assert (order_count_q <= 3'd4);
      assert (!(order_count_q == 3'd4 && (build_first || probe_first)));
      assert (!(!batch_open_q && !order_ready && (build_valid || probe_valid)));
    end
  end

endmodule
