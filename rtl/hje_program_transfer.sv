// Delivery of the committed program to the four slices.
// A delivery starts when the committed program differs from the last one delivered,
// no batch is open or waiting at the head and every slice has taken the previous program
// command. It copies the committed program, writes its nine words into every shadow
// and then asks dispatch for the program command. After a core reset the first
// delivery also waits for the slices to finish clearing, and the streams open after it.
module hje_program_transfer #(
  parameter int PROGRAM_WIDTH = 83
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic [PROGRAM_WIDTH-1:0] committed_program,
  input  logic [3:0]               sts_idle,
  input  logic                     batch_open,
  input  logic                     head_valid,
  input  logic                     programs_taken,
  input  logic                     program_sent,
  output logic                     program_request,
  output logic                     open_allowed,
  output logic                     core_ready,
  output logic                     program_pending,
  output logic [3:0]               slice_idle,
  output logic [3:0]               cfg_valid,
  output logic [3:0][3:0]          cfg_addr,
  output logic [3:0][31:0]         cfg_data
);

  localparam logic [3:0] LAST_WORD = 4'd8;

  logic [3:0]               slice_idle_q;
  logic [PROGRAM_WIDTH-1:0] delivered_q;
  logic                     delivered_once_q;
  logic                     pending_q;
  logic                     writing_q;
  logic                     requesting_q;
  logic [3:0]               word_q;
  logic                     core_ready_q;
  logic                     start;
  logic [7:0][9:0]          slots;
  logic [9:0]               slot;
  logic [10:0]              word_fields;
  logic                     delivered_clk;

  // slice status
  always_ff @(posedge clk) begin
    if (!reset_n)
      slice_idle_q <= 4'd0;
    else
      slice_idle_q <= sts_idle;
  end

  // The committed program sits on clk_reg, whose edges are clk edges, so we
  // compare and copy it directly on a timed single-cycle path.
  always_ff @(posedge clk) begin
    if (!reset_n)
      pending_q <= 1'b1;
    else
      pending_q <= !delivered_once_q || (committed_program != delivered_q);
  end

  assign start = pending_q && !writing_q && !requesting_q && !batch_open && !head_valid
                 && programs_taken && (delivered_once_q || &slice_idle_q);

  hje_clock_gate u_delivered_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (delivered_clk)
  );

  always_ff @(posedge delivered_clk) begin
    delivered_q <= committed_program;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delivered_once_q <= 1'b0;
      writing_q <= 1'b0;
      requesting_q <= 1'b0;
      word_q <= 4'd0;
      core_ready_q <= 1'b0;
    end else begin
      if (start) begin
        delivered_once_q <= 1'b1;
        writing_q <= 1'b1;
        word_q <= 4'd0;
      end else if (writing_q) begin
        word_q <= word_q + 4'd1;
        if (word_q == LAST_WORD) begin
          writing_q <= 1'b0;
          requesting_q <= 1'b1;
        end
      end

      if (program_sent) begin
        requesting_q <= 1'b0;
        core_ready_q <= 1'b1;
      end
    end
  end

  // Word format, control word first and then the slots. Only the bits that a word
  // can set are carried, as fields of cfg_data [14:12], [10:8], [6:4] and [1:0].
  assign slots = delivered_q[PROGRAM_WIDTH-1:3];
  assign slot = slots[3'(word_q - 4'd1)];

  assign word_fields = (word_q == 4'd0) ? {5'd0, delivered_q[2], 3'd0, delivered_q[1:0]}
                                        : {slot[9:7], slot[6:4], slot[3:1], 1'b0, slot[0]};

  // One copy of the configuration registers sits beside each slice. The keep
  // attribute stops synthesis from merging the copies.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [10:0] fields_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n)
        cfg_valid[slice] <= 1'b0;
      else
        cfg_valid[slice] <= writing_q;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      cfg_addr[slice] <= word_q;
      fields_q <= word_fields;
    end

    assign cfg_data[slice] = {17'd0, fields_q[10:8], 1'b0, fields_q[7:5], 1'b0, fields_q[4:2], 2'd0, fields_q[1:0]};
  end

  assign program_request = requesting_q;
  assign open_allowed = core_ready_q && !pending_q && !writing_q && !requesting_q;
  assign core_ready = core_ready_q;
  assign program_pending = pending_q || writing_q || requesting_q || !programs_taken;
  assign slice_idle = slice_idle_q;

endmodule
