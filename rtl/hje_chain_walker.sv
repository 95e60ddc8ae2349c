// Chain walker: picks the context that reads next and drives the entry and link store pins
//
// The pick for the next cycle is registered one-hot. It goes round robin to a
// context whose pointer is ready, and when none is ready to the context whose
// head or link word lands at the coming edge, which then issues straight from
// the head or link register. So a lone context reads every second cycle, and a
// predicted link that turns out to end the chain is dropped without a read.
module hje_chain_walker #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // lookups
  input  logic                    lookup_start,
  input  logic [NUM_CONTEXTS-1:0] lookup_context,
  input  logic                    head_hit,
  input  logic [9:0]              head_row,

  // contexts
  input  logic [NUM_CONTEXTS-1:0] ready_next,
  input  logic [9:0]              pointer_row,
  input  logic                    pointer_empty,
  output logic [NUM_CONTEXTS-1:0] pointer_pick,
  output logic [NUM_CONTEXTS-1:0] issue_context,
  output logic [NUM_CONTEXTS-1:0] head_arrive,
  output logic [NUM_CONTEXTS-1:0] link_arrive,
  output logic [9:0]              link_row,

  // result credits
  input  logic                    credits_one,
  input  logic                    credits_two,
  output logic                    issue_fire,

  // build writes
  input  logic [3:0]              entry_write_bank,
  input  logic [7:0]              entry_write_address,
  input  logic [3:0]              link_write_bank,
  input  logic [7:0]              link_write_address,

  // store pins
  output logic [3:0]              entry_enable,
  output logic [7:0]              entry_address,
  output logic [3:0]              link_enable,
  output logic [7:0]              link_address,
  input  logic [3:0][10:0]        link_read_data,

  // fetch stage
  output logic                    fetch_valid,
  output logic                    fetch_read,
  output logic [3:0]              fetch_bank,
  output logic [NUM_CONTEXTS-1:0] fetch_context,

  // entry stage
  output logic                    entry_valid,
  output logic                    entry_read,
  output logic [NUM_CONTEXTS-1:0] entry_context,
  output logic                    entry_end
);

  localparam logic [NUM_CONTEXTS-1:0] LOWEST = {{(NUM_CONTEXTS-1){1'b0}}, 1'b1};

  logic [NUM_CONTEXTS-1:0] lookup_read_context;
  logic [NUM_CONTEXTS-1:0] lookup_data_context;
  logic [NUM_CONTEXTS-1:0] head_context;
  logic [NUM_CONTEXTS-1:0] pick_context;
  logic                    pick_pointer;
  logic                    pick_head;
  logic                    pick_link;
  logic                    pick_valid;
  logic [NUM_CONTEXTS-1:0] round_robin_mask;
  logic                    credit_ok;
  logic [NUM_CONTEXTS-1:0] requests;
  logic [NUM_CONTEXTS-1:0] masked_requests;
  logic [NUM_CONTEXTS-1:0] first_request;
  logic [NUM_CONTEXTS-1:0] first_masked;
  logic [NUM_CONTEXTS-1:0] ready_pick;
  logic                    any_request;
  logic                    predict_head;
  logic                    predict_link;
  logic [9:0]              issue_row;
  logic                    issue_empty;
  logic                    issue_drop;
  logic                    issue_read;
  logic [3:0]              issue_bank;
  logic [10:0]             link_word;
  logic                    link_valid;
  logic                    link_clk;

  // lookups in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_read_context <= '0;
      lookup_data_context <= '0;
      head_context <= '0;
    end else begin
      lookup_read_context <= lookup_context & {NUM_CONTEXTS{lookup_start}};
      lookup_data_context <= lookup_read_context;
      head_context <= lookup_data_context;
    end
  end

  assign head_arrive = head_context;

  // pick for the next cycle
  // We count the current pick as issued when testing credits, so a dropped link costs a cycle only when one credit is left.
  assign pick_valid = pick_pointer || pick_head || pick_link;
  assign credit_ok = credits_two || (credits_one && !pick_valid);
  assign requests = ready_next & {NUM_CONTEXTS{credit_ok}};
  assign masked_requests = requests & round_robin_mask;
  assign first_request = requests & (~requests + LOWEST);
  assign first_masked = masked_requests & (~masked_requests + LOWEST);
  assign ready_pick = |masked_requests ? first_masked : first_request;
  assign any_request = |requests;
  assign predict_head = credit_ok && |lookup_data_context;
  assign predict_link = credit_ok && fetch_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_context <= '0;
      pick_pointer <= 1'b0;
      pick_head <= 1'b0;
      pick_link <= 1'b0;
      round_robin_mask <= '0;
    end else begin
      pick_pointer <= any_request;
      pick_head <= !any_request && predict_head;
      pick_link <= !any_request && !predict_head && predict_link;
      if (any_request) begin
        pick_context <= ready_pick;
        round_robin_mask <= ~(ready_pick | (ready_pick - LOWEST));
      end else if (predict_head) begin
        pick_context <= lookup_data_context;
      end else if (predict_link) begin
        pick_context <= fetch_context;
      end else begin
        pick_context <= '0;
      end
    end
  end

  // issue
  assign pointer_pick = pick_context & {NUM_CONTEXTS{pick_pointer}};
  assign issue_context = pick_context;
  assign issue_row = pointer_row | ({10{pick_head}} & head_row) | ({10{pick_link}} & link_row);
  assign issue_empty = pointer_empty || (pick_head && !head_hit);
  assign issue_drop = pick_link && !link_valid;
  assign issue_fire = pick_valid && !issue_drop;
  assign issue_read = issue_fire && !issue_empty;
  assign issue_bank = {4{issue_read}} & (4'b0001 << issue_row[9:8]);

  // store pins
  assign entry_enable = issue_bank | entry_write_bank;
  assign entry_address = |entry_write_bank ? entry_write_address : issue_row[7:0];
  assign link_enable = issue_bank | link_write_bank;
  assign link_address = |link_write_bank ? link_write_address : issue_row[7:0];

  // fetch stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      fetch_read <= 1'b0;
    end else begin
      fetch_valid <= issue_fire;
      fetch_read <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    fetch_context <= pick_context;
    fetch_bank <= 4'b0001 << issue_row[9:8];
  end

  // link register
  always_comb begin
    link_word = 11'd0;
    for (int bank = 0; bank < 4; bank++)
      link_word |= {11{fetch_bank[bank]}} & link_read_data[bank];
  end

  hje_clock_gate u_gate_link (
    .clk         (clk),
    .enable      (fetch_read),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_valid <= link_word[10];
    link_row <= link_word[9:0];
  end

  // entry stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      entry_read <= 1'b0;
    end else begin
      entry_valid <= fetch_valid;
      entry_read <= fetch_read;
    end
  end

  always_ff @(posedge clk) begin
    entry_context <= fetch_context;
  end

  // A step without a read came from an empty head and is the last of its probe.
  assign entry_end = !entry_read || !link_valid;
  assign link_arrive = entry_context & {NUM_CONTEXTS{entry_read && link_valid}};

`ifndef SYNTHESIS
  // checks, armed after a full reset
  logic checks_on;

  hje_checks_arm u_checks_arm (
    .clk       (clk),
    .reset_n   (reset_n),
    .checks_on (checks_on)
  );

  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) (pick_context & (pick_context - LOWEST)) == '0);
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) pick_valid == |pick_context);
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(pick_pointer && pick_head) && !(pick_pointer && pick_link) && !(pick_head && pick_link));
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !pick_head || pick_context == head_context);
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !pick_link || (entry_read && pick_context == entry_context));
  assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(|issue_bank && (|entry_write_bank || |link_write_bank)));
`endif

endmodule
