`timescale 1ns / 1ps

module avu_tb;

  import avu_pkg::*;
  import avu_model_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_CAUSAL = 12'h00C;
  localparam logic [11:0] ADDR_QBASE = 12'h010;
  localparam logic [11:0] ADDR_LAST_GROUP = 12'h014;
  localparam logic [11:0] ADDR_TILES = 12'h018;
  localparam logic [11:0] ADDR_GROUPS_DONE = 12'h01C;
  localparam logic [11:0] ADDR_ID = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4156_5501;

  localparam int BEATS_PER_GROUP = ROWS * COLUMNS / 2;
  localparam int TILE_CYCLES = TILE_KEYS * 2 / MAC_ROWS;
  localparam int DENSE_GROUP_CYCLES = ROWS / 2 * TILES * TILE_CYCLES;
  localparam real TILE_CYCLES_BOUND = 16.5 * 2.0 / MAC_ROWS;
  localparam int GROUP_CHANGE_STALL_BOUND = 64;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int ERROR_LIMIT = 20;

  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned word();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(word() % 100) < percent;
    endfunction
  endclass

  // ports
  logic                clk;
  logic                rst_n;
  logic                pclk;
  logic                presetn;
  logic                scan_en;
  logic [SCAN_TOP-1:0] scan_in;
  logic [SCAN_TOP-1:0] scan_out;

  logic                prob_valid;
  logic                prob_ready;
  logic [127:0]        prob_data;
  logic [31:0]         prob_scale;

  logic                val_valid;
  logic                val_ready;
  logic [511:0]        val_data;

  logic                res_valid;
  logic                res_ready;
  logic [31:0]         res_data;

  logic [511:0]        kvf_i_data;
  logic [23:0]         kvf_i_side;
  logic [511:0]        kvf_o_data;
  logic [23:0]         kvf_o_side;

  logic                apb_psel;
  logic                apb_penable;
  logic                apb_pwrite;
  logic [11:0]         apb_paddr;
  logic [31:0]         apb_pwdata;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;

  avu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .prob_valid (prob_valid),
    .prob_ready (prob_ready),
    .prob_data  (prob_data),
    .prob_scale (prob_scale),
    .val_valid  (val_valid),
    .val_ready  (val_ready),
    .val_data   (val_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .kvf_i_data (kvf_i_data),
    .kvf_i_side (kvf_i_side),
    .kvf_o_data (kvf_o_data),
    .kvf_o_side (kvf_o_side),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // bench state
  int           errors = 0;
  bit           monitors_on = 1'b0;
  longint       cycle = 0;
  real          clk_half_ns = 0.5;
  real          watchdog_ns = 400_000.0;
  int unsigned  seed = 1;

  random_stream kvf_random;
  random_stream prob_random;
  random_stream value_random;
  random_stream ready_random;
  random_stream apb_random;

  avu_job       job;
  bit           job_armed = 1'b0;
  bit           offer_idle = 1'b1;
  int           prob_sent = 0;
  int           value_sent = 0;
  int           result_count = 0;
  longint       group_done_cycle [$];
  longint       prob_cycle [int];
  longint       result_cycle [int];

  int           prob_idle_pct = 0;
  int           value_idle_pct = 0;
  int           res_short_pct = 0;
  int           res_long_permille = 0;
  int           res_long_min = 20;
  int           res_long_max = 200;
  int           res_hold_left = 0;

  bit           prob_real = 1'b0;
  bit           value_real = 1'b0;

  bit stop_now = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0t (cycle %0d): %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      stop_now = 1'b1;
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (stop_now);
    $display("error limit reached");
    finish_bench();
  end

  // clocks
  initial begin
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  // pclk is placed 1.3 ns off clk so that the two never share an edge
  initial begin
    pclk = 1'b0;
    #1.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #1.0;
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_bench();
      end
    end
  end

  // through-bus
  logic [535:0] kvf_history1;
  logic [535:0] kvf_history2;
  int           kvf_known = 0;

  initial begin
    kvf_random = new(64'd7001);
    {kvf_i_side, kvf_i_data} = '0;
  end

  always @(posedge clk) begin
    logic [535:0] word;
    if (kvf_known >= 2 && {kvf_o_side, kvf_o_data} !== kvf_history2) begin
      fail($sformatf("through-bus out %h differs from the input of two cycles earlier %h", {kvf_o_side, kvf_o_data}, kvf_history2));
    end
    kvf_history2 = kvf_history1;
    kvf_history1 = {kvf_i_side, kvf_i_data};
    if (kvf_known < 2) begin
      kvf_known++;
    end
    for (int i = 0; i < 17; i++) begin
      word[32 * i +: 32] = kvf_random.word();
    end
    word[535:512] = 24'(kvf_random.word());
    {kvf_i_side, kvf_i_data} <= word;
  end

  // ready outputs stay low in reset and while the synchronizers release (two clk edges, four pclk edges)
  int clk_release_edges = 0;
  int pclk_release_edges = 0;

  always @(posedge clk or negedge clk) begin
    if (monitors_on) begin
      if ((prob_ready === 1'b1 || val_ready === 1'b1) && (rst_n !== 1'b1 || clk_release_edges < 2)) begin
        fail($sformatf("prob_ready %b val_ready %b while the clk domain is in reset", prob_ready, val_ready));
      end
      if (rst_n === 1'b1 && clk_release_edges >= 2 && ($isunknown(prob_ready) || $isunknown(val_ready) || $isunknown(res_valid))) begin
        fail("a clk-domain handshake output is unknown after reset");
      end
    end
    if (clk) begin
      if (rst_n !== 1'b1) begin
        clk_release_edges = 0;
      end else if (clk_release_edges < 2) begin
        clk_release_edges++;
      end
    end
  end

  always @(posedge pclk or negedge pclk) begin
    if (monitors_on) begin
      if (apb_pready === 1'b1 && (presetn !== 1'b1 || pclk_release_edges < 4)) begin
        fail("apb_pready high while the pclk domain is in reset");
      end
      if (presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && $isunknown(apb_pready)) begin
        fail("apb_pready unknown in an access phase");
      end
    end
    if (pclk) begin
      if (presetn !== 1'b1) begin
        pclk_release_edges = 0;
      end else if (pclk_release_edges < 4) begin
        pclk_release_edges++;
      end
    end
  end

  always @(negedge rst_n) begin
    #0.001;
    if (monitors_on && (prob_ready === 1'b1 || val_ready === 1'b1)) begin
      fail("a ready output did not fall with rst_n");
    end
  end

  always @(negedge presetn) begin
    #0.001;
    if (monitors_on && apb_pready === 1'b1) begin
      fail("apb_pready did not fall with presetn");
    end
  end

  // probability sender
  always @(posedge clk) begin
    bit taken;
    taken = prob_valid === 1'b1 && prob_ready === 1'b1;
    if (taken) begin
      if (!prob_real || !job_armed || job == null) begin
        fail("a probability beat was accepted outside a job");
      end else begin
        prob_cycle[prob_sent] = cycle;
        prob_sent++;
      end
    end
    if (job_armed && job != null && prob_sent < job.probability_beats()) begin
      if (prob_valid && prob_real && !taken) begin
        prob_valid <= 1'b1;
      end else if (prob_random.chance(prob_idle_pct)) begin
        prob_valid <= 1'b0;
        prob_real <= 1'b0;
      end else begin
        prob_valid <= 1'b1;
        prob_real <= 1'b1;
        prob_data <= job.probability_beat(prob_sent);
        prob_scale <= (prob_sent % TILES == 0) ? job.beat_scale(prob_sent) : prob_random.word();
      end
    end else begin
      prob_valid <= offer_idle;
      prob_real <= 1'b0;
      prob_data <= {prob_random.word(), prob_random.word(), prob_random.word(), prob_random.word()};
      prob_scale <= prob_random.word();
    end
  end

  // value sender
  always @(posedge clk) begin
    bit taken;
    taken = val_valid === 1'b1 && val_ready === 1'b1;
    if (taken) begin
      if (!value_real || !job_armed || job == null) begin
        fail("a value row was accepted outside a job");
      end else begin
        value_sent++;
      end
    end
    if (job_armed && job != null && value_sent < KEYS) begin
      if (val_valid && value_real && !taken) begin
        val_valid <= 1'b1;
      end else if (value_random.chance(value_idle_pct)) begin
        val_valid <= 1'b0;
        value_real <= 1'b0;
      end else begin
        val_valid <= 1'b1;
        value_real <= 1'b1;
        val_data <= job.value_beat(value_sent);
      end
    end else begin
      logic [511:0] noise;
      for (int i = 0; i < 16; i++) begin
        noise[32 * i +: 32] = value_random.word();
      end
      val_valid <= offer_idle;
      value_real <= 1'b0;
      val_data <= noise;
    end
  end

  // results back-pressure
  always @(posedge clk) begin
    if (res_hold_left > 0) begin
      res_hold_left--;
      res_ready <= 1'b0;
    end else if (res_long_permille > 0 && ready_random.range(0, 999) < res_long_permille) begin
      res_hold_left = ready_random.range(res_long_min, res_long_max);
      res_ready <= 1'b0;
    end else begin
      res_ready <= !ready_random.chance(res_short_pct);
    end
  end

  // result checker
  bit          result_held = 1'b0;
  logic [31:0] result_held_data;

  int clk_reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (monitors_on && clk_reset_edges >= 1 && res_valid !== 1'b0) begin
        fail("res_valid not low while the clk domain is in reset");
      end
      clk_reset_edges++;
    end else begin
      clk_reset_edges = 0;
    end
  end

  always @(posedge clk) begin
    if (monitors_on && rst_n === 1'b1 && clk_release_edges >= 2) begin
      if (result_held && (res_valid !== 1'b1 || res_data !== result_held_data)) begin
        fail("a result beat changed or was withdrawn before res_ready took it");
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        check_result(res_data);
      end
      result_held = res_valid === 1'b1 && res_ready !== 1'b1;
      result_held_data = res_data;
    end else begin
      result_held = 1'b0;
    end
  end

  function automatic void check_result(logic [31:0] data);
    int group;
    int row;
    int pair;
    int base;
    if (job == null || !job_armed || result_count >= job.result_beats()) begin
      fail($sformatf("unexpected result beat %h", data));
      return;
    end
    if (data !== job.result[result_count]) begin
      group = result_count / BEATS_PER_GROUP;
      row = (result_count / (COLUMNS / 2)) % ROWS;
      pair = result_count % (COLUMNS / 2);
      base = (group * ROWS + row) * COLUMNS + 2 * pair;
      fail($sformatf("result group %0d row %0d columns %0d,%0d: got %h, expected %h (acc %0d, %0d, scale %h)",
                     group, row, 2 * pair, 2 * pair + 1, data, job.result[result_count],
                     job.accumulator[base], job.accumulator[base + 1], job.get_scale(group, row)));
    end
    result_cycle[result_count] = cycle;
    result_count++;
    if (result_count % BEATS_PER_GROUP == 0) begin
      group_done_cycle.push_back(cycle);
    end
  endfunction

  // stimulus
  class stimulus;
    random_stream random;
    logic [63:0]  wanted [ROWS];

    function new(longint unsigned seed);
      random = new(seed);
      foreach (wanted[r]) wanted[r] = '0;
    endfunction

    function logic [31:0] scale();
      logic [31:0] word;
      word = random.word();
      word[30:23] = 8'(random.range(112, 140));
      return word;
    endfunction

    function avu_job new_job(avu_config_t settings);
      avu_job made;
      made = new(settings);
      for (int k = 0; k < KEYS; k++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          made.set_value(k, c, byte'(random.word()));
        end
      end
      for (int g = 0; g < made.groups; g++) begin
        for (int r = 0; r < ROWS; r++) begin
          made.set_scale(g, r, scale());
        end
      end
      return made;
    endfunction

    function logic [63:0] random_mask(int percent);
      logic [63:0] mask;
      for (int t = 0; t < TILES; t++) begin
        mask[t] = random.chance(percent);
      end
      return mask;
    endfunction

    function logic [63:0] mask_of_size(int count);
      logic [63:0] mask;
      int          placed;
      mask = '0;
      placed = 0;
      while (placed < count) begin
        int tile;
        tile = random.range(0, TILES - 1);
        if (!mask[tile]) begin
          mask[tile] = 1'b1;
          placed++;
        end
      end
      return mask;
    endfunction

    function void want_all(logic [63:0] mask);
      foreach (wanted[r]) wanted[r] = mask;
    endfunction

    // wanted tiles get one visible key at or above THRESH, every other visible key stays below it
    function void fill_group(avu_job made, int group);
      int thresh;
      thresh = int'(made.settings.thresh);
      for (int r = 0; r < ROWS; r++) begin
        for (int t = 0; t < TILES; t++) begin
          int visible [$];
          for (int i = 0; i < TILE_KEYS; i++) begin
            int key;
            int p;
            key = TILE_KEYS * t + i;
            if (!key_visible(made.settings, group, r, key)) begin
              p = random.range(0, 255);
            end else begin
              visible.push_back(key);
              p = (thresh == 0) ? random.range(0, 255) : random.range(0, thresh - 1);
            end
            made.set_probability(group, r, key, 8'(p));
          end
          if (wanted[r][t] && visible.size() > 0) begin
            made.set_probability(group, r, visible[random.range(0, visible.size() - 1)], 8'(random.range(thresh, 255)));
          end
        end
      end
    endfunction

    function void fill_random(avu_job made, int group, int percent);
      foreach (wanted[r]) wanted[r] = random_mask(percent);
      fill_group(made, group);
    endfunction

    // rows paired at random share a base of tiles, and each row adds a few of its own
    function void want_hidden_partners(int shared, int own);
      int order [ROWS];
      foreach (order[r]) order[r] = r;
      for (int r = ROWS - 1; r > 0; r--) begin
        int other;
        int kept;
        other = random.range(0, r);
        kept = order[r];
        order[r] = order[other];
        order[other] = kept;
      end
      for (int p = 0; p < PAIRS; p++) begin
        logic [63:0] base;
        base = mask_of_size(shared);
        wanted[order[2 * p]] = base | mask_of_size(random.range(0, own));
        wanted[order[2 * p + 1]] = base | mask_of_size(random.range(0, own));
      end
    endfunction

    // every row draws a few tiles from a small pool, so overlaps tie often
    function void want_from_pool(int pool_size, int low, int high);
      int pool [$];
      while (pool.size() < pool_size) begin
        int tile;
        tile = random.range(0, TILES - 1);
        if (!(tile inside {pool})) begin
          pool.push_back(tile);
        end
      end
      foreach (wanted[r]) begin
        wanted[r] = '0;
        repeat (random.range(low, high)) begin
          wanted[r][pool[random.range(0, pool_size - 1)]] = 1'b1;
        end
      end
    endfunction

    // causal boundary: even rows survive on key qpos, odd rows only reach THRESH on key qpos+1, which is hidden
    function void fill_boundary(avu_job made, int group);
      int thresh;
      thresh = int'(made.settings.thresh);
      fill_random(made, group, 30);
      for (int r = 0; r < ROWS; r++) begin
        longint qpos;
        int     tile;
        qpos = query_position(made.settings, group, r);
        if (qpos + 1 >= KEYS) begin
          continue;
        end
        tile = int'(qpos) / TILE_KEYS;
        for (int i = 0; i < TILE_KEYS; i++) begin
          made.set_probability(group, r, TILE_KEYS * tile + i, 8'(thresh - 1));
        end
        if (r % 2 == 0) begin
          made.set_probability(group, r, int'(qpos), 8'(thresh));
          made.set_probability(group, r, int'(qpos) + 1, 8'd255);
        end else begin
          made.set_probability(group, r, int'(qpos) + 1, 8'(thresh));
        end
      end
    endfunction
  endclass

  stimulus stim;

  function automatic avu_config_t make_settings(int thresh, bit causal, int qbase, int last_group);
    avu_config_t settings;
    settings.thresh = 8'(thresh);
    settings.causal = causal;
    settings.qbase = 12'(qbase);
    settings.last_group = 8'(last_group);
    return settings;
  endfunction

  // TILES of a group under the specified greedy pairing and under three wrong rules
  typedef enum int {
    PAIR_GREEDY,
    PAIR_LEAST,
    PAIR_TIE_HIGH,
    PAIR_IN_ORDER
  } pairing_rule_t;

  function automatic int pairing_tiles(logic [63:0] masks [ROWS], pairing_rule_t rule);
    bit taken [ROWS];
    int total;
    foreach (taken[r]) taken[r] = 1'b0;
    total = 0;
    for (int a = 0; a < ROWS; a++) begin
      int best;
      int best_overlap;
      if (taken[a]) continue;
      taken[a] = 1'b1;
      best = -1;
      best_overlap = 0;
      for (int b = a + 1; b < ROWS; b++) begin
        int overlap;
        bit better;
        if (taken[b]) continue;
        overlap = popcount64(masks[a] & masks[b]);
        case (rule)
          PAIR_GREEDY: better = best < 0 || overlap > best_overlap;
          PAIR_LEAST: better = best < 0 || overlap < best_overlap;
          PAIR_TIE_HIGH: better = best < 0 || overlap >= best_overlap;
          default: better = best < 0;
        endcase
        if (better) begin
          best = b;
          best_overlap = overlap;
        end
      end
      taken[best] = 1'b1;
      total += popcount64(masks[a] | masks[best]);
    end
    return total;
  endfunction

  function automatic bit pairing_separates(logic [63:0] masks [ROWS], bit with_ties);
    int greedy;
    greedy = pairing_tiles(masks, PAIR_GREEDY);
    if (with_ties && greedy == pairing_tiles(masks, PAIR_TIE_HIGH)) begin
      return 1'b0;
    end
    return greedy != pairing_tiles(masks, PAIR_LEAST) && greedy != pairing_tiles(masks, PAIR_IN_ORDER);
  endfunction

  // apb master, one process, so that each access is expanded once
  typedef enum int {
    APB_RAW,
    APB_WRITE,
    APB_READ,
    APB_EXPECT,
    APB_COUNTER
  } apb_kind_t;

  bit          apb_pending = 1'b0;
  apb_kind_t   apb_kind;
  bit          apb_op_write;
  logic [11:0] apb_op_address;
  logic [31:0] apb_op_data;
  bit          apb_op_error;
  logic [31:0] apb_rdata;
  logic        apb_error;
  int          apb_waits;
  bit          apb_aborted;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    // a request waiting at the negative edge after a completion goes out back to back, with no idle cycle
    forever begin
      @(negedge pclk);
      if (!apb_pending) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_paddr = 12'(apb_random.word());
        apb_pwdata = apb_random.word();
        continue;
      end
      apb_rdata = 'x;
      apb_error = 1'bx;
      apb_waits = 0;
      apb_aborted = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_op_write;
      apb_paddr = apb_op_address;
      apb_pwdata = apb_op_write ? apb_op_data : apb_random.word();
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        apb_aborted = 1'b1;
      end else begin
        @(negedge pclk);
        apb_penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (presetn !== 1'b1) begin
            apb_aborted = 1'b1;
            break;
          end
          if (apb_pready === 1'b1) begin
            apb_rdata = apb_prdata;
            apb_error = apb_pslverr;
            break;
          end
          apb_waits++;
          if (apb_waits > APB_WAIT_LIMIT) begin
            fail($sformatf("apb access to %h never completed", apb_op_address));
            break;
          end
        end
      end

      if (apb_kind != APB_RAW) begin
        if (apb_aborted) begin
          fail($sformatf("access to %h cut by presetn", apb_op_address));
        end else if (apb_error !== apb_op_error) begin
          fail($sformatf("%s %h: pslverr %b, expected %b", apb_op_write ? "write to" : "read of", apb_op_address, apb_error, apb_op_error));
        end else if (apb_kind == APB_COUNTER && apb_waits == 0) begin
          fail($sformatf("counter read of %h completed without the handshake", apb_op_address));
        end else if (apb_kind != APB_COUNTER && apb_waits != 0) begin
          fail($sformatf("access to %h took %0d wait states", apb_op_address, apb_waits));
        end else if (!apb_op_write && apb_op_error && apb_rdata !== 32'h0) begin
          fail($sformatf("read of %h with pslverr returned %h, not 0", apb_op_address, apb_rdata));
        end else if (apb_kind == APB_EXPECT && apb_rdata !== apb_op_data) begin
          fail($sformatf("read of %h returned %h, expected %h", apb_op_address, apb_rdata, apb_op_data));
        end
      end

      apb_pending = 1'b0;
    end
  end

  task automatic apb_call(apb_kind_t kind, bit write, logic [11:0] address, logic [31:0] data, bit expect_error);
    apb_kind = kind;
    apb_op_write = write;
    apb_op_address = address;
    apb_op_data = data;
    apb_op_error = expect_error;
    apb_pending = 1'b1;
    wait (!apb_pending);
  endtask

  task automatic apb_raw(bit write, logic [11:0] address, logic [31:0] data);
    apb_call(APB_RAW, write, address, data, 1'b0);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error);
    apb_call(APB_WRITE, 1'b1, address, data, expect_error);
  endtask

  task automatic apb_read(logic [11:0] address, bit expect_error);
    apb_call(APB_READ, 1'b0, address, '0, expect_error);
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected);
    apb_call(APB_EXPECT, 1'b0, address, expected, 1'b0);
  endtask

  task automatic read_counter(logic [11:0] address);
    apb_call(APB_COUNTER, 1'b0, address, '0, 1'b0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // resets
  task automatic clk_reset_assert();
    @(negedge clk);
    #(clk_half_ns / 2.0);
    rst_n = 1'b0;
    job_armed = 1'b0;
    job = null;
  endtask

  task automatic clk_reset_release();
    @(negedge clk);
    #(clk_half_ns / 2.0);
    rst_n = 1'b1;
  endtask

  task automatic clk_reset_pulse(int low_cycles);
    clk_reset_assert();
    wait_cycles(low_cycles);
    clk_reset_release();
  endtask

  task automatic pclk_reset_assert();
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
  endtask

  task automatic pclk_reset_release();
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  // job control, one process for the same reason as the apb master
  typedef enum int {
    JOB_CONFIGURE,
    JOB_EXPECT_SETTINGS,
    JOB_START,
    JOB_START_AFTER_RESET,
    JOB_FINISH,
    JOB_RUN,
    JOB_WAIT_IDLE
  } job_kind_t;

  bit          control_pending = 1'b0;
  job_kind_t   control_kind;
  avu_job      control_job;
  avu_config_t control_settings;
  int          control_limit;

  initial begin
    forever begin
      wait (control_pending);

      if (control_kind == JOB_CONFIGURE || control_kind == JOB_RUN) begin
        if (control_kind == JOB_RUN) begin
          control_settings = control_job.settings;
        end
        apb_write(ADDR_THRESH, 32'(control_settings.thresh) | (apb_random.word() & 32'hFFFF_FF00), 1'b0);
        apb_write(ADDR_CAUSAL, 32'(control_settings.causal) | (apb_random.word() & 32'hFFFF_FFFE), 1'b0);
        apb_write(ADDR_QBASE, 32'(control_settings.qbase) | (apb_random.word() & 32'hFFFF_F000), 1'b0);
        apb_write(ADDR_LAST_GROUP, 32'(control_settings.last_group) | (apb_random.word() & 32'hFFFF_FF00), 1'b0);
      end

      if (control_kind == JOB_CONFIGURE || control_kind == JOB_EXPECT_SETTINGS || control_kind == JOB_RUN) begin
        apb_expect(ADDR_THRESH, 32'(control_settings.thresh));
        apb_expect(ADDR_CAUSAL, 32'(control_settings.causal));
        apb_expect(ADDR_QBASE, 32'(control_settings.qbase));
        apb_expect(ADDR_LAST_GROUP, 32'(control_settings.last_group));
      end

      // arm the job before START, because the unit may take beats before this process sees the write complete.
      // right after a clk reset START may still meet the synchronized reset status and be refused.
      if (control_kind == JOB_START || control_kind == JOB_START_AFTER_RESET || control_kind == JOB_RUN) begin
        longint released;
        control_job.evaluate();
        prob_sent = 0;
        value_sent = 0;
        result_count = 0;
        group_done_cycle.delete();
        job = control_job;
        released = cycle;
        for (int attempt = 0; attempt < 20; attempt++) begin
          job_armed = 1'b1;
          apb_raw(1'b1, ADDR_CTRL, 32'h1);
          if (apb_error === 1'b0 && !apb_aborted && apb_waits == 0) begin
            break;
          end
          job_armed = 1'b0;
          if (control_kind != JOB_START_AFTER_RESET || cycle - released > 80) begin
            fail($sformatf("START refused %0d cycles after the request: pslverr %b, waits %0d", cycle - released, apb_error, apb_waits));
            break;
          end
        end
      end

      if (control_kind == JOB_FINISH || control_kind == JOB_RUN) begin
        longint started;
        started = cycle;
        while (job != null && result_count < job.result_beats() && cycle - started <= control_limit) begin
          @(posedge clk);
        end
        if (job == null) begin
          fail("the job was lost");
        end else if (result_count < job.result_beats()) begin
          fail($sformatf("job stalled: %0d of %0d result beats, %0d of %0d probability beats, %0d of %0d value rows",
                         result_count, job.result_beats(), prob_sent, job.probability_beats(), value_sent, KEYS));
        end else begin
          if (prob_sent != job.probability_beats() || value_sent != KEYS) begin
            fail($sformatf("job ended after %0d probability beats and %0d value rows", prob_sent, value_sent));
          end
          for (int i = 0; i < 10; i++) begin
            apb_read(ADDR_STATUS, 1'b0);
            if (apb_rdata === 32'h0) begin
              break;
            end
          end
          if (apb_rdata !== 32'h0) begin
            fail($sformatf("STATUS reads %h after the last result beat", apb_rdata));
          end
          read_counter(ADDR_TILES);
          if (apb_rdata !== 32'(job.tiles_total())) begin
            fail($sformatf("TILES reads %0d, expected %0d", apb_rdata, job.tiles_total()));
          end
          read_counter(ADDR_GROUPS_DONE);
          if (apb_rdata !== 32'(job.groups)) begin
            fail($sformatf("GROUPS_DONE reads %0d, expected %0d", apb_rdata, job.groups));
          end
          $display("job done: %0d groups, %0d pair-tiles, %0d result beats, %0d cycles",
                   job.groups, job.tiles_total(), result_count, cycle - started);
        end
        job_armed = 1'b0;
      end

      if (control_kind == JOB_WAIT_IDLE) begin
        for (int i = 0; i < control_limit; i++) begin
          apb_read(ADDR_STATUS, 1'b0);
          if (apb_rdata === 32'h0) begin
            break;
          end
        end
        if (apb_rdata !== 32'h0) begin
          fail($sformatf("STATUS reads %h, the unit does not return to idle", apb_rdata));
        end
      end

      control_pending = 1'b0;
    end
  end

  task automatic control(job_kind_t kind, avu_job target, avu_config_t settings, int limit);
    control_kind = kind;
    control_job = target;
    control_settings = settings;
    control_limit = limit;
    control_pending = 1'b1;
    wait (!control_pending);
  endtask

  task automatic configure(avu_config_t settings);
    control(JOB_CONFIGURE, null, settings, 0);
  endtask

  task automatic expect_settings(avu_config_t settings);
    control(JOB_EXPECT_SETTINGS, null, settings, 0);
  endtask

  task automatic start_job(avu_job target);
    control(JOB_START, target, target.settings, 0);
  endtask

  task automatic start_job_after_reset(avu_job target);
    control(JOB_START_AFTER_RESET, target, target.settings, 0);
  endtask

  task automatic finish_job(int limit);
    control(JOB_FINISH, null, '0, limit);
  endtask

  task automatic run_job(avu_job target, int limit);
    control(JOB_RUN, target, target.settings, limit);
  endtask

  task automatic wait_status_idle(int tries);
    control(JOB_WAIT_IDLE, null, '0, tries);
  endtask

  task automatic streams_at_full_rate();
    prob_idle_pct = 0;
    value_idle_pct = 0;
    res_short_pct = 0;
    res_long_permille = 0;
  endtask

  function automatic longint group_interval(int group);
    return group_done_cycle[group] - group_done_cycle[group - 1];
  endfunction

  // steady state runs from group 2 to the last group but one. the last group is left out because its drain
  // no longer shares the register-file read port with a following walk, so it ends early.
  function automatic int last_steady_group(avu_job made);
    return made.groups - 2;
  endfunction

  function automatic void report_tile_rate(avu_job made, string name);
    longint cycles;
    int     tiles;
    real    rate;
    if (group_done_cycle.size() != made.groups) begin
      fail("group timing missing");
      return;
    end
    tiles = 0;
    for (int g = 1; g < made.groups; g++) begin
      $display("%s group %0d: %0d pair-tiles, %0d cycles", name, g, made.group_tiles[g], group_interval(g));
      if (g >= 2 && g <= last_steady_group(made)) begin
        tiles += made.group_tiles[g];
      end
    end
    cycles = group_done_cycle[last_steady_group(made)] - group_done_cycle[1];
    rate = real'(cycles) / real'(tiles);
    $display("FIGURE %s_cycles_per_tile %0.3f", name, rate);
    if (rate > TILE_CYCLES_BOUND) begin
      fail($sformatf("%s: %0.3f cycles per pair-tile, bound %0.2f", name, rate, TILE_CYCLES_BOUND));
    end
  endfunction

  // mean steady period against max(W, I, (W + I + L) / 2), with L at most 64 cycles. the ingress
  // term I matters below 64 pair-tiles, where one group's beats take longer than its walk
  function automatic void report_ingress_period(avu_job made, string name, bit judged);
    real walk;
    real ingress;
    real bound;
    real period;
    if (group_done_cycle.size() != made.groups) begin
      fail("group timing missing");
      return;
    end
    for (int g = 1; g < made.groups; g++) begin
      $display("%s group %0d: %0d pair-tiles, %0d cycles", name, g, made.group_tiles[g], group_interval(g));
    end
    walk = 0.0;
    for (int g = 2; g <= last_steady_group(made); g++) begin
      walk += real'(made.group_tiles[g] * TILE_CYCLES);
    end
    walk = walk / real'(last_steady_group(made) - 1);
    ingress = real'(ROWS * TILES);
    bound = (walk + ingress + 64.0) / 2.0;
    if (walk > bound) begin
      bound = walk;
    end
    if (ingress > bound) begin
      bound = ingress;
    end
    period = real'(group_done_cycle[last_steady_group(made)] - group_done_cycle[1]) / real'(last_steady_group(made) - 1);
    $display("FIGURE %s_group_cycles %0.1f", name, period);
    if (judged && period > bound) begin
      fail($sformatf("%s: %0.1f cycles per group, bound %0.1f", name, period, bound));
    end
  endfunction

  // sustained dense stream
  task automatic test_workload();
    avu_job made;
    longint interval;
    streams_at_full_rate();
    made = stim.new_job(make_settings(8, 1'b0, 0, 4));
    stim.want_all('1);
    for (int g = 0; g < made.groups; g++) begin
      stim.fill_group(made, g);
    end
    run_job(made, 200_000);
    for (int g = 0; g < made.groups; g++) begin
      if (made.group_tiles[g] != ROWS / 2 * TILES) begin
        fail($sformatf("workload group %0d has %0d pair-tiles, not dense", g, made.group_tiles[g]));
      end
    end
    if (group_done_cycle.size() != made.groups) begin
      fail("group timing missing");
      return;
    end
    for (int g = 1; g < made.groups; g++) begin
      $display("dense group %0d: %0d cycles after group %0d", g, group_interval(g), g - 1);
    end
    interval = group_interval(last_steady_group(made));
    $display("FIGURE dense_group_cycles %0d", interval);
    $display("FIGURE mac_rows %0d", MAC_ROWS);
    for (int g = 2; g <= last_steady_group(made); g++) begin
      if (group_interval(g) != DENSE_GROUP_CYCLES) begin
        fail($sformatf("dense group %0d took %0d cycles, expected %0d", g, group_interval(g), DENSE_GROUP_CYCLES));
      end
    end
  endtask

  // rows k and 15-k share a 32-tile mask
  task automatic test_mirror();
    avu_job made;
    longint worst;
    int     short_sizes[2] = '{8, 9};
    streams_at_full_rate();
    made = stim.new_job(make_settings(64, 1'b0, 0, 5));
    for (int g = 0; g < made.groups; g++) begin
      for (int k = 0; k < ROWS / 2; k++) begin
        stim.wanted[k] = stim.mask_of_size(32);
        stim.wanted[ROWS - 1 - k] = stim.wanted[k];
      end
      stim.fill_group(made, g);
    end
    run_job(made, 300_000);
    if (group_done_cycle.size() != made.groups) begin
      fail("group timing missing");
      return;
    end
    worst = 0;
    for (int g = 1; g < made.groups; g++) begin
      longint stall;
      stall = group_interval(g) - made.group_tiles[g] * TILE_CYCLES;
      $display("mirror group %0d: %0d pair-tiles, %0d cycles, stall %0d", g, made.group_tiles[g], group_interval(g), stall);
      if (g <= last_steady_group(made) && stall > worst) begin
        worst = stall;
      end
    end
    $display("FIGURE mirror_group_cycles %0d", group_interval(last_steady_group(made)));
    $display("FIGURE mirror_stall_cycles %0d", worst);
    if (worst > GROUP_CHANGE_STALL_BOUND) begin
      fail($sformatf("group-change stall %0d cycles, bound %0d", worst, GROUP_CHANGE_STALL_BOUND));
    end

    // one-tile mirrored pairs behind a mirrored group: every pair waits for a row still being drained,
    // so fresh flushes are held while the next pair is already chosen
    made = stim.new_job(make_settings(64, 1'b0, 0, 1));
    for (int k = 0; k < ROWS / 2; k++) begin
      stim.wanted[k] = stim.mask_of_size(32);
      stim.wanted[ROWS - 1 - k] = stim.wanted[k];
    end
    stim.fill_group(made, 0);
    for (int k = 0; k < ROWS / 2; k++) begin
      stim.wanted[k] = 64'h1 << (8 * k);
      stim.wanted[ROWS - 1 - k] = stim.wanted[k];
    end
    stim.fill_group(made, 1);
    run_job(made, 100_000);

    test_single_ready_pair();
    test_fallback_picks();

    // short mirrored masks, where each pair's walk is shorter than the drain of the rows it waits for
    foreach (short_sizes[i]) begin
      made = stim.new_job(make_settings(64, 1'b0, 0, 7));
      for (int g = 0; g < made.groups; g++) begin
        for (int k = 0; k < ROWS / 2; k++) begin
          stim.wanted[k] = stim.mask_of_size(short_sizes[i]);
          stim.wanted[ROWS - 1 - k] = stim.wanted[k];
        end
        stim.fill_group(made, g);
      end
      run_job(made, 400_000);
      report_tile_rate(made, $sformatf("mirror%0d", short_sizes[i]));
    end
  endtask

  // at the change to group 1 only pair 3 (3,15) has both rows commanded. rows 0 to 3 have been commanded,
  // rows 4 to 13 wait behind group 0's long pair (4,5), and rows 14 and 15 formed group 0's empty pair.
  // pair 6 (6,8) has the lowest later row but a single tile, so taking it first would hold its fresh
  // flush until rows 4 to 8 have drained. the walk of group 1 is measured at the probability port, where
  // group 2 and then group 3 resume when the walker has issued the last tile of group 0 and of group 1
  task automatic test_single_ready_pair();
    avu_job      made;
    int          plan_a [2][PAIRS];
    int          plan_b [2][PAIRS];
    int          plan_range [PAIRS];
    logic [63:0] spread;
    longint      walk;
    longint      limit;
    streams_at_full_rate();
    made = stim.new_job(make_settings(64, 1'b0, 0, 3));
    plan_a = '{'{0, 1, 2, 3, 4, 6, 12, 14}, '{0, 1, 2, 3, 4, 5, 6, 7}};
    plan_b = '{'{8, 9, 10, 11, 5, 7, 13, 15}, '{13, 12, 11, 15, 10, 9, 8, 14}};

    // group 0: pairs (0,8) (1,9) (2,10) (3,11) of 4 tiles, (4,5) of 52, (6,7) and (12,13) of one, (14,15) empty
    stim.want_all('0);
    for (int p = 0; p < 4; p++) begin
      stim.wanted[p] = 64'hF << (2 * p);
      stim.wanted[p + 8] = stim.wanted[p];
    end
    stim.wanted[4] = {2'b00, {52{1'b1}}, 10'h000};
    stim.wanted[5] = stim.wanted[4];
    stim.wanted[6] = 64'h1 << 62;
    stim.wanted[7] = stim.wanted[6];
    stim.wanted[12] = 64'h1 << 63;
    stim.wanted[13] = stim.wanted[12];
    stim.fill_group(made, 0);

    // group 1: pairs (0,13) (1,12) (2,11) (3,15) (4,10) (5,9) (6,8) (7,14). pair 6 has tile 60 alone and
    // the others ten-tile ranges, except pair 3, which has three tiles of each range and tiles 62 and 63
    plan_range = '{0, 1, 2, 0, 3, 4, 0, 5};
    spread = 64'h3 << 62;
    for (int i = 0; i < 6; i++) begin
      spread |= 64'h7 << (10 * i);
    end
    for (int p = 0; p < PAIRS; p++) begin
      logic [63:0] mask;
      if (p == 3) begin
        mask = spread;
      end else if (p == 6) begin
        mask = 64'h1 << 60;
      end else begin
        mask = 64'h3FF << (10 * plan_range[p]);
      end
      stim.wanted[plan_a[1][p]] = mask;
      stim.wanted[plan_b[1][p]] = mask;
    end
    stim.fill_group(made, 1);

    stim.fill_random(made, 2, 10);
    stim.fill_random(made, 3, 10);
    run_job(made, 100_000);

    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (made.pair_row_a[g * PAIRS + p] != plan_a[g][p] || made.pair_row_b[g * PAIRS + p] != plan_b[g][p]) begin
          fail($sformatf("single ready pair: group %0d pair %0d is (%0d,%0d), planned (%0d,%0d)", g, p,
                         made.pair_row_a[g * PAIRS + p], made.pair_row_b[g * PAIRS + p], plan_a[g][p], plan_b[g][p]));
        end
      end
    end

    // beat 32 of each group, because the input buffers take the first few beats before the bank is free
    if (!prob_cycle.exists(3 * ROWS * TILES + 32)) begin
      fail("single ready pair: probability timing missing");
      return;
    end
    walk = prob_cycle[3 * ROWS * TILES + 32] - prob_cycle[2 * ROWS * TILES + 32];
    limit = made.group_tiles[1] * TILE_CYCLES + TILE_CYCLES;
    $display("single ready pair: group 1 walked %0d cycles for %0d pair-tiles", walk, made.group_tiles[1]);
    if (walk > limit) begin
      fail($sformatf("single ready pair: group 1 took %0d cycles, bound %0d", walk, limit));
    end
  endtask

  // group 1 starts while rows 7 to 15 still wait for their drain commands, so only pair 0 (0,1) is
  // clear. the next two picks come before row 7 is commanded and fall back to pair 5 (6,7), then pair 3
  // (4,8). pair 0 has been walked by then, so a fallback that lands on it walks it twice
  task automatic test_fallback_picks();
    avu_job made;
    int     plan_a [PAIRS];
    int     plan_b [PAIRS];
    int     plan_first [PAIRS];
    int     plan_size [PAIRS];
    streams_at_full_rate();
    made = stim.new_job(make_settings(64, 1'b0, 0, 1));
    plan_a = '{0, 2, 3, 4, 5, 6, 9, 10};
    plan_b = '{1, 15, 14, 8, 13, 7, 12, 11};
    plan_first = '{0, 3, 8, 1, 13, 2, 18, 23};
    plan_size = '{1, 5, 5, 2, 5, 1, 5, 5};

    for (int k = 0; k < ROWS / 2; k++) begin
      stim.wanted[k] = stim.mask_of_size(16);
      stim.wanted[ROWS - 1 - k] = stim.wanted[k];
    end
    stim.fill_group(made, 0);

    for (int p = 0; p < PAIRS; p++) begin
      logic [63:0] mask;
      mask = ((64'h1 << plan_size[p]) - 1) << plan_first[p];
      stim.wanted[plan_a[p]] = mask;
      stim.wanted[plan_b[p]] = mask;
    end
    stim.fill_group(made, 1);
    run_job(made, 20_000);

    for (int p = 0; p < PAIRS; p++) begin
      if (made.pair_row_a[PAIRS + p] != plan_a[p] || made.pair_row_b[PAIRS + p] != plan_b[p]) begin
        fail($sformatf("fallback picks: group 1 pair %0d is (%0d,%0d), planned (%0d,%0d)", p,
                       made.pair_row_a[PAIRS + p], made.pair_row_b[PAIRS + p], plan_a[p], plan_b[p]));
      end
    end
  endtask

  // rows 0 and 8 keep every tile, rows i and i+8 only tile i
  task automatic test_case2();
    avu_job made;
    streams_at_full_rate();
    made = stim.new_job(make_settings(100, 1'b0, 0, 5));
    stim.wanted[0] = '1;
    stim.wanted[8] = '1;
    for (int i = 1; i < 8; i++) begin
      stim.wanted[i] = 64'h1 << i;
      stim.wanted[i + 8] = 64'h1 << i;
    end
    for (int g = 0; g < made.groups; g++) begin
      stim.fill_group(made, g);
    end
    run_job(made, 100_000);
    report_tile_rate(made, "case2");
  endtask

  // back-to-back groups of 64 to 80 pair-tiles, so ingress and compute run at the same rate
  task automatic test_backtoback();
    avu_job made;
    streams_at_full_rate();
    made = stim.new_job(make_settings(30, 1'b0, 0, 7));
    for (int g = 0; g < made.groups; g++) begin
      int total;
      total = stim.random.range(64, 80);
      for (int p = 0; p < PAIRS; p++) begin
        stim.wanted[2 * p] = stim.mask_of_size(total / PAIRS + ((p < total % PAIRS) ? 1 : 0));
        stim.wanted[2 * p + 1] = stim.wanted[2 * p];
      end
      stim.fill_group(made, g);
    end
    run_job(made, 100_000);
    report_tile_rate(made, "backtoback");

    // groups of 32 pair-tiles, where a group's drain shares the register-file read port with the next
    // walk. the drain must not be the limit, so ingress sets the period. with MAC_ROWS = 1 the walk
    // is as long as the ingress and the period rests on L, which no rate bounds there, so that
    // build only prints the figure
    made = stim.new_job(make_settings(30, 1'b0, 0, 7));
    for (int g = 0; g < made.groups; g++) begin
      for (int p = 0; p < PAIRS; p++) begin
        stim.wanted[2 * p] = stim.mask_of_size(4);
        stim.wanted[2 * p + 1] = stim.wanted[2 * p];
      end
      stim.fill_group(made, g);
    end
    run_job(made, 100_000);
    report_ingress_period(made, "short", MAC_ROWS == 2);
  endtask

  task automatic test_backpressure();
    avu_job made;
    prob_idle_pct = 20;
    value_idle_pct = 10;
    res_short_pct = 30;
    res_long_permille = 3;
    res_long_min = 50;
    res_long_max = 600;
    made = stim.new_job(make_settings(120, 1'b0, 0, 2));
    for (int g = 0; g < made.groups; g++) begin
      stim.fill_random(made, g, stim.random.range(30, 70));
    end
    run_job(made, 400_000);
    $display("FIGURE backpressure_beats %0d", result_count);

    // stop-go behind a dense group
    res_long_permille = 0;
    res_short_pct = 50;
    made = stim.new_job(make_settings(0, 1'b0, 0, 0));
    stim.want_all('1);
    stim.fill_group(made, 0);
    run_job(made, 100_000);
  endtask

  task automatic test_clk_reset();
    avu_job      made;
    avu_config_t settings;

    // status and refusals while the clk domain is held in reset
    prob_idle_pct = 10;
    value_idle_pct = 10;
    res_short_pct = 10;
    clk_reset_assert();
    wait_pclk(6);
    apb_expect(ADDR_STATUS, 32'h2);
    apb_write(ADDR_CTRL, 32'h1, 1'b1);
    apb_read(ADDR_TILES, 1'b1);
    apb_read(ADDR_GROUPS_DONE, 1'b1);
    settings = make_settings(77, 1'b1, 300, 1);
    configure(settings);
    clk_reset_release();
    made = stim.new_job(settings);
    for (int g = 0; g < made.groups; g++) begin
      stim.fill_random(made, g, 40);
    end
    start_job_after_reset(made);
    finish_job(200_000);

    // mid-traffic, during ingress with both links moving
    settings = make_settings(90, 1'b0, 0, 2);
    made = stim.new_job(settings);
    for (int g = 0; g < made.groups; g++) begin
      stim.fill_random(made, g, 50);
    end
    configure(settings);
    start_job(made);
    wait (value_sent >= 500 && prob_sent >= 500);
    @(posedge clk iff (prob_valid === 1'b1 && prob_ready === 1'b1 && val_valid === 1'b1 && val_ready === 1'b1));
    clk_reset_pulse(5);
    wait_pclk(10);
    wait_status_idle(10);
    expect_settings(settings);
    read_counter(ADDR_TILES);
    if (apb_rdata !== 32'h0) begin
      fail($sformatf("TILES reads %0d after a clk reset", apb_rdata));
    end
    read_counter(ADDR_GROUPS_DONE);
    if (apb_rdata !== 32'h0) begin
      fail($sformatf("GROUPS_DONE reads %0d after a clk reset", apb_rdata));
    end
    settings = make_settings(10, 1'b1, 1000, 1);
    made = stim.new_job(settings);
    for (int g = 0; g < made.groups; g++) begin
      stim.fill_random(made, g, 60);
    end
    configure(settings);
    start_job(made);

    // mid-traffic, during the drain under back-pressure
    res_short_pct = 40;
    wait (result_count >= 200);
    clk_reset_pulse(3);
    wait_pclk(10);
    wait_status_idle(10);
    made = stim.new_job(settings);
    for (int g = 0; g < made.groups; g++) begin
      stim.fill_random(made, g, 30);
    end
    start_job_after_reset(made);
    finish_job(200_000);

    // a clk reset at every cycle offset of a START handshake
    res_short_pct = 0;
    settings = make_settings(200, 1'b0, 0, 0);
    configure(settings);
    for (int offset = 0; offset < 80; offset++) begin
      avu_job probe;
      probe = stim.new_job(settings);
      stim.fill_random(probe, 0, 10);
      probe.evaluate();
      prob_sent = 0;
      value_sent = 0;
      result_count = 0;
      job = probe;
      job_armed = 1'b1;
      fork
        apb_write(ADDR_CTRL, 32'h1, 1'b0);
        begin
          @(posedge pclk iff (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1));
          wait_cycles(offset);
          clk_reset_pulse(2);
        end
      join
      wait_cycles(150);
      wait_status_idle(4);

      // the next START must run, then a reset ends it again
      start_job(probe);
      wait_cycles(100);
      if (prob_sent == 0 || value_sent == 0) begin
        fail($sformatf("offset %0d: the START after the cut one did not start a job", offset));
      end
      apb_expect(ADDR_STATUS, 32'h1);
      clk_reset_pulse(2);
      wait_cycles(150);
      wait_status_idle(4);
    end
    made = stim.new_job(settings);
    stim.fill_random(made, 0, 50);
    run_job(made, 100_000);

    // counter reads cut by a clk reset, rst_n falling from 20 ns before to 40 ns after the setup phase.
    // the read ends with PSLVERR and data 0, or without error on the count from before the reset or 0
    for (int step = 0; step < 13; step++) begin
      real         delay;
      logic [31:0] earlier_count;
      delay = -20.0 + 5.0 * step;
      read_counter(ADDR_TILES);
      earlier_count = apb_rdata;
      @(posedge pclk);
      fork
        begin
          if (delay < 0.0) begin
            #(-delay);
          end
          apb_raw(1'b0, ADDR_TILES, '0);
        end
        begin
          if (delay > 0.0) begin
            #(delay);
          end
          clk_reset_assert();
          wait_cycles(60);
          clk_reset_release();
        end
      join
      $display("clk reset at %0.1f ns from a TILES read: %s, data %0d", delay, (apb_error === 1'b1) ? "pslverr" : "done", apb_rdata);
      if (apb_aborted || $isunknown(apb_error)) begin
        fail("a TILES read cut by a clk reset did not complete");
      end else if (apb_error === 1'b1 && apb_rdata !== 32'h0) begin
        fail($sformatf("a TILES read cut by a clk reset returned %h with pslverr", apb_rdata));
      end else if (apb_error === 1'b0 && apb_rdata !== earlier_count && apb_rdata !== 32'h0) begin
        fail($sformatf("a TILES read cut by a clk reset returned %0d, neither %0d nor 0", apb_rdata, earlier_count));
      end
      wait_status_idle(10);
    end
  endtask

  // a counter read cut by a clk reset: the outcome that Interface, Resets allows, then a THRESH write in the cycle
  // right after the completion, which an idle unit must accept, and its read-back
  task automatic cut_counter_read(logic [11:0] address, logic [31:0] count_before, int offset, int low_cycles,
                                  logic [7:0] thresh);
    logic        read_error;
    logic [31:0] read_data;
    bit          read_aborted;
    int          read_waits;
    @(posedge pclk);
    fork
      begin
        apb_raw(1'b0, address, '0);
        read_error = apb_error;
        read_data = apb_rdata;
        read_aborted = apb_aborted;
        read_waits = apb_waits;
        apb_raw(1'b1, ADDR_THRESH, {apb_random.word() & 32'hFFFF_FF00} | 32'(thresh));
        if (apb_aborted || apb_error !== 1'b0 || apb_waits != 0) begin
          fail($sformatf("%h read cut by a %0d-cycle clk reset %0d clk cycles from its decode: the THRESH write right after it got pslverr %b, %0d wait states",
                         address, low_cycles, offset - 10, apb_error, apb_waits));
        end
      end
      begin
        // the decode is the first pclk edge after this one, 10 clk cycles on
        wait_cycles(offset);
        clk_reset_assert();
        wait_cycles(low_cycles);
        clk_reset_release();
      end
    join
    if (read_aborted || $isunknown(read_error)) begin
      fail($sformatf("%h read cut by a clk reset did not complete", address));
    end else if (read_error === 1'b1 && read_data !== 32'h0) begin
      fail($sformatf("%h read cut by a clk reset returned %h with pslverr", address, read_data));
    end else if (read_error === 1'b0 && read_data !== count_before && read_data !== 32'h0) begin
      fail($sformatf("%h read cut by a clk reset returned %0d, neither %0d nor 0", address, read_data, count_before));
    end
    apb_expect(ADDR_THRESH, 32'(thresh));
    wait_status_idle(10);
  endtask

  task automatic test_read_reset();
    avu_job      made;
    avu_config_t settings;
    int          cases;
    int          reset_lengths [11] = '{4, 5, 6, 7, 8, 9, 12, 18, 24, 30, 36};

    // an idle unit whose counters a clk reset has cleared: a TILES or GROUPS_DONE read cut by a clk reset of four
    // to nine cycles, and of 12 to 36, which end about when the pclk side sees them, that falls from one pclk cycle
    // before its decode to seven after, in steps of one clk cycle
    streams_at_full_rate();
    clk_reset_pulse(10);
    wait_status_idle(10);
    cases = 0;
    foreach (reset_lengths[i]) begin
      int low_cycles;
      low_cycles = reset_lengths[i];
      for (int offset = 0; offset < 80; offset++) begin
        cut_counter_read(cases % 2 == 0 ? ADDR_TILES : ADDR_GROUPS_DONE, 32'h0, offset, low_cycles, 8'(cases % 251 + 1));
        cases++;
      end
    end

    // GROUPS_DONE at 1 after a job of one group without a surviving tile, then a read cut by a clk reset from the
    // request to past the acknowledge, in steps of one clk cycle; a read without error returns 1 or 0
    settings = make_settings(255, 1'b0, 0, 0);
    for (int offset = 20; offset < 60; offset++) begin
      made = stim.new_job(settings);
      stim.fill_random(made, 0, 0);
      run_job(made, 20_000);
      cut_counter_read(ADDR_GROUPS_DONE, 32'h1, offset, 4 + offset % 6, 8'(offset));
      cases++;
    end
    $display("%0d counter reads cut by a clk reset", cases);
  endtask

  task automatic test_pclk_reset();
    avu_job      made;
    avu_config_t settings;
    avu_config_t defaults;

    // mid-traffic, with a counter read cut by the reset
    defaults = make_settings(0, 1'b0, 0, 0);
    prob_idle_pct = 5;
    value_idle_pct = 5;
    res_short_pct = 5;
    settings = make_settings(40, 1'b1, 100, 2);
    made = stim.new_job(settings);
    for (int g = 0; g < made.groups; g++) begin
      stim.fill_random(made, g, 50);
    end
    configure(settings);
    start_job(made);
    wait (prob_sent >= 1500);
    fork
      apb_raw(1'b0, ADDR_TILES, '0);
      begin
        wait_pclk(1);
        pclk_reset_assert();
      end
    join
    if (!apb_aborted && apb_waits == 0) begin
      fail("a counter read completed without the handshake");
    end
    wait_pclk(3);
    pclk_reset_release();

    // an access in the first cycle after the reset ends
    apb_raw(1'b0, ADDR_THRESH, '0);
    if (apb_aborted || apb_error !== 1'b0 || apb_rdata !== 32'h0 || apb_waits < 3) begin
      fail($sformatf("first read after presetn: data %h, pslverr %b, %0d wait states", apb_rdata, apb_error, apb_waits));
    end
    expect_settings(defaults);
    apb_expect(ADDR_STATUS, 32'h1);
    apb_write(ADDR_THRESH, 32'h55, 1'b1);
    apb_write(ADDR_CTRL, 32'h1, 1'b1);
    expect_settings(defaults);
    read_counter(ADDR_TILES);
    if (apb_rdata > made.tiles_total()) begin
      fail($sformatf("TILES reads %0d mid-job, above the job's %0d", apb_rdata, made.tiles_total()));
    end
    finish_job(300_000);
    expect_settings(defaults);

    // presetn around a START write, falling 1 ns off every pclk edge
    streams_at_full_rate();
    settings = make_settings(50, 1'b1, 7, 0);
    for (int step = 0; step < 11; step++) begin
      real  delay;
      bit   started;
      bit   cut;
      logic refused;
      delay = -11.0 + 5.0 * step;
      made = stim.new_job(settings);
      stim.fill_random(made, 0, 15);
      configure(settings);
      made.evaluate();
      prob_sent = 0;
      value_sent = 0;
      result_count = 0;
      group_done_cycle.delete();
      job = made;
      job_armed = 1'b1;
      @(posedge pclk);
      #2.0;
      fork
        begin
          if (delay < 0.0) begin
            #(-delay);
          end
          apb_raw(1'b1, ADDR_CTRL, 32'h1);
        end
        begin
          if (delay > 0.0) begin
            #(delay);
          end
          presetn = 1'b0;
          #20.0;
          presetn = 1'b1;
        end
      join
      cut = apb_aborted;
      refused = apb_error;
      wait_pclk(30);
      apb_read(ADDR_STATUS, 1'b0);
      started = apb_rdata[0] || prob_sent > 0;
      $display("presetn at %0.1f ns from the START write: write %s, job %s", delay,
               cut ? "cut" : (refused === 1'b0 ? "done" : "refused"), started ? "started" : "not started");
      if (!cut && refused === 1'b0 && !started) begin
        fail("a completed START did not start a job");
      end
      if ((cut || refused !== 1'b0) && started) begin
        fail("a START cut by presetn started a job");
      end
      if (started) begin
        finish_job(100_000);
      end else begin
        job_armed = 1'b0;
        if (prob_sent != 0 || value_sent != 0 || result_count != 0) begin
          fail("transfers without a job");
        end
      end
      expect_settings(defaults);
    end
  endtask

  task automatic test_apb();
    avu_job      made;
    avu_config_t settings;
    logic [31:0] last_tiles;
    logic [31:0] last_groups;
    logic [11:0] unmapped [5];

    // reset values
    apb_expect(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);
    expect_settings(make_settings(0, 1'b0, 0, 0));
    apb_expect(ADDR_ID, ID_VALUE);
    read_counter(ADDR_TILES);
    read_counter(ADDR_GROUPS_DONE);

    // fields and unused bits
    apb_write(ADDR_THRESH, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_CAUSAL, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_QBASE, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_LAST_GROUP, 32'hFFFF_FFFF, 1'b0);
    expect_settings(make_settings(255, 1'b1, 4095, 255));
    for (int i = 0; i < 8; i++) begin
      configure(make_settings(stim.random.range(0, 255), stim.random.range(0, 1), stim.random.range(0, 4095), stim.random.range(0, 255)));
    end
    settings = make_settings(60, 1'b0, 20, 1);
    configure(settings);

    // CTRL with bit 0 clear does nothing
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0);
    wait_cycles(200);
    apb_expect(ADDR_STATUS, 32'h0);

    // unmapped and read-only
    unmapped = '{12'h028, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], 1'b1);
      apb_write(unmapped[i], apb_random.word(), 1'b1);
    end
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_TILES, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_GROUPS_DONE, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'h0);
    expect_settings(settings);

    // every configuration write right after START is refused
    prob_idle_pct = 30;
    res_short_pct = 20;
    made = stim.new_job(settings);
    for (int g = 0; g < made.groups; g++) begin
      stim.fill_random(made, g, 40);
    end
    start_job(made);
    apb_write(ADDR_THRESH, 32'h11, 1'b1);
    apb_write(ADDR_CAUSAL, 32'h1, 1'b1);
    apb_write(ADDR_QBASE, 32'h123, 1'b1);
    apb_write(ADDR_LAST_GROUP, 32'h5, 1'b1);
    apb_write(ADDR_CTRL, 32'h1, 1'b1);
    apb_write(ADDR_CTRL, 32'h0, 1'b0);
    expect_settings(settings);
    apb_expect(ADDR_STATUS, 32'h1);

    // counters while busy never move back
    last_tiles = 0;
    last_groups = 0;
    while (result_count < made.result_beats() - 600) begin
      read_counter(ADDR_TILES);
      if (apb_rdata < last_tiles || apb_rdata > made.tiles_total()) begin
        fail($sformatf("TILES reads %0d after %0d, job total %0d", apb_rdata, last_tiles, made.tiles_total()));
      end
      last_tiles = apb_rdata;
      read_counter(ADDR_GROUPS_DONE);
      if (apb_rdata < last_groups || apb_rdata > made.groups) begin
        fail($sformatf("GROUPS_DONE reads %0d after %0d", apb_rdata, last_groups));
      end
      last_groups = apb_rdata;
      apb_write(ADDR_QBASE, apb_random.word(), 1'b1);
    end
    finish_job(100_000);
    expect_settings(settings);

    // a second job restarts the counters
    made = stim.new_job(make_settings(180, 1'b1, 512, 0));
    stim.fill_random(made, 0, 25);
    run_job(made, 100_000);
  endtask

  task automatic test_empty();
    avu_job made;

    // empty group between two non-empty ones
    prob_idle_pct = 10;
    value_idle_pct = 10;
    res_short_pct = 10;
    made = stim.new_job(make_settings(100, 1'b0, 0, 2));
    stim.fill_random(made, 0, 30);
    stim.want_all('0);
    stim.fill_group(made, 1);
    stim.fill_random(made, 2, 30);
    run_job(made, 200_000);
    if (made.group_tiles[1] != 0) begin
      fail("the empty group has surviving tiles");
    end

    // dense group then an empty group, results held off
    res_short_pct = 30;
    res_long_permille = 2;
    res_long_min = 100;
    res_long_max = 800;
    made = stim.new_job(make_settings(100, 1'b0, 0, 1));
    stim.want_all('1);
    stim.fill_group(made, 0);
    stim.want_all('0);
    stim.fill_group(made, 1);
    for (int r = 0; r < ROWS; r++) begin
      made.set_scale(1, r, (r % 2) ? 32'hC000_0000 : 32'h3F80_0000);
    end
    run_job(made, 200_000);

    // a job with no surviving tile at all
    res_long_permille = 0;
    made = stim.new_job(make_settings(255, 1'b0, 0, 0));
    stim.want_all('0);
    stim.fill_group(made, 0);
    run_job(made, 100_000);

    test_empty_first_pair();
  endtask

  // rows 0 and 1 form an empty pair in front of a long walk. they wait only for the row order, so their
  // 64 result beats must leave within ZERO_ROWS_LIMIT cycles of the group's last probability beat,
  // long before the other pairs have been walked
  task automatic test_empty_first_pair();
    localparam int ZERO_ROWS_LIMIT = 200;
    localparam int ZERO_ROW_BEATS = 2 * (COLUMNS / 2);
    avu_job made;
    longint delay;
    streams_at_full_rate();
    made = stim.new_job(make_settings(100, 1'b0, 0, 0));
    for (int r = 0; r < ROWS; r++) begin
      stim.wanted[r] = (r < 2) ? 64'h0 : stim.random_mask(15);
    end
    stim.fill_group(made, 0);
    run_job(made, 100_000);
    if (made.pair_tiles[0] != 0 || made.group_tiles[0] < 4 * ZERO_ROWS_LIMIT / TILE_CYCLES) begin
      fail($sformatf("empty first pair: pair 0 has %0d pair-tiles and the group %0d", made.pair_tiles[0], made.group_tiles[0]));
    end
    if (!result_cycle.exists(ZERO_ROW_BEATS - 1)) begin
      fail("empty first pair: result timing missing");
      return;
    end
    delay = result_cycle[ZERO_ROW_BEATS - 1] - prob_cycle[ROWS * TILES - 1];
    $display("empty first pair: rows 0 and 1 done %0d cycles after the last probability beat, walk of %0d pair-tiles",
             delay, made.group_tiles[0]);
    if (delay > ZERO_ROWS_LIMIT) begin
      fail($sformatf("empty first pair: rows 0 and 1 left %0d cycles after the last probability beat, bound %0d", delay, ZERO_ROWS_LIMIT));
    end
  endtask

  task automatic test_edges();
    avu_job      made;
    logic [31:0] specials [ROWS];
    prob_idle_pct = 10;
    value_idle_pct = 10;
    res_short_pct = 10;

    // THRESH 0 under the causal window
    made = stim.new_job(make_settings(0, 1'b1, 0, 1));
    for (int g = 0; g < made.groups; g++) begin
      for (int r = 0; r < ROWS; r++) begin
        for (int k = 0; k < KEYS; k++) begin
          made.set_probability(g, r, k, stim.random.chance(50) ? 8'd0 : 8'(stim.random.range(0, 255)));
        end
      end
    end
    run_job(made, 100_000);

    // probabilities at THRESH-1 and THRESH on keys qpos and qpos+1, QBASE near the block end
    made = stim.new_job(make_settings(128, 1'b1, 37, 1));
    stim.fill_boundary(made, 0);
    stim.fill_boundary(made, 1);
    run_job(made, 100_000);
    made = stim.new_job(make_settings(255, 1'b1, 1013, 1));
    stim.fill_boundary(made, 0);
    stim.fill_boundary(made, 1);
    run_job(made, 100_000);
    made = stim.new_job(make_settings(200, 1'b1, 4095, 0));
    stim.fill_random(made, 0, 20);
    run_job(made, 100_000);

    // special scales, with columns 5 and 40 summing to zero in every row
    specials = '{32'h7FC0_0000, 32'h7F80_0001, 32'hFFFF_FFFF, 32'h7F80_0000,
                 32'hFF80_0000, 32'h0000_0000, 32'h8000_0000, 32'h0000_0001,
                 32'h807F_FFFF, 32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7B00_0000,
                 32'h0080_0000, 32'h3F80_8000, 32'h7F80_0000, 32'hC000_0000};
    made = stim.new_job(make_settings(1, 1'b0, 0, 1));
    for (int k = 0; k < KEYS; k++) begin
      made.set_value(k, 5, 8'sd0);
      made.set_value(k, 40, 8'sd0);
      made.set_value(k, 63, -8'sd128);
    end
    for (int r = 0; r < ROWS; r++) begin
      stim.wanted[r] = (r >= 14) ? 64'h0 : stim.random_mask(40);
      made.set_scale(0, r, specials[r]);
    end
    stim.fill_group(made, 0);

    // ties from one key per row (acc = p x v) under powers of two, and row 0 rounding up past the largest bf16
    for (int r = 0; r < ROWS; r++) begin
      int key;
      key = 64 * r + stim.random.range(0, 63);
      for (int k = 0; k < KEYS; k++) begin
        made.set_probability(1, r, k, 8'd0);
      end
      made.set_probability(1, r, key, (r == 0) ? 8'd73 : 8'(stim.random.range(2, 255)));
      if (r == 0) begin
        made.set_value(key, 0, 8'sd7);
      end
      made.set_scale(1, r, {stim.random.chance(50), 8'(stim.random.range(97, 157)), 23'h0});
    end
    made.set_scale(1, 0, 32'h7B00_0000);
    made.set_scale(1, 1, 32'h7F00_0000);
    run_job(made, 100_000);

    test_scale_bits();
    test_pairing();
  endtask

  // every accumulator is 257 or -257 (255 + 2 on two keys of one tile), a tie between two bf16 values,
  // and each scale holds at most one fraction bit, so a result rounds up exactly when that bit arrives.
  // over 24 groups every row meets each fraction bit and a zero fraction. the first rows of a group are
  // commanded from the walk-side table and the later ones from the drain-side table
  task automatic test_scale_bits();
    localparam int TIE_TILE = 37;
    localparam int KEY_HIGH = TIE_TILE * TILE_KEYS + 3;
    localparam int KEY_LOW = TIE_TILE * TILE_KEYS + 11;
    localparam int FRACTION_CASES = 24;
    avu_job made;
    made = stim.new_job(make_settings(200, 1'b0, 0, FRACTION_CASES - 1));
    for (int c = 0; c < COLUMNS; c++) begin
      byte sign;
      sign = stim.random.chance(50) ? 8'sd1 : -8'sd1;
      made.set_value(KEY_HIGH, c, sign);
      made.set_value(KEY_LOW, c, sign);
    end
    for (int g = 0; g < made.groups; g++) begin
      for (int r = 0; r < ROWS; r++) begin
        int          bit_index;
        logic [22:0] fraction;
        made.set_probability(g, r, KEY_HIGH, 8'd255);
        made.set_probability(g, r, KEY_LOW, 8'd2);
        bit_index = (g + r) % FRACTION_CASES;
        fraction = (bit_index < 23) ? 23'(1) << bit_index : '0;
        made.set_scale(g, r, {stim.random.chance(50), 8'(stim.random.range(100, 140)), fraction});
      end
    end
    run_job(made, 100_000);
  endtask

  // groups whose TILES tells the greedy pairing from a choice of the least overlap and from pairing in
  // row order, and the pooled masks also from ties going to the higher row. the last job walks one
  // such group while the next is paired
  task automatic test_pairing();
    for (int n = 0; n < 5; n++) begin
      avu_job made;
      int     expected [$];
      made = stim.new_job(make_settings(90, 1'b0, 0, (n == 4) ? 3 : 0));
      for (int g = 0; g < made.groups; g++) begin
        bit found;
        found = 1'b0;
        for (int tries = 0; tries < 500 && !found; tries++) begin
          case ((n + g) % 3)
            0: stim.want_hidden_partners(12, 6);
            1: stim.want_from_pool(10, 2, 5);
            default: stim.want_from_pool(24, 1, 12);
          endcase
          found = pairing_separates(stim.wanted, (n + g) % 3 != 0);
        end
        if (!found) begin
          fail($sformatf("pairing case %0d group %0d: no mask set separates the pairing rules", n, g));
        end
        expected.push_back(pairing_tiles(stim.wanted, PAIR_GREEDY));
        stim.fill_group(made, g);
      end
      run_job(made, 100_000);
      foreach (expected[g]) begin
        if (made.group_tiles[g] != expected[g]) begin
          fail($sformatf("pairing case %0d group %0d: model pairs to %0d tiles, greedy rule %0d", n, g, made.group_tiles[g], expected[g]));
        end
      end
    end
  endtask

  task automatic test_random();
    for (int n = 0; n < 3; n++) begin
      avu_job made;
      prob_idle_pct = stim.random.range(0, 40);
      value_idle_pct = stim.random.range(0, 40);
      res_short_pct = stim.random.range(0, 50);
      res_long_permille = stim.random.range(0, 3);
      res_long_min = 10;
      res_long_max = 400;
      made = stim.new_job(make_settings(stim.random.range(0, 255), stim.random.range(0, 1),
                                        stim.random.chance(50) ? stim.random.range(0, 1100) : stim.random.range(0, 4095),
                                        stim.random.range(0, 3)));
      for (int g = 0; g < made.groups; g++) begin
        stim.fill_random(made, g, stim.random.range(0, 100));
      end
      run_job(made, 400_000);
    end
  endtask

  // a run may name a second test with +then=, which starts from the state that the first one left
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "mirror": test_mirror();
      "case2": test_case2();
      "backtoback": test_backtoback();
      "backpressure": test_backpressure();
      "clk_reset": test_clk_reset();
      "read_reset": test_read_reset();
      "pclk_reset": test_pclk_reset();
      "apb": test_apb();
      "empty": test_empty();
      "edges": test_edges();
      "random": test_random();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // main
  initial begin
    string test;
    string next_test;
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    prob_valid = 1'b0;
    val_valid = 1'b0;
    res_ready = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("then=%s", next_test)) begin
      next_test = "";
    end
    void'($value$plusargs("seed=%d", seed));
    stim = new(64'(seed) * 3 + 1);
    prob_random = new(64'(seed) * 5 + 2);
    value_random = new(64'(seed) * 7 + 3);
    ready_random = new(64'(seed) * 11 + 4);
    apb_random = new(64'(seed) * 13 + 5);
    $display("test %s, seed %0d, MAC_ROWS %0d, clk period %0.3f ns", (next_test == "") ? test : {test, " then ", next_test},
             seed, MAC_ROWS, 2.0 * clk_half_ns);

    // both resets from the start
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.1;
    monitors_on = 1'b1;
    wait_pclk(3);
    clk_reset_release();
    pclk_reset_release();
    apb_raw(1'b0, ADDR_ID, '0);
    if (apb_aborted || apb_error !== 1'b0 || apb_rdata !== ID_VALUE || apb_waits < 3) begin
      fail($sformatf("first read after both resets: data %h, pslverr %b, %0d wait states", apb_rdata, apb_error, apb_waits));
    end

    run_test(test);
    if (next_test != "") begin
      run_test(next_test);
    end

    wait_cycles(100);
    if (job_armed) begin
      fail("a job was left running");
    end
    finish_bench();
  end

endmodule
