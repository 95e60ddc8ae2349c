--- a/tb/hje_slice_tb.sv
+++ b/tb/hje_slice_tb.sv
@@ -29,6 +29,7 @@
   localparam logic [7:0] FINISH = 8'h0F;
   localparam logic [7:0] MEASURE_END = 8'h10;
   localparam logic [7:0] MEASURE_TURNS = 8'h11;
+  localparam logic [7:0] MEASURE_WALK = 8'h12;
 
   localparam logic [2:0] OP_PROBE = 3'd2;
   localparam logic [2:0] OP_PROBE_END = 3'd3;
@@ -108,6 +109,7 @@
   bit feed_done = 1'b0;
   bit timed_command = 1'b0;
   bit end_timed_command = 1'b0;
+  bit walk_timed_command = 1'b0;
   bit finished = 1'b0;
 
   task automatic fail(string message);
@@ -165,6 +167,13 @@
   int end_start = 0;
   int end_bound = 0;
   int end_least_margin = -1;
+  bit walk_waiting = 1'b0;
+  int walk_first = 0;
+  int walk_last = 0;
+  int walk_results = 0;
+  int walk_expected = 0;
+  int walk_rows = 0;
+  int walks_checked = 0;
   bit turns_armed = 1'b0;
   int turn_bound = 0;
   int first_step_bound = 0;
@@ -251,6 +260,7 @@
       latency_waiting = 1'b0;
       step_counting = 1'b0;
       end_waiting = 1'b0;
+      walk_waiting = 1'b0;
       turns_armed = 1'b0;
       turn_last.delete();
       turn_taken.delete();
@@ -338,6 +348,29 @@
         end_waiting = 1'b0;
       end
 
+      // result spacing of a lone probe
+      if (cmd_valid && walk_timed_command) begin
+        walk_waiting = 1'b1;
+        walk_results = 0;
+      end
+      if (walk_waiting && res_valid && !res_end) begin
+        if (walk_results == 0)
+          walk_first = cycle;
+        walk_last = cycle;
+        walk_results++;
+      end
+      if (walk_waiting && res_valid && res_end) begin
+        $display("lone probe on a chain of %0d rows: %0d results, first to last %0d cycles, %0d expected", walk_rows,
+                 walk_results, walk_last - walk_first, walk_expected);
+        if (walk_results < 2)
+          fail($sformatf("%0d results from a lone probe whose walk is timed, at least 2 needed", walk_results));
+        if (walk_last - walk_first != walk_expected)
+          fail($sformatf("lone probe results %0d cycles from first to last, %0d expected", walk_last - walk_first,
+                         walk_expected));
+        walks_checked++;
+        walk_waiting = 1'b0;
+      end
+
       // round robin between walking probes
       if (turns_armed && cmd_credit && turn_command.exists(command_returns)) begin
         turn_taken[turn_command[command_returns]] = turn_results;
@@ -415,6 +448,7 @@
   bit timed_pending = 1'b0;
   bit end_pending = 1'b0;
   bit end_armed = 1'b0;
+  bit walk_pending = 1'b0;
 
   task automatic step();
     @(negedge clk);
@@ -426,6 +460,7 @@
     cfg_data = $urandom;
     timed_command = 1'b0;
     end_timed_command = 1'b0;
+    walk_timed_command = 1'b0;
   endtask
 
   task automatic wait_idle();
@@ -444,7 +479,7 @@
   task automatic send_command(logic [2:0] op, logic [127:0] tuple_value);
     if (idle_needed)
       wait_idle();
-    while (!timed_pending && !end_armed && $urandom_range(99) < gap_percent)
+    while (!timed_pending && !end_armed && !walk_pending && $urandom_range(99) < gap_percent)
       step();
     while (command_credits == 0)
       step();
@@ -455,6 +490,8 @@
     timed_pending = 1'b0;
     end_timed_command = end_pending;
     end_pending = 1'b0;
+    walk_timed_command = walk_pending;
+    walk_pending = 1'b0;
     if (op == OP_PROBE_END)
       end_armed = 1'b0;
     if (op == OP_PROBE && turns_armed) begin
