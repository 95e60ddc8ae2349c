// Result FIFO of one slice, with 64 entries in four register-file macros and the null
// flag and end tag in flops beside them. Reads run ahead into a two-entry
// prefetch buffer, because macro read data is valid only in the cycle after the read,
// and each read returns a result credit to the slice.
module hje_result_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         res_valid,
  input  logic [255:0] res_data,
  input  logic         res_null,
  input  logic         res_end,
  output logic         res_credit,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_null,
  output logic         out_end
);

  logic                   in_valid_q;
  logic [255:0]           in_data_q;
  logic                   in_null_q;
  logic                   in_end_q;
  logic [6:0]             write_pointer_q;
  logic [6:0]             read_pointer_q;
  logic                   stored;
  logic [63:0][1:0]       flags_q;
  logic                   inflight_q;
  logic [1:0]             inflight_flags_q;
  logic                   credit_q;
  logic                   head_valid_q;
  logic [257:0]           head_q;
  logic                   next_valid_q;
  logic [257:0]           next_q;
  logic [255:0]           read_data;
  logic [257:0]           arriving;
  logic [1:0]             level;
  logic                   pop;
  logic                   issue;
  logic                   head_load;
  logic                   next_load;
  logic                   in_clk;
  logic                   head_clk;
  logic                   next_clk;

  // capture beside the slice pins
  always_ff @(posedge clk) begin
    if (!reset_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= res_valid;
  end

  hje_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= res_data;
    in_null_q <= res_null;
    in_end_q <= res_end;
  end

  // storage
  hje_regfile_64x64 u_bank0 (
    .clk           (clk),
    .write         (in_valid_q),
    .write_address (write_pointer_q[5:0]),
    .write_data    (in_data_q[63:0]),
    .read          (issue),
    .read_address  (read_pointer_q[5:0]),
    .read_data     (read_data[63:0])
  );

  hje_regfile_64x64 u_bank1 (
    .clk           (clk),
    .write         (in_valid_q),
    .write_address (write_pointer_q[5:0]),
    .write_data    (in_data_q[127:64]),
    .read          (issue),
    .read_address  (read_pointer_q[5:0]),
    .read_data     (read_data[127:64])
  );

  hje_regfile_64x64 u_bank2 (
    .clk           (clk),
    .write         (in_valid_q),
    .write_address (write_pointer_q[5:0]),
    .write_data    (in_data_q[191:128]),
    .read          (issue),
    .read_address  (read_pointer_q[5:0]),
    .read_data     (read_data[191:128])
  );

  hje_regfile_64x64 u_bank3 (
    .clk           (clk),
    .write         (in_valid_q),
    .write_address (write_pointer_q[5:0]),
    .write_data    (in_data_q[255:192]),
    .read          (issue),
    .read_address  (read_pointer_q[5:0]),
    .read_data     (read_data[255:192])
  );

  always_ff @(posedge clk) begin
    if (in_valid_q)
      flags_q[write_pointer_q[5:0]] <= {in_end_q, in_null_q};
  end

  // Pointers carry a wrap bit, so equal pointers mean an empty store.
  assign pop = head_valid_q && out_ready;
  assign stored = write_pointer_q != read_pointer_q;
  assign level = 2'(head_valid_q) + 2'(next_valid_q) + 2'(inflight_q);
  assign issue = stored && ((level <= 2'd1) || (level == 2'd2 && pop));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 7'd0;
      read_pointer_q <= 7'd0;
      inflight_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      if (in_valid_q)
        write_pointer_q <= write_pointer_q + 7'd1;
      if (issue)
        read_pointer_q <= read_pointer_q + 7'd1;
      inflight_q <= issue;
      credit_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      inflight_flags_q <= flags_q[read_pointer_q[5:0]];
  end

  // prefetch buffer
  assign arriving = {inflight_flags_q, read_data};
  assign head_load = next_valid_q ? pop : (inflight_q && (!head_valid_q || pop));
  assign next_load = inflight_q && (next_valid_q ? pop : (head_valid_q && !pop));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      head_valid_q <= next_valid_q || inflight_q || (head_valid_q && !pop);
      next_valid_q <= (next_valid_q && !pop) || (inflight_q && head_valid_q && !pop) || (inflight_q && next_valid_q);
    end
  end

  hje_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= next_valid_q ? next_q : arriving;
  end

  hje_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_q <= arriving;
  end

  assign res_credit = credit_q;
  assign out_valid = head_valid_q;
  assign out_data = head_q[255:0];
  assign out_null = head_q[256];
  assign out_end = head_q[257];

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(in_valid_q && write_pointer_q == {!read_pointer_q[6], read_pointer_q[5:0]}));
      assert (level <= 2'd2);
    end
  end

endmodule
