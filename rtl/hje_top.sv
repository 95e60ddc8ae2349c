// Top level of Gilia-HJE, with the spine and the four slices.
// Tuples enter through the ingress, fold to a slice and reach it as commands under
// credits. Each slice writes its results into its own FIFO, and the merge reads the
// four FIFOs onto the result stream. The register port on clk_reg holds the programs,
// and the program transfer carries the committed one to the slices between batches.
module hje_top (
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,
  input  logic [127:0] s_axis_build_tdata,
  input  logic         s_axis_build_tvalid,
  output logic         s_axis_build_tready,
  input  logic         s_axis_build_tlast,
  input  logic [127:0] s_axis_probe_tdata,
  input  logic         s_axis_probe_tvalid,
  output logic         s_axis_probe_tready,
  input  logic         s_axis_probe_tlast,
  output logic [255:0] m_axis_result_tdata,
  output logic [31:0]  m_axis_result_tkeep,
  output logic         m_axis_result_tuser,
  output logic         m_axis_result_tvalid,
  input  logic         m_axis_result_tready,
  output logic         m_axis_result_tlast,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic         scan_en,
  input  logic         scan_mode,
  // The flow stitches the scan chains, so the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int PROGRAM_WIDTH = 83;

  logic                     core_reset_n;
  logic                     register_reset_n;
  logic                     ingress_reset_n_q;
  logic                     dispatch_reset_n_q;
  logic                     transfer_reset_n_q;
  logic [3:0]               fifo_reset_n_q;
  logic                     north_pipe0_reset_n_q;
  logic                     north_pipe2_reset_n_q;
  logic                     merge_reset_n_q;
  logic                     counters_reset_n_q;
  logic [3:0]               slice_reset_n_q;
  logic                     registers_reset_n_q;
  logic                     core_ready;
  logic                     open_allowed;
  logic                     head_valid;
  logic                     head_end;
  logic                     head_build;
  logic [1:0]               head_slice;
  logic [127:0]             head_tuple;
  logic                     tuple_sent;
  logic                     end_sent;
  logic                     batch_open;
  logic                     build_accepted;
  logic                     probe_accepted;
  logic                     program_request;
  logic                     program_sent;
  logic                     programs_taken;
  logic                     program_pending;
  logic [3:0]               slice_idle;
  logic [PROGRAM_WIDTH-1:0] committed_program;
  logic [3:0][31:0]         counters;
  logic                     result_sent;
  logic [3:0]               cmd_valid;
  logic [3:0][2:0]          cmd_op;
  logic [3:0][127:0]        cmd_tuple;
  logic [3:0]               cmd_credit;
  logic [3:0]               res_valid;
  logic [3:0][255:0]        res_data;
  logic [3:0]               res_null;
  logic [3:0]               res_end;
  logic [3:0]               res_credit;
  logic [3:0]               cfg_valid;
  logic [3:0][3:0]          cfg_addr;
  logic [3:0][31:0]         cfg_data;
  logic [3:0]               sts_idle;
  logic [3:0]               sts_overflow;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]          slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]               fifo_valid;
  logic [3:0]               fifo_ready;
  logic [3:0][255:0]        fifo_data;
  logic [3:0]               fifo_null;
  logic [3:0]               fifo_end;
  logic [3:0]               merge_valid;
  logic [3:0]               merge_ready;
  logic [3:0][255:0]        merge_data;
  logic [3:0]               merge_null;
  logic [3:0]               merge_end;

  // resets
  hje_reset_sync u_core_reset_sync (
    .clk            (clk),
    .reset_n        (rst_n),
    .test_mode      (scan_mode),
    .synced_reset_n (core_reset_n)
  );

  hje_reset_sync u_register_reset_sync (
    .clk            (clk_reg),
    .reset_n        (rst_reg_n),
    .test_mode      (scan_mode),
    .synced_reset_n (register_reset_n)
  );

  // Every unit and every slice takes its synchronous reset from a register of its
  // own, placed beside it, so the synchronizer drives only these and the port gates.
  // The keep attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    ingress_reset_n_q <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    dispatch_reset_n_q <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    transfer_reset_n_q <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    north_pipe0_reset_n_q <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    north_pipe2_reset_n_q <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    merge_reset_n_q <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    counters_reset_n_q <= core_reset_n;
  end

  for (genvar index = 0; index < 4; index++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      fifo_reset_n_q[index] <= core_reset_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      slice_reset_n_q[index] <= core_reset_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk_reg) begin
    registers_reset_n_q <= register_reset_n;
  end

  // ingress and dispatch
  hje_ingress u_ingress (
    .clk                 (clk),
    .reset_n             (ingress_reset_n_q),
    .port_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .open_allowed        (open_allowed),
    .s_axis_build_tdata  (s_axis_build_tdata),
    .s_axis_build_tvalid (s_axis_build_tvalid),
    .s_axis_build_tlast  (s_axis_build_tlast),
    .s_axis_build_tready (s_axis_build_tready),
    .s_axis_probe_tdata  (s_axis_probe_tdata),
    .s_axis_probe_tvalid (s_axis_probe_tvalid),
    .s_axis_probe_tlast  (s_axis_probe_tlast),
    .s_axis_probe_tready (s_axis_probe_tready),
    .head_valid          (head_valid),
    .head_end            (head_end),
    .head_build          (head_build),
    .head_slice          (head_slice),
    .head_tuple          (head_tuple),
    .tuple_sent          (tuple_sent),
    .end_sent            (end_sent),
    .batch_open          (batch_open),
    .build_accepted      (build_accepted),
    .probe_accepted      (probe_accepted)
  );

  hje_spine_dispatch u_dispatch (
    .clk             (clk),
    .reset_n         (dispatch_reset_n_q),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_end        (head_end),
    .head_build      (head_build),
    .head_slice      (head_slice),
    .head_tuple      (head_tuple),
    .tuple_sent      (tuple_sent),
    .end_sent        (end_sent),
    .program_request (program_request),
    .program_sent    (program_sent),
    .programs_taken  (programs_taken),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_tuple       (cmd_tuple),
    .cmd_credit      (cmd_credit)
  );

  // program delivery
  hje_program_transfer #(
    .PROGRAM_WIDTH (PROGRAM_WIDTH)
  ) u_program_transfer (
    .clk               (clk),
    .reset_n           (transfer_reset_n_q),
    .scan_en           (scan_en),
    .committed_program (committed_program),
    .sts_idle          (sts_idle),
    .batch_open        (batch_open),
    .head_valid        (head_valid),
    .programs_taken    (programs_taken),
    .program_sent      (program_sent),
    .program_request   (program_request),
    .open_allowed      (open_allowed),
    .core_ready        (core_ready),
    .program_pending   (program_pending),
    .slice_idle        (slice_idle),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data)
  );

  // slices
  hje_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_reset_n_q[0]),
    .cmd_valid    (cmd_valid[0]),
    .cmd_op       (cmd_op[0]),
    .cmd_tuple    (cmd_tuple[0]),
    .cmd_credit   (cmd_credit[0]),
    .res_valid    (res_valid[0]),
    .res_data     (res_data[0]),
    .res_null     (res_null[0]),
    .res_end      (res_end[0]),
    .res_credit   (res_credit[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_data     (cfg_data[0]),
    .sts_idle     (sts_idle[0]),
    .sts_overflow (sts_overflow[0]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (slice_scan_out[0])
  );

  hje_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_reset_n_q[1]),
    .cmd_valid    (cmd_valid[1]),
    .cmd_op       (cmd_op[1]),
    .cmd_tuple    (cmd_tuple[1]),
    .cmd_credit   (cmd_credit[1]),
    .res_valid    (res_valid[1]),
    .res_data     (res_data[1]),
    .res_null     (res_null[1]),
    .res_end      (res_end[1]),
    .res_credit   (res_credit[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_data     (cfg_data[1]),
    .sts_idle     (sts_idle[1]),
    .sts_overflow (sts_overflow[1]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (slice_scan_out[1])
  );

  hje_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_reset_n_q[2]),
    .cmd_valid    (cmd_valid[2]),
    .cmd_op       (cmd_op[2]),
    .cmd_tuple    (cmd_tuple[2]),
    .cmd_credit   (cmd_credit[2]),
    .res_valid    (res_valid[2]),
    .res_data     (res_data[2]),
    .res_null     (res_null[2]),
    .res_end      (res_end[2]),
    .res_credit   (res_credit[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_data     (cfg_data[2]),
    .sts_idle     (sts_idle[2]),
    .sts_overflow (sts_overflow[2]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (slice_scan_out[2])
  );

  hje_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_reset_n_q[3]),
    .cmd_valid    (cmd_valid[3]),
    .cmd_op       (cmd_op[3]),
    .cmd_tuple    (cmd_tuple[3]),
    .cmd_credit   (cmd_credit[3]),
    .res_valid    (res_valid[3]),
    .res_data     (res_data[3]),
    .res_null     (res_null[3]),
    .res_end      (res_end[3]),
    .res_credit   (res_credit[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_data     (cfg_data[3]),
    .sts_idle     (sts_idle[3]),
    .sts_overflow (sts_overflow[3]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (slice_scan_out[3])
  );

  // result FIFOs
  hje_result_fifo u_fifo0 (
    .clk        (clk),
    .reset_n    (fifo_reset_n_q[0]),
    .scan_en    (scan_en),
    .res_valid  (res_valid[0]),
    .res_data   (res_data[0]),
    .res_null   (res_null[0]),
    .res_end    (res_end[0]),
    .res_credit (res_credit[0]),
    .out_valid  (fifo_valid[0]),
    .out_ready  (fifo_ready[0]),
    .out_data   (fifo_data[0]),
    .out_null   (fifo_null[0]),
    .out_end    (fifo_end[0])
  );

  hje_result_fifo u_fifo1 (
    .clk        (clk),
    .reset_n    (fifo_reset_n_q[1]),
    .scan_en    (scan_en),
    .res_valid  (res_valid[1]),
    .res_data   (res_data[1]),
    .res_null   (res_null[1]),
    .res_end    (res_end[1]),
    .res_credit (res_credit[1]),
    .out_valid  (fifo_valid[1]),
    .out_ready  (fifo_ready[1]),
    .out_data   (fifo_data[1]),
    .out_null   (fifo_null[1]),
    .out_end    (fifo_end[1])
  );

  hje_result_fifo u_fifo2 (
    .clk        (clk),
    .reset_n    (fifo_reset_n_q[2]),
    .scan_en    (scan_en),
    .res_valid  (res_valid[2]),
    .res_data   (res_data[2]),
    .res_null   (res_null[2]),
    .res_end    (res_end[2]),
    .res_credit (res_credit[2]),
    .out_valid  (fifo_valid[2]),
    .out_ready  (fifo_ready[2]),
    .out_data   (fifo_data[2]),
    .out_null   (fifo_null[2]),
    .out_end    (fifo_end[2])
  );

  hje_result_fifo u_fifo3 (
    .clk        (clk),
    .reset_n    (fifo_reset_n_q[3]),
    .scan_en    (scan_en),
    .res_valid  (res_valid[3]),
    .res_data   (res_data[3]),
    .res_null   (res_null[3]),
    .res_end    (res_end[3]),
    .res_credit (res_credit[3]),
    .out_valid  (fifo_valid[3]),
    .out_ready  (fifo_ready[3]),
    .out_data   (fifo_data[3]),
    .out_null   (fifo_null[3]),
    .out_end    (fifo_end[3])
  );

  // The lower FIFOs sit in the lower notches, a die's half away from the merge, so
  // their heads travel north through one more skid buffer.
  hje_pipe_reg #(
    .WIDTH (258)
  ) u_north_pipe0 (
    .clk       (clk),
    .reset_n   (north_pipe0_reset_n_q),
    .scan_en   (scan_en),
    .in_valid  (fifo_valid[0]),
    .in_ready  (fifo_ready[0]),
    .in_data   ({fifo_end[0], fifo_null[0], fifo_data[0]}),
    .out_valid (merge_valid[0]),
    .out_ready (merge_ready[0]),
    .out_data  ({merge_end[0], merge_null[0], merge_data[0]})
  );

  hje_pipe_reg #(
    .WIDTH (258)
  ) u_north_pipe2 (
    .clk       (clk),
    .reset_n   (north_pipe2_reset_n_q),
    .scan_en   (scan_en),
    .in_valid  (fifo_valid[2]),
    .in_ready  (fifo_ready[2]),
    .in_data   ({fifo_end[2], fifo_null[2], fifo_data[2]}),
    .out_valid (merge_valid[2]),
    .out_ready (merge_ready[2]),
    .out_data  ({merge_end[2], merge_null[2], merge_data[2]})
  );

  assign merge_valid[1] = fifo_valid[1];
  assign merge_data[1] = fifo_data[1];
  assign merge_null[1] = fifo_null[1];
  assign merge_end[1] = fifo_end[1];
  assign fifo_ready[1] = merge_ready[1];
  assign merge_valid[3] = fifo_valid[3];
  assign merge_data[3] = fifo_data[3];
  assign merge_null[3] = fifo_null[3];
  assign merge_end[3] = fifo_end[3];
  assign fifo_ready[3] = merge_ready[3];

  // merge and result stream
  hje_merge u_merge (
    .clk                  (clk),
    .reset_n              (merge_reset_n_q),
    .port_reset_n         (core_reset_n),
    .scan_en              (scan_en),
    .in_valid             (merge_valid),
    .in_ready             (merge_ready),
    .in_data              (merge_data),
    .in_null              (merge_null),
    .in_end               (merge_end),
    .m_axis_result_tdata  (m_axis_result_tdata),
    .m_axis_result_tkeep  (m_axis_result_tkeep),
    .m_axis_result_tuser  (m_axis_result_tuser),
    .m_axis_result_tvalid (m_axis_result_tvalid),
    .m_axis_result_tready (m_axis_result_tready),
    .m_axis_result_tlast  (m_axis_result_tlast),
    .result_sent          (result_sent)
  );

  // registers and counters
  hje_axil_regs #(
    .PROGRAM_WIDTH (PROGRAM_WIDTH)
  ) u_axil_regs (
    .clk_reg           (clk_reg),
    .reset_n           (registers_reset_n_q),
    .port_reset_n      (register_reset_n),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .core_ready        (core_ready),
    .program_pending   (program_pending),
    .batch_open        (batch_open),
    .slice_idle        (slice_idle),
    .counters          (counters),
    .committed_program (committed_program)
  );

  hje_event_counters u_event_counters (
    .clk            (clk),
    .reset_n        (counters_reset_n_q),
    .scan_en        (scan_en),
    .build_accepted (build_accepted),
    .probe_accepted (probe_accepted),
    .result_sent    (result_sent),
    .sts_overflow   (sts_overflow),
    .counters       (counters)
  );

  assign scan_out = 8'd0;

endmodule
