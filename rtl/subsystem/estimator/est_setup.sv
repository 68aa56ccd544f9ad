// ============================================================================
// est_setup.sv : per-item DMRS layout, hopping and sequence setup
// ============================================================================

module est_setup
  import pucch_pkg::*;
  import est_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Table port
  input  logic        tbl_we,
  input  logic [3:0]  tbl_id,
  input  logic [10:0] tbl_addr,
  input  logic [31:0] tbl_data,

  // Work items
  input  logic        busy,
  input  logic [4:0]  busy_entry,
  input  logic        item_valid,
  output logic        item_ready,
  input  work_item_t  item,

  // Context state read
  output logic        context_rd_en,
  output logic [4:0]  context_rd_addr,
  input  logic [55:0] context_rd_data,

  // Layout to the pass sequencer
  output logic        layout_valid,
  input  logic        layout_ready,
  output layout_t     layout
);

  // ==========================================================================
  // Small tables
  // ==========================================================================

  // Packed, so the six shifts stay in flip-flops and no RAM is inferred
  logic [5:0][3:0] f4_shift;
  logic        mask_rd_en, prime_rd_en;
  logic [4:0]  mask_rd_addr, prime_rd_addr;
  logic [13:0] mask_rd_data;
  logic [7:0]  prime_rd_data;

  sram_sdp #(.DEPTH(22), .WIDTH(14)) dmrs_table (
    .clk     (clk),
    .wr_en   (tbl_we && tbl_id == TABLE_DMRS_SYMBOLS && tbl_addr < 11'd22),
    .wr_addr (tbl_addr[4:0]),
    .wr_data (tbl_data[13:0]),
    .rd_en   (mask_rd_en),
    .rd_addr (mask_rd_addr),
    .rd_data (mask_rd_data)
  );

  sram_sdp #(.DEPTH(17), .WIDTH(8)) prime_table (
    .clk     (clk),
    .wr_en   (tbl_we && tbl_id == TABLE_ZC_PRIME && tbl_addr < 11'd17),
    .wr_addr (tbl_addr[4:0]),
    .wr_data (tbl_data[7:0]),
    .rd_en   (prime_rd_en),
    .rd_addr (prime_rd_addr),
    .rd_data (prime_rd_data)
  );

  // Table contents are kept through a reset, like the table RAMs
  always_ff @(posedge clk) begin
    if (tbl_we && tbl_id == TABLE_F4_DMRS_SHIFT && tbl_addr < 11'd6)
      f4_shift[tbl_addr[2:0]] <= tbl_data[3:0];
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  typedef enum logic [3:0] {
    S_IDLE, S_SCAN, S_PAIRS, S_ALIGN, S_CS_LOAD, S_CS_JUMP, S_CS_WALK,
    S_GH_LOAD, S_GH_JUMP, S_GROUP, S_ZC_PRODUCT, S_ZC_ROOT, S_ZC_Q, S_ZC_DIVIDE, S_DONE
  } state_e;

  state_e      state;
  logic [7:0]  prime;
  logic [13:0] root_q_numerator, root_p_numerator, root_q;
  logic [4:0]  root_q_remainder, root_p_remainder;
  logic        root_p_odd;
  logic [3:0]  count;
  logic [4:0]  step;
  logic [4:0]  slot_remainder;
  logic [4:0]  frame_slot;
  logic [13:0] mask;
  logic [3:0]  m0;
  logic [4:0]  group_hop;
  logic        sequence_v;
  logic [7:0]  zc_remainder;
  logic signed [23:0] align_sum;
  logic signed [23:0] align_addend;

  user_cfg_t cfg;
  assign cfg = layout.item.cfg;

  logic [4:0] prbs;
  assign prbs = cfg.format4 ? 5'd1 : cfg.n_prb;

  // Hopping identity split by 30, found bit by bit during the scan
  logic [5:0]  hop_by_30;
  logic [4:0]  hop_mod_30;

  // Gold generator
  logic        gold_load, gold_jump_slot, gold_step_8;
  logic        gold_half;
  logic [30:0] gold_init;
  logic [15:0] gold_bits;

  est_gold gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (gold_load),
    .c_init    (gold_init),
    .jump_slot (gold_jump_slot),
    .step_8    (gold_step_8),
    .bits      (gold_bits)
  );

  // Zadoff-Chu root index
  logic [5:0]  group_plus;
  assign group_plus = {1'b0, layout.group} + 6'd1;

  // Byte residues without dividers: 12 = 4 x 3 and 30 = 2 x 15, with 16 = 1 mod 15
  function automatic logic [3:0] mod12(input logic [7:0] value);
    logic [5:0] quarter;
    logic [1:0] third;
    quarter = value[7:2];
    third   = MOD3[quarter];
    return {third, value[1:0]};
  endfunction

  function automatic logic [4:0] mod30(input logic [7:0] value);
    logic [6:0] half;
    logic [4:0] folded;
    half   = value[7:1];
    folded = 5'(half[3:0]) + 5'(half[6:4]);
    if (folded >= 5'd15)
      folded = folded - 5'd15;
    return {folded[3:0], value[0]};
  endfunction

  // Gold controls
  always_comb begin
    gold_load      = 1'b0;
    gold_jump_slot = 1'b0;
    gold_step_8    = 1'b0;
    gold_init      = 31'(cfg.hop_id);
    case (state)
      S_CS_LOAD: gold_load = 1'b1;
      S_CS_JUMP: gold_jump_slot = (step != 5'd0);
      S_CS_WALK: gold_step_8 = 1'b1;
      S_GH_LOAD: begin
        gold_load = 1'b1;
        gold_init = (cfg.group_hopping == 2'd1) ? 31'(hop_by_30) : 31'({hop_by_30, hop_mod_30});
      end
      S_GH_JUMP: gold_step_8 = (step != 5'd0);
      default: ;
    endcase
  end

  // Group slots since the hop group's last received slot
  logic [1:0] link_gap;
  assign link_gap = layout.item.repetition[2:1]
                  - (layout.item.hop ? context_rd_data[55:54] : context_rd_data[53:52]);

  // An item of the entry still in the passes would read its context before the write
  assign context_rd_en     = item_valid && item_ready;
  assign context_rd_addr   = item.entry;
  assign mask_rd_en    = context_rd_en;
  assign mask_rd_addr  = 5'({item.cfg.n_symb - 4'd4, item.cfg.add_dmrs});
  assign prime_rd_en   = context_rd_en;
  assign prime_rd_addr = item.cfg.format4 ? 5'd1 : item.cfg.n_prb;
  assign item_ready  = (state == S_IDLE) && !(busy && busy_entry == item.entry);
  assign layout_valid = (state == S_DONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      prime       <= '0;
      root_q_numerator  <= '0;
      root_p_numerator  <= '0;
      root_q      <= '0;
      root_q_remainder  <= '0;
      root_p_remainder  <= '0;
      root_p_odd  <= 1'b0;
      layout      <= '0;
      count       <= '0;
      step        <= '0;
      slot_remainder    <= '0;
      hop_by_30   <= '0;
      hop_mod_30  <= '0;
      frame_slot  <= '0;
      mask        <= '0;
      m0          <= '0;
      group_hop        <= '0;
      sequence_v       <= 1'b0;
      zc_remainder      <= '0;
      gold_half   <= 1'b0;
      align_sum   <= '0;
      align_addend <= '0;
    end else begin
      case (state)

        // Accept
        S_IDLE: if (item_valid && item_ready) begin
          // Every field the item uses is written before the layout is handed over
          layout.item       <= item;
          layout.symbol_sum <= '0;
          count    <= '0;
          step     <= '0;
          slot_remainder <= '0;
          hop_mod_30     <= '0;
          group_hop     <= '0;
          sequence_v    <= 1'b0;
          state    <= S_SCAN;
        end

        // DMRS positions and slot within the frame
        S_SCAN: begin
          if (step == 5'd0) begin
            layout.prbs     <= prbs;
            layout.previous <= (layout.item.repetition == 3'd0) ? 16'sd0 : $signed(context_rd_data[15:0]);
            layout.centre   <= layout.item.hop ? context_rd_data[47:32] : context_rd_data[31:16];

            // Repetitions 0 and 1 never read the slot count of an earlier user
            layout.group_slot <= (layout.item.repetition < 3'd2) ? 2'd0
                               : layout.item.hop ? context_rd_data[51:50] : context_rd_data[49:48];

            // Link span back to the group's last received slot
            case (link_gap)
              2'd2:    begin layout.link_symbols <= 7'(2 * LINK_SYMBOLS);
                             layout.link_reciprocal <= 12'(LINK_RECIPROCAL_2); end
              2'd3:    begin layout.link_symbols <= 7'(3 * LINK_SYMBOLS);
                             layout.link_reciprocal <= 12'(LINK_RECIPROCAL_3); end
              default: begin layout.link_symbols <= 7'(LINK_SYMBOLS);
                             layout.link_reciprocal <= 12'(LINK_RECIPROCAL); end
            endcase
            mask            <= mask_rd_data;
            prime           <= prime_rd_data;
            m0              <= !cfg.format4 ? 4'd0
                             : f4_shift[cfg.occ_len4 ? 3'd2 + 3'(cfg.occ_index) : 3'(cfg.occ_index)];
          end else if ((step - 5'd1) < 5'(cfg.n_symb) && mask[4'(step - 5'd1)] && count < 4'd4) begin
            layout.position[count[1:0]] <= 4'(cfg.start_symbol + 4'(step - 5'd1));
            layout.symbol_sum <= layout.symbol_sum + 6'(cfg.start_symbol + 4'(step - 5'd1));
            count <= count + 4'd1;
          end
          if (step != 5'd0) begin
            logic [5:0] shifted;
            shifted = {slot_remainder, layout.item.slot[4'(5'd15 - step)]};
            slot_remainder <= (shifted >= 6'd20) ? 5'(shifted - 6'd20) : 5'(shifted);
          end
          if (step != 5'd0 && step <= 5'd10) begin
            logic [5:0] hop_shifted;
            hop_shifted = {hop_mod_30, cfg.hop_id[4'(5'd10 - step)]};
            hop_mod_30 <= (hop_shifted >= 6'd30) ? 5'(hop_shifted - 6'd30) : 5'(hop_shifted);
            hop_by_30  <= {hop_by_30[4:0], hop_shifted >= 6'd30};
          end
          step <= step + 5'd1;
          if (step == 5'd15) begin
            step  <= '0;
            state <= S_PAIRS;
          end
        end

        // Counts, centred offsets, slope factor
        S_PAIRS: begin
          logic [4:0] spacing;
          frame_slot <= slot_remainder;
          layout.count      <= 3'(count);
          layout.count_log2 <= (count == 4'd4) ? 2'd2 : (count == 4'd2) ? 2'd1 : 2'd0;
          spacing = 5'(layout.position[1] - layout.position[0]);
          if (count == 4'd4)
            spacing = spacing + 5'(layout.position[3] - layout.position[2]);
          layout.slope_factor <= (count < 4'd2) ? 16'd0
                               : SLOPE[{count == 4'd4, spacing[3:0]}];
          layout.spread      <= !cfg.format4 ? 3'd1 : cfg.occ_len4 ? 3'd4 : 3'd2;
          layout.spread_log2 <= !cfg.format4 ? 2'd0 : cfg.occ_len4 ? 2'd2 : 2'd1;
          count <= '0;
          align_sum    <= (count == 4'd4) ? 24'sd2 : (count == 4'd2) ? 24'sd1 : 24'sd0;
          align_addend <= 24'(layout.previous);
          step      <= '0;
          state     <= S_ALIGN;
        end

        // Measurement alignment about the DMRS centroid, previous slope x offset
        // by shift and add over seven clocks. The sum starts from the rounding
        // constant and takes the sign of the offset term by term, so the eighth
        // clock only shifts.
        S_ALIGN: begin
          logic [1:0]        d;
          logic [2:0]        bit_index;
          logic signed [7:0] factor;
          logic [7:0]        magnitude;
          d         = step[4:3];
          bit_index = step[2:0];
          factor    = (8'(layout.position[d]) << layout.count_log2) - 8'(layout.symbol_sum);
          magnitude = factor[7] ? 8'(-factor) : factor;
          if (bit_index == 3'd7) begin
            layout.align[d] <= 16'(align_sum >>> layout.count_log2);
            align_sum    <= 24'({layout.count_log2 == 2'd2, layout.count_log2 == 2'd1});
            align_addend <= 24'(layout.previous);
          end else begin
            if (magnitude[bit_index])
              align_sum <= align_sum + (align_addend ^ {24{factor[7]}}) + 24'(factor[7]);
            align_addend <= align_addend <<< 1;
          end
          step <= step + 5'd1;
          if (bit_index == 3'd7 && (3'(d) + 3'd1 == layout.count || d == 2'd3)) begin
            step  <= '0;
            state <= S_CS_LOAD;
          end
        end

        // Cyclic shift hopping, c_init = hop_id
        S_CS_LOAD: begin
          step  <= frame_slot;
          state <= S_CS_JUMP;
        end
        S_CS_JUMP: begin
          if (step != 5'd0)
            step <= step - 5'd1;
          else
            state <= S_CS_WALK;
        end
        S_CS_WALK: begin
          if (count < 4'(layout.count) && step[3:0] == layout.position[count[1:0]]) begin
            logic [4:0] shift_sum;
            shift_sum = 5'(m0) + 5'(mod12(gold_bits[7:0]));
            layout.shift[count[1:0]] <= (shift_sum >= 5'd12) ? 4'(shift_sum - 5'd12) : 4'(shift_sum);
            count <= count + 4'd1;
          end
          step <= step + 5'd1;
          if (step == 5'd13) begin
            step  <= '0;
            state <= (cfg.group_hopping == 2'd1
                      || (cfg.group_hopping == 2'd2 && prbs >= 5'd6)) ? S_GH_LOAD : S_GROUP;
          end
        end

        // Group or sequence hopping. Group hopping reads c(16 n_s + m), two
        // steps of 8 for every slot; sequence hopping reads c(2 n_s).
        S_GH_LOAD: begin
          step      <= (cfg.group_hopping == 2'd1) ? frame_slot : {2'd0, frame_slot[4:2]};
          gold_half <= 1'b0;
          state     <= S_GH_JUMP;
        end
        S_GH_JUMP: begin
          if (step != 5'd0) begin
            gold_half <= (cfg.group_hopping == 2'd1) && !gold_half;
            if (cfg.group_hopping != 2'd1 || gold_half)
              step <= step - 5'd1;
          end else begin
            if (cfg.group_hopping == 2'd1)
              group_hop <= mod30(gold_bits[7:0]);
            else
              sequence_v <= gold_bits[{1'b0, frame_slot[1:0], 1'b0}];
            state <= S_GROUP;
          end
        end

        // Sequence group
        S_GROUP: begin
          logic [5:0] group_sum;
          group_sum = 6'(group_hop) + 6'(hop_mod_30);
          layout.group <= (group_sum >= 6'd30) ? 5'(group_sum - 6'd30) : 5'(group_sum);
          root_p_numerator <= '0;
          step  <= '0;
          state <= (prbs >= 5'd3) ? S_ZC_PRODUCT : S_DONE;
        end

        // q = floor(N (u + 1) / 31 + 1/2), with the parity of floor(2 N (u + 1) / 31).
        // The product 2 N (u + 1) is built over five clocks, top bit of u + 1 first.
        S_ZC_PRODUCT: begin
          logic [13:0] doubled_product;
          doubled_product = {root_p_numerator[12:0], 1'b0}
                          + (group_plus[3'd4 - step[2:0]] ? 14'({prime, 1'b0}) : 14'd0);
          root_p_numerator <= doubled_product;
          step <= step + 5'd1;
          if (step == 5'd4) begin
            root_q_numerator <= 14'(doubled_product[13:1]) + 14'd15;
            root_q_remainder <= '0;
            root_p_remainder <= '0;
            root_q <= '0;
            step   <= 5'd13;
            state  <= S_ZC_ROOT;
          end
        end
        S_ZC_ROOT: begin
          logic [5:0] q_try, p_try;
          q_try = {root_q_remainder, root_q_numerator[step[3:0]]};
          p_try = {root_p_remainder, root_p_numerator[step[3:0]]};
          root_q_remainder <= (q_try >= 6'd31) ? 5'(q_try - 6'd31) : 5'(q_try);
          root_p_remainder <= (p_try >= 6'd31) ? 5'(p_try - 6'd31) : 5'(p_try);
          root_q     <= {root_q[12:0], q_try >= 6'd31};
          root_p_odd <= (p_try >= 6'd31);
          if (step == 5'd0)
            state <= S_ZC_Q;
          else
            step <= step - 5'd1;
        end

        // Zadoff-Chu step q / N as a 32-bit fraction; the remainder stays below N
        S_ZC_Q: begin
          logic [8:0] root;
          root = 9'(root_q);
          if (sequence_v)
            root = root_p_odd ? root - 9'd1 : root + 9'd1;
          zc_remainder <= (root >= 9'(prime)) ? 8'(root - 9'(prime)) : 8'(root);
          step         <= '0;
          state        <= S_ZC_DIVIDE;
        end
        S_ZC_DIVIDE: begin
          logic [8:0] doubled;
          doubled = {zc_remainder, 1'b0};
          zc_remainder   <= (doubled >= 9'(prime)) ? 8'(doubled - 9'(prime)) : doubled[7:0];
          layout.zc_step <= {layout.zc_step[30:0], doubled >= 9'(prime)};
          step <= step + 5'd1;
          if (step == 5'd31)
            state <= S_DONE;
        end

        S_DONE: if (layout_ready)
          state <= S_IDLE;

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
