// ============================================================================
// tb_estimator.sv : estimator testbench with a stub grid memory
// ============================================================================

module tb_estimator #(
  parameter int GRID_LATENCY = 2
);
  import pucch_pkg::*;

  localparam int GRID_WORDS = 14 * 192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  string case_dir;
  int    seed;
  int    cycle;
  int    log_file;

  always_ff @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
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

`ifdef ESTIMATOR_SMOOTH
  import est_pkg::estimate_scale_t;
  estimate_scale_t   est_scale;
  pucch_estimator_smooth #(.GRID_LATENCY(GRID_LATENCY)) dut (.*);
`else
  pucch_estimator #(.GRID_LATENCY(GRID_LATENCY)) dut (.*);
`endif

  // ==========================================================================
  // Grid stub with random grants
  // ==========================================================================

  logic [3:0][35:0] grid_even [GRID_WORDS];
  logic [3:0][35:0] grid_odd  [GRID_WORDS];
  logic [3:0][35:0] grid_pipe [GRID_LATENCY];
  int               grid_stall_percent;

  always_ff @(posedge clk) begin
    grid_gnt <= ($urandom % 100) >= grid_stall_percent;
  end

  always_ff @(posedge clk) begin
    if (grid_req && grid_gnt) begin
      int address;
      address = int'(grid_symbol) * 192 + int'(grid_column) * 12 + int'(grid_subcarrier);
      grid_pipe[0] <= grid_buffer ? grid_odd[address] : grid_even[address];
    end else
      grid_pipe[0] <= 'x;
    for (int i = 1; i < GRID_LATENCY; i++)
      grid_pipe[i] <= grid_pipe[i-1];
  end
  assign grid_rdata = grid_pipe[GRID_LATENCY-1];

  // ==========================================================================
  // Combiner stub
  // ==========================================================================

  logic dumping;
  logic noise_reads;

  always_ff @(posedge clk) begin
    est_ready <= ($urandom % 4) != 0;
    if (est_valid && est_ready)
`ifdef ESTIMATOR_SMOOTH
      $fdisplay(log_file, "out %0d %0d %0d %0d %0d %0d %0d %0d", cycle, est_out.entry,
                est_out.theta0, $signed(est_out.dtheta), est_item.slot, est_scale.shift,
                est_scale.gain, est_scale.gain_shift);