@@ -506,6 +543,8 @@
       $display("lone probe end tags at least %0d cycles inside their bound", end_least_margin);
     if (turn_max >= 0)
       $display("at most %0d results of other probes between two steps of one probe", turn_max);
+    if (walks_checked > 0)
+      $display("%0d lone probe walks timed", walks_checked);
     if (first_step_max >= 0)
       $display("at most %0d results of other probes before the first result of a probe", first_step_max);
     $display("%0d batches, %0d commands after the last reset, %0d cycles", batch_count, commands_sent, cycle);
@@ -531,7 +570,7 @@
         record_count = index + 1;
       else if (kind_of(index) == EXPECT_END)
         batch_last.push_back(index);
-      else if (kind_of(index) == 8'h00 || kind_of(index) > MEASURE_TURNS)
+      else if (kind_of(index) == 8'h00 || kind_of(index) > MEASURE_WALK)
         fail($sformatf("unreadable record %0d", index));
     end
     if (record_count == 0)
@@ -585,6 +624,11 @@
           end_pending = 1'b1;
           end_armed = 1'b1;
         end
+        MEASURE_WALK: begin
+          walk_expected = int'(item[279:256]);
+          walk_rows = int'(item[31:0]);
+          walk_pending = 1'b1;
+        end
         MEASURE_TURNS: begin
           turn_bound = int'(item[279:256]);
           first_step_bound = int'(item[31:0]);
--- a/tb/hje_top_tb.sv
+++ b/tb/hje_top_tb.sv
@@ -184,6 +184,8 @@
   longint       batch_open_by [$];
   longint       batch_end [$];
   bit           batch_aborted [$];
+  longint       batch_first_result [$];
+  longint       batch_last_result [$];
 
   int           stream_queue [2][$];
   bit           driver_busy [2];
@@ -241,6 +243,19 @@
     return key;
   endfunction
 
+  // CRC-32 of IEEE 802.3 over the key's bytes, key[7:0] first, folded to ten bits
+  function automatic logic [9:0] hashed_bucket(logic [31:0] key);
+    logic [31:0] crc = 32'hffff_ffff;
+    for (int i = 0; i < 32; i++)
+      crc = (crc >> 1) ^ ((crc[0] ^ key[i]) ? 32'hedb8_8320 : 32'h0);
+    crc = ~crc;
+    return crc[9:0] ^ crc[19:10] ^ crc[29:20] ^ {8'b0, crc[31:30]};
+  endfunction
+
+  function automatic logic [9:0] bucket_of(logic [31:0] key, bit hashed);
+    return hashed ? hashed_bucket(key) : key[9:0];
+  endfunction
+
   function automatic logic [31:0] key_in(int slice);
     return key_for(slice, $urandom_range(0, TABLE_ROWS - 1));
   endfunction
@@ -507,6 +522,8 @@
     batch_open_by.push_back(-1);
     batch_end.push_back(-1);
     batch_aborted.push_back(1'b0);
+    batch_first_result.push_back(-1);
+    batch_last_result.push_back(-1);
     batch_reference.push_back(1'b0);
     foreach (staged[i]) begin
       stream_queue[stream].push_back(tuple_store.size());
@@ -664,6 +681,9 @@
     end
     else begin
       sent_results++;
+      if (batch_first_result[id] < 0)
+        batch_first_result[id] = cycle;
+      batch_last_result[id] = cycle;
       if (result_keep != 32'hffff_ffff)
         fail($sformatf("result with tkeep %h", result_keep));
       if (result_user && result_data[127:0] != 128'h0)
@@ -1550,6 +1570,92 @@
     stage_probes(30, 80, -1);
     submit_probe(id);
     check_rest();
+
+    hash_walks();
+    check_rest();
+  endtask
+
+  // A lone probe whose key holds the oldest and newest row of its chain gives its
+  // two results 2 cycles apart for each row walked between them.
+  task automatic time_lone_walk(input logic [31:0] key, input program_t built);
+    int     id;
+    int     chain = 0;
+    bit     hashed = built.control[8];
+    int     slice = fold(key);
+    int     operand_a = built.slot[7][10:8];
+    longint apart;
+    foreach (rows[i])
+      if (fold(rows[i][31:0]) == fold(key) && bucket_of(rows[i][31:0], hashed) == bucket_of(key, hashed))
+        chain++;
+    wait_quiet(20000);
+    staged.push_back(tuple_of(key, 0, 0, 0));
+    submit_probe(id);
+    wait_batch_end(id, 4000);
+    apart = batch_last_result[id] - batch_first_result[id];
+    $display("slice %0d: lone probe on a chain of %0d rows (bucket_hash %0d, slot 7 operand A %0d): results %0d cycles apart, %0d expected",
+             slice, chain, hashed, operand_a, apart, 2 * (chain - 1));
+    if (apart != 2 * (chain - 1))
+      fail($sformatf("slice %0d: lone probe results %0d cycles apart on a chain of %0d rows with bucket_hash %0d, table built with slot 7 off and operand A %0d",
+                     slice, apart, chain, hashed, operand_a));
+  endtask
+
+  // bucket_hash reaches every slice and holds for a table: keys of each slice that
+  // share a CRC bucket, and others that share their low ten bits
+  task automatic hash_walks();
+    program_t     programs [2];
+    logic [31:0]  probe_keys [4];
+    logic [31:0]  key;
+    int           count;
+    int           id;
+
+    // Every slot is off in both programs, with an even operand A under bucket_hash 1
+    // and an odd one under bucket_hash 0. Bit 8 of each slot word then differs from
+    // the control bit, so a slice that takes bucket_hash from any word but the
+    // control word walks the other chain.
+    programs[0] = plain_program(0);
+    programs[0].control[8] = 1'b1;
+    programs[1] = plain_program(0);
+    for (int slot = 0; slot < 8; slot++) begin
+      programs[0].slot[slot] = slot_word(0, $urandom_range(0, 7), 2 * $urandom_range(0, 3), $urandom_range(0, 7));
+      programs[1].slot[slot] = slot_word(0, $urandom_range(0, 7), 2 * $urandom_range(0, 3) + 1, $urandom_range(0, 7));
+    end
+    ready_mode = 0;
+
+    // chains of every slice
+    rows.delete();
+    for (int slice = 0; slice < 4; slice++) begin
+      probe_keys[slice] = key_in(slice);
+      rows.push_back(tuple_of(probe_keys[slice], 1, 0, 0));
+      count = 0;
+      while (count < 12) begin
+        key = $urandom;
+        key[31:30] = key[31:30] ^ fold(key) ^ 2'(slice);
+        if (hashed_bucket(key) == hashed_bucket(probe_keys[slice]) && key[9:0] != probe_keys[slice][9:0]) begin
+          rows.push_back(small_tuple(key));
+          count++;
+        end
+      end
+      for (int i = 0; i < 200; i++)
+        rows.push_back(small_tuple(key_for(slice, probe_keys[slice][9:0])));
+      rows.push_back(tuple_of(probe_keys[slice], 2, 0, 0));
+    end
+
+    for (int round = 0; round < 2; round++) begin
+      $display("hash walks: table built with bucket_hash %0d, slot 7 off with operand A %0d; probes with bucket_hash %0d, slot 7 off with operand A %0d",
+               programs[round].control[8], programs[round].slot[7][10:8],
+               programs[1 - round].control[8], programs[1 - round].slot[7][10:8]);
+      wait_quiet(20000);
+      load_program(programs[round], 1'b1);
+      wait_cycles(15);
+      foreach (rows[i])
+        staged.push_back(rows[i]);
+      submit_build(id);
+      wait_quiet(20000);
+      load_program(programs[1 - round], 1'b1);
+      wait_cycles(15);
+      for (int slice = 0; slice < 4; slice++)
+        time_lone_walk(probe_keys[slice], programs[round]);
+    end
   endtask
 
   // Commits against open batches and queued probes
