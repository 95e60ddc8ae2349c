// In-order command queue of eight entries with credit return
//
// Every command is captured at the port and written into the entry at the
// tail. When the queue is empty the capture register is the head, and a command
// popped there is written but never counted. A credit pulse goes back for each
// command popped, and since the spine holds one credit per entry, capture
// register included, the tail entry is always free.
module hje_cmd_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic [127:0] cmd_tuple,
  input  logic         pop,
  output logic         head_valid,
  output logic [2:0]   head_op,
  output logic [127:0] head_tuple,
  output logic         idle,
  output logic         cmd_credit
);

  localparam int DEPTH = 8;

  logic                  capture_valid;
  logic [2:0]            capture_op;
  logic [127:0]          capture_tuple;
  logic [127:0]          entry_tuple [DEPTH];
  logic [DEPTH-1:0][2:0] entry_op;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [DEPTH-1:0]      head_slot;
  logic [3:0]            count;
  logic [3:0]            count_next;
  logic                  empty;
  logic [2:0]            queued_op;
  logic                  store;
  logic                  dequeue;

  // port capture
  always_ff @(posedge clk) begin
    capture_valid <= cmd_valid;
    capture_op <= cmd_op;
    capture_tuple <= cmd_tuple;
  end

  // head
  // The op feeds dispatch, so we read it with a one-hot head pointer and an
  // empty flag of its own, away from the high fanout of the tuple multiplexer.
  always_comb begin
    queued_op = 3'd0;
    for (int index = 0; index < DEPTH; index++)
      queued_op |= {3{head_slot[index]}} & entry_op[index];
  end

  assign head_valid = capture_valid || !empty;
  assign head_op = empty ? capture_op : queued_op;
  assign head_tuple = count == 4'd0 ? capture_tuple : entry_tuple[read_pointer];

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic         entry_clk;
    logic [130:0] entry;

    hje_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid && write_pointer == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {capture_op, capture_tuple};
    end

    assign entry_op[index] = entry[130:128];
    assign entry_tuple[index] = entry[127:0];
  end

  // pointers and credits
  assign store = capture_valid && !(empty && pop);
  assign dequeue = pop && !empty;
  assign count_next = count + {3'd0, store} - {3'd0, dequeue};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      head_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= 4'd0;
      empty <= 1'b1;
      cmd_credit <= 1'b0;
    end else begin
      if (store)
        write_pointer <= write_pointer + 3'd1;
      if (dequeue) begin
        read_pointer <= read_pointer + 3'd1;
        head_slot <= {head_slot[DEPTH-2:0], head_slot[DEPTH-1]};
      end
      count <= count_next;
      empty <= count_next == 4'd0;
      cmd_credit <= pop;
    end
  end

  assign idle = empty && !capture_valid;

  // The capture register holds a command that already took a credit.
`ifndef SYNTHESIS
  // checks, armed after a full reset
  logic checks_on;

  hje_checks_arm u_checks_arm (
    .clk       (clk),
    .reset_n   (reset_n),
    .checks_on (checks_on)
  );

  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) count + {3'd0, capture_valid} <= 4'd8);
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !pop || head_valid);
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) empty == (count == 4'd0));
`endif

endmodule