`else
      $fdisplay(log_file, "out %0d %0d %0d %0d %0d", cycle, est_out.entry, est_out.theta0,
                $signed(est_out.dtheta), est_item.slot);
`endif
  end

  // Foreign store reads while items run, to load the arbiter
  logic       noise_req, noise_hop, dump_req, dump_hop;
  logic [5:0] noise_unit, dump_unit;
  logic [3:0] noise_subcarrier, dump_subcarrier;

  always_ff @(posedge clk) begin
    noise_req        <= noise_reads && ($urandom % 3 == 0);
    noise_unit       <= 6'($urandom % 48);
    noise_hop        <= 1'($urandom);
    noise_subcarrier <= 4'($urandom % 12);
  end

  assign store_req        = dumping ? dump_req : noise_req;
  assign store_unit       = dumping ? dump_unit : noise_unit;
  assign store_hop        = dumping ? dump_hop : noise_hop;
  assign store_subcarrier = dumping ? dump_subcarrier : noise_subcarrier;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic load_tables();
    int file, count, id, address, value;
    file = $fopen({case_dir, "/tables.txt"}, "r");
    if (file == 0) $fatal(1, "no tables.txt");
    while ($fscanf(file, "%d %d %d", id, address, value) == 3) begin
      @(posedge clk);
      tbl_we   <= 1'b1;
      tbl_id   <= 4'(id);
      tbl_addr <= 11'(address);
      tbl_data <= 32'(value);
      count++;
    end
    @(posedge clk);
    tbl_we <= 1'b0;
    $fclose(file);
  endtask

  task automatic load_grid(input int slot_index, input int buffer);
    string name;
    name = $sformatf("%s/grid_%0d.hex", case_dir, slot_index);
    if (buffer == 0)
      $readmemh(name, grid_even);
    else
      $readmemh(name, grid_odd);
  endtask

  // ==========================================================================
  // Reset in mid-traffic
  // ==========================================================================

  int   reset_at;
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (reset_at > 0) begin
      wait (cycle == reset_at);
      @(negedge clk);
      rst_n = 1'b0;
      reset_seen = 1'b1;
      $fdisplay(log_file, "reset %0d", cycle);
      repeat (3) begin
        #1;
        if (item_ready || store_gnt)
          $fdisplay(log_file, "error port open in reset at %0d", cycle);
        @(negedge clk);
      end
      rst_n = 1'b1;
      $fdisplay(log_file, "released %0d", cycle);

      // First clock after the release
      #1;
      if (item_ready || store_gnt)
        $fdisplay(log_file, "error port open after reset at %0d", cycle);
      fork
        begin
          while (!item_ready) @(negedge clk);
          $fdisplay(log_file, "item_open %0d", cycle);
        end
        begin
          while (!store_gnt) begin
            @(negedge clk);
            #1;
          end
          $fdisplay(log_file, "store_open %0d", cycle);
        end
      join
    end
  end

  initial begin
    int file, slot_index, buffer, last_slot, sent, line, restart_from;
    logic restart, restarted;
    logic [$bits(work_item_t)-1:0] packed_item;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "+case=DIR missing");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", grid_stall_percent)) grid_stall_percent = 30;
    if (!$value$plusargs("restart_from=%d", restart_from)) restart_from = 0;
    restarted = 1'b0;
    void'($urandom(seed));
    log_file = $fopen({case_dir, "/rtl_out.txt"}, "w");
    $fdisplay(log_file, "bits %0d", $bits(work_item_t));

    tbl_we      = 1'b0;
    tbl_id      = '0;
    tbl_addr    = '0;
    tbl_data    = '0;
    item_valid  = 1'b0;
    item        = '0;
    dump_req    = 1'b0;
    dumping     = 1'b0;
    noise_reads = 1'b0;
    cycle       = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // Items, one line each: slot index, buffer, packed item in hex. After a
    // reset the tables are loaded again and the items start over from line
    // restart_from.
    do begin
      restart = 1'b0;
      repeat (2) @(posedge clk);
      load_tables();
      noise_reads = 1'b1;
      file = $fopen({case_dir, "/items.txt"}, "r");
      if (file == 0) $fatal(1, "no items.txt");
      last_slot = -1;
      sent = 0;
      line = 0;
      while (!restart && $fscanf(file, "%d %d %h", slot_index, buffer, packed_item) == 3) begin
        line++;
        if (restarted && line <= restart_from)
          continue;
        if (slot_index != last_slot) begin
          // Wait for the previous slot's outputs before its buffer is reused
          wait ((dut.core.state == 0 && dut.setup.state == 0 && !est_valid) || reset_seen);
          load_grid(slot_index, buffer);
          last_slot = slot_index;
        end

        // Inputs change and ready is sampled on the falling edge, so the
        // transfer happens on the next rising edge without a race
        @(negedge clk);
        item_valid = 1'b1;
        item       = work_item_t'(packed_item);
        while (!item_ready && !reset_seen) @(negedge clk);
        if (reset_seen) begin
          item_valid = 1'b0;
          restart    = 1'b1;
        end else begin
          $fdisplay(log_file, "accept %0d %0d", cycle, item.entry);
          @(negedge clk);
          item_valid = 1'b0;
          sent++;
        end
      end
      $fclose(file);
      if (restart) begin
        wait (rst_n);
        reset_seen = 1'b0;
        reset_at   = 0;
        restarted  = 1'b1;
      end
    end while (restart);
    wait (dut.core.state == 0 && dut.setup.state == 0 && !est_valid);
    repeat (20) @(posedge clk);

    // Store dump through the combiner port
    noise_reads = 1'b0;
    repeat (4) @(posedge clk);
    dumping = 1'b1;
    for (int unit = 0; unit < 48; unit++)
      for (int hop = 0; hop < 2; hop++)
        for (int sc = 0; sc < 12; sc++) begin
          @(negedge clk);
          dump_req        = 1'b1;
          dump_unit       = 6'(unit);
          dump_hop        = 1'(hop);
          dump_subcarrier = 4'(sc);
          while (!store_gnt) @(negedge clk);
          @(negedge clk);
          dump_req = 1'b0;
          while (!store_rvalid) @(negedge clk);
          for (int a = 0; a < 4; a++)
            $fdisplay(log_file, "store %0d %0d %0d %0d %0d %0d", unit, hop, a, sc,
                      $signed(store_rdata[a][17:0]), $signed(store_rdata[a][35:18]));
        end
    $fdisplay(log_file, "done %0d", sent);
    $fclose(log_file);
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "time-out");
  end

endmodule
