// Probe contexts: tuple, chain pointer, match flag and state of each probe in flight
module hje_probe_contexts #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // allocation
  input  logic                    allocate,
  input  logic [127:0]            allocate_tuple,
  output logic [NUM_CONTEXTS-1:0] free_pick,
  output logic                    context_free,
  output logic                    contexts_idle,

  // chain pointers
  input  logic [NUM_CONTEXTS-1:0] head_arrive,
  input  logic                    head_hit,
  input  logic [9:0]              head_row,
  input  logic [NUM_CONTEXTS-1:0] link_arrive,
  input  logic [9:0]              link_row,
  input  logic [NUM_CONTEXTS-1:0] issue_context,
  input  logic [NUM_CONTEXTS-1:0] pointer_pick,
  output logic [NUM_CONTEXTS-1:0] ready_next,
  output logic [9:0]              pointer_row,
  output logic                    pointer_empty,

  // probe tuple of the fetched step
  input  logic [NUM_CONTEXTS-1:0] fetch_context,
  output logic [127:0]            fetch_tuple,

  // emit
  input  logic [NUM_CONTEXTS-1:0] match_set,
  input  logic [NUM_CONTEXTS-1:0] release_context,
  output logic [NUM_CONTEXTS-1:0] matched
);

  localparam logic [NUM_CONTEXTS-1:0] LOWEST = {{(NUM_CONTEXTS-1){1'b0}}, 1'b1};

  logic [NUM_CONTEXTS-1:0]        busy;
  logic [NUM_CONTEXTS-1:0]        ready;
  logic [NUM_CONTEXTS-1:0]        free_contexts;
  logic [NUM_CONTEXTS-1:0]        allocated;
  logic [NUM_CONTEXTS-1:0][127:0] tuple_value;
  logic [NUM_CONTEXTS-1:0][9:0]   pointer_row_value;
  logic [NUM_CONTEXTS-1:0]        pointer_empty_value;

  // allocation
  assign free_contexts = ~busy;
  assign free_pick = free_contexts & (~free_contexts + LOWEST);
  assign context_free = |free_contexts;
  assign contexts_idle = !(|busy);
  assign allocated = free_pick & {NUM_CONTEXTS{allocate}};

  // A context is ready from the cycle its head or link is registered until its pointer issues.
  assign ready_next = (ready | head_arrive | link_arrive) & ~issue_context;

  // state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      ready <= '0;
      matched <= '0;
    end else begin
      busy <= (busy | allocated) & ~release_context;
      ready <= ready_next;
      matched <= (matched | match_set) & ~allocated;
    end
  end

  // storage
  for (genvar index = 0; index < NUM_CONTEXTS; index++) begin : gen_context
    logic         tuple_clk;
    logic         pointer_clk;
    logic [127:0] tuple;
    logic [10:0]  pointer;

    hje_clock_gate u_gate_tuple (
      .clk         (clk),
      .enable      (allocated[index]),
      .test_enable (scan_en),
      .gated_clk   (tuple_clk)
    );

    always_ff @(posedge tuple_clk) begin
      tuple <= allocate_tuple;
    end

    // pointer bits: [10] empty head, [9:0] row
    hje_clock_gate u_gate_pointer (
      .clk         (clk),
      .enable      (head_arrive[index] || link_arrive[index]),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      pointer <= head_arrive[index] ? {!head_hit, head_row} : {1'b0, link_row};
    end

    assign tuple_value[index] = tuple;
    assign pointer_row_value[index] = pointer[9:0];
    assign pointer_empty_value[index] = pointer[10];
  end

  // reads
  always_comb begin
    pointer_row = 10'd0;
    pointer_empty = 1'b0;
    fetch_tuple = 128'd0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      pointer_row |= {10{pointer_pick[index]}} & pointer_row_value[index];
      pointer_empty |= pointer_pick[index] && pointer_empty_value[index];
      fetch_tuple |= {128{fetch_context[index]}} & tuple_value[index];
    end
  end

`ifndef SYNTHESIS
  // checks, armed after a full reset
  logic checks_on;

  hje_checks_arm u_checks_arm (
    .clk       (clk),
    .reset_n   (reset_n),
    .checks_on (checks_on)
  );

  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !allocate || context_free);
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) ((release_context | match_set | issue_context) & ~busy) == '0);
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) ((head_arrive | link_arrive) & ~busy) == '0);
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) (head_arrive & link_arrive) == '0);
`endif

endmodule
