// ============================================================================
// pucch_subsystem.sv : receiver subsystem from bridge output to results
// ============================================================================

module pucch_subsystem
  import pucch_pkg::*;
  import sched_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_53_46_50_55_01,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0_A8_32_0A
) (
  // Clocks and resets
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              bus_rst_n,
  input  logic              dec_root_clk,
  input  logic              dec_root_rst_n,
  input  logic              dec_rst_req_n,
  input  logic              test_mode,
  output logic              dec_clk,
  output logic              dec_rst_n,

  // Bridge output
  input  logic              smp_valid,
  input  logic [3:0][15:0]  smp_i,
  input  logic [3:0][15:0]  smp_q,
  input  logic [13:0]       smp_index,
  input  logic [14:0]       smp_slot,
  input  logic              smp_slot_start,
  input  logic              smp_link_ok,

  // Loss and boundary check events
  input  logic              loss_valid,
  input  logic [14:0]       loss_slot,
  input  logic [13:0]       loss_index,
  input  logic [2:0]        loss_cause,
  input  logic              check_valid,
  input  logic [14:0]       check_slot,
  input  logic              check_pass,

  // Register bus
  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic              reg_err,
  output logic [31:0]       reg_rdata,
  output logic [3:0]        soft_reset,
  input  logic              link_in_reset,
  input  logic              trace_in_reset,

  // Trace block register port
  output logic              trace_reg_req,
  output logic              trace_reg_we,
  output logic [7:0]        trace_reg_addr,
  output logic [31:0]       trace_reg_wdata,
  input  logic              trace_reg_ack,
  input  logic              trace_reg_err,
  input  logic [31:0]       trace_reg_rdata,

  // Events to the report framer
  output logic              relock_valid,
  output logic [14:0]       relock_slot,
  output logic              reset_event_valid,
  output logic [14:0]       reset_event_slot,
  output logic [3:0]        reset_event_domains,

  // Ethernet statistics
  input  logic [15:0]       stat_result_count,
  input  logic [15:0]       stat_event_count,
  input  logic              stat_event_dropped,
  input  logic              stat_record_malformed,
  input  logic [15:0]       stat_rx_good,
  input  logic [15:0]       stat_rx_crc_error,
  input  logic [15:0]       stat_rx_dropped,

  // MDIO master
  output logic              mdio_start,
  output logic              mdio_read,
  output logic [4:0]        mdio_phy,
  output logic [4:0]        mdio_register,
  output logic [15:0]       mdio_wdata,
  input  logic              mdio_busy,
  input  logic [15:0]       mdio_rdata,

  // Results
  output logic              res_valid,
  output logic [31:0]       res_data,
  output logic              res_last,
  input  logic              res_ready,

  // Probe points and sticky faults
  output logic [15:0][31:0] probe_points,
  output logic [3:0]        fault
);

  // ==========================================================================
  // Decoder clock and reset
  // ==========================================================================

  clk_div2_wrap u_dec_divider (
    .clk_in    (dec_root_clk),
    .rst_n     (dec_root_rst_n),
    .test_mode (test_mode),
    .clk_out   (dec_clk)
  );

  logic [1:0] dec_reset_stages;

  always_ff @(posedge dec_clk or negedge dec_rst_req_n) begin
    if (!dec_rst_req_n)
      dec_reset_stages <= 2'b00;
    else
      dec_reset_stages <= {dec_reset_stages[0], 1'b1};
  end

  assign dec_rst_n = dec_reset_stages[1];

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [1:0] dec_down_sync;

  always_ff @(posedge core_clk or negedge bus_rst_n) begin
    if (!bus_rst_n)
      dec_down_sync <= 2'b11;
    else
      dec_down_sync <= {dec_down_sync[0], !dec_rst_n};
  end

  logic        cfg_we;
  logic [4:0]  cfg_entry;
  logic [2:0]  cfg_word;
  logic [31:0] cfg_data;
  logic [31:0] user_armed, user_active;
  logic [6:0]  n_rb;
  logic        tbl_we;
  logic [3:0]  tbl_id;
  logic [10:0] tbl_addr;
  logic [31:0] tbl_data;

  pucch_regs #(
    .MAC_ADDRESS (MAC_ADDRESS),
    .IP_ADDRESS  (IP_ADDRESS)
  ) u_regs (
    .clk                   (core_clk),
    .rst_n                 (bus_rst_n),
    .reg_req               (reg_req),
    .reg_we                (reg_we),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_err               (reg_err),
    .reg_rdata             (reg_rdata),
    .cfg_we                (cfg_we),
    .cfg_entry             (cfg_entry),
    .cfg_word              (cfg_word),
    .cfg_data              (cfg_data),
    .user_armed            (user_armed),
    .user_active           (user_active),
    .n_rb                  (n_rb),
    .soft_reset            (soft_reset),
    .domain_in_reset       ({trace_in_reset, link_in_reset, dec_down_sync[1], !core_rst_n}),
    .trace_reg_req         (trace_reg_req),
    .trace_reg_we          (trace_reg_we),
    .trace_reg_addr        (trace_reg_addr),
    .trace_reg_wdata       (trace_reg_wdata),
    .trace_reg_ack         (trace_reg_ack),
    .trace_reg_err         (trace_reg_err),
    .trace_reg_rdata       (trace_reg_rdata),
    .tbl_we                (tbl_we),
    .tbl_id                (tbl_id),
    .tbl_addr              (tbl_addr),
    .tbl_data              (tbl_data),
    .smp_valid             (smp_valid),
    .smp_slot_start        (smp_slot_start),
    .smp_slot              (smp_slot),
    .smp_link_ok           (smp_link_ok),
    .loss_valid            (loss_valid),
    .loss_slot             (loss_slot),
    .loss_index            (loss_index),
    .loss_cause            (loss_cause),
    .check_valid           (check_valid),
    .check_pass            (check_pass),
    .relock_valid          (relock_valid),
    .relock_slot           (relock_slot),
    .reset_event_valid     (reset_event_valid),
    .reset_event_slot      (reset_event_slot),
    .reset_event_domains   (reset_event_domains),
    .stat_result_count     (stat_result_count),
    .stat_event_count      (stat_event_count),
    .stat_event_dropped    (stat_event_dropped),
    .stat_record_malformed (stat_record_malformed),
    .stat_rx_good          (stat_rx_good),
    .stat_rx_crc_error     (stat_rx_crc_error),
    .stat_rx_dropped       (stat_rx_dropped),
    .mdio_start            (mdio_start),
    .mdio_read             (mdio_read),
    .mdio_phy              (mdio_phy),
    .mdio_register         (mdio_register),
    .mdio_wdata            (mdio_wdata),
    .mdio_busy             (mdio_busy),
    .mdio_rdata            (mdio_rdata)
  );

  // ==========================================================================
  // FFT and grid
  // ==========================================================================

  logic             bin_valid, bin_last, bin_abort, bin_link_ok;
  logic [9:0]       bin_index;
  logic [3:0][35:0] bin_word;
  logic [14:0]      bin_slot;
  logic [3:0]       bin_symbol;

  fft_unit u_fft (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_slot       (smp_slot),
    .smp_slot_start (smp_slot_start),
    .smp_link_ok    (smp_link_ok),
    .bin_valid      (bin_valid),
    .bin_last       (bin_last),
    .bin_abort      (bin_abort),
    .bin_index      (bin_index),
    .bin_word       (bin_word),
    .bin_slot       (bin_slot),
    .bin_symbol     (bin_symbol),
    .bin_link_ok    (bin_link_ok)
  );

  logic             map_load, map_buffer;
  logic [15:0][6:0] map_prb;
  logic             sym_done, sym_buffer, sym_link_ok;
  logic [14:0]      sym_slot;
  logic [3:0]       sym_index;

  logic             est_grid_req, est_grid_gnt, est_grid_valid, est_grid_buffer;
  logic [3:0]       est_grid_symbol, est_grid_column, est_grid_subcarrier;
  logic             comb_grid_req, comb_grid_gnt, comb_grid_valid, comb_grid_buffer;
  logic [3:0]       comb_grid_symbol, comb_grid_column, comb_grid_subcarrier;
  logic [3:0][35:0] grid_rd_data;

  grid_unit u_grid (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .n_rb                 (n_rb),
    .map_load             (map_load),
    .map_buffer           (map_buffer),
    .map_prb              (map_prb),
    .bin_valid            (bin_valid),
    .bin_last             (bin_last),
    .bin_abort            (bin_abort),
    .bin_index            (bin_index),
    .bin_word             (bin_word),
    .bin_slot             (bin_slot),
    .bin_symbol           (bin_symbol),
    .bin_link_ok          (bin_link_ok),
    .sym_done             (sym_done),
    .sym_buffer           (sym_buffer),
    .sym_slot             (sym_slot),
    .sym_index            (sym_index),
    .sym_link_ok          (sym_link_ok),
    .est_grid_req         (est_grid_req),
    .est_grid_buffer      (est_grid_buffer),
    .est_grid_symbol      (est_grid_symbol),
    .est_grid_column      (est_grid_column),
    .est_grid_subcarrier  (est_grid_subcarrier),
    .est_grid_gnt         (est_grid_gnt),
    .est_grid_valid       (est_grid_valid),
    .comb_grid_req        (comb_grid_req),
    .comb_grid_buffer     (comb_grid_buffer),
    .comb_grid_symbol     (comb_grid_symbol),
    .comb_grid_column     (comb_grid_column),
    .comb_grid_subcarrier (comb_grid_subcarrier),
    .comb_grid_gnt        (comb_grid_gnt),
    .comb_grid_valid      (comb_grid_valid),
    .grid_rd_data         (grid_rd_data)
  );

  // ==========================================================================
  // Slot scheduler
  // ==========================================================================

  logic       item_valid, item_ready;
  work_item_t item;
  logic       item_done, item_done_final;
  logic [4:0] item_done_context;
  logic       drop_valid;
  logic [4:0] drop_context;
  logic       rel_valid, rel_ready;
  rel_cmd_t   rel_cmd;
  logic [31:0] rel_pending;
  logic       overrun, event_lost, scheduler_busy;

  slot_scheduler u_scheduler (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .tbl_we            (tbl_we),
    .tbl_id            (tbl_id),
    .tbl_addr          (tbl_addr),
    .tbl_data          (tbl_data),
    .n_rb              (n_rb),
    .cfg_we            (cfg_we),
    .cfg_entry         (cfg_entry),
    .cfg_word          (cfg_word),
    .cfg_data          (cfg_data),
    .user_armed        (user_armed),
    .user_active       (user_active),
    .smp_valid         (smp_valid),
    .smp_slot_start    (smp_slot_start),
    .smp_slot          (smp_slot),
    .smp_link_ok       (smp_link_ok),
    .loss_valid        (loss_valid),
    .loss_slot         (loss_slot),
    .loss_index        (loss_index),
    .check_valid       (check_valid),
    .check_slot        (check_slot),
    .check_pass        (check_pass),
    .sym_done          (sym_done),
    .sym_buffer        (sym_buffer),
    .sym_slot          (sym_slot),
    .sym_index         (sym_index),
    .sym_link_ok       (sym_link_ok),
    .map_load          (map_load),
    .map_buffer        (map_buffer),
    .map_prb           (map_prb),
    .item_valid        (item_valid),
    .item_ready        (item_ready),
    .item              (item),
    .item_done         (item_done),
    .item_done_context (item_done_context),
    .item_done_final   (item_done_final),
    .drop_valid        (drop_valid),
    .drop_context      (drop_context),
    .rel_valid         (rel_valid),
    .rel_ready         (rel_ready),
    .rel_cmd           (rel_cmd),
    .rel_pending       (rel_pending),
    .overrun           (overrun),
    .event_lost        (event_lost),
    .busy              (scheduler_busy)
  );

  // ==========================================================================
  // Estimator
  // ==========================================================================

  logic             est_valid, est_ready;
  work_item_t       est_item;
  estimate_out_t    est_out;
  logic             store_req, store_gnt, store_hop, store_rvalid;
  logic [5:0]       store_unit;
  logic [3:0]       store_subcarrier;
  logic [3:0][35:0] store_rdata;

  // The grid port returns a granted read four clocks later
  pucch_estimator #(
    .GRID_LATENCY (4)
  ) u_estimator (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .tbl_we           (tbl_we),
    .tbl_id           (tbl_id),
    .tbl_addr         (tbl_addr),
    .tbl_data         (tbl_data),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item             (item),
    .grid_req         (est_grid_req),
    .grid_gnt         (est_grid_gnt),
    .grid_buffer      (est_grid_buffer),
    .grid_symbol      (est_grid_symbol),
    .grid_column      (est_grid_column),
    .grid_subcarrier  (est_grid_subcarrier),
    .grid_rdata       (grid_rd_data),
    .est_valid        (est_valid),
    .est_ready        (est_ready),
    .est_item         (est_item),
    .est_out          (est_out),
    .store_req        (store_req),
    .store_gnt        (store_gnt),
    .store_unit       (store_unit),
    .store_hop        (store_hop),
    .store_subcarrier (store_subcarrier),
    .store_rvalid     (store_rvalid),
    .store_rdata      (store_rdata)
  );

  // ==========================================================================
  // Combiner and handoff buffer
  // ==========================================================================

  logic               trace_valid;
  logic [4:0]         trace_context;
  logic [12:0]        trace_index;
  logic signed [7:0]  trace_llr;
  logic signed [10:0] trace_acc;
  logic               rec_valid, rec_last, rec_ready, rec_flush;
  logic [35:0]        rec_data;
  logic               alloc_error;

  combiner_top u_combiner (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .dec_clk          (dec_clk),
    .dec_rst_n        (dec_rst_n),
    .tbl_we           (tbl_we),
    .tbl_id           (tbl_id),
    .tbl_addr         (tbl_addr),
    .tbl_data         (tbl_data),
    .in_valid         (est_valid),
    .in_ready         (est_ready),
    .in_item          (est_item),
    .in_estimate      (est_out),
    // The first estimator's scale is the host's llr_shift with unit gain
    .in_scale_shift   (5'd4 + 5'(est_item.cfg.llr_shift)),
    .in_llr_gain      (16'd1),
    .in_gain_shift    (7'sd0),
    .grid_req         (comb_grid_req),
    .grid_gnt         (comb_grid_gnt),
    .grid_buffer      (comb_grid_buffer),
    .grid_symbol      (comb_grid_symbol),
    .grid_column      (comb_grid_column),
    .grid_subcarrier  (comb_grid_subcarrier),
    .grid_rvalid      (comb_grid_valid),
    .grid_rdata       (grid_rd_data),
    .store_req        (store_req),
    .store_gnt        (store_gnt),
    .store_unit       (store_unit),
    .store_hop        (store_hop),
    .store_subcarrier (store_subcarrier),
    .store_rvalid     (store_rvalid),
    .store_rdata      (store_rdata),
    .rel_valid        (drop_valid),
    .rel_context      (drop_context),
    .item_done        (item_done),
    .done_context     (item_done_context),
    .done_final       (item_done_final),
    .trace_valid      (trace_valid),
    .trace_context    (trace_context),
    .trace_index      (trace_index),
    .trace_llr        (trace_llr),
    .trace_acc        (trace_acc),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_last         (rec_last),
    .rec_ready        (rec_ready),
    .rec_flush        (rec_flush),
    .alloc_error      (alloc_error)
  );

  // ==========================================================================
  // Decoder
  // ==========================================================================

  logic        dec_res_valid, dec_res_last, dec_res_ready;
  logic [31:0] dec_res_data;

  pucch_decoder u_decoder (
    .dec_clk   (dec_clk),
    .dec_rst_n (dec_rst_n),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_last  (rec_last),
    .rec_ready (rec_ready),
    .rec_flush (rec_flush),
    .res_valid (dec_res_valid),
    .res_data  (dec_res_data),
    .res_last  (dec_res_last),
    .res_ready (dec_res_ready),
    .core_clk  (core_clk),
    .tbl_we    (tbl_we),
    .tbl_id    (tbl_id),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data)
  );

  // ==========================================================================
  // Result release
  // ==========================================================================

  logic stale;

  result_release u_release (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .dec_clk       (dec_clk),
    .dec_rst_n     (dec_rst_n),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_cmd       (rel_cmd),
    .rel_pending   (rel_pending),
    .dec_res_valid (dec_res_valid),
    .dec_res_data  (dec_res_data),
    .dec_res_last  (dec_res_last),
    .dec_res_ready (dec_res_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_ready     (res_ready),
    .stale         (stale)
  );

  // ==========================================================================
  // Probe points and faults
  // ==========================================================================

  logic [15:0][31:0] probe_next;

  always_comb begin
    probe_next     = '0;
    probe_next[0]  = {1'b0, smp_slot, 2'b00, smp_index};
    probe_next[1]  = {smp_i[0], smp_q[0]};
    probe_next[2]  = {smp_i[1], smp_q[1]};
    probe_next[3]  = {smp_i[2], smp_q[2]};
    probe_next[4]  = {smp_i[3], smp_q[3]};
    probe_next[5]  = {bin_link_ok, bin_abort, bin_last, bin_valid, bin_symbol, 8'd0, bin_slot[7:0], 2'b00, bin_index[5:0]};
    probe_next[6]  = {sym_link_ok, sym_buffer, sym_done, 1'b0, sym_index, 9'd0, sym_slot};
    probe_next[7]  = {map_load, map_buffer, 2'b00, map_prb[3], map_prb[2], map_prb[1], map_prb[0]};
    probe_next[8]  = {item_valid, item_ready, est_valid, est_ready, item_done, item_done_final, drop_valid,
                      est_grid_valid, 3'd0, item_done_context, 3'd0, drop_context, 3'd0, item.entry};
    probe_next[9]  = {est_out.theta0, est_out.dtheta};
    probe_next[10] = {trace_valid, 2'b00, trace_context, trace_index, trace_acc};
    probe_next[11] = {comb_grid_valid, 23'd0, trace_llr};
    probe_next[12] = {res_valid, res_ready, res_last, 29'd0} | {3'd0, res_data[28:0]};
    probe_next[13] = rel_pending;
    probe_next[14] = user_active;
    probe_next[15] = {loss_valid, check_valid, check_pass, scheduler_busy, 1'b0, loss_cause, 2'b00, loss_index, 8'd0};
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      probe_points <= '0;
    else
      probe_points <= probe_next;
  end

  assign fault = {stale, alloc_error, event_lost, overrun};

endmodule
