`timescale 1ns/1ps

// Self-checking testbench of hje_top, one run per +test=NAME
module hje_top_tb;

  localparam int BUILD = 0;
  localparam int PROBE = 1;
  localparam int TABLE_ROWS = 1024;
  localparam int READY_LIMIT = 400;
  localparam real SKEW = 0.05;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_0103;
  localparam logic [31:0] SLOT_MASK = 32'h0000_7771;
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] COMMIT = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] SLOT0 = 8'h10;
  localparam logic [7:0] COUNT_BUILD = 8'h40;
  localparam logic [7:0] COUNT_PROBE = 8'h44;
  localparam logic [7:0] COUNT_RESULT = 8'h48;
  localparam logic [7:0] COUNT_DROPPED = 8'h4C;

  // A batch may use either program when its first transfer and a commit lie
  // within 8 cycles. We add 2 cycles for the input registers, because we see
  // the transfer at the port and not at the ingress.
  localparam int WINDOW = 10;

  typedef struct packed {
    logic [31:0]      control;
    logic [7:0][31:0] slot;
  } program_t;

  // Clocks
  real    period_ns = 0.938;
  logic   clk = 1'b0;
  logic   clk_reg = 1'b0;
  longint cycle = 0;

  // clk_reg toggles on every rising edge of clk, so both come from one time base
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_reg = ~clk_reg;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [127:0] in_data [2];
  logic [1:0]   in_valid = 2'b00;
  logic [1:0]   in_last = 2'b00;
  wire  [1:0]   in_ready;
  wire  [255:0] result_data;
  wire  [31:0]  result_keep;
  wire          result_user;
  wire          result_valid;
  wire          result_last;
  logic         result_ready = 1'b0;
  logic [7:0]   s_axil_awaddr = 8'h00;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = 32'h0;
  logic [3:0]   s_axil_wstrb = 4'h0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = 8'h00;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  wire  [7:0]   scan_out;

  initial begin
    in_data[BUILD] = '0;
    in_data[PROBE] = '0;
  end

  hje_top dut (
    .clk                  (clk),
    .clk_reg              (clk_reg),
    .rst_n                (rst_n),
    .rst_reg_n            (rst_reg_n),
    .s_axis_build_tdata   (in_data[BUILD]),
    .s_axis_build_tvalid  (in_valid[BUILD]),
    .s_axis_build_tready  (in_ready[BUILD]),
    .s_axis_build_tlast   (in_last[BUILD]),
    .s_axis_probe_tdata   (in_data[PROBE]),
    .s_axis_probe_tvalid  (in_valid[PROBE]),
    .s_axis_probe_tready  (in_ready[PROBE]),
    .s_axis_probe_tlast   (in_last[PROBE]),
    .m_axis_result_tdata  (result_data),
    .m_axis_result_tkeep  (result_keep),
    .m_axis_result_tuser  (result_user),
    .m_axis_result_tvalid (result_valid),
    .m_axis_result_tready (result_ready),
    .m_axis_result_tlast  (result_last),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Verdict
  string  test_name = "workload";
  int     errors = 0;
  bit     checks_on = 1'b0;
  longint cycle_limit = 200000;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  task automatic finish_run();
    int builds = 0;
    int probes = 0;
    foreach (batch_stream[i])
      if (batch_stream[i] == BUILD)
        builds++;
      else if (batch_end[i] >= 0)
        probes++;
    $display("%s: %0d build batches, %0d probe batches checked, %0d tuples sent",
             test_name, builds, probes, tuple_store.size());
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %s ran past %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  end

  // Tuples and batches
  logic [127:0] tuple_store [$];
  int           tuple_batch [$];
  bit           tuple_last [$];
  longint       tuple_accept [$];

  int           batch_stream [$];
  int           batch_first [$];
  int           batch_size [$];
  int           batch_table [$];
  int           batch_follows [$];
  int           batch_accepted [$];
  longint       batch_offered [$];
  longint       batch_lo [$];
  longint       batch_open_by [$];
  longint       batch_end [$];
  bit           batch_aborted [$];

  int           stream_queue [2][$];
  bit           driver_busy [2];
  bit           stream_pause [2];
  int           stream_hold [2];
  int           stream_rate [2];
  bit           noise = 1'b0;
  bit           noise_in_reset = 1'b0;

  logic [127:0] staged [$];
  int           probe_order [$];
  int           result_pointer = 0;
  int           last_build = -1;
  int           opened_build = -1;

  longint       accepted_build = 0;
  longint       accepted_probe = 0;
  longint       sent_results = 0;
  longint       expected_dropped = 0;

  // Programs
  program_t     working = '0;
  program_t     commit_program [$];
  longint       commit_lo [$];
  longint       commit_hi [$];
  longint       last_commit_cycle = 0;
  bit           pending_seen_clear = 1'b0;
  int           open_reset_entry = -1;
  program_t     candidates [$];

  // Results of the reference vectors, per probe batch
  bit           batch_reference [$];
  int           reference_batch [$];
  bit [256:0]   reference_entry [$];
  int unsigned  reference_set [bit [256:0]];

  // Results kept for probe batches that a test inspects itself
  bit           watched [int];
  int           watched_batch [$];
  bit [256:0]   watched_entry [$];

  // Scoreboard sets, keyed by {tuser, tdata}
  int unsigned  expected_set [bit [256:0]];
  int unsigned  actual_set [bit [256:0]];
  int           key_head [bit [31:0]];
  int           row_link [$];
  int           indexed_table = -1;

  // Data functions
  function automatic logic [1:0] fold(logic [31:0] key);
    logic [1:0] result = 2'b00;
    for (int i = 0; i < 16; i++)
      result ^= key[2 * i +: 2];
    return result;
  endfunction

  function automatic logic [31:0] key_for(int slice, int bucket);
    logic [31:0] key = $urandom;
    key[9:0] = 10'(bucket);
    key[31:30] = key[31:30] ^ fold(key) ^ 2'(slice);
    return key;
  endfunction

  function automatic logic [31:0] key_in(int slice);
    return key_for(slice, $urandom_range(0, TABLE_ROWS - 1));
  endfunction

  function automatic logic [127:0] tuple_of(logic [31:0] key, logic [31:0] first, logic [31:0] second, logic [31:0] third);
    return {third, second, first, key};
  endfunction

  function automatic logic [31:0] small_value();
    return 32'($urandom_range(0, 6)) - 32'd3;
  endfunction

  function automatic logic [127:0] small_tuple(logic [31:0] key);
    return tuple_of(key, small_value(), small_value(), small_value());
  endfunction

  function automatic logic [127:0] random_tuple();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [31:0] slot_word(bit enable, int operator, int a, int b);
    logic [31:0] word = '0;
    word[0] = enable;
    word[6:4] = 3'(operator);
    word[10:8] = 3'(a);
    word[14:12] = 3'(b);
    return word;
  endfunction

  function automatic program_t plain_program(int join_type);
    program_t made = '0;
    made.control[1:0] = 2'(join_type);
    return made;
  endfunction

  function automatic program_t random_program(int join_type, int enabled_percent);
    program_t made = plain_program(join_type);
    made.control[8] = 1'($urandom);
    for (int i = 0; i < 8; i++)
      made.slot[i] = slot_word($urandom_range(1, 100) <= enabled_percent, $urandom_range(0, 7),
                               $urandom_range(0, 7), $urandom_range(0, 7));
    return made;
  endfunction

  function automatic string program_text(program_t active);
    string text = $sformatf("join %0d, slots", active.control[1:0]);
    for (int i = 0; i < 8; i++)
      if (active.slot[i][0])
        text = {text, $sformatf(" %0d:op%0d(%0d,%0d)", i, active.slot[i][6:4], active.slot[i][10:8], active.slot[i][14:12])};
    return text;
  endfunction

  // Reference model
  function automatic bit pair_passes(program_t active, logic [127:0] row, logic [127:0] probe);
    logic [255:0]       fields;
    logic [31:0]        word;
    logic signed [31:0] a;
    logic signed [31:0] b;
    bit                 result;
    fields = {probe, row};
    for (int i = 0; i < 8; i++) begin
      word = active.slot[i];
      if (!word[0])
        continue;
      a = fields[32 * word[10:8] +: 32];
      b = fields[32 * word[14:12] +: 32];
      case (word[6:4])
        3'd0: result = (a == b);
        3'd1: result = (a != b);
        3'd2: result = (a < b);
        3'd3: result = (a <= b);
        3'd4: result = (a > b);
        3'd5: result = (a >= b);
        default: result = 1'b1;
      endcase
      if (!result)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Rows past 1,024 in one slice are dropped in arrival order
  function automatic void index_table(int id);
    int           per_slice [4];
    int           slice;
    logic [127:0] row;
    if (indexed_table == id)
      return;
    indexed_table = id;
    key_head.delete();
    row_link.delete();
    per_slice = '{0, 0, 0, 0};
    for (int i = 0; i < batch_size[id]; i++) begin
      row = tuple_store[batch_first[id] + i];
      slice = fold(row[31:0]);
      row_link.push_back(-1);
      if (per_slice[slice] >= TABLE_ROWS)
        continue;
      per_slice[slice]++;
      if (key_head.exists(row[31:0]))
        row_link[i] = key_head[row[31:0]];
      key_head[row[31:0]] = i;
    end
  endfunction

  function automatic longint dropped_rows(int id);
    int     per_slice [4];
    longint dropped = 0;
    per_slice = '{0, 0, 0, 0};
    for (int i = 0; i < batch_size[id]; i++)
      per_slice[fold(tuple_store[batch_first[id] + i][31:0])]++;
    for (int slice = 0; slice < 4; slice++)
      if (per_slice[slice] > TABLE_ROWS)
        dropped += per_slice[slice] - TABLE_ROWS;
    return dropped;
  endfunction

  function automatic void build_expected(int id, program_t active);
    int           table_id = batch_table[id];
    logic [127:0] probe;
    logic [127:0] row;
    bit           passed;
    expected_set.delete();
    if (table_id >= 0)
      index_table(table_id);
    for (int i = 0; i < batch_size[id]; i++) begin
      probe = tuple_store[batch_first[id] + i];
      passed = 1'b0;
      if (table_id >= 0 && key_head.exists(probe[31:0])) begin
        for (int r = key_head[probe[31:0]]; r >= 0; r = row_link[r]) begin
          row = tuple_store[batch_first[table_id] + r];
          if (pair_passes(active, row, probe)) begin
            passed = 1'b1;
            if (active.control[1:0] <= 2'd1)
              expected_set[{1'b0, probe, row}]++;
          end
        end
      end
      case (active.control[1:0])
        2'd1: if (!passed) expected_set[{1'b1, probe, 128'b0}]++;
        2'd2: if (passed) expected_set[{1'b1, probe, 128'b0}]++;
        2'd3: if (!passed) expected_set[{1'b1, probe, 128'b0}]++;
        default: ;
      endcase
    end
  endfunction

  function automatic bit sets_equal();
    if (expected_set.num() != actual_set.num())
      return 1'b0;
    foreach (expected_set[entry])
      if (!actual_set.exists(entry) || actual_set[entry] != expected_set[entry])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string entry_text(bit [256:0] entry);
    return $sformatf("%s probe key %h fields %h build key %h fields %h",
                     entry[256] ? "null row," : "pair,", entry[159:128], entry[255:160], entry[31:0], entry[127:32]);
  endfunction

  // Candidate programs of a batch opened between cycles lo and hi
  function automatic void find_candidates(longint lo, longint hi);
    int base = -1;
    candidates.delete();
    for (int i = 0; i < commit_program.size(); i++)
      if (commit_hi[i] < lo - WINDOW)
        base = i;
    candidates.push_back(base >= 0 ? commit_program[base] : program_t'('0));
    for (int i = base + 1; i < commit_program.size(); i++)
      if (commit_lo[i] <= hi + WINDOW)
        candidates.push_back(commit_program[i]);
  endfunction

  // The reference model's results must match both the block and our own model
  function automatic void check_reference(int id);
    bit block_matches = 1'b1;
    bit model_matches = 1'b1;
    reference_set.delete();
    foreach (reference_batch[i])
      if (reference_batch[i] == id)
        reference_set[reference_entry[i]]++;
    build_expected(id, candidates[0]);
    if (reference_set.num() != actual_set.num() || reference_set.num() != expected_set.num()) begin
      block_matches = reference_set.num() == actual_set.num();
      model_matches = reference_set.num() == expected_set.num();
    end
    foreach (reference_set[entry]) begin
      if (!actual_set.exists(entry) || actual_set[entry] != reference_set[entry])
        block_matches = 1'b0;
      if (!expected_set.exists(entry) || expected_set[entry] != reference_set[entry])
        model_matches = 1'b0;
    end
    if (!block_matches)
      fail($sformatf("probe batch %0d: results differ from the reference vectors (%0d distinct expected, %0d received)",
                     id, reference_set.num(), actual_set.num()));
    if (!model_matches)
      fail($sformatf("probe batch %0d: the bench model and the reference vectors disagree", id));
  endfunction

  // On a mismatch, the table that would explain the results, newest first:
  // a build batch, -1 for the empty table, or -2 for none
  function automatic int matching_table(int id);
    int kept = batch_table[id];
    int found = -2;
    for (int other = batch_stream.size() - 1; other >= -1 && found == -2; other--) begin
      if (other == kept || (other >= 0 && (batch_stream[other] != BUILD || batch_lo[other] < 0)))
        continue;
      batch_table[id] = other;
      foreach (candidates[c]) begin
        build_expected(id, candidates[c]);
        if (sets_equal()) begin
          found = other;
          break;
        end
      end
    end
    batch_table[id] = kept;
    return found;
  endfunction

  function automatic void close_probe_batch(int id);
    longint hi = batch_end[id];
    int     shown = 0;
    int     missing = 0;
    int     extra = 0;
    int     other;
    if (batch_open_by[id] >= 0 && batch_open_by[id] < hi)
      hi = batch_open_by[id];
    find_candidates(batch_lo[id], hi);
    if (batch_reference[id])
      check_reference(id);
    foreach (candidates[c]) begin
      build_expected(id, candidates[c]);
      if (sets_equal())
        return;
    end
    other = matching_table(id);
    build_expected(id, candidates[candidates.size() - 1]);
    foreach (expected_set[entry])
      if (!actual_set.exists(entry) || actual_set[entry] < expected_set[entry])
        missing += expected_set[entry] - (actual_set.exists(entry) ? actual_set[entry] : 0);
    foreach (actual_set[entry])
      if (!expected_set.exists(entry) || expected_set[entry] < actual_set[entry])
        extra += actual_set[entry] - (expected_set.exists(entry) ? expected_set[entry] : 0);
    fail($sformatf("probe batch %0d (%0d probes, table %0d): %0d results missing and %0d unexpected against %0d candidate programs, last %s%s",
                   id, batch_size[id], batch_table[id], missing, extra, candidates.size(), program_text(candidates[candidates.size() - 1]),
                   other >= -1 ? $sformatf(", results match table %0d", other) : ""));
    foreach (expected_set[entry])
      if (shown < 4 && (!actual_set.exists(entry) || actual_set[entry] < expected_set[entry])) begin
        $display("  missing    %s", entry_text(entry));
        shown++;
      end
    shown = 0;
    foreach (actual_set[entry])
      if (shown < 4 && (!expected_set.exists(entry) || expected_set[entry] < actual_set[entry])) begin
        $display("  unexpected %s", entry_text(entry));
        shown++;
      end
  endfunction

  // Batch submission
  //
  // The table of a probe batch is set when its first transfer is accepted, so
  // a build batch is sent at once, even while an earlier probe batch waits.
  task automatic submit(input int stream, output int id);
    id = batch_stream.size();
    batch_stream.push_back(stream);
    batch_first.push_back(tuple_store.size());
    batch_size.push_back(staged.size());
    batch_table.push_back(-1);
    batch_follows.push_back(stream == PROBE ? last_build : -1);
    batch_accepted.push_back(0);
    batch_offered.push_back(-1);
    batch_lo.push_back(-1);
    batch_open_by.push_back(-1);
    batch_end.push_back(-1);
    batch_aborted.push_back(1'b0);
    batch_reference.push_back(1'b0);
    foreach (staged[i]) begin
      stream_queue[stream].push_back(tuple_store.size());
      tuple_store.push_back(staged[i]);
      tuple_batch.push_back(id);
      tuple_last.push_back(i == staged.size() - 1);
      tuple_accept.push_back(-1);
    end
    staged.delete();
    if (stream == BUILD)
      last_build = id;
    else
      probe_order.push_back(id);
  endtask

  task automatic submit_build(output int id);
    submit(BUILD, id);
  endtask

  task automatic submit_probe(output int id);
    submit(PROBE, id);
  endtask

  // Batches open in the order in which their first transfers are accepted, the
  // build batch first on a shared edge. The drivers report the build port first,
  // so a probe batch takes the last build batch accepted up to its own edge.
  function automatic void accept(int stream, int index);
    int id = tuple_batch[index];
    tuple_accept[index] = cycle;
    if (batch_aborted[id])
      fail($sformatf("transfer of batch %0d accepted after its reset", id));
    if (batch_accepted[id] == 0) begin
      batch_lo[id] = cycle;
      if (stream == BUILD)
        opened_build = id;
      else
        batch_table[id] = opened_build;
    end
    batch_accepted[id]++;
    if (batch_accepted[id] == 3)
      batch_open_by[id] = cycle;
    if (stream == BUILD) begin
      accepted_build++;
      if (tuple_last[index])
        expected_dropped += dropped_rows(id);
    end
    else
      accepted_probe++;
  endfunction

  // Stream drivers
  //
  // A probe batch is offered no earlier than the build batch submitted before
  // it, so that a test's probes normally meet the table it has just sent. A
  // hold stops a stream before the tuple given.
  function automatic bit may_offer(int stream, int index);
    int id = tuple_batch[index];
    int previous = batch_follows[id];
    if (stream_hold[stream] >= 0 && index >= stream_hold[stream])
      return 1'b0;
    if (stream == BUILD || batch_offered[id] >= 0 || previous < 0)
      return 1'b1;
    return batch_offered[previous] >= 0 || batch_aborted[previous];
  endfunction

  task automatic drive_streams();
    int current [2] = '{-1, -1};
    forever begin
      @(posedge clk);
      for (int stream = 0; stream < 2; stream++)
        if (in_valid[stream] && in_ready[stream]) begin
          if (current[stream] >= 0)
            accept(stream, current[stream]);
          else if (checks_on)
            fail($sformatf("%s port accepted a transfer in reset", stream == BUILD ? "build" : "probe"));
          current[stream] = -1;
        end
      #(SKEW);
      for (int stream = 0; stream < 2; stream++) begin
        if (noise || (!rst_n && noise_in_reset)) begin
          current[stream] = -1;
          in_valid[stream] = 1'($urandom);
          in_last[stream] = 1'($urandom);
          in_data[stream] = random_tuple();
        end
        else if (!rst_n) begin
          current[stream] = -1;
          in_valid[stream] = 1'b0;
        end
        else if (current[stream] < 0) begin
          if (stream_queue[stream].size() > 0 && !stream_pause[stream] && may_offer(stream, stream_queue[stream][0])
              && $urandom_range(1, 100) <= stream_rate[stream]) begin
            current[stream] = stream_queue[stream].pop_front();
            in_valid[stream] = 1'b1;
            in_data[stream] = tuple_store[current[stream]];
            in_last[stream] = tuple_last[current[stream]];
            if (batch_offered[tuple_batch[current[stream]]] < 0)
              batch_offered[tuple_batch[current[stream]]] = cycle;
          end
          else
            in_valid[stream] = 1'b0;
        end
        driver_busy[stream] = current[stream] >= 0;
      end
    end
  endtask

  initial begin
    stream_rate = '{100, 100};
    stream_pause = '{1'b0, 1'b0};
    stream_hold = '{-1, -1};
    driver_busy = '{1'b0, 1'b0};
    fork
      drive_streams();
    join_none
  end

  // Result ready: 0 always, 1 random, 2 long stretches, 3 held low
  int ready_mode = 0;
  int ready_percent = 100;
  int stretch_left = 0;

  always @(posedge clk) begin
    #(SKEW);
    if (noise)
      result_ready = 1'($urandom);
    else
      case (ready_mode)
        0: result_ready = 1'b1;
        1: result_ready = $urandom_range(1, 100) <= ready_percent;
        2: begin
          if (stretch_left > 0)
            stretch_left--;
          else begin
            stretch_left = result_ready ? $urandom_range(150, 400) : $urandom_range(5, 40);
            result_ready = !result_ready;
          end
        end
        default: result_ready = 1'b0;
      endcase
  end

  // Result monitor
  bit           result_waiting = 1'b0;
  logic [289:0] result_held;
  bit           core_reset_seen = 1'b0;

  function automatic void take_result();
    int id;
    if (result_pointer >= probe_order.size()) begin
      fail($sformatf("result (last %0b) with no probe batch outstanding", result_last));
      return;
    end
    id = probe_order[result_pointer];
    if (result_last) begin
      if (result_keep != 32'h0 || result_data != 256'h0 || result_user)
        fail($sformatf("end-of-batch transfer with tkeep %h, tuser %0b or nonzero data", result_keep, result_user));
      if (batch_accepted[id] != batch_size[id])
        fail($sformatf("end of probe batch %0d before its %0d probes were accepted", id, batch_size[id]));
      batch_end[id] = cycle;
      close_probe_batch(id);
      if (watched.exists(id))
        foreach (actual_set[entry]) begin
          watched_batch.push_back(id);
          watched_entry.push_back(entry);
        end
      actual_set.delete();
      result_pointer++;
    end
    else begin
      sent_results++;
      if (result_keep != 32'hffff_ffff)
        fail($sformatf("result with tkeep %h", result_keep));
      if (result_user && result_data[127:0] != 128'h0)
        fail("null row with a nonzero build half");
      actual_set[{result_user, result_data}]++;
    end
  endfunction

  always @(posedge clk) begin
    if (checks_on && rst_n && !core_reset_seen && result_waiting &&
        (!result_valid || {result_last, result_user, result_keep, result_data} != result_held))
      fail("result stream dropped tvalid or changed data while waiting for tready");
    result_waiting = result_valid && !result_ready && rst_n;
    result_held = {result_last, result_user, result_keep, result_data};
    core_reset_seen = 1'b0;
    if (checks_on && rst_n && result_valid && result_ready)
      take_result();
  end

  // Input streams keep tvalid and data until tready
  logic [1:0]   input_waiting = 2'b00;
  logic [128:0] input_held [2];

  always @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (checks_on && rst_n && !noise && input_waiting[stream] &&
          (!in_valid[stream] || {in_last[stream], in_data[stream]} != input_held[stream]))
        fail("bench stream driver changed a transfer before tready");
      input_waiting[stream] = in_valid[stream] && !in_ready[stream] && rst_n && driver_busy[stream];
      input_held[stream] = {in_last[stream], in_data[stream]};
    end
  end

  // Reset events
  int     reg_epoch = 0;
  longint core_release = -1;
  bit     core_ready_pending = 1'b0;
  longint first_ready_cycle = -1;

  function automatic void clear_scoreboard();
    for (int i = 0; i < batch_stream.size(); i++)
      if (batch_end[i] < 0)
        batch_aborted[i] = 1'b1;
    stream_queue[BUILD].delete();
    stream_queue[PROBE].delete();
    stream_hold = '{-1, -1};
    result_pointer = probe_order.size();
    actual_set.delete();
    last_build = -1;
    opened_build = -1;
    accepted_build = 0;
    accepted_probe = 0;
    sent_results = 0;
    expected_dropped = 0;
  endfunction

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    pending_seen_clear = 1'b0;
    if (checks_on)
      clear_scoreboard();
  end

  always @(posedge rst_n) begin
    core_release = cycle;
    core_ready_pending = checks_on;
  end

  always @(posedge clk) begin
    if (core_ready_pending && rst_n) begin
      if (in_ready != 2'b00) begin
        core_ready_pending = 1'b0;
        first_ready_cycle = cycle;
      end
      else if (cycle - core_release > READY_LIMIT) begin
        core_ready_pending = 1'b0;
        fail($sformatf("stream tready did not rise within %0d cycles of rst_n rising", READY_LIMIT));
      end
    end
  end

  always @(negedge rst_reg_n) begin
    reg_epoch++;
    pending_seen_clear = 1'b0;
    if (checks_on) begin
      working = '0;
      commit_program.push_back('0);
      commit_lo.push_back(cycle);
      commit_hi.push_back(64'h3fff_ffff_ffff_ffff);
      open_reset_entry = commit_program.size() - 1;
    end
  end

  // The default program is delivered like a commit once the register domain
  // leaves reset, after its two-stage synchronizer.
  always @(posedge rst_reg_n) begin
    if (open_reset_entry >= 0)
      commit_hi[open_reset_entry] = cycle + 8;
    open_reset_entry = -1;
  end

  // No ready or valid output while its reset is asserted, checked 1 ps after
  // every change and every clock edge
  initial begin
    forever begin
      @(rst_n or rst_reg_n or in_ready or result_valid or s_axil_awready or s_axil_wready or s_axil_arready
        or s_axil_bvalid or s_axil_rvalid or clk);
      #0.001;
      if (checks_on && !rst_n && (in_ready != 2'b00 || result_valid))
        fail($sformatf("core outputs active in core reset: tready %b, result tvalid %b", in_ready, result_valid));
      if (checks_on && !rst_reg_n && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail("register port ready or valid high in register reset");
    end
  end

  // Register port monitor
  bit          write_address_seen = 1'b0;
  bit          write_data_seen = 1'b0;
  bit          response_seen = 1'b0;
  bit          read_address_seen = 1'b0;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [7:0]  read_address;
  bit          response_waiting = 1'b0;
  bit          read_waiting = 1'b0;
  logic [1:0]  response_held;
  logic [33:0] read_held;

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        value[8 * i +: 8] = data[8 * i +: 8];
    return value;
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint when);
    int word = address[7:2];
    if (word == 0)
      working.control = merge_bytes(working.control, data, strobe) & CONTROL_MASK;
    else if (word == 1 && strobe[0] && data[0]) begin
      commit_program.push_back(working);
      commit_lo.push_back(when);
      commit_hi.push_back(when);
      last_commit_cycle = when;
      pending_seen_clear = 1'b0;
    end
    else if (word >= 4 && word <= 11)
      working.slot[word - 4] = merge_bytes(working.slot[word - 4], data, strobe) & SLOT_MASK;
  endfunction

  function automatic void check_read(logic [7:0] address, logic [31:0] data);
    int          word = address[7:2];
    logic [31:0] expected;
    if (word == 2) begin
      if ((data & 32'hffff_ff08) != 0)
        fail($sformatf("STATUS reads %h with reserved bits set", data));
      if (data[1] && pending_seen_clear)
        fail($sformatf("STATUS %h: program_pending set again with no commit or reset since it read clear", data));
      pending_seen_clear = !data[1];
      return;
    end
    if (word >= 16 && word <= 19)
      return;
    if (word == 0)
      expected = working.control;
    else if (word >= 4 && word <= 11)
      expected = working.slot[word - 4];
    else
      expected = 32'h0;
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endfunction

  always @(posedge clk_reg) begin
    if (!checks_on || !rst_reg_n) begin
      write_address_seen = 1'b0;
      write_data_seen = 1'b0;
      response_seen = 1'b0;
      read_address_seen = 1'b0;
      response_waiting = 1'b0;
      read_waiting = 1'b0;
    end
    else begin
      if (response_waiting && (!s_axil_bvalid || s_axil_bresp != response_held))
        fail("bvalid dropped or bresp changed before bready");
      if (read_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != read_held))
        fail("rvalid dropped or rdata changed before rready");
      if (s_axil_awvalid && s_axil_awready) begin
        if (write_address_seen)
          fail("write address accepted twice in one transaction");
        write_address_seen = 1'b1;
        write_address = s_axil_awaddr;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        if (write_data_seen)
          fail("write data accepted twice in one transaction");
        write_data_seen = 1'b1;
        write_data = s_axil_wdata;
        write_strobe = s_axil_wstrb;
      end
      if (s_axil_bvalid && !response_seen) begin
        response_seen = 1'b1;
        if (!(write_address_seen && write_data_seen))
          fail("bvalid rose before the write address and data were both accepted");
        else
          apply_write(write_address, write_data, write_strobe, cycle - 2);
      end
      if (s_axil_bvalid && s_axil_bready) begin
        if (s_axil_bresp != 2'b00)
          fail($sformatf("bresp %0d", s_axil_bresp));
        write_address_seen = 1'b0;
        write_data_seen = 1'b0;
        response_seen = 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_address_seen = 1'b1;
        read_address = s_axil_araddr;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (!read_address_seen)
          fail("rvalid with no read address accepted");
        if (s_axil_rresp != 2'b00)
          fail($sformatf("rresp %0d", s_axil_rresp));
        check_read(read_address, s_axil_rdata);
        read_address_seen = 1'b0;
      end
      response_waiting = s_axil_bvalid && !s_axil_bready;
      response_held = s_axil_bresp;
      read_waiting = s_axil_rvalid && !s_axil_rready;
      read_held = {s_axil_rresp, s_axil_rdata};
    end
  end

  // Register port master
  bit     register_busy = 1'b0;
  longint read_issue_cycle;
  longint read_done_cycle;

  // order 0: address and data together, 1: address first, 2: data first
  task automatic register_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int order, output bit done);
    int epoch;
    int guard = 0;
    int address_wait = order == 2 ? $urandom_range(1, 3) : 0;
    int data_wait = order == 1 ? $urandom_range(1, 3) : 0;
    int response_wait = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    #(SKEW);
    while (register_busy)
      @(posedge clk_reg);
    register_busy = 1'b1;
    epoch = reg_epoch;
    done = 1'b0;
    s_axil_awaddr = address;
    s_axil_awvalid = address_wait == 0;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = data_wait == 0;
    while (!response_done && reg_epoch == epoch && guard < 200) begin
      @(posedge clk_reg);
      guard++;
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1'b1;
      if (s_axil_bvalid && s_axil_bready)
        response_done = 1'b1;
      #(SKEW);
      if (reg_epoch != epoch)
        break;
      address_wait--;
      data_wait--;
      if (address_done && data_done)
        response_wait--;
      s_axil_awvalid = !address_done && address_wait <= 0;
      s_axil_wvalid = !data_done && data_wait <= 0;
      s_axil_bready = address_done && data_done && !response_done && response_wait < 0;
    end
    done = response_done && reg_epoch == epoch;
    if (!done && reg_epoch == epoch)
      fail($sformatf("write to %h timed out", address));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    register_busy = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data, output bit done);
    int epoch;
    int guard = 0;
    int response_wait = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    #(SKEW);
    while (register_busy)
      @(posedge clk_reg);
    register_busy = 1'b1;
    epoch = reg_epoch;
    done = 1'b0;
    data = 32'h0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!response_done && reg_epoch == epoch && guard < 200) begin
      @(posedge clk_reg);
      guard++;
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1'b1;
        read_issue_cycle = cycle;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        response_done = 1'b1;
        data = s_axil_rdata;
        read_done_cycle = cycle;
      end
      #(SKEW);
      if (reg_epoch != epoch)
        break;
      if (address_done)
        response_wait--;
      s_axil_arvalid = !address_done;
      s_axil_rready = address_done && !response_done && response_wait < 0;
    end
    done = response_done && reg_epoch == epoch;
    if (!done && reg_epoch == epoch)
      fail($sformatf("read of %h timed out", address));
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    register_busy = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit done;
    register_write(address, data, 4'hf, $urandom_range(0, 2), done);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit done;
    register_read(address, data, done);
  endtask

  // Reserved bits are written with noise, since they must read back as 0
  task automatic load_program(input program_t active, input bit commit);
    write_register(CONTROL, active.control | ($urandom & ~CONTROL_MASK));
    for (int i = 0; i < 8; i++)
      write_register(SLOT0 + 8'(4 * i), active.slot[i] | ($urandom & ~SLOT_MASK));
    if (commit)
      write_register(COMMIT, 32'h1);
  endtask

  task automatic commit_now();
    write_register(COMMIT, 32'h1 | ($urandom & 32'hffff_fffe));
  endtask

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_accepted(input int id, input int count, input int limit);
    longint start = cycle;
    while (batch_accepted[id] < count && !batch_aborted[id]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("batch %0d: only %0d of %0d transfers accepted after %0d cycles", id, batch_accepted[id], count, limit));
        return;
      end
    end
  endtask

  task automatic wait_batch_end(input int id, input int limit);
    longint start = cycle;
    while (batch_end[id] < 0 && !batch_aborted[id]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("probe batch %0d: no end-of-batch transfer after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_quiet(input int limit);
    longint start = cycle;
    while (stream_queue[BUILD].size() != 0 || stream_queue[PROBE].size() != 0 || driver_busy[BUILD] || driver_busy[PROBE]
           || result_pointer != probe_order.size()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("block did not drain in %0d cycles: %0d build and %0d probe transfers waiting, %0d probe batches open",
                       limit, stream_queue[BUILD].size(), stream_queue[PROBE].size(), probe_order.size() - result_pointer));
        finish_run();
      end
    end
    wait_cycles(30);
  endtask

  task automatic wait_status_ready(input int limit);
    logic [31:0] status;
    longint      start = cycle;
    do begin
      read_register(STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("STATUS.ready not set %0d cycles after reset", limit));
        return;
      end
    end while (!status[0]);
  endtask

  // At rest every counter matches the bench's own count exactly
  task automatic check_counters();
    logic [31:0] value;
    read_register(COUNT_BUILD, value);
    if (value != 32'(accepted_build))
      fail($sformatf("COUNT_BUILD %0d, expected %0d", value, accepted_build));
    read_register(COUNT_PROBE, value);
    if (value != 32'(accepted_probe))
      fail($sformatf("COUNT_PROBE %0d, expected %0d", value, accepted_probe));
    read_register(COUNT_RESULT, value);
    if (value != 32'(sent_results))
      fail($sformatf("COUNT_RESULT %0d, expected %0d", value, sent_results));
    read_register(COUNT_DROPPED, value);
    if (value != 32'(expected_dropped))
      fail($sformatf("COUNT_DROPPED %0d, expected %0d", value, expected_dropped));
  endtask

  task automatic check_rest();
    logic [31:0] status;
    wait_quiet(40000);
    wait_cycles(40);
    read_register(STATUS, status);
    if (status[7:0] != 8'hf1)
      fail($sformatf("STATUS %h at rest, expected ready, nothing pending, no batch open and every slice idle", status));
    check_counters();
  endtask

  // Resets
  task automatic begin_checks();
    if (!checks_on) begin
      noise = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      clear_scoreboard();
      working = '0;
      commit_program.delete();
      commit_lo.delete();
      commit_hi.delete();
      commit_program.push_back('0);
      commit_lo.push_back(cycle);
      commit_hi.push_back(cycle);
      open_reset_entry = -1;
      checks_on = 1'b1;
    end
  endtask

  // Each reset is held for its specified minimum, and both together for the longer
  task automatic pulse_reset(input bit core, input bit registers);
    if (core)
      rst_n = 1'b0;
    if (registers)
      rst_reg_n = 1'b0;
    begin_checks();
    #((registers ? 8.0 : 4.0) * period_ns);
    if (core)
      rst_n = 1'b1;
    if (registers)
      rst_reg_n = 1'b1;
  endtask

  task automatic random_phase();
    @(posedge clk);
    #(period_ns * $urandom_range(10, 85) / 100.0);
  endtask

  // Inputs wander with both resets released before the first reset
  task automatic random_start();
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    noise = 1'b1;
    repeat ($urandom_range(20, 80)) begin
      @(posedge clk);
      #(SKEW);
      s_axil_awaddr = 8'($urandom);
      s_axil_awvalid = 1'($urandom);
      s_axil_wdata = $urandom;
      s_axil_wstrb = 4'($urandom);
      s_axil_wvalid = 1'($urandom);
      s_axil_bready = 1'($urandom);
      s_axil_araddr = 8'($urandom);
      s_axil_arvalid = 1'($urandom);
      s_axil_rready = 1'($urandom);
    end
    random_phase();
  endtask

  task automatic start_run();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_cycles(2);
    begin_checks();
    wait_cycles(10);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_status_ready(1000);
  endtask

  // Test data
  logic [127:0] rows [$];

  function automatic void stage_rows_shuffled();
    rows.shuffle();
    foreach (rows[i])
      staged.push_back(rows[i]);
  endfunction

  // Probe keys drawn from rows, from missing keys in used buckets and from empty buckets
  function automatic void stage_probes(int count, int hit_percent, int slice);
    logic [127:0] choices [$];
    logic [127:0] row;
    logic [31:0]  key;
    int           chance;
    foreach (rows[i])
      if (slice < 0 || fold(rows[i][31:0]) == 2'(slice))
        choices.push_back(rows[i]);
    for (int i = 0; i < count; i++) begin
      chance = $urandom_range(1, 100);
      if (choices.size() > 0 && chance <= hit_percent) begin
        row = choices[$urandom_range(0, choices.size() - 1)];
        key = row[31:0];
      end
      else if (choices.size() > 0 && chance <= hit_percent + (100 - hit_percent) / 2) begin
        row = choices[$urandom_range(0, choices.size() - 1)];
        key = row[31:0];
        key[29:10] = 20'($urandom);
        key[31:30] = key[31:30] ^ fold(key) ^ fold(row[31:0]);
      end
      else
        key = key_in(slice >= 0 ? slice : $urandom_range(0, 3));
      staged.push_back(small_tuple(key));
    end
  endfunction

  // Rows in chains of one and two per bucket, duplicates included
  function automatic void make_short_chains(int buckets_per_slice);
    logic [31:0]  key;
    logic [31:0]  other;
    logic [127:0] row;
    rows.delete();
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < buckets_per_slice; i++) begin
        key = key_for(slice, 64 * slice + 3 * i + 1);
        row = small_tuple(key);
        rows.push_back(row);
        case (i % 5)
          0, 1: rows.push_back(small_tuple(key));
          2: rows.push_back(row);
          3: begin
            other = key;
            other[29:10] = 20'($urandom);
            other[31:30] = other[31:30] ^ fold(other) ^ 2'(slice);
            rows.push_back(small_tuple(other));
          end
          default: ;
        endcase
      end
  endfunction

  // Workload
  function automatic program_t workload_program();
    program_t active = plain_program(0);
    active.slot[0] = slot_word(1, 0, 0, 4);
    active.slot[1] = slot_word(1, 2, 1, 5);
    active.slot[2] = slot_word(1, 5, 6, 2);
    active.slot[3] = slot_word(1, 1, 3, 7);
    active.slot[4] = slot_word(1, 3, 2, 6);
    active.slot[5] = slot_word(1, 4, 5, 1);
    active.slot[6] = slot_word(1, 7, 0, 0);
    active.slot[7] = slot_word(1, 0, 4, 0);
    return active;
  endfunction

  function automatic logic [127:0] workload_probe(logic [127:0] row);
    logic [31:0] first = row[63:32] + 32'($urandom_range(1, 1000));
    logic [31:0] second = row[95:64] + 32'($urandom_range(0, 1000));
    logic [31:0] third = row[127:96] ^ ($urandom | 32'h1);
    return tuple_of(row[31:0], first, second, third);
  endfunction

  task automatic test_workload();
    localparam int ROWS_PER_SLICE = 256;
    localparam int PROBES = 10000;
    localparam int EDGE = 1000;
    int           order [4];
    int           buckets [$];
    int           build_id;
    int           probe_id;
    int           slice;
    logic [127:0] row;
    longint       window_start;
    longint       window_end;
    real          rate;

    load_program(workload_program(), 1'b1);
    wait_cycles(30);

    // one row per bucket, fields kept clear of signed overflow
    rows.delete();
    for (slice = 0; slice < 4; slice++) begin
      buckets.delete();
      for (int bucket = 0; bucket < TABLE_ROWS; bucket++)
        buckets.push_back(bucket);
      buckets.shuffle();
      for (int i = 0; i < ROWS_PER_SLICE; i++)
        rows.push_back(tuple_of(key_for(slice, buckets[i]), 32'($urandom_range(0, 32'h7fff_0000)) - 32'h3fff_8000,
                                32'($urandom_range(0, 32'h7fff_0000)) - 32'h3fff_8000, $urandom));
    end
    stage_rows_shuffled();
    submit_build(build_id);

    // every group of four probes covers the four slices
    order = '{0, 1, 2, 3};
    for (int i = 0; i < PROBES; i++) begin
      if (i % 4 == 0)
        order.shuffle();
      slice = order[i % 4];
      row = rows[$urandom_range(0, rows.size() - 1)];
      while (fold(row[31:0]) != 2'(slice))
        row = rows[$urandom_range(0, rows.size() - 1)];
      staged.push_back(workload_probe(row));
    end
    submit_probe(probe_id);
    wait_batch_end(probe_id, 4 * PROBES);

    window_start = tuple_accept[batch_first[probe_id] + EDGE];
    window_end = tuple_accept[batch_first[probe_id] + PROBES - EDGE];
    rate = 100.0 * (PROBES - 2 * EDGE) / (window_end - window_start);
    $display("FIGURE probe_rate_pct %0.1f", rate);
    $display("FIGURE probe_window_start_ns %0.1f", (window_start + 0.5) * period_ns);
    $display("FIGURE probe_window_end_ns %0.1f", (window_end + 0.5) * period_ns);
    check_rest();
  endtask

  // Join types, empty buckets, short chains
  task automatic test_joins();
    int           wide_operators [8];
    logic [127:0] probe;
    int           column;
    int           id;
    program_t     active;

    wide_operators = '{0, 3, 5, 0, 5, 3, 0, 3};

    // probes before any build
    rows.delete();
    ready_mode = 1;
    ready_percent = 70;
    for (int join_type = 0; join_type < 4; join_type++) begin
      load_program(random_program(join_type, 30), 1'b1);
      wait_cycles(15);
      stage_probes(24, 0, -1);
      submit_probe(id);
    end
    wait_quiet(20000);

    make_short_chains(12);
    stage_rows_shuffled();
    submit_build(id);

    // every operator in slot 0 over the rounds, half the batches into one slice
    for (int round = 0; round < 16; round++) begin
      active = random_program(round % 4, round < 4 ? 0 : 25);
      if (round >= 4)
        active.slot[0] = slot_word(1, round % 8, $urandom_range(0, 7), $urandom_range(0, 7));
      wait_quiet(20000);
      load_program(active, 1'b1);
      wait_cycles(15);
      stage_probes(48, 60, round % 2 == 1 ? $urandom_range(0, 3) : -1);
      submit_probe(id);
    end

    // every slot and operand select on wide values, probes equal to their rows
    // or one bit away in one column
    wait_quiet(20000);
    rows.delete();
    for (int i = 0; i < 32; i++)
      rows.push_back({$urandom, $urandom, $urandom, key_in(i % 4)});
    stage_rows_shuffled();
    submit_build(id);
    for (int round = 0; round < 8; round++) begin
      active = plain_program(1);
      for (int i = 0; i < 8; i++) begin
        column = (i + round) % 4;
        active.slot[i] = round < 4 ? slot_word(1, wide_operators[round], column, 4 + column)
                                   : slot_word(1, wide_operators[round], 4 + column, column);
      end
      wait_quiet(20000);
      load_program(active, 1'b1);
      wait_cycles(15);
      foreach (rows[i]) begin
        staged.push_back(rows[i]);
        probe = rows[i];
        probe[32 * $urandom_range(1, 3) + $urandom_range(0, 31)] ^= 1'b1;
        staged.push_back(probe);
      end
      submit_probe(id);
    end

    // back-to-back batches with the context pool full and results held back
    ready_mode = 2;
    for (int round = 0; round < 4; round++)
      for (int slice = 0; slice < 4; slice++) begin
        stage_probes(20, 80, slice);
        submit_probe(id);
      end

    // the reference model's vectors, with random back-pressure
    ready_mode = 1;
    ready_percent = 70;
    run_reference("tests/cases/top_reference.hex");
    check_rest();
  endtask

  // Long chain at a batch end, then a build batch and a commit at once, and overflow
  task automatic test_long_chain();
    logic [31:0]  key;
    program_t     first;
    program_t     second;
    int           build_id;
    int           probe_id;
    int           next_build;
    int           next_probe;

    first = plain_program(0);
    first.slot[0] = slot_word(1, 2, 1, 5);
    second = plain_program(1);
    second.slot[2] = slot_word(1, 5, 1, 5);
    load_program(first, 1'b1);
    wait_cycles(20);

    // 300 rows under one key in slice 0, and a spread of others
    key = key_for(0, 77);
    rows.delete();
    for (int i = 0; i < 300; i++)
      rows.push_back(tuple_of(key, i, $urandom, $urandom));
    for (int i = 0; i < 120; i++)
      rows.push_back(small_tuple(key_in(i % 4)));
    foreach (rows[i])
      staged.push_back(rows[i]);
    submit_build(build_id);

    ready_mode = 2;
    stage_probes(20, 60, -1);
    staged.push_back(tuple_of(key, 150, 0, 0));
    submit_probe(probe_id);
    wait_accepted(probe_id, 3, 2000);

    // the next table reuses the bucket of the long chain
    rows.delete();
    for (int i = 0; i < 40; i++)
      rows.push_back(tuple_of(key_for(0, 77), i, 1, 1));
    for (int i = 0; i < 20; i++)
      rows.push_back(tuple_of(key, 1000 + i, 2, 2));
    foreach (rows[i])
      staged.push_back(rows[i]);
    submit_build(next_build);
    wait_accepted(probe_id, batch_size[probe_id], 4000);
    load_program(second, 1'b1);
    wait_cycles(15);
    stage_probes(20, 70, -1);
    staged.push_back(tuple_of(key, 1010, 0, 0));
    submit_probe(next_probe);
    wait_quiet(40000);
    ready_mode = 0;
    check_counters();

    // 1,100 rows into slice 0 and 1,030 into slice 1, then probes of kept and dropped rows
    load_program(plain_program(1), 1'b1);
    wait_cycles(15);
    rows.delete();
    for (int i = 0; i < 1100; i++)
      rows.push_back(small_tuple(key_in(0)));
    for (int i = 0; i < 60; i++)
      rows.push_back(small_tuple(key_in(2)));
    foreach (rows[i])
      staged.push_back(rows[i]);
    submit_build(build_id);
    for (int i = 0; i < 40; i++)
      staged.push_back(small_tuple(rows[1100 - 40 + i][31:0]));
    stage_probes(60, 70, -1);
    submit_probe(probe_id);

    rows.delete();
    for (int i = 0; i < 1030; i++)
      rows.push_back(small_tuple(key_in(1)));
    foreach (rows[i])
      staged.push_back(rows[i]);
    submit_build(build_id);
    for (int i = 0; i < 20; i++)
      staged.push_back(small_tuple(rows[1030 - 20 + i][31:0]));
    stage_probes(40, 70, 1);
    submit_probe(probe_id);
    check_rest();
  endtask

  // Tables: one-slice builds, directory reuse, 33 builds in a row, bucket_hash
  task automatic test_tables();
    logic [127:0] first_rows [$];
    logic [31:0]  stale_key;
    logic [31:0]  key;
    longint       start;
    int           count;
    int           id;

    load_program(plain_program(1), 1'b1);
    wait_cycles(15);
    ready_mode = 1;
    ready_percent = 80;

    rows.delete();
    for (int i = 0; i < 64; i++)
      rows.push_back(small_tuple(key_in(i % 4)));
    first_rows = rows;
    stage_rows_shuffled();
    submit_build(id);
    stage_probes(40, 80, -1);
    submit_probe(id);

    // second table folds to slice 0 only and reuses slice 0's buckets
    rows.delete();
    foreach (first_rows[i])
      if (fold(first_rows[i][31:0]) == 2'd0) begin
        key = first_rows[i][31:0];
        key[29:10] = 20'($urandom);
        key[31:30] = key[31:30] ^ fold(key);
        rows.push_back(small_tuple(key));
      end
    stage_rows_shuffled();
    submit_build(id);
    foreach (first_rows[i])
      staged.push_back(small_tuple(first_rows[i][31:0]));
    stage_probes(16, 80, 0);
    submit_probe(id);

    // 33 tables in a row: only the first holds the stale key. We allow one
    // directory clear at the table number wrap, since a clear for every table
    // would hold the build port for over 8,000 cycles.
    for (int round = 0; round < 2; round++) begin
      start = cycle;
      stale_key = key_in(round + 1);
      for (int table_number = 0; table_number < 33; table_number++) begin
        rows.delete();
        if (table_number == 0)
          rows.push_back(small_tuple(stale_key));
        count = $urandom_range(1, 6);
        for (int i = 0; i < count; i++)
          rows.push_back(small_tuple(key_in(table_number % 3 == 0 ? 3 : $urandom_range(0, 3))));
        stage_rows_shuffled();
        submit_build(id);
      end
      wait_accepted(id, batch_size[id], 20000);
      if (cycle - start > 33 * 64 + 512)
        fail($sformatf("33 small build batches took %0d cycles", cycle - start));
      staged.push_back(small_tuple(stale_key));
      stage_probes(20, 80, -1);
      submit_probe(id);
    end

    // bucket_hash committed between a build batch and its probes
    wait_quiet(20000);
    rows.delete();
    for (int i = 0; i < 40; i++)
      rows.push_back(small_tuple(key_in(i % 4)));
    stage_rows_shuffled();
    submit_build(id);
    wait_quiet(20000);
    write_register(CONTROL, 32'h0000_0101);
    commit_now();
    wait_cycles(15);
    stage_probes(30, 80, -1);
    submit_probe(id);
    check_rest();
  endtask

  // Commits against open batches and queued probes
  task automatic test_commit();
    logic [31:0]  chain_keys [4];
    logic [31:0]  chain_key;
    logic [31:0]  status;
    program_t     older;
    program_t     newer;
    int           id;
    int           held;
    int           middle;
    longint       commit_cycle;

    older = plain_program(0);
    older.slot[0] = slot_word(1, 5, 1, 5);
    newer = plain_program(3);
    newer.slot[0] = slot_word(1, 2, 1, 5);
    load_program(older, 1'b1);
    wait_cycles(15);

    // a 100-row chain in every slice, and a spread of short ones
    rows.delete();
    for (int i = 0; i < 80; i++)
      rows.push_back(small_tuple(key_in(i % 4)));
    foreach (rows[i])
      staged.push_back(rows[i]);
    for (int slice = 0; slice < 4; slice++) begin
      chain_keys[slice] = key_for(slice, 200);
      for (int i = 0; i < 100; i++)
        staged.push_back(tuple_of(chain_keys[slice], small_value(), 0, 0));
    end
    chain_key = chain_keys[0];
    submit_build(id);

    // commit while a slow probe batch is open
    stream_rate[PROBE] = 25;
    stage_probes(60, 70, -1);
    submit_probe(held);
    wait_accepted(held, 3, 2000);
    wait_cycles(10);
    load_program(newer, 1'b1);
    if (batch_accepted[held] == batch_size[held])
      fail("bench: the slow probe batch closed before its commit");
    wait_accepted(held, batch_size[held], 4000);
    stream_rate[PROBE] = 100;
    wait_cycles(15);
    stage_probes(30, 70, -1);
    submit_probe(id);
    wait_quiet(20000);

    // commit while probes wait in one slice's queue behind a long chain, in each slice
    for (int slice = 0; slice < 4; slice++) begin
      older = plain_program(0);
      older.slot[1] = slot_word(1, 6, 0, 0);
      load_program(older, 1'b1);
      wait_cycles(15);
      ready_mode = 3;
      staged.push_back(tuple_of(chain_keys[slice], 0, 0, 0));
      stage_probes(8, 70, slice);
      stage_probes(6, 70, -1);
      submit_probe(held);
      wait_accepted(held, batch_size[held], 2000);
      wait_cycles(30);
      newer = plain_program(3);
      newer.slot[0] = slot_word(1, 4, 1, 5);
      load_program(newer, 1'b1);
      wait_cycles(100);
      read_register(STATUS, status);
      if (!status[1])
        fail($sformatf("STATUS %h: program_pending clear while slice %0d is stalled before its program command", status, slice));
      if (status[4 + slice])
        fail($sformatf("STATUS %h: slice %0d reports idle while stalled", status, slice));
      ready_mode = 2;
      wait_batch_end(held, 20000);
      wait_cycles(15);
      stage_probes(30, 70, -1);
      submit_probe(id);
      wait_quiet(20000);
    end

    // second commit while slice 0 still holds the program command of the first
    load_program(plain_program(0), 1'b1);
    wait_cycles(15);
    ready_mode = 3;
    for (int slice = 1; slice < 4; slice++)
      stage_probes(1, 100, slice);
    staged.push_back(tuple_of(chain_key, 0, 0, 0));
    submit_probe(held);
    wait_accepted(held, batch_size[held], 2000);
    wait_cycles(20);
    older = plain_program(1);
    older.slot[0] = slot_word(1, 3, 1, 5);
    load_program(older, 1'b1);
    wait_cycles(20);
    for (int slice = 0; slice < 4; slice++)
      stage_probes(2, 100, slice);
    submit_probe(middle);
    wait_accepted(middle, batch_size[middle], 300);
    wait_cycles(20);
    newer = plain_program(2);
    newer.slot[0] = slot_word(1, 4, 1, 5);
    load_program(newer, 1'b1);
    commit_cycle = last_commit_cycle;
    if (batch_open_by[middle] < 0 || batch_open_by[middle] + WINDOW >= commit_cycle)
      fail("probe batch B did not open before the second commit while batch A was stalled");
    wait_cycles(40);
    read_register(STATUS, status);
    if (!status[1])
      fail($sformatf("STATUS %h: program_pending clear while a commit waits for a stalled slice", status));
    ready_mode = 2;
    wait_batch_end(middle, 20000);
    stage_probes(16, 80, -1);
    submit_probe(id);
    wait_quiet(20000);

    // two commits with no batch between them act as the second alone
    ready_mode = 1;
    ready_percent = 60;
    load_program(random_program(1, 30), 1'b1);
    load_program(random_program(3, 30), 1'b1);
    wait_cycles(15);
    stage_probes(30, 70, -1);
    submit_probe(id);
    check_rest();

    // STATUS read straight after commits, through each delivery
    for (int round = 0; round < 4; round++) begin
      load_program(random_program(round, 30), 1'b1);
      repeat (8)
        read_register(STATUS, status);
    end

    // A build row waits in stalled slice 2 when a commit is delivered. The probe
    // batch behind it opened before the commit, so it keeps the older program.
    older = plain_program(0);
    older.slot[1] = slot_word(1, 6, 0, 0);
    load_program(older, 1'b1);
    wait_cycles(15);
    ready_mode = 3;
    staged.push_back(tuple_of(chain_keys[2], 0, 0, 0));
    stage_probes(4, 100, 2);
    submit_probe(held);
    wait_accepted(held, batch_size[held], 2000);
    wait_cycles(30);
    rows.delete();
    rows.push_back(tuple_of(key_for(2, 300), 1, 0, 0));
    stage_rows_shuffled();
    submit_build(id);
    staged.push_back(tuple_of(rows[0][31:0], 0, 0, 0));
    stage_probes(2, 100, 2);
    submit_probe(middle);
    wait_accepted(middle, batch_size[middle], 2000);
    wait_cycles(20);
    newer = plain_program(3);
    newer.slot[0] = slot_word(1, 4, 1, 5);
    load_program(newer, 1'b1);
    repeat (8)
      read_register(STATUS, status);
    ready_mode = 0;
    wait_batch_end(middle, 20000);
    check_rest();
  endtask

  // Ingress order and holding
  task automatic test_ingress();
    logic [31:0]  status;
    logic [31:0]  keys [$];
    int           sizes [4];
    int           build_id;
    int           probe_id;
    int           held;
    int           other;

    load_program(plain_program(1), 1'b1);
    wait_cycles(15);
    for (int i = 0; i < 16; i++)
      keys.push_back(key_in(i % 4));

    // first build and probe transfers offered in the same cycle, build first
    sizes = '{16, 1, 2, 5};
    for (int round = 0; round < 4; round++) begin
      rows.delete();
      for (int i = 0; i < 16; i++)
        rows.push_back(tuple_of(keys[i], 100 * round + 1, i, 0));
      stage_rows_shuffled();
      submit_build(build_id);
      wait_quiet(20000);
      rows.delete();
      for (int i = 0; i < sizes[round]; i++)
        rows.push_back(tuple_of(keys[(i + round) % 16], 100 * round + 2, i, 0));
      foreach (rows[i])
        staged.push_back(rows[i]);
      submit_build(build_id);
      for (int i = 0; i < sizes[(round + 1) % 4]; i++)
        staged.push_back(tuple_of(keys[(i + round) % 16], 0, 0, 0));
      submit_probe(probe_id);
      wait_quiet(20000);
      if (batch_offered[build_id] != batch_offered[probe_id])
        fail("bench: the build and probe batches were not offered in the same cycle");
    end

    // an open build batch holds the probe port to two transfers
    rows.delete();
    for (int i = 0; i < 24; i++)
      rows.push_back(small_tuple(keys[i % 16]));
    stage_rows_shuffled();
    submit_build(held);
    wait_accepted(held, 3, 2000);
    stream_pause[BUILD] = 1'b1;
    stage_probes(10, 90, -1);
    submit_probe(other);
    wait_cycles(60);
    read_register(STATUS, status);
    if (!status[2])
      fail($sformatf("STATUS %h: batch_open clear while a build batch is held open", status));
    if (batch_accepted[other] > 2)
      fail($sformatf("probe port accepted %0d transfers while a build batch was open", batch_accepted[other]));
    stream_pause[BUILD] = 1'b0;
    wait_quiet(20000);

    // an open probe batch holds the build port to two transfers
    stage_probes(12, 90, -1);
    submit_probe(held);
    wait_accepted(held, 3, 2000);
    stream_pause[PROBE] = 1'b1;
    rows.delete();
    for (int i = 0; i < 10; i++)
      rows.push_back(small_tuple(keys[i]));
    stage_rows_shuffled();
    submit_build(other);
    wait_cycles(60);
    read_register(STATUS, status);
    if (!status[2])
      fail($sformatf("STATUS %h: batch_open clear while a probe batch is held open", status));
    if (batch_accepted[other] > 2)
      fail($sformatf("build port accepted %0d transfers while a probe batch was open", batch_accepted[other]));
    stream_pause[PROBE] = 1'b0;
    stage_probes(12, 90, -1);
    submit_probe(probe_id);
    wait_quiet(20000);

    // short batches in quick turns at uneven rates
    ready_mode = 1;
    ready_percent = 50;
    stream_rate = '{60, 60};
    for (int round = 0; round < 24; round++) begin
      if (round % 3 == 0) begin
        rows.delete();
        for (int i = 0; i < $urandom_range(1, 12); i++)
          rows.push_back(small_tuple(keys[$urandom_range(0, 15)]));
        stage_rows_shuffled();
        submit_build(build_id);
      end
      stage_probes($urandom_range(1, 10), 80, -1);
      submit_probe(probe_id);
    end
    stream_rate = '{100, 100};
    check_rest();
  endtask

  // Rows of one slice tagged in field 1 with the number their batch will get,
  // a few of them under the shared key
  function automatic void stage_tagged_build(int count, int slice, logic [31:0] shared, int shared_rows);
    int tag = batch_stream.size();
    rows.delete();
    for (int i = 0; i < count - shared_rows; i++)
      rows.push_back(tuple_of(key_in(slice), tag, $urandom, 0));
    for (int i = 0; i < shared_rows; i++)
      rows.push_back(tuple_of(shared, tag, i, 0));
    stage_rows_shuffled();
  endfunction

  function automatic void check_taken_behind(int probe, int build);
    if (batch_lo[probe] >= 0 && batch_table[probe] != build)
      fail($sformatf("probe batch %0d: first transfer accepted at cycle %0d behind build batch %0d, not behind build batch %0d",
                     probe, batch_lo[probe], batch_table[probe], build));
  endfunction

  // Every pair of a watched probe batch must carry a row of the build batch given
  function automatic void check_rows_from(int probe, int build);
    int pairs = 0;
    int foreign = 0;
    int other = -1;
    if (batch_end[probe] < 0)
      return;
    foreach (watched_batch[i])
      if (watched_batch[i] == probe && !watched_entry[i][256]) begin
        pairs++;
        if (watched_entry[i][63:32] != 32'(build)) begin
          foreign++;
          other = watched_entry[i][63:32];
        end
      end
    if (pairs == 0)
      fail($sformatf("probe batch %0d gave no pair, although its key is in build batch %0d", probe, build));
    if (foreign > 0)
      fail($sformatf("probe batch %0d got %0d rows of build batch %0d, expected rows of build batch %0d only",
                     probe, foreign, other, build));
  endfunction

  // Batch order at the ingress, set by acceptance at the ports
  task automatic test_batch_order();
    localparam int END_LIMIT = 2000;
    logic [31:0]  shared;
    logic [31:0]  status;
    int           sizes [6];
    int           builds [6];
    int           early [2];
    int           first_build;
    int           second_build;
    int           probe_id;
    int           later;
    longint       start;

    load_program(plain_program(0), 1'b1);
    wait_cycles(15);

    // one probe taken while a one-slice build batch drains, next build batch held after three tuples
    shared = key_in(0);
    stage_tagged_build(40, 0, shared, 2);
    submit_build(first_build);
    wait_accepted(first_build, 40, 2000);
    staged.push_back(tuple_of(shared, 0, 0, 0));
    submit_probe(probe_id);
    watched[probe_id] = 1'b1;
    wait_accepted(probe_id, 1, 200);
    stage_tagged_build(12, 0, shared, 2);
    submit_build(second_build);
    stream_hold[BUILD] = batch_first[second_build] + 3;
    start = cycle;
    while (batch_end[probe_id] < 0 && cycle - start < END_LIMIT)
      @(posedge clk);
    if (batch_end[probe_id] < 0) begin
      read_register(STATUS, status);
      fail($sformatf("probe batch %0d never ended: %0d cycles after its transfer, with build batch %0d held at %0d of %0d transfers, STATUS %h",
                     probe_id, cycle - start, second_build, batch_accepted[second_build], batch_size[second_build], status));
    end

    // The hold is released in any case, so that a block that opened the held
    // batch first can still finish and show which table the probe met.
    stream_hold[BUILD] = -1;
    wait_batch_end(probe_id, END_LIMIT);
    check_taken_behind(probe_id, first_build);
    check_rows_from(probe_id, first_build);
    wait_quiet(20000);

    // the same without the hold, first build batches of 8 to 67 rows
    for (int round = 0; round < 16; round++) begin
      shared = key_in(0);
      stage_tagged_build($urandom_range(8, 67), 0, shared, $urandom_range(1, 3));
      submit_build(first_build);
      wait_accepted(first_build, batch_size[first_build], 2000);
      staged.push_back(tuple_of(shared, 0, 0, 0));
      if (round % 2 == 1)
        staged.push_back(small_tuple(key_in(0)));
      submit_probe(probe_id);
      watched[probe_id] = 1'b1;
      wait_accepted(probe_id, 1, 200);
      stage_tagged_build($urandom_range(4, 40), 0, shared, 2);
      submit_build(second_build);
      wait_batch_end(probe_id, END_LIMIT);
      check_taken_behind(probe_id, first_build);
      check_rows_from(probe_id, first_build);
      wait_quiet(20000);
    end

    // six build batches back to back, short probe batches taken in the first and the fourth
    for (int round = 0; round < 2; round++) begin
      shared = key_in(1);
      for (int i = 0; i < 6; i++) begin
        sizes[i] = i % 3 == 1 ? $urandom_range(48, 64) : $urandom_range(16, 40);
        stage_tagged_build(sizes[i], i % 3 == 2 ? 2 : 0, shared, 1 + i % 2);
        submit_build(builds[i]);
      end
      wait_accepted(builds[0], 6, 2000);
      staged.push_back(tuple_of(shared, 0, 0, 0));
      staged.push_back(small_tuple(key_in(3)));
      submit_probe(early[0]);
      watched[early[0]] = 1'b1;

      // Each probe batch goes out at once, ahead of the build batches still
      // queued at the build port.
      batch_follows[early[0]] = -1;
      wait_accepted(builds[3], 6, 4000);
      staged.push_back(small_tuple(key_in(2)));
      staged.push_back(tuple_of(shared, 0, 0, 0));
      staged.push_back(tuple_of(shared, 1, 0, 0));
      submit_probe(early[1]);
      watched[early[1]] = 1'b1;
      batch_follows[early[1]] = -1;
      wait_quiet(20000);
      for (int i = 0; i < 2; i++) begin
        later = builds[3 * i + 2];
        check_taken_behind(early[i], builds[3 * i]);
        check_rows_from(early[i], builds[3 * i]);
        if (batch_end[early[i]] > batch_lo[later])
          fail($sformatf("probe batch %0d, taken at cycle %0d, ended at cycle %0d, after build batch %0d was taken at cycle %0d",
                         early[i], batch_lo[early[i]], batch_end[early[i]], later, batch_lo[later]));
        else
          $display("batch_order: probe batch %0d ended %0d cycles before build batch %0d was taken",
                   early[i], batch_lo[later] - batch_end[early[i]], later);
      end
    end
    check_rest();
  endtask

  // Register map, access orders, write before read, counters in traffic
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] last_count;
    logic [31:0] status;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] expected;
    longint      low;
    int          guard;
    bit          write_done;
    bit          read_done;
    bit          address_done;
    bit          data_done;
    bit          read_address_done;
    bit          done;
    int          id;

    // reset values
    for (int word = 0; word < 64; word++) begin
      read_register(8'(4 * word), value);
      if (word != 2 && value != 32'h0)
        fail($sformatf("register %h reads %h after reset", 4 * word, value));
    end

    // every address, random data, strobes and orders, with the low address bits set
    for (int pass = 0; pass < 3; pass++)
      for (int word = 0; word < 64; word++) begin
        if (word == 1)
          continue;
        register_write(8'(4 * word + $urandom_range(0, 3)), $urandom, 4'($urandom), $urandom_range(0, 2), done);
        register_read(8'(4 * word + $urandom_range(0, 3)), value, done);
      end
    for (int word = 0; word < 64; word++)
      read_register(8'(4 * word), value);

    // COMMIT reads 0, and neither bit 0 clear nor byte 0 unselected commits
    register_write(COMMIT, 32'hffff_fffe, 4'hf, 0, done);
    register_write(COMMIT, 32'h0000_0001, 4'he, 1, done);
    read_register(COMMIT, value);
    rows.delete();
    for (int i = 0; i < 40; i++)
      rows.push_back(small_tuple(key_in(i % 4)));
    stage_rows_shuffled();
    submit_build(id);
    stage_probes(40, 70, -1);
    submit_probe(id);
    wait_quiet(20000);

    // a read and a write offered together: the write goes first
    for (int round = 0; round < 6; round++) begin
      address = round % 2 == 0 ? CONTROL : SLOT0 + 8'(4 * $urandom_range(0, 7));
      data = $urandom;
      expected = data & (address == CONTROL ? CONTROL_MASK : SLOT_MASK);
      guard = 0;
      write_done = 1'b0;
      read_done = 1'b0;
      while (register_busy)
        @(posedge clk_reg);
      register_busy = 1'b1;
      @(posedge clk_reg);
      #(SKEW);
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hf;
      s_axil_wvalid = 1'b1;
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      while (!(write_done && read_done) && guard < 100) begin
        @(posedge clk_reg);
        guard++;
        address_done = s_axil_awvalid && s_axil_awready;
        data_done = s_axil_wvalid && s_axil_wready;
        read_address_done = s_axil_arvalid && s_axil_arready;
        if (s_axil_bvalid && s_axil_bready)
          write_done = 1'b1;
        if (s_axil_rvalid && s_axil_rready) begin
          read_done = 1'b1;
          if (s_axil_rdata != expected)
            fail($sformatf("read waiting with a write to %h returned %h, not the written %h", address, s_axil_rdata, expected));
        end
        #(SKEW);
        if (address_done)
          s_axil_awvalid = 1'b0;
        if (data_done)
          s_axil_wvalid = 1'b0;
        if (read_address_done)
          s_axil_arvalid = 1'b0;
        s_axil_bready = !write_done;
        s_axil_rready = !read_done;
      end
      if (guard >= 100)
        fail("read and write offered together did not both complete");
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      register_busy = 1'b0;
    end

    // traffic, with counters read while it runs
    load_program(plain_program(1), 1'b1);
    wait_cycles(15);
    ready_mode = 1;
    ready_percent = 50;
    rows.delete();
    for (int i = 0; i < 200; i++)
      rows.push_back(small_tuple(key_in(i % 4)));
    stage_rows_shuffled();
    submit_build(id);
    stage_probes(300, 70, -1);
    submit_probe(id);
    last_count = 0;
    for (int round = 0; round < 12; round++) begin
      low = accepted_probe;
      read_register(COUNT_PROBE, value);
      if (value < last_count || value > 32'(accepted_probe) || value + 32'd16 < 32'(low))
        fail($sformatf("COUNT_PROBE %0d read in traffic, bench counted %0d to %0d", value, low, accepted_probe));
      last_count = value;
      read_register(COUNT_RESULT, value);
    end

    // writes to read-only registers change nothing
    wait_quiet(20000);
    write_register(STATUS, 32'hffff_ffff);
    write_register(COUNT_BUILD, 32'h1234_5678);
    write_register(COUNT_DROPPED, 32'hffff_ffff);
    check_rest();

    // slice_idle and program_pending with slice 2 stalled
    rows.delete();
    for (int i = 0; i < 90; i++)
      rows.push_back(tuple_of(32'h0, 0, 0, 0));
    rows[0][31:0] = key_for(2, 5);
    foreach (rows[i])
      rows[i][31:0] = rows[0][31:0];
    foreach (rows[i])
      staged.push_back(rows[i]);
    submit_build(id);
    wait_quiet(20000);
    ready_mode = 3;
    staged.push_back(rows[0]);
    submit_probe(id);
    wait_cycles(200);
    load_program(plain_program(0), 1'b1);
    wait_cycles(40);
    read_register(STATUS, status);
    if (status[7:4] != 4'b1011 || !status[1])
      fail($sformatf("STATUS %h with slice 2 stalled and a commit waiting", status));
    ready_mode = 0;
    check_rest();
  endtask

  // A probe batch offered as soon as a reset ends
  task automatic probe_at_once(input int count, output int id);
    stage_probes(count, 0, -1);
    submit_probe(id);
  endtask

  // STATUS.ready must rise together with stream tready after a core reset
  task automatic watch_ready_after_reset();
    logic [31:0] status;
    logic [31:0] value;
    longint      start = cycle;
    longint      first_ready_read = -1;
    longint      last_busy_read = -1;
    do begin
      read_register(STATUS, status);
      if (!status[0]) begin
        last_busy_read = read_issue_cycle;
        read_register(COUNT_RESULT, value);
        if (value != 32'h0 && core_ready_pending)
          fail($sformatf("COUNT_RESULT %0d while the core recovers from reset", value));
      end
      else
        first_ready_read = read_done_cycle;
    end while (!status[0] && cycle - start < 1000);
    while (core_ready_pending)
      @(posedge clk);
    if (first_ready_read < 0 || first_ready_cycle < core_release)
      fail("no STATUS.ready or stream tready after the core reset");
    else if (first_ready_read + 8 < first_ready_cycle || last_busy_read > first_ready_cycle + 8)
      fail($sformatf("STATUS.ready read at cycle %0d and clear at %0d, while tready rose at %0d",
                     first_ready_read, last_busy_read, first_ready_cycle));
  endtask

  task automatic start_traffic(input int builds, input int probes, output int build_id, output int probe_id);
    rows.delete();
    for (int i = 0; i < builds; i++)
      rows.push_back(small_tuple(key_in(i % 4)));
    stage_rows_shuffled();
    submit_build(build_id);
    stage_probes(probes, 70, -1);
    submit_probe(probe_id);
  endtask

  // Core reset alone
  task automatic test_reset_core();
    program_t    kept;
    program_t    partial;
    int          build_id;
    int          probe_id;
    int          id;

    random_start();
    noise_in_reset = 1'b1;
    pulse_reset(1'b1, 1'b1);
    probe_at_once(6, id);
    watch_ready_after_reset();
    wait_quiet(20000);

    kept = random_program(1, 30);
    load_program(kept, 1'b1);
    wait_cycles(15);
    ready_mode = 1;
    ready_percent = 60;

    // in a probe batch with results flowing, in a build batch, with results held back
    for (int round = 0; round < 3; round++) begin
      start_traffic(round == 1 ? 600 : 150, 300, build_id, probe_id);
      if (round == 2)
        ready_mode = 3;
      wait_accepted(round == 1 ? build_id : probe_id, round == 1 ? 200 : 60, 4000);
      wait_cycles($urandom_range(0, 20));
      random_phase();
      pulse_reset(1'b1, 1'b0);
      ready_mode = 1;
      probe_at_once(8, id);
      watch_ready_after_reset();
      wait_batch_end(id, 5000);
      check_rest();
    end

    // during the delivery of a commit
    load_program(random_program(3, 30), 1'b1);
    wait_cycles($urandom_range(1, 6));
    random_phase();
    pulse_reset(1'b1, 1'b0);
    probe_at_once(8, id);
    watch_ready_after_reset();
    start_traffic(80, 60, build_id, probe_id);
    check_rest();

    // between slot writes and the commit
    partial = random_program(2, 60);
    write_register(CONTROL, partial.control);
    for (int i = 0; i < 4; i++)
      write_register(SLOT0 + 8'(4 * i), partial.slot[i]);
    start_traffic(100, 200, build_id, probe_id);
    wait_accepted(probe_id, 40, 4000);
    random_phase();
    pulse_reset(1'b1, 1'b0);
    for (int i = 4; i < 8; i++)
      write_register(SLOT0 + 8'(4 * i), partial.slot[i]);
    watch_ready_after_reset();
    start_traffic(100, 60, build_id, probe_id);
    wait_quiet(20000);
    commit_now();
    wait_cycles(15);
    stage_probes(60, 70, -1);
    submit_probe(id);
    check_rest();

    // rows dropped before a core reset, which clears COUNT_DROPPED
    rows.delete();
    for (int i = 0; i < 1030; i++)
      rows.push_back(small_tuple(key_in(3)));
    stage_rows_shuffled();
    submit_build(build_id);
    check_rest();
    random_phase();
    pulse_reset(1'b1, 1'b0);
    watch_ready_after_reset();
    check_rest();
  endtask

  // Register reset alone
  task automatic test_reset_reg();
    logic [31:0] value;
    bit          done;
    int          build_id;
    int          probe_id;
    int          id;

    random_start();
    noise_in_reset = 1'b1;
    pulse_reset(1'b1, 1'b1);
    watch_ready_after_reset();

    // in traffic, with a write in progress
    load_program(random_program(2, 40), 1'b1);
    wait_cycles(15);
    ready_mode = 1;
    ready_percent = 60;
    stream_rate[PROBE] = 50;
    start_traffic(200, 400, build_id, probe_id);
    wait_accepted(probe_id, 50, 4000);
    fork
      register_write(SLOT0 + 8'h8, 32'h0000_1231, 4'hf, 0, done);
      begin
        @(posedge clk_reg);
        #(period_ns * 1.3);
        pulse_reset(1'b0, 1'b1);
      end
    join

    // access in the first clk_reg cycle after the reset ends
    write_register(CONTROL, 32'h0000_0102);
    read_register(CONTROL, value);
    if (value != 32'h0000_0102)
      fail($sformatf("CONTROL reads %h after the first write following a register reset", value));
    stream_rate[PROBE] = 100;
    wait_batch_end(probe_id, 20000);
    wait_cycles(15);
    stage_probes(60, 70, -1);
    submit_probe(id);
    check_rest();

    // during a program delivery
    for (int round = 0; round < 4; round++) begin
      load_program(random_program(1 + round % 3, 40), 1'b1);
      wait_cycles(round);
      random_phase();
      pulse_reset(1'b0, 1'b1);
      read_register(CONTROL, value);
      wait_cycles(20);
      stage_probes(40, 70, -1);
      submit_probe(id);
      wait_quiet(20000);
    end

    // read and write held through the reset
    random_phase();
    fork
      pulse_reset(1'b0, 1'b1);
      begin
        #(period_ns * 2.0);
        register_write(SLOT0 + 8'h1c, 32'h0000_5461, 4'hf, 0, done);
        register_read(SLOT0 + 8'h1c, value, done);
      end
    join
    if (value != 32'h0000_5461)
      fail($sformatf("SLOT7 reads %h after a write offered during the register reset", value));
    random_phase();
    pulse_reset(1'b0, 1'b1);
    read_register(STATUS, value);
    check_rest();
  endtask

  // Both resets
  task automatic test_reset_both();
    logic [31:0] value;
    int          build_id;
    int          probe_id;
    int          id;

    random_start();
    noise_in_reset = 1'b1;
    pulse_reset(1'b1, 1'b1);
    read_register(CONTROL, value);
    probe_at_once(4, id);
    watch_ready_after_reset();
    for (int word = 0; word < 64; word++)
      read_register(8'(4 * word), value);
    check_rest();

    for (int round = 0; round < 3; round++) begin
      load_program(random_program(1 + round, 40), 1'b1);
      wait_cycles(15);
      ready_mode = 1;
      ready_percent = 50;
      start_traffic(150, 300, build_id, probe_id);
      wait_accepted(probe_id, 30 + 40 * round, 4000);
      random_phase();
      if (round == 2) begin
        rst_n = 1'b0;
        #(period_ns * 2.3);
      end
      pulse_reset(1'b1, 1'b1);
      read_register(SLOT0, value);
      probe_at_once(8, id);
      watch_ready_after_reset();
      wait_quiet(20000);
      start_traffic(60, 60, build_id, probe_id);
      check_rest();
    end
  endtask

  // Reset asserted at each cycle of a commit and a counter read
  task automatic test_reset_sweep();
    logic [31:0] value;
    logic [31:0] count;
    longint      expected;
    bit          core;
    bit          registers;
    bit          done;
    int          build_id;
    int          probe_id;
    int          id;

    rows.delete();
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 24; step++) begin
        core = kind != 1;
        registers = kind != 0;
        expected = accepted_probe;
        load_program(random_program(step % 2 == 0 ? 1 : 3, 40), 1'b0);
        fork
          begin
            commit_now();
            register_read(COUNT_PROBE, count, done);
            if (done && count != 32'(expected) && !(core && count == 0))
              fail($sformatf("COUNT_PROBE %0d read across a reset, expected %0d", count, expected));
          end
          begin
            @(posedge clk_reg);
            wait_cycles(step);
            #(period_ns * 0.3);
            pulse_reset(core, registers);
            if (core)
              probe_at_once(4, id);
          end
        join
        if (registers)
          read_register(STATUS, value);
        if (core)
          watch_ready_after_reset();
        wait_quiet(20000);
        start_traffic(24, 24, build_id, probe_id);
        wait_quiet(20000);
      end
    check_rest();
  endtask

  // Random traffic, commits and back-pressure
  task automatic test_random();
    logic [31:0]  pool [$];
    int           id;
    int           choice;
    int           count;
    int           slice;

    load_program(random_program(0, 30), 1'b1);
    wait_cycles(15);
    for (int step = 0; step < 90; step++) begin
      choice = $urandom_range(1, 100);
      if (step % 15 == 0) begin
        ready_mode = $urandom_range(0, 2);
        ready_percent = $urandom_range(30, 100);
        stream_rate = '{$urandom_range(30, 100), $urandom_range(30, 100)};
      end
      if (choice <= 30) begin
        rows.delete();
        count = $urandom_range(1, 150);
        for (int i = 0; i < count; i++) begin
          slice = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 3);
          if (pool.size() > 0 && $urandom_range(0, 3) == 0)
            rows.push_back(small_tuple(pool[$urandom_range(0, pool.size() - 1)]));
          else
            rows.push_back(small_tuple(key_for(slice, $urandom_range(0, 63))));
          pool.push_back(rows[rows.size() - 1][31:0]);
        end
        while (pool.size() > 400)
          void'(pool.pop_front());
        stage_rows_shuffled();
        submit_build(id);
      end
      else if (choice <= 85) begin
        stage_probes($urandom_range(1, 60), 70, $urandom_range(0, 4) == 0 ? $urandom_range(0, 3) : -1);
        submit_probe(id);
      end
      else
        load_program(random_program($urandom_range(0, 3), 30), 1'b1);
      if ($urandom_range(0, 9) == 0)
        wait_cycles($urandom_range(1, 200));
    end
    ready_mode = 0;
    stream_rate = '{100, 100};
    check_rest();
  endtask

  // Reference vectors written by the Python model
  localparam int RECORD_LIMIT = 16384;
  localparam logic [7:0] RECORD_PROGRAM_WORD = 8'h01;
  localparam logic [7:0] RECORD_COMMIT = 8'h02;
  localparam logic [7:0] RECORD_BUILD = 8'h03;
  localparam logic [7:0] RECORD_PROBE = 8'h04;
  localparam logic [7:0] RECORD_RESULT = 8'h05;
  localparam logic [7:0] RECORD_DROPPED = 8'h06;
  localparam logic [7:0] RECORD_FINISH = 8'h0F;

  logic [287:0] records [RECORD_LIMIT];

  // The vectors pair batches in file order, so each batch is offered only once
  // the one before it has its first transfer accepted.
  task automatic wait_previous_accepted();
    if (batch_stream.size() > 0)
      wait_accepted(batch_stream.size() - 1, 1, 4000);
  endtask

  task automatic run_reference(input string path);
    logic [7:0]   kind;
    logic [23:0]  argument;
    logic [255:0] data;
    longint       dropped_before;
    longint       reference_dropped = 0;
    int           id = -1;
    foreach (records[i])
      records[i] = '0;
    $readmemh(path, records);
    wait_quiet(20000);
    dropped_before = expected_dropped;
    for (int index = 0; index < RECORD_LIMIT; index++) begin
      kind = records[index][287:280];
      argument = records[index][279:256];
      data = records[index][255:0];
      case (kind)
        RECORD_PROGRAM_WORD: write_register(argument == 0 ? CONTROL : SLOT0 + 8'(4 * (argument - 1)), data[31:0]);
        RECORD_COMMIT: begin
          wait_quiet(20000);
          commit_now();
          wait_cycles(15);
        end
        RECORD_BUILD: begin
          staged.push_back(data[127:0]);
          if (argument[0]) begin
            wait_previous_accepted();
            submit_build(id);
          end
        end
        RECORD_PROBE: begin
          staged.push_back(data[127:0]);
          if (argument[0]) begin
            wait_previous_accepted();
            submit_probe(id);
            batch_reference[id] = 1'b1;
          end
        end
        RECORD_RESULT: begin
          reference_batch.push_back(id);
          reference_entry.push_back({argument[0], data});
        end
        RECORD_DROPPED: reference_dropped = longint'(data[63:0]);
        RECORD_FINISH: begin
          wait_quiet(40000);
          if (expected_dropped - dropped_before != reference_dropped)
            fail($sformatf("the bench model drops %0d rows where the reference vectors drop %0d",
                           expected_dropped - dropped_before, reference_dropped));
          return;
        end
        default: begin
          fail($sformatf("%s: record %0d of kind %h, so the file is missing or cut short", path, index, kind));
          return;
        end
      endcase
    end
    fail($sformatf("%s has no end record", path));
  endtask

  // Run
  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload", "joins", "long_chain", "tables", "commit", "ingress", "batch_order", "registers":
        start_run();
      "reset_core", "reset_reg", "reset_both", "reset_sweep", "random":
        ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    case (test_name)
      "workload":    test_workload();
      "joins":       test_joins();
      "long_chain":  test_long_chain();
      "tables":      test_tables();
      "commit":      test_commit();
      "ingress": begin
        test_batch_order();
        test_ingress();
      end
      "batch_order": test_batch_order();
      "registers":   test_registers();
      "reset_core":  test_reset_core();
      "reset_reg":   test_reset_reg();
      "reset_both":  test_reset_both();
      "reset_sweep": begin
        start_run();
        test_reset_sweep();
      end
      "random": begin
        start_run();
        test_random();
      end
      default: ;
    endcase
    finish_run();
  end

endmodule
