// ============================================================================
// decoder_pe.sv : f or g of one LLR pair
// ============================================================================

// LLRs are sign and magnitude, bit 8 the sign, and zero always carries sign
// 0, so f needs no negation and g one adder.
module decoder_pe (
    input  logic       g,
    input  logic [8:0] a,
    input  logic [8:0] b,
    input  logic       partial,
    output logic [8:0] y
);

  logic [7:0] low;
  logic [8:0] sum;
  logic [8:0] diff_ba;
  logic [8:0] diff_ab;
  logic [8:0] total;
  logic [8:0] diff;
  logic [8:0] f_out;
  logic [8:0] g_out;

  assign low   = (a[7:0] < b[7:0]) ? a[7:0] : b[7:0];
  assign f_out = {(a[8] ^ b[8]) && low != 8'd0, low};

  // The sum and the difference do not depend on the partial sum, which only
  // picks between them in the last level, because it arrives late.
  assign sum     = 9'(a[7:0]) + 9'(b[7:0]);
  assign diff_ba = 9'(b[7:0]) - 9'(a[7:0]);
  assign diff_ab = 9'(a[7:0]) - 9'(b[7:0]);
  assign total   = {b[8], sum[8] ? 8'd255 : sum[7:0]};
  assign diff    = diff_ba[8] ? {!b[8], diff_ab[7:0]} : {b[8] && diff_ba[7:0] != 8'd0, diff_ba[7:0]};
  assign g_out   = (a[8] ^ b[8] ^ partial) ? diff : total;

  assign y = g ? g_out : f_out;

endmodule
