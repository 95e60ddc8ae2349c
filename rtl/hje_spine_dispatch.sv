// Command dispatch to the four slices, with one credit counter per slice.
// A tuple goes to the slice of its fold when that slice holds a credit, and a batch
// end or program command goes to all four at once when every slice holds one.
// For the program command we also count the commands queued ahead of it, so we know
// when each slice has taken it and a new program may be written into its shadow.
module hje_spine_dispatch (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              head_valid,
  input  logic              head_end,
  input  logic              head_build,
  input  logic [1:0]        head_slice,
  input  logic [127:0]      head_tuple,
  output logic              tuple_sent,
  output logic              end_sent,
  input  logic              program_request,
  output logic              program_sent,
  output logic              programs_taken,
  output logic [3:0]        cmd_valid,
  output logic [3:0][2:0]   cmd_op,
  output logic [3:0][127:0] cmd_tuple,
  input  logic [3:0]        cmd_credit
);

  localparam logic [3:0] QUEUE_DEPTH = 4'd8;
  localparam logic [2:0] OP_PROGRAM = 3'd4;

  logic [3:0]        credit_return_q;
  logic [3:0][3:0]   credit_count_q;
  logic [3:0]        credit_ok_q;
  logic [3:0][3:0]   remaining_q;
  logic [3:0]        cmd_valid_q;
  logic [3:0][2:0]   cmd_op_q;
  logic              all_ok;
  logic [3:0]        send;
  logic [3:0]        send_tuple;
  logic [2:0]        op;

  // decision
  assign all_ok = &credit_ok_q;
  assign tuple_sent = head_valid && !head_end && credit_ok_q[head_slice];
  assign end_sent = head_valid && head_end && all_ok;
  assign program_sent = program_request && all_ok;
  assign op = program_sent ? OP_PROGRAM : {1'b0, !head_build, head_end};

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic         credit_many;
    logic         tuple_clk;
    logic [127:0] tuple_q;

    assign send_tuple[slice] = tuple_sent && (head_slice == 2'(slice));
    assign send[slice] = send_tuple[slice] || end_sent || program_sent;

    // credits
    assign credit_many = credit_count_q[slice] > 4'd1;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_return_q[slice] <= 1'b0;
        credit_count_q[slice] <= QUEUE_DEPTH;
        credit_ok_q[slice] <= 1'b1;
      end else begin
        credit_return_q[slice] <= cmd_credit[slice];
        credit_count_q[slice] <= credit_count_q[slice] - 4'(send[slice]) + 4'(credit_return_q[slice]);
        credit_ok_q[slice] <= credit_return_q[slice] || credit_many || (credit_ok_q[slice] && !send[slice]);
      end
    end

    // The program command is taken once the commands ahead of it and itself have
    // returned their credits. A credit returned on the sending edge is already one of them.
    always_ff @(posedge clk) begin
      if (!reset_n)
        remaining_q[slice] <= 4'd0;
      else if (program_sent)
        remaining_q[slice] <= QUEUE_DEPTH + 4'd1 - credit_count_q[slice] - 4'(credit_return_q[slice]);
      else if (credit_return_q[slice] && remaining_q[slice] != 4'd0)
        remaining_q[slice] <= remaining_q[slice] - 4'd1;
    end

    // command registers
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        cmd_valid_q[slice] <= 1'b0;
        cmd_op_q[slice] <= 3'd0;
      end else begin
        cmd_valid_q[slice] <= send[slice];
        if (send[slice])
          cmd_op_q[slice] <= op;
      end
    end

    hje_clock_gate u_tuple_gate (
      .clk         (clk),
      .enable      (send_tuple[slice]),
      .test_enable (scan_en),
      .gated_clk   (tuple_clk)
    );

    always_ff @(posedge tuple_clk) begin
      tuple_q <= head_tuple;
    end

    assign cmd_tuple[slice] = tuple_q;

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (credit_count_q[slice] <= QUEUE_DEPTH);
        assert (credit_ok_q[slice] == (credit_count_q[slice] != 4'd0));
        assert (!(send[slice] && credit_count_q[slice] == 4'd0));
      end
    end
  end

  assign programs_taken = (remaining_q == '0);
  assign cmd_valid = cmd_valid_q;
  assign cmd_op = cmd_op_q;

  always_ff @(posedge clk) begin
    if (reset_n)
      assert (!(program_request && head_valid));
  end

endmodule
