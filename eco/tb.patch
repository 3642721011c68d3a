--- a/tb/avu_tb.sv
+++ b/tb/avu_tb.sv
@@ -14,7 +14,9 @@
   localparam logic [11:0] ADDR_TILES = 12'h018;
   localparam logic [11:0] ADDR_GROUPS_DONE = 12'h01C;
   localparam logic [11:0] ADDR_ID = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4156_5501;
+  localparam logic [11:0] ADDR_SKIPPED = 12'h024;
+  localparam logic [31:0] ID_BASE = 32'h4156_5501;
+  localparam logic [31:0] ID_ECO = 32'h4156_5502;
 
   localparam int BEATS_PER_GROUP = ROWS * COLUMNS / 2;
   localparam int TILE_CYCLES = TILE_KEYS * 2 / MAC_ROWS;
@@ -23,6 +25,25 @@
   localparam int GROUP_CHANGE_STALL_BOUND = 64;
   localparam int APB_WAIT_LIMIT = 400;
   localparam int ERROR_LIMIT = 20;
+  localparam real WATCHDOG_NS = 400_000.0;
+  localparam int PAIR_TILES = PAIRS * TILES;
+  localparam int NO_LIMIT = 1 << 30;
+
+  // a tile is read at least ten cycles after the write of its last row, which follows the row's transfer by
+  // one cycle and reaches the value store three cycles after the operand leaves u_sched. the pair's flush
+  // beat ends that tile and its rows are drained DRAIN_DELAY cycles later, so no result beat of the pair
+  // leaves within this many cycles of the transfer
+  localparam int ROW_TO_RESULT_MIN = 1 + 10 - 3 + (TILE_KEYS - 1) * 2 / MAC_ROWS + DRAIN_DELAY;
+
+  // first operand beat of a tile from the write of its last row: at least 7 (first read ten cycles after
+  // the write) and at most 9 (six cycles from the cycle after the search compare, which succeeds two cycles
+  // after the write). at the ports this is the first val_ready low after the row's transfer, 9 to 11 cycles
+  // later
+  localparam int ISSUE_SEEN_MIN = 9;
+  localparam int ISSUE_SEEN_MAX = 11;
+
+  // start-up with value rows in every cycle, measured on the base revision, which the ECO revision must keep
+  localparam int FULL_RATE_STARTUP = (MAC_ROWS == 2) ? 2137 : 3160;
 
   class random_stream;
     longint unsigned state;
@@ -123,8 +144,9 @@
   bit           monitors_on = 1'b0;
   longint       cycle = 0;
   real          clk_half_ns = 0.5;
-  real          watchdog_ns = 400_000.0;
+  real          watchdog_ns = WATCHDOG_NS;
   int unsigned  seed = 1;
+  int           revision = 2;
 
   random_stream kvf_random;
   random_stream prob_random;
@@ -140,8 +162,16 @@
   int           result_count = 0;
   longint       group_done_cycle [$];
   longint       prob_cycle [int];
+  longint       value_cycle [int];
   longint       result_cycle [int];
 
+  // value rows up to value_limit, row i from cycle value_origin + value_spacing x i when spaced, and
+  // probability beats up to prob_limit
+  int           value_spacing = 0;
+  int           value_limit = KEYS;
+  longint       value_origin = -1;
+  int           prob_limit = NO_LIMIT;
+
   int           prob_idle_pct = 0;
   int           value_idle_pct = 0;
   int           res_short_pct = 0;
@@ -155,6 +185,10 @@
 
   bit stop_now = 1'b0;
 
+  function automatic logic [31:0] id_value();
+    return (revision == 1) ? ID_BASE : ID_ECO;
+  endfunction
+
   function automatic void fail(string text);
     errors++;
     $display("ERROR at %0t (cycle %0d): %s", $realtime, cycle, text);
@@ -313,7 +347,7 @@
     if (job_armed && job != null && prob_sent < job.probability_beats()) begin
       if (prob_valid && prob_real && !taken) begin
         prob_valid <= 1'b1;
-      end else if (prob_random.chance(prob_idle_pct)) begin
+      end else if (prob_sent >= prob_limit || prob_random.chance(prob_idle_pct)) begin
         prob_valid <= 1'b0;
         prob_real <= 1'b0;
       end else begin
@@ -331,20 +365,34 @@
   end
 
   // value sender
+  function automatic bit value_due();
+    if (value_sent >= value_limit) begin
+      return 1'b0;
+    end
+    if (value_spacing == 0 || value_sent == 0) begin
+      return 1'b1;
+    end
+    return value_origin >= 0 && cycle + 1 >= value_origin + longint'(value_spacing) * value_sent;
+  endfunction
+
   always @(posedge clk) begin
     bit taken;
     taken = val_valid === 1'b1 && val_ready === 1'b1;
