// ============================================================================
// sched_pkg.sv : scheduler and release command types
// ============================================================================

package sched_pkg;

  import pucch_pkg::*;

  localparam int SLOT_WRAP        = 20480;
  localparam int HALF_WRAP        = 10240;
  localparam int ACC_BLOCKS       = 64;
  localparam int ACC_BLOCK_VALUES = 72;
  localparam int PRB_CODES        = 65;
  localparam int PRB_USER_CAP     = 18;

  typedef enum logic [2:0] {
    REL_STATUS = 3'd0,
    REL_PEND   = 3'd1,
    REL_FLUSH  = 3'd2,
    REL_LOSS   = 3'd3,
    REL_CHECK  = 3'd4
  } rel_kind_e;

  typedef struct packed {
    rel_kind_e   kind;
    logic [4:0]  entry;
    logic [14:0] slot;
    logic [13:0] index;
    status_e     status;
    logic [10:0] payload_bits;
  } rel_cmd_t;

  // ==========================================================================
  // Wrapped slot arithmetic
  // ==========================================================================

  function automatic logic [14:0] slot_sub(input logic [14:0] a, input logic [14:0] b);
    logic [15:0] diff;
    diff = {1'b0, a} - {1'b0, b};
    if (diff[15])
      diff = diff + 16'(SLOT_WRAP);
    return diff[14:0];
  endfunction

  function automatic logic [14:0] slot_add(input logic [14:0] a, input logic [14:0] b);
    logic [15:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 16'(SLOT_WRAP))
      sum = sum - 16'(SLOT_WRAP);
    return sum[14:0];
  endfunction

  function automatic logic slot_not_before(input logic [14:0] a, input logic [14:0] b);
    return slot_sub(a, b) < 15'(HALF_WRAP);
  endfunction

  function automatic logic point_before(input logic [14:0] slot_a, input logic [13:0] index_a,
                                        input logic [14:0] slot_b, input logic [13:0] index_b);
    logic [14:0] delta;
    delta = slot_sub(slot_a, slot_b);
    if (delta == '0)
      return index_a < index_b;
    return delta >= 15'(HALF_WRAP);
  endfunction

  // Index of the last sample of a PUCCH that ends before symbol end_symbol
  function automatic logic [13:0] end_sample(input logic [4:0] end_symbol);
    logic [13:0] index;
    case (end_symbol)
      5'd1:    index = 14'd1111;
      5'd2:    index = 14'd2207;
      5'd3:    index = 14'd3303;
      5'd4:    index = 14'd4399;
      5'd5:    index = 14'd5495;
      5'd6:    index = 14'd6591;
      5'd7:    index = 14'd7687;
      5'd8:    index = 14'd8783;
      5'd9:    index = 14'd9879;
      5'd10:   index = 14'd10975;
      5'd11:   index = 14'd12071;
      5'd12:   index = 14'd13167;
      5'd13:   index = 14'd14263;
      default: index = 14'd15359;
    endcase
    return index;
  endfunction

  // ==========================================================================
  // PRB bitmaps
  // ==========================================================================

  // Bits 0 .. limit-1 of the carrier's PRB space. The thermometer code is
  // built from equality decodes of the upper and lower bits, because synthesis
  // turns each magnitude compare into a carry chain.
  function automatic logic [PRB_CODES-1:0] prb_below(input logic [7:0] limit);
    logic [PRB_CODES-1:0] mask;
    logic [8:0]           upper_equal, upper_above;
    logic [7:0]           lower_above;
    logic                 seen;
    for (int upper = 0; upper < 9; upper++)
      upper_equal[upper] = limit[7:3] == 5'(upper);
    seen = 1'b0;
    for (int upper = 0; upper < 9; upper++) begin
      seen               = seen | upper_equal[upper];
      upper_above[upper] = !seen;
    end
    seen = 1'b0;
    for (int lower = 0; lower < 8; lower++) begin
      seen               = seen | (limit[2:0] == 3'(lower));
      lower_above[lower] = !seen;
    end
    for (int bit_index = 0; bit_index < PRB_CODES; bit_index++)
      mask[bit_index] = upper_above[bit_index / 8]
                        || (upper_equal[bit_index / 8] && lower_above[bit_index % 8]);
    return mask;
  endfunction

  // Counted in nibbles and then summed pairwise, because one long chain of increments
  // synthesizes to a much larger adder chain
  function automatic logic [7:0] popcount_prb(input logic [PRB_CODES-1:0] mask);
    logic [79:0]      padded;
    logic [19:0][2:0] nibble;
    logic [9:0][3:0]  pair;
    logic [4:0][4:0]  quad;
    padded = 80'(mask);
    for (int index = 0; index < 20; index++)
      nibble[index] = 3'(padded[4*index]) + 3'(padded[4*index+1]) + 3'(padded[4*index+2])
                      + 3'(padded[4*index+3]);
    for (int index = 0; index < 10; index++)
      pair[index] = 4'(nibble[2*index]) + 4'(nibble[2*index+1]);
    for (int index = 0; index < 5; index++)
      quad[index] = 5'(pair[2*index]) + 5'(pair[2*index+1]);
    return 8'(quad[0]) + 8'(quad[1]) + 8'(quad[2]) + 8'(quad[3]) + 8'(quad[4]);
  endfunction

endpackage
