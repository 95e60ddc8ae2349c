// Merge of the four result FIFOs onto the result stream.
// Heads holding a result are served round robin, one per cycle, and a head holding an
// end tag waits until all four do, when we send one end-of-batch transfer and drop the
// four tags. A skid buffer ahead of the output register keeps the tready cone down to
// the output register's load and valid logic and the skid's own pop.
module hje_merge (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 port_reset_n,
  input  logic                 scan_en,
  input  logic [3:0]           in_valid,
  output logic [3:0]           in_ready,
  input  logic [3:0][255:0]    in_data,
  input  logic [3:0]           in_null,
  input  logic [3:0]           in_end,
  output logic [255:0]         m_axis_result_tdata,
  output logic [31:0]          m_axis_result_tkeep,
  output logic                 m_axis_result_tuser,
  output logic                 m_axis_result_tvalid,
  input  logic                 m_axis_result_tready,
  output logic                 m_axis_result_tlast,
  output logic                 result_sent
);

  logic [3:0]   request;
  logic [3:0]   candidate;
  logic [3:0]   grant;
  logic [3:0]   priority_q;
  logic         all_end;
  logic         skid_in_ready;
  logic         skid_in_valid;
  logic [257:0] skid_in_data;
  logic         skid_out_valid;
  logic [257:0] skid_out_data;
  logic [255:0] merged_data;
  logic         merged_null;
  logic         out_valid_q;
  logic [255:0] out_data_q;
  logic         out_user_q;
  logic         out_last_q;
  logic         out_keep_q;
  logic         sent_q;
  logic         out_load;
  logic         out_clk;

  // Round robin over results. The priority register is one-hot, and a head wins
  // when it has the priority or every head between the priority and it is empty.
  assign request = in_valid & ~in_end;
  assign all_end = &(in_valid & in_end);

  always_comb begin
    for (int fifo = 0; fifo < 4; fifo++) begin
      candidate[fifo] = request[fifo] && (priority_q[fifo]
                        || (priority_q[(fifo + 3) % 4] && !request[(fifo + 3) % 4])
                        || (priority_q[(fifo + 2) % 4] && !request[(fifo + 2) % 4] && !request[(fifo + 3) % 4])
                        || (priority_q[(fifo + 1) % 4] && !request[(fifo + 1) % 4] && !request[(fifo + 2) % 4] && !request[(fifo + 3) % 4]));
    end
  end

  assign grant = candidate & {4{skid_in_ready}};

  always_ff @(posedge clk) begin
    if (!reset_n)
      priority_q <= 4'b0001;
    else if (|grant)
      priority_q <= {grant[2:0], grant[3]};
  end

  // With no candidate the AND-OR mux gives zero data, which is the end-of-batch
  // transfer. The skid readiness stays off the select to keep the data path short.
  always_comb begin
    merged_data = 256'd0;
    merged_null = 1'b0;
    for (int fifo = 0; fifo < 4; fifo++) begin
      merged_data = merged_data | (in_data[fifo] & {256{candidate[fifo]}});
      merged_null = merged_null | (in_null[fifo] & candidate[fifo]);
    end
  end

  assign in_ready = grant | {4{skid_in_ready && all_end}};
  assign skid_in_valid = |request || all_end;
  assign skid_in_data = {all_end, merged_null, merged_data};

  // skid buffer
  hje_pipe_reg #(
    .WIDTH (258)
  ) u_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (skid_in_valid),
    .in_ready  (skid_in_ready),
    .in_data   (skid_in_data),
    .out_valid (skid_out_valid),
    .out_ready (out_load),
    .out_data  (skid_out_data)
  );

  // output register
  assign out_load = !out_valid_q || (m_axis_result_tvalid && m_axis_result_tready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      out_user_q <= 1'b0;
      out_last_q <= 1'b0;
      out_keep_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      out_valid_q <= skid_out_valid || !out_load;
      sent_q <= m_axis_result_tvalid && m_axis_result_tready && !out_last_q;
      if (out_load && skid_out_valid) begin
        out_user_q <= skid_out_data[256];
        out_last_q <= skid_out_data[257];
        out_keep_q <= !skid_out_data[257];
      end
    end
  end

  hje_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load && skid_out_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_out_data[255:0];
  end

  // The reset gate stops a transfer as soon as the core reset asserts.
  assign m_axis_result_tvalid = out_valid_q && port_reset_n;
  assign m_axis_result_tdata = out_data_q;
  assign m_axis_result_tkeep = {32{out_keep_q}};
  assign m_axis_result_tuser = out_user_q;
  assign m_axis_result_tlast = out_last_q;
  assign result_sent = sent_q;

endmodule
