// ============================================================================
// est_store.sv : estimate store banks and shared read port
// ============================================================================

module est_store
  import est_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Estimator write
  input  logic              wr_en,
  input  logic [10:0]       wr_word,
  input  logic [3:0][35:0]  wr_data,

  // Estimator read
  input  logic              est_req,
  output logic              est_gnt,
  input  logic [10:0]       est_word,

  // Combiner read
  input  logic              cmb_req,
  output logic              cmb_gnt,
  input  logic [5:0]        cmb_unit,
  input  logic              cmb_hop,
  input  logic [3:0]        cmb_subcarrier,
  output logic              cmb_rvalid,

  // Read data for either requester, two clocks after the grant
  output logic [3:0][35:0]  rd_data
);

  localparam int BANKS = 9;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // The requester that lost the last conflict wins the next one
  logic prefer_combiner;
  logic [10:0] cmb_word;

  assign cmb_word = 11'({cmb_unit, 4'd0}) + 11'({cmb_unit, 3'd0}) + (cmb_hop ? 11'd12 : 11'd0)
                  + 11'(cmb_subcarrier);
  assign cmb_gnt  = cmb_req && (!est_req || prefer_combiner);
  assign est_gnt  = est_req && !cmb_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prefer_combiner <= 1'b0;
    else if (est_req && cmb_req)
      prefer_combiner <= !cmb_gnt;
  end

  // ==========================================================================
  // Bank mapping
  // ==========================================================================

  // The store is eight streams of 1,152 halfwords, I of antennas 0 to 3 and then
  // Q, laid end to end over nine 1,024 x 18 banks. Stream 4c + a starts at
  // halfword 1,152 (4c + a), which is bank a + 4c at row 128a + 512c, so every
  // stream spans two banks and the eight halfwords of one word always fall in
  // eight different banks
  logic [10:0] rd_word;
  logic        rd_any;
  assign rd_word = cmb_gnt ? cmb_word : est_word;
  assign rd_any  = cmb_gnt || est_gnt;

  logic [3:0][11:0] rd_offset, wr_offset;
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      rd_offset[a] = {1'b0, rd_word} + 12'(128 * a);
      wr_offset[a] = {1'b0, wr_word} + 12'(128 * a);
    end
  end

  // Row within the stream's first bank and whether the halfword spills into the next
  logic [7:0]       rd_upper, wr_upper;
  logic [7:0][9:0]  rd_row, wr_row;
  logic [7:0][17:0] wr_half;

  always_comb begin
    for (int c = 0; c < 2; c++)
      for (int a = 0; a < 4; a++) begin
        logic [11:0] rd_place, wr_place;
        rd_place = rd_offset[a] + 12'(512 * c);
        wr_place = wr_offset[a] + 12'(512 * c);
        rd_upper[4 * c + a] = rd_place[10];
        wr_upper[4 * c + a] = wr_place[10];
        rd_row[4 * c + a]   = rd_place[9:0];
        wr_row[4 * c + a]   = wr_place[9:0];
        wr_half[4 * c + a]  = wr_data[a][18 * c +: 18];
      end
  end

  // Bank b holds the top of stream b - 1 and the bottom of stream b
  logic [BANKS-1:0] bank_rd_en, bank_wr_en;
  logic [9:0]       bank_rd_addr [BANKS];
  logic [9:0]       bank_wr_addr [BANKS];
  logic [17:0]      bank_wr_data [BANKS];
  logic [17:0]      bank_rd_data [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic top_rd, top_wr;
      top_rd = (b > 0) && rd_upper[(b + 7) % 8];
      top_wr = (b > 0) && wr_upper[(b + 7) % 8];
      bank_rd_en[b]   = rd_any && (top_rd || (b < 8 && !rd_upper[b % 8]));
      bank_wr_en[b]   = wr_en && (top_wr || (b < 8 && !wr_upper[b % 8]));
      bank_rd_addr[b] = top_rd ? rd_row[(b + 7) % 8] : rd_row[b % 8];
      bank_wr_addr[b] = top_wr ? wr_row[(b + 7) % 8] : wr_row[b % 8];
      bank_wr_data[b] = top_wr ? wr_half[(b + 7) % 8] : wr_half[b % 8];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_sdp #(.DEPTH(1024), .WIDTH(18)) bank (
      .clk     (clk),
      .wr_en   (bank_wr_en[b]),
      .wr_addr (bank_wr_addr[b]),
      .wr_data (bank_wr_data[b]),
      .rd_en   (bank_rd_en[b]),
      .rd_addr (bank_rd_addr[b]),
      .rd_data (bank_rd_data[b])
    );
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  // Each stream reaches two banks only, so the return mux is 2 to 1
  logic [7:0] rd_spill;
  logic       cmb_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_spill    <= '0;
      cmb_pending <= 1'b0;
      cmb_rvalid  <= 1'b0;
      rd_data     <= '0;
    end else begin
      rd_spill    <= rd_upper;
      cmb_pending <= cmb_gnt;
      cmb_rvalid  <= cmb_pending;
      for (int c = 0; c < 2; c++)
        for (int a = 0; a < 4; a++)
          rd_data[a][18 * c +: 18] <= bank_rd_data[4 * c + a + int'(rd_spill[4 * c + a])];
    end
  end

endmodule
