// Self-checking bench for hje_slice, driving its ports as the spine does
`timescale 1ns/1ps

module hje_slice_tb;

  localparam int RECORD_LIMIT = 65536;
  localparam int COMMAND_SLOTS = 8;
  localparam int RESULT_SLOTS = 64;
  localparam int WAIT_LIMIT = 50000;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int CYCLE_LIMIT = 1000000;
  localparam int IDLE_LAG = 6;

  // record kinds written by model/gen_cases.py
  localparam logic [7:0] COMMAND = 8'h01;
  localparam logic [7:0] CONFIG = 8'h02;
  localparam logic [7:0] EXPECT = 8'h03;
  localparam logic [7:0] EXPECT_END = 8'h04;
  localparam logic [7:0] WAIT_IDLE = 8'h05;
  localparam logic [7:0] SYNC_PROGRAM = 8'h06;
  localparam logic [7:0] RESET = 8'h07;
  localparam logic [7:0] RESULT_HOLD = 8'h08;
  localparam logic [7:0] RESULT_MODE = 8'h09;
  localparam logic [7:0] COMMAND_GAP = 8'h0A;
  localparam logic [7:0] CHECK_OVERFLOW = 8'h0B;
  localparam logic [7:0] MEASURE_LATENCY = 8'h0C;
  localparam logic [7:0] MEASURE_STEP = 8'h0D;
  localparam logic [7:0] WAIT = 8'h0E;
  localparam logic [7:0] FINISH = 8'h0F;
  localparam logic [7:0] MEASURE_END = 8'h10;
  localparam logic [7:0] MEASURE_TURNS = 8'h11;

  localparam logic [2:0] OP_PROBE = 3'd2;
  localparam logic [2:0] OP_PROBE_END = 3'd3;
  localparam logic [2:0] OP_PROGRAM = 3'd4;

  localparam int RETURN_EVERY_CYCLE = 0;
  localparam int RETURN_RANDOM = 1;
  localparam int RETURN_SLOW = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [2:0] cmd_op = '0;
  logic [127:0] cmd_tuple = '0;
  logic cmd_credit;
  logic res_valid;
  logic [255:0] res_data;
  logic res_null;
  logic res_end;
  logic res_credit = 1'b0;
  logic cfg_valid = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic sts_idle;
  logic sts_overflow;
  logic [3:0] scan_out;

  hje_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_tuple    (cmd_tuple),
    .cmd_credit   (cmd_credit),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_null     (res_null),
    .res_end      (res_end),
    .res_credit   (res_credit),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .sts_idle     (sts_idle),
    .sts_overflow (sts_overflow),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out)
  );

  // clock
  real period_ns = 0.938;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // vectors
  logic [287:0] records [RECORD_LIMIT];
  int record_count;
  int batch_count;
  int batch_last [$];
  string test_name;

  function automatic logic [7:0] kind_of(int index);
    return records[index][287:280];
  endfunction

  // state shared by driver and monitor
  int cycle = 0;
  int result_mode = RETURN_EVERY_CYCLE;
  int hold_until = 0;
  int reset_batch = 0;
  int step_warmup = 0;
  int step_window = 0;
  bit step_armed = 1'b0;
  bit feed_done = 1'b0;
  bit timed_command = 1'b0;
  bit end_timed_command = 1'b0;
  bit finished = 1'b0;

  task automatic fail(string message);
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    $error("%s", message);
    $finish;
  endtask

  // credit counts, as the spine holds them
  int command_credits = COMMAND_SLOTS;
  int command_returns = 0;
  int result_credits = RESULT_SLOTS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_credits <= COMMAND_SLOTS;
      command_returns <= 0;
      result_credits <= RESULT_SLOTS;
    end else begin
      command_credits <= command_credits - int'(cmd_valid) + int'(cmd_credit);
      command_returns <= command_returns + int'(cmd_credit);
      result_credits <= result_credits - int'(res_valid) + int'(res_credit);
    end
  end

  // protocol invariants
  assert property (@(posedge clk) disable iff (!rst_n) res_valid |-> result_credits > 0)
    else fail("res_valid without a result credit");

  assert property (@(posedge clk) disable iff (!rst_n) res_valid && res_end |-> res_data == '0 && !res_null)
    else fail("end tag with res_data or res_null set");

  assert property (@(posedge clk) disable iff (!rst_n) command_credits <= COMMAND_SLOTS)
    else fail("more command credits returned than commands sent");

  assert property (@(posedge clk) disable iff (!rst_n) cmd_valid |-> command_credits > 0)
    else fail("bench sent a command without a credit");

  // result monitor
  int unsigned expected [bit [256:0]];
  int batch_index = 0;
  int fifo_used = 0;
  int overflow_count = 0;
  int cycles_since_reset = 0;
  int last_activity = 0;
  bit in_reset = 1'b1;
  bit latency_waiting = 1'b0;
  int timed_cycle = 0;
  int latency_max = -1;
  int step_start = 0;
  bit step_counting = 1'b0;
  int step_results = 0;
  int step_pct = -1;
  bit end_waiting = 1'b0;
  int end_start = 0;
  int end_bound = 0;
  int end_least_margin = -1;
  bit turns_armed = 1'b0;
  int turn_bound = 0;
  int first_step_bound = 0;
  int turn_results = 0;
  int turn_last [bit [127:0]];
  int turn_taken [bit [127:0]];
  bit [127:0] turn_command [int];
  bit [127:0] turn_probe;
  int turn_gap;
  int turn_max = -1;
  int first_step_max = -1;
  int sent_history [IDLE_LAG + 1];
  int batch_history [IDLE_LAG + 1];
  int idle_deadline [$];
  int idle_returns [$];
  int idle_batches [$];
  bit idle_before = 1'b0;
  int idle_rose = 0;
  int last_command = -1;

  function automatic void load_batch();
    expected.delete();
    if (batch_index < batch_count)
      for (int index = batch_last[batch_index] - 1; index >= 0 && kind_of(index) == EXPECT; index--)
        expected[{records[index][256], records[index][255:0]}]++;
  endfunction

  task automatic check_result(logic null_row, logic [255:0] data);
    bit [256:0] key = {null_row, data};
    if (batch_index >= batch_count)
      fail($sformatf("result after the last batch: null %0b build %h probe %h", null_row, data[127:0],
                     data[255:128]));
    if (!expected.exists(key))
      fail($sformatf("unexpected result in batch %0d: null %0b build %h probe %h", batch_index, null_row,
                     data[127:0], data[255:128]));
    expected[key]--;
    if (expected[key] == 0)
      expected.delete(key);
  endtask

  task automatic check_end();
    int shown = 0;
    if (batch_index >= batch_count)
      fail("end tag after the last batch");
    if (expected.num() != 0) begin
      foreach (expected[key]) begin
        if (shown < 4)
          $display("missing x%0d: null %0b build %h probe %h", expected[key], key[256], key[127:0],
                   key[255:128]);
        shown++;
      end
      fail($sformatf("end tag of batch %0d with %0d distinct results missing", batch_index, expected.num()));
    end
    batch_index++;
    load_batch();
  endtask

  function automatic bit release_allowed();
    if (cycle + 1 < hold_until)
      return 1'b0;
    case (result_mode)
      RETURN_RANDOM: begin
        if ($urandom_range(199) == 0)
          hold_until = cycle + 20 + $urandom_range(280);
        return $urandom_range(1) == 1;
      end
      RETURN_SLOW: return cycle % 4 == 0;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin : monitor
    if (!rst_n) begin
      if (!in_reset) begin
        $display("reset at cycle %0d: batch %0d open, %0d distinct results outstanding, %0d results held", cycle,
                 batch_index, expected.num(), fifo_used);
        batch_index = reset_batch;
        load_batch();
      end
      in_reset = 1'b1;
      fifo_used = 0;
      overflow_count = 0;
      cycles_since_reset = 0;
      latency_waiting = 1'b0;
      step_counting = 1'b0;
      end_waiting = 1'b0;
      turns_armed = 1'b0;
      turn_last.delete();
      turn_taken.delete();
      turn_command.delete();
      last_activity = cycle;
      sent_history = '{default: 0};
      batch_history = '{default: reset_batch};
      idle_deadline.delete();
      idle_returns.delete();
      idle_batches.delete();
      idle_before = 1'b0;
      res_credit <= 1'b0;
    end else begin
      in_reset = 1'b0;
      cycles_since_reset++;

      // directory clear after reset
      if (cycles_since_reset > 2 && cycles_since_reset <= 16 && sts_idle)
        fail("sts_idle high during the directory clear after reset");

      if (res_valid) begin
        if (res_end)
          check_end();
        else
          check_result(res_null, res_data);
      end
      if (sts_overflow)
        overflow_count++;

      // idle only when every older command and batch end has retired
      for (int age = IDLE_LAG; age > 0; age--) begin
        sent_history[age] = sent_history[age - 1];
        batch_history[age] = batch_history[age - 1];
      end
      sent_history[0] = commands_sent;
      batch_history[0] = batches_sent;
      if (sts_idle && cycles_since_reset > 16) begin
        idle_deadline.push_back(cycle + IDLE_LAG);
        idle_returns.push_back(sent_history[IDLE_LAG]);
        idle_batches.push_back(batch_history[IDLE_LAG]);
      end
      while (idle_deadline.size() != 0 && idle_deadline[0] <= cycle) begin
        if (command_returns < idle_returns[0] || batch_index < idle_batches[0])
          fail($sformatf("sts_idle high at cycle %0d with an older command or end tag still to come",
                         idle_deadline[0] - IDLE_LAG));
        void'(idle_deadline.pop_front());
        void'(idle_returns.pop_front());
        void'(idle_batches.pop_front());
      end

      // Once idle, only a command can give the slice work again. A command sent in the
      // cycle before sts_idle rose reaches the queue after the state that sts_idle shows.
      if (cmd_valid)
        last_command = cycle;
      if (sts_idle && !idle_before)
        idle_rose = cycle;
      if (!sts_idle && idle_before && last_command < idle_rose - 1)
        fail($sformatf("sts_idle fell with no command sent since it rose at cycle %0d", idle_rose));
      idle_before = sts_idle;

      // probe latency
      if (cmd_valid && timed_command) begin
        timed_cycle = cycle;
        latency_waiting = 1'b1;
      end
      if (latency_waiting && res_valid && !res_end) begin
        $display("probe latency %0d cycles", cycle - timed_cycle);
        if (cycle - timed_cycle > latency_max)
          latency_max = cycle - timed_cycle;
        latency_waiting = 1'b0;
      end

      // end tag of a lone probe
      if (cmd_valid && end_timed_command) begin
        end_start = cycle;
        end_waiting = 1'b1;
      end
      if (end_waiting && res_valid && res_end) begin
        $display("lone probe end tag %0d cycles, at most %0d allowed", cycle - end_start, end_bound);
        if (cycle - end_start > end_bound)
          fail($sformatf("end tag %0d cycles after a lone probe, at most %0d allowed", cycle - end_start,
                         end_bound));
        if (end_bound - (cycle - end_start) < end_least_margin || end_least_margin < 0)
          end_least_margin = end_bound - (cycle - end_start);
        end_waiting = 1'b0;
      end

      // round robin between walking probes
      if (turns_armed && cmd_credit && turn_command.exists(command_returns)) begin
        turn_taken[turn_command[command_returns]] = turn_results;
        turn_command.delete(command_returns);
      end
      if (turns_armed && res_valid && !res_end) begin
        turn_probe = res_data[255:128];
        if (turn_last.exists(turn_probe)) begin
          turn_gap = turn_results - turn_last[turn_probe] - 1;
          if (turn_gap > turn_bound)
            fail($sformatf("probe %h took no step in %0d result cycles, at most %0d allowed", turn_probe, turn_gap,
                           turn_bound));
          if (turn_gap > turn_max)
            turn_max = turn_gap;
        end else if (turn_taken.exists(turn_probe)) begin
          turn_gap = turn_results - turn_taken[turn_probe];
          if (turn_gap > first_step_bound)
            fail($sformatf("probe %h gave its first result after %0d results of others, at most %0d allowed",
                           turn_probe, turn_gap, first_step_bound));
          if (turn_gap > first_step_max)
            first_step_max = turn_gap;
        end
        turn_last[turn_probe] = turn_results;
        turn_results++;
      end
      if (turns_armed && res_valid && res_end) begin
        turns_armed = 1'b0;
        turn_last.delete();
        turn_taken.delete();
        turn_command.delete();
      end

      // chain step rate
      if (step_armed && !step_counting && res_valid && !res_end) begin
        step_armed = 1'b0;
        step_counting = 1'b1;
        step_start = cycle + step_warmup;
        step_results = 0;
      end
      if (step_counting && cycle >= step_start) begin
        step_results += int'(res_valid && !res_end);
        if (cycle == step_start + step_window - 1) begin
          if (feed_done)
            fail("the probe feed ended inside the chain step window");
          step_pct = step_results * 100 / step_window;
          step_counting = 1'b0;
        end
      end

      // spine result buffer
      fifo_used += int'(res_valid) - int'(res_credit);
      if (fifo_used > 0 && release_allowed())
        res_credit <= 1'b1;
      else
        res_credit <= 1'b0;

      // watchdog
      if (res_valid || cmd_valid || cfg_valid)
        last_activity = cycle;
      if (!finished && cycle - last_activity > WATCHDOG_CYCLES)
        fail($sformatf("watchdog: no command or result for %0d cycles", WATCHDOG_CYCLES));
      if (cycle > CYCLE_LIMIT)
        fail("watchdog: cycle limit");
    end
    cycle++;
  end

  // driver
  int commands_sent = 0;
  int batches_sent = 0;
  int last_program = -1;
  int gap_percent = 0;
  int overflow_checked = 0;
  bit idle_needed = 1'b0;
  bit timed_pending = 1'b0;
  bit end_pending = 1'b0;
  bit end_armed = 1'b0;

  task automatic step();
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_op = 3'($urandom);
    cmd_tuple = {$urandom, $urandom, $urandom, $urandom};
    cfg_valid = 1'b0;
    cfg_addr = 4'($urandom);
    cfg_data = $urandom;
    timed_command = 1'b0;
    end_timed_command = 1'b0;
  endtask

  task automatic wait_idle();
    int waited = 0;
    repeat (4) step();
    while (!(sts_idle && command_credits == COMMAND_SLOTS && batch_index >= batches_sent)) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("no idle: sts_idle %0b, %0d of %0d command credits, %0d of %0d end tags", sts_idle,
                       command_credits, COMMAND_SLOTS, batch_index, batches_sent));
    end
    idle_needed = 1'b0;
  endtask

  task automatic send_command(logic [2:0] op, logic [127:0] tuple_value);
    if (idle_needed)
      wait_idle();
    while (!timed_pending && !end_armed && $urandom_range(99) < gap_percent)
      step();
    while (command_credits == 0)
      step();
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_tuple = tuple_value;
    timed_command = timed_pending;
    timed_pending = 1'b0;
    end_timed_command = end_pending;
    end_pending = 1'b0;
    if (op == OP_PROBE_END)
      end_armed = 1'b0;
    if (op == OP_PROBE && turns_armed) begin
      if (turn_taken.exists(tuple_value) || turn_last.exists(tuple_value))
        fail("probes under the round robin check must differ");
      foreach (turn_command[index])
        if (turn_command[index] == tuple_value)
          fail("probes under the round robin check must differ");
      turn_command[commands_sent] = tuple_value;
    end
    if (op == OP_PROGRAM)
      last_program = commands_sent;
    if (op == OP_PROBE_END && (step_armed || step_counting))
      feed_done = 1'b1;
    commands_sent++;
    step();
  endtask

  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) step();
    rst_n = 1'b1;
    commands_sent = 0;
    last_program = -1;
    overflow_checked = 0;
    idle_needed = 1'b1;
  endtask

  task automatic finish_run();
    int waited = 0;
    wait_idle();
    while (fifo_used != 0) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT)
        fail("result credits not returned");
    end
    repeat (16) begin
      step();
      if (!sts_idle || command_credits != COMMAND_SLOTS || result_credits != RESULT_SLOTS)
        fail("slice left idle, or credits moved, after the last batch");
    end
    finished = 1'b1;
    if (latency_max >= 0)
      $display("FIGURE probe_latency_cycles %0d", latency_max);
    if (step_pct >= 0)
      $display("FIGURE chain_step_pct %0d", step_pct);
    if (end_least_margin >= 0)
      $display("lone probe end tags at least %0d cycles inside their bound", end_least_margin);
    if (turn_max >= 0)
      $display("at most %0d results of other probes between two steps of one probe", turn_max);
    if (first_step_max >= 0)
      $display("at most %0d results of other probes before the first result of a probe", first_step_max);
    $display("%0d batches, %0d commands after the last reset, %0d cycles", batch_count, commands_sent, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : driver
    int file;
    logic [287:0] item;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    file = $fopen({"tests/cases/slice_", test_name, ".hex"}, "r");
    if (file == 0)
      fail({"no vectors for test ", test_name});
    $fclose(file);
    $readmemh({"tests/cases/slice_", test_name, ".hex"}, records);

    // index the expected batches
    record_count = 0;
    for (int index = 0; index < RECORD_LIMIT && record_count == 0; index++) begin
      if (kind_of(index) == FINISH)
        record_count = index + 1;
      else if (kind_of(index) == EXPECT_END)
        batch_last.push_back(index);
      else if (kind_of(index) == 8'h00 || kind_of(index) > MEASURE_TURNS)
        fail($sformatf("unreadable record %0d", index));
    end
    if (record_count == 0)
      fail("vectors end without a finish record");
    batch_count = batch_last.size();
    batch_index = 0;
    load_batch();

    apply_reset(8);
    for (int index = 0; index < record_count; index++) begin
      item = records[index];
      case (item[287:280])
        COMMAND: send_command(item[258:256], item[127:0]);
        CONFIG: begin
          cfg_valid = 1'b1;
          cfg_addr = item[259:256];
          cfg_data = item[31:0];
          step();
        end
        WAIT_IDLE: wait_idle();
        SYNC_PROGRAM: begin
          while (command_returns <= last_program)
            step();
          repeat (2) step();
        end
        EXPECT_END: batches_sent++;
        RESET: begin
          reset_batch = batches_sent;
          apply_reset(int'(item[279:256]));
        end
        RESULT_HOLD: hold_until = cycle + int'(item[279:256]);
        RESULT_MODE: result_mode = int'(item[279:256]);
        COMMAND_GAP: gap_percent = int'(item[279:256]);
        CHECK_OVERFLOW: begin
          repeat (4) step();
          if (overflow_count - overflow_checked != int'(item[279:256]))
            fail($sformatf("%0d sts_overflow pulses, %0d rows dropped", overflow_count - overflow_checked,
                           item[279:256]));
          overflow_checked = overflow_count;
        end
        MEASURE_LATENCY: timed_pending = 1'b1;
        MEASURE_STEP: begin
          step_warmup = int'(item[31:0]);
          step_window = int'(item[63:32]);
          feed_done = 1'b0;
          step_armed = 1'b1;
        end
        WAIT: repeat (int'(item[279:256])) step();
        MEASURE_END: begin
          end_bound = int'(item[279:256]);
          end_pending = 1'b1;
          end_armed = 1'b1;
        end
        MEASURE_TURNS: begin
          turn_bound = int'(item[279:256]);
          first_step_bound = int'(item[31:0]);
          turn_results = 0;
          turn_last.delete();
          turn_taken.delete();
          turn_command.delete();
          turns_armed = 1'b1;
        end
        FINISH: finish_run();
        default: ;
      endcase
    end
  end

endmodule