+    if (job_armed && job != null && value_origin < 0 && prob_ready === 1'b1) begin
+      value_origin = cycle;
+    end
     if (taken) begin
       if (!value_real || !job_armed || job == null) begin
         fail("a value row was accepted outside a job");
       end else begin
+        value_cycle[value_sent] = cycle;
         value_sent++;
       end
     end
     if (job_armed && job != null && value_sent < KEYS) begin
       if (val_valid && value_real && !taken) begin
         val_valid <= 1'b1;
-      end else if (value_random.chance(value_idle_pct)) begin
+      end else if (!value_due() || value_random.chance(value_idle_pct)) begin
         val_valid <= 1'b0;
         value_real <= 1'b0;
       end else begin
@@ -363,6 +411,38 @@
     end
   end
 
+  // val_ready low while rows are still expected, which in the ECO revision means a row held in the top
+  longint value_low_run = 0;
+  longint value_low_longest = 0;
+  longint value_low_cycles = 0;
+  longint value_low_last = -1;
+
+  always @(posedge clk) begin
+    if (job_armed && job != null && value_sent > 0 && value_sent < KEYS && rst_n === 1'b1 && val_ready === 1'b0) begin
+      value_low_run++;
+      value_low_cycles++;
+      value_low_last = cycle;
+      if (value_low_run > value_low_longest) begin
+        value_low_longest = value_low_run;
+      end
+    end else begin
+      value_low_run = 0;
+    end
+  end
+
+  function automatic void clear_job_state();
+    prob_sent = 0;
+    value_sent = 0;
+    result_count = 0;
+    group_done_cycle.delete();
+    value_cycle.delete();
+    value_origin = -1;
+    value_low_run = 0;
+    value_low_longest = 0;
+    value_low_cycles = 0;
+    value_low_last = -1;
+  endfunction
+
   // results back-pressure
   always @(posedge clk) begin
     if (res_hold_left > 0) begin
@@ -426,6 +506,9 @@
                      group, row, 2 * pair, 2 * pair + 1, data, job.result[result_count],
                      job.accumulator[base], job.accumulator[base + 1], job.get_scale(group, row)));
     end
+    if (result_count % (COLUMNS / 2) == 0) begin
+      check_row_after_values(result_count / (COLUMNS / 2));
+    end
     result_cycle[result_count] = cycle;
     result_count++;
     if (result_count % BEATS_PER_GROUP == 0) begin
@@ -433,6 +516,41 @@
     end
   endfunction
 
