// ============================================================================
// tb_estimator_accept.sv : acceptance testbench of the estimator
// ============================================================================

`timescale 1ns / 1ps

module tb_estimator_accept
  import pucch_pkg::*;
  import est_pkg::estimate_scale_t;
#(
  parameter int GRID_LATENCY = 4
);

  localparam int MAX_PHASES  = 48;
  localparam int MAX_ITEMS   = 1024;
  localparam int MAX_READS   = 65536;
  localparam int MAX_TABLE   = 4096;
  localparam int PHASE_WORDS = SYMBOLS_PER_SLOT * 192;

  // ==========================================================================
  // Clock, reset and knobs
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #5 clk = ~clk;
  initial #1 rst_n = 1'b0;

  string case_dir, log_path;
  int    seed          = 1;
  int    item_idle     = 0;
  int    ready_pct     = 100;
  int    grant_pct     = 100;
  int    store_pct     = 100;
  int    reset_after   = -1;
  int    reset_delay   = 0;
  int    reset_cycles  = 4;
  int    reload        = 0;
  int    early_offer   = 0;
  int    timeout       = 2000000;
  int    wait_bound    = 1;
  int    corrupt_item  = -1;
  int    corrupt_scale = -1;
  int    phase_barrier = 0;
  int    clear_clocks  = 1152;

  longint cycle = 0;
  int     errors = 0;
  int     log_fd;

  // xorshift32, so that a seed reproduces a run on any simulator
  logic [31:0] random_state;
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [143:0]     grid_words [MAX_PHASES * PHASE_WORDS];
  int               phase_buffer [MAX_PHASES];
  int               phase_group [MAX_PHASES];

  work_item_t       items [MAX_ITEMS];
  estimate_out_t    estimates [MAX_ITEMS];
  estimate_scale_t  scales [MAX_ITEMS];
  int               item_phase [MAX_ITEMS];
  int               item_group [MAX_ITEMS];
  int               item_read_first [MAX_ITEMS];
  int               item_read_count [MAX_ITEMS];
  int               item_count;

  logic [5:0]       read_unit [MAX_READS];
  logic             read_hop [MAX_READS];
  logic [3:0]       read_subcarrier [MAX_READS];
  logic [143:0]     read_data [MAX_READS];
  int               read_total;

  int               table_id [2][MAX_TABLE];
  int               table_addr [2][MAX_TABLE];
  int               table_value [2][MAX_TABLE];
  int               table_count [2];

  int               probe_valid = 0;
  logic [5:0]       probe_unit;
  logic             probe_hop;
  logic [3:0]       probe_subcarrier;
  logic [143:0]     probe_data;

  task automatic load_tables(int set, string path);
    int fd, id, addr, value;
    table_count[set] = 0;
    fd = $fopen(path, "r");
    if (fd == 0) return;
    while ($fscanf(fd, "%d %d %d\n", id, addr, value) == 3) begin
      if (table_count[set] >= MAX_TABLE) $fatal(1, "ERROR more than %0d table entries", MAX_TABLE);
      table_id[set][table_count[set]]    = id;
      table_addr[set][table_count[set]]  = addr;
      table_value[set][table_count[set]] = value;
      table_count[set]++;
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    int fd, phase, buffer, group, reads;
    logic [230:0] item_word;
    logic [64:0]  estimate_word;
    int unit, hop, subcarrier;
    logic [143:0] data;

    fd = $fopen({case_dir, "/phases.txt"}, "r");
    if (fd == 0) $fatal(1, "ERROR no phases.txt in %s", case_dir);
    while ($fscanf(fd, "%d %d %d\n", phase, buffer, group) == 3) begin
      if (phase >= MAX_PHASES) $fatal(1, "ERROR more than %0d phases", MAX_PHASES);
      phase_buffer[phase] = buffer;
      phase_group[phase]  = group;
    end
    $fclose(fd);
    $readmemh({case_dir, "/grids.hex"}, grid_words);

    fd = $fopen({case_dir, "/items.txt"}, "r");
    if (fd == 0) $fatal(1, "ERROR no items.txt in %s", case_dir);
    item_count = 0;
    read_total = 0;
    while ($fscanf(fd, "%d %d %h %h %d\n", phase, group, item_word, estimate_word, reads) == 5) begin
      if (item_count >= MAX_ITEMS || read_total + reads > MAX_READS)
        $fatal(1, "ERROR case larger than %0d items or %0d reads", MAX_ITEMS, MAX_READS);
      items[item_count]           = work_item_t'(item_word);
      estimates[item_count]       = estimate_out_t'(estimate_word[36:0]);
      scales[item_count]          = estimate_scale_t'(estimate_word[64:37]);
      item_phase[item_count]      = phase;
      item_group[item_count]      = group;
      item_read_first[item_count] = read_total;
      item_read_count[item_count] = reads;
      for (int r = 0; r < reads; r++) begin
        void'($fscanf(fd, "%d %d %d %h\n", unit, hop, subcarrier, data));
        read_unit[read_total]       = 6'(unit);
        read_hop[read_total]        = 1'(hop);
        read_subcarrier[read_total] = 4'(subcarrier);
        read_data[read_total]       = data;
        read_total++;
      end
      item_count++;
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/probe.txt"}, "r");
    if (fd != 0) begin
      if ($fscanf(fd, "%d %d %d %h\n", unit, hop, subcarrier, data) == 4) begin
        probe_valid      = 1;
        probe_unit       = 6'(unit);
        probe_hop        = 1'(hop);
        probe_subcarrier = 4'(subcarrier);
        probe_data       = data;
      end
      $fclose(fd);
    end

    load_tables(0, {case_dir, "/tables.txt"});
    load_tables(1, {case_dir, "/reload.txt"});
  endtask

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic              tbl_we;
  logic [3:0]        tbl_id;
  logic [10:0]       tbl_addr;
  logic [31:0]       tbl_data;
  logic              item_valid, item_ready;
  work_item_t        item;
  logic              grid_req, grid_gnt, grid_buffer;
  logic [3:0]        grid_symbol, grid_column, grid_subcarrier;
  logic [3:0][35:0]  grid_rdata;
  logic              est_valid, est_ready;
  work_item_t        est_item;
  estimate_out_t     est_out;
  logic              store_req, store_gnt, store_hop, store_rvalid;
  logic [5:0]        store_unit;
  logic [3:0]        store_subcarrier;
  logic [3:0][35:0]  store_rdata;
  estimate_scale_t   est_scale;

`ifdef ESTIMATOR_SMOOTH
  pucch_estimator_smooth #(.GRID_LATENCY(GRID_LATENCY)) dut (.*);
