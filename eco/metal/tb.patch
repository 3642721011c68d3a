diff -ruN a/tb/avu_model_pkg.sv b/tb/avu_model_pkg.sv
--- a/tb/avu_model_pkg.sv
+++ b/tb/avu_model_pkg.sv
@@ -7,6 +7,7 @@
     logic        causal;
     logic [11:0] qbase;
     logic [7:0]  last_group;
+    logic        whole_block;
   } avu_config_t;
 
   localparam logic [15:0] BF16_NAN = 16'h7FC0;
diff -ruN a/tb/avu_tb.sv b/tb/avu_tb.sv
--- a/tb/avu_tb.sv
+++ b/tb/avu_tb.sv
@@ -15,8 +15,10 @@
   localparam logic [11:0] ADDR_GROUPS_DONE = 12'h01C;
   localparam logic [11:0] ADDR_ID = 12'h020;
   localparam logic [11:0] ADDR_SKIPPED = 12'h024;
+  localparam logic [11:0] ADDR_ISSUE = 12'h028;
   localparam logic [31:0] ID_BASE = 32'h4156_5501;
   localparam logic [31:0] ID_ECO = 32'h4156_5502;
+  localparam logic [31:0] ID_METAL = 32'h4156_5503;
 
   localparam int BEATS_PER_GROUP = ROWS * COLUMNS / 2;
   localparam int TILE_CYCLES = TILE_KEYS * 2 / MAC_ROWS;
@@ -45,6 +47,11 @@
   // start-up with value rows in every cycle, measured on the base revision, which the ECO revision must keep
   localparam int FULL_RATE_STARTUP = (MAC_ROWS == 2) ? 2137 : 3160;
 
+  // start-up with row i from cycle 4i in the ECO and base revisions. the metal revision must give the ECO
+  // figure with WHOLE_BLOCK at 0
+  localparam int ECO_STARTUP = (MAC_ROWS == 2) ? 4169 : 4184;
+  localparam int BASE_STARTUP = (MAC_ROWS == 2) ? 5182 : 6205;
+
   class random_stream;
     longint unsigned state;
 
@@ -146,7 +153,7 @@
   real          clk_half_ns = 0.5;
   real          watchdog_ns = WATCHDOG_NS;
   int unsigned  seed = 1;
-  int           revision = 2;
+  int           revision = 3;
 
   random_stream kvf_random;
   random_stream prob_random;
@@ -186,7 +193,11 @@
   bit stop_now = 1'b0;
 
   function automatic logic [31:0] id_value();
-    return (revision == 1) ? ID_BASE : ID_ECO;
+    case (revision)
+      1: return ID_BASE;
+      2: return ID_ECO;
+      default: return ID_METAL;
+    endcase
   endfunction
 
   function automatic void fail(string text);
@@ -516,11 +527,14 @@
     end
   endfunction
 
-  // first beat of a row against the transfer of the last value row that its pair reads
+  // first beat of a row against the transfer of the last value row that its pair reads. with WHOLE_BLOCK
+  // set every tile of the pair is read after the block's last row, so the whole walk of the pair lies
+  // between that row and the result
   function automatic void check_row_after_values(int row_index);
     int          group;
     int          row;
     int          key;
+    int          lead;
     logic [63:0] walked;
     group = row_index / ROWS;
     row = row_index % ROWS;
@@ -538,16 +552,21 @@
       return;
     end
     key = 0;
+    lead = 0;
     for (int t = 0; t < TILES; t++) begin
       if (walked[t]) begin
         key = TILE_KEYS * t + TILE_KEYS - 1;
       end
     end
+    if (job.settings.whole_block) begin
+      key = KEYS - 1;
+      lead = (popcount64(walked) - 1) * TILE_CYCLES;
+    end
     if (value_sent <= key || !value_cycle.exists(key)) begin
       fail($sformatf("result group %0d row %0d left before value row %0d was taken", group, row, key));
-    end else if (cycle - value_cycle[key] <= ROW_TO_RESULT_MIN) begin
+    end else if (cycle - value_cycle[key] <= ROW_TO_RESULT_MIN + lead) begin
       fail($sformatf("result group %0d row %0d left %0d cycles after value row %0d, more than %0d expected",
-                     group, row, cycle - value_cycle[key], key, ROW_TO_RESULT_MIN));
+                     group, row, cycle - value_cycle[key], key, ROW_TO_RESULT_MIN + lead));
     end
   endfunction
 
