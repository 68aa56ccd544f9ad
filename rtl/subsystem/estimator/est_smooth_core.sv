// ============================================================================
// est_smooth_core.sv : smoothed estimate, coarse and fine offset, scale
// ============================================================================

module est_smooth_core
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

  // State clear after reset, one row a clock
  input  logic              clear,
  input  logic [7:0]        clear_row,

  // Output to the combiner
  output logic              est_valid,
  input  logic              est_ready,
  output work_item_t        est_item,
  output estimate_out_t     est_out,
  output estimate_scale_t   est_scale,

  // Entry in progress
  output logic              active,
  output logic [4:0]        active_entry
);

  localparam int PIPE  = 7;
  localparam int TERM  = 19;
  localparam int SUM   = 24;
  localparam int PROD  = 43;
  localparam int WIDE  = 50;

  typedef logic signed [TERM-1:0] term_t;
  typedef logic signed [SUM-1:0]  sum_t;

  // ==========================================================================
  // Tables and work memory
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

  // Word i at bits 30 i + 29 .. 30 i, flat so that every simulator takes it
  function automatic logic [129*30-1:0] octant_table();
    octant_table = '0;
    for (int i = 0; i < 128; i++)
      octant_table[i*30 +: 30] = {COSINE_OCTANT[i], SINE_OCTANT[i]};
    octant_table[128*30 +: 30] = {SINE_EIGHTH, SINE_EIGHTH};
  endfunction

  logic [7:0]  octant_index;
  logic [29:0] rom_word;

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

  // Bins of the item at rows {bin, antenna}, user state at rows 256 + 8 entry + row
  logic        work_wr_en, work_rd_en;
  logic [8:0]  work_wr_addr, work_rd_addr;
  logic [35:0] work_wr_data, work_rd_data;

  sram_sdp #(.DEPTH(512), .WIDTH(36)) work (
    .clk     (clk),
    .wr_en   (work_wr_en),
    .wr_addr (work_wr_addr),
    .wr_data (work_wr_data),
    .rd_en   (work_rd_en),
    .rd_addr (work_rd_addr),
    .rd_data (work_rd_data)
  );

  // ==========================================================================
  // Op pipeline
  // ==========================================================================

  typedef enum logic [3:0] {
    DO_NONE, DO_LS, DO_DFT, DO_SCALE, DO_POWG_HI, DO_POWG_LO, DO_HOLD, DO_COARSE,
    DO_ALIGN, DO_EXPAND, DO_CORR, DO_BLEND, DO_PRODUCT, DO_PHASOR
  } kind_e;

  typedef struct packed {
    kind_e       kind;
    logic [1:0]  lane;
    logic [1:0]  bin;
    logic        first;
    logic        last;
    logic [15:0] phase;
    logic [7:0]  address;
    logic [35:0] data;
    logic [10:0] word;
  } op_t;

  op_t issue_op;
  op_t stage [PIPE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PIPE; i++)
        stage[i] <= '0;
    end else begin
      stage[0] <= issue_op;
      for (int i = 1; i < PIPE; i++)
        stage[i] <= stage[i-1];
    end
  end

  logic pipe_empty;
  logic align_done;
  logic square_valid, power_valid;
  always_comb begin
    pipe_empty = (issue_op.kind == DO_NONE) && !align_done && !square_valid && !power_valid;
    for (int i = 0; i < PIPE; i++)
      if (stage[i].kind != DO_NONE)
        pipe_empty = 1'b0;
  end

  // ==========================================================================
  // Phasor, stages 0 and 1
  // ==========================================================================

  logic [9:0]  point;
  logic [7:0]  offset;
  logic [1:0]  quadrant_1;
  logic        upper_1;
  logic signed [17:0] phasor_cos, phasor_sin;

  assign point        = phase_point(stage[0].phase);
  assign offset       = point[7:0];
  assign octant_index = offset[7] ? 8'(9'd256 - 9'(offset)) : offset;

  always_ff @(posedge clk) begin
    logic [14:0] near, far, sine_mag, cosine_mag;
    quadrant_1 <= point[9:8];
    upper_1    <= offset[7];
    near       = upper_1 ? rom_word[29:15] : rom_word[14:0];
    far        = upper_1 ? rom_word[14:0] : rom_word[29:15];
    sine_mag   = quadrant_1[0] ? far : near;
    cosine_mag = quadrant_1[0] ? near : far;
    phasor_sin <= quadrant_1[1] ? -$signed({3'b0, sine_mag}) : $signed({3'b0, sine_mag});
    phasor_cos <= (quadrant_1[1] ^ quadrant_1[0]) ? -$signed({3'b0, cosine_mag})
                                                  : $signed({3'b0, cosine_mag});
  end

  // ==========================================================================
  // Operands, stage 2
  // ==========================================================================

  logic [3:0][35:0]   grid_word;
  logic [3:0][35:0]   store_word;
  // Packed, so that synthesis keeps them in flip-flops
  logic [3:0][TERM-1:0]       t_re, t_im;
  logic [3:0][2:0][SUM-1:0]   g_re, g_im;
  logic [2:0][3:0][WORD_W-1:0] u_re, u_im;
  logic [3:0][WORD_W-1:0]     v_re, v_im;
  word_t              hold_re, hold_im;
  logic signed [23:0] scalar_x;
  logic signed [17:0] scalar_c;
  logic signed [17:0] blend_weight;

  logic signed [23:0] x_re, x_im;
  logic signed [17:0] c_re, c_im;

  function automatic word_t low_half(input logic [35:0] value);
    return value[17:0];
  endfunction

  function automatic word_t high_half(input logic [35:0] value);
    return value[35:18];
  endfunction

  function automatic word_t difference(input word_t a, input word_t b);
    return saturate_word(25'(a) - 25'(b));
  endfunction

  always_ff @(posedge clk) begin
    op_t         op;
    logic [1:0]  lane;
    sum_t        g_r, g_i;
    op   = stage[2];
    lane = op.lane;
    g_r  = g_re[lane][op.bin];
    g_i  = g_im[lane][op.bin];
    x_re <= '0;
    x_im <= '0;
    c_re <= phasor_cos;
    c_im <= phasor_sin;
    case (op.kind)
      DO_LS: begin
        x_re <= 24'(low_half(op.data));
        x_im <= 24'(high_half(op.data));
      end
      DO_DFT: begin
        x_re <= 24'($signed(t_re[lane]));
        x_im <= 24'($signed(t_im[lane]));
      end
      DO_SCALE: begin
        x_re <= g_r;
        x_im <= g_i;
        c_re <= 18'sd2731;
        c_im <= '0;
      end
      DO_POWG_HI: begin
        x_re <= g_r;
        x_im <= g_i;
        c_re <= 18'(g_r >>> 5);
        c_im <= 18'(g_i >>> 5);
      end
      DO_POWG_LO: begin
        x_re <= g_r;
        x_im <= g_i;
        c_re <= {13'd0, g_r[4:0]};
        c_im <= {13'd0, g_i[4:0]};
      end
      DO_COARSE: begin
        x_re <= 24'(low_half(work_rd_data));
        x_im <= 24'(high_half(work_rd_data));
        c_re <= hold_re;
        c_im <= hold_im;
      end
      DO_ALIGN: begin
        x_re <= 24'(low_half(work_rd_data));
        x_im <= 24'(high_half(work_rd_data));
      end
      DO_EXPAND: begin
        x_re <= 24'($signed(u_re[op.bin][lane]));
        x_im <= 24'($signed(u_im[op.bin][lane]));
      end
      DO_CORR: begin
        x_re <= 24'($signed(v_re[lane]));
        x_im <= 24'($signed(v_im[lane]));
        c_re <= low_half(op.data);
        c_im <= high_half(op.data);
      end
      DO_BLEND: begin
        x_re <= 24'(difference(v_re[lane], low_half(op.data)));
        x_im <= 24'(difference(v_im[lane], high_half(op.data)));
        c_re <= blend_weight;
        c_im <= '0;
      end
      DO_PRODUCT: begin
        x_re <= op.data[23:0];
        c_re <= 18'($signed(op.phase));
        c_im <= '0;
      end
      DO_PHASOR: x_re <= 24'sd1;
      default: ;
    endcase
  end

  // The first of a coarse pair holds the earlier DMRS symbol's bin
  always_ff @(posedge clk) begin
    if (stage[2].kind == DO_HOLD) begin
      hold_re <= low_half(work_rd_data);
      hold_im <= high_half(work_rd_data);
    end
  end

  // ==========================================================================
  // Products and sums, stages 3 and 4
  // ==========================================================================

  logic signed [41:0] m0, m1, m2, m3;
  logic signed [PROD-1:0] normal_re, normal_im, conj_re, conj_im;

  always_ff @(posedge clk) begin
    m0    <= x_re * c_re;
    m1    <= x_im * c_im;
    m2    <= x_re * c_im;
    m3    <= x_im * c_re;
  end

  always_ff @(posedge clk) begin
    normal_re <= PROD'(m0) - PROD'(m1);
    normal_im <= PROD'(m2) + PROD'(m3);
    conj_re   <= PROD'(m0) + PROD'(m1);
    conj_im   <= PROD'(m3) - PROD'(m2);
  end

  function automatic logic signed [PROD-16:0] round15(input logic signed [PROD-1:0] value);
    logic signed [PROD-1:0] sum;
    sum = value + PROD'(1 << 14);
    return sum[PROD-1:15];
  endfunction

  // An operand must not be read while an op that writes it is still in the
  // pipeline. The issue order keeps every such pair five clocks apart, and
  // simulation stops on any pair that comes closer.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    op_t reader;
    reader = stage[2];
    for (int k = 3; k < PIPE; k++) begin
      op_t writer;
      writer = stage[k];
      if (reader.kind == DO_DFT && writer.kind == DO_LS
          && writer.lane == reader.lane)
        $fatal(1, "t of antenna %0d read before it is written", reader.lane);
      if ((reader.kind == DO_CORR || reader.kind == DO_BLEND) && writer.kind == DO_EXPAND
          && writer.lane == reader.lane)
        $fatal(1, "spread word of antenna %0d read before it is written", reader.lane);
      if (reader.kind == DO_EXPAND && writer.kind == DO_ALIGN && writer.last
          && writer.lane == reader.lane && writer.bin == reader.bin)
        $fatal(1, "aligned bin read before it is written");
      if (reader.kind == DO_EXPAND && align_done && align_lane == reader.lane
          && align_bin == reader.bin)
        $fatal(1, "aligned bin read in the clock of its write");
      if ((reader.kind == DO_SCALE || reader.kind == DO_POWG_HI || reader.kind == DO_POWG_LO)
          && (writer.kind == DO_LS || writer.kind == DO_DFT) && writer.lane == reader.lane)
        $fatal(1, "bin of antenna %0d read before it is summed", reader.lane);
    end
  end
`endif

  // ==========================================================================
  // Rounding, stage 5
  // ==========================================================================

  logic signed [PROD-16:0] round_re, round_im, round_conj_re, round_conj_im;
  word_t                   sat_re, sat_im;
  logic signed [PROD-1:0]  raw_re, raw_im, raw_conj_re, raw_conj_im;

  always_ff @(posedge clk) begin
    round_re      <= round15(normal_re);
    round_im      <= round15(normal_im);
    round_conj_re <= round15(conj_re);
    round_conj_im <= round15(conj_im);
    sat_re        <= saturate_word(25'(round15(normal_re)));
    sat_im        <= saturate_word(25'(round15(normal_im)));
    raw_re        <= normal_re;
    raw_im        <= normal_im;
    raw_conj_re   <= conj_re;
    raw_conj_im   <= conj_im;
  end

  // ==========================================================================
  // Results, stage 6
  // ==========================================================================

  logic signed [53:0] power_terms, power_bins;
  logic signed [WIDE-1:0] coarse_re, coarse_im;
  logic signed [WIDE-1:0] corr_re, corr_im;
  logic [2:0][3:0][20:0] align_re, align_im;
  logic [1:0]            align_bin, align_lane;
  logic signed [20:0]    align_last_re, align_last_im;
  logic [3:0][21:0]      expand_re, expand_im;
  logic [3:0][PROD-1:0]   products;
  logic signed [PROD-1:0] product;
  logic signed [18:0] fine_re, fine_im;
  logic [3:0][35:0]   blend_word;
  logic               blend_write;
  logic [10:0]        blend_address;
  logic               bin_wr_en;
  logic [7:0]         bin_wr_addr;
  logic [35:0]        bin_wr_data;
  logic [1:0]         count_log2;
  logic               clear_sums;
  logic               load_user;
  logic signed [WIDE-1:0] kept_coarse_re, kept_coarse_im;
  logic signed [18:0] kept_fine_re, kept_fine_im;

  always_ff @(posedge clk) begin
    op_t         op;
    logic [1:0]  lane;
    op        = stage[PIPE-1];
    lane      = op.lane;
    bin_wr_en <= 1'b0;

    if (clear_sums) begin
      power_bins  <= '0;
      coarse_re   <= '0;
      coarse_im   <= '0;
      corr_re     <= '0;
      corr_im     <= '0;
    end
    if (load_user) begin
      fine_re <= kept_fine_re;
      fine_im <= kept_fine_im;
    end

    case (op.kind)
      DO_LS: begin
        t_re[lane] <= TERM'(round_re);
        t_im[lane] <= TERM'(round_im);
        g_re[lane][0] <= (op.first ? '0 : g_re[lane][0]) + SUM'(round_re);
        g_im[lane][0] <= (op.first ? '0 : g_im[lane][0]) + SUM'(round_im);
      end
      DO_DFT: begin
        g_re[lane][2] <= (op.first ? '0 : g_re[lane][2]) + SUM'(round_re);
        g_im[lane][2] <= (op.first ? '0 : g_im[lane][2]) + SUM'(round_im);
        g_re[lane][1] <= (op.first ? '0 : g_re[lane][1]) + SUM'(round_conj_re);
        g_im[lane][1] <= (op.first ? '0 : g_im[lane][1]) + SUM'(round_conj_im);
      end
      DO_POWG_HI: power_bins <= power_bins + 54'(raw_conj_re <<< 5);
      DO_POWG_LO: power_bins <= power_bins + 54'(raw_conj_re);
      DO_SCALE: begin
        bin_wr_en   <= 1'b1;
        bin_wr_addr <= op.address;
        bin_wr_data <= {sat_im, sat_re};
      end
      DO_COARSE: begin
        coarse_re <= coarse_re + WIDE'(raw_conj_re);
        coarse_im <= coarse_im + WIDE'(raw_conj_im);
      end
      DO_ALIGN: begin
        logic signed [20:0] sum_re, sum_im;
        sum_re = (op.first ? 21'sd0 : align_re[op.bin][lane]) + 21'(sat_re);
        sum_im = (op.first ? 21'sd0 : align_im[op.bin][lane]) + 21'(sat_im);
        align_re[op.bin][lane] <= sum_re;
        align_im[op.bin][lane] <= sum_im;
        align_last_re          <= sum_re;
        align_last_im          <= sum_im;
      end
      DO_EXPAND: begin
        logic signed [21:0] sum_re, sum_im;
        sum_re = (op.first ? 22'sd0 : expand_re[lane]) + 22'(round_re);
        sum_im = (op.first ? 22'sd0 : expand_im[lane]) + 22'(round_im);
        expand_re[lane] <= sum_re;
        expand_im[lane] <= sum_im;
        if (op.last) begin
          v_re[lane] <= saturate_word(25'(sum_re));
          v_im[lane] <= saturate_word(25'(sum_im));
        end
      end
      DO_CORR: begin
        corr_re <= corr_re + WIDE'(raw_conj_re);
        corr_im <= corr_im + WIDE'(raw_conj_im);
      end
      DO_PRODUCT: products[lane] <= raw_re;
      DO_PHASOR: begin
        fine_re <= fine_re + 19'(raw_re);
        fine_im <= fine_im + 19'(raw_im);
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Power of the LS terms
  // ==========================================================================

  // |t|^2 = 2 t (t >> 1) + t for odd t, on multipliers of its own, for every LS
  // op that is marked last when the item finds its scale
  logic signed [TERM-1:0] square_re, square_im;
  logic signed [36:0]    half_re, half_im;
  logic signed [19:0]    odd_sum;

  always_ff @(posedge clk) begin
    square_valid <= (stage[PIPE-1].kind == DO_LS) && stage[PIPE-1].last;
    square_re    <= TERM'(round_re);
    square_im    <= TERM'(round_im);
    power_valid  <= square_valid;
    half_re      <= 37'(square_re) * 37'(square_re >>> 1);
    half_im      <= 37'(square_im) * 37'(square_im >>> 1);
    odd_sum      <= (square_re[0] ? 20'(square_re) : 20'sd0) + (square_im[0] ? 20'(square_im) : 20'sd0);
    if (clear_sums)
      power_terms <= '0;
    else if (power_valid)
      power_terms <= power_terms + (54'(half_re) <<< 1) + (54'(half_im) <<< 1) + 54'(odd_sum);
  end

  // The mean over DMRS symbols goes one clock after the last sum, which the
  // drain after the align ops covers

  always_ff @(posedge clk) begin
    align_done <= (stage[PIPE-1].kind == DO_ALIGN) && stage[PIPE-1].last;
    align_bin  <= stage[PIPE-1].bin;
    align_lane <= stage[PIPE-1].lane;
    if (align_done) begin
      u_re[align_bin][align_lane] <= saturate_word(25'(round_shift24(24'(align_last_re),
                                                                     count_log2)));
      u_im[align_bin][align_lane] <= saturate_word(25'(round_shift24(24'(align_last_im),
                                                                     count_log2)));
    end
  end

  // Blend results leave reset at zero, because the reset sweep writes them to
  // the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_word    <= '0;
      blend_write   <= 1'b0;
      blend_address <= '0;
    end else begin
      blend_write <= 1'b0;
      if (stage[PIPE-1].kind == DO_BLEND) begin
        op_t        op;
        op = stage[PIPE-1];
        blend_word[op.lane] <= {saturate_word(25'(high_half(op.data)) + 25'(round_im)),
                                saturate_word(25'(low_half(op.data)) + 25'(round_re))};
        blend_write   <= (op.lane == 2'd3);
        blend_address <= op.word;
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [5:0] {
    K_IDLE, K_STATE_READ, K_GRID_LOAD, K_GRID_ISSUE, K_BIN_DRAIN, K_BIN_ISSUE, K_PASS_DRAIN,
    K_BINS_WRITTEN, K_COARSE_ISSUE, K_COARSE_DRAIN, K_COARSE_ANGLE, K_COARSE_SLOPE, K_RESOLVE,
    K_RESOLVE_ANGLE, K_RESOLVE_ALIAS, K_RESOLVE_SLOPE, K_CENTRE, K_CENTRE_SET, K_OFFSET,
    K_OFFSET_SET, K_ALIGN_ISSUE, K_ALIGN_DRAIN, K_FETCH, K_EXPAND_ISSUE,
    K_NEXT_SUBCARRIER, K_MEASURED, K_MEASURED_ANGLE, K_STEP, K_STEP_RESIDUAL, K_STEP_SET,
    K_FINE, K_FINE_DRAIN, K_THETA,
    K_THETA_SET, K_PHASE, K_PHASE_SET, K_PRODUCT, K_PRODUCT_WAIT, K_SCALE_WAIT,
    K_STATE_WRITE, K_OUTPUT
  } state_e;

  state_e      state, resume;
  layout_t     current;
  user_cfg_t   cfg;
  assign cfg = current.item.cfg;

  // Item constants
  logic [1:0]  bin_count;
  logic [1:0]  group_slot;
  logic [1:0][1:0] received;
  logic [1:0][1:0] last_group_slot;
  logic [2:0]  gap;
  logic        long_step;
  logic        format4;
  logic        first_item;
  logic        hop;
  logic [7:0]  block;

  assign format4    = cfg.format4;
  assign bin_count       = format4 ? 2'd3 : 2'd1;
  assign group_slot = received[hop];
  assign first_item = current.item.repetition == 3'd0;

  assign hop        = current.item.hop;

  // Group slots since the group's last received slot, k = 2 or 3 after a loss
  assign gap       = {1'b0, current.item.repetition[2:1]} - {1'b0, last_group_slot[hop]};
  assign long_step = (gap == 3'd2 || gap == 3'd3);
  assign count_log2 = current.count_log2;
  assign block      = format4 ? 8'd12 : {1'b0, current.prbs, 2'd0};

  // Loop state
  logic [3:0]  prb;
  logic [3:0]  subcarrier;
  logic [7:0]  carrier;
  logic [5:0]  bin_base;
  logic [1:0]  pair;
  logic [7:0]  walk;
  logic [2:0]  row;
  logic [4:0]  issue_count;
  logic [4:0]  expand_slots;
  logic [1:0]  spread_bin, spread_lane;
  logic [4:0]  issue_total;
  logic        update_pass;
  logic        measured_done;

  // User state
  logic [1:0][15:0]  centre;
  logic [4:0]        user_shift;
  logic [15:0]       user_gain;
  logic signed [6:0] user_gain_shift;
  logic [15:0]       user_rho;
  logic [16:0]       user_last_weight;

  // A user whose state holds no scale, after a reset or with its first
  // repetition lost, finds its scale in this item. A kept rho is never zero.
  logic new_scale;
  assign new_scale = first_item || user_rho == '0;

  // Phase terms
  logic signed [15:0] coarse_slope, slope, measured, fine_angle;
  logic [15:0]        fine_step;
  logic [15:0]        theta0;
  logic [3:0][15:0]   align_phase;
  logic [15:0]        ls_phase;
  logic               bin_end, last_bin;

  // Soft-bit scale
  logic               scale_start, scale_done, scale_ready;
  logic [4:0]         scale_shift;
  logic [15:0]        scale_gain, scale_rho, scale_llr_gain;
  logic [16:0]        scale_last_weight;
  logic signed [6:0]  scale_gain_shift;
  logic signed [55:0] scale_energy;

  assign scale_energy = 56'(power_terms <<< 3) + 56'(power_terms <<< 2) - 56'(power_bins);

  est_scale scale (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (scale_start),
    .first           (new_scale),
    .energy          (scale_energy),
    .bins_power      (56'(power_bins)),
    .count_log2      (current.count_log2),
    .prbs            (current.prbs),
    .format4         (format4),
    .reps_log2       (2'(cfg.reps_log2)),
    .group_slot      (group_slot),
    .kept_shift      (user_shift),
    .kept_gain       (user_gain),
    .kept_gain_shift (user_gain_shift),
    .kept_rho        (user_rho),
    .kept_last_weight (user_last_weight),
    .done            (scale_done),
    .shift           (scale_shift),
    .gain            (scale_gain),
    .gain_shift      (scale_gain_shift),
    .rho             (scale_rho),
    .last_weight     (scale_last_weight),
    .llr_gain        (scale_llr_gain)
  );

  // Angle of a wide sum
  logic                   cordic_start, cordic_done;
  logic signed [WIDE-1:0] cordic_re, cordic_im;
  logic signed [15:0]     cordic_phase;

  est_cordic #(.WIDTH(WIDE)) cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (cordic_start),
    .in_re  (cordic_re),
    .in_im  (cordic_im),
    .done   (cordic_done),
    .phase  (cordic_phase)
  );

  // Store word of the current PRB's unit, hop group and subcarrier
  logic [10:0] store_address;
  always_comb begin
    logic [5:0] unit;
    unit          = current.item.units[prb];
    store_address = 11'({unit, 4'd0}) + 11'({unit, 3'd0}) + (hop ? 11'd12 : 11'd0)
                  + 11'(subcarrier);
  end

  // ==========================================================================
  // Grid fetch
  // ==========================================================================

  // Grid words are fetched up to two ahead of the op issue, with their LS
  // phase, so that a read latency of four clocks still keeps up with four ops
  // a word. Positions advance at the grant, the phase follows one clock later
  // and the word GRID_LATENCY clocks later, into the slot taken at the grant.
  logic        grid_pass;
  logic        fetch_done;
  logic [1:0]  fetch_symbol;
  logic [3:0]  fetch_prb;
  logic [3:0]  fetch_subcarrier;
  logic [7:0]  fetch_carrier;
  logic [31:0] zc_phase, zc_delta;
  logic        consume;
  logic [1:0]  held, in_flight;
  logic        write_slot, read_slot;
  logic [EXEC-1:0] arrive;
  logic [EXEC-1:0] arrive_slot;
  logic        fetched;
  logic        granted;

  logic [1:0][3:0][35:0] fetched_word;
  logic [1:0][15:0]      fetched_phase;
  logic [1:0][3:0]       fetched_subcarrier;
  logic [1:0]            fetched_end, fetched_last;

  // Request of the grant just made, for the phase in the next clock
  logic        pending;
  logic        pending_slot;
  logic [1:0]  pending_symbol;
  logic [3:0]  pending_subcarrier;
  logic [7:0]  pending_carrier;
  logic        pending_restart;

  assign grid_buffer     = current.item.buffer;
  assign grid_symbol     = current.position[fetch_symbol];
  assign grid_column     = current.item.column + fetch_prb;
  assign grid_subcarrier = fetch_subcarrier;
  assign grid_req        = grid_pass && state != K_IDLE && !fetch_done
                         && 3'(held) + 3'(in_flight) < 3'd2;
  assign granted         = grid_req && grid_gnt;
  assign fetched         = (held != 2'd0);

  assign lowpapr_rd_en   = granted && current.prbs <= 5'd2;
  assign lowpapr_rd_addr = (current.prbs == 5'd1)
                         ? 11'({current.group, 3'd0}) + 11'({current.group, 2'd0})
                           + 11'(fetch_subcarrier)
                         : 11'd360 + 11'({current.group, 4'd0}) + 11'({current.group, 3'd0})
                           + 11'(fetch_carrier);

  // Counts and slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held        <= '0;
      in_flight   <= '0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      arrive      <= '0;
      arrive_slot <= '0;
      pending     <= 1'b0;
    end else begin
      logic landed;
      landed = arrive[GRID_LATENCY-1];
      arrive      <= {arrive[EXEC-2:0], granted};
      arrive_slot <= {arrive_slot[EXEC-2:0], write_slot};
      pending     <= granted;
      if (granted)
        write_slot <= !write_slot;
      if (consume)
        read_slot <= !read_slot;
      in_flight <= in_flight + 2'(granted) - 2'(landed);
      held      <= held + 2'(landed) - 2'(consume);
      if (state == K_IDLE) begin
        write_slot <= 1'b0;
        read_slot  <= 1'b0;
      end
    end
  end

  // Positions at the grant, phase one clock later, word at its latency
  always_ff @(posedge clk) begin
    if (state == K_IDLE) begin
      fetch_done       <= 1'b0;
      fetch_symbol     <= '0;
      fetch_prb        <= '0;
      fetch_subcarrier <= '0;
      fetch_carrier    <= '0;
    end else if (granted) begin
      pending_slot       <= write_slot;
      pending_symbol     <= fetch_symbol;
      pending_subcarrier <= fetch_subcarrier;
      pending_carrier    <= fetch_carrier;
      pending_restart    <= (fetch_prb == 4'd0 && fetch_subcarrier == 4'd0);
      fetched_subcarrier[write_slot] <= fetch_subcarrier;
      fetched_end[write_slot]        <= (fetch_subcarrier == 4'd11);
      fetched_last[write_slot]       <= 1'b0;
      if (fetch_subcarrier != 4'd11) begin
        fetch_subcarrier <= fetch_subcarrier + 4'd1;
        fetch_carrier    <= fetch_carrier + 8'd1;
      end else begin
        fetch_subcarrier <= '0;
        if (5'(fetch_prb) + 5'd1 != current.prbs) begin
          fetch_prb     <= fetch_prb + 4'd1;
          fetch_carrier <= fetch_carrier + 8'd1;
        end else begin
          fetch_prb     <= '0;
          fetch_carrier <= '0;
          if (3'(fetch_symbol) + 3'd1 != current.count)
            fetch_symbol <= fetch_symbol + 2'd1;
          else begin
            fetch_done                <= 1'b1;
            fetched_last[write_slot]  <= 1'b1;
          end
        end
      end
    end

    // The Zadoff-Chu walk starts again with each DMRS symbol
    if (pending) begin
      logic [31:0] phase, delta;
      logic [15:0] base, advance;
      phase   = pending_restart ? 32'd0 : zc_phase;
      delta   = pending_restart ? current.zc_step : zc_delta;
      base    = (current.prbs <= 5'd2) ? {~lowpapr_rd_data[1], lowpapr_rd_data[0], 1'b1, 13'd0}
                                       : 16'((phase + 32'h8000) >> 16);
      advance = 16'({pending_carrier, 11'd0}) + 16'({pending_carrier, 8'd0});
      fetched_phase[pending_slot] <= advance - base
          - CYCLIC_STEP[MOD12_PRODUCT[{current.shift[pending_symbol], pending_subcarrier}]];
      zc_phase <= phase - delta;
      zc_delta <= delta + current.zc_step;
    end

    if (arrive[GRID_LATENCY-1])
      fetched_word[arrive_slot[GRID_LATENCY-1]] <= grid_rdata;
  end

  // Store words of a PRB are fetched one subcarrier ahead of the ops
  logic        store_fetching, store_waiting, store_fetched, store_taken;
  logic        next_subcarrier;

  // The last slot of a subcarrier goes on to the next one when its store word
  // is in
  assign next_subcarrier = (state == K_EXPAND_ISSUE) && issue_count + 5'd1 == expand_slots + 5'd4
                         && subcarrier != 4'd11 && (!store_fetching || store_fetched);
  logic [3:0]  store_subcarrier;
  logic [1:0]  store_count;
  logic [3:0][35:0] store_next;

  assign store_taken   = ((state == K_FETCH) && store_fetched) || (next_subcarrier && store_fetching);
  assign store_rd_req  = store_fetching && !store_waiting && !store_fetched
                       && store_subcarrier != 4'd12;
  assign store_rd_word = store_address - 11'(subcarrier) + 11'(store_subcarrier);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_waiting <= 1'b0;
      store_fetched <= 1'b0;
      store_count   <= '0;
    end else begin
      if (store_taken)
        store_fetched <= 1'b0;
      if (store_rd_req && store_rd_gnt) begin
        store_waiting <= 1'b1;
        store_count   <= '0;
      end else if (store_waiting) begin
        store_count <= store_count + 2'd1;
        if (store_count == 2'd1) begin
          store_waiting <= 1'b0;
          store_fetched <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == K_ALIGN_ISSUE && walk == '0)
      store_subcarrier <= '0;
    else if (store_waiting && store_count == 2'd1) begin
      store_next       <= store_rd_data;
      store_subcarrier <= store_subcarrier + 4'd1;
    end
  end
  assign store_wr_en   = blend_write;
  assign store_wr_word = blend_address;
  assign store_wr_data = blend_word;

  // Work memory: bins for the coarse and align ops, read two stages ahead of
  // their operands, and the user state rows
  always_comb begin
    work_rd_en   = (stage[1].kind == DO_HOLD || stage[1].kind == DO_COARSE
                    || stage[1].kind == DO_ALIGN);
    work_rd_addr = {1'b0, stage[1].address};
    if (state == K_STATE_READ) begin
      work_rd_en   = 1'b1;
      work_rd_addr = {1'b1, current.item.entry, row};
    end
  end

  // Slots received and last received group slot of each hop group, this
  // item's own counted
  logic [1:0][1:0] received_next, last_group_slot_next;
  always_comb begin
    received_next             = received;
    received_next[hop]        = (group_slot == 2'd3) ? 2'd3 : group_slot + 2'd1;
    last_group_slot_next      = last_group_slot;
    last_group_slot_next[hop] = current.item.repetition[2:1];
  end

  logic [35:0] state_row;
  always_comb begin
    logic signed [WIDE-1:0] total_re, total_im;
    total_re = kept_coarse_re;
    total_im = kept_coarse_im;
    case (row)
      3'd0:    state_row = total_re[35:0];
      3'd1:    state_row = total_im[35:0];
      3'd2:    state_row = {total_re[WIDE-1:36], total_im[WIDE-1:36], 8'd0};
      3'd3:    state_row = {1'b0, fine_re, centre[0]};
      3'd4:    state_row = {1'b0, fine_im, centre[1]};
      3'd5:    state_row = {last_group_slot_next, received_next, scale_shift, scale_gain,
                            scale_gain_shift};
      default: state_row = {3'd0, scale_last_weight, scale_rho};
    endcase
  end

  always_comb begin
    work_wr_en   = bin_wr_en;
    work_wr_addr = {1'b0, bin_wr_addr};
    work_wr_data = bin_wr_data;
    if (clear) begin
      work_wr_en   = 1'b1;
      work_wr_addr = {1'b1, clear_row};
      work_wr_data = '0;
    end else if (state == K_STATE_WRITE) begin
      work_wr_en   = 1'b1;
      work_wr_addr = {1'b1, current.item.entry, row};
      work_wr_data = current.item.link_ok ? state_row : '0;
    end
  end

  // Coarse pairs (0, 1), or (0, 2) and (1, 3) with four DMRS symbols, and
  // their factor round(32,768 pairs / P)
  logic [1:0]  coarse_symbol;
  logic [3:0]  coarse_spacing;
  logic [15:0] coarse_factor;

  assign coarse_symbol  = (current.count == 3'd4) ? pair + {walk[0], 1'b0} : {1'b0, walk[0]};
  assign coarse_spacing = (current.count == 3'd4)
                        ? current.position[2] - current.position[0] + current.position[3]
                          - current.position[1]
                        : current.position[1] - current.position[0];
  assign coarse_factor  = SLOPE[{current.count == 3'd4, coarse_spacing}];

  // Offset of each DMRS symbol from the centroid, D l_d - L
  logic signed [7:0] centred [4];
  always_comb begin
    for (int d = 0; d < 4; d++)
      centred[d] = (8'(current.position[d]) << current.count_log2) - 8'(current.symbol_sum);
  end

  function automatic logic [15:0] round_phase(input logic signed [PROD-1:0] value,
                                              input logic [4:0] shift);
    logic signed [PROD-1:0] sum;
    sum = (shift == 5'd0) ? value : value + (PROD'(1) <<< (shift - 5'd1));
    return 16'(sum >>> shift);
  endfunction

  // Fine step alias nearest to 28 times the coarse slope
  logic signed [21:0] unwrapped;
  always_comb begin
    logic signed [21:0] alias_sum;
    alias_sum = (22'(coarse_slope) <<< 5) - (22'(coarse_slope) <<< 2) - 22'(fine_angle)
              + 22'sd32768;
    unwrapped = 22'(fine_angle) + ((alias_sum >>> 16) <<< 16);
  end

  logic       out_pending;
  logic [2:0] out_hold;

  assign est_valid    = out_pending && out_hold == 3'd0;
  assign active       = (state != K_IDLE);
  assign active_entry = current.item.entry;
  assign layout_ready = (state == K_IDLE);

  // Issue slots of one grid word: four LS and, in format 4, four DFT. An op
  // that reads the result of another goes at least five clocks after it,
  // hence the empty slot after the LS ops and after the spread ops.
  assign expand_slots = (bin_count == 2'd1) ? 5'd5 : 5'd13;

  always_comb begin
    issue_total = format4 ? 5'd9 : 5'd4;
  end

  // Op issue
  always_comb begin
    logic [15:0] advance;
    logic [1:0]  d, n;
    logic [3:0]  step_index;
    advance    = 16'({carrier, 11'd0}) + 16'({carrier, 8'd0});
    d          = walk[6:5];
    n          = spread_bin;
    step_index = (n == 2'd0) ? 4'd0 : (n == 2'd1) ? subcarrier
               : (subcarrier == 4'd0) ? 4'd0 : 4'd12 - subcarrier;
    issue_op   = '0;
    case (state)
      K_GRID_ISSUE: begin
        issue_op.lane  = (issue_count < 5'd4) ? issue_count[1:0] : 2'(issue_count - 5'd5);
        issue_op.first = (subcarrier == 4'd0);
        if (issue_count < 5'd4) begin
          issue_op.kind  = DO_LS;
          issue_op.last  = new_scale;
          issue_op.phase = ls_phase;
          issue_op.data  = grid_word[issue_count[1:0]];
        end else if (issue_count == 5'd4) begin
          issue_op.kind  = DO_NONE;
        end else if (format4 && issue_count < 5'd9) begin
          issue_op.kind  = DO_DFT;
          issue_op.phase = CYCLIC_STEP[subcarrier];
        end
      end

      K_BIN_ISSUE: begin
        issue_op.lane    = walk[1:0];
        issue_op.bin     = walk[3:2];
        issue_op.address = {bin_base + 6'(walk[3:2]), walk[1:0]};
        issue_op.kind    = (walk[6:5] == 2'd0) ? DO_SCALE
                         : (walk[6:5] == 2'd1) ? DO_POWG_HI : DO_POWG_LO;
      end

      K_COARSE_ISSUE: begin
        issue_op.kind    = walk[0] ? DO_COARSE : DO_HOLD;
        issue_op.address = symbol_base(coarse_symbol, block) + 8'(walk[7:1]);
      end

      K_ALIGN_ISSUE: begin
        issue_op.kind    = DO_ALIGN;
        issue_op.lane    = walk[1:0];
        issue_op.bin     = walk[3:2];
        issue_op.first   = (d == 2'd0);
        issue_op.last    = (3'(d) + 3'd1 == current.count);
        issue_op.phase   = -align_phase[d];
        issue_op.address = symbol_base(d, block)
                         + (format4 ? {4'd0, walk[3:0]} : {2'd0, prb, walk[1:0]});
      end

      K_EXPAND_ISSUE: begin
        if (issue_count < {1'b0, bin_count, 2'd0}) begin
          issue_op.kind  = DO_EXPAND;
          issue_op.lane  = spread_lane;
          issue_op.bin   = n;
          issue_op.first = (n == 2'd0);
          issue_op.last  = (n + 2'd1 == bin_count);
          issue_op.phase = CYCLIC_STEP[step_index] - advance;
        end else if (issue_count >= expand_slots && issue_count < expand_slots + 5'd4) begin
          issue_op.kind = update_pass ? DO_BLEND : DO_CORR;
          issue_op.lane = 2'(issue_count - expand_slots);
          issue_op.data = store_word[2'(issue_count - expand_slots)];
          issue_op.word = store_address;
        end
      end

      K_PRODUCT: begin
        issue_op.kind  = DO_PRODUCT;
        issue_op.data  = 36'(scalar_x);
        issue_op.phase = 16'(scalar_c);
      end

      // One product for each DMRS symbol, in consecutive clocks
      K_OFFSET, K_PHASE: begin
        issue_op.kind  = DO_PRODUCT;
        issue_op.lane  = walk[1:0];
        issue_op.data  = 36'(slope);
        issue_op.phase = (state == K_OFFSET) ? 16'(centred[walk[1:0]])
                                             : 16'(current.position[walk[1:0]]);
      end

      K_FINE: begin
        issue_op.kind  = DO_PHASOR;
        issue_op.phase = fine_step;
      end

      default: ;
    endcase
  end

  // Bin and antenna of the next spread op
  always_ff @(posedge clk) begin
    if (state != K_EXPAND_ISSUE || next_subcarrier) begin
      spread_bin  <= '0;
      spread_lane <= '0;
    end else if (spread_bin + 2'd1 == bin_count) begin
      spread_bin  <= '0;
      spread_lane <= spread_lane + 2'd1;
    end else
      spread_bin <= spread_bin + 2'd1;
  end

  // A fetched word is taken when its ops start
  assign consume = fetched && (state == K_GRID_LOAD
                               || (state == K_GRID_ISSUE && issue_count + 5'd1 == issue_total
                                   && !bin_end));

  always_ff @(posedge clk) begin
    if (consume) begin
      grid_word <= fetched_word[read_slot];
      ls_phase  <= fetched_phase[read_slot];
      bin_end   <= fetched_end[read_slot];
      last_bin  <= fetched_last[read_slot];
    end
  end

  assign product = $signed(products[0]);

  always_comb begin
    case (group_slot)
      2'd0:    blend_weight = 18'sd32768;
      2'd1:    blend_weight = 18'sd16384;
      2'd2:    blend_weight = 18'sd10923;
      default: blend_weight = 18'sd8192;
    endcase
  end

  // An op of this kind issued less than five clocks ago, whose result a new op
  // would read too early
  function automatic logic young(input kind_e kind);
    logic found;
    found = (issue_op.kind == kind);
    for (int k = 0; k < 4; k++)
      if (stage[k].kind == kind)
        found = 1'b1;
    return found;
  endfunction

  // First bin row of DMRS symbol d, by shifts so that no multiplier is built
  function automatic logic [7:0] symbol_base(input logic [1:0] d, input logic [7:0] size);
    return (d[0] ? size : 8'd0) + (d[1] ? size << 1 : 8'd0);
  endfunction

  // Next step of a {kind or symbol, bin, antenna} walk
  function automatic logic [7:0] next_cell(input logic [7:0] value, input logic [1:0] width);
    logic [7:0] next;
    next = value + 8'd1;
    if (next[3:2] == width) begin
      next[4:2] = 3'd0;
      next[7:5] = value[7:5] + 3'd1;
    end
    return next;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= K_IDLE;
      resume       <= K_IDLE;
      current      <= '0;
      out_pending  <= 1'b0;
      out_hold     <= '0;
      est_item     <= '0;
      est_out      <= '0;
      est_scale    <= '0;
      scale_start  <= 1'b0;
      cordic_start <= 1'b0;
      clear_sums   <= 1'b0;
      load_user    <= 1'b0;
      scale_ready  <= 1'b0;
      grid_pass    <= 1'b0;
      store_fetching <= 1'b0;
    end else begin
      scale_start  <= 1'b0;
      cordic_start <= 1'b0;
      clear_sums   <= 1'b0;
      load_user    <= 1'b0;
      if (est_valid && est_ready)
        out_pending <= 1'b0;
      if (out_hold != 3'd0)
        out_hold <= out_hold - 3'd1;
      if (scale_done)
        scale_ready <= 1'b1;
      if (consume)
        subcarrier <= fetched_subcarrier[read_slot];

      case (state)

        // Accept; a first repetition starts from a cleared user state
        K_IDLE: if (layout_valid) begin
          current        <= layout;
          row            <= '0;
          clear_sums     <= 1'b1;
          load_user      <= 1'b1;
          scale_ready    <= 1'b0;
          kept_coarse_re <= '0;
          kept_coarse_im <= '0;
          kept_fine_re   <= '0;
          kept_fine_im   <= '0;
          centre[0]      <= '0;
          centre[1]      <= '0;
          received       <= '0;
          last_group_slot <= '0;
          slope          <= '0;
          theta0         <= '0;
          update_pass    <= 1'b0;
          measured_done  <= 1'b0;
          prb            <= '0;
          subcarrier     <= '0;
          carrier        <= '0;
          bin_base       <= '0;
          grid_pass      <= layout.item.link_ok;
          store_fetching <= 1'b0;
          // A lost repetition 0 clears the entry's state rows. The user's next
          // item then finds its own scale instead of the earlier user's.
          if (!layout.item.link_ok)
            state <= (layout.item.repetition == 3'd0) ? K_STATE_WRITE : K_OUTPUT;
          else if (layout.item.repetition == 3'd0)
            state <= K_GRID_LOAD;
          else
            state <= K_STATE_READ;
        end

        // Seven state rows, each one clock after its read
        K_STATE_READ: begin
          row <= row + 3'd1;
          case (row)
            3'd1: kept_coarse_re[35:0] <= work_rd_data;
            3'd2: kept_coarse_im[35:0] <= work_rd_data;
            3'd3: begin
              kept_coarse_re[WIDE-1:36] <= work_rd_data[35:22];
              kept_coarse_im[WIDE-1:36] <= work_rd_data[21:8];
            end
            3'd4: begin
              kept_fine_re <= work_rd_data[34:16];
              centre[0]    <= work_rd_data[15:0];
            end
            3'd5: begin
              kept_fine_im <= work_rd_data[34:16];
              centre[1]    <= work_rd_data[15:0];
            end
            3'd6: begin
              last_group_slot <= work_rd_data[35:32];
              received        <= work_rd_data[31:28];
              user_shift      <= work_rd_data[27:23];
              user_gain       <= work_rd_data[22:7];
              user_gain_shift <= work_rd_data[6:0];
            end
            3'd7: begin
              user_rho         <= work_rd_data[15:0];
              user_last_weight <= work_rd_data[32:16];
              load_user <= 1'b1;
              state     <= K_GRID_LOAD;
            end
            default: ;
          endcase
        end

        // Ops of each fetched grid word; the next word is taken in the last slot
        K_GRID_LOAD: if (fetched) begin
          issue_count <= '0;
          state       <= K_GRID_ISSUE;
        end

        K_GRID_ISSUE: begin
          issue_count <= issue_count + 5'd1;
          if (issue_count + 5'd1 == issue_total) begin
            issue_count <= '0;
            if (bin_end)
              state <= K_BIN_DRAIN;
            else if (!fetched)
              state <= K_GRID_LOAD;
          end
        end

        // Scale of the finished bins, and their power when the scale is found
        K_BIN_DRAIN: if (!young(DO_LS) && !young(DO_DFT)) begin
          walk  <= '0;
          state <= K_BIN_ISSUE;
        end

        K_BIN_ISSUE: begin
          logic [7:0] next;
          next = next_cell(walk, bin_count);
          walk <= next;
          if (next[7:5] == (new_scale ? 3'd3 : 3'd1)) begin
            bin_base <= bin_base + 6'(bin_count);
            walk     <= '0;
            pair     <= '0;
            state    <= last_bin ? K_BINS_WRITTEN : K_GRID_LOAD;
          end
        end

        // Coarse correlation of the DMRS pairs, a hold and a product for each
        // bin, once the last bins are written
        K_BINS_WRITTEN: if (pipe_empty)
          state <= (current.count == 3'd1) ? K_COARSE_DRAIN : K_COARSE_ISSUE;

        K_COARSE_ISSUE: begin
          walk <= walk + 8'd1;
          if (walk + 8'd1 == {block[6:0], 1'b0}) begin
            walk <= '0;
            if (current.count == 3'd4 && pair == 2'd0)
              pair <= 2'd1;
            else
              state <= K_COARSE_DRAIN;
          end
        end

        K_COARSE_DRAIN: if (pipe_empty) begin
          scale_start    <= 1'b1;
          kept_coarse_re <= kept_coarse_re + coarse_re;
          kept_coarse_im <= kept_coarse_im + coarse_im;
          if (current.count == 3'd1) begin
            coarse_slope <= '0;
            state        <= K_RESOLVE;
          end else begin
            cordic_start <= 1'b1;
            cordic_re    <= kept_coarse_re + coarse_re;
            cordic_im    <= kept_coarse_im + coarse_im;
            state        <= K_COARSE_ANGLE;
          end
        end

        K_COARSE_ANGLE: if (cordic_done) begin
          scalar_x <= 24'(cordic_phase);
          scalar_c <= 18'(coarse_factor);
          resume   <= K_COARSE_SLOPE;
          state    <= K_PRODUCT;
        end

        K_COARSE_SLOPE: begin
          coarse_slope <= round_phase(product, 5'd15);
          state        <= K_RESOLVE;
        end

        // Slope from the coarse slope and the fine sum
        K_RESOLVE: begin
          if (fine_re == '0 && fine_im == '0) begin
            slope <= coarse_slope;
            state <= measured_done ? K_THETA : (group_slot == 2'd0) ? K_CENTRE : K_OFFSET;
            walk  <= '0;
          end else begin
            cordic_start <= 1'b1;
            cordic_re    <= WIDE'(fine_re);
            cordic_im    <= WIDE'(fine_im);
            state        <= K_RESOLVE_ANGLE;
          end
        end

        K_RESOLVE_ANGLE: if (cordic_done) begin
          fine_angle <= cordic_phase;
          state      <= K_RESOLVE_ALIAS;
        end

        K_RESOLVE_ALIAS: begin
          scalar_x <= 24'(unwrapped);
          scalar_c <= 18'sd2341;
          resume   <= K_RESOLVE_SLOPE;
          state    <= K_PRODUCT;
        end

        K_RESOLVE_SLOPE: begin
          slope <= round_phase(product, 5'd16);
          walk  <= '0;
          state <= measured_done ? K_THETA : (group_slot == 2'd0) ? K_CENTRE : K_OFFSET;
        end

        // First slot of a hop group: theta0 is zero and the centroid phase is kept
        K_CENTRE: begin
          scalar_x <= 24'(slope);
          scalar_c <= 18'(current.symbol_sum);
          resume   <= K_CENTRE_SET;
          state    <= K_PRODUCT;
        end

        K_CENTRE_SET: begin
          centre[hop] <= round_phase(product, 5'(count_log2));
          theta0      <= '0;
          walk        <= '0;
          state       <= K_PHASE;
        end

        // Later slot: centroid offsets of the measurement
        K_OFFSET: begin
          walk <= walk + 8'd1;
          if (3'(walk[1:0]) + 3'd1 == current.count)
            state <= K_OFFSET_SET;
        end

        K_OFFSET_SET: if (pipe_empty) begin
          for (int d = 0; d < 4; d++)
            align_phase[d] <= round_phase($signed(products[d]), 5'(count_log2));
          walk  <= '0;
          prb   <= '0;
          state <= K_ALIGN_ISSUE;
        end

        // Bins of one PRB turned back and averaged over the DMRS symbols, while
        // the store words of the PRB start to come in
        K_ALIGN_ISSUE: begin
          logic [7:0] next;
          next = next_cell(walk, bin_count);
          walk <= next;
          store_fetching <= !(update_pass && group_slot == 2'd0);
          if (next[7:5] == current.count) begin
            subcarrier <= '0;
            carrier    <= {1'b0, prb, 3'd0} + {2'd0, prb, 2'd0};
            state      <= K_ALIGN_DRAIN;
          end
        end

        // An update of a first group slot blends into zero words
        K_ALIGN_DRAIN: if (!young(DO_ALIGN)) begin
          issue_count    <= '0;
          if (update_pass && group_slot == 2'd0) begin
            store_word <= '0;
            state      <= K_EXPAND_ISSUE;
          end else
            state <= K_FETCH;
        end

        K_FETCH: if (store_fetched) begin
          store_word  <= store_next;
          issue_count <= '0;
          state       <= K_EXPAND_ISSUE;
        end

        // The next subcarrier and PRB go on without a drain, because every op
        // reads its operands before a later op writes them
        K_EXPAND_ISSUE: begin
          issue_count <= issue_count + 5'd1;
          if (next_subcarrier) begin
            issue_count <= '0;
            subcarrier  <= subcarrier + 4'd1;
            carrier     <= carrier + 8'd1;
            if (store_fetching)
              store_word <= store_next;
          end else if (issue_count + 5'd1 == expand_slots + 5'd4)
            state <= K_NEXT_SUBCARRIER;
        end

        K_NEXT_SUBCARRIER: begin
          issue_count <= '0;
          if (subcarrier != 4'd11) begin
            subcarrier <= subcarrier + 4'd1;
            carrier    <= carrier + 8'd1;
            state      <= store_fetching ? K_FETCH : K_EXPAND_ISSUE;
          end else begin
            subcarrier     <= '0;
            walk           <= '0;
            store_fetching <= 1'b0;
            if (5'(prb) + 5'd1 != current.prbs) begin
              prb   <= prb + 4'd1;
              state <= K_ALIGN_ISSUE;
            end else begin
              prb   <= '0;
              state <= K_PASS_DRAIN;
            end
          end
        end

        K_PASS_DRAIN: if (pipe_empty)
          state <= update_pass ? K_SCALE_WAIT : K_MEASURED;

        // Phase of this slot against the store, and the fine step
        K_MEASURED: begin
          cordic_start <= 1'b1;
          cordic_re    <= corr_re;
          cordic_im    <= corr_im;
          state        <= K_MEASURED_ANGLE;
        end

        K_MEASURED_ANGLE: if (cordic_done) begin
          measured  <= cordic_phase;
          fine_step <= 16'(cordic_phase) - centre[hop];
          state     <= long_step ? K_STEP : K_FINE;
        end

        // A step over 28 k symbols is taken back to 28 symbols about the slope,
        // as 28 s + round_shift(wrap(step - 28 k s) x J_k, 16). J_2 = 32,768 does
        // not fit the signed 16-bit factor of a product, so k = 2 doubles the
        // residual and takes 16,384.
        K_STEP: begin
          scalar_x <= 24'(slope);
          scalar_c <= gap[0] ? 18'sd84 : 18'sd56;
          resume   <= K_STEP_RESIDUAL;
          state    <= K_PRODUCT;
        end

        K_STEP_RESIDUAL: begin
          logic signed [15:0] residual;
          residual = $signed(fine_step - product[15:0]);
          scalar_x <= gap[0] ? 24'(residual) : 24'(residual) <<< 1;
          scalar_c <= gap[0] ? 18'sd21845 : 18'sd16384;
          resume   <= K_STEP_SET;
          state    <= K_PRODUCT;
        end

        K_STEP_SET: begin
          fine_step <= 16'((slope <<< 5) - (slope <<< 2)) + round_phase(product, 5'd16);
          state     <= K_FINE;
        end

        K_FINE: state <= K_FINE_DRAIN;

        K_FINE_DRAIN: if (pipe_empty) begin
          measured_done <= 1'b1;
          state         <= K_RESOLVE;
        end

        K_THETA: begin
          scalar_x <= 24'(slope);
          scalar_c <= 18'(current.symbol_sum);
          resume   <= K_THETA_SET;
          state    <= K_PRODUCT;
        end

        K_THETA_SET: begin
          centre[hop] <= 16'(measured);
          theta0      <= 16'(measured) - round_phase(product, 5'(count_log2));
          walk        <= '0;
          state       <= K_PHASE;
        end

        // Phase of each DMRS symbol for the update
        K_PHASE: begin
          walk <= walk + 8'd1;
          if (3'(walk[1:0]) + 3'd1 == current.count)
            state <= K_PHASE_SET;
        end

        K_PHASE_SET: if (pipe_empty) begin
          for (int d = 0; d < 4; d++)
            align_phase[d] <= theta0 + products[d][15:0];
          walk        <= '0;
          prb         <= '0;
          update_pass <= 1'b1;
          state       <= K_ALIGN_ISSUE;
        end

        // One product on the lanes, then back to the caller
        K_PRODUCT: state <= K_PRODUCT_WAIT;

        K_PRODUCT_WAIT: if (pipe_empty)
          state <= resume;

        K_SCALE_WAIT: if (scale_ready || scale_done) begin
          row   <= '0;
          state <= K_STATE_WRITE;
        end

        K_STATE_WRITE: begin
          row <= row + 3'd1;
          if (row == 3'd6)
            state <= K_OUTPUT;
        end

        // The estimate is shown once the last store write is in
        K_OUTPUT: if (!out_pending || (est_valid && est_ready)) begin
          out_pending           <= 1'b1;
          out_hold              <= 3'd2;
          est_item              <= current.item;
          est_out.entry         <= current.item.entry;
          est_out.theta0        <= theta0;
          est_out.dtheta        <= slope;
          est_scale.shift       <= current.item.link_ok ? scale_shift : '0;
          est_scale.gain        <= current.item.link_ok ? scale_llr_gain : '0;
          est_scale.gain_shift  <= current.item.link_ok ? scale_gain_shift : '0;
          state                 <= K_IDLE;
        end

        default: state <= K_IDLE;
      endcase
    end
  end

endmodule