`else
  pucch_estimator #(.GRID_LATENCY(GRID_LATENCY)) dut (.*);
  assign est_scale = '0;
`endif

  // ==========================================================================
  // Grid memory and read port
  // ==========================================================================

  logic [143:0] grid_memory [2][PHASE_WORDS];
  int           loaded_phase [2] = '{-1, -1};
  logic         grant_allow;

  assign grid_gnt = grid_req && grant_allow;

  logic [11:0]  grid_address [GRID_LATENCY];
  logic         grid_pending [GRID_LATENCY];
  logic         grid_pending_buffer [GRID_LATENCY];
  logic         grid_hold;
  logic [12:0]  grid_hold_address;

  task automatic load_grid(int phase);
    int buffer = phase_buffer[phase];
    for (int w = 0; w < PHASE_WORDS; w++)
      grid_memory[buffer][w] = grid_words[phase * PHASE_WORDS + w];
    loaded_phase[buffer] = phase;
  endtask

  // Grid reads allowed for the items between hand-over and estimate
  int grid_allowed [2][SYMBOLS_PER_SLOT][GRID_COLUMNS];
  int dmrs_mask_table [32];

  function automatic logic is_dmrs(work_item_t entry_item, int symbol);
    int mask, position;
    position = symbol - int'(entry_item.cfg.start_symbol);
    if (position < 0 || position >= int'(entry_item.cfg.n_symb)) return 1'b0;
    mask = dmrs_mask_table[(int'(entry_item.cfg.n_symb) - 4) * 2 + int'(entry_item.cfg.add_dmrs)];
    return 1'((mask >> position) & 1);
  endfunction

  function automatic int prb_count(work_item_t entry_item);
    return entry_item.cfg.format4 ? 1 : int'(entry_item.cfg.n_prb);
  endfunction

  task automatic allow_grid(work_item_t entry_item, int step);
    if (!entry_item.link_ok) return;
    for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++)
      if (is_dmrs(entry_item, symbol))
        for (int p = 0; p < prb_count(entry_item); p++)
          if (int'(entry_item.column) + p < GRID_COLUMNS)
            grid_allowed[entry_item.buffer][symbol][int'(entry_item.column) + p] += step;
  endtask

  localparam int TAP = GRID_LATENCY >= 2 ? GRID_LATENCY - 2 : 0;
  int grid_reads = 0;

  always @(posedge clk) begin
    logic [143:0] word;
    logic         live_pending;
    logic [11:0]  live_address;
    grant_allow <= chance(grant_pct);

    // Held request
    if (rst_n && grid_hold && !grid_req)
      error_line($sformatf("grid request withdrawn before its grant"));
    if (rst_n && grid_hold && grid_req
        && grid_hold_address != {grid_buffer, grid_symbol, grid_column, grid_subcarrier})
      error_line($sformatf("grid request changed its address before its grant"));
    grid_hold <= rst_n && grid_req && !grid_gnt;
    grid_hold_address <= {grid_buffer, grid_symbol, grid_column, grid_subcarrier};

    // Address check
    if (rst_n && grid_req && grid_gnt) begin
      if (grid_symbol >= SYMBOLS_PER_SLOT || grid_subcarrier >= 12)
        error_line($sformatf("grid read out of range: symbol %0d subcarrier %0d",
                             grid_symbol, grid_subcarrier));
      else if (grid_allowed[grid_buffer][grid_symbol][grid_column] <= 0)
        error_line($sformatf("grid read of buffer %0d symbol %0d column %0d outside the items in flight",
                             grid_buffer, grid_symbol, grid_column));
    end

    // Read pipeline
    live_pending = rst_n && grid_req && grid_gnt;
    live_address = 12'(int'(grid_symbol) * 192 + int'(grid_column) * 12 + int'(grid_subcarrier));
    if (live_pending) grid_reads++;
    grid_pending[0]        <= live_pending;
    grid_pending_buffer[0] <= grid_buffer;
    grid_address[0]        <= live_address;
    for (int s = 1; s < GRID_LATENCY; s++) begin
      grid_pending[s]        <= grid_pending[s - 1];
      grid_pending_buffer[s] <= grid_pending_buffer[s - 1];
      grid_address[s]        <= grid_address[s - 1];
    end

    // Garbage outside the data cycle, so a mistimed capture shows
    if (GRID_LATENCY == 1 ? live_pending : grid_pending[TAP])
      word = GRID_LATENCY == 1 ? grid_memory[grid_buffer][live_address]
                               : grid_memory[grid_pending_buffer[TAP]][grid_address[TAP]];
    else
      word = {next_random(), next_random(), next_random(), next_random(), 16'(next_random())};
    grid_rdata <= word;
  end

  // ==========================================================================
  // Checks and log
  // ==========================================================================

  function automatic void error_line(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  logic after_release = 1'b0;
  logic clear_start = 1'b0;
  int   clear_left = 0;
  logic item_open = 1'b1;
  logic store_open = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (after_release && rst_n) begin
      $fdisplay(log_fd, "first_cycle %0d tbl_we %0d item_valid %0d store_req %0d", cycle, tbl_we,
                item_valid, store_req);
      after_release <= 1'b0;
    end

    // Store clear after every reset
    if (clear_start && rst_n) begin
      $fdisplay(log_fd, "clear %0d", cycle);
      clear_left = clear_clocks;
      item_open  = 1'b0;
      store_open = 1'b0;
      clear_start <= 1'b0;
    end
    if (rst_n && clear_left > 0) begin
      if (item_ready) error_line($sformatf("item_ready high %0d clocks into the clear",
                                           clear_clocks - clear_left));
      if (store_gnt) error_line($sformatf("store_gnt high %0d clocks into the clear",
                                          clear_clocks - clear_left));
      clear_left--;
    end else if (rst_n) begin
      if (!item_open && item_ready) $fdisplay(log_fd, "open item %0d", cycle);
      if (!store_open && store_gnt) $fdisplay(log_fd, "open store %0d", cycle);
      item_open  = item_open || item_ready;
      store_open = store_open || store_gnt;
    end
    if (!rst_n) begin
      if (item_ready) error_line("item_ready high in reset");
      if (est_valid) error_line("est_valid high in reset");
      if (store_gnt) error_line("store_gnt high in reset");
      if (grid_req) error_line("grid_req high in reset");
    end
    if (cycle > timeout) begin
      error_line("time-out");
      finish_run();
    end
  end

  // ==========================================================================
  // Table port
  // ==========================================================================

  int table_set = 0;
  int table_next = 0;
  logic tables_done;
  assign tables_done = table_next >= table_count[table_set];

  // The reload starts in the first clock after the reset ends
  logic release_now = 1'b0;
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && !release_now) begin
      tbl_we <= 1'b0;
    end else if (!tables_done) begin
      tbl_we   <= 1'b1;
      tbl_id   <= 4'(table_id[table_set][table_next]);
      tbl_addr <= 11'(table_addr[table_set][table_next]);
      tbl_data <= 32'(table_value[table_set][table_next]);
      table_next <= table_next + 1;
    end else begin
      tbl_we   <= 1'b0;
      tbl_id   <= 4'(next_random());
      tbl_addr <= 11'(next_random());
      tbl_data <= next_random();
    end
  end

  // ==========================================================================
  // Item source
  // ==========================================================================

  int  next_item = 0;
  int  idle = 0;
  int  phase_open [MAX_PHASES];
  int  group_now = 0;
  logic held;
  logic early_now;
  assign early_now = early_offer != 0 && group_now == 1;

  function automatic logic phase_ready(int phase);
    for (int p = 0; p < (phase_barrier != 0 ? phase : phase - 1); p++)
      if (phase_group[p] == group_now && phase_open[p] != 0) return 1'b0;
    return 1'b1;
  endfunction

  // Drive the next item, or nothing, from the clock edge on
  task automatic offer();
    int phase;
    if (next_item >= item_count || item_group[next_item] != group_now || idle > 0
        || !(tables_done || early_now)) begin
      item_valid <= 1'b0;
      item <= work_item_t'({8{next_random()}});
      if (idle > 0) idle--;
      return;
    end
    phase = item_phase[next_item];
    if (!phase_ready(phase)) begin
      item_valid <= 1'b0;
      return;
    end
    if (loaded_phase[phase_buffer[phase]] != phase) load_grid(phase);
    item_valid <= 1'b1;
    item <= items[next_item];
  endtask

  always @(posedge clk) begin
    if (rst_n && held && !item_valid)
      error_line("testbench dropped item_valid");
    if (rst_n && item_valid && item_ready) begin
      $fdisplay(log_fd, "take %0d %0d", next_item, cycle);
      allow_grid(items[next_item], 1);
      next_item = next_item + 1;
      if (chance(item_idle)) idle = 1 + next_random() % 40;
    end
    if (rst_n || early_now) offer();
    else item_valid <= 1'b0;
    held <= rst_n && item_valid && !item_ready;
  end

  // ==========================================================================
  // Estimate sink
  // ==========================================================================

  int   next_estimate = 0;
  logic est_hold;
  work_item_t    est_hold_item;
  estimate_out_t est_hold_out;
  estimate_scale_t est_hold_scale;

  int read_queue [MAX_READS];
  int read_owner [MAX_READS];
  int read_head = 0, read_tail = 0;
  int reads_left [MAX_ITEMS];
  int reads_done = 0;

  task automatic item_finished(int index);
    phase_open[item_phase[index]]--;
    $fdisplay(log_fd, "read %0d %0d", index, cycle);
  endtask

  always @(posedge clk) begin
    estimate_out_t   expected_out;
    estimate_scale_t expected_scale;
    est_ready <= chance(ready_pct);

    if (rst_n && est_hold && (!est_valid || est_item != est_hold_item || est_out != est_hold_out
                              || est_scale != est_hold_scale))
      error_line("estimate withdrawn or changed before it was taken");
    est_hold       <= rst_n && est_valid && !est_ready;
    est_hold_item  <= est_item;
    est_hold_out   <= est_out;
    est_hold_scale <= est_scale;

    if (rst_n && est_valid && est_ready) begin
      if (next_estimate >= item_count || item_group[next_estimate] != group_now) begin
        error_line("estimate with no item expected");
      end else begin
        expected_out = estimates[next_estimate];
        expected_scale = scales[next_estimate];
        if (next_estimate == corrupt_item) expected_out.theta0 ^= 16'h0001;
        if (next_estimate == corrupt_scale) expected_scale.gain ^= 16'h0001;
        if (est_item != items[next_estimate])
          error_line($sformatf("item %0d: est_item differs from the item handed over", next_estimate));
        if (est_out != expected_out)
          error_line($sformatf("item %0d: est_out %0d %0d %0d, expected %0d %0d %0d",
                               next_estimate, est_out.entry, est_out.theta0, $signed(est_out.dtheta),
                               expected_out.entry, expected_out.theta0, $signed(expected_out.dtheta)));
        if (est_scale != expected_scale)
          error_line($sformatf("item %0d: est_scale %0d %0d %0d, expected %0d %0d %0d",
                               next_estimate, est_scale.shift, est_scale.gain,
                               $signed(est_scale.gain_shift), expected_scale.shift,
                               expected_scale.gain, $signed(expected_scale.gain_shift)));
        $fdisplay(log_fd, "estimate %0d %0d %0d %0d %0d %0d %0d %0d", next_estimate, cycle,
                  est_out.theta0, $signed(est_out.dtheta), grid_reads, est_scale.shift,
                  est_scale.gain, est_scale.gain_shift);
        allow_grid(items[next_estimate], -1);
        reads_left[next_estimate] = item_read_count[next_estimate];
        for (int r = 0; r < item_read_count[next_estimate]; r++) begin
          read_queue[read_tail] = item_read_first[next_estimate] + r;
          read_owner[read_tail] = next_estimate;
          read_tail = read_tail + 1;
        end
        if (item_read_count[next_estimate] == 0) item_finished(next_estimate);
      end
      next_estimate = next_estimate + 1;
    end
  end

  // ==========================================================================
  // Store reader in place of the combiner
  // ==========================================================================

  logic         store_pending [2];
  int           store_expect [2];
  int           store_expect_slot [2];
  int           store_wait = 0;
  int           store_wait_max = 0;
  int           probe_state = 0;

  always @(posedge clk) begin
    int index;
    logic [143:0] expected;

    // Data check, 2 clocks after the grant
    if (rst_n) begin
      if (store_rvalid != store_pending[1])
        error_line($sformatf("store_rvalid %0d where the grant two clocks earlier gives %0d",
                             store_rvalid, store_pending[1]));
      if (store_pending[1] && store_rvalid) begin
        index = store_expect[1];
        expected = index >= 0 ? read_data[index] : probe_data;
        if (store_rdata != expected)
          error_line($sformatf("store read unit %0d hop %0d subcarrier %0d: %h, expected %h",
                               index >= 0 ? read_unit[index] : probe_unit,
                               index >= 0 ? read_hop[index] : probe_hop,
                               index >= 0 ? read_subcarrier[index] : probe_subcarrier,
                               store_rdata, expected));
        if (index >= 0) begin
          reads_done++;
          reads_left[read_owner[store_expect_slot[1]]]--;
          if (reads_left[read_owner[store_expect_slot[1]]] == 0)
            item_finished(read_owner[store_expect_slot[1]]);
        end else begin
          probe_state = 3;
          $fdisplay(log_fd, "probe %0d", cycle);
        end
      end
    end

    // Grant
    store_pending[1] <= rst_n && store_pending[0];
    store_expect[1]  <= store_expect[0];
    store_expect_slot[1] <= store_expect_slot[0];
    store_pending[0] <= rst_n && store_req && store_gnt;
    if (!rst_n || clear_left > 0) store_wait = 0;
    if (rst_n && clear_left == 0 && store_req) begin
      store_wait = store_gnt ? 0 : store_wait + 1;
      if (store_wait > store_wait_max) store_wait_max = store_wait;
    end
    if (rst_n && store_req && store_gnt) begin
      store_expect[0] <= probe_state == 1 ? -1 : read_queue[read_head];
      store_expect_slot[0] <= read_head;
      if (probe_state == 1) probe_state = 2;
      else read_head = read_head + 1;
    end

    // Request, held through reset for the probe read
    if (probe_state == 1) begin
      store_req        <= 1'b1;
      store_unit       <= probe_unit;
      store_hop        <= probe_hop;
      store_subcarrier <= probe_subcarrier;
    end else if (!rst_n) begin
      store_req <= 1'b0;
      store_unit <= 6'(next_random());
    end else if (store_req && !store_gnt) begin
      store_req <= 1'b1;
    end else if (read_head < read_tail && chance(store_pct)) begin
      index = read_queue[read_head];
      store_req        <= 1'b1;
      store_unit       <= read_unit[index];
      store_hop        <= read_hop[index];
      store_subcarrier <= read_subcarrier[index];
    end else begin
      store_req        <= 1'b0;
      store_unit       <= 6'(next_random());
      store_hop        <= 1'(next_random());
      store_subcarrier <= 4'(next_random());
    end
  end

  // ==========================================================================
  // Reset in mid-traffic
  // ==========================================================================

  initial begin
    int first_after;
    wait (reset_after >= 0 && next_estimate >= reset_after && rst_n);
    repeat (reset_delay) @(posedge clk);
    #3 rst_n = 1'b0;
    $fdisplay(log_fd, "reset %0d %0d", cycle, next_item);

    // Abandon the traffic of group 0
    group_now = 1;
    first_after = 0;
    while (first_after < item_count && item_group[first_after] == 0) first_after++;
    next_item = first_after;
    next_estimate = first_after;
    read_head = 0;
    read_tail = 0;
    idle = 0;
    loaded_phase[0] = -1;
    loaded_phase[1] = -1;
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < SYMBOLS_PER_SLOT; s++)
        for (int c = 0; c < GRID_COLUMNS; c++)
          grid_allowed[b][s][c] = 0;
    if (reload != 0) begin
      table_set = 1;
      table_next = 0;
    end
    if (probe_valid != 0) probe_state = 1;

    repeat (reset_cycles - 1) @(posedge clk);
    release_now <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    release_now <= 1'b0;
    after_release <= 1'b1;
    clear_start <= 1'b1;
    reset_done = 1'b1;
    $fdisplay(log_fd, "released %0d", cycle);
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    $fdisplay(log_fd, "wait_max %0d", store_wait_max);
    $fclose(log_fd);
    if (reset_after >= 0 && !reset_done)
      error_line("the reset was never applied");
    if (store_wait_max > wait_bound)
      error_line($sformatf("store read waited %0d clocks", store_wait_max));
    if (errors == 0)
      $display("ESTIMATOR_ACCEPT PASS estimates=%0d reads=%0d", next_estimate, reads_done);
    else
      $display("ESTIMATOR_ACCEPT FAIL errors=%0d estimates=%0d reads=%0d", errors, next_estimate,
               reads_done);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "ERROR +case= is missing");
    if (!$value$plusargs("log=%s", log_path)) log_path = {case_dir, "/run.log"};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("item_idle=%d", item_idle));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("grant_pct=%d", grant_pct));
    void'($value$plusargs("store_pct=%d", store_pct));
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("reset_delay=%d", reset_delay));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("reload=%d", reload));
    void'($value$plusargs("early_offer=%d", early_offer));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("wait_bound=%d", wait_bound));
    void'($value$plusargs("corrupt_item=%d", corrupt_item));
    void'($value$plusargs("corrupt_scale=%d", corrupt_scale));
    void'($value$plusargs("phase_barrier=%d", phase_barrier));
    void'($value$plusargs("clear_clocks=%d", clear_clocks));
    random_state = 32'(seed) * 32'h9E3779B9 + 32'h1234567;
    if (random_state == 0) random_state = 1;

    log_fd = $fopen(log_path, "w");
    load_case();
    for (int e = 0; e < 32; e++) dmrs_mask_table[e] = 0;
    for (int set = 0; set < 2; set++)
      for (int t = 0; t < table_count[set]; t++)
        if (table_id[set][t] == 5 && table_addr[set][t] < 32)
          dmrs_mask_table[table_addr[set][t]] |= table_value[set][t];
    for (int p = 0; p < MAX_PHASES; p++) phase_open[p] = 0;
    for (int i = 0; i < item_count; i++) phase_open[item_phase[i]]++;
    item_valid = 1'b0;
    store_req = 1'b0;
    est_ready = 1'b0;
    tbl_we = 1'b0;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    clear_start <= 1'b1;

    forever begin
      @(posedge clk);
      if (next_estimate >= item_count && read_head >= read_tail
          && (probe_valid == 0 || probe_state == 3 || reset_after < 0)) begin
        repeat (8) @(posedge clk);
        finish_run();
      end
    end
  end

endmodule
