// ============================================================================
// decoder_parts_timing.sv : registered harnesses of the sort and one element
// ============================================================================

// ============================================================================
// Sort
// ============================================================================

module decoder_sort_timing
  import decoder_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          compare,
    input  logic [2*LIST-1:0][METRIC_W-1:0] cand_metric,
    input  logic [2*LIST-1:0]             cand_active,
    input  logic                          keep,
    output logic [LIST-1:0][2*LIST-1:0]   chosen,
    output logic [LIST-1:0][METRIC_W-1:0] new_metric,
    output logic [LIST-1:0]               new_active,
    output logic [LIST-1:0][1:0]          new_parent
);

  logic                          compare_q;
  logic [2*LIST-1:0][METRIC_W-1:0] metric_q;
  logic [2*LIST-1:0]             active_q;
  logic                          keep_q;
  logic [LIST-1:0][2*LIST-1:0]   chosen_d;
  logic [LIST-1:0][METRIC_W-1:0] metric_d;
  logic [LIST-1:0]               active_d;
  logic [LIST-1:0][1:0]          parent_d;

  always_ff @(posedge clk) begin
    compare_q  <= compare;
    metric_q   <= cand_metric;
    active_q   <= cand_active;
    keep_q     <= keep;
    chosen     <= chosen_d;
    new_metric <= metric_d;
    new_active <= active_d;
    new_parent <= parent_d;
  end

  decoder_sort u_sort (
    .clk         (clk),
    .rst_n       (rst_n),
    .compare     (compare_q),
    .cand_metric (metric_q),
    .cand_active (active_q),
    .keep        (keep_q),
    .chosen      (chosen_d),
    .new_metric  (metric_d),
    .new_active  (active_d),
    .new_parent  (parent_d)
  );

endmodule

// ============================================================================
// One element with the operand select of a register step
// ============================================================================

module decoder_pe_timing (
    input  logic            clk,
    input  logic [3:0][8:0] a,
    input  logic [3:0][8:0] b,
    input  logic [3:0]      path_sel,
    input  logic            g,
    input  logic            partial,
    output logic [8:0]      y
);

  logic [3:0][8:0] a_q;
  logic [3:0][8:0] b_q;
  logic [3:0]      sel_q;
  logic            g_q;
  logic            partial_q;
  logic [8:0]      a_pick;
  logic [8:0]      b_pick;
  logic [8:0]      y_d;

  always_ff @(posedge clk) begin
    a_q       <= a;
    b_q       <= b;
    sel_q     <= path_sel;
    g_q       <= g;
    partial_q <= partial;
    y         <= y_d;
  end

  always_comb begin
    a_pick = '0;
    b_pick = '0;
    for (int p = 0; p < 4; p++)
      if (sel_q[p]) begin
        a_pick = a_pick | a_q[p];
        b_pick = b_pick | b_q[p];
      end
  end

  decoder_pe u_pe (
    .g       (g_q),
    .a       (a_pick),
    .b       (b_pick),
    .partial (partial_q),
    .y       (y_d)
  );

endmodule
