// ============================================================================
// est_pkg.sv : estimator constants, types and small functions
// ============================================================================

package est_pkg;

  import pucch_pkg::*;

  // The generated tables still hold the 16-step Gold jumps, which setup no
  // longer uses
  /* verilator lint_off UNUSEDPARAM */
  `include "est_tables.svh"
  /* verilator lint_on UNUSEDPARAM */

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int WORD_W   = 18;
  localparam int CORR_W   = 48;
  localparam int LANES    = 4;
  localparam int EXEC     = 4;
  localparam int STORE_LATENCY = 2;
  // Later slot of a hop group, k group slots after its last received slot:
  // 28 k symbols and round(65,536 / (28 k)) for k = 1, 2 and 3
  localparam int LINK_RECIPROCAL   = 2341;
  localparam int LINK_RECIPROCAL_2 = 1170;
  localparam int LINK_RECIPROCAL_3 = 780;
  localparam int LINK_SYMBOLS      = 28;

  typedef logic signed [WORD_W-1:0] word_t;

  typedef struct packed {
    word_t re;
    word_t im;
  } cword_t;

  typedef enum logic [2:0] {
    OP_NOP   = 3'd0,
    OP_LS    = 3'd1,
    OP_MACZ  = 3'd2,
    OP_MACY  = 3'd3,
    OP_ROT   = 3'd4,
    OP_BLEND = 3'd5
  } op_e;

  // Soft-bit scale of an item for the combiner
  typedef struct packed {
    logic [4:0]        shift;
    logic [15:0]       gain;
    logic signed [6:0] gain_shift;
  } estimate_scale_t;

  // ==========================================================================
  // Item layout from setup to the pass sequencer
  // ==========================================================================

  typedef struct packed {
    work_item_t             item;
    logic [2:0]             count;
    logic [1:0]             count_log2;
    logic [3:0][3:0]        position;
    logic [5:0]             symbol_sum;
    logic [15:0]            slope_factor;
    logic [2:0]             spread;
    logic [1:0]             spread_log2;
    logic [4:0]             prbs;
    logic [4:0]             group;
    logic [3:0][3:0]        shift;
    logic [31:0]            zc_step;
    logic signed [15:0]     previous;
    logic [15:0]            centre;
    logic [1:0]             group_slot;
    logic [6:0]             link_symbols;
    logic [11:0]            link_reciprocal;
    logic [3:0][15:0]       align;
  } layout_t;

  // ==========================================================================
  // Phase to cos and sin
  // ==========================================================================

  function automatic logic [9:0] phase_point(input logic [15:0] phase);
    logic [15:0] rounded;
    rounded = phase + 16'd32;
    return rounded[15:6];
  endfunction

  // ==========================================================================
  // Small integer helpers
  // ==========================================================================

  // Small tables filled at elaboration, so no divider or multiplier is built
  typedef logic [1:0]  mod3_table_t [64];
  typedef logic [3:0]  mod12_table_t [256];
  typedef logic [15:0] slope_table_t [32];

  function automatic mod3_table_t make_mod3();
    mod3_table_t table_out;
    for (int i = 0; i < 64; i++)
      table_out[i] = 2'(i % 3);
    return table_out;
  endfunction

  // Entry {shift, subcarrier} holds shift x subcarrier modulo 12
  function automatic mod12_table_t make_mod12_product();
    mod12_table_t table_out;
    for (int i = 0; i < 256; i++)
      table_out[i] = 4'(((i / 16) * (i % 16)) % 12);
    return table_out;
  endfunction

  // Rounded 32768 x pairs / spacing, entry {pairs == 2, spacing}
  function automatic slope_table_t make_slope();
    slope_table_t table_out;
    for (int i = 0; i < 32; i++) begin
      int spacing;
      spacing = i % 16;
      table_out[i] = (spacing == 0) ? 16'd0
                   : 16'(((i >= 16 ? 131072 : 65536) + spacing) / (2 * spacing));
    end
    return table_out;
  endfunction

  localparam mod3_table_t  MOD3          = make_mod3();
  localparam mod12_table_t MOD12_PRODUCT = make_mod12_product();
  localparam slope_table_t SLOPE         = make_slope();

  // Arithmetic right shift by 0 .. 3 with round half up
  function automatic logic signed [23:0] round_shift24(input logic signed [23:0] value,
                                                        input logic [1:0] shift);
    logic [2:0]         half;
    logic signed [23:0] sum;
    half = {shift == 2'd3, shift == 2'd2, shift == 2'd1};
    sum  = value + 24'(half);
    return sum >>> shift;
  endfunction

  // Saturation by the bits above the word, not by comparisons, so no carry chain is built
  function automatic word_t saturate_word(input logic signed [24:0] value);
    logic overflow;
    overflow = !(&value[24:17] || !(|value[24:17]));
    if (overflow)
      return value[24] ? -18'sd131072 : 18'sd131071;
    return value[WORD_W-1:0];
  endfunction

endpackage
