// ============================================================================
// est_core.sv : estimation passes, phase linking and multiplier engine
// ============================================================================

module est_core
  import pucch_pkg::*;
  import est_pkg::*;
#(
  parameter int GRID_LATENCY = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  // Table port, base sequence tables only
  input  logic              tbl_we,
  input  logic [3:0]        tbl_id,
  input  logic [10:0]       tbl_addr,
  input  logic [31:0]       tbl_data,

  // Layout from setup
  input  logic              layout_valid,
  output logic              layout_ready,
  input  layout_t           layout,

  // Grid read port
  output logic              grid_req,
  input  logic              grid_gnt,
  output logic              grid_buffer,
  output logic [3:0]        grid_symbol,
  output logic [3:0]        grid_column,
  output logic [3:0]        grid_subcarrier,
  input  logic [3:0][35:0]  grid_rdata,

  // Estimate store
  output logic              store_rd_req,
  input  logic              store_rd_gnt,
  output logic [10:0]       store_rd_word,
  input  logic [3:0][35:0]  store_rd_data,
  output logic              store_wr_en,
  output logic [10:0]       store_wr_word,
  output logic [3:0][35:0]  store_wr_data,

  // Context state write
  output logic              context_wr_en,
  output logic [4:0]        context_wr_addr,
  output logic              context_wr_hop,
  output logic [15:0]       context_wr_slope,
  output logic [15:0]       context_wr_centre,
  output logic [1:0]        context_wr_count,
  output logic [1:0]        context_wr_last,

  // Output to the combiner
  output logic              est_valid,
  input  logic              est_ready,
  output work_item_t        est_item,
  output estimate_out_t     est_out,

  // Entry in progress, so setup holds back the same user's next item
  output logic              active,
  output logic [4:0]        active_entry
);

  // ==========================================================================
  // Base sequence table
  // ==========================================================================

  // Entries of lowpapr12 at 0 .. 359 and lowpapr24 at 360 .. 1079, phi as (phi + 3) / 2
  logic        lowpapr_wr_en;
  logic [10:0] lowpapr_wr_addr;
  logic [2:0]  lowpapr_code_sum;
  logic        lowpapr_rd_en;
  logic [10:0] lowpapr_rd_addr;
  logic [1:0]  lowpapr_rd_data;

  assign lowpapr_wr_en    = tbl_we && ((tbl_id == TABLE_LOWPAPR12 && tbl_addr < 11'd360)
                                  || (tbl_id == TABLE_LOWPAPR24 && tbl_addr < 11'd720));
  assign lowpapr_wr_addr  = (tbl_id == TABLE_LOWPAPR24) ? tbl_addr + 11'd360 : tbl_addr;
  assign lowpapr_code_sum = tbl_data[2:0] + 3'd3;

  sram_sdp #(.DEPTH(1080), .WIDTH(2)) lowpapr (
    .clk     (clk),
    .wr_en   (lowpapr_wr_en),
    .wr_addr (lowpapr_wr_addr),
    .wr_data (lowpapr_code_sum[2:1]),
    .rd_en   (lowpapr_rd_en),
    .rd_addr (lowpapr_rd_addr),
    .rd_data (lowpapr_rd_data)
  );

  // ==========================================================================
  // Item state
  // ==========================================================================

  typedef enum logic [3:0] {
    K_IDLE, K_PASS, K_DRAIN, K_ANGLE, K_RESIDUAL, K_SLOPE, K_LINK,
    K_CENTRE, K_ALIGN2, K_FINISH, K_OUTPUT
  } state_e;

  state_e             state;
  layout_t            current;
  logic               pass2;
  logic               first_group;
  logic [3:0]         counter;
  logic signed [15:0] slope;
  logic [15:0]        theta0;
  logic [15:0]        centre;
  logic [3:0][15:0]   align;

  user_cfg_t cfg;
  assign cfg = current.item.cfg;

  // Slope update: the measured angle times the pair factor in the first slot
  // of a hop group, else the residual over 28 k symbols times round(65,536 / (28 k))
  logic signed [15:0] measured;
  logic signed [15:0] residual;
  logic signed [31:0] slope_product;
  logic [15:0]        multiplier;
  logic signed [15:0] multiplicand;
  assign multiplier   = first_group ? current.slope_factor : 16'(current.link_reciprocal);
  assign multiplicand = first_group ? measured : residual;

  // Shift 16 serves the link residual and also a first group slot that takes
  // half its measured step because an earlier slot left a nonzero slope. One
  // noisy in-slot measurement would otherwise start the linking loop on a
  // slope alias.
  logic half_step;
  assign half_step = !first_group || (current.previous != 16'sd0);

  logic mode_z, mode_y;
  assign mode_z = !pass2 && first_group;
  assign mode_y = !pass2 && !first_group;

  logic [2:0] spread;
  logic [1:0] spread_log2;
  assign spread      = (pass2 || mode_z) ? current.spread : 3'd1;
  assign spread_log2 = (pass2 || mode_z) ? current.spread_log2 : 2'd0;

  logic [2:0] term_shift;
  assign term_shift = pass2 ? 3'(current.count_log2) + 3'(current.spread_log2)
                    : mode_z ? 3'(current.spread_log2) : 3'(current.count_log2);

  logic [1:0] blend_index;
  assign blend_index = current.group_slot;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [1:0] {Q_LS, Q_GAP, Q_TAIL, Q_FLUSH} step_e;

  step_e       step;
  logic [3:0]  prb;
  logic [3:0]  block;
  logic [1:0]  symbol;
  logic [1:0]  member;
  logic [1:0]  tail_member;
  logic [2:0]  tail_phase;
  logic [1:0]  gap_count;
  logic        parity;
  logic [7:0]  k_base;
  logic [3:0]  sc_base;
  logic [3:0]  blocks_per_prb;
  logic        sequencing;

  assign blocks_per_prb = (spread == 3'd4) ? 4'd3 : (spread == 3'd2) ? 4'd6 : 4'd12;

  // With one subcarrier a block and no pair correlation, the block's single
  // tail op is deferred into the next block's LS stream; accumulators 1 and 3
  // alternate between blocks so the next block can run meanwhile. Every op
  // that reads an accumulator at E0 reads an odd one, with its even partner.
  logic single;
  assign single = !mode_z && !(pass2 && cfg.format4);

  logic        deferred;
  logic        deferred_parity;
  logic [10:0] deferred_word;
  logic [1:0]  deferred_age;
  // A grid request that was refused is held, so the due tail waits behind it
  logic        tail_try;
  logic        grid_waiting;
  assign tail_try = single && deferred && deferred_age == 2'd3 && !grid_waiting;

  logic block_last_ls;
  assign block_last_ls = (3'(member) + 3'd1 == spread) && (3'(symbol) + 3'd1 == current.count);

  logic pass_last_block;
  assign pass_last_block = (block == blocks_per_prb - 4'd1) && (prb == 4'(current.prbs - 5'd1));

  // Current op
  op_e         op_kind;
  logic        op_grid, op_store;
  logic [7:0]  op_k;
  logic [3:0]  op_sc;
  logic [1:0]  op_acc;
  logic        op_first;
  logic        op_last;
  logic        op_deferred;

  always_comb begin
    op_kind     = OP_NOP;
    op_grid     = 1'b0;
    op_store    = 1'b0;
    op_k        = k_base;
    op_sc       = sc_base;
    op_acc      = {parity, 1'b1};
    op_first    = 1'b0;
    op_last     = 1'b0;
    op_deferred = 1'b0;
    if (tail_try) begin
      op_kind     = mode_y ? OP_MACY : OP_BLEND;
      op_store    = mode_y || !first_group;
      op_acc      = {deferred_parity, 1'b1};
      op_deferred = 1'b1;
    end else begin
      case (step)
        Q_LS: if (!(single && deferred && block_last_ls)) begin
          op_kind  = OP_LS;
          op_grid  = 1'b1;
          op_k     = k_base + 8'(member);
          op_sc    = sc_base + 4'(member);
          op_acc   = mode_z ? symbol : {parity, 1'b1};
          op_first = mode_z ? (member == 2'd0) : (symbol == 2'd0 && member == 2'd0);
        end
        Q_TAIL: begin
          if (mode_z) begin
            op_kind = OP_MACZ;
            op_acc  = {tail_member[0], 1'b1};
            op_last = {tail_member + 2'd1, 1'b0} >= current.count;
          end else begin
            op_k     = k_base + 8'(tail_member);
            op_sc    = sc_base + 4'(tail_member);
            op_kind  = (tail_phase == 3'd0) ? OP_ROT : (tail_phase == 3'd4) ? OP_BLEND : OP_NOP;
            op_store = (tail_phase == 3'd4) && !first_group;
            op_last  = (tail_phase == 3'd4) && (3'(tail_member) + 3'd1 == spread);
          end
        end
        default: ;
      endcase
    end
  end

  logic issue;
  assign grid_req     = sequencing && op_grid;
  assign store_rd_req = sequencing && op_store;
  assign issue        = sequencing && (op_grid ? grid_gnt : op_store ? store_rd_gnt : 1'b1);

  assign grid_buffer     = current.item.buffer;
  assign grid_symbol     = current.position[symbol];
  assign grid_column     = current.item.column + prb;
  assign grid_subcarrier = op_sc;

  // Store word of the current PRB's unit and hop group, registered off the issue path
  logic [10:0] unit_base;
  logic [10:0] op_word;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      unit_base <= '0;
    else begin
      logic [5:0] unit;
      logic       hop;
      // The incoming item counts from the clock it is accepted, as its first LS follows at once
      unit      = (state == K_IDLE) ? layout.item.units[0] : current.item.units[prb];
      hop       = (state == K_IDLE) ? layout.item.hop : current.item.hop;
      unit_base <= 11'({unit, 4'd0}) + 11'({unit, 3'd0}) + (hop ? 11'd12 : 11'd0);
    end
  end
  assign op_word = op_deferred ? deferred_word : unit_base + 11'(op_sc);
  assign store_rd_word = op_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      grid_waiting <= 1'b0;
    else
      grid_waiting <= grid_req && !grid_gnt;
  end

  logic pass_end;
  assign pass_end = single ? (step == Q_FLUSH && issue && op_deferred)
                           : (issue && step == Q_TAIL && op_last && pass_last_block);

  // Loop advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step            <= Q_LS;
      prb             <= '0;
      block           <= '0;
      symbol          <= '0;
      member          <= '0;
      tail_member     <= '0;
      tail_phase      <= '0;
      gap_count       <= '0;
      parity          <= 1'b0;
      k_base          <= '0;
      sc_base         <= '0;
      deferred        <= 1'b0;
      deferred_parity <= 1'b0;
      deferred_word   <= '0;
      deferred_age    <= '0;
    end else if (!sequencing) begin
      step            <= Q_LS;
      prb             <= '0;
      block           <= '0;
      symbol          <= '0;
      member          <= '0;
      tail_member     <= '0;
      tail_phase      <= '0;
      gap_count       <= '0;
      parity          <= 1'b0;
      k_base          <= '0;
      sc_base         <= '0;
      deferred        <= 1'b0;
      deferred_age    <= '0;
    end else begin
      if (deferred && deferred_age != 2'd3)
        deferred_age <= deferred_age + 2'd1;
      if (issue && op_deferred)
        deferred <= 1'b0;

      if (issue && !op_deferred) begin
        case (step)
          Q_LS: if (op_kind == OP_LS) begin
            if (3'(member) + 3'd1 == spread) begin
              member <= '0;
              if (3'(symbol) + 3'd1 == current.count) begin
                symbol <= '0;
                if (single) begin
                  deferred        <= 1'b1;
                  deferred_parity <= parity;
                  deferred_word   <= op_word;
                  deferred_age    <= 2'd0;
                end
                step <= !single ? Q_GAP : pass_last_block ? Q_FLUSH : Q_LS;
              end else
                symbol <= symbol + 2'd1;
            end else
              member <= member + 2'd1;
          end
          Q_GAP: begin
            gap_count <= gap_count + 2'd1;
            if (gap_count == 2'd2) begin
              gap_count <= '0;
              step      <= Q_TAIL;
            end
          end
          Q_TAIL: begin
            tail_phase <= tail_phase + 3'd1;
            if (mode_z || tail_phase == 3'd4) begin
              tail_phase  <= '0;
              tail_member <= tail_member + 2'd1;
            end
            if (op_last) begin
              tail_member <= '0;
              tail_phase  <= '0;
              step        <= Q_LS;
            end
          end
          default: ;
        endcase
      end

      // Next block
      if (issue && ((single && op_kind == OP_LS && block_last_ls) || (step == Q_TAIL && op_last))) begin
        parity <= !parity;
        k_base <= k_base + 8'(spread);
        if (block == blocks_per_prb - 4'd1) begin
          block   <= '0;
          sc_base <= '0;
          prb     <= prb + 4'd1;
        end else begin
          block   <= block + 4'd1;
          sc_base <= sc_base + 4'(spread);
        end
      end
    end
  end

  // ==========================================================================
  // Reference phase generation
  // ==========================================================================

  // Zadoff-Chu phase, stepped once a subcarrier. Only format 3 allocations of
  // 3 PRBs or more use it, and those have one subcarrier a block.
  logic [31:0] zc_phase, zc_delta;

  // Datapath only, so no reset: both are loaded whenever the passes are idle
  always_ff @(posedge clk) begin
    if (!sequencing) begin
      zc_phase <= '0;
      zc_delta <= (state == K_IDLE) ? layout.zc_step : current.zc_step;
    end else if (issue && op_kind == OP_LS && block_last_ls) begin
      zc_phase <= zc_phase - zc_delta;
      zc_delta <= zc_delta + current.zc_step;
    end
  end

  // Issue stage: table read and phase terms
  logic [4:0] group;
  assign group      = current.group;
  assign lowpapr_rd_en   = issue && op_kind == OP_LS && current.prbs <= 5'd2;
  assign lowpapr_rd_addr = (current.prbs == 5'd1)
                    ? 11'({group, 3'd0}) + 11'({group, 2'd0}) + 11'(op_k)
                    : 11'd360 + 11'({group, 4'd0}) + 11'({group, 3'd0}) + 11'(op_k);

  logic        advance_on;
  logic [15:0] advance;
  assign advance_on = cfg.format4 && (pass2 || mode_z);
  assign advance    = advance_on ? 16'({op_k, 11'd0}) + 16'({op_k, 8'd0}) : 16'd0;

  logic        p1_rot, p1_table;
  logic [15:0] p1_zc, p1_step, p1_advance, p1_align;
  logic [15:0] p2_phase;
  logic [2:0]  p1_shift, p2_shift, p3_shift;
  logic [2:0]  p1_blend, p2_blend, p3_blend;
  logic [1:0]  p3_quadrant;
  logic        p3_upper;
  logic [29:0] rom_word;
  logic signed [17:0] p4_cos, p4_sin;

  // One octant lookup gives both Q[offset] and Q[256 - offset] of the quarter wave
  logic [9:0]  point;
  logic [7:0]  offset;
  logic        upper;
  logic [7:0]  octant_index;
  assign point        = phase_point(p2_phase);
  assign offset       = point[7:0];
  assign upper        = offset[7];
  assign octant_index = upper ? 8'(9'd256 - 9'(offset)) : offset;

  // Cosine and sine over the first octant and its end point
  // Word i at bits 30 i + 29 .. 30 i, flat so that every simulator takes it
  function automatic logic [129*30-1:0] octant_table();
    octant_table = '0;
    for (int i = 0; i < 128; i++)
      octant_table[i*30 +: 30] = {COSINE_OCTANT[i], SINE_OCTANT[i]};
    octant_table[128*30 +: 30] = {SINE_EIGHTH, SINE_EIGHTH};
  endfunction

  rom_sp #(
    .DEPTH   (129),
    .WIDTH   (30),
    .CONTENT (octant_table())
  ) u_octant_rom (
    .clk   (clk),
    .en    (1'b1),
    .addr  (octant_index),
    .rdata (rom_word)
  );

  // The phase stages carry data only, next to the op pipeline that says what
  // they mean, so they go without a reset and their zero loads map onto the
  // flip-flops
  always_ff @(posedge clk) begin
    p1_rot     <= (op_kind == OP_ROT);
    p1_shift   <= (op_kind == OP_ROT) ? 3'd0 : term_shift;
    p1_table   <= (current.prbs <= 5'd2);
    p1_zc      <= 16'((zc_phase + 32'h8000) >> 16);
    p1_step    <= CYCLIC_STEP[MOD12_PRODUCT[{current.shift[symbol], op_sc}]];
    p1_advance <= advance;
    p1_align   <= pass2 ? align[symbol] : current.align[symbol];

    // Phase of y x conj(r), or minus the window advance for ROT
    if (p1_rot)
      p2_phase <= -p1_advance;
    else
      p2_phase <= p1_advance - (p1_table ? {~lowpapr_rd_data[1], lowpapr_rd_data[0], 1'b1, 13'd0} : p1_zc)
                - p1_step - p1_align;

    p3_quadrant <= point[9:8];
    p3_upper    <= upper;
    p2_shift    <= p1_shift;
    p3_shift    <= p2_shift;
    p1_blend    <= {op_kind == OP_BLEND, blend_index};
    p2_blend    <= p1_blend;
    p3_blend    <= p2_blend;

    // sin is Q[offset] in even quadrants, cos the other one; signs by quadrant
    begin
      logic [14:0]        near, far, sine_mag, cosine_mag;
      logic signed [17:0] sine, cosine;
      near       = p3_upper ? rom_word[29:15] : rom_word[14:0];
      far        = p3_upper ? rom_word[14:0] : rom_word[29:15];
      sine_mag   = p3_quadrant[0] ? far : near;
      cosine_mag = p3_quadrant[0] ? near : far;
      sine   = p3_quadrant[1] ? -$signed({3'b0, sine_mag}) : $signed({3'b0, sine_mag});
      cosine = (p3_quadrant[1] ^ p3_quadrant[0]) ? -$signed({3'b0, cosine_mag})
                                                 : $signed({3'b0, cosine_mag});
      p4_sin <= sine >>> p3_shift;
      p4_cos <= cosine >>> p3_shift;

      // A blend multiplies by its weight 1 / n, which rides on the phasor
      if (p3_blend[2]) begin
        p4_sin <= '0;
        case (p3_blend[1:0])
          2'd0:    p4_cos <= 18'sd32768;
          2'd1:    p4_cos <= 18'sd16384;
          2'd2:    p4_cos <= 18'sd10923;
          default: p4_cos <= 18'sd8192;
        endcase
      end
    end
  end

  // ==========================================================================
  // Op pipeline
  // ==========================================================================

  typedef struct packed {
    op_e         kind;
    logic [1:0]  acc;
    logic        first;
    logic        last;
    logic [10:0] word;
  } op_t;

  op_t issued;
  op_t stage [EXEC];

  always_comb begin
    issued       = '0;
    issued.kind  = issue ? op_kind : OP_NOP;
    issued.acc   = op_acc;
    issued.first = op_first;
    issued.last  = op_kind == OP_LS && block_last_ls;
    issued.word  = op_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EXEC; i++)
        stage[i] <= '0;
    end else begin
      stage[0] <= issued;
      for (int i = 1; i < EXEC; i++)
        stage[i] <= stage[i-1];
    end
  end

  // Read data brought to the execute stage
  logic [3:0][35:0] grid_delay  [EXEC + 1];
  logic [3:0][35:0] store_delay [EXEC + 4];

  // Store data are zero for an op that did not read the store, which makes the
  // first blend of a hop group start from an empty unit
  logic [STORE_LATENCY-1:0] store_read;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      store_read <= '0;
    else
      store_read <= {store_read[STORE_LATENCY-2:0], issue && op_store};
  end

  always_comb begin
    grid_delay[GRID_LATENCY]   = grid_rdata;
    store_delay[STORE_LATENCY] = store_read[STORE_LATENCY-1] ? store_rd_data : '0;
  end

  for (genvar i = GRID_LATENCY; i < EXEC; i++) begin : g_grid_delay
    always_ff @(posedge clk) grid_delay[i + 1] <= grid_delay[i];
  end
  for (genvar i = STORE_LATENCY; i < EXEC + 3; i++) begin : g_store_delay
    always_ff @(posedge clk) store_delay[i + 1] <= store_delay[i];
  end

  // ==========================================================================
  // Engine
  // ==========================================================================

  // Every op is x times c on four lanes with m0 = xr cr, m1 = xi ci,
  // m2 = xr ci, m3 = xi cr, summed as re = m0 - m1 and im = m2 + m3.
  // A correlation x conj(c) enters with c swapped to (ci, cr). The lane sums
  // then hold -Im and Re of the product, and the correlation sum takes them back.
  op_t e0, e1, e2;
  assign e0 = stage[EXEC-1];

  cword_t acc [4][LANES];
  cword_t rotated [LANES];

  function automatic cword_t unpack(input logic [35:0] word);
    cword_t value;
    value.re = word[17:0];
    value.im = word[35:18];
    return value;
  endfunction

  function automatic word_t difference(input word_t a, input word_t b);
    return saturate_word(25'(a) - 25'(b));
  endfunction

  // E0: operands
  word_t x_re [LANES], x_im [LANES], c_re [LANES], c_im [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1 <= '0;
      for (int l = 0; l < LANES; l++) begin
        x_re[l] <= '0;
        x_im[l] <= '0;
        c_re[l] <= '0;
        c_im[l] <= '0;
      end
    end else begin
      e1 <= e0;
      for (int l = 0; l < LANES; l++) begin
        cword_t grid_word, store_word, own, other;
        grid_word  = unpack(grid_delay[EXEC][l]);
        store_word = unpack(store_delay[EXEC][l]);
        own        = acc[{e0.acc[1], 1'b1}][l];
        other      = acc[{e0.acc[1], 1'b0}][l];
        case (e0.kind)
          OP_LS: begin
            x_re[l] <= grid_word.re;
            x_im[l] <= grid_word.im;
          end
          OP_BLEND: begin
            x_re[l] <= difference(rotated[l].re, store_word.re);
            x_im[l] <= difference(rotated[l].im, store_word.im);
          end
          default: begin
            x_re[l] <= own.re;
            x_im[l] <= own.im;
          end
        endcase
        case (e0.kind)
          OP_MACZ: begin
            c_re[l] <= other.im;
            c_im[l] <= other.re;
          end
          OP_MACY: begin
            c_re[l] <= store_word.im;
            c_im[l] <= store_word.re;
          end
          default: begin
            c_re[l] <= p4_cos;
            c_im[l] <= p4_sin;
          end
        endcase
      end
    end
  end

  // E1: products
  logic signed [35:0] product [LANES][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2 <= '0;
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < 4; i++)
          product[l][i] <= '0;
    end else begin
      e2 <= e1;
      for (int l = 0; l < LANES; l++) begin
        product[l][0] <= x_re[l] * c_re[l];
        product[l][1] <= x_im[l] * c_im[l];
        product[l][2] <= x_re[l] * c_im[l];
        product[l][3] <= x_im[l] * c_re[l];
      end
    end
  end

  // E2: lane sums
  logic signed [36:0] lane_re [LANES];
  logic signed [36:0] lane_im [LANES];
  op_t                e3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3 <= '0;
      for (int l = 0; l < LANES; l++) begin
        lane_re[l] <= '0;
        lane_im[l] <= '0;
      end
    end else begin
      e3 <= e2;
      for (int l = 0; l < LANES; l++) begin
        lane_re[l] <= 37'(product[l][0]) - 37'(product[l][1]);
        lane_im[l] <= 37'(product[l][2]) + 37'(product[l][3]);
      end
    end
  end

  // E3: round and accumulate, or pair up correlation lanes
  logic               e4_mac, e4_write;
  logic [10:0]        e4_word;
  logic [3:0][35:0]   e4_data;
  logic signed [38:0] pair_re [2];
  logic signed [38:0] pair_im [2];

  // Consecutive LS ops always add into the same accumulator, so the base of
  // a non-first LS is the result of the LS just before it
  cword_t latest [LANES];

  // base + round_shift(lane, 15), with the rounding bit 14 as the carry in
  function automatic logic signed [24:0] add_rounded(input logic signed [36:0] lane,
                                                     input word_t base);
    logic signed [25:0] sum;
    sum = {25'(lane >>> 15), 1'b1} + {25'(base), lane[14]};
    return 25'(sum >>> 1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_mac   <= 1'b0;
      e4_write <= 1'b0;
      e4_word  <= '0;
      e4_data  <= '0;
      for (int i = 0; i < 2; i++) begin
        pair_re[i] <= '0;
        pair_im[i] <= '0;
      end
      for (int l = 0; l < LANES; l++) begin
        rotated[l] <= '0;
        latest[l]  <= '0;
        for (int a = 0; a < 4; a++)
          acc[a][l] <= '0;
      end
    end else begin
      e4_mac   <= (e3.kind == OP_MACZ || e3.kind == OP_MACY);
      e4_write <= (e3.kind == OP_BLEND);
      e4_word  <= e3.word;
      for (int i = 0; i < 2; i++) begin
        pair_re[i] <= 39'(lane_im[2 * i]) + 39'(lane_im[2 * i + 1]);
        pair_im[i] <= 39'(lane_re[2 * i]) + 39'(lane_re[2 * i + 1]);
      end
      for (int l = 0; l < LANES; l++) begin
        cword_t base, result;
        base = (e3.kind == OP_BLEND) ? unpack(store_delay[EXEC + 3][l])
             : (e3.kind == OP_LS && !e3.first) ? latest[l] : '0;
        result.re = saturate_word(add_rounded(lane_re[l], base.re));
        result.im = saturate_word(add_rounded(lane_im[l], base.im));
        if (e3.kind == OP_LS)
          latest[l] <= result;
        // One enable per accumulator rather than an indexed write, which
        // synthesis would build as a mux across all of them
        for (int a = 0; a < 4; a++)
          if (e3.kind == OP_LS && e3.acc == 2'(a))
            acc[a][l] <= result;
        // A blend takes its update from here: the rotated block sum in format 4,
        // else the block sum itself, taken at the block's last LS. The next
        // block's last LS waits for the blend, so the value is still there.
        if (e3.kind == OP_ROT || (e3.kind == OP_LS && e3.last))
          rotated[l] <= result;
        if (e3.kind == OP_BLEND)
          e4_data[l] <= {result.im, result.re};
      end
    end
  end

  // E4 adds the four lanes and writes the store, and E5 adds into the
  // correlation sum. The extra clock still lands before the CORDIC takes the
  // sum at the end of K_DRAIN.
  logic signed [CORR_W-1:0] corr_re, corr_im;
  logic signed [39:0]       quad_re, quad_im;
  logic                     e5_mac;
  logic                     corr_clear;

  always_ff @(posedge clk) begin
    e5_mac  <= e4_mac && !corr_clear;
    quad_re <= 40'(pair_re[0]) + 40'(pair_re[1]);
    quad_im <= 40'(pair_im[0]) + 40'(pair_im[1]);
  end

  // No reset: the sum is cleared in K_IDLE, which follows every reset, and a
  // synchronous clear maps onto the flip-flops instead of logic
  always_ff @(posedge clk) begin
    if (corr_clear) begin
      corr_re <= '0;
      corr_im <= '0;
    end else if (e5_mac) begin
      corr_re <= corr_re + CORR_W'(quad_re);
      corr_im <= corr_im - CORR_W'(quad_im);
    end
  end

  assign store_wr_en   = e4_write;
  assign store_wr_word = e4_word;
  assign store_wr_data = e4_data;

  // ==========================================================================
  // Phase bookkeeping
  // ==========================================================================

  logic               cordic_start, cordic_done;
  logic signed [15:0] cordic_phase;

  est_cordic cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (cordic_start),
    .in_re  (corr_re),
    .in_im  (corr_im),
    .done   (cordic_done),
    .phase  (cordic_phase)
  );

  // Phase products on a multiplier of their own, because the lanes may still
  // hold the previous item's last ops. It forms the slope update in K_SLOPE,
  // the previous slope over 28 k symbols for the prediction in K_ANGLE, and
  // otherwise the slope times a DMRS position or their sum.
  logic signed [15:0] phase_step;
  logic        [16:0] phase_factor;
  logic signed [33:0] phase_product;

  always_comb begin
    phase_step   = slope;
    phase_factor = 17'(current.position[counter[1:0]]);
    if (state == K_CENTRE)
      phase_factor = 17'(current.symbol_sum);
    if (state == K_ANGLE)
      phase_factor = 17'(current.link_symbols);
    if (state == K_SLOPE) begin
      phase_step   = multiplicand;
      phase_factor = half_step ? 17'(multiplier) : {multiplier, 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase_product <= '0;
    else
      phase_product <= phase_step * $signed({1'b0, phase_factor});
  end

  logic signed [23:0] small_product;
  assign small_product = 24'(phase_product);

  // No reset: both are written between the passes before anything reads them,
  // and the zero theta0 of a first slot is a synchronous clear
  always_ff @(posedge clk) begin
    if (state == K_IDLE)
      theta0 <= '0;
    else if (state == K_CENTRE && counter == 4'd1) begin
      if (first_group)
        theta0 <= '0;
      else
        theta0 <= measured - 16'(round_shift24(small_product, current.count_log2));
    end
  end

  // The four phases shift in from the top, so DMRS symbol 0 ends in align[0]
  always_ff @(posedge clk) begin
    if (state == K_ALIGN2 && counter != 4'd0)
      align <= {theta0 + 16'(small_product), align[3:1]};
  end

  logic       out_pending;
  logic [2:0] out_hold;
  assign est_valid = out_pending && out_hold == 3'd0;

  assign corr_clear   = (state == K_IDLE) || (state == K_CENTRE);
  assign active       = (state != K_IDLE);
  assign active_entry = current.item.entry;
  assign sequencing   = (state == K_PASS);
  assign layout_ready = (state == K_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= K_IDLE;
      current           <= '0;
      pass2         <= 1'b0;
      first_group   <= 1'b0;
      counter       <= '0;
      slope         <= '0;
      centre        <= '0;
      measured      <= '0;
      residual      <= '0;
      slope_product <= '0;
      cordic_start  <= 1'b0;
      context_wr_en     <= 1'b0;
      context_wr_addr   <= '0;
      context_wr_hop    <= 1'b0;
      context_wr_slope  <= '0;
      context_wr_centre <= '0;
      context_wr_count  <= '0;
      context_wr_last   <= '0;
      out_pending   <= 1'b0;
      out_hold      <= '0;
      est_item      <= '0;
      est_out       <= '0;
    end else begin
      cordic_start <= 1'b0;
      context_wr_en    <= 1'b0;
      if (est_valid && est_ready)
        out_pending <= 1'b0;
      if (out_hold != 3'd0)
        out_hold <= out_hold - 3'd1;

      case (state)
        K_IDLE: if (layout_valid) begin
          current         <= layout;
          pass2       <= 1'b0;
          first_group <= (layout.group_slot == 2'd0);
          slope       <= layout.previous;
          counter     <= '0;
          state       <= (layout.group_slot == 2'd0 && layout.count == 3'd1) ? K_CENTRE : K_PASS;

          // An item from a slot with lost samples goes out with zero phases and
          // leaves the store alone. A lost repetition 0 or 1 still writes a
          // zero centre and slot count for its hop group, and repetition 0 a
          // zero slope, so the user's later items never read an earlier
          // user's state and each hop group starts at its first received slot.
          if (!layout.item.link_ok) begin
            slope  <= (layout.item.repetition == 3'd0) ? 16'sd0 : layout.previous;
            centre <= '0;
            state  <= (layout.item.repetition < 3'd2) ? K_FINISH : K_OUTPUT;
          end
        end

        K_PASS: if (pass_end) begin
          counter <= '0;
          state   <= pass2 ? K_FINISH : K_DRAIN;
        end

        K_DRAIN: begin
          counter <= counter + 4'd1;
          if (counter == 4'(EXEC + 4)) begin
            counter      <= '0;
            cordic_start <= 1'b1;
            state        <= K_ANGLE;
          end
        end

        K_ANGLE: if (cordic_done) begin
          measured      <= cordic_phase;
          counter       <= '0;
          state         <= K_RESIDUAL;
        end

        K_RESIDUAL: begin
          residual <= measured - current.centre - 16'(phase_product);
          state    <= K_SLOPE;
        end

        // The product is ready after one clock, but the state keeps its three
        K_SLOPE: begin
          counter <= counter + 4'd1;
          if (counter == 4'd2) begin
            slope_product <= 32'(phase_product);
            counter       <= '0;
            state         <= K_LINK;
          end
        end

        // A full step took a doubled factor, so one rounding at bit 16 serves both
        K_LINK: begin
          slope   <= current.previous + 16'((slope_product >>> 16) + 32'(slope_product[15]));
          counter <= '0;
          state   <= K_CENTRE;
        end

        // Centroid phase and theta0, one clock for the product
        K_CENTRE: begin
          counter <= counter + 4'd1;
          if (counter == 4'd1) begin
            centre <= first_group ? 16'(round_shift24(small_product, current.count_log2))
                                  : measured;
            counter <= '0;
            state   <= K_ALIGN2;
          end
        end

        K_ALIGN2: begin
          counter <= counter + 4'd1;
          if (counter == 4'd4) begin
            counter <= '0;
            pass2   <= 1'b1;
            state   <= K_PASS;
          end
        end

        K_FINISH: begin
          context_wr_en     <= 1'b1;
          context_wr_addr   <= current.item.entry;
          context_wr_hop    <= current.item.hop;
          context_wr_slope  <= slope;
          context_wr_centre <= centre;
          context_wr_count  <= !current.item.link_ok ? 2'd0
                             : (current.group_slot == 2'd3) ? 2'd3 : current.group_slot + 2'd1;
          context_wr_last   <= current.item.link_ok ? current.item.repetition[2:1] : 2'd0;
          state             <= K_OUTPUT;
        end

        // The estimate is shown once the last store write is in, while the
        // next item may already start
        K_OUTPUT: if (!out_pending || (est_valid && est_ready)) begin
          out_pending    <= 1'b1;
          out_hold       <= 3'(EXEC + 2);
          est_item       <= current.item;
          est_out.entry  <= current.item.entry;
          est_out.theta0 <= theta0;
          est_out.dtheta <= current.item.link_ok ? slope : '0;
          state          <= K_IDLE;
        end

        default: state <= K_IDLE;
      endcase
    end
  end

endmodule
