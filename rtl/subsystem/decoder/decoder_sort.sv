// ============================================================================
// decoder_sort.sv : registered sort of eight candidates into four paths
// ============================================================================

module decoder_sort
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

  // ==========================================================================
  // Pair compares, registered
  // ==========================================================================

  // ahead[x][y] is set, for x < y, when candidate x sorts before y. Active
  // candidates come first, then the lower metric, then the lower index.
  logic [2*LIST-1:0][2*LIST-1:0] ahead;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ahead <= '0;
    else if (compare)
      for (int x = 0; x < 2*LIST; x++)
        for (int y = 0; y < 2*LIST; y++)
          ahead[x][y] <= (x < y)
                         && {!cand_active[x], cand_metric[x]} <= {!cand_active[y], cand_metric[y]};

  // ==========================================================================
  // Ranks and gather
  // ==========================================================================

  // A candidate's rank counts the candidates ahead of it. keep holds every
  // path in place, with candidate 2r as path r.
  logic [2*LIST-1:0][2:0] rank;

  always_comb begin
    for (int x = 0; x < 2*LIST; x++) begin
      rank[x] = '0;
      for (int y = 0; y < 2*LIST; y++) begin
        if (y < x) rank[x] = rank[x] + 3'(ahead[y][x]);
        if (y > x) rank[x] = rank[x] + 3'(!ahead[x][y]);
      end
    end
    for (int r = 0; r < LIST; r++)
      for (int x = 0; x < 2*LIST; x++)
        chosen[r][x] = keep ? (x == 2 * r) : (rank[x] == 3'(r));
  end

  // Ranks are unique, so each new path has exactly one chosen candidate and
  // its state is gathered with AND-OR instead of an encoded mux.
  always_comb
    for (int r = 0; r < LIST; r++) begin
      new_metric[r] = '0;
      new_active[r] = 1'b0;
      new_parent[r] = '0;
      for (int x = 0; x < 2*LIST; x++)
        if (chosen[r][x]) begin
          new_metric[r] = new_metric[r] | cand_metric[x];
          new_active[r] = new_active[r] | cand_active[x];
          new_parent[r] = new_parent[r] | 2'(x >> 1);
        end
    end

endmodule
