// ============================================================================
// decoder_core.sv : successive-cancellation list decoder, four paths
// ============================================================================

module decoder_core
  import decoder_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,

    input  logic [1:0]               slot_full,
    input  job_t [1:0]               slot_job,
    output logic                     slot_release,

    output logic                     ch_rd_en,
    output logic [7:0]               ch_rd_addr,
    input  logic [35:0]              ch_rd_low,
    input  logic [35:0]              ch_rd_high,

    input  logic [1:0]               bank_full,
    output logic                     bank_set,
    output logic                     bank_index,
    output job_t                     bank_job,
    output logic [1:0]               bank_path,
    output logic                     bank_ok,

    output logic                     dec_wr_en,
    output logic                     dec_wr_bank,
    output logic [9:0]               dec_wr_addr,
    output logic [11:0]              dec_wr_data
);

  // ==========================================================================
  // Node arithmetic
  // ==========================================================================

  // LLRs inside the core are sign and magnitude, bit 8 the sign, and zero
  // always carries sign 0, so f needs no negation and g one adder.
  function automatic logic [8:0] f_node(input logic [8:0] a, input logic [8:0] b);
    logic [7:0] mag;
    mag = (a[7:0] < b[7:0]) ? a[7:0] : b[7:0];
    return {(a[8] ^ b[8]) && mag != 8'd0, mag};
  endfunction

  // The sum and the difference do not depend on u, which only picks between
  // them in the last level, because the partial sum arrives late.
  function automatic logic [8:0] g_node(input logic [8:0] a, input logic [8:0] b, input logic bit_u);
    logic [8:0] sum;
    logic [8:0] diff_ba;
    logic [8:0] diff_ab;
    logic [8:0] total;
    logic [8:0] diff;
    sum     = 9'(a[7:0]) + 9'(b[7:0]);
    diff_ba = 9'(b[7:0]) - 9'(a[7:0]);
    diff_ab = 9'(a[7:0]) - 9'(b[7:0]);
    total   = {b[8], sum[8] ? 8'd255 : sum[7:0]};
    diff    = diff_ba[8] ? {!b[8], diff_ab[7:0]} : {b[8] && diff_ba[7:0] != 8'd0, diff_ba[7:0]};
    return (a[8] ^ b[8] ^ bit_u) ? diff : total;
  endfunction

  function automatic logic [15:0] metric_add(input logic [15:0] metric, input logic [7:0] penalty);
    logic [16:0] sum;
    sum = 17'(metric) + 17'(penalty);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // polar transform of the four bits of a stage-2 node
  function automatic logic [3:0] node_encode(input logic [3:0] bits);
    return {bits[3], bits[2] ^ bits[3], bits[1] ^ bits[3], ^bits};
  endfunction

  function automatic logic [10:0] crc_step(input logic [10:0] register, input logic bit_u,
                                           input logic long_crc);
    logic feedback;
    if (long_crc) begin
      feedback = register[10] ^ bit_u;
      return {register[9:0], 1'b0} ^ (feedback ? 11'b110_0010_0001 : 11'd0);
    end else begin
      feedback = register[5] ^ bit_u;
      return {5'd0, register[4:0], 1'b0} ^ (feedback ? 11'b000_0010_0001 : 11'd0);
    end
  endfunction

  // ==========================================================================
  // Job and sequencing state
  // ==========================================================================

  typedef enum logic [3:0] {
    C_IDLE, C_OP, C_DRAIN, C_PAIR, C_LEAF, C_SELECT, C_FINAL, C_PASS
  } state_e;

  state_e      state;
  logic        slot;
  logic        bank;
  job_t        job;
  logic [3:0]  n_log2;
  logic [7:0]  node;
  logic [7:0]  node_last;
  logic [3:0]  op_stage;
  logic        op_g;
  logic [6:0]  group;
  logic [6:0]  group_last;
  logic [1:0]  drain;
  logic [1:0]  leaf;
  logic [9:0]  info_count;

  // Op controls are registered when an op is set up, so that the operand
  // fetch does not decode the stage number.
  logic             reg_op;
  logic             op_top;
  logic             op_ram;
  logic             op_b5;
  logic [LIST-1:0][1:0] src_ptr;
  logic [LIST-1:0][1:0] g_ptr;

  // ==========================================================================
  // Path state
  // ==========================================================================

  logic [LIST-1:0][15:0]               metric;
  logic [LIST-1:0]                     active;
  logic [LIST-1:0][10:0]               crc;
  logic [LIST-1:0][4:0]                parity;
  logic [LIST-1:0][3:0]                node_bits;
  logic [LIST-1:0][3:0][8:0]           b3;
  logic [LIST-1:0][STAGE_MAX:4][1:0]   ptr_b;
  logic [LIST-1:0][STAGE_MAX:3][1:0]   ptr_s;

  logic [LIST-1:0][7:0][8:0]           b4;
  logic [LIST-1:0][15:0][8:0]          b5;

  // ==========================================================================
  // LLR banks
  // ==========================================================================

  logic [LIST-1:0]        llr_wr_low;
  logic [LIST-1:0]        llr_wr_high;
  logic [6:0]             llr_wr_addr;
  logic [LIST-1:0][35:0]  llr_wr_data;
  logic                   llr_rd_en;
  logic [6:0]             llr_rd_addr;
  logic [LIST-1:0][35:0]  llr_rd_low;
  logic [LIST-1:0][35:0]  llr_rd_high;

  for (genvar p = 0; p < LIST; p++) begin : g_bank
    sram_sdp #(.DEPTH(128), .WIDTH(36)) u_low (
      .clk     (clk),
      .wr_en   (llr_wr_low[p]),
      .wr_addr (llr_wr_addr),
      .wr_data (llr_wr_data[p]),
      .rd_en   (llr_rd_en),
      .rd_addr (llr_rd_addr),
      .rd_data (llr_rd_low[p])
    );
    sram_sdp #(.DEPTH(128), .WIDTH(36)) u_high (
      .clk     (clk),
      .wr_en   (llr_wr_high[p]),
      .wr_addr (llr_wr_addr),
      .wr_data (llr_wr_data[p]),
      .rd_en   (llr_rd_en),
      .rd_addr (llr_rd_addr),
      .rd_data (llr_rd_high[p])
    );
  end

  // ==========================================================================
  // Partial sums
  // ==========================================================================

  // S_t holds the encoded left child of the stage-t node, 4 bits a word.
  // S_3 and S_4 are registers, because the register steps read them. Every
  // g at stage s rotates S_3 .. S_{s-1} by one word a group and shifts its
  // own result into S_s, so a head read needs no address mux.
  logic [LIST-1:0][STAGE_MAX:0][3:0] s_head;
  logic                              s_step;
  logic [3:0]                        s_stage;
  logic [LIST-1:0][3:0]              s_beta;

  for (genvar t = 3; t <= 4; t++) begin : g_sum
    localparam int WORDS = 1 << (t - 3);
    for (genvar p = 0; p < LIST; p++) begin : g_path
      logic [4*WORDS-1:0] sreg;
      if (WORDS == 1) begin : g_single
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            sreg <= '0;
          else if (s_step && 4'(t) == s_stage)
            sreg <= s_beta[p];
        end
      end else begin : g_ring
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            sreg <= '0;
          else if (s_step && 4'(t) == s_stage)
            sreg <= {s_beta[p], sreg[4*WORDS-1:4]};
          else if (s_step && 4'(t) < s_stage)
            sreg <= {sreg[3:0], sreg[4*WORDS-1:4]};
        end
      end
      assign s_head[p][t] = sreg[3:0];
    end
  end

  for (genvar p = 0; p < LIST; p++) begin : g_head_low
    assign s_head[p][2:0]      = '0;
    assign s_head[p][STAGE_MAX] = '0;
  end

  // ==========================================================================
  // Operand fetch
  // ==========================================================================

  logic [LIST-1:0][3:0][8:0] bank_low;
  logic [LIST-1:0][3:0][8:0] bank_high;
  logic [LIST-1:0][3:0][8:0] pe_low;
  logic [LIST-1:0][3:0][8:0] pe_high;
  logic [LIST-1:0][3:0]      pe_beta;
  logic [LIST-1:0][3:0][8:0] pe_out;

  logic [3:0] src_stage;
  logic       src_g;

  logic [LIST-1:0][3:0][8:0] fetch_low;
  logic [LIST-1:0][3:0][8:0] fetch_high;
  logic [LIST-1:0][3:0][8:0] reg_low;
  logic [LIST-1:0][3:0][8:0] reg_high;
  logic [LIST-1:0][LIST-1:0] path_sel;
  logic [LIST-1:0][LIST-1:0] g_sel;
  logic [LIST-1:0][3:0][8:0] step_low;
  logic [LIST-1:0][3:0][8:0] step_high;
  logic [LIST-1:0][3:0]      fetch_beta;
  logic [LIST-1:0][3:0]      comb_beta;
  logic [LIST-1:0][3:0]      beta_node;
  logic [LIST-1:0][3:0]      beta_left;

  // Block RAM outputs are registered in p0 before any logic, because their
  // clock-to-output time takes most of a dec_clk cycle.
  logic                  p0_valid;
  logic                  p0_top;
  logic [3:0]            p0_stage;
  logic [6:0]            p0_group;
  logic                  p0_g;
  logic [LIST-1:0][35:0] p0_low;
  logic [LIST-1:0][35:0] p0_high;
  logic [35:0]           p0_channel_low;
  logic [35:0]           p0_channel_high;
  logic        p1_valid;
  logic        p1_top;
  logic [3:0]  p1_stage;
  logic [6:0]  p1_group;
  logic        p1_g;
  logic        p2_valid;
  logic [3:0]  p2_stage;
  logic [6:0]  p2_group;
  logic        p2_g;
  logic [LIST-1:0][3:0][8:0] p2_low;
  logic [LIST-1:0][3:0][8:0] p2_high;
  logic [LIST-1:0][3:0]      p2_beta;

  // S_5 and up are written and read only by RAM steps, whose groups step
  // through the words in order, so they sit in small RAMs addressed by the
  // group (read in p0, used in p1, written in p1). All paths share a word.
  for (genvar t = 5; t < STAGE_MAX; t++) begin : g_sum_ram
    localparam int WORDS = 1 << (t - 3);
    logic [4*LIST-1:0] head;

    sram_sdp #(.DEPTH(WORDS), .WIDTH(4*LIST)) u_sum (
      .clk     (clk),
      .wr_en   (s_step && 4'(t) == s_stage),
      .wr_addr (p1_group[t-4:0]),
      .wr_data (s_beta),
      .rd_en   (p0_valid),
      .rd_addr (p0_group[t-4:0]),
      .rd_data (head)
    );

    for (genvar p = 0; p < LIST; p++) begin : g_path
      assign s_head[p][t] = head[4*p +: 4];
    end
  end

  // reg_op equals (state == C_OP && !op_ram), kept as a register because it
  // selects every operand bit of the processing elements.
  assign src_stage = reg_op ? op_stage : p1_stage;
  assign src_g     = reg_op ? op_g : p1_g;

  logic [3:0][8:0] channel_low;
  logic [3:0][8:0] channel_high;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [7:0] low, high;
      low  = p0_channel_low[9*r +: 8];
      high = p0_channel_high[9*r +: 8];
      channel_low[r]  = {low[7], low[7] ? 8'(-low) : low};
      channel_high[r] = {high[7], high[7] ? 8'(-high) : high};
    end
  end

  // RAM steps and register steps have separate source multiplexers, so the
  // register steps see no block RAM select.
  always_comb begin
    for (int p = 0; p < LIST; p++) begin
      for (int r = 0; r < 4; r++) begin
        if (p1_top) begin
          bank_low[p][r]  = channel_low[r];
          bank_high[p][r] = channel_high[r];
        end else begin
          bank_low[p][r]  = p0_low[p][9*r +: 9];
          bank_high[p][r] = p0_high[p][9*r +: 9];
        end
        if (op_b5) begin
          reg_low[p][r]  = b5[p][4*group[0] + r];
          reg_high[p][r] = b5[p][8 + 4*group[0] + r];
        end else begin
          reg_low[p][r]  = b4[p][r];
          reg_high[p][r] = b4[p][4 + r];
        end
      end
    end

    for (int l = 0; l < LIST; l++) begin
      logic [1:0] source;
      logic [3:0] enc;
      source = src_ptr[l];
      fetch_low[l]  = bank_low[source];
      fetch_high[l] = bank_high[source];
      step_low[l]   = '0;
      step_high[l]  = '0;
      for (int p = 0; p < LIST; p++)
        if (path_sel[l][p]) begin
          step_low[l]  = step_low[l] | reg_low[p];
          step_high[l] = step_high[l] | reg_high[p];
        end

      enc = node_encode(node_bits[l]);
      // A g at stage 3 or 4 sees at most S_3, so the register steps take a
      // partial sum registered at the last leaf, and the full sum serves
      // only the RAM steps, which register it before use.
      comb_beta[l] = (op_b5 && !group[0]) ? beta_left[l] : beta_node[l];
      fetch_beta[l] = enc;
      for (int t = 3; t < STAGE_MAX; t++)
        if (4'(t) < p1_stage && !p1_group[t - 3])
          fetch_beta[l] = fetch_beta[l] ^ s_head[ptr_s[l][t]][t];
    end
  end

  assign s_step  = src_g && (reg_op || p1_valid);
  assign s_stage = src_stage;
  assign s_beta  = reg_op ? comb_beta : fetch_beta;

  // ==========================================================================
  // Processing elements
  // ==========================================================================

  logic        pe_g;

  // Between node steps the elements form the stage-2 node of the leaves:
  // f of the stage-3 outputs in C_PAIR, and during leaf 0 the four g values
  // g(x0, x2, 0), g(x1, x3, 0), g(x0, x2, 1), g(x1, x3, 1), kept in
  // pair_next. Leaf 1 picks the operands of leaves 2 and 3 from them by
  // u_0 ^ u_1 and u_1.
  logic [LIST-1:0][3:0][8:0] pair_low;
  logic [LIST-1:0][3:0][8:0] pair_high;
  logic [LIST-1:0][3:0]      pair_beta;

  // pair_op marks C_PAIR and leaf 0, and pair_g leaf 0. Both are registers,
  // because they select every operand bit of the elements.
  logic pair_g;
  logic pair_op;

  always_comb
    for (int l = 0; l < LIST; l++) begin
      pair_low[l]  = {b3[l][1], b3[l][0], b3[l][1], b3[l][0]};
      pair_high[l] = {b3[l][3], b3[l][2], b3[l][3], b3[l][2]};
      pair_beta[l] = 4'b1100;
    end

  assign pe_g     = reg_op ? op_g      : (pair_op ? pair_g    : p2_g);
  // The three operand sources are never selected together, so the operands
  // are an AND-OR of them. path_sel is zero outside the register steps.
  always_comb
    for (int l = 0; l < LIST; l++) begin
      pe_low[l]  = step_low[l] | (pair_op ? pair_low[l] : '0) | (p2_valid ? p2_low[l] : '0);
      pe_high[l] = step_high[l] | (pair_op ? pair_high[l] : '0) | (p2_valid ? p2_high[l] : '0);
    end
  assign pe_beta  = reg_op ? comb_beta : (pair_op ? pair_beta : p2_beta);

  always_comb
    for (int l = 0; l < LIST; l++)
      for (int r = 0; r < 4; r++)
        pe_out[l][r] = pe_g ? g_node(pe_low[l][r], pe_high[l][r], pe_beta[l][r])
                            : f_node(pe_low[l][r], pe_high[l][r]);

  // Only RAM steps write stages 5 and up, so their write controls are formed
  // from p1 and registered with the operands.
  logic [6:0] out_words;
  logic       p2_wr_low;
  logic       p2_wr_high;
  logic [6:0] p2_wr_addr;
  logic       p2_b5;
  assign out_words = 7'(1 << (p1_stage - 4'd4));

  // The bank write is registered once more, so that the elements need not be
  // placed near the block RAMs. A stage of 6 or up is read at the earliest
  // one cycle after its last write, and that read is of its first word, so
  // the late write needs no bypass.
  logic                  p3_wr_low;
  logic                  p3_wr_high;
  logic [6:0]            p3_wr_addr;
  logic [LIST-1:0][35:0] p3_wr_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      p3_wr_low  <= 1'b0;
      p3_wr_high <= 1'b0;
      p3_wr_addr <= '0;
    end else begin
      p3_wr_low  <= p2_wr_low;
      p3_wr_high <= p2_wr_high;
      p3_wr_addr <= p2_wr_addr;
    end

  always_ff @(posedge clk)
    p3_wr_data <= pe_out;

  assign llr_wr_addr = p3_wr_addr;

  always_comb begin
    for (int l = 0; l < LIST; l++) begin
      llr_wr_low[l]  = p3_wr_low;
      llr_wr_high[l] = p3_wr_high;
      llr_wr_data[l] = p3_wr_data[l];
    end
  end

  // ==========================================================================
  // RAM reads
  // ==========================================================================

  logic issue_ram;
  assign issue_ram   = (state == C_OP) && op_ram;
  assign llr_rd_en   = issue_ram && !op_top;
  assign llr_rd_addr = 7'(1 << (op_stage - 4'd3)) + group;

  logic flag_read;
  assign flag_read  = reg_op && op_stage == 4'd3 && group == group_last;
  assign ch_rd_en   = (issue_ram && op_top) || flag_read;
  assign ch_rd_addr = flag_read ? {slot, 7'(node & 8'(node_last[7:1]))}
                                : {slot, group};

  // ==========================================================================
  // Leaf
  // ==========================================================================

  logic [35:0]               flags_word;
  logic                      flags_fresh;
  logic [3:0]                leaf_flags;
  logic                      leaf_pc;
  logic                      leaf_info;
  logic [LIST-1:0]           leaf_hard;
  logic [LIST-1:0][7:0]      leaf_mag;
  logic [LIST-1:0][4:0]      parity_turn;
  logic [LIST-1:0][15:0]     leaf_metric;
  logic [LIST-1:0][8:0]      pair_a;
  logic [LIST-1:0][8:0]      pair_b;
  logic [LIST-1:0][3:0][8:0] pair_next;

  // Parity-check leaves of the node are found a cycle ahead. The node is set
  // at least two cycles before its first leaf.
  logic [3:0] pc_hit;

  always_comb begin
    logic [35:0] word;
    word = flags_word;
    for (int j = 0; j < 4; j++)
      leaf_flags[j] = word[9*j + 8];
    leaf_pc   = pc_hit[leaf];
    leaf_info = leaf_flags[leaf] && !leaf_pc;

    for (int l = 0; l < LIST; l++) begin
      logic [8:0] x0, x1, llr;
      x0  = pair_a[l];
      x1  = pair_b[l];
      llr = leaf[0] ? g_node(x0, x1, leaf[1] ? node_bits[l][2] : node_bits[l][0])
                    : f_node(x0, x1);
      leaf_hard[l]   = llr[8];
      leaf_mag[l]    = llr[7:0];
      // a decision that agrees with the hard decision adds nothing, so the
      // adder always takes the magnitude and the decision picks afterwards
      leaf_metric[l] = metric_add(metric[l], llr[7:0]);
      parity_turn[l] = {parity[l][0], parity[l][4:1]};
    end
  end

  // ==========================================================================
  // Candidate sort
  // ==========================================================================

  logic [2*LIST-1:0][15:0] cand_metric;
  logic [2*LIST-1:0]       cand_active;
  logic [2*LIST-1:0][2:0]  cand_rank;
  logic [LIST-1:0][2:0]    pick;
  logic [LIST-1:0][2*LIST-1:0] chosen;
  logic [LIST-1:0]         new_bit;
  logic [LIST-1:0][15:0]   new_metric;
  logic [LIST-1:0]         new_active;

  // ahead[x][y] is set, for x < y, when candidate x sorts before y. Active
  // candidates come first, then the lower metric, then the lower index.
  logic [2*LIST-1:0][2*LIST-1:0] ahead;

  always_comb begin
    ahead = '0;
    for (int x = 0; x < 2*LIST; x++)
      for (int y = x + 1; y < 2*LIST; y++)
        ahead[x][y] = {!cand_active[x], cand_metric[x]} <= {!cand_active[y], cand_metric[y]};
    for (int x = 0; x < 2*LIST; x++) begin
      logic [2:0] rank;
      rank = '0;
      for (int y = 0; y < 2*LIST; y++) begin
        if (y < x) rank = rank + 3'(ahead[y][x]);
        if (y > x) rank = rank + 3'(!ahead[x][y]);
      end
      cand_rank[x] = rank;
    end
    for (int r = 0; r < LIST; r++)
      for (int x = 0; x < 2*LIST; x++)
        chosen[r][x] = (cand_rank[x] == 3'(r));
  end

  // Ranks are unique, so each new path has exactly one chosen candidate and
  // its state is gathered with AND-OR instead of an encoded mux.
  always_comb begin
    for (int r = 0; r < LIST; r++) begin
      new_bit[r]    = 1'b0;
      new_metric[r] = '0;
      new_active[r] = 1'b0;
      pick[r]       = '0;
      for (int x = 0; x < 2*LIST; x++) begin
        if (chosen[r][x]) begin
          new_metric[r] = new_metric[r] | cand_metric[x];
          new_active[r] = new_active[r] | cand_active[x];
          new_bit[r]    = new_bit[r] | x[0];
          pick[r]       = pick[r] | 3'(x);
        end
      end
    end
  end

  // State that depends on a candidate's own bit is formed before the sort
  // and gathered by candidate, so that no logic follows the gather.
  logic [2*LIST-1:0][10:0] cand_crc;
  logic [2*LIST-1:0][4:0]  cand_parity;
  logic [2*LIST-1:0][8:0]  cand_pair_a;
  logic [2*LIST-1:0][8:0]  cand_pair_b;
  logic [2*LIST-1:0][3:0]  cand_bits;
  logic [2*LIST-1:0][3:0][8:0] cand_next;
  logic [2*LIST-1:0][3:0]  cand_beta_node;
  logic [2*LIST-1:0][3:0]  cand_beta_left;

  always_comb
    for (int x = 0; x < 2*LIST; x++) begin
      logic [3:0] bits;
      bits       = node_bits[x >> 1];
      bits[leaf] = x[0];
      cand_bits[x]      = bits;
      cand_next[x]      = pair_next[x >> 1];
      cand_crc[x]       = crc_step(crc[x >> 1], x[0], job.crc11);
      cand_parity[x]    = {parity_turn[x >> 1][4:1], parity_turn[x >> 1][0] ^ x[0]};
      cand_beta_node[x] = node_encode(bits);
      cand_beta_left[x] = node_encode(bits) ^ s_head[ptr_s[x >> 1][3]][3];
      if (leaf == 2'd1) begin
        cand_pair_a[x] = (node_bits[x >> 1][0] ^ x[0]) ? pair_next[x >> 1][2] : pair_next[x >> 1][0];
        cand_pair_b[x] = x[0] ? pair_next[x >> 1][3] : pair_next[x >> 1][1];
      end else begin
        cand_pair_a[x] = pair_a[x >> 1];
        cand_pair_b[x] = pair_b[x >> 1];
      end
    end

  // ==========================================================================
  // Final path choice
  // ==========================================================================

  logic [1:0] best_any;
  logic [1:0] best_crc;
  logic       crc_found;

  // Each path is compared once with every other, and a path wins when no
  // other candidate path has a lower metric or an equal one at a lower index.
  logic [LIST-1:0][LIST-1:0] metric_le;
  logic [LIST-1:0]           crc_pass;
  logic [LIST-1:0]           win_any;
  logic [LIST-1:0]           win_crc;

  always_comb begin
    metric_le = '0;
    for (int l = 0; l < LIST; l++)
      for (int m = l + 1; m < LIST; m++)
        metric_le[l][m] = (metric[l] <= metric[m]);
    for (int l = 0; l < LIST; l++)
      crc_pass[l] = active[l] && crc[l] == 11'd0;
    for (int l = 0; l < LIST; l++) begin
      win_any[l] = 1'b1;
      win_crc[l] = crc_pass[l];
      for (int m = 0; m < LIST; m++) begin
        if (m < l) begin
          win_any[l] = win_any[l] && !metric_le[m][l];
          win_crc[l] = win_crc[l] && (!crc_pass[m] || !metric_le[m][l]);
        end
        if (m > l) begin
          win_any[l] = win_any[l] && metric_le[l][m];
          win_crc[l] = win_crc[l] && (!crc_pass[m] || metric_le[l][m]);
        end
      end
    end
    best_any  = '0;
    best_crc  = '0;
    for (int l = 0; l < LIST; l++) begin
      if (win_any[l]) best_any = best_any | 2'(l);
      if (win_crc[l]) best_crc = best_crc | 2'(l);
    end
    crc_found = |crc_pass;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [7:0] node_next;
  logic [3:0] g_stage;
  assign node_next = node + 8'd1;

  always_comb begin
    g_stage = 4'd3;
    for (int b = 7; b >= 0; b--)
      if (node_next[b]) g_stage = 4'(3 + b);
  end

  // The first step of the next node is decoded into registers, because the
  // node number changes at least five cycles before they are used.
  logic [3:0] next_stage;
  logic [6:0] next_group_last;
  logic       next_top;
  logic       node_final;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_stage      <= 4'd3;
      next_group_last <= '0;
      next_top        <= 1'b0;
      node_final      <= 1'b0;
    end else begin
      next_stage      <= g_stage;
      next_group_last <= (g_stage <= 4'd3) ? 7'd0 : 7'(1 << (g_stage - 4'd3)) - 7'd1;
      next_top        <= (g_stage == n_log2);
      node_final      <= (node == node_last);
    end

  always_comb
    for (int l = 0; l < LIST; l++) begin
      g_ptr[l] = 2'(l);
      for (int s = 4; s <= STAGE_MAX; s++)
        if (next_stage + 4'd1 == 4'(s)) g_ptr[l] = ptr_b[l][s];
      g_sel[l] = (next_stage < 4'd5 && leaf == 2'd3 && !node_final) ? LIST'(1) << g_ptr[l] : '0;
    end

  // Decisions are written a cycle late. The output stage reads a bank only
  // after bank_set, which follows the last write.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dec_wr_en   <= 1'b0;
      dec_wr_bank <= 1'b0;
      dec_wr_addr <= '0;
    end else begin
      dec_wr_en   <= (state == C_SELECT);
      dec_wr_bank <= bank;
      dec_wr_addr <= info_count;
    end

  always_ff @(posedge clk)
    for (int r = 0; r < LIST; r++)
      dec_wr_data[3*r +: 3] <= {pick[r][0], pick[r][2:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= C_IDLE;
      slot         <= 1'b0;
      bank         <= 1'b0;
      job          <= '0;
      n_log2       <= 4'd5;
      node         <= '0;
      node_last    <= '0;
      op_stage     <= '0;
      op_g         <= 1'b0;
      op_top       <= 1'b0;
      op_ram       <= 1'b0;
      op_b5        <= 1'b0;
      src_ptr      <= '0;
      path_sel     <= '0;
      group        <= '0;
      group_last   <= '0;
      drain        <= '0;
      leaf         <= '0;
      info_count   <= '0;
      metric       <= '0;
      active       <= '0;
      crc          <= '0;
      parity       <= '0;
      node_bits    <= '0;
      beta_node    <= '0;
      beta_left    <= '0;
      b3           <= '0;
      pair_a       <= '0;
      pair_b       <= '0;
      pair_next    <= '0;
      b4           <= '0;
      b5           <= '0;
      ptr_b        <= '0;
      ptr_s        <= '0;
      p0_valid     <= 1'b0;
      p0_top       <= 1'b0;
      p0_stage     <= '0;
      p0_group     <= '0;
      p0_g         <= 1'b0;
      p0_low       <= '0;
      p0_high      <= '0;
      p0_channel_low  <= '0;
      p0_channel_high <= '0;
      p1_valid     <= 1'b0;
      p1_top       <= 1'b0;
      p1_stage     <= '0;
      p1_group     <= '0;
      p1_g         <= 1'b0;
      p2_valid     <= 1'b0;
      p2_stage     <= '0;
      p2_group     <= '0;
      p2_g         <= 1'b0;
      p2_low       <= '0;
      p2_high      <= '0;
      p2_beta      <= '0;
      p2_wr_low    <= 1'b0;
      p2_wr_high   <= 1'b0;
      p2_wr_addr   <= '0;
      p2_b5        <= 1'b0;
      reg_op       <= 1'b0;
      pair_op      <= 1'b0;
      pair_g       <= 1'b0;
      pc_hit       <= '0;
      flags_word   <= '0;
      flags_fresh  <= 1'b0;
      cand_metric  <= '0;
      cand_active  <= '0;
      slot_release <= 1'b0;
      bank_set     <= 1'b0;
      bank_index   <= 1'b0;
      bank_job     <= '0;
      bank_path    <= '0;
      bank_ok      <= 1'b0;
    end else begin
      slot_release <= 1'b0;
      bank_set     <= 1'b0;
      pair_op      <= 1'b0;
      pair_g       <= 1'b0;

      // operand pipeline
      p0_valid        <= issue_ram;
      p0_top          <= op_top;
      p0_stage        <= op_stage;
      p0_group        <= group;
      p0_g            <= op_g;
      p0_low          <= llr_rd_low;
      p0_high         <= llr_rd_high;
      p0_channel_low  <= ch_rd_low;
      p0_channel_high <= ch_rd_high;
      p1_valid <= p0_valid;
      p1_top   <= p0_top;
      p1_stage <= p0_stage;
      p1_group <= p0_group;
      p1_g     <= p0_g;
      p2_valid <= p1_valid;
      p2_stage <= p1_stage;
      p2_group <= p1_group;
      p2_g     <= p1_g;
      p2_low   <= fetch_low;
      p2_high  <= fetch_high;
      p2_beta  <= fetch_beta;
      p2_wr_low  <= p1_valid && p1_stage >= 4'd6 && ((p1_group & out_words) == 7'd0);
      p2_wr_high <= p1_valid && p1_stage >= 4'd6 && ((p1_group & out_words) != 7'd0);
      p2_wr_addr <= out_words + (p1_group & (out_words - 7'd1));
      p2_b5      <= p1_valid && p1_stage == 4'd5;

      // stage outputs held in registers, stage 5 from RAM steps only
      for (int l = 0; l < LIST; l++) begin
        if (p2_b5)
          for (int r = 0; r < 4; r++) b5[l][4*p2_group[1:0] + r] <= pe_out[l][r];
        if (reg_op && op_stage == 4'd4)
          for (int r = 0; r < 4; r++) b4[l][4*group[0] + r] <= pe_out[l][r];
        if (reg_op && op_stage == 4'd3)
          b3[l] <= pe_out[l];
      end

      for (int j = 0; j < 4; j++) begin
        pc_hit[j] <= 1'b0;
        for (int k = 0; k < 3; k++)
          if (job.pc_valid[k] && job.pc_position[k] == {node, 2'(j)})
            pc_hit[j] <= 1'b1;
      end

      flags_fresh <= flag_read;
      if (flags_fresh)
        flags_word <= (node >= 8'(node_last[7:1] + 8'd1)) ? ch_rd_high : ch_rd_low;

      case (state)
        // --------------------------------------------------------------------
        C_IDLE: begin
          if (slot_full[slot] && !bank_full[bank]) begin
            job      <= slot_job[slot];
            path_sel <= '0;
            if (slot_job[slot].reed_muller || slot_job[slot].invalid) begin
              state <= C_PASS;
            end else begin
              n_log2     <= slot_job[slot].n_log2;
              node       <= '0;
              node_last  <= 8'((11'd1 << slot_job[slot].n_log2) >> 2) - 8'd1;
              op_stage   <= slot_job[slot].n_log2;
              op_g       <= 1'b0;
              op_top     <= 1'b1;
              op_ram     <= 1'b1;
              op_b5      <= 1'b0;
              group      <= '0;
              group_last <= 7'((11'd1 << slot_job[slot].n_log2) >> 3) - 7'd1;
              info_count <= '0;
              metric     <= '0;
              active     <= 4'b0001;
              crc        <= '0;
              parity     <= '0;
              node_bits  <= '0;
              for (int l = 0; l < LIST; l++) begin
                for (int s = 4; s <= STAGE_MAX; s++) ptr_b[l][s] <= 2'(l);
                for (int s = 3; s <= STAGE_MAX; s++) ptr_s[l][s] <= 2'(l);
              end
              state <= C_OP;
            end
          end
        end

        // --------------------------------------------------------------------
        C_OP: begin
          for (int l = 0; l < LIST; l++) begin
            for (int s = 4; s <= STAGE_MAX; s++)
              if (op_stage == 4'(s)) ptr_b[l][s] <= 2'(l);
            for (int s = 3; s <= STAGE_MAX; s++)
              if (op_g && op_stage == 4'(s)) ptr_s[l][s] <= 2'(l);
          end
          if (group == group_last) begin
            group <= '0;
            if (op_ram) begin
              drain <= 2'd2;
              state <= C_DRAIN;
            end else if (op_stage == 4'd3) begin
              leaf   <= 2'd0;
              reg_op   <= 1'b0;
              path_sel <= '0;
              pair_op  <= 1'b1;
              state  <= C_PAIR;
            end else begin
              op_stage   <= op_stage - 4'd1;
              op_g       <= 1'b0;
              op_top     <= 1'b0;
              op_ram     <= 1'b0;
              op_b5      <= 1'b0;
              for (int l = 0; l < LIST; l++) begin
                src_ptr[l]  <= 2'(l);
                path_sel[l] <= LIST'(1) << l;
              end
              if (op_stage - 4'd1 <= 4'd3) group_last <= '0;
              else group_last <= 7'(1 << (op_stage - 4'd4)) - 7'd1;
            end
          end else begin
            group <= group + 7'd1;
          end
        end

        C_DRAIN: begin
          drain <= drain - 2'd1;
          if (drain == 2'd0) begin
            op_stage <= op_stage - 4'd1;
            op_g     <= 1'b0;
            op_top   <= 1'b0;
            op_ram   <= (op_stage >= 4'd6);
            reg_op   <= (op_stage < 4'd6);
            op_b5    <= (op_stage == 4'd5);
            for (int l = 0; l < LIST; l++) begin
              src_ptr[l]  <= 2'(l);
              path_sel[l] <= (op_stage < 4'd6) ? LIST'(1) << l : '0;
            end
            if (op_stage - 4'd1 <= 4'd3) group_last <= '0;
            else group_last <= 7'(1 << (op_stage - 4'd4)) - 7'd1;
            state    <= C_OP;
          end
        end

        // --------------------------------------------------------------------
        C_PAIR: begin
          for (int l = 0; l < LIST; l++) begin
            pair_a[l] <= pe_out[l][0];
            pair_b[l] <= pe_out[l][1];
          end
          pair_op <= 1'b1;
          pair_g  <= 1'b1;
          state   <= C_LEAF;
        end

        C_LEAF: begin
          if (leaf == 2'd0)
            pair_next <= pe_out;
          if (leaf_info) begin
            for (int l = 0; l < LIST; l++) begin
              cand_metric[2*l]     <= leaf_hard[l] ? leaf_metric[l] : metric[l];
              cand_metric[2*l + 1] <= leaf_hard[l] ? metric[l] : leaf_metric[l];
              cand_active[2*l]     <= active[l];
              cand_active[2*l + 1] <= active[l];
            end
            state <= C_SELECT;
          end else begin
            for (int l = 0; l < LIST; l++) begin
              logic       bit_u;
              logic [3:0] bits;
              bit_u = leaf_pc ? parity_turn[l][0] : 1'b0;
              bits  = node_bits[l];
              bits[leaf] = bit_u;
              metric[l]          <= (bit_u != leaf_hard[l]) ? leaf_metric[l] : metric[l];
              parity[l]          <= parity_turn[l];
              node_bits[l][leaf] <= bit_u;
              beta_node[l]       <= node_encode(bits);
              beta_left[l]       <= node_encode(bits) ^ s_head[ptr_s[l][3]][3];
              if (leaf == 2'd1) begin
                pair_a[l] <= (node_bits[l][0] ^ bit_u) ? pair_next[l][2] : pair_next[l][0];
                pair_b[l] <= bit_u ? pair_next[l][3] : pair_next[l][1];
              end
            end
            if (leaf == 2'd3) begin
              leaf <= 2'd0;
              if (node_final) state <= C_FINAL;
              else begin
                node       <= node_next;
                op_stage   <= next_stage;
                op_g       <= 1'b1;
                op_top     <= next_top;
                op_ram     <= (next_stage >= 4'd5);
                reg_op     <= (next_stage < 4'd5);
                op_b5      <= (next_stage == 4'd4);
                src_ptr    <= g_ptr;
                path_sel   <= g_sel;
                group      <= '0;
                group_last <= next_group_last;
                state      <= C_OP;
              end
            end else begin
              leaf <= leaf + 2'd1;
            end
          end
        end

        C_SELECT: begin
          info_count <= info_count + 10'd1;
          for (int r = 0; r < LIST; r++) begin
            logic [10:0]                crc_new;
            logic [4:0]                 parity_new;
            logic [8:0]                 a_new, b_new;
            logic [3:0]                 bits_new, node_new, left_new;
            logic [3:0][8:0]            next_new;
            logic [STAGE_MAX:4][1:0]    ptr_b_from;
            logic [STAGE_MAX:3][1:0]    ptr_s_from;
            logic [1:0]                 g_from;
            logic [LIST-1:0]            sel_from;
            crc_new    = '0;
            parity_new = '0;
            a_new      = '0;
            b_new      = '0;
            bits_new   = '0;
            next_new   = '0;
            node_new   = '0;
            left_new   = '0;
            for (int x = 0; x < 2*LIST; x++) begin
              if (chosen[r][x]) begin
                crc_new    = crc_new | cand_crc[x];
                parity_new = parity_new | cand_parity[x];
                a_new      = a_new | cand_pair_a[x];
                b_new      = b_new | cand_pair_b[x];
                bits_new   = bits_new | cand_bits[x];
                next_new   = next_new | cand_next[x];
                node_new   = node_new | cand_beta_node[x];
                left_new   = left_new | cand_beta_left[x];
              end
            end
            ptr_b_from = '0;
            ptr_s_from = '0;
            g_from     = '0;
            sel_from   = '0;
            for (int x = 0; x < 2*LIST; x++) begin
              if (chosen[r][x]) begin
                ptr_b_from = ptr_b_from | ptr_b[x >> 1];
                ptr_s_from = ptr_s_from | ptr_s[x >> 1];
                g_from     = g_from | g_ptr[x >> 1];
                sel_from   = sel_from | g_sel[x >> 1];
              end
            end
            metric[r]          <= new_metric[r];
            active[r]          <= new_active[r];
            crc[r]             <= crc_new;
            parity[r]          <= parity_new;
            node_bits[r]       <= bits_new;
            beta_node[r]       <= node_new;
            beta_left[r]       <= left_new;
            pair_next[r]       <= next_new;
            pair_a[r]          <= a_new;
            pair_b[r]          <= b_new;
            ptr_b[r]           <= ptr_b_from;
            ptr_s[r]           <= ptr_s_from;
            src_ptr[r]         <= g_from;
            path_sel[r]        <= sel_from;
          end
          if (leaf == 2'd3) begin
            leaf <= 2'd0;
            if (node_final) state <= C_FINAL;
            else begin
              node       <= node_next;
              op_stage   <= next_stage;
              op_g       <= 1'b1;
              op_top     <= next_top;
              op_ram     <= (next_stage >= 4'd5);
              reg_op     <= (next_stage < 4'd5);
              op_b5      <= (next_stage == 4'd4);
              group      <= '0;
              group_last <= next_group_last;
              state      <= C_OP;
            end
          end else begin
            leaf  <= leaf + 2'd1;
            state <= C_LEAF;
          end
        end

        // --------------------------------------------------------------------
        C_FINAL: begin
          bank_set     <= 1'b1;
          bank_index   <= bank;
          bank_job     <= job;
          bank_path    <= crc_found ? best_crc : best_any;
          bank_ok      <= crc_found;
          slot_release <= 1'b1;
          slot         <= !slot;
          bank         <= !bank;
          state        <= C_IDLE;
        end

        C_PASS: begin
          bank_set     <= 1'b1;
          bank_index   <= bank;
          bank_job     <= job;
          bank_path    <= '0;
          bank_ok      <= job.reed_muller;
          slot_release <= 1'b1;
          slot         <= !slot;
          bank         <= !bank;
          state        <= C_IDLE;
        end

        default: state <= C_IDLE;
      endcase
    end
  end

endmodule