+  // first beat of a row against the transfer of the last value row that its pair reads
+  function automatic void check_row_after_values(int row_index);
+    int          group;
+    int          row;
+    int          key;
+    logic [63:0] walked;
+    group = row_index / ROWS;
+    row = row_index % ROWS;
+    walked = '0;
+    for (int p = 0; p < PAIRS; p++) begin
+      int a;
+      int b;
+      a = job.pair_row_a[group * PAIRS + p];
+      b = job.pair_row_b[group * PAIRS + p];
+      if (a == row || b == row) begin
+        walked = job.mask[group * ROWS + a] | job.mask[group * ROWS + b];
+      end
+    end
+    if (walked == '0) begin
+      return;
+    end
+    key = 0;
+    for (int t = 0; t < TILES; t++) begin
+      if (walked[t]) begin
+        key = TILE_KEYS * t + TILE_KEYS - 1;
+      end
+    end
+    if (value_sent <= key || !value_cycle.exists(key)) begin
+      fail($sformatf("result group %0d row %0d left before value row %0d was taken", group, row, key));
+    end else if (cycle - value_cycle[key] <= ROW_TO_RESULT_MIN) begin
+      fail($sformatf("result group %0d row %0d left %0d cycles after value row %0d, more than %0d expected",
+                     group, row, cycle - value_cycle[key], key, ROW_TO_RESULT_MIN));
+    end
+  endfunction
+
   // stimulus
   class stimulus;
     random_stream random;
@@ -771,6 +889,32 @@
     apb_call(APB_COUNTER, 1'b0, address, '0, 1'b0);
   endtask
 
+  // in the base revision 0x024 is unmapped
+  task automatic expect_skipped(int expected);
+    if (revision == 1) begin
+      apb_read(ADDR_SKIPPED, 1'b1);
+      return;
+    end
+    read_counter(ADDR_SKIPPED);
+    if (apb_rdata !== 32'(expected)) begin
+      fail($sformatf("SKIPPED reads %0d, expected %0d", apb_rdata, expected));
+    end
+  endtask
+
+  // a read between two GROUPS_DONE reads returns 0 before the first group end, else the count of a group
+  // that ended between the group before the first read and the second read
+  function automatic bit skipped_between(avu_job made, int done_before, int done_after, int value);
+    if (done_before == 0 && value == 0) begin
+      return 1'b1;
+    end
+    for (int g = (done_before > 0) ? done_before - 1 : 0; g < done_after && g < made.groups; g++) begin
+      if (made.group_skipped(g) == value) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   task automatic wait_cycles(int count);
     repeat (count) @(posedge clk);
   endtask
@@ -855,10 +999,7 @@
       if (control_kind == JOB_START || control_kind == JOB_START_AFTER_RESET || control_kind == JOB_RUN) begin
         longint released;
         control_job.evaluate();
-        prob_sent = 0;
-        value_sent = 0;
-        result_count = 0;
-        group_done_cycle.delete();
+        clear_job_state();
         job = control_job;
         released = cycle;
         for (int attempt = 0; attempt < 20; attempt++) begin
@@ -878,12 +1019,12 @@
       if (control_kind == JOB_FINISH || control_kind == JOB_RUN) begin
         longint started;
         started = cycle;
-        while (job != null && result_count < job.result_beats() && cycle - started <= control_limit) begin
+        while (job != null && (result_count < job.result_beats() || value_sent < KEYS) && cycle - started <= control_limit) begin
           @(posedge clk);
         end
         if (job == null) begin
           fail("the job was lost");
-        end else if (result_count < job.result_beats()) begin
+        end else if (result_count < job.result_beats() || value_sent < KEYS) begin
           fail($sformatf("job stalled: %0d of %0d result beats, %0d of %0d probability beats, %0d of %0d value rows",
                          result_count, job.result_beats(), prob_sent, job.probability_beats(), value_sent, KEYS));
         end else begin
@@ -907,6 +1048,7 @@
           if (apb_rdata !== 32'(job.groups)) begin
             fail($sformatf("GROUPS_DONE reads %0d, expected %0d", apb_rdata, job.groups));
           end
+          expect_skipped(job.group_skipped(job.groups - 1));
           $display("job done: %0d groups, %0d pair-tiles, %0d result beats, %0d cycles",
                    job.groups, job.tiles_total(), result_count, cycle - started);
         end
@@ -1409,9 +1551,7 @@
       probe = stim.new_job(settings);
       stim.fill_random(probe, 0, 10);
       probe.evaluate();
-      prob_sent = 0;
-      value_sent = 0;
-      result_count = 0;
+      clear_job_state();
       job = probe;
       job_armed = 1'b1;
       fork
@@ -1614,10 +1754,7 @@
       stim.fill_random(made, 0, 15);
       configure(settings);
       made.evaluate();
-      prob_sent = 0;
-      value_sent = 0;
-      result_count = 0;
-      group_done_cycle.delete();
+      clear_job_state();
       job = made;
       job_armed = 1'b1;
       @(posedge pclk);
@@ -1668,15 +1805,17 @@
     avu_config_t settings;
     logic [31:0] last_tiles;
     logic [31:0] last_groups;
+    logic [31:0] last_skipped;
     logic [11:0] unmapped [5];
 
     // reset values
     apb_expect(ADDR_CTRL, 32'h0);
     apb_expect(ADDR_STATUS, 32'h0);
     expect_settings(make_settings(0, 1'b0, 0, 0));
-    apb_expect(ADDR_ID, ID_VALUE);
+    apb_expect(ADDR_ID, id_value());
     read_counter(ADDR_TILES);
     read_counter(ADDR_GROUPS_DONE);
+    expect_skipped(0);
 
     // fields and unused bits
     apb_write(ADDR_THRESH, 32'hFFFF_FFFF, 1'b0);
@@ -1705,7 +1844,8 @@
     apb_write(ADDR_TILES, 32'hFFFF_FFFF, 1'b1);
     apb_write(ADDR_GROUPS_DONE, 32'hFFFF_FFFF, 1'b1);
     apb_write(ADDR_ID, 32'h0, 1'b1);
-    apb_expect(ADDR_ID, ID_VALUE);
+    apb_write(ADDR_SKIPPED, 32'hFFFF_FFFF, 1'b1);
+    apb_expect(ADDR_ID, id_value());
     apb_expect(ADDR_STATUS, 32'h0);
     expect_settings(settings);
 
@@ -1740,6 +1880,15 @@
         fail($sformatf("GROUPS_DONE reads %0d after %0d", apb_rdata, last_groups));
       end
       last_groups = apb_rdata;
+      if (revision == 2) begin
+        read_counter(ADDR_SKIPPED);
+        last_skipped = apb_rdata;
+        read_counter(ADDR_GROUPS_DONE);
+        if (!skipped_between(made, int'(last_groups), int'(apb_rdata), int'(last_skipped))) begin
+          fail($sformatf("SKIPPED reads %0d between %0d and %0d groups done", last_skipped, last_groups, apb_rdata));
+        end
+        last_groups = apb_rdata;
+      end
       apb_write(ADDR_QBASE, apb_random.word(), 1'b1);
     end
     finish_job(100_000);
@@ -1976,8 +2125,562 @@
     end
   endtask
 
-  // a run may name a second test with +then=, which starts from the state that the first one left
+  // every probability of the group at or above THRESH and above zero, so every row keeps every tile
+  function automatic void fill_dense(avu_job made, int group);
+    int low;
+    low = (made.settings.thresh == 0) ? 1 : int'(made.settings.thresh);
+    for (int r = 0; r < ROWS; r++) begin
+      for (int k = 0; k < KEYS; k++) begin
+        made.set_probability(group, r, k, 8'(stim.random.range(low, 255)));
+      end
+    end
+  endfunction
+
+  // TILES reaches the count and then stays there for 1,000 cycles
+  task automatic check_walk_stands(int expected, string name);
+    longint started;
+    started = cycle;
+    do begin
+      read_counter(ADDR_TILES);
+    end while (int'(apb_rdata) < expected && cycle - started < 40_000);
+    wait_cycles(1000);
+    read_counter(ADDR_TILES);
+    if (apb_rdata !== 32'(expected)) begin
+      fail($sformatf("%s: TILES reads %0d while the value rows stand, expected %0d", name, apb_rdata, expected));
+    end
+  endtask
+
+  task automatic wait_groups_done(int count);
+    longint started;
+    started = cycle;
+    do begin
+      read_counter(ADDR_GROUPS_DONE);
+    end while (int'(apb_rdata) < count && cycle - started < 60_000);
+    if (apb_rdata !== 32'(count)) begin
+      fail($sformatf("GROUPS_DONE reads %0d, expected %0d", apb_rdata, count));
+    end
+  endtask
+
+  // mean cycles per tile between the last value rows of two tiles, which is 32 once the walk has caught up
+  // with the load
+  function automatic void check_caught_up(int first, int last);
+    real rate;
+    rate = real'(value_cycle[TILE_KEYS * last + TILE_KEYS - 1] - value_cycle[TILE_KEYS * first + TILE_KEYS - 1]) / real'(last - first);
+    $display("FIGURE caught_up_cycles_per_tile_%0d_%0d %0.2f", first, last, rate);
+    if (rate < 2.0 * TILE_KEYS - 0.5 || rate > 2.0 * TILE_KEYS + 0.5) begin
+      fail($sformatf("value rows of tiles %0d to %0d at %0.2f cycles per tile, expected %0d", first, last, rate, 2 * TILE_KEYS));
+    end
+  endfunction
+
+  task automatic test_early_issue();
+    avu_job made;
+    longint startup;
+    int     spacings [2] = '{2, 4};
+
+    // start-up workload, row i offered from cycle 4i
+    made = stim.new_job(make_settings(0, 1'b0, 0, 0));
+    fill_dense(made, 0);
+    value_spacing = 4;
+    run_job(made, 100_000);
+    startup = result_cycle[0] - value_origin;
+    $display("start-up: value rows taken from cycle %0d to %0d", value_cycle[0] - value_origin, value_cycle[KEYS - 1] - value_origin);
+    $display("FIGURE startup_cycles %0d", startup);
+    $display("FIGURE mac_rows %0d", MAC_ROWS);
+
+    // with a row in every cycle all rows are written before the walk begins, so both revisions agree
+    made = stim.new_job(make_settings(0, 1'b0, 0, 0));
+    fill_dense(made, 0);
+    value_spacing = 1;
+    run_job(made, 100_000);
+    startup = result_cycle[0] - value_origin;
+    $display("FIGURE startup_full_rate_cycles %0d", startup);
+    if (value_cycle[KEYS - 1] - value_cycle[0] != KEYS - 1) begin
+      fail($sformatf("value rows offered in every cycle took %0d cycles", value_cycle[KEYS - 1] - value_cycle[0] + 1));
+    end
+    if (startup != FULL_RATE_STARTUP) begin
+      fail($sformatf("start-up with rows in every cycle %0d cycles, base revision %0d", startup, FULL_RATE_STARTUP));
+    end
+
+    // rows every second and every fourth cycle under groups of mixed density
+    foreach (spacings[i]) begin
+      made = stim.new_job(make_settings(60, i == 1, 200 * i, 2));
+      for (int g = 0; g < made.groups; g++) begin
+        stim.fill_random(made, g, stim.random.range(20, 90));
+      end
+      value_spacing = spacings[i];
+      run_job(made, 200_000);
+    end
+    value_spacing = 0;
+
+    // rows only after the first group's beats, so the walk catches up with the load and reads and writes of
+    // one macro take turns
+    made = stim.new_job(make_settings(100, 1'b0, 0, 1));
+    fill_dense(made, 0);
+    stim.fill_random(made, 1, 50);
+    configure(made.settings);
+    value_limit = 0;
+    start_job(made);
+    wait (prob_sent >= ROWS * TILES);
+    value_limit = KEYS;
+    finish_job(100_000);
+    if (revision == 2) begin
+      check_caught_up(4, 14);
+      check_caught_up(21, 30);
+    end
+
+    test_value_bursts();
+  endtask
+
+  // rows in bursts that stop in mid-tile, with the walk standing before the tile, then arriving in every
+  // cycle. pair 0 of group 0 is (0,4), whose rows share a probability macro, and keeps every tile, so the
+  // walk stands exactly at the stop's tile
+  task automatic test_value_bursts();
+    avu_job made;
+    int     stops [4] = '{200, 456, 700, 1000};
+    made = stim.new_job(make_settings(100, 1'b0, 0, 2));
+    foreach (stim.wanted[r]) stim.wanted[r] = stim.random_mask(50);
+    stim.wanted[0] = '1;
+    stim.wanted[4] = '1;
+    stim.fill_group(made, 0);
+    stim.fill_random(made, 1, 40);
+    stim.fill_random(made, 2, 70);
+    configure(made.settings);
+    value_limit = stops[0];
+    start_job(made);
+    if (made.pair_row_b[0] != 4) begin
+      fail($sformatf("bursts: pair 0 is (0,%0d), planned (0,4)", made.pair_row_b[0]));
+    end
+    foreach (stops[i]) begin
+      int     tile;
+      longint taken;
+      longint low;
+      tile = stops[i] / TILE_KEYS;
+      while (value_sent < stops[i]) begin
+        @(posedge clk);
+      end
+      check_walk_stands((revision == 2) ? tile : 0, $sformatf("bursts, stop after row %0d", stops[i]));
+      value_limit = (i + 1 < 4) ? stops[i + 1] : KEYS;
+      while (value_sent < TILE_KEYS * tile + TILE_KEYS) begin
+        @(posedge clk);
+      end
+      if (revision == 2) begin
+        taken = value_cycle[TILE_KEYS * tile + TILE_KEYS - 1];
+        low = -1;
+        for (int n = 0; n < 4 * ISSUE_SEEN_MAX && low < 0; n++) begin
+          @(posedge clk);
+          if (val_ready === 1'b0) begin
+            low = cycle;
+          end
+        end
+        $display("bursts: tile %0d, first val_ready low %0d cycles after its last value row", tile, low - taken);
+        if (low < 0 || low - taken < ISSUE_SEEN_MIN || low - taken > ISSUE_SEEN_MAX) begin
+          fail($sformatf("bursts: tile %0d issued %0d cycles after its last value row, expected %0d to %0d",
+                         tile, low - taken, ISSUE_SEEN_MIN, ISSUE_SEEN_MAX));
+        end
+      end
+    end
+    finish_job(200_000);
+  endtask
+
+  task automatic test_value_stall();
+    avu_job      made;
+    logic [63:0] mask;
+    int          beats;
+    longint      walk;
+
+    // first group: a stop in mid-tile after row 200 while group 1 is loaded and group 2 waits, so that both
+    // mask-buffer clock gates are off, then a stop before tile 30. rows 0 and 1 keep every tile
+    made = stim.new_job(make_settings(100, 1'b0, 0, 2));
+    foreach (stim.wanted[r]) stim.wanted[r] = stim.random_mask(50);
+    stim.wanted[0] = '1;
+    stim.wanted[1] = '1;
+    stim.fill_group(made, 0);
+    stim.fill_random(made, 1, 50);
+    stim.fill_random(made, 2, 50);
+    configure(made.settings);
+    value_limit = 200;
+    start_job(made);
+    wait (value_sent == 200);
+    res_hold_left = NO_LIMIT;
+    wait (prob_sent >= 2 * ROWS * TILES);
+    wait_cycles(100);
+    beats = prob_sent;
+    check_walk_stands(12, "stop after row 200");
+    if (prob_sent != beats) begin
+      fail($sformatf("probability beats went on from %0d to %0d while group 0 stood", beats, prob_sent));
+    end
+    res_hold_left = 0;
+    value_limit = 480;
+    wait (value_sent == 480);
+    res_hold_left = NO_LIMIT;
+    check_walk_stands(30, "stop before tile 30");
+    res_hold_left = 0;
+    value_limit = KEYS;
+    finish_job(200_000);
+
+    // later group: group 0 keeps none of tiles 36 to 63 and every row of group 1 has one mask, so group 1's
+    // first pair stands before tile 40 and then in tile 52, whichever pair goes first
+    made = stim.new_job(make_settings(100, 1'b0, 0, 2));
+    foreach (stim.wanted[r]) stim.wanted[r] = stim.random_mask(50) & ((64'h1 << 36) - 1);
+    stim.fill_group(made, 0);
+    mask = stim.random_mask(40);
+    mask[45] = 1'b1;
+    mask[58] = 1'b1;
+    stim.want_all(mask);
+    stim.fill_group(made, 1);
+    stim.fill_random(made, 2, 60);
+    configure(made.settings);
+    value_limit = 640;
+    start_job(made);
+    wait (value_sent == 640);
+    res_hold_left = NO_LIMIT;
+    check_walk_stands(made.group_tiles[0] + popcount64(mask & ((64'h1 << 40) - 1)), "stop before tile 40");
+    read_counter(ADDR_GROUPS_DONE);
+    if (apb_rdata !== 32'h1) begin
+      fail($sformatf("GROUPS_DONE reads %0d while group 1 stands", apb_rdata));
+    end
+    res_hold_left = 0;
+    value_limit = 840;
+    wait (value_sent == 840);
+    res_hold_left = NO_LIMIT;
+    check_walk_stands(made.group_tiles[0] + popcount64(mask & ((64'h1 << 52) - 1)), "stop in tile 52");
+    res_hold_left = 0;
+    value_limit = KEYS;
+    finish_job(200_000);
+
+    // sixteen groups that keep tiles 0 to 9 only, rows from cycle 1,050, so the walk reads macro 0 without a
+    // gap and the rows of tiles 10 to 15 wait until the job's walk ends
+    made = stim.new_job(make_settings(100, 1'b0, 0, 15));
+    stim.want_all(64'h3FF);
+    for (int g = 0; g < made.groups; g++) begin
+      stim.fill_group(made, g);
+    end
+    configure(made.settings);
+    value_limit = 0;
+    start_job(made);
+    wait (value_origin >= 0);
+    while (cycle < value_origin + 1050) begin
+      @(posedge clk);
+    end
+    value_limit = KEYS;
+    finish_job(200_000);
+    walk = longint'(made.tiles_total()) * TILE_CYCLES;
+    $display("value stall: val_ready low %0d cycles, longest %0d, in a walk of %0d cycles", value_low_cycles, value_low_longest, walk);
+    $display("FIGURE value_hold_cycles %0d", value_low_longest);
+    if (MAC_ROWS == 2 && value_low_longest < walk / 2) begin
+      fail($sformatf("val_ready low for %0d cycles at most, in a walk of %0d cycles on the macro being loaded", value_low_longest, walk));
+    end
+    if (MAC_ROWS == 1 && (value_low_longest > 1 || value_low_cycles == 0)) begin
+      fail($sformatf("val_ready low %0d cycles in a row, %0d in all, expected single cycles", value_low_longest, value_low_cycles));
+    end
+    if (value_low_last >= result_cycle[made.result_beats() - 1]) begin
+      fail("val_ready still low after the job's walk");
+    end
+
+    // results end before the value rows, which never survive in tiles 40 to 63
+    made = stim.new_job(make_settings(100, 1'b0, 0, 0));
+    foreach (stim.wanted[r]) stim.wanted[r] = stim.random_mask(60) & ((64'h1 << 40) - 1);
+    stim.fill_group(made, 0);
+    configure(made.settings);
+    value_limit = KEYS - 24;
+    start_job(made);
+    while (result_count < made.result_beats()) begin
+      @(posedge clk);
+    end
+    wait_cycles(100);
+    apb_expect(ADDR_STATUS, 32'h1);
+    value_limit = KEYS - 1;
+    wait (value_sent == KEYS - 1);
+    wait_cycles(100);
+    apb_expect(ADDR_STATUS, 32'h1);
+    value_limit = KEYS;
+    finish_job(100_000);
+  endtask
+
+  // a read of SKIPPED in the first pclk cycle after a clk reset, which gets PSLVERR while CLK_RESET still
+  // reads 1 and 0 after it
+  task automatic check_first_read_after_clk_reset();
+    apb_raw(1'b0, ADDR_SKIPPED, '0);
+    if (apb_aborted || $isunknown(apb_error) || apb_rdata !== 32'h0 || (apb_error === 1'b0 && apb_waits == 0)) begin
+      fail($sformatf("first SKIPPED read after a clk reset: data %h, pslverr %b, %0d wait states", apb_rdata, apb_error, apb_waits));
+    end
+  endtask
+
+  task automatic test_eco_reset();
+    avu_job      made;
+    avu_config_t settings;
+    int          found;
+
+    // clk reset in mid-load while the walk follows the rows, across a SKIPPED read, held long enough to
+    // read CLK_RESET. no group has ended, so the read returns 0 with or without PSLVERR
+    settings = make_settings(60, 1'b0, 0, 1);
+    made = stim.new_job(settings);
+    stim.fill_random(made, 0, 60);
+    stim.fill_random(made, 1, 50);
+    configure(settings);
+    value_spacing = 4;
+    start_job(made);
+    wait (value_sent >= 300);
+    fork
+      apb_raw(1'b0, ADDR_SKIPPED, '0);
+      begin
+        #20.0;
+        clk_reset_assert();
+      end
+    join
+    if (apb_aborted || $isunknown(apb_error) || apb_rdata !== 32'h0) begin
+      fail($sformatf("a SKIPPED read across a clk reset in mid-load: data %h, pslverr %b", apb_rdata, apb_error));
+    end
+    wait_pclk(6);
+
+    // BUSY is not judged here, only CLK_RESET
+    apb_read(ADDR_STATUS, 1'b0);
+    if (apb_rdata[31:2] !== '0 || apb_rdata[1] !== 1'b1) begin
+      fail($sformatf("STATUS reads %h in a clk reset", apb_rdata));
+    end
+    apb_read(ADDR_SKIPPED, 1'b1);
+    apb_read(ADDR_TILES, 1'b1);
+    clk_reset_release();
+    check_first_read_after_clk_reset();
+    value_spacing = 0;
+    made = stim.new_job(settings);
+    stim.fill_random(made, 0, 60);
+    stim.fill_random(made, 1, 50);
+    start_job_after_reset(made);
+    finish_job(200_000);
+
+    // clk reset in a cycle in which a row is held, which is one cycle with MAC_ROWS = 1, so rst_n falls
+    // inside the cycle in which val_ready is seen low
+    settings = make_settings(100, 1'b0, 0, 1);
+    made = stim.new_job(settings);
+    fill_dense(made, 0);
+    stim.fill_random(made, 1, 50);
+    configure(settings);
+    value_limit = 0;
+    start_job(made);
+    wait (prob_sent >= ROWS * TILES);
+    value_limit = KEYS;
+    wait (value_sent >= 100);
+    found = 0;
+    for (int n = 0; n < 5000 && found == 0; n++) begin
+      @(negedge clk);
+      if (val_ready === 1'b0 && val_valid === 1'b1 && value_sent < KEYS) begin
+        found = 1;
+      end
+    end
+    if (found == 0) begin
+      fail("no value row was held in 5,000 cycles of a walk that follows the load");
+    end
+    $display("eco reset: clk reset with a row held after %0d rows", value_sent);
+    #(clk_half_ns / 2.0);
+    rst_n = 1'b0;
+    job_armed = 1'b0;
+    job = null;
+    wait_cycles(8);
+    clk_reset_release();
+    check_first_read_after_clk_reset();
+    value_limit = KEYS;
+    made = stim.new_job(settings);
+    fill_dense(made, 0);
+    stim.fill_random(made, 1, 50);
+    start_job_after_reset(made);
+    finish_job(200_000);
+
+    // pclk reset during a job, with group 1's beats held so that SKIPPED keeps group 0's count. a read cut
+    // by the reset never completes, and the first read after it returns the count
+    settings = make_settings(90, 1'b0, 0, 1);
+    made = stim.new_job(settings);
+    stim.fill_random(made, 0, 30);
+    stim.fill_random(made, 1, 60);
+    configure(settings);
+    prob_limit = ROWS * TILES;
+    start_job(made);
+    wait_groups_done(1);
+    fork
+      apb_raw(1'b0, ADDR_SKIPPED, '0);
+      begin
+        wait_pclk(1);
+        pclk_reset_assert();
+      end
+    join
+    if (!apb_aborted) begin
+      fail($sformatf("a SKIPPED read completed across a pclk reset, pslverr %b", apb_error));
+    end
+    wait_pclk(3);
+    pclk_reset_release();
+    apb_raw(1'b0, ADDR_SKIPPED, '0);
+    if (apb_aborted || apb_error !== 1'b0 || apb_rdata !== 32'(made.group_skipped(0)) || apb_waits < 3) begin
+      fail($sformatf("first SKIPPED read after presetn: data %0d, expected %0d, pslverr %b, %0d wait states",
+                     apb_rdata, made.group_skipped(0), apb_error, apb_waits));
+    end
+    prob_limit = NO_LIMIT;
+    finish_job(200_000);
+  endtask
+
+  task automatic test_skipped();
+    avu_job      made;
+    logic [31:0] tiles;
+    logic [31:0] groups_before;
+    logic [31:0] count;
+
+    // one group: TILES and SKIPPED add up to 512
+    made = stim.new_job(make_settings(90, 1'b0, 0, 0));
+    stim.fill_random(made, 0, 35);
+    run_job(made, 100_000);
+    read_counter(ADDR_TILES);
+    tiles = apb_rdata;
+    read_counter(ADDR_SKIPPED);
+    if (tiles + apb_rdata !== 32'(PAIR_TILES)) begin
+      fail($sformatf("TILES %0d and SKIPPED %0d after a job of one group", tiles, apb_rdata));
+    end
+
+    // each group's beats only after the previous group's count has been read, so that every count is read
+    // exactly. the count of the job before is cleared by START
+    made = stim.new_job(make_settings(64, 1'b0, 0, 7));
+    fill_dense(made, 0);
+    stim.want_all('0);
+    stim.fill_group(made, 1);
+    for (int k = 0; k < ROWS / 2; k++) begin
+      stim.wanted[k] = stim.mask_of_size(32);
+      stim.wanted[ROWS - 1 - k] = stim.wanted[k];
+    end
+    stim.fill_group(made, 2);
+    stim.fill_random(made, 3, 30);
+    stim.want_all('0);
+    stim.fill_group(made, 4);
+    for (int k = 0; k < ROWS / 2; k++) begin
+      stim.wanted[k] = stim.mask_of_size(8);
+      stim.wanted[ROWS - 1 - k] = stim.wanted[k];
+    end
+    stim.fill_group(made, 5);
+    stim.fill_random(made, 6, 70);
+    stim.fill_random(made, 7, 5);
+    configure(made.settings);
+    prob_limit = 0;
+    start_job(made);
+    wait_cycles(200);
+    expect_skipped(0);
+    for (int g = 0; g < made.groups; g++) begin
+      prob_limit = (g + 1) * ROWS * TILES;
+      wait_groups_done(g + 1);
+      expect_skipped(made.group_skipped(g));
+      $display("skipped: group %0d, %0d pair-tiles skipped", g, made.group_skipped(g));
+      read_counter(ADDR_GROUPS_DONE);
+      if (apb_rdata !== 32'(g + 1)) begin
+        fail($sformatf("GROUPS_DONE reads %0d after the read of group %0d", apb_rdata, g));
+      end
+    end
+    prob_limit = NO_LIMIT;
+    finish_job(200_000);
+    if (made.group_tiles[0] != PAIR_TILES || made.group_tiles[1] != 0 || made.group_tiles[4] != 0) begin
+      fail("skipped: the dense and empty groups are not as planned");
+    end
+
+    // random groups on idle links, read between two GROUPS_DONE reads
+    prob_idle_pct = 20;
+    value_idle_pct = 20;
+    res_short_pct = 20;
+    made = stim.new_job(make_settings(120, 1'b1, 0, 5));
+    for (int g = 0; g < made.groups; g++) begin
+      stim.fill_random(made, g, stim.random.range(0, 100));
+    end
+    configure(made.settings);
+    start_job(made);
+    while (result_count < made.result_beats() - 300) begin
+      read_counter(ADDR_GROUPS_DONE);
+      groups_before = apb_rdata;
+      read_counter(ADDR_SKIPPED);
+      count = apb_rdata;
+      read_counter(ADDR_GROUPS_DONE);
+      if (!skipped_between(made, int'(groups_before), int'(apb_rdata), int'(count))) begin
+        fail($sformatf("SKIPPED reads %0d between %0d and %0d groups done", count, groups_before, apb_rdata));
+      end
+    end
+    finish_job(400_000);
+    streams_at_full_rate();
+
+    // reads cut by a clk reset, rst_n falling from 20 ns before to 80 ns after the setup phase, each after a
+    // job that leaves a count. the read ends with PSLVERR and data 0, or without error on the count or 0
+    for (int step = 0; step < 11; step++) begin
+      real delay;
+      delay = -20.0 + 10.0 * step;
+      made = stim.new_job(make_settings(150, 1'b0, 0, 0));
+      stim.fill_random(made, 0, 20);
+      run_job(made, 100_000);
+      @(posedge pclk);
+      fork
+        begin
+          if (delay < 0.0) begin
+            #(-delay);
+          end
+          apb_raw(1'b0, ADDR_SKIPPED, '0);
+        end
+        begin
+          if (delay > 0.0) begin
+            #(delay);
+          end
+          clk_reset_assert();
+          wait_cycles(60);
+          clk_reset_release();
+        end
+      join
+      $display("clk reset at %0.1f ns from a SKIPPED read: %s, data %0d", delay, (apb_error === 1'b1) ? "pslverr" : "done", apb_rdata);
+      if (apb_aborted || $isunknown(apb_error)) begin
+        fail("a SKIPPED read cut by a clk reset did not complete");
+      end else if (apb_error === 1'b1 && apb_rdata !== 32'h0) begin
+        fail($sformatf("a SKIPPED read cut by a clk reset returned %h with pslverr", apb_rdata));
+      end else if (apb_error === 1'b0 && apb_rdata !== 32'(made.group_skipped(0)) && apb_rdata !== 32'h0) begin
+        fail($sformatf("a SKIPPED read cut by a clk reset returned %0d, neither %0d nor 0", apb_rdata, made.group_skipped(0)));
+      end
+      wait_status_idle(10);
+    end
+
+    // a read in the first cycle after a clk reset, and while the reset holds CLK_RESET at 1
+    made = stim.new_job(make_settings(150, 1'b0, 0, 0));
+    stim.fill_random(made, 0, 20);
+    run_job(made, 100_000);
+    clk_reset_assert();
+    wait_pclk(6);
+    apb_read(ADDR_SKIPPED, 1'b1);
+    clk_reset_release();
+    check_first_read_after_clk_reset();
+    wait_status_idle(10);
+    expect_skipped(0);
+
+    // pclk reset across a read of an idle unit, then a read in the first cycle after it
+    made = stim.new_job(make_settings(150, 1'b0, 0, 0));
+    stim.fill_random(made, 0, 20);
+    run_job(made, 100_000);
+    fork
+      apb_raw(1'b0, ADDR_SKIPPED, '0);
+      begin
+        wait_pclk(1);
+        pclk_reset_assert();
+      end
+    join
+    if (!apb_aborted) begin
+      fail($sformatf("a SKIPPED read completed across a pclk reset, pslverr %b", apb_error));
+    end
+    wait_pclk(3);
+    pclk_reset_release();
+    apb_raw(1'b0, ADDR_SKIPPED, '0);
+    if (apb_aborted || apb_error !== 1'b0 || apb_rdata !== 32'(made.group_skipped(0)) || apb_waits < 3) begin
+      fail($sformatf("first SKIPPED read after presetn: data %0d, expected %0d, pslverr %b, %0d wait states",
+                     apb_rdata, made.group_skipped(0), apb_error, apb_waits));
+    end
+  endtask
+
+  // a run may name a second test with +then=, which starts from the state the first one left
   task automatic run_test(string name);
+    watchdog_ns = $realtime + WATCHDOG_NS;
+    streams_at_full_rate();
+    res_long_min = 20;
+    res_long_max = 200;
+    res_hold_left = 0;
+    value_spacing = 0;
+    value_limit = KEYS;
+    prob_limit = NO_LIMIT;
+
     case (name)
       "workload": test_workload();
       "mirror": test_mirror();
@@ -1991,8 +2694,17 @@
       "empty": test_empty();
       "edges": test_edges();
       "random": test_random();
+      "early_issue": test_early_issue();
+      "value_stall": test_value_stall();
+      "eco_reset": test_eco_reset();
+      "skipped": test_skipped();
       default: fail($sformatf("unknown test %s", name));
     endcase
+
+    wait_cycles(100);
+    if (job_armed) begin
+      fail("a job was left running");
+    end
   endtask
 
   // main
@@ -2013,13 +2725,14 @@
       next_test = "";
     end
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("revision=%d", revision));
     stim = new(64'(seed) * 3 + 1);
     prob_random = new(64'(seed) * 5 + 2);
     value_random = new(64'(seed) * 7 + 3);
     ready_random = new(64'(seed) * 11 + 4);
     apb_random = new(64'(seed) * 13 + 5);
-    $display("test %s, seed %0d, MAC_ROWS %0d, clk period %0.3f ns", (next_test == "") ? test : {test, " then ", next_test},
-             seed, MAC_ROWS, 2.0 * clk_half_ns);
+    $display("test %s, seed %0d, revision %0d, MAC_ROWS %0d, clk period %0.3f ns",
+             (next_test == "") ? test : {test, " then ", next_test}, seed, revision, MAC_ROWS, 2.0 * clk_half_ns);
 
     // both resets from the start
     #0.1;
@@ -2031,7 +2744,7 @@
     clk_reset_release();
     pclk_reset_release();
     apb_raw(1'b0, ADDR_ID, '0);
-    if (apb_aborted || apb_error !== 1'b0 || apb_rdata !== ID_VALUE || apb_waits < 3) begin
+    if (apb_aborted || apb_error !== 1'b0 || apb_rdata !== id_value() || apb_waits < 3) begin
       fail($sformatf("first read after both resets: data %h, pslverr %b, %0d wait states", apb_rdata, apb_error, apb_waits));
     end
 
@@ -2039,11 +2752,6 @@
     if (next_test != "") begin
       run_test(next_test);
     end
-
-    wait_cycles(100);
-    if (job_armed) begin
-      fail("a job was left running");
-    end
     finish_bench();
   end
 
