// Build unit: row inserts, directory clears and the directory reads of probes
//
// An insert reads its directory word, writes it back in the next cycle with the
// new head in the bucket's field, and writes the old head as the row's link one
// cycle after that. The entry store takes the row in the read cycle. A build
// command that does not follow a build row opens a new table with the next
// table number, and when that number wraps to 0 the whole directory is cleared first.
module hje_build_unit (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // commands
  input  logic         build_request,
  input  logic         build_end,
  input  logic         table_close,
  input  logic         lookup_start,
  input  logic [127:0] command_tuple,
  input  logic         program_bucket_hash,
  output logic         build_taken,
  output logic         build_idle,
  output logic         busy,
  output logic         overflow,

  // directory
  output logic         directory_enable,
  output logic         directory_write,
  output logic [7:0]   directory_address,
  output logic [63:0]  directory_write_data,
  input  logic [63:0]  directory_read_data,

  // row writes
  output logic [3:0]   entry_write_bank,
  output logic [7:0]   entry_write_address,
  output logic [127:0] entry_write_data,
  output logic [3:0]   link_write_bank,
  output logic [7:0]   link_write_address,
  output logic [31:0]  link_write_data,

  // head of the last lookup
  output logic         head_hit,
  output logic [9:0]   head_row
);

  logic [31:0] key;
  logic [95:0] columns;
  logic [9:0]  row;
  logic [9:0]  bucket;
  logic        bucket_hash;
  logic [1:0]  field;
  logic [15:0] field_head;
  logic        field_hit;
  logic [15:0] new_head;
  logic [63:0] merged_word;
  logic [9:0]  link_row;
  logic        read_phase;
  logic        write_phase;
  logic        link_phase;
  logic        lookup_read;
  logic        lookup_data;
  logic        clearing;
  logic [7:0]  clear_address;
  logic [4:0]  table_number;
  logic        table_open;
  logic [10:0] row_count;
  logic [10:0] row_base;
  logic        new_table;
  logic        ready_row;
  logic        ready_end;
  logic        can_take;
  logic        start_clear;
  logic        full;
  logic        insert;
  logic        drop;
  logic        key_clk;
  logic        row_clk;
  logic        head_clk;

  // command acceptance
  assign new_table = !table_open;
  assign ready_row = !clearing && !read_phase;
  assign ready_end = ready_row && !write_phase;
  assign can_take = build_request && (build_end ? ready_end : ready_row);
  assign start_clear = can_take && new_table && table_number == 5'd31;
  assign build_taken = can_take && !start_clear;
  assign row_base = new_table ? 11'd0 : row_count;
  assign full = row_base[10];
  assign insert = build_taken && !build_end && !full;
  assign drop = build_taken && !build_end && full;

  // table state
  // On a wrap we open table 0 at once and leave the command at the queue head until the clear ends.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_number <= 5'd0;
      table_open <= 1'b0;
      row_count <= 11'd0;
      bucket_hash <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (start_clear || (build_taken && new_table)) begin
        table_number <= table_number + 5'd1;
        bucket_hash <= program_bucket_hash;
      end
      if (start_clear)
        table_open <= 1'b1;
      else if (build_taken)
        table_open <= !build_end;
      else if (table_close)
        table_open <= 1'b0;
      if (start_clear || build_taken)
        row_count <= row_base + {10'd0, insert};
      overflow <= drop;
    end
  end

  // directory clear
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (start_clear) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clearing <= clear_address != 8'd255;
      clear_address <= clear_address + 8'd1;
    end
  end

  // insert and lookup phases
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      link_phase <= 1'b0;
      lookup_read <= 1'b0;
      lookup_data <= 1'b0;
    end else begin
      read_phase <= insert;
      write_phase <= read_phase;
      link_phase <= write_phase;
      lookup_read <= lookup_start;
      lookup_data <= lookup_read;
    end
  end

  // key register
  hje_clock_gate u_gate_key (
    .clk         (clk),
    .enable      (insert || lookup_start),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= command_tuple[31:0];
  end

  // row and columns
  hje_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (insert),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    columns <= command_tuple[127:32];
    row <= row_base[9:0];
  end

  // bucket
  hje_bucket_index u_bucket_index (
    .key         (key),
    .hash_select (bucket_hash),
    .bucket      (bucket)
  );

  always_ff @(posedge clk) begin
    field <= bucket[1:0];
  end

  // directory port
  // Head bits: [15] valid, [14:10] table number, [9:0] row.
  assign new_head = {1'b1, table_number, row};

  always_comb begin
    for (int index = 0; index < 4; index++)
      merged_word[16*index +: 16] = field == 2'(index) ? new_head : directory_read_data[16*index +: 16];
  end

  assign directory_enable = clearing || read_phase || write_phase || lookup_read;
  assign directory_write = clearing || write_phase;
  assign directory_address = clearing ? clear_address : bucket[9:2];
  assign directory_write_data = clearing ? 64'd0 : merged_word;

  // old head
  assign field_head = directory_read_data[16*field +: 16];
  assign field_hit = field_head[15] && field_head[14:10] == table_number;

  // The same register holds the old head of an insert and the head of a lookup, which never overlap.
  hje_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (write_phase || lookup_data),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_hit <= field_hit;
    head_row <= field_head[9:0];
    link_row <= row;
  end

  // entry and link writes
  // Link bits: [10] valid, [9:0] row of the next older row of the table.
  assign entry_write_bank = {4{read_phase}} & (4'b0001 << row[9:8]);
  assign entry_write_address = row[7:0];
  assign entry_write_data = {columns, key};
  assign link_write_bank = {4{link_phase}} & (4'b0001 << link_row[9:8]);
  assign link_write_address = link_row[7:0];
  assign link_write_data = {21'd0, head_hit, head_row};

  // status
  assign build_idle = !clearing && !read_phase && !write_phase;
  assign busy = !build_idle || link_phase;

`ifndef SYNTHESIS
  // checks, armed after a full reset
  logic checks_on;

  hje_checks_arm u_checks_arm (
    .clk       (clk),
    .reset_n   (reset_n),
    .checks_on (checks_on)
  );

  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !lookup_start || build_idle);
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(lookup_read && (clearing || write_phase)));
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(lookup_data && link_phase));
`endif

endmodule
