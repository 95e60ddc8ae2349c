// Hash-join slice: one fold of the hash table and the probe engine that walks it
//
// Commands pass through an in-order queue. Build rows are inserted into the
// bucket directory and the entry and link stores at one row every two cycles,
// and each probe takes a context, reads its bucket head and walks its chain from
// the newest row. Every chain step runs down the compare pipeline to a
// registered result port, with one result credit taken per step.
module hje_slice #(
  parameter int NUM_CONTEXTS = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  // commands
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic [127:0] cmd_tuple,
  output logic         cmd_credit,

  // results
  output logic         res_valid,
  output logic [255:0] res_data,
  output logic         res_null,
  output logic         res_end,
  input  logic         res_credit,

  // configuration and status
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic         sts_idle,
  output logic         sts_overflow,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched after synthesis.
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic                    reset_n;

  // queue and dispatch
  logic                    head_valid;
  logic [2:0]              head_op;
  logic [127:0]            head_tuple;
  logic                    queue_idle;
  logic                    pop;
  logic                    build_request;
  logic                    build_end;
  logic                    build_taken;
  logic                    build_idle;
  logic                    build_busy;
  logic                    probe_take;
  logic                    probe_end_take;
  logic                    program_take;
  logic                    table_close;

  // program
  logic [3:0]              join_select;
  logic                    bucket_hash;
  logic [7:0][6:0]         slot_operator;
  logic [7:0][7:0]         operand_a_select;
  logic [7:0][7:0]         operand_b_select;

  // memories
  logic                    directory_enable;
  logic                    directory_write;
  logic [7:0]              directory_address;
  logic [63:0]             directory_write_data;
  logic [63:0]             directory_read_data;
  logic [3:0]              entry_enable;
  logic [3:0]              entry_write_bank;
  logic [7:0]              entry_address;
  logic [7:0]              entry_write_address;
  logic [127:0]            entry_write_data;
  logic [3:0][127:0]       entry_read_data;
  logic [3:0]              link_enable;
  logic [3:0]              link_write_bank;
  logic [7:0]              link_address;
  logic [7:0]              link_write_address;
  logic [31:0]             link_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the low 11 bits of a link word are written.
  logic [3:0][31:0]        link_read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][10:0]        link_read_data;

  // contexts and walker
  logic                    head_hit;
  logic [9:0]              head_row;
  logic [NUM_CONTEXTS-1:0] free_pick;
  logic                    context_free;
  logic                    contexts_idle;
  logic [NUM_CONTEXTS-1:0] ready_next;
  logic [NUM_CONTEXTS-1:0] pointer_pick;
  logic [9:0]              pointer_row;
  logic                    pointer_empty;
  logic [NUM_CONTEXTS-1:0] issue_context;
  logic [NUM_CONTEXTS-1:0] head_arrive;
  logic [NUM_CONTEXTS-1:0] link_arrive;
  logic [9:0]              link_row;
  logic                    issue_fire;
  logic                    fetch_valid;
  logic                    fetch_read;
  logic [3:0]              fetch_bank;
  logic [NUM_CONTEXTS-1:0] fetch_context;
  logic [127:0]            fetch_tuple;
  logic                    entry_valid;
  logic                    entry_read;
  logic [NUM_CONTEXTS-1:0] entry_context;
  logic                    entry_end;

  // compare and emit
  logic                    pair_valid;
  logic [NUM_CONTEXTS-1:0] pair_context;
  logic                    pair_end;
  logic                    pair_key_match;
  logic [7:0]              pair_slot_pass;
  logic [127:0]            pair_build_row;
  logic [127:0]            pair_probe_tuple;
  logic [NUM_CONTEXTS-1:0] matched;
  logic [NUM_CONTEXTS-1:0] match_set;
  logic [NUM_CONTEXTS-1:0] release_context;
  logic                    credits_one;
  logic                    credits_two;

  // reset capture
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // command queue
  hje_cmd_queue u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_tuple  (cmd_tuple),
    .pop        (pop),
    .head_valid (head_valid),
    .head_op    (head_op),
    .head_tuple (head_tuple),
    .idle       (queue_idle),
    .cmd_credit (cmd_credit)
  );

  hje_dispatch u_dispatch (
    .head_valid       (head_valid),
    .head_op          (head_op),
    .build_taken      (build_taken),
    .build_idle       (build_idle),
    .context_free     (context_free),
    .contexts_idle    (contexts_idle),
    .credit_available (credits_one),
    .build_request    (build_request),
    .build_end        (build_end),
    .probe_take       (probe_take),
    .probe_end_take   (probe_end_take),
    .program_take     (program_take),
    .table_close      (table_close),
    .pop              (pop)
  );

  // program
  hje_slice_program u_program (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .activate         (program_take),
    .join_select      (join_select),
    .bucket_hash      (bucket_hash),
    .slot_operator    (slot_operator),
    .operand_a_select (operand_a_select),
    .operand_b_select (operand_b_select)
  );

  // build and directory
  hje_build_unit u_build (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .build_request        (build_request),
    .build_end            (build_end),
    .table_close          (table_close),
    .lookup_start         (probe_take),
    .command_tuple        (head_tuple),
    .program_bucket_hash  (bucket_hash),
    .build_taken          (build_taken),
    .build_idle           (build_idle),
    .busy                 (build_busy),
    .overflow             (sts_overflow),
    .directory_enable     (directory_enable),
    .directory_write      (directory_write),
    .directory_address    (directory_address),
    .directory_write_data (directory_write_data),
    .directory_read_data  (directory_read_data),
    .entry_write_bank     (entry_write_bank),
    .entry_write_address  (entry_write_address),
    .entry_write_data     (entry_write_data),
    .link_write_bank      (link_write_bank),
    .link_write_address   (link_write_address),
    .link_write_data      (link_write_data),
    .head_hit             (head_hit),
    .head_row             (head_row)
  );

  hje_sram_256x64 u_directory (
    .clk        (clk),
    .enable     (directory_enable),
    .write      (directory_write),
    .address    (directory_address),
    .write_data (directory_write_data),
    .read_data  (directory_read_data)
  );

  // probe contexts
  hje_probe_contexts #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_contexts (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .allocate        (probe_take),
    .allocate_tuple  (head_tuple),
    .free_pick       (free_pick),
    .context_free    (context_free),
    .contexts_idle   (contexts_idle),
    .head_arrive     (head_arrive),
    .head_hit        (head_hit),
    .head_row        (head_row),
    .link_arrive     (link_arrive),
    .link_row        (link_row),
    .issue_context   (issue_context),
    .pointer_pick    (pointer_pick),
    .ready_next      (ready_next),
    .pointer_row     (pointer_row),
    .pointer_empty   (pointer_empty),
    .fetch_context   (fetch_context),
    .fetch_tuple     (fetch_tuple),
    .match_set       (match_set),
    .release_context (release_context),
    .matched         (matched)
  );

  // chain walker
  hje_chain_walker #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_walker (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .lookup_start        (probe_take),
    .lookup_context      (free_pick),
    .head_hit            (head_hit),
    .head_row            (head_row),
    .ready_next          (ready_next),
    .pointer_row         (pointer_row),
    .pointer_empty       (pointer_empty),
    .pointer_pick        (pointer_pick),
    .issue_context       (issue_context),
    .head_arrive         (head_arrive),
    .link_arrive         (link_arrive),
    .link_row            (link_row),
    .credits_one         (credits_one),
    .credits_two         (credits_two),
    .issue_fire          (issue_fire),
    .entry_write_bank    (entry_write_bank),
    .entry_write_address (entry_write_address),
    .link_write_bank     (link_write_bank),
    .link_write_address  (link_write_address),
    .entry_enable        (entry_enable),
    .entry_address       (entry_address),
    .link_enable         (link_enable),
    .link_address        (link_address),
    .link_read_data      (link_read_data),
    .fetch_valid         (fetch_valid),
    .fetch_read          (fetch_read),
    .fetch_bank          (fetch_bank),
    .fetch_context       (fetch_context),
    .entry_valid         (entry_valid),
    .entry_read          (entry_read),
    .entry_context       (entry_context),
    .entry_end           (entry_end)
  );

  // entry store
  hje_sram_256x128 u_entry_bank0 (
    .clk        (clk),
    .enable     (entry_enable[0]),
    .write      (entry_write_bank[0]),
    .address    (entry_address),
    .write_data (entry_write_data),
    .read_data  (entry_read_data[0])
  );

  hje_sram_256x128 u_entry_bank1 (
    .clk        (clk),
    .enable     (entry_enable[1]),
    .write      (entry_write_bank[1]),
    .address    (entry_address),
    .write_data (entry_write_data),
    .read_data  (entry_read_data[1])
  );

  hje_sram_256x128 u_entry_bank2 (
    .clk        (clk),
    .enable     (entry_enable[2]),
    .write      (entry_write_bank[2]),
    .address    (entry_address),
    .write_data (entry_write_data),
    .read_data  (entry_read_data[2])
  );

  hje_sram_256x128 u_entry_bank3 (
    .clk        (clk),
    .enable     (entry_enable[3]),
    .write      (entry_write_bank[3]),
    .address    (entry_address),
    .write_data (entry_write_data),
    .read_data  (entry_read_data[3])
  );

  // link store
  hje_sram_256x32 u_link_bank0 (
    .clk        (clk),
    .enable     (link_enable[0]),
    .write      (link_write_bank[0]),
    .address    (link_address),
    .write_data (link_write_data),
    .read_data  (link_read_word[0])
  );

  hje_sram_256x32 u_link_bank1 (
    .clk        (clk),
    .enable     (link_enable[1]),
    .write      (link_write_bank[1]),
    .address    (link_address),
    .write_data (link_write_data),
    .read_data  (link_read_word[1])
  );

  hje_sram_256x32 u_link_bank2 (
    .clk        (clk),
    .enable     (link_enable[2]),
    .write      (link_write_bank[2]),
    .address    (link_address),
    .write_data (link_write_data),
    .read_data  (link_read_word[2])
  );

  hje_sram_256x32 u_link_bank3 (
    .clk        (clk),
    .enable     (link_enable[3]),
    .write      (link_write_bank[3]),
    .address    (link_address),
    .write_data (link_write_data),
    .read_data  (link_read_word[3])
  );

  for (genvar bank = 0; bank < 4; bank++) begin : gen_link_data
    assign link_read_data[bank] = link_read_word[bank][10:0];
  end

  // compare pipeline
  hje_compare_pipe #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_compare (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .fetch_valid      (fetch_valid),
    .fetch_read       (fetch_read),
    .fetch_bank       (fetch_bank),
    .entry_read_data  (entry_read_data),
    .fetch_tuple      (fetch_tuple),
    .entry_valid      (entry_valid),
    .entry_read       (entry_read),
    .entry_context    (entry_context),
    .entry_end        (entry_end),
    .operand_a_select (operand_a_select),
    .operand_b_select (operand_b_select),
    .slot_operator    (slot_operator),
    .pair_valid       (pair_valid),
    .pair_context     (pair_context),
    .pair_end         (pair_end),
    .pair_key_match   (pair_key_match),
    .pair_slot_pass   (pair_slot_pass),
    .pair_build_row   (pair_build_row),
    .pair_probe_tuple (pair_probe_tuple)
  );

  // result emit
  hje_result_emit #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_emit (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .pair_valid       (pair_valid),
    .pair_context     (pair_context),
    .pair_end         (pair_end),
    .pair_key_match   (pair_key_match),
    .pair_slot_pass   (pair_slot_pass),
    .pair_build_row   (pair_build_row),
    .pair_probe_tuple (pair_probe_tuple),
    .join_select      (join_select),
    .matched          (matched),
    .match_set        (match_set),
    .release_context  (release_context),
    .end_tag          (probe_end_take),
    .issue_fire       (issue_fire),
    .res_credit       (res_credit),
    .credits_one      (credits_one),
    .credits_two      (credits_two),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_null         (res_null),
    .res_end          (res_end)
  );

  // status
  always_ff @(posedge clk) begin
    if (!reset_n)
      sts_idle <= 1'b0;
    else
      sts_idle <= queue_idle && contexts_idle && !build_busy;
  end

  assign scan_out = 4'd0;

  assert property (@(posedge clk) NUM_CONTEXTS >= 4 && NUM_CONTEXTS <= 12);

endmodule
