// ============================================================================
// pucch_decoder.sv : UCI decoder on dec_clk
// ============================================================================

module pucch_decoder
  import decoder_pkg::*;
(
    input  logic        dec_clk,
    input  logic        dec_rst_n,

    input  logic        rec_valid,
    input  logic [35:0] rec_data,
    input  logic        rec_last,
    output logic        rec_ready,
    input  logic        rec_flush = 1'b0,

    output logic        res_valid,
    output logic [31:0] res_data,
    output logic        res_last,
    input  logic        res_ready,

    input  logic        core_clk,
    input  logic        tbl_we,
    input  logic [3:0]  tbl_id,
    input  logic [10:0] tbl_addr,
    input  logic [31:0] tbl_data
);

  logic [TIME_W-1:0] now;

  always_ff @(posedge dec_clk or negedge dec_rst_n)
    if (!dec_rst_n) now <= '0;
    else            now <= now + TIME_W'(1);

  // rec_flush rises with a reset of the handoff crossing, asynchronously
  logic [1:0] flush_sync;

  always_ff @(posedge dec_clk or negedge dec_rst_n)
    if (!dec_rst_n) flush_sync <= '0;
    else            flush_sync <= {flush_sync[0], rec_flush};

  // ==========================================================================
  // Table RAMs, written on core_clk
  // ==========================================================================

  logic        rel_rd_en;
  logic [8:0]  rel_rd_addr;
  logic [19:0] rel_rd_data;
  logic        rm_rd_en;
  logic [4:0]  rm_rd_addr;
  logic [10:0] rm_rd_data;

  // Table 0 is kept two entries a word, so that the walk reads two a cycle.
  // Entries arrive in address order, and an even entry waits here for the
  // odd one that completes its word.
  logic [9:0] rel_even;

  always_ff @(posedge core_clk)
    if (tbl_we && tbl_id == 4'd0 && !tbl_addr[0])
      rel_even <= tbl_data[9:0];

  sram_sdp_2c #(.DEPTH(512), .WIDTH(20)) u_reliability (
    .wr_clk  (core_clk),
    .wr_en   (tbl_we && tbl_id == 4'd0 && tbl_addr[0]),
    .wr_addr (tbl_addr[9:1]),
    .wr_data ({tbl_data[9:0], rel_even}),
    .rd_clk  (dec_clk),
    .rd_en   (rel_rd_en),
    .rd_addr (rel_rd_addr),
    .rd_data (rel_rd_data)
  );

  sram_sdp_2c #(.DEPTH(32), .WIDTH(11)) u_rm_basis (
    .wr_clk  (core_clk),
    .wr_en   (tbl_we && tbl_id == 4'd1 && tbl_addr[10:5] == '0),
    .wr_addr (tbl_addr[4:0]),
    .wr_data (tbl_data[10:0]),
    .rd_clk  (dec_clk),
    .rd_en   (rm_rd_en),
    .rd_addr (rm_rd_addr),
    .rd_data (rm_rd_data)
  );

  // ==========================================================================
  // Channel buffer, two slots of low and high halves
  // ==========================================================================

  logic        ch_wr_low;
  logic        ch_wr_high;
  logic [7:0]  ch_wr_addr;
  logic [35:0] ch_wr_data;
  logic        ch_rd_en;
  logic [7:0]  ch_rd_addr;
  logic [35:0] ch_rd_low;
  logic [35:0] ch_rd_high;

  logic        core_rd_en;
  logic [7:0]  core_rd_addr;
  logic        load_rd_req;
  logic [7:0]  load_rd_addr;

  assign ch_rd_en   = core_rd_en || load_rd_req;
  assign ch_rd_addr = core_rd_en ? core_rd_addr : load_rd_addr;

  sram_sdp #(.DEPTH(256), .WIDTH(36)) u_channel_low (
    .clk     (dec_clk),
    .wr_en   (ch_wr_low),
    .wr_addr (ch_wr_addr),
    .wr_data (ch_wr_data),
    .rd_en   (ch_rd_en),
    .rd_addr (ch_rd_addr),
    .rd_data (ch_rd_low)
  );

  sram_sdp #(.DEPTH(256), .WIDTH(36)) u_channel_high (
    .clk     (dec_clk),
    .wr_en   (ch_wr_high),
    .wr_addr (ch_wr_addr),
    .wr_data (ch_wr_data),
    .rd_en   (ch_rd_en),
    .rd_addr (ch_rd_addr),
    .rd_data (ch_rd_high)
  );

  // ==========================================================================
  // Decision RAMs, one per bank
  // ==========================================================================

  logic        dec_wr_en;
  logic        dec_wr_bank;
  logic [9:0]  dec_wr_addr;
  logic [11:0] dec_wr_data;
  logic        dec_rd_en;
  logic        dec_rd_bank;
  logic [9:0]  dec_rd_addr;
  logic [1:0][11:0] dec_rd_data;

  for (genvar b = 0; b < 2; b++) begin : g_decision
    sram_sdp #(.DEPTH(1024), .WIDTH(12)) u_decision (
      .clk     (dec_clk),
      .wr_en   (dec_wr_en && dec_wr_bank == 1'(b)),
      .wr_addr (dec_wr_addr),
      .wr_data (dec_wr_data),
      .rd_en   (dec_rd_en && dec_rd_bank == 1'(b)),
      .rd_addr (dec_rd_addr),
      .rd_data (dec_rd_data[b])
    );
  end

  // ==========================================================================
  // Job and bank hand-over
  // ==========================================================================

  logic             job_valid;
  logic             job_slot;
  job_t             job;
  logic [1:0]       slot_full;
  job_t [1:0]       slot_job;
  logic             slot_release;
  logic             release_slot;

  logic             bank_set;
  logic             bank_index;
  job_t             bank_job_in;
  logic [1:0]       bank_path_in;
  logic             bank_ok_in;
  logic             bank_release;
  logic             release_bank;
  logic [1:0]       bank_full;
  job_t [1:0]       bank_job;
  logic [1:0][1:0]  bank_path;
  logic [1:0]       bank_ok;

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      slot_full    <= '0;
      slot_job     <= '0;
      release_slot <= 1'b0;
      bank_full    <= '0;
      bank_job     <= '0;
      bank_path    <= '0;
      bank_ok      <= '0;
      release_bank <= 1'b0;
    end else begin
      if (job_valid) begin
        slot_full[job_slot] <= 1'b1;
        slot_job[job_slot]  <= job;
      end
      if (slot_release) begin
        slot_full[release_slot] <= 1'b0;
        release_slot            <= !release_slot;
      end
      if (bank_set) begin
        bank_full[bank_index] <= 1'b1;
        bank_job[bank_index]  <= bank_job_in;
        bank_path[bank_index] <= bank_path_in;
        bank_ok[bank_index]   <= bank_ok_in;
      end
      if (bank_release) begin
        bank_full[release_bank] <= 1'b0;
        release_bank            <= !release_bank;
      end
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  decoder_loader u_loader (
    .clk         (dec_clk),
    .rst_n       (dec_rst_n),
    .now         (now),
    .flush       (flush_sync[1]),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_ready   (rec_ready),
    .rel_rd_en   (rel_rd_en),
    .rel_rd_addr (rel_rd_addr),
    .rel_rd_data (rel_rd_data),
    .rm_rd_en    (rm_rd_en),
    .rm_rd_addr  (rm_rd_addr),
    .rm_rd_data  (rm_rd_data),
    .ch_rd_req   (load_rd_req),
    .ch_rd_gnt   (!core_rd_en),
    .ch_rd_addr  (load_rd_addr),
    .ch_rd_low   (ch_rd_low),
    .ch_rd_high  (ch_rd_high),
    .ch_wr_low   (ch_wr_low),
    .ch_wr_high  (ch_wr_high),
    .ch_wr_addr  (ch_wr_addr),
    .ch_wr_data  (ch_wr_data),
    .slot_full   (slot_full),
    .job_valid   (job_valid),
    .job_slot    (job_slot),
    .job         (job)
  );

  decoder_core u_core (
    .clk          (dec_clk),
    .rst_n        (dec_rst_n),
    .slot_full    (slot_full),
    .slot_job     (slot_job),
    .slot_release (slot_release),
    .ch_rd_en     (core_rd_en),
    .ch_rd_addr   (core_rd_addr),
    .ch_rd_low    (ch_rd_low),
    .ch_rd_high   (ch_rd_high),
    .bank_full    (bank_full),
    .bank_set     (bank_set),
    .bank_index   (bank_index),
    .bank_job     (bank_job_in),
    .bank_path    (bank_path_in),
    .bank_ok      (bank_ok_in),
    .dec_wr_en    (dec_wr_en),
    .dec_wr_bank  (dec_wr_bank),
    .dec_wr_addr  (dec_wr_addr),
    .dec_wr_data  (dec_wr_data)
  );

  decoder_output u_output (
    .clk          (dec_clk),
    .rst_n        (dec_rst_n),
    .now          (now),
    .bank_full    (bank_full),
    .bank_job     (bank_job),
    .bank_path    (bank_path),
    .bank_ok      (bank_ok),
    .bank_release (bank_release),
    .dec_rd_en    (dec_rd_en),
    .dec_rd_bank  (dec_rd_bank),
    .dec_rd_addr  (dec_rd_addr),
    .dec_rd_data  (dec_rd_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_ready    (res_ready)
  );

endmodule
