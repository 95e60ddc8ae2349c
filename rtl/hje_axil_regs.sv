// AXI4-Lite register port and register file on clk_reg.
// The port serves one transaction at a time and a waiting write goes before a waiting
// read. Each ready is raised one cycle after its valid is seen in the pin register and
// held for one cycle, so the transfer is certain and the address and data registers
// load straight from the pins. A commit copies the working program on one edge.
module hje_axil_regs #(
  parameter int PROGRAM_WIDTH = 83
) (
  input  logic                     clk_reg,
  input  logic                     reset_n,
  input  logic                     port_reset_n,
  input  logic                     scan_en,
  // Address bits [1:0] and the data bits that no register holds are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               s_axil_awaddr,
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [31:0]              s_axil_wdata,
  input  logic [3:0]               s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  output logic [1:0]               s_axil_bresp,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  output logic [31:0]              s_axil_rdata,
  output logic [1:0]               s_axil_rresp,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,
  input  logic                     core_ready,
  input  logic                     program_pending,
  input  logic                     batch_open,
  input  logic [3:0]               slice_idle,
  input  logic [3:0][31:0]         counters,
  output logic [PROGRAM_WIDTH-1:0] committed_program
);

  localparam logic [5:0] WORD_CONTROL = 6'h00;
  localparam logic [5:0] WORD_COMMIT = 6'h01;
  localparam logic [5:0] WORD_SLOT0 = 6'h04;

  logic                     awvalid_q;
  logic                     wvalid_q;
  logic                     arvalid_q;
  logic [5:0]               write_word_q;
  logic [10:0]              write_fields_q;
  logic [1:0]               wstrb_q;
  logic [5:0]               read_word_q;
  logic                     awready_q;
  logic                     wready_q;
  logic                     arready_q;
  logic                     have_address_q;
  logic                     have_data_q;
  logic                     have_read_q;
  logic                     writing_q;
  logic                     reading_q;
  logic                     bvalid_q;
  logic                     rvalid_q;
  logic [31:0]              rdata_q;
  logic [1:0]               join_q;
  logic                     bucket_hash_q;
  logic [7:0][9:0]          slot_q;
  logic [31:0]              slot_words [8];
  logic [31:0]              counter_words [4];
  logic [PROGRAM_WIDTH-1:0] committed_q;
  logic [PROGRAM_WIDTH-1:0] working;
  logic                     idle;
  logic                     write_phase;
  logic                     read_phase;
  logic                     write_done;
  logic                     read_done;
  logic                     write_now;
  logic                     read_now;
  logic                     commit;
  logic [31:0]              read_value;
  logic                     write_address_clk;
  logic                     write_data_clk;
  logic                     read_address_clk;
  logic                     rdata_clk;
  logic                     committed_clk;

  // The reset gate stops a transfer as soon as the register reset asserts.
  assign s_axil_awready = awready_q && port_reset_n;
  assign s_axil_wready = wready_q && port_reset_n;
  assign s_axil_arready = arready_q && port_reset_n;
  assign s_axil_bvalid = bvalid_q && port_reset_n;
  assign s_axil_rvalid = rvalid_q && port_reset_n;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = rdata_q;

  // pin registers
  always_ff @(posedge clk_reg) begin
    awvalid_q <= s_axil_awvalid;
    wvalid_q <= s_axil_wvalid;
    arvalid_q <= s_axil_arvalid;
  end

  hje_clock_gate u_write_address_gate (
    .clk         (clk_reg),
    .enable      (s_axil_awready),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_word_q <= s_axil_awaddr[7:2];
  end

  // Only the data bits that a register holds are kept, in the fields [14:12], [10:8],
  // [6:4] and [1:0].
  hje_clock_gate u_write_data_gate (
    .clk         (clk_reg),
    .enable      (s_axil_wready),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_fields_q <= {s_axil_wdata[14:12], s_axil_wdata[10:8], s_axil_wdata[6:4], s_axil_wdata[1:0]};
    wstrb_q <= s_axil_wstrb[1:0];
  end

  hje_clock_gate u_read_address_gate (
    .clk         (clk_reg),
    .enable      (s_axil_arready),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_word_q <= s_axil_araddr[7:2];
  end

  // handshakes
  assign idle = !writing_q && !reading_q;
  assign write_phase = writing_q || (idle && (awvalid_q || wvalid_q));
  assign read_phase = reading_q || (idle && !awvalid_q && !wvalid_q && arvalid_q);
  assign write_done = s_axil_bvalid && s_axil_bready;
  assign read_done = s_axil_rvalid && s_axil_rready;
  assign write_now = have_address_q && have_data_q && !bvalid_q;
  assign read_now = have_read_q && !rvalid_q;

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      have_address_q <= 1'b0;
      have_data_q <= 1'b0;
      have_read_q <= 1'b0;
      writing_q <= 1'b0;
      reading_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      awready_q <= write_phase && awvalid_q && !have_address_q && !awready_q;
      wready_q <= write_phase && wvalid_q && !have_data_q && !wready_q;
      arready_q <= read_phase && arvalid_q && !have_read_q && !arready_q;
      have_address_q <= (have_address_q || s_axil_awready) && !write_done;
      have_data_q <= (have_data_q || s_axil_wready) && !write_done;
      have_read_q <= (have_read_q || s_axil_arready) && !read_done;
      writing_q <= write_phase && !write_done;
      reading_q <= read_phase && !read_done;
      bvalid_q <= write_now || (bvalid_q && !write_done);
      rvalid_q <= read_now || (rvalid_q && !read_done);
    end
  end

  // working program
  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      join_q <= 2'd0;
      bucket_hash_q <= 1'b0;
    end else if (write_now && write_word_q == WORD_CONTROL) begin
      if (wstrb_q[0])
        join_q <= write_fields_q[1:0];
      if (wstrb_q[1])
        bucket_hash_q <= write_fields_q[5];
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign slot_words[slot] = {17'd0, slot_q[slot][9:7], 1'b0, slot_q[slot][6:4], 1'b0, slot_q[slot][3:1], 3'd0, slot_q[slot][0]};

    always_ff @(posedge clk_reg) begin
      if (!reset_n) begin
        slot_q[slot] <= 10'd0;
      end else if (write_now && write_word_q == WORD_SLOT0 + 6'(slot)) begin
        if (wstrb_q[0])
          slot_q[slot][3:0] <= {write_fields_q[4:2], write_fields_q[0]};
        if (wstrb_q[1])
          slot_q[slot][9:4] <= write_fields_q[10:5];
      end
    end
  end

  assign working = {slot_q, bucket_hash_q, join_q};

  // committed program
  assign commit = write_now && write_word_q == WORD_COMMIT && wstrb_q[0] && write_fields_q[0];

  hje_clock_gate u_committed_gate (
    .clk         (clk_reg),
    .enable      (commit || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!reset_n)
      committed_q <= '0;
    else
      committed_q <= working;
  end

  assign committed_program = committed_q;

  // Status and counters count on clk, whose edges include every clk_reg edge, so
  // they are read directly on a timed single-cycle path.
  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    assign counter_words[counter] = counters[counter];
  end

  always_comb begin
    case (read_word_q)
      6'h00:   read_value = {23'd0, bucket_hash_q, 6'd0, join_q};
      6'h02:   read_value = {24'd0, slice_idle, 1'b0, batch_open, program_pending, core_ready};
      6'h04:   read_value = slot_words[0];
      6'h05:   read_value = slot_words[1];
      6'h06:   read_value = slot_words[2];
      6'h07:   read_value = slot_words[3];
      6'h08:   read_value = slot_words[4];
      6'h09:   read_value = slot_words[5];
      6'h0a:   read_value = slot_words[6];
      6'h0b:   read_value = slot_words[7];
      6'h10:   read_value = counter_words[0];
      6'h11:   read_value = counter_words[1];
      6'h12:   read_value = counter_words[2];
      6'h13:   read_value = counter_words[3];
      default: read_value = 32'd0;
    endcase
  end

  hje_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= read_value;
  end

endmodule
