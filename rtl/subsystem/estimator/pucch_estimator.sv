// ============================================================================
// pucch_estimator.sv : joint DMRS estimator and estimate store
// ============================================================================

module pucch_estimator
  import pucch_pkg::*;
  import est_pkg::*;
#(
  parameter int GRID_LATENCY = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  // Table port
  input  logic              tbl_we,
  input  logic [3:0]        tbl_id,
  input  logic [10:0]       tbl_addr,
  input  logic [31:0]       tbl_data,

  // Work items from the scheduler
  input  logic              item_valid,
  output logic              item_ready,
  input  work_item_t        item,

  // Grid read port
  output logic              grid_req,
  input  logic              grid_gnt,
  output logic              grid_buffer,
  output logic [3:0]        grid_symbol,
  output logic [3:0]        grid_column,
  output logic [3:0]        grid_subcarrier,
  input  logic [3:0][35:0]  grid_rdata,

  // Items and estimates to the combiner
  output logic              est_valid,
  input  logic              est_ready,
  output work_item_t        est_item,
  output estimate_out_t     est_out,

  // Store read port of the combiner
  input  logic              store_req,
  output logic              store_gnt,
  input  logic [5:0]        store_unit,
  input  logic              store_hop,
  input  logic [3:0]        store_subcarrier,
  output logic              store_rvalid,
  output logic [3:0][35:0]  store_rdata
);

  initial begin
    if (GRID_LATENCY < 1 || GRID_LATENCY > EXEC)
      $error("GRID_LATENCY must be 1 .. %0d", EXEC);
  end

  // ==========================================================================
  // Reset
  // ==========================================================================

  // No port takes a transfer in reset or in the first clock after it
  logic alive;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      alive <= 1'b0;
    else
      alive <= 1'b1;
  end

  logic table_we;
  assign table_we = tbl_we && alive;

  // Store and state clear after reset, one store word a clock. The write
  // data need no mux, because the core's store and state write registers
  // leave reset at zero and no item reaches the core before the sweep ends.
  localparam int STORE_WORDS = 1152;

  logic        clearing;
  logic [10:0] clear_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 11'd1;
      if (clear_word == 11'(STORE_WORDS - 1))
        clearing <= 1'b0;
    end
  end

  logic open_ports;
  assign open_ports = alive && !clearing;

  // ==========================================================================
  // Context state: slope, and centroid phase, slot count and last slot of
  // each hop group
  // ==========================================================================

  // One RAM a field, so an item writes its slope and its own hop group's
  // fields and leaves the other group's alone
  logic              context_rd_en, context_wr_en, context_wr_hop;
  logic [4:0]        context_rd_addr, context_wr_addr;
  logic [15:0]       context_wr_slope, context_wr_centre;
  logic [1:0]        context_wr_count, context_wr_last;
  logic [2:0][15:0]  context_rd_data;
  logic [1:0][1:0]   context_rd_count, context_rd_last;

  logic       state_wr_en;
  logic [4:0] state_wr_addr;
  assign state_wr_en   = context_wr_en || clearing;
  assign state_wr_addr = clearing ? clear_word[4:0] : context_wr_addr;

  sram_sdp #(.DEPTH(32), .WIDTH(16)) context_slope (
    .clk     (clk),
    .wr_en   (state_wr_en),
    .wr_addr (state_wr_addr),
    .wr_data (context_wr_slope),
    .rd_en   (context_rd_en),
    .rd_addr (context_rd_addr),
    .rd_data (context_rd_data[0])
  );

  for (genvar h = 0; h < 2; h++) begin : g_context_centre
    sram_sdp #(.DEPTH(32), .WIDTH(20)) context_centre (
      .clk     (clk),
      .wr_en   (clearing || (context_wr_en && context_wr_hop == 1'(h))),
      .wr_addr (state_wr_addr),
      .wr_data ({context_wr_last, context_wr_count, context_wr_centre}),
      .rd_en   (context_rd_en),
      .rd_addr (context_rd_addr),
      .rd_data ({context_rd_last[h], context_rd_count[h], context_rd_data[h + 1]})
    );
  end

  // ==========================================================================
  // Setup and passes
  // ==========================================================================

  logic    setup_ready;
  assign item_ready = setup_ready && open_ports;

  logic    layout_valid, layout_ready;
  layout_t layout;
  logic    active;
  logic [4:0] active_entry;

  est_setup setup (
    .clk          (clk),
    .rst_n        (rst_n),
    .tbl_we       (table_we),
    .tbl_id       (tbl_id),
    .tbl_addr     (tbl_addr),
    .tbl_data     (tbl_data),
    .busy         (active),
    .busy_entry   (active_entry),
    .item_valid   (item_valid && open_ports),
    .item_ready   (setup_ready),
    .item         (item),
    .context_rd_en    (context_rd_en),
    .context_rd_addr  (context_rd_addr),
    .context_rd_data  ({context_rd_last, context_rd_count, context_rd_data}),
    .layout_valid (layout_valid),
    .layout_ready (layout_ready),
    .layout       (layout)
  );

  logic              store_rd_req, store_rd_gnt, store_wr_en;
  logic [10:0]       store_rd_word, store_wr_word;
  logic [3:0][35:0]  store_wr_data, store_rd_data;

  est_core #(.GRID_LATENCY(GRID_LATENCY)) core (
    .clk             (clk),
    .rst_n           (rst_n),
    .tbl_we          (table_we),
    .tbl_id          (tbl_id),
    .tbl_addr        (tbl_addr),
    .tbl_data        (tbl_data),
    .layout_valid    (layout_valid),
    .layout_ready    (layout_ready),
    .layout          (layout),
    .grid_req        (grid_req),
    .grid_gnt        (grid_gnt),
    .grid_buffer     (grid_buffer),
    .grid_symbol     (grid_symbol),
    .grid_column     (grid_column),
    .grid_subcarrier (grid_subcarrier),
    .grid_rdata      (grid_rdata),
    .store_rd_req       (store_rd_req),
    .store_rd_gnt       (store_rd_gnt),
    .store_rd_word      (store_rd_word),
    .store_rd_data      (store_rd_data),
    .store_wr_en        (store_wr_en),
    .store_wr_word      (store_wr_word),
    .store_wr_data      (store_wr_data),
    .context_wr_en       (context_wr_en),
    .context_wr_addr     (context_wr_addr),
    .context_wr_hop      (context_wr_hop),
    .context_wr_slope    (context_wr_slope),
    .context_wr_centre   (context_wr_centre),
    .context_wr_count    (context_wr_count),
    .context_wr_last     (context_wr_last),
    .est_valid       (est_valid),
    .est_ready       (est_ready),
    .est_item        (est_item),
    .est_out         (est_out),
    .active          (active),
    .active_entry    (active_entry)
  );

  // ==========================================================================
  // Estimate store
  // ==========================================================================

  est_store store (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_en          (store_wr_en || clearing),
    .wr_word        (clearing ? clear_word : store_wr_word),
    .wr_data        (store_wr_data),
    .est_req        (store_rd_req),
    .est_gnt        (store_rd_gnt),
    .est_word       (store_rd_word),
    .cmb_req        (store_req && open_ports),
    .cmb_gnt        (store_gnt),
    .cmb_unit       (store_unit),
    .cmb_hop        (store_hop),
    .cmb_subcarrier (store_subcarrier),
    .cmb_rvalid     (store_rvalid),
    .rd_data        (store_rd_data)
  );

  assign store_rdata = store_rd_data;

endmodule
