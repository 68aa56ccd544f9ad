// ============================================================================
// decoder_core.sv : node-based list decoder, four paths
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

  function automatic logic [15:0] metric_add(input logic [15:0] metric, input logic [9:0] cost);
    logic [16:0] sum;
    sum = 17'(metric) + 17'(cost);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // polar transform of four bits, its own inverse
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

  // last group of a step at a stage, 2^(stage-3) - 1, formed without an adder
  function automatic logic [6:0] last_group(input logic [3:0] stage);
    logic [6:0] ones;
    for (int b = 0; b < 7; b++)
      ones[b] = (4'(b) + 4'd3 < stage);
    return ones;
  endfunction

  function automatic logic [9:0] masked_sum(input logic [3:0][7:0] mag, input logic [3:0] mask);
    logic [8:0] low;
    logic [8:0] high;
    low  = 9'(mask[0] ? mag[0] : 8'd0) + 9'(mask[1] ? mag[1] : 8'd0);
    high = 9'(mask[2] ? mag[2] : 8'd0) + 9'(mask[3] ? mag[3] : 8'd0);
    return 10'(low) + 10'(high);
  endfunction

  // info lanes take the bits of value, first lane most significant
  function automatic logic [3:0] spread_bits(input logic [3:0] info, input logic [2:0] value,
                                             input logic [1:0] count);
    logic [3:0] bits;
    logic [1:0] taken;
    bits  = '0;
    taken = '0;
    for (int r = 0; r < 4; r++)
      if (info[r]) begin
        bits[r] = value[2'(count - 2'd1 - taken)];
        taken   = taken + 2'd1;
      end
    return bits;
  endfunction

  // ==========================================================================
  // Node types
  // ==========================================================================

  typedef enum logic [1:0] {K_R1, K_REP, K_SPC, K_GEN} kind_e;

  typedef struct packed {
    logic [7:0]      node;
    kind_e           kind;
    logic [3:0]      info;
    logic [1:0]      info_count;
    logic [2:0]      enum_last;
    logic [3:0]      pc;
    logic [4:0][3:0] cell_lane;
  } node_t;

  // ==========================================================================
  // Job and sequencing state
  // ==========================================================================

  typedef enum logic [3:0] {
    C_IDLE, C_OP, C_SETTLE, C_DRAIN, C_FIRST, C_N1, C_N2, C_N3, C_N4, C_FINAL, C_PASS
  } state_e;

  state_e      state;
  logic        start_ready;
  logic        slot;
  logic        bank;
  job_t        job;
  logic [3:0]  n_log2;
  logic [3:0]  op_stage;
  logic        op_g;
  logic        op_zero;
  logic [6:0]  group;
  logic [6:0]  group_last;
  logic [1:0]  drain;
  logic [9:0]  info_count;
  logic        scan;
  logic [7:0]  left_node;
  logic [2:0]  enum_value;

  node_t       cur;
  node_t       nxt;
  logic        nxt_valid;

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

  // S_t holds the encoded left child of the current stage-t node, 4 bits a
  // word. S_3 and S_4 are registers, because the register steps read them.
  // Every g at stage s rotates S_3 .. S_{s-1} by one word a group and shifts
  // its own result into S_s, so a head read needs no address mux.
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

  // The encoded left child of a g step holds the last decoded node and the
  // stored left children of its ancestors. Nodes after the last decoded one
  // were skipped and are zero, so group w takes the node only when w lies
  // inside its index, and S_t only when the node is in the right half at
  // stage t and w lies inside the node's index above bit t - 3.
  logic [6:0] ram_outside;
  assign ram_outside = p1_group & ~left_node[6:0];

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
      end
    end

    for (int l = 0; l < LIST; l++) begin
      logic [1:0] source;
      source = src_ptr[l];
      fetch_low[l]  = bank_low[source];
      fetch_high[l] = bank_high[source];
      step_low[l]   = '0;
      step_high[l]  = '0;
      for (int p = 0; p < LIST; p++)
        if (path_sel[l][p])
          for (int r = 0; r < 4; r++) begin
            step_low[l][r]  = step_low[l][r] | (op_b5 ? b5[p][4*group[0] + r] : b4[p][r]);
            step_high[l][r] = step_high[l][r] | (op_b5 ? b5[p][8 + 4*group[0] + r] : b4[p][4 + r]);
          end

      // A register step at stage 4 takes a partial sum formed at the node
      // decision, so that no head read lies on its operand path.
      if (op_zero)
        comb_beta[l] = '0;
      else if (op_b5)
        comb_beta[l] = left_node[0] ? (group[0] ? beta_node[l] : beta_left[l])
                                    : (group[0] ? 4'd0 : beta_node[l]);
      else
        comb_beta[l] = beta_node[l];

      fetch_beta[l] = (ram_outside == '0) ? beta_node[l] : 4'd0;
      for (int t = 3; t < STAGE_MAX; t++)
        if (4'(t) < p1_stage && !p1_group[t - 3] && left_node[t - 3]
            && (ram_outside >> (t - 2)) == '0)
          fetch_beta[l] = fetch_beta[l] ^ s_head[ptr_s[l][t]][t];
      if (op_zero)
        fetch_beta[l] = '0;
    end
  end

  assign s_step  = src_g && (reg_op || p1_valid);
  assign s_stage = src_stage;
  assign s_beta  = reg_op ? comb_beta : fetch_beta;

  // ==========================================================================
  // Processing elements
  // ==========================================================================

  // Register-step operands are registered in q before the elements, as the
  // RAM-step operands are in p2, so that the operand select and the element
  // lie in different cycles. A register step is therefore followed by one
  // settle cycle before a step or node decision that reads its outputs.
  logic                      pe_g;
  logic                      q_valid;
  logic                      q_g;
  logic                      q_stage4;
  logic                      q_group;
  logic [LIST-1:0][3:0][8:0] q_low;
  logic [LIST-1:0][3:0][8:0] q_high;
  logic [LIST-1:0][3:0]      q_beta;
  logic                      settle_node;

  assign pe_g = q_valid ? q_g : p2_g;

  // The two operand sources are never valid together, so the operands are
  // an AND-OR of them.
  always_comb
    for (int l = 0; l < LIST; l++) begin
      pe_low[l]  = (q_valid ? q_low[l] : '0) | (p2_valid ? p2_low[l] : '0);
      pe_high[l] = (q_valid ? q_high[l] : '0) | (p2_valid ? p2_high[l] : '0);
    end
  assign pe_beta = q_valid ? q_beta : p2_beta;

  for (genvar l = 0; l < LIST; l++) begin : g_pe_path
    for (genvar r = 0; r < 4; r++) begin : g_pe
      decoder_pe u_pe (
        .g       (pe_g),
        .a       (pe_low[l][r]),
        .b       (pe_high[l][r]),
        .partial (pe_beta[l][r]),
        .y       (pe_out[l][r])
      );
    end
  end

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
  assign ch_rd_en    = issue_ram && op_top;
  assign ch_rd_addr  = {slot, group};

  // ==========================================================================
  // Node list
  // ==========================================================================

  // The first step of a block reads every channel word, and with it the
  // flags of every node. Nodes with a flag are listed in order, one list for
  // each half, and decoded in list order, so rate-0 nodes cost nothing.
  logic [3:0]  scan_low;
  logic [3:0]  scan_high;
  logic        scan_valid;
  logic [7:0]  count_low;
  logic [7:0]  count_high;
  logic        list_rd_en;
  logic        list_half;
  logic        read_half;
  logic [6:0]  list_ptr;
  logic        list_half_q;
  logic [10:0] list_low_data;
  logic [10:0] list_high_data;
  logic [10:0] list_data;
  // A block of N = 1,024 can list all 256 of its nodes, so the totals have
  // one bit more than the counts of each half.
  logic [8:0]  list_issued;
  logic [8:0]  list_total;
  logic        list_fresh;

  always_comb
    for (int r = 0; r < 4; r++) begin
      scan_low[r]  = p0_channel_low[9*r + 8];
      scan_high[r] = p0_channel_high[9*r + 8];
    end

  assign scan_valid = scan && p1_valid && p1_top;
  assign list_total = 9'(count_low) + 9'(count_high);

  // Each list is kept in two RAMs of 64 words, because a 128-word RAM is
  // mapped to a block RAM and the decoder has none to spare.
  logic [1:0][10:0] list_low_part;
  logic [1:0][10:0] list_high_part;
  logic             list_part_q;

  for (genvar part = 0; part < 2; part++) begin : g_list
    sram_sdp #(.DEPTH(64), .WIDTH(11)) u_low (
      .clk     (clk),
      .wr_en   (scan_valid && scan_low != '0 && count_low[6] == 1'(part)),
      .wr_addr (count_low[5:0]),
      .wr_data ({p1_group, scan_low}),
      .rd_en   (list_rd_en),
      .rd_addr (list_ptr[5:0]),
      .rd_data (list_low_part[part])
    );

    sram_sdp #(.DEPTH(64), .WIDTH(11)) u_high (
      .clk     (clk),
      .wr_en   (scan_valid && scan_high != '0 && count_high[6] == 1'(part)),
      .wr_addr (count_high[5:0]),
      .wr_data ({p1_group, scan_high}),
      .rd_en   (list_rd_en),
      .rd_addr (list_ptr[5:0]),
      .rd_data (list_high_part[part])
    );
  end

  assign list_low_data  = list_low_part[list_part_q];
  assign list_high_data = list_high_part[list_part_q];
  assign list_data      = list_half_q ? list_high_data : list_low_data;
  assign read_half = list_half || count_low == '0;

  // A list entry is read in the last cycle of the first step and then at
  // every node decision, one entry ahead of the node that is decoded.
  assign list_rd_en = ((state == C_DRAIN && drain == 2'd0 && scan) || state == C_FIRST
                       || state == C_N4) && list_issued != list_total;

  // type, parity-check lanes and parity cells of a listed node
  node_t list_node;

  function automatic logic [2:0] mod5(input logic [9:0] value);
    logic [3:0] rest;
    rest = '0;
    for (int b = 9; b >= 0; b--) begin
      rest = {rest[2:0], value[b]};
      if (rest >= 4'd5) rest = rest - 4'd5;
    end
    return rest[2:0];
  endfunction

  always_comb begin
    logic [3:0] flags;
    logic [7:0] index;
    logic [2:0] first_cell;
    flags = list_data[3:0];
    index = 8'(list_data[10:4]);
    if (list_half_q)
      index = index | (8'd1 << (n_log2 - 4'd3));
    list_node.node = index;
    list_node.pc   = '0;
    for (int r = 0; r < 4; r++)
      for (int k = 0; k < 3; k++)
        if (job.pc_valid[k] && job.pc_position[k] == {index, 2'(r)})
          list_node.pc[r] = 1'b1;
    list_node.info       = flags & ~list_node.pc;
    list_node.info_count = 2'($countones(list_node.info));
    list_node.enum_last  = 3'((4'd1 << list_node.info_count) - 4'd1);
    if (flags == 4'b1111 && list_node.pc == '0)
      list_node.kind = K_R1;
    else if (flags == 4'b1000 && list_node.pc == '0)
      list_node.kind = K_REP;
    else if (flags == 4'b1110 && list_node.pc == '0)
      list_node.kind = K_SPC;
    else
      list_node.kind = K_GEN;
    // a leaf at position p uses parity cell (p + 1) mod 5, held one-hot
    first_cell = mod5({index, 2'b01});
    list_node.cell_lane = '0;
    for (int r = 0; r < 4; r++) begin
      list_node.cell_lane[first_cell][r] = 1'b1;
      first_cell = (first_cell == 3'd4) ? 3'd0 : first_cell + 3'd1;
    end
  end

  // ==========================================================================
  // Node decision
  // ==========================================================================

  // C_N1 ranks the four magnitudes of each path, and stays for 2^k + 2
  // cycles at a general node to score its values. C_N2 forms the two
  // candidates of each path and their metrics, C_N3 compares the candidates
  // and C_N4 ranks them and gathers the state of the new paths.
  logic [LIST-1:0][3:0][7:0] node_mag;
  logic [LIST-1:0][3:0]      node_hard;

  always_comb
    for (int l = 0; l < LIST; l++)
      for (int r = 0; r < 4; r++) begin
        node_mag[l][r]  = b3[l][r][7:0];
        node_hard[l][r] = b3[l][r][8];
      end

  // two smallest magnitudes, the lower lane first on a tie
  logic [LIST-1:0][3:0]  small_first;
  logic [LIST-1:0][3:0]  small_second;
  logic [LIST-1:0][7:0]  small_first_mag;
  logic [LIST-1:0][7:0]  small_second_mag;
  logic [LIST-1:0][8:0]  small_pair_mag;
  logic [LIST-1:0][9:0]  zero_cost;
  logic [LIST-1:0][9:0]  one_cost;

  always_comb
    for (int l = 0; l < LIST; l++) begin
      logic [3:0][3:0] precedes;
      logic [3:0][1:0] rank;
      logic [3:0][3:0][8:0] pair;
      precedes = '0;
      pair     = '0;
      for (int r = 0; r < 4; r++)
        for (int q = r + 1; q < 4; q++) begin
          precedes[r][q] = node_mag[l][r] <= node_mag[l][q];
          precedes[q][r] = !precedes[r][q];
          pair[r][q]     = 9'(node_mag[l][r]) + 9'(node_mag[l][q]);
        end
      for (int r = 0; r < 4; r++) begin
        rank[r] = '0;
        for (int q = 0; q < 4; q++)
          if (q != r && precedes[q][r]) rank[r] = rank[r] + 2'd1;
        small_first[l][r]  = (rank[r] == 2'd0);
        small_second[l][r] = (rank[r] == 2'd1);
      end
      small_first_mag[l]  = '0;
      small_second_mag[l] = '0;
      small_pair_mag[l]   = '0;
      for (int r = 0; r < 4; r++) begin
        if (small_first[l][r])  small_first_mag[l]  = small_first_mag[l] | node_mag[l][r];
        if (small_second[l][r]) small_second_mag[l] = small_second_mag[l] | node_mag[l][r];
        for (int q = r + 1; q < 4; q++)
          if ((small_first[l][r] && small_second[l][q]) || (small_first[l][q] && small_second[l][r]))
            small_pair_mag[l] = small_pair_mag[l] | pair[r][q];
      end
      zero_cost[l] = masked_sum(node_mag[l], node_hard[l]);
      one_cost[l]  = masked_sum(node_mag[l], ~node_hard[l]);
    end

  // A general node scores its values in three registered steps: the
  // codeword, its cost, and the best and second best so far.
  logic [LIST-1:0][3:0] enum_word;
  logic [LIST-1:0][3:0] word_q;
  logic [LIST-1:0][3:0] cost_word_q;
  logic [LIST-1:0][9:0] cost_q;
  logic [3:0]           enum_step;
  logic                 word_valid;
  logic                 word_first;
  logic                 cost_valid;
  logic                 cost_first;

  always_comb
    for (int l = 0; l < LIST; l++) begin
      logic [3:0] bits;
      bits = spread_bits(cur.info, enum_value, cur.info_count);
      for (int r = 0; r < 4; r++)
        if (cur.pc[r]) begin
          bits[r] = 1'b0;
          for (int c = 0; c < 5; c++)
            bits[r] = bits[r] | (cur.cell_lane[c][r] && parity[l][c]);
        end
      enum_word[l] = node_encode(bits);
    end

  // C_N1 results
  logic [LIST-1:0][3:0] n1_hard;
  logic [LIST-1:0][3:0] n1_first;
  logic [LIST-1:0][3:0] n1_second;
  logic [LIST-1:0][9:0] n1_first_mag;
  logic [LIST-1:0][9:0] n1_second_mag;
  logic [LIST-1:0][9:0] n1_pair_mag;
  logic [LIST-1:0][9:0] n1_zero_cost;
  logic [LIST-1:0][9:0] n1_one_cost;
  logic [LIST-1:0][3:0] best_word;
  logic [LIST-1:0][9:0] best_cost;
  logic [LIST-1:0][3:0] next_word;
  logic [LIST-1:0][9:0] next_cost;
  logic [LIST-1:0]      next_seen;

  // candidates, 2l + c
  logic [2*LIST-1:0][3:0]  cand_word;
  logic [2*LIST-1:0][15:0] cand_metric;
  logic [2*LIST-1:0]       cand_active;

  // ==========================================================================
  // Candidate sort
  // ==========================================================================

  logic [LIST-1:0][2*LIST-1:0] chosen;
  logic [LIST-1:0][15:0]   new_metric;
  logic [LIST-1:0]         new_active;
  logic [LIST-1:0][1:0]    new_parent;

  // compares registered in C_N3, ranks and gather in C_N4, and a node
  // without information bits keeps every path in place
  decoder_sort u_sort (
    .clk         (clk),
    .rst_n       (rst_n),
    .compare     (state == C_N3),
    .cand_metric (cand_metric),
    .cand_active (cand_active),
    .keep        (cur.info == '0),
    .chosen      (chosen),
    .new_metric  (new_metric),
    .new_active  (new_active),
    .new_parent  (new_parent)
  );

  // State that depends on a candidate's own bits is formed in C_N3 and
  // registered, and C_N4 gathers it by candidate, so that no logic lies on
  // either side of the gather.
  logic [2*LIST-1:0][10:0] cand_crc;
  logic [2*LIST-1:0][4:0]  cand_parity;
  logic [2*LIST-1:0][3:0]  cand_bits;
  logic [2*LIST-1:0][3:0]  cand_beta_left;
  logic [2*LIST-1:0][10:0] cand_crc_q;
  logic [2*LIST-1:0][4:0]  cand_parity_q;
  logic [2*LIST-1:0][3:0]  cand_bits_q;
  logic [2*LIST-1:0][3:0]  cand_beta_left_q;
  logic [LIST-1:0][1:0]    g_ptr_q;
  logic [LIST-1:0][LIST-1:0] g_sel_q;

  always_comb
    for (int x = 0; x < 2*LIST; x++) begin
      logic [10:0] register;
      logic [4:0]  cells;
      logic [3:0]  bits;
      bits     = node_encode(cand_word[x]);
      register = crc[x >> 1];
      cells    = parity[x >> 1];
      for (int r = 0; r < 4; r++)
        if (cur.info[r])
          register = crc_step(register, bits[r], job.crc11);
      for (int c = 0; c < 5; c++)
        cells[c] = cells[c] ^ ^(cur.cell_lane[c] & cur.info & bits);
      cand_bits[x]      = bits;
      cand_crc[x]       = register;
      cand_parity[x]    = cells;
      cand_beta_left[x] = cand_word[x] ^ s_head[ptr_s[x >> 1][3]][3];
    end

  // ==========================================================================
  // Decision queue
  // ==========================================================================

  // A node writes one decision word for each of its information bits, one a
  // cycle after the node. The first word carries the parents and the others
  // keep every path in place. The next node decision is at least five
  // cycles later, so the queue is always empty by then.
  logic [3:0]                queue_lanes;
  logic                      queue_first;
  logic [LIST-1:0][3:0]      queue_bits;
  logic [LIST-1:0][1:0]      queue_parent;
  logic [3:0]                queue_lane;

  always_comb begin
    queue_lane = '0;
    for (int r = 3; r >= 0; r--)
      if (queue_lanes[r]) queue_lane = 4'd1 << r;
  end

  assign dec_wr_en   = (queue_lanes != '0);
  assign dec_wr_bank = bank;
  assign dec_wr_addr = info_count;

  always_comb
    for (int r = 0; r < LIST; r++)
      dec_wr_data[3*r +: 3] = {(queue_bits[r] & queue_lane) != '0,
                               queue_first ? queue_parent[r] : 2'(r)};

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

  // The step that leads into the next node is set up in registers during
  // the node decision: a g at the highest stage where the two node indices
  // differ, whose left child ends with the node just decoded.
  logic [3:0] next_stage;
  logic [6:0] next_group_last;
  logic       next_top;
  logic       node_last;

  always_comb
    for (int l = 0; l < LIST; l++) begin
      g_ptr[l] = 2'(l);
      for (int s = 4; s <= STAGE_MAX; s++)
        if (next_stage + 4'd1 == 4'(s)) g_ptr[l] = ptr_b[l][s];
      g_sel[l] = (next_stage < 4'd5) ? LIST'(1) << g_ptr[l] : '0;
    end

  // stage and kind of the step below the current one
  logic [3:0] down_stage;
  logic       down_g;
  assign down_stage = op_stage - 4'd1;
  assign down_g     = cur.node[3'(down_stage - 4'd3)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= C_IDLE;
      start_ready  <= 1'b0;
      slot         <= 1'b0;
      bank         <= 1'b0;
      job          <= '0;
      n_log2       <= 4'd5;
      op_stage     <= '0;
      op_g         <= 1'b0;
      op_zero      <= 1'b0;
      op_top       <= 1'b0;
      op_ram       <= 1'b0;
      op_b5        <= 1'b0;
      src_ptr      <= '0;
      path_sel     <= '0;
      group        <= '0;
      group_last   <= '0;
      drain        <= '0;
      info_count   <= '0;
      scan         <= 1'b0;
      left_node    <= '0;
      enum_value   <= '0;
      enum_step    <= '0;
      word_q       <= '0;
      cost_word_q  <= '0;
      cost_q       <= '0;
      word_valid   <= 1'b0;
      word_first   <= 1'b0;
      cost_valid   <= 1'b0;
      cost_first   <= 1'b0;
      cur          <= '0;
      nxt          <= '0;
      nxt_valid    <= 1'b0;
      count_low    <= '0;
      count_high   <= '0;
      list_half    <= 1'b0;
      list_ptr     <= '0;
      list_half_q  <= 1'b0;
      list_part_q  <= 1'b0;
      list_issued  <= '0;
      list_fresh   <= 1'b0;
      next_stage      <= 4'd3;
      next_group_last <= '0;
      next_top        <= 1'b0;
      node_last       <= 1'b0;
      metric       <= '0;
      active       <= '0;
      crc          <= '0;
      parity       <= '0;
      beta_node    <= '0;
      beta_left    <= '0;
      b3           <= '0;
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
      q_valid      <= 1'b0;
      q_g          <= 1'b0;
      q_stage4     <= 1'b0;
      q_group      <= 1'b0;
      q_low        <= '0;
      q_high       <= '0;
      q_beta       <= '0;
      settle_node  <= 1'b0;
      n1_hard      <= '0;
      n1_first     <= '0;
      n1_second    <= '0;
      n1_first_mag <= '0;
      n1_second_mag <= '0;
      n1_pair_mag  <= '0;
      n1_zero_cost <= '0;
      n1_one_cost  <= '0;
      best_word    <= '0;
      best_cost    <= '0;
      next_word    <= '0;
      next_cost    <= '0;
      next_seen    <= '0;
      cand_word    <= '0;
      cand_metric  <= '0;
      cand_active  <= '0;
      cand_crc_q       <= '0;
      cand_parity_q    <= '0;
      cand_bits_q      <= '0;
      cand_beta_left_q <= '0;
      g_ptr_q          <= '0;
      g_sel_q          <= '0;
      queue_lanes  <= '0;
      queue_first  <= 1'b0;
      queue_bits   <= '0;
      queue_parent <= '0;
      slot_release <= 1'b0;
      bank_set     <= 1'b0;
      bank_index   <= 1'b0;
      bank_job     <= '0;
      bank_path    <= '0;
      bank_ok      <= 1'b0;
    end else begin
      slot_release <= 1'b0;
      bank_set     <= 1'b0;

      // The start of a block is decided a cycle ahead, so that the handover
      // flags do not reach the enables of the whole path state.
      start_ready <= (state == C_IDLE) && !start_ready && slot_full[slot] && !bank_full[bank];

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
        if (q_valid && q_stage4)
          for (int r = 0; r < 4; r++) b4[l][4*q_group + r] <= pe_out[l][r];
        if (q_valid && !q_stage4)
          b3[l] <= pe_out[l];
      end

      // register-step operands
      q_valid  <= reg_op;
      q_g      <= op_g;
      q_stage4 <= (op_stage == 4'd4);
      q_group  <= group[0];
      q_low    <= step_low;
      q_high   <= step_high;
      q_beta   <= comb_beta;

      // node list
      if (scan_valid && scan_low != '0)  count_low  <= count_low + 8'd1;
      if (scan_valid && scan_high != '0) count_high <= count_high + 8'd1;
      list_fresh <= list_rd_en;
      if (list_rd_en) begin
        list_half_q <= read_half;
        list_part_q <= list_ptr[6];
        list_issued <= list_issued + 9'd1;
        if (!read_half && 8'(list_ptr) + 8'd1 == count_low) begin
          list_half <= 1'b1;
          list_ptr  <= '0;
        end else begin
          list_ptr <= list_ptr + 7'd1;
        end
      end
      if (list_fresh && state != C_FIRST) begin
        nxt       <= list_node;
        nxt_valid <= 1'b1;
      end

      // decision queue
      if (queue_lanes != '0) begin
        queue_lanes <= queue_lanes & ~queue_lane;
        queue_first <= 1'b0;
        info_count  <= info_count + 10'd1;
      end

      case (state)
        // --------------------------------------------------------------------
        C_IDLE: begin
          if (start_ready) begin
            job      <= slot_job[slot];
            path_sel <= '0;
            if (slot_job[slot].reed_muller || slot_job[slot].invalid) begin
              state <= C_PASS;
            end else begin
              n_log2     <= slot_job[slot].n_log2;
              op_stage   <= slot_job[slot].n_log2;
              op_g       <= 1'b0;
              op_zero    <= 1'b0;
              op_top     <= 1'b1;
              op_ram     <= 1'b1;
              reg_op     <= 1'b0;
              op_b5      <= 1'b0;
              group      <= '0;
              group_last <= last_group(slot_job[slot].n_log2);
              scan       <= 1'b1;
              count_low  <= '0;
              count_high <= '0;
              list_half  <= 1'b0;
              list_ptr   <= '0;
              list_issued <= '0;
              nxt_valid  <= 1'b0;
              info_count <= '0;
              metric     <= '0;
              active     <= 4'b0001;
              crc        <= '0;
              parity     <= '0;
              beta_node  <= '0;
              beta_left  <= '0;
              left_node  <= '0;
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
              reg_op      <= 1'b0;
              path_sel    <= '0;
              enum_value  <= '0;
              enum_step   <= '0;
              word_valid  <= 1'b0;
              cost_valid  <= 1'b0;
              settle_node <= 1'b1;
              state       <= C_SETTLE;
            end else begin
              reg_op      <= 1'b0;
              op_stage    <= down_stage;
              op_g        <= down_g;
              op_zero     <= down_g;
              op_top      <= 1'b0;
              op_ram      <= 1'b0;
              op_b5       <= 1'b0;
              for (int l = 0; l < LIST; l++) begin
                src_ptr[l]  <= 2'(l);
                path_sel[l] <= LIST'(1) << l;
              end
              group_last  <= '0;
              settle_node <= 1'b0;
              state       <= C_SETTLE;
            end
          end else begin
            group <= group + 7'd1;
          end
        end

        C_SETTLE: begin
          if (settle_node) begin
            state <= C_N1;
          end else begin
            reg_op <= 1'b1;
            state  <= C_OP;
          end
        end

        C_DRAIN: begin
          drain <= drain - 2'd1;
          if (drain == 2'd0) begin
            if (scan) begin
              state <= C_FIRST;
            end else begin
              op_stage <= down_stage;
              op_g     <= down_g;
              op_zero  <= down_g;
              op_top   <= 1'b0;
              op_ram   <= (op_stage >= 4'd6);
              reg_op   <= (op_stage < 4'd6);
              op_b5    <= (op_stage == 4'd5);
              for (int l = 0; l < LIST; l++) begin
                src_ptr[l]  <= 2'(l);
                path_sel[l] <= (op_stage < 4'd6) ? LIST'(1) << l : '0;
              end
              group_last <= last_group(down_stage);
              state <= C_OP;
            end
          end
        end

        // --------------------------------------------------------------------
        // The first node is in the right half when its top index bit is set,
        // and the right half is then reached by a g with a zero partial sum.
        C_FIRST: begin
          scan <= 1'b0;
          cur  <= list_node;
          if (list_total == '0) begin
            state <= C_FINAL;
          end else if (list_node.node[3'(n_log2 - 4'd3)]) begin
            op_stage   <= n_log2;
            op_g       <= 1'b1;
            op_zero    <= 1'b1;
            op_top     <= 1'b1;
            op_ram     <= 1'b1;
            reg_op     <= 1'b0;
            op_b5      <= 1'b0;
            path_sel   <= '0;
            group_last <= last_group(n_log2);
            state      <= C_OP;
          end else begin
            op_stage <= n_log2 - 4'd1;
            op_g     <= list_node.node[3'(n_log2 - 4'd4)];
            op_zero  <= list_node.node[3'(n_log2 - 4'd4)];
            op_top   <= 1'b0;
            op_ram   <= (n_log2 >= 4'd6);
            reg_op   <= (n_log2 < 4'd6);
            op_b5    <= (n_log2 == 4'd5);
            for (int l = 0; l < LIST; l++) begin
              src_ptr[l]  <= 2'(l);
              path_sel[l] <= (n_log2 < 4'd6) ? LIST'(1) << l : '0;
            end
            group_last <= last_group(n_log2 - 4'd1);
            state      <= C_OP;
          end
        end

        // --------------------------------------------------------------------
        C_N1: begin
          word_valid <= (enum_step <= 4'(cur.enum_last));
          word_first <= (enum_step == '0);
          cost_valid <= word_valid;
          cost_first <= word_first;
          for (int l = 0; l < LIST; l++) begin
            word_q[l]      <= enum_word[l];
            cost_word_q[l] <= word_q[l];
            cost_q[l]      <= masked_sum(node_mag[l], word_q[l] ^ node_hard[l]);
          end
          for (int l = 0; l < LIST; l++) begin
            n1_hard[l]       <= node_hard[l];
            n1_first[l]      <= small_first[l];
            n1_second[l]     <= small_second[l];
            n1_first_mag[l]  <= 10'(small_first_mag[l]);
            n1_second_mag[l] <= 10'(small_second_mag[l]);
            n1_pair_mag[l]   <= 10'(small_pair_mag[l]);
            n1_zero_cost[l]  <= zero_cost[l];
            n1_one_cost[l]   <= one_cost[l];
            // general node: best and second of the values so far
            if (cost_valid) begin
              if (cost_first || cost_q[l] < best_cost[l]) begin
                best_word[l] <= cost_word_q[l];
                best_cost[l] <= cost_q[l];
              end
              if (cost_first) begin
                next_seen[l] <= 1'b0;
              end else if (cost_q[l] < best_cost[l]) begin
                next_word[l] <= best_word[l];
                next_cost[l] <= best_cost[l];
                next_seen[l] <= 1'b1;
              end else if (!next_seen[l] || cost_q[l] < next_cost[l]) begin
                next_word[l] <= cost_word_q[l];
                next_cost[l] <= cost_q[l];
                next_seen[l] <= 1'b1;
              end
            end
          end
          enum_value <= enum_value + 3'd1;
          enum_step  <= enum_step + 4'd1;
          if (cur.kind != K_GEN || enum_step == 4'(cur.enum_last) + 4'd2)
            state <= C_N2;
        end

        C_N2: begin
          for (int l = 0; l < LIST; l++) begin
            logic [3:0] word0, word1;
            logic [9:0] cost0, cost1;
            logic       odd;
            odd = ^n1_hard[l];
            case (cur.kind)
              K_R1: begin
                word0 = n1_hard[l];
                cost0 = '0;
                word1 = n1_hard[l] ^ n1_first[l];
                cost1 = n1_first_mag[l];
              end
              K_SPC: begin
                word0 = odd ? n1_hard[l] ^ n1_first[l] : n1_hard[l];
                cost0 = odd ? n1_first_mag[l] : 10'd0;
                word1 = odd ? n1_hard[l] ^ n1_second[l] : n1_hard[l] ^ n1_first[l] ^ n1_second[l];
                cost1 = odd ? n1_second_mag[l] : n1_pair_mag[l];
              end
              K_REP: begin
                word0 = 4'b0000;
                cost0 = n1_zero_cost[l];
                word1 = 4'b1111;
                cost1 = n1_one_cost[l];
              end
              default: begin
                word0 = best_word[l];
                cost0 = best_cost[l];
                word1 = next_word[l];
                cost1 = next_cost[l];
              end
            endcase
            cand_word[2*l]       <= word0;
            cand_word[2*l + 1]   <= word1;
            cand_metric[2*l]     <= metric_add(metric[l], cost0);
            cand_metric[2*l + 1] <= metric_add(metric[l], cost1);
            cand_active[2*l]     <= active[l];
            cand_active[2*l + 1] <= active[l];
          end
          begin
            logic [7:0] differ;
            logic [3:0] top;
            differ = cur.node ^ nxt.node;
            top    = 4'd3;
            for (int b = 0; b < 8; b++)
              if (differ[b]) top = 4'(3 + b);
            next_stage      <= top;
            next_group_last <= last_group(top);
            next_top        <= (top == n_log2);
            node_last       <= !nxt_valid;
          end
          state <= C_N3;
        end

        C_N3: begin
          cand_crc_q       <= cand_crc;
          cand_parity_q    <= cand_parity;
          cand_bits_q      <= cand_bits;
          cand_beta_left_q <= cand_beta_left;
          g_ptr_q          <= g_ptr;
          g_sel_q          <= g_sel;
          state            <= C_N4;
        end

        C_N4: begin
          for (int r = 0; r < LIST; r++) begin
            logic [10:0]                crc_new;
            logic [4:0]                 parity_new;
            logic [3:0]                 word_new, bits_new, left_new;
            logic [STAGE_MAX:4][1:0]    ptr_b_from;
            logic [STAGE_MAX:3][1:0]    ptr_s_from;
            logic [1:0]                 g_from;
            logic [LIST-1:0]            sel_from;
            crc_new    = '0;
            parity_new = '0;
            word_new   = '0;
            bits_new   = '0;
            left_new   = '0;
            ptr_b_from = '0;
            ptr_s_from = '0;
            g_from     = '0;
            sel_from   = '0;
            for (int x = 0; x < 2*LIST; x++) begin
              if (chosen[r][x]) begin
                crc_new    = crc_new | cand_crc_q[x];
                parity_new = parity_new | cand_parity_q[x];
                word_new   = word_new | cand_word[x];
                bits_new   = bits_new | cand_bits_q[x];
                left_new   = left_new | cand_beta_left_q[x];
                ptr_b_from = ptr_b_from | ptr_b[x >> 1];
                ptr_s_from = ptr_s_from | ptr_s[x >> 1];
                g_from     = g_from | g_ptr_q[x >> 1];
                sel_from   = sel_from | g_sel_q[x >> 1];
              end
            end
            metric[r]       <= new_metric[r];
            active[r]       <= new_active[r];
            crc[r]          <= crc_new;
            parity[r]       <= parity_new;
            beta_node[r]    <= word_new;
            beta_left[r]    <= left_new;
            ptr_b[r]        <= ptr_b_from;
            ptr_s[r]        <= ptr_s_from;
            src_ptr[r]      <= g_from;
            path_sel[r]     <= sel_from;
            queue_bits[r]   <= bits_new;
            queue_parent[r] <= new_parent[r];
          end
          queue_lanes <= cur.info;
          queue_first <= 1'b1;
          left_node   <= cur.node;
          cur         <= nxt;
          nxt_valid   <= 1'b0;
          enum_value  <= '0;
          if (node_last) begin
            state <= C_FINAL;
          end else begin
            op_stage   <= next_stage;
            op_g       <= 1'b1;
            op_zero    <= 1'b0;
            op_top     <= next_top;
            op_ram     <= (next_stage >= 4'd5);
            reg_op     <= (next_stage < 4'd5);
            op_b5      <= (next_stage == 4'd4);
            group      <= '0;
            group_last <= next_group_last;
            state      <= C_OP;
          end
        end

        // --------------------------------------------------------------------
        // The bank is handed over once the last decision word is written.
        C_FINAL: begin
          if (queue_lanes == '0) begin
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