@@ -709,12 +728,13 @@
 
   stimulus stim;
 
-  function automatic avu_config_t make_settings(int thresh, bit causal, int qbase, int last_group);
+  function automatic avu_config_t make_settings(int thresh, bit causal, int qbase, int last_group, bit whole_block = 1'b0);
     avu_config_t settings;
     settings.thresh = 8'(thresh);
     settings.causal = causal;
     settings.qbase = 12'(qbase);
     settings.last_group = 8'(last_group);
+    settings.whole_block = whole_block;
     return settings;
   endfunction
 
@@ -985,6 +1005,9 @@
         apb_write(ADDR_CAUSAL, 32'(control_settings.causal) | (apb_random.word() & 32'hFFFF_FFFE), 1'b0);
         apb_write(ADDR_QBASE, 32'(control_settings.qbase) | (apb_random.word() & 32'hFFFF_F000), 1'b0);
         apb_write(ADDR_LAST_GROUP, 32'(control_settings.last_group) | (apb_random.word() & 32'hFFFF_FF00), 1'b0);
+        if (revision == 3) begin
+          apb_write(ADDR_ISSUE, 32'(control_settings.whole_block) | (apb_random.word() & 32'hFFFF_FFFE), 1'b0);
+        end
       end
 
       if (control_kind == JOB_CONFIGURE || control_kind == JOB_EXPECT_SETTINGS || control_kind == JOB_RUN) begin
@@ -992,6 +1015,9 @@
         apb_expect(ADDR_CAUSAL, 32'(control_settings.causal));
         apb_expect(ADDR_QBASE, 32'(control_settings.qbase));
         apb_expect(ADDR_LAST_GROUP, 32'(control_settings.last_group));
+        if (revision == 3) begin
+          apb_expect(ADDR_ISSUE, 32'(control_settings.whole_block));
+        end
       end
 
       // arm the job before START, because the unit may take beats before this process sees the write complete.
@@ -1031,6 +1057,9 @@
           if (prob_sent != job.probability_beats() || value_sent != KEYS) begin
             fail($sformatf("job ended after %0d probability beats and %0d value rows", prob_sent, value_sent));
           end
+          if (job.settings.whole_block && value_low_cycles != 0) begin
+            fail($sformatf("val_ready low for %0d cycles in a job with WHOLE_BLOCK set", value_low_cycles));
+          end
           for (int i = 0; i < 10; i++) begin
             apb_read(ADDR_STATUS, 1'b0);
             if (apb_rdata === 32'h0) begin
@@ -1835,7 +1864,7 @@
     apb_expect(ADDR_STATUS, 32'h0);
 
     // unmapped and read-only
-    unmapped = '{12'h028, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{(revision == 3) ? 12'h02C : 12'h028, 12'h040, 12'h100, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       apb_read(unmapped[i], 1'b1);
       apb_write(unmapped[i], apb_random.word(), 1'b1);
@@ -1880,7 +1909,7 @@
         fail($sformatf("GROUPS_DONE reads %0d after %0d", apb_rdata, last_groups));
       end
       last_groups = apb_rdata;
-      if (revision == 2) begin
+      if (revision >= 2) begin
         read_counter(ADDR_SKIPPED);
         last_skipped = apb_rdata;
         read_counter(ADDR_GROUPS_DONE);
@@ -2223,7 +2252,7 @@
     wait (prob_sent >= ROWS * TILES);
     value_limit = KEYS;
     finish_job(100_000);
-    if (revision == 2) begin
+    if (revision >= 2) begin
       check_caught_up(4, 14);
       check_caught_up(21, 30);
     end
@@ -2258,12 +2287,12 @@
       while (value_sent < stops[i]) begin
         @(posedge clk);
       end
-      check_walk_stands((revision == 2) ? tile : 0, $sformatf("bursts, stop after row %0d", stops[i]));
+      check_walk_stands((revision >= 2) ? tile : 0, $sformatf("bursts, stop after row %0d", stops[i]));
       value_limit = (i + 1 < 4) ? stops[i + 1] : KEYS;
       while (value_sent < TILE_KEYS * tile + TILE_KEYS) begin
         @(posedge clk);
       end
-      if (revision == 2) begin
+      if (revision >= 2) begin
         taken = value_cycle[TILE_KEYS * tile + TILE_KEYS - 1];
         low = -1;
         for (int n = 0; n < 4 * ISSUE_SEEN_MAX && low < 0; n++) begin
@@ -2670,6 +2699,535 @@
     end
   endtask
 
+  // ISSUE exists in the metal revision only
+  function automatic bit metal_revision(string name);
+    if (revision != 3) begin
+      fail($sformatf("+test=%s needs the metal revision, not revision %0d", name, revision));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // one dense group, the workload of the start-up figure
+  function automatic avu_job startup_job(bit whole_block);
+    avu_job made;
+    made = stim.new_job(make_settings(0, 1'b0, 0, 0, whole_block));
+    fill_dense(made, 0);
+    return made;
+  endfunction
+
+
+  task automatic test_whole_block();
+    avu_job made;
+    longint startup;
+    longint early;
+    if (!metal_revision("whole_block")) begin
+      return;
+    end
+
+    // start-up workload with the bit set, row i offered from cycle 4i. the walk waits for the whole block as
+    // in the base revision, and only the pair load may come earlier, so the figure stays within a tile of
+    // the base revision's
+    made = startup_job(1'b1);
+    value_spacing = 4;
+    run_job(made, 100_000);
+    startup = result_cycle[0] - value_origin;
+    $display("whole block: value rows taken from cycle %0d to %0d, base revision start-up %0d",
+             value_cycle[0] - value_origin, value_cycle[KEYS - 1] - value_origin, BASE_STARTUP);
+    $display("FIGURE startup_cycles %0d", startup);
+    $display("FIGURE mac_rows %0d", MAC_ROWS);
+    if (startup < BASE_STARTUP - TILE_CYCLES || startup > BASE_STARTUP + TILE_CYCLES) begin
+      fail($sformatf("start-up with WHOLE_BLOCK set %0d cycles, more than a tile from the base revision's %0d", startup, BASE_STARTUP));
+    end
+
+    // the same workload with the bit clear gives the ECO revision's figure
+    made = startup_job(1'b0);
+    run_job(made, 100_000);
+    early = result_cycle[0] - value_origin;
+    $display("FIGURE startup_early_cycles %0d", early);
+    if (early != ECO_STARTUP) begin
+      fail($sformatf("start-up with WHOLE_BLOCK at 0 %0d cycles, ECO revision %0d", early, ECO_STARTUP));
+    end
+
+    // with a row in every cycle the block is loaded before the walk begins at either setting
+    made = startup_job(1'b1);
+    value_spacing = 1;
+    run_job(made, 100_000);
+    startup = result_cycle[0] - value_origin;
+    $display("FIGURE startup_full_rate_cycles %0d", startup);
+    if (startup != FULL_RATE_STARTUP) begin
+      fail($sformatf("start-up with rows in every cycle and WHOLE_BLOCK set %0d cycles, base revision %0d", startup, FULL_RATE_STARTUP));
+    end
+    value_spacing = 0;
+  endtask
+
+  // several groups, rows every fourth cycle, results held off at random
+  task automatic traffic_slow_rows(bit whole_block);
+    avu_job made;
+    made = stim.new_job(make_settings(80, whole_block, 150, 3, whole_block));
+    for (int g = 0; g < made.groups; g++) begin
+      stim.fill_random(made, g, stim.random.range(20, 90));
+    end
+    value_spacing = 4;
+    res_short_pct = 30;
+    res_long_permille = 2;
+    res_long_min = 50;
+    res_long_max = 400;
+    run_job(made, 200_000);
+    value_spacing = 0;
+
+    // idle cycles on both links under long result stops
+    prob_idle_pct = 20;
+    value_idle_pct = 10;
+    res_long_permille = 3;
+    res_long_max = 600;
+    made = stim.new_job(make_settings(120, 1'b0, 0, 2, whole_block));
+    for (int g = 0; g < made.groups; g++) begin
+      stim.fill_random(made, g, stim.random.range(30, 70));
+    end
+    run_job(made, 400_000);
+    streams_at_full_rate();
+  endtask
+
+  // rows stop in mid-tile after row 200 and at tile 30 with res_ready low. rows 0 and 1 keep every tile, so
+  // with the bit clear the walk stands before the stop's tile, and with it set before the first tile
+  task automatic traffic_value_stops(bit whole_block);
+    avu_job made;
+    int     beats;
+    made = stim.new_job(make_settings(100, 1'b0, 0, 2, whole_block));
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
+    check_walk_stands(whole_block ? 0 : 12, $sformatf("WHOLE_BLOCK %0d, stop after row 200", whole_block));
+    if (prob_sent != beats) begin
+      fail($sformatf("probability beats went on from %0d to %0d while group 0 stood", beats, prob_sent));
+    end
+    res_hold_left = 0;
+    value_limit = 480;
+    wait (value_sent == 480);
+    res_hold_left = NO_LIMIT;
+    check_walk_stands(whole_block ? 0 : 30, $sformatf("WHOLE_BLOCK %0d, stop before tile 30", whole_block));
+    read_counter(ADDR_GROUPS_DONE);
+    if (apb_rdata !== 32'h0) begin
+      fail($sformatf("GROUPS_DONE reads %0d while group 0 stands", apb_rdata));
+    end
+    res_hold_left = 0;
+    value_limit = KEYS;
+    finish_job(200_000);
+  endtask
+
+  // a group without a surviving tile is walked and returned before the block is complete, while the next
+  // group stands, and a job of one such group ends only with its last row. every row of group 1 keeps tile
+  // 45, so no pair of it completes before the rows come
+  task automatic traffic_empty_group(bit whole_block);
+    avu_job      made;
+    logic [63:0] mask;
+    made = stim.new_job(make_settings(100, 1'b0, 0, 1, whole_block));
+    stim.want_all('0);
+    stim.fill_group(made, 0);
+    mask = stim.random_mask(40);
+    mask[45] = 1'b1;
+    stim.want_all(mask);
+    stim.fill_group(made, 1);
+    configure(made.settings);
+    value_limit = 500;
+    start_job(made);
+    while (value_sent < 500 || prob_sent < made.probability_beats()) begin
+      @(posedge clk);
+    end
+    check_walk_stands(whole_block ? 0 : popcount64(mask & ((64'h1 << 31) - 1)),
+                      $sformatf("WHOLE_BLOCK %0d, empty group 0, stop after row 500", whole_block));
+    read_counter(ADDR_GROUPS_DONE);
+    if (apb_rdata !== 32'h1) begin
+      fail($sformatf("GROUPS_DONE reads %0d after an empty group, with group 1 standing", apb_rdata));
+    end
+    expect_skipped(PAIR_TILES);
+    if (result_count != BEATS_PER_GROUP) begin
+      fail($sformatf("WHOLE_BLOCK %0d: %0d result beats before the block was complete, expected the empty group's %0d",
+                     whole_block, result_count, BEATS_PER_GROUP));
+    end
+    value_limit = KEYS;
+    finish_job(100_000);
+
+    made = stim.new_job(make_settings(255, 1'b0, 0, 0, whole_block));
+    stim.want_all('0);
+    stim.fill_group(made, 0);
+    configure(made.settings);
+    value_limit = KEYS - 24;
+    start_job(made);
+    while (result_count < made.result_beats()) begin
+      @(posedge clk);
+    end
+    wait_cycles(100);
+    apb_expect(ADDR_STATUS, 32'h1);
+    value_limit = KEYS;
+    finish_job(100_000);
+  endtask
+
+  task automatic test_issue_traffic();
+    avu_job made;
+    if (!metal_revision("issue_traffic")) begin
+      return;
+    end
+    for (int setting = 0; setting < 2; setting++) begin
+      traffic_slow_rows(setting[0]);
+      traffic_value_stops(setting[0]);
+      traffic_empty_group(setting[0]);
+    end
+
+    // sixteen groups of tiles 0 to 9 with the bit set, rows from cycle 1,050. with the bit clear this job
+    // holds val_ready low for most of its walk, and here the rows must pass in consecutive cycles
+    made = stim.new_job(make_settings(100, 1'b0, 0, 15, 1'b1));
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
+    $display("FIGURE whole_block_value_hold_cycles %0d", value_low_longest);
+    if (value_cycle[KEYS - 1] - value_cycle[0] != KEYS - 1) begin
+      fail($sformatf("value rows offered in every cycle took %0d cycles with WHOLE_BLOCK set", value_cycle[KEYS - 1] - value_cycle[0] + 1));
+    end
+  endtask
+
+  task automatic test_issue_register();
+    avu_job      made;
+    avu_config_t settings;
+    logic [31:0] writes [6];
+    logic [11:0] near [4];
+    logic [11:0] others [6];
+    logic [31:0] values [6];
+    if (!metal_revision("issue_register")) begin
+      return;
+    end
+
+    // reset value, bit 0 alone kept
+    apb_expect(ADDR_ISSUE, 32'h0);
+    apb_expect(ADDR_ID, ID_METAL);
+    writes = '{32'h1, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h0, 32'h8000_0001, 32'h2};
+    foreach (writes[i]) begin
+      apb_write(ADDR_ISSUE, writes[i], 1'b0);
+      apb_expect(ADDR_ISSUE, {31'd0, writes[i][0]});
+    end
+
+    // ISSUE and the other configuration registers are written apart
+    settings = make_settings(8'h5A, 1'b0, 12'h3C4, 6, 1'b1);
+    configure(settings);
+    apb_write(ADDR_ISSUE, 32'h0, 1'b0);
+    settings.whole_block = 1'b0;
+    expect_settings(settings);
+    apb_write(ADDR_ISSUE, 32'h1, 1'b0);
+    settings.whole_block = 1'b1;
+    expect_settings(settings);
+
+    // misaligned and neighbouring addresses get an error and leave ISSUE alone
+    near = '{12'h029, 12'h02A, 12'h02B, 12'h02C};
+    foreach (near[i]) begin
+      apb_write(near[i], 32'h0, 1'b1);
+      apb_read(near[i], 1'b1);
+      apb_expect(ADDR_ISSUE, 32'h1);
+    end
+    apb_write(ADDR_ISSUE, 32'h0, 1'b0);
+    foreach (near[i]) begin
+      apb_write(near[i], 32'hFFFF_FFFF, 1'b1);
+      apb_expect(ADDR_ISSUE, 32'h0);
+    end
+
+    // every address one bit away from 0x028 answers as itself and leaves ISSUE alone
+    apb_write(ADDR_ISSUE, 32'h1, 1'b0);
+    for (int bit_index = 0; bit_index < 12; bit_index++) begin
+      logic [11:0] neighbour;
+      neighbour = ADDR_ISSUE ^ (12'h1 << bit_index);
+      case (neighbour)
+        ADDR_ID: begin
+          apb_expect(ADDR_ID, ID_METAL);
+          apb_write(ADDR_ID, 32'h0, 1'b1);
+        end
+        ADDR_THRESH: begin
+          apb_write(ADDR_THRESH, 32'hA4, 1'b0);
+          apb_expect(ADDR_THRESH, 32'hA4);
+          apb_write(ADDR_THRESH, 32'h5A, 1'b0);
+        end
+        default: begin
+          apb_write(neighbour, 32'h0, 1'b1);
+          apb_read(neighbour, 1'b1);
+        end
+      endcase
+      apb_expect(ADDR_ISSUE, 32'h1);
+    end
+
+    // a read of ISSUE at 1 leaves nothing in the data of the access right behind it
+    apb_write(ADDR_ISSUE, 32'h1, 1'b0);
+    others = '{ADDR_STATUS, ADDR_THRESH, ADDR_CTRL, ADDR_QBASE, ADDR_LAST_GROUP, ADDR_CAUSAL};
+    values = '{32'h0, 32'h5A, 32'h0, 32'h3C4, 32'h6, 32'h0};
+    foreach (others[i]) begin
+      apb_expect(ADDR_ISSUE, 32'h1);
+      apb_expect(others[i], values[i]);
+    end
+    apb_expect(ADDR_ISSUE, 32'h1);
+    apb_read(12'h02C, 1'b1);
+    apb_expect(ADDR_ISSUE, 32'h1);
+    apb_write(ADDR_STATUS, 32'h0, 1'b1);
+    apb_expect(ADDR_ISSUE, 32'h1);
+    read_counter(ADDR_TILES);
+    if (apb_rdata !== 32'h0) begin
+      fail($sformatf("TILES reads %0d after a read of ISSUE, before any job", apb_rdata));
+    end
+
+    // writes refused while busy, from the START on, and reads answered at once. the job keeps the setting
+    // it started with, and so does the next one
+    for (int setting = 0; setting < 2; setting++) begin
+      settings = make_settings(60, 1'b0, 0, 1, setting[0]);
+      made = stim.new_job(settings);
+      stim.fill_random(made, 0, 70);
+      stim.fill_random(made, 1, 40);
+      configure(settings);
+      value_spacing = 4;
+      start_job(made);
+      apb_write(ADDR_ISSUE, {31'd0, ~setting[0]}, 1'b1);
+      apb_expect(ADDR_ISSUE, {31'd0, setting[0]});
+      apb_expect(ADDR_STATUS, 32'h1);
+      while (value_sent < 600) begin
+        apb_write(ADDR_ISSUE, (apb_random.word() & 32'hFFFF_FFFE) | {31'd0, ~setting[0]}, 1'b1);
+        apb_expect(ADDR_ISSUE, {31'd0, setting[0]});
+      end
+      finish_job(200_000);
+      apb_expect(ADDR_ISSUE, {31'd0, setting[0]});
+      made = stim.new_job(settings);
+      stim.fill_random(made, 0, 70);
+      stim.fill_random(made, 1, 40);
+      start_job(made);
+      finish_job(200_000);
+      value_spacing = 0;
+    end
+
+    // in a clk reset, reads answered and a write accepted, and a counter read's error after a read of ISSUE
+    // returns 0
+    clk_reset_assert();
+    wait_pclk(6);
+    apb_expect(ADDR_STATUS, 32'h2);
+    apb_expect(ADDR_ISSUE, 32'h1);
+    apb_write(ADDR_ISSUE, 32'h0, 1'b0);
+    apb_expect(ADDR_ISSUE, 32'h0);
+    apb_write(ADDR_ISSUE, 32'h1, 1'b0);
+    apb_expect(ADDR_ISSUE, 32'h1);
+    apb_read(ADDR_TILES, 1'b1);
+    clk_reset_release();
+    wait_status_idle(10);
+
+    // counter reads cut by a clk reset right after a read of ISSUE. a job without a surviving tile leaves
+    // TILES at 0, so the read returns 0 with or without an error
+    made = stim.new_job(make_settings(255, 1'b0, 0, 0, 1'b1));
+    stim.want_all('0);
+    stim.fill_group(made, 0);
+    run_job(made, 100_000);
+    for (int step = 0; step < 6; step++) begin
+      apb_expect(ADDR_ISSUE, 32'h1);
+      fork
+        apb_raw(1'b0, ADDR_TILES, '0);
+        begin
+          #(10.0 * step);
+          clk_reset_assert();
+          wait_cycles(60);
+          clk_reset_release();
+        end
+      join
+      $display("clk reset %0d ns into a TILES read after a read of ISSUE: %s, data %0d", 10 * step, (apb_error === 1'b1) ? "pslverr" : "done", apb_rdata);
+      if (apb_aborted || $isunknown(apb_error) || apb_rdata !== 32'h0) begin
+        fail($sformatf("a TILES read cut by a clk reset after a read of ISSUE: data %h, pslverr %b", apb_rdata, apb_error));
+      end
+      wait_status_idle(10);
+    end
+    apb_expect(ADDR_ISSUE, 32'h1);
+    apb_write(ADDR_ISSUE, 32'h0, 1'b0);
+  endtask
+
+  task automatic test_issue_reset();
+    avu_job      made;
+    avu_config_t settings;
+    avu_config_t defaults;
+    if (!metal_revision("issue_reset")) begin
+      return;
+    end
+    defaults = make_settings(0, 1'b0, 0, 0);
+
+    // pclk reset during a job with the bit set, while its rows still arrive
+    settings = make_settings(70, 1'b0, 0, 1, 1'b1);
+    made = stim.new_job(settings);
+    stim.fill_random(made, 0, 60);
+    stim.fill_random(made, 1, 40);
+    configure(settings);
+    value_spacing = 4;
+    res_short_pct = 20;
+    start_job(made);
+    wait (value_sent >= 300);
+    pclk_reset_assert();
+    wait_pclk(4);
+    pclk_reset_release();
+
+    // ISSUE read in the first cycle after the reset, then a write refused while the job runs on
+    apb_raw(1'b0, ADDR_ISSUE, '0);
+    if (apb_aborted || apb_error !== 1'b0 || apb_rdata !== 32'h0 || apb_waits < 3) begin
+      fail($sformatf("first ISSUE read after presetn: data %h, pslverr %b, %0d wait states", apb_rdata, apb_error, apb_waits));
+    end
+    apb_write(ADDR_ISSUE, 32'h1, 1'b1);
+    expect_settings(defaults);
+    apb_expect(ADDR_STATUS, 32'h1);
+    finish_job(200_000);
+    expect_settings(defaults);
+
+    // the next job takes the reset value
+    made = stim.new_job(defaults);
+    fill_dense(made, 0);
+    start_job(made);
+    finish_job(100_000);
+    value_spacing = 0;
+    res_short_pct = 0;
+
+    // ISSUE written in the first cycle after a pclk reset of the idle unit
+    pclk_reset_assert();
+    wait_pclk(4);
+    pclk_reset_release();
+    apb_raw(1'b1, ADDR_ISSUE, 32'h1);
+    if (apb_aborted || apb_error !== 1'b0 || apb_waits < 3) begin
+      fail($sformatf("first ISSUE write after presetn: pslverr %b, %0d wait states", apb_error, apb_waits));
+    end
+    apb_expect(ADDR_ISSUE, 32'h1);
+
+    // a write whose setup phase falls in any of the first six cycles after presetn ends completes only after
+    // its own decode, without an error, and is kept. THRESH beside it
+    for (int delay = 0; delay < 6; delay++) begin
+      for (int target = 0; target < 2; target++) begin
+        logic [11:0] address;
+        logic [31:0] value;
+        address = target ? ADDR_THRESH : ADDR_ISSUE;
+        value = target ? 32'(8'h11 * (delay + 1)) : 32'h1;
+        pclk_reset_assert();
+        wait_pclk(4);
+        pclk_reset_release();
+        wait_pclk(delay);
+        apb_raw(1'b1, address, value);
+        if (apb_aborted || apb_error !== 1'b0) begin
+          fail($sformatf("write to %h %0d cycles after presetn: pslverr %b", address, delay, apb_error));
+        end
+        apb_expect(address, value);
+      end
+    end
+    apb_write(ADDR_THRESH, 32'h0, 1'b0);
+    apb_write(ADDR_ISSUE, 32'h1, 1'b0);
+
+    // clk reset during the load with the bit set. ISSUE keeps its value, and the next job takes it
+    settings = make_settings(60, 1'b0, 0, 1, 1'b1);
+    made = stim.new_job(settings);
+    stim.fill_random(made, 0, 60);
+    stim.fill_random(made, 1, 50);
+    configure(settings);
+    value_spacing = 4;
+    start_job(made);
+    wait (value_sent >= 300);
+    clk_reset_assert();
+    wait_pclk(6);
+    apb_expect(ADDR_STATUS, 32'h2);
+    apb_expect(ADDR_ISSUE, 32'h1);
+    clk_reset_release();
+    apb_raw(1'b0, ADDR_ISSUE, '0);
+    if (apb_aborted || apb_error !== 1'b0 || apb_rdata !== 32'h1 || apb_waits != 0) begin
+      fail($sformatf("first ISSUE read after rst_n: data %h, pslverr %b, %0d wait states", apb_rdata, apb_error, apb_waits));
+    end
+    wait_status_idle(10);
+    expect_settings(settings);
+    made = stim.new_job(settings);
+    stim.fill_random(made, 0, 60);
+    stim.fill_random(made, 1, 50);
+    start_job_after_reset(made);
+    finish_job(200_000);
+    value_spacing = 0;
+
+    // ISSUE written in the first cycle after a clk reset
+    clk_reset_assert();
+    wait_pclk(6);
+    clk_reset_release();
+    apb_raw(1'b1, ADDR_ISSUE, 32'h0);
+    if (apb_aborted || apb_error !== 1'b0 || apb_waits != 0) begin
+      fail($sformatf("first ISSUE write after rst_n: pslverr %b, %0d wait states", apb_error, apb_waits));
+    end
+    apb_expect(ADDR_ISSUE, 32'h0);
+    wait_status_idle(10);
+
+    // a write in one of the first four pclk cycles after a clk reset that cut a job may still find the unit
+    // busy. its error and the value read back must agree, and the next job takes that value
+    for (int delay = 0; delay < 4; delay++) begin
+      bit refused;
+      bit kept;
+      settings = make_settings(60, 1'b0, 0, 1, delay[0]);
+      made = stim.new_job(settings);
+      stim.fill_random(made, 0, 60);
+      stim.fill_random(made, 1, 50);
+      configure(settings);
+      value_spacing = 4;
+      start_job_after_reset(made);
+      wait (value_sent >= 300);
+      clk_reset_assert();
+      wait_cycles(4);
+      clk_reset_release();
+      wait_pclk(delay);
+      apb_raw(1'b1, ADDR_ISSUE, {31'd0, ~delay[0]});
+      if (apb_aborted || $isunknown(apb_error)) begin
+        fail($sformatf("ISSUE write %0d pclk cycles after a clk reset: pslverr %b", delay, apb_error));
+      end
+      refused = apb_error === 1'b1;
+      kept = refused ? delay[0] : ~delay[0];
+      $display("ISSUE write %0d pclk cycles after a clk reset that cut a job: %s", delay, refused ? "pslverr" : "taken");
+      apb_expect(ADDR_ISSUE, {31'd0, kept});
+      wait_status_idle(10);
+      settings.whole_block = kept;
+      expect_settings(settings);
+      made = stim.new_job(settings);
+      stim.fill_random(made, 0, 60);
+      stim.fill_random(made, 1, 50);
+      start_job_after_reset(made);
+      finish_job(200_000);
+    end
+    value_spacing = 0;
+
+    // both resets, with ISSUE read in the first cycle after them
+    apb_write(ADDR_ISSUE, 32'h1, 1'b0);
+    clk_reset_assert();
+    pclk_reset_assert();
+    wait_pclk(4);
+    fork
+      clk_reset_release();
+      pclk_reset_release();
+    join
+    apb_raw(1'b0, ADDR_ISSUE, '0);
+    if (apb_aborted || apb_error !== 1'b0 || apb_rdata !== 32'h0 || apb_waits < 3) begin
+      fail($sformatf("first ISSUE read after both resets: data %h, pslverr %b, %0d wait states", apb_rdata, apb_error, apb_waits));
+    end
+    wait_status_idle(10);
+    made = stim.new_job(defaults);
+    stim.fill_random(made, 0, 50);
+    start_job_after_reset(made);
+    finish_job(100_000);
+  endtask
+
   // a run may name a second test with +then=, which starts from the state the first one left
   task automatic run_test(string name);
     watchdog_ns = $realtime + WATCHDOG_NS;
@@ -2698,6 +3256,10 @@
       "value_stall": test_value_stall();
       "eco_reset": test_eco_reset();
       "skipped": test_skipped();
+      "whole_block": test_whole_block();
+      "issue_traffic": test_issue_traffic();
+      "issue_register": test_issue_register();
+      "issue_reset": test_issue_reset();
       default: fail($sformatf("unknown test %s", name));
     endcase
 
@@ -2726,6 +3288,9 @@
     end
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("revision=%d", revision));
+    if (revision < 1 || revision > 3) begin
+      fail($sformatf("revision %0d is not 1 (base), 2 (ECO) or 3 (metal)", revision));
+    end
     stim = new(64'(seed) * 3 + 1);
     prob_random = new(64'(seed) * 5 + 2);
     value_random = new(64'(seed) * 7 + 3);
