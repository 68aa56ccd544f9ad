// ============================================================================
// est_gold.sv : Gold sequence generator with jump-ahead
// ============================================================================

module est_gold
  import est_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [30:0] c_init,
  input  logic        jump_slot,
  input  logic        step_8,
  output logic [15:0] bits
);

  function automatic logic [30:0] apply(input logic [30:0] rows [31], input logic [30:0] state);
    logic [30:0] out;
    for (int i = 0; i < 31; i++)
      out[i] = ^(rows[i] & state);
    return out;
  endfunction

  logic [30:0] x1, x2;

  // Bit i of each register holds x(n + i), so the low bits are the next outputs.
  // x1 starts from a constant, and without a reset that load is a synchronous
  // set and clear of its flip-flops.
  always_ff @(posedge clk) begin
    if (load)
      x1 <= X1_AT_NC;
    else if (jump_slot)
      x1 <= apply(X1_JUMP_SLOT, x1);
    else if (step_8)
      x1 <= apply(X1_JUMP_8, x1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      x2 <= '0;
    else if (load)
      x2 <= apply(X2_JUMP_NC, c_init);
    else if (jump_slot)
      x2 <= apply(X2_JUMP_SLOT, x2);
    else if (step_8)
      x2 <= apply(X2_JUMP_8, x2);
  end

  assign bits = x1[15:0] ^ x2[15:0];

endmodule
