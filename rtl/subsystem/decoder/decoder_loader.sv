// ============================================================================
// decoder_loader.sv : record intake, code construction and rate recovery
// ============================================================================

module decoder_loader
  import decoder_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [TIME_W-1:0]        now,
    input  logic                     flush,

    input  logic                     rec_valid,
    input  logic [35:0]              rec_data,
    input  logic                     rec_last,
    output logic                     rec_ready,

    output logic                     rel_rd_en,
    output logic [8:0]               rel_rd_addr,
    input  logic [19:0]              rel_rd_data,
    output logic                     rm_rd_en,
    output logic [4:0]               rm_rd_addr,
    input  logic [10:0]              rm_rd_data,

    output logic                     ch_rd_req,
    input  logic                     ch_rd_gnt,
    output logic [7:0]               ch_rd_addr,
    input  logic [35:0]              ch_rd_low,
    input  logic [35:0]              ch_rd_high,
    output logic                     ch_wr_low,
    output logic                     ch_wr_high,
    output logic [7:0]               ch_wr_addr,
    output logic [35:0]              ch_wr_data,

    input  logic [1:0]               slot_full,
    output logic                     job_valid,
    output logic                     job_slot,
    output job_t                     job
);

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum logic [3:0] {
    S_IDLE, S_INFO, S_PARAM, S_TRIANGLE, S_WAIT, S_INIT, S_WALK, S_STREAM,
    S_FLUSH, S_RM_STREAM, S_RM_ALIGN, S_RM_CORR, S_PUBLISH, S_DRAIN
  } state_e;

  state_e state;

  logic [4:0]        context_id;
  logic [14:0]       slot_number;
  logic [10:0]       payload_bits;
  logic [12:0]       coded_bits;
  logic [TIME_W-1:0] start_time;
  logic              seen_last;
  logic              slot;

  // code parameters
  logic              reed_muller;
  logic              two_segments;
  logic              segment;
  logic              filler;
  logic [12:0]       segment_coded;
  logic [9:0]        segment_payload;
  logic [10:0]       info_bits;
  logic              crc11;
  logic [1:0]        pc_bits;
  logic              pc_wm;
  logic [12:0]       wm_limit;
  logic [3:0]        n_log2;
  logic [1:0]        mode;
  logic [10:0]       punct_limit;
  logic [7:0]        side;
  logic [13:0]       triangle;
  logic [2:0]        param_step;

  localparam logic [1:0] MODE_REPEAT   = 2'd0;
  localparam logic [1:0] MODE_PUNCTURE = 2'd1;
  localparam logic [1:0] MODE_SHORTEN  = 2'd2;

  logic [10:0] size;
  assign size = 11'd1 << n_log2;

  // ==========================================================================
  // Soft-bit intake
  // ==========================================================================

  logic [35:0] word;
  logic        word_ok;
  logic [1:0]  lane;
  logic        take;
  logic [7:0]  soft_byte;
  logic signed [8:0] soft_value;

  assign soft_value = (soft_byte == 8'h80) ? -9'sd127 : {soft_byte[7], soft_byte};

  logic consuming;
  assign consuming = (state == S_STREAM) || (state == S_RM_STREAM);

  // No word is taken in the first cycle out of reset, because out_of_reset
  // is still low there.
  logic out_of_reset;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) out_of_reset <= 1'b0;
    else        out_of_reset <= 1'b1;

  always_comb begin
    rec_ready = 1'b0;
    case (state)
      S_IDLE, S_INFO, S_DRAIN: rec_ready = out_of_reset;
      default:                 rec_ready = consuming && !seen_last && (!word_ok || (take && lane == 2'd3));
    endcase
    if (flush)
      rec_ready = 1'b0;
  end

  // A flush voids the record in progress unless its last word is in. The
  // correlator cannot be stopped, but it only starts after the last word.
  logic abort;
  assign abort = flush && !seen_last && (state != S_IDLE) && (state != S_RM_CORR);

  // ==========================================================================
  // Triangle walk of the coded-bit interleaver
  // ==========================================================================

  // Column c of the triangle holds k = c, c + T, c + 2 T - 1, ... while k < E_r
  // and the row is inside the triangle. The walk keeps the step to the next
  // k, the rows and the k range left in the column, and the start values of
  // the next column, so that every register steps with one adder.
  logic [12:0] soft_count;
  logic [12:0] stream_left;
  logic [7:0]  step;
  logic [9:0]  step_aligned;
  logic [9:0]  side_aligned;
  logic [9:0]  align_unit;
  logic [7:0]  rows_left;
  logic [12:0] k_left;
  logic [7:0]  column_rows;
  logic [12:0] column_k_left;
  logic [9:0]  column_rate;
  logic        column_end;

  assign column_end = (rows_left == '0) || (13'(step) > k_left);

  // Positions are handled shifted up by align = 10 - n, so that the
  // sub-block index always sits in bits 9:5. These registers follow the
  // code parameters, which settle at least five cycles before the walk.
  logic [2:0] align;
  logic [9:0] outside_mask;
  logic [9:0] mother_limit;
  logic [9:0] rate_start;
  logic [9:0] half_mask;
  logic [9:0] word_mask;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      align        <= '0;
      outside_mask <= '0;
      mother_limit <= '0;
      rate_start   <= '0;
      half_mask    <= '0;
      word_mask    <= '0;
    end else begin
      align        <= 3'(4'd10 - n_log2);
      outside_mask <= ~10'(size - 11'd1);
      mother_limit <= 10'((mode == MODE_PUNCTURE) ? 13'(size) - segment_coded : segment_coded)
                      << (4'd10 - n_log2);
      rate_start   <= (mode == MODE_PUNCTURE) ? 10'(13'(size) - segment_coded) << (4'd10 - n_log2)
                                              : '0;
      half_mask    <= 10'(size >> 1);
      word_mask    <= 10'((size >> 1) - 11'd1);
    end

  // rate_aligned is the rate-matched index k of the next soft bit, shifted
  // up by align. It steps with k, and the shift drops the bits above
  // n, which takes k modulo N for repetition.
  logic [9:0] rate_aligned;
  logic [9:0] rate_position;

  assign rate_position = {subblock_pattern(rate_aligned[9:5]), rate_aligned[4:0]} >> align;

  // ==========================================================================
  // Read-modify-write of the channel buffer
  // ==========================================================================

  localparam logic [1:0] OP_FLAG = 2'd0;
  localparam logic [1:0] OP_SET  = 2'd1;
  localparam logic [1:0] OP_ADD  = 2'd2;

  logic              op_valid;
  logic [9:0]        op_position;
  logic [1:0]        op_kind;
  logic signed [8:0] op_value;
  logic              op_accept;

  // Read in stage A, capture in stage B, modify and write in stage C. A read
  // misses the writes of its own and the next cycle, so stage C forwards the
  // two writes before it, the later one first.
  logic              pend_valid;
  logic              pend_half;
  logic [7:0]        pend_addr;
  logic [1:0]        pend_lane;
  logic [1:0]        pend_kind;
  logic signed [8:0] pend_value;

  logic              mod_valid;
  logic              mod_half;
  logic [7:0]        mod_addr;
  logic [1:0]        mod_lane;
  logic [1:0]        mod_kind;
  logic signed [8:0] mod_value;
  logic [35:0]       mod_word;

  logic              last_valid;
  logic              last_half;
  logic [7:0]        last_addr;
  logic [35:0]       last_data;
  logic              prior_valid;
  logic              prior_half;
  logic [7:0]        prior_addr;
  logic [35:0]       prior_data;

  logic              rmw_busy;
  assign rmw_busy = pend_valid || mod_valid;

  logic              op_half;
  logic [7:0]        op_addr;

  assign op_half   = |(op_position & half_mask);
  assign op_addr   = {slot, 7'((op_position & word_mask) >> 2)};
  assign ch_rd_req = op_valid;
  assign op_accept = op_valid && ch_rd_gnt;
  assign ch_rd_addr = op_addr;

  logic [35:0]       old_word;
  logic [35:0]       new_word;

  // The forwarding matches are found a stage early, against the words that
  // will be in the last and prior registers when the op reaches stage C.
  logic hit_last;
  logic hit_prior;

  always_comb begin
    if (hit_last)
      old_word = last_data;
    else if (hit_prior)
      old_word = prior_data;
    else
      old_word = mod_word;

    // Every lane is summed and saturated, and the lane of the op is picked
    // last, so that no lane select lies ahead of the adder.
    new_word = old_word;
    for (int j = 0; j < 4; j++) begin
      logic signed [8:0] old_value;
      logic signed [9:0] sum_value;
      logic signed [8:0] lane_value;
      old_value    = {old_word[9*j + 7], old_word[9*j +: 8]};
      sum_value    = 10'(old_value) + 10'(mod_value);
      // the sum lies in -254 .. 254, so its top bits tell the range without
      // a compare
      if (!sum_value[9] && sum_value[8:7] != 2'b00)
        lane_value = 9'sd127;
      else if (sum_value[9] && (sum_value[8:7] != 2'b11 || sum_value[6:0] == 7'd0))
        lane_value = -9'sd127;
      else
        lane_value = sum_value[8:0];
      if (mod_lane == 2'(j)) begin
        case (mod_kind)
          OP_FLAG: new_word[9*j + 8]  = 1'b1;
          OP_SET:  new_word[9*j +: 8] = mod_value[7:0];
          default: new_word[9*j +: 8] = lane_value[7:0];
        endcase
      end
    end
  end

  // ==========================================================================
  // Construction walk
  // ==========================================================================

  // The table is read two entries a word, the higher entry first. The word
  // is registered as it leaves the block RAM, judged in the next cycle and
  // queued with its judgement. One entry is taken a cycle, so a word with
  // two free entries holds the walk for one cycle. A read is issued only
  // when the queue has room for it and for every read still in flight.
  localparam int QUEUE = 4;

  logic [9:0]  table_addr;
  logic        table_read;
  logic        raw_valid;
  logic [1:0][9:0] raw_pair;
  logic [QUEUE-1:0][1:0][9:0] queue_pair;
  logic [QUEUE-1:0][1:0]      queue_free;
  logic [QUEUE-1:0][1:0][3:0] queue_weight;
  logic [1:0]  queue_head;
  logic [2:0]  queue_count;
  logic [1:0]  head_pending;
  logic        head_valid;
  logic        cand_done;
  logic        cand_pop;
  logic [10:0] chosen;
  logic [10:0] chosen_target;
  logic        walk_open;
  logic [9:0]  cand;
  logic [1:0]  cand_pick;
  logic        cand_both;
  logic        cand_take;
  logic [2:0][9:0] recent;
  logic [9:0]  wm_position;
  logic [3:0]  wm_weight;
  logic [3:0]  cand_weight;
  logic        walk_fail;

  assign chosen_target = info_bits + 11'(pc_bits);

  // The mother-code test runs on aligned positions, against a limit that is
  // aligned the same way.
  function automatic logic entry_free(input logic [9:0] entry, input logic [2:0] shift,
                                      input logic [9:0] outside, input logic [9:0] limit,
                                      input logic [1:0] rate_mode, input logic [10:0] lowest);
    logic [9:0] aligned;
    logic [9:0] mother;
    logic       above;
    logic       free;
    aligned = entry << shift;
    mother  = {subblock_inverse(aligned[9:5]), aligned[4:0]};
    above   = (mother >= limit);
    free    = (entry & outside) == '0;
    if (rate_mode == MODE_PUNCTURE)
      free = free && above && (11'(entry) >= lowest);
    else if (rate_mode == MODE_SHORTEN)
      free = free && !above;
    return free;
  endfunction

  logic [1:0]      raw_free;
  logic [1:0][3:0] raw_weight;

  always_comb
    for (int e = 0; e < 2; e++) begin
      raw_free[e]   = entry_free(raw_pair[e], align, outside_mask, mother_limit, mode, punct_limit);
      raw_weight[e] = 4'($countones(raw_pair[e]));
    end

  always_comb begin
    logic [1:0][9:0] pair;
    logic [1:0]      free;
    logic [1:0][3:0] weight;
    pair   = queue_pair[queue_head];
    free   = queue_free[queue_head];
    weight = queue_weight[queue_head];
    head_valid   = (queue_count != '0);
    cand_pick[1] = head_pending[1] && free[1];
    cand_pick[0] = head_pending[0] && free[0] && !cand_pick[1];
    cand_both    = cand_pick[1] && head_pending[0] && free[0];
    cand         = cand_pick[1] ? pair[1] : pair[0];
    cand_weight  = cand_pick[1] ? weight[1] : weight[0];
  end

  // walk_open is chosen < chosen_target, kept as a register
  assign cand_take = (state == S_WALK) && head_valid && (cand_pick != '0) && walk_open;
  assign cand_done = !cand_take || (op_accept && !cand_both);
  assign cand_pop  = (state == S_WALK) && head_valid && cand_done;

  // ==========================================================================
  // Reed-Muller accumulation and correlation
  // ==========================================================================

  logic signed [11:0] rm_acc [32];
  logic [10:0]        rm_basis [32];
  logic [5:0]         rm_rows;
  logic [4:0]         rm_phase;
  logic               rm_start;
  logic               rm_done;
  logic [10:0]        rm_message;
  logic [31:0][11:0]  rm_sums;
  logic [31:0][10:0]  rm_rows_flat;

  logic signed [12:0] rm_total;
  logic signed [11:0] rm_next;

  assign rm_total = 13'(rm_acc[0]) + 13'(soft_value);
  assign rm_next  = (rm_total > 13'sd2047) ? 12'sd2047
                  : (rm_total < -13'sd2047) ? -12'sd2047 : rm_total[11:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      rm_sums[i]      = rm_acc[i];
      rm_rows_flat[i] = rm_basis[i];
    end
  end

  decoder_rm u_rm (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (rm_start),
    .payload_bits (4'(payload_bits)),
    .sums         (rm_sums),
    .basis        (rm_rows_flat),
    .done         (rm_done),
    .message      (rm_message)
  );

  assign rm_rd_en   = (state == S_RM_STREAM || state == S_RM_ALIGN) && !rm_rows[5];
  assign rm_rd_addr = rm_rows[4:0];

  logic rm_shift;
  logic rm_rotate;
  assign rm_shift  = (state == S_RM_STREAM) && take;
  assign rm_rotate = (state == S_RM_ALIGN) && rm_phase != 5'd0;

  // accumulator ring, cleared while waiting for a slot
  always_ff @(posedge clk) begin
    if (state == S_WAIT) begin
      for (int i = 0; i < 32; i++)
        rm_acc[i] <= '0;
    end else if (rm_shift || rm_rotate) begin
      for (int i = 0; i < 31; i++)
        rm_acc[i] <= rm_acc[i + 1];
      rm_acc[31] <= rm_shift ? rm_next : rm_acc[0];
    end
    if ((state == S_RM_STREAM || state == S_RM_ALIGN) && rm_rows != 6'd0 && rm_rows <= 6'd32)
      rm_basis[5'(rm_rows - 6'd1)] <= rm_rd_data;
  end

  // ==========================================================================
  // Table reads and channel writes
  // ==========================================================================

  logic [6:0] init_word;

  assign rel_rd_en   = (state == S_WALK) && !table_addr[9] && walk_open
                       && 3'(queue_count) + 3'(table_read) + 3'(raw_valid) < 3'(QUEUE);
  assign rel_rd_addr = table_addr[8:0];

  always_comb begin
    ch_wr_low  = 1'b0;
    ch_wr_high = 1'b0;
    ch_wr_addr = {slot, init_word};
    ch_wr_data = {4{1'b0, (mode == MODE_SHORTEN) ? 8'sd127 : 8'sd0}};
    if (state == S_INIT) begin
      ch_wr_low  = 1'b1;
      ch_wr_high = 1'b1;
    end else if (mod_valid) begin
      ch_wr_low  = !mod_half;
      ch_wr_high = mod_half;
      ch_wr_addr = mod_addr;
      ch_wr_data = new_word;
    end
  end

  always_comb begin
    op_valid    = 1'b0;
    op_position = rate_position;
    op_kind     = (mode == MODE_REPEAT) ? OP_ADD : OP_SET;
    op_value    = soft_value;
    if (state == S_WALK) begin
      op_valid    = cand_take;
      op_position = cand;
      op_kind     = OP_FLAG;
    end else if (state == S_STREAM) begin
      op_valid    = word_ok;
    end
  end

  assign take = (state == S_STREAM) ? op_accept : ((state == S_RM_STREAM) && word_ok);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [4:0]  log_e;
  logic [4:0]  log_k;
  logic [4:0]  log_e_r;
  logic [4:0]  log_k_r;
  logic        short_e;
  logic [4:0]  n1;
  logic [4:0]  n_pick;
  logic [12:0] e_minus;
  logic [10:0] k_minus;
  logic [19:0] e_16;
  logic [19:0] e_9;
  logic [19:0] e_7;
  logic [19:0] k_16;

  assign e_minus = segment_coded - 13'd1;
  assign k_minus = info_bits - 11'd1;
  assign e_16    = {3'b0, segment_coded, 4'b0};
  assign e_9     = {4'b0, segment_coded, 3'b0} + 20'(segment_coded);
  assign e_7     = {4'b0, segment_coded, 3'b0} - 20'(segment_coded);
  assign k_16    = {5'b0, info_bits, 4'b0};

  always_comb begin
    log_e = 5'd0;
    for (int b = 0; b < 13; b++)
      if (e_minus[b]) log_e = 5'(b + 1);
    log_k = 5'd0;
    for (int b = 0; b < 11; b++)
      if (k_minus[b]) log_k = 5'(b + 1);
    if (short_e)
      n1 = log_e_r - 5'd1;
    else
      n1 = log_e_r;
    n_pick = (n1 < log_k_r + 5'd3) ? n1 : log_k_r + 5'd3;
    if (n_pick > 5'd10) n_pick = 5'd10;
    if (n_pick < 5'd5)  n_pick = 5'd5;
  end

  logic more_blocks;
  logic publish;
  assign more_blocks = two_segments && !segment && !walk_fail && !reed_muller;
  assign publish     = (state == S_PUBLISH) && (more_blocks || seen_last);

  logic [15:0] three_size;
  logic [15:0] nine_size;
  assign three_size = 16'(size) + 16'({size, 1'b0});
  assign nine_size  = 16'(size) + 16'({size, 3'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      slot           <= 1'b0;
      word_ok        <= 1'b0;
      lane           <= 2'd0;
      seen_last      <= 1'b0;
      pend_valid     <= 1'b0;
      mod_valid      <= 1'b0;
      hit_last       <= 1'b0;
      hit_prior      <= 1'b0;
      last_valid     <= 1'b0;
      prior_valid    <= 1'b0;
      job_valid      <= 1'b0;
      table_read     <= 1'b0;
      raw_valid      <= 1'b0;
      raw_pair       <= '0;
      queue_pair     <= '0;
      queue_free     <= '0;
      queue_weight   <= '0;
      queue_head     <= '0;
      queue_count    <= '0;
      head_pending   <= '0;
      rm_start       <= 1'b0;
      context_id     <= '0;
      slot_number    <= '0;
      payload_bits   <= '0;
      coded_bits     <= '0;
      start_time     <= '0;
      reed_muller    <= 1'b0;
      two_segments   <= 1'b0;
      segment        <= 1'b0;
      filler         <= 1'b0;
      segment_coded  <= '0;
      segment_payload <= '0;
      info_bits      <= '0;
      crc11          <= 1'b0;
      pc_bits        <= '0;
      pc_wm          <= 1'b0;
      wm_limit       <= '0;
      n_log2         <= 4'd5;
      mode           <= MODE_REPEAT;
      punct_limit    <= '0;
      side           <= '0;
      triangle       <= '0;
      param_step     <= '0;
      log_e_r        <= '0;
      log_k_r        <= '0;
      short_e        <= 1'b0;
      rate_aligned   <= '0;
      soft_count     <= '0;
      stream_left    <= '0;
      step           <= '0;
      step_aligned   <= '0;
      side_aligned   <= '0;
      align_unit     <= '0;
      rows_left      <= '0;
      k_left         <= '0;
      column_rows    <= '0;
      column_k_left  <= '0;
      column_rate    <= '0;
      table_addr     <= '0;
      chosen         <= '0;
      walk_open      <= 1'b0;
      recent         <= '0;
      wm_position    <= '0;
      wm_weight      <= '0;
      walk_fail      <= 1'b0;
      init_word      <= '0;
      rm_rows        <= '0;
      rm_phase       <= '0;
      job            <= '0;
      job_slot       <= 1'b0;
      word           <= '0;
      soft_byte      <= '0;
      pend_half      <= 1'b0;
      pend_addr      <= '0;
      pend_lane      <= '0;
      pend_kind      <= '0;
      pend_value     <= '0;
      last_half      <= 1'b0;
      last_addr      <= '0;
      last_data      <= '0;
      prior_half     <= 1'b0;
      prior_addr     <= '0;
      prior_data     <= '0;
      mod_half       <= 1'b0;
      mod_addr       <= '0;
      mod_lane       <= '0;
      mod_kind       <= '0;
      mod_value      <= '0;
      mod_word       <= '0;
    end else begin
      job_valid <= 1'b0;
      rm_start  <= 1'b0;

      // word buffer
      // soft_byte is the byte of the lane about to be taken, kept in a
      // register so that the lane select lies outside the adders behind it
      if (take) begin
        lane      <= lane + 2'd1;
        soft_byte <= word[8*2'(lane + 2'd1) +: 8];
        if (lane == 2'd3)
          word_ok <= 1'b0;
      end
      if (rec_valid && rec_ready && consuming) begin
        word      <= rec_data;
        word_ok   <= 1'b1;
        lane      <= 2'd0;
        soft_byte <= rec_data[7:0];
        seen_last <= rec_last;
      end

      // read-modify-write pipeline
      pend_valid <= op_accept;
      if (op_accept) begin
        pend_half  <= op_half;
        pend_addr  <= op_addr;
        pend_lane  <= 2'(op_position);
        pend_kind  <= op_kind;
        pend_value <= op_value;
      end
      mod_valid <= pend_valid;
      hit_last  <= mod_valid && state != S_INIT && mod_half == pend_half && mod_addr == pend_addr;
      hit_prior <= last_valid && state != S_INIT && last_half == pend_half && last_addr == pend_addr;
      if (pend_valid) begin
        mod_half  <= pend_half;
        mod_addr  <= pend_addr;
        mod_lane  <= pend_lane;
        mod_kind  <= pend_kind;
        mod_value <= pend_value;
        mod_word  <= pend_half ? ch_rd_high : ch_rd_low;
      end
      last_valid  <= mod_valid;
      last_half   <= mod_half;
      last_addr   <= mod_addr;
      last_data   <= new_word;
      prior_valid <= last_valid;
      prior_half  <= last_half;
      prior_addr  <= last_addr;
      prior_data  <= last_data;
      if (state == S_INIT) begin
        last_valid  <= 1'b0;
        prior_valid <= 1'b0;
      end

      case (state)
        // --------------------------------------------------------------------
        // Words are dropped one at a time until one carries the record mark,
        // which no later word of a record can hold.
        S_IDLE: begin
          word_ok <= 1'b0;
          if (rec_valid && rec_ready) begin
            context_id   <= rec_data[4:0];
            slot_number  <= rec_data[19:5];
            payload_bits <= rec_data[30:20];
            start_time   <= now;
            seen_last    <= rec_last;
            if (rec_data[35:31] == 5'b10110 && !rec_last)
              state <= S_INFO;
          end
        end

        S_INFO: begin
          if (rec_valid && rec_ready) begin
            coded_bits <= rec_data[12:0];
            seen_last  <= rec_last;
            param_step <= '0;
            state      <= S_PARAM;
          end
        end

        // --------------------------------------------------------------------
        S_PARAM: begin
          param_step <= param_step + 3'd1;
          case (param_step)
            3'd0: begin
              reed_muller  <= (payload_bits <= 11'd11);
              two_segments <= (payload_bits >= 11'd1013)
                              || (payload_bits >= 11'd360 && coded_bits >= 13'd1088);
              segment      <= 1'b0;
              crc11        <= (payload_bits >= 11'd20);
              pc_bits      <= (payload_bits <= 11'd19) ? 2'd3 : 2'd0;
            end
            3'd1: begin
              filler          <= two_segments & payload_bits[0];
              segment_coded   <= two_segments ? (coded_bits >> 1) : coded_bits;
              segment_payload <= 10'((payload_bits + 11'(two_segments & payload_bits[0])) >> two_segments);
            end
            // E_r - K + 3 > 192 is tested as E_r > A_r + L + 189
            3'd2: begin
              info_bits <= 11'(segment_payload) + (crc11 ? 11'd11 : 11'd6);
              wm_limit  <= 13'(segment_payload) + (crc11 ? 13'd200 : 13'd195);
            end
            3'd3: begin
              pc_wm   <= (pc_bits != 2'd0) && (segment_coded > wm_limit);
              log_e_r <= log_e;
              log_k_r <= log_k;
            end
            3'd4: begin
              short_e <= (e_16 <= (20'd9 << log_e_r)) && (k_16 < e_9);
            end
            3'd5: begin
              n_log2 <= 4'(n_pick);
            end
            3'd6: begin
              if (segment_coded >= 13'(size))
                mode <= MODE_REPEAT;
              else if (k_16 <= e_7)
                mode <= MODE_PUNCTURE;
              else
                mode <= MODE_SHORTEN;
              if ({segment_coded, 2'b0} >= 15'(three_size))
                punct_limit <= 11'((three_size - 16'({segment_coded, 1'b0}) + 16'd3) >> 2);
              else
                punct_limit <= 11'((nine_size - 16'({segment_coded, 2'b0}) + 16'd15) >> 4);
              side     <= '0;
              triangle <= '0;
              state    <= reed_muller ? S_WAIT : S_TRIANGLE;
            end
            default: ;
          endcase
        end

        S_TRIANGLE: begin
          if (triangle >= 14'(segment_coded)) begin
            state <= S_WAIT;
          end else begin
            side     <= side + 8'd1;
            triangle <= triangle + 14'(side) + 14'd1;
          end
        end

        // --------------------------------------------------------------------
        S_WAIT: begin
          init_word <= '0;
          if (!slot_full[slot]) begin
            if (reed_muller) begin
              rm_rows    <= '0;
              rm_phase   <= '0;
              soft_count <= '0;
              state      <= S_RM_STREAM;
            end else begin
              state <= S_INIT;
            end
          end
        end

        S_INIT: begin
          init_word <= init_word + 7'd1;
          if (init_word == 7'((size >> 3) - 11'd1)) begin
            table_addr  <= 10'd511;
            chosen      <= '0;
            walk_open   <= (chosen_target != '0);
            table_read  <= 1'b0;
            raw_valid   <= 1'b0;
            queue_head  <= '0;
            queue_count <= '0;
            head_pending <= 2'b11;
            wm_weight   <= 4'd15;
            walk_fail   <= 1'b0;
            state       <= S_WALK;
          end
        end

        S_WALK: begin
          table_read <= rel_rd_en;
          if (rel_rd_en)
            table_addr <= table_addr - 10'd1;
          raw_valid <= table_read;
          if (table_read)
            raw_pair <= rel_rd_data;
          if (raw_valid) begin
            queue_pair[queue_head + 2'(queue_count)]   <= raw_pair;
            queue_free[queue_head + 2'(queue_count)]   <= raw_free;
            queue_weight[queue_head + 2'(queue_count)] <= raw_weight;
          end
          queue_count <= queue_count + 3'(raw_valid) - 3'(cand_pop);
          if (cand_pop) begin
            queue_head   <= queue_head + 2'd1;
            head_pending <= 2'b11;
          end else if (cand_take && op_accept) begin
            head_pending[1] <= 1'b0;
          end
          if (cand_take && op_accept) begin
            chosen    <= chosen + 11'd1;
            walk_open <= (chosen + 11'd1 < chosen_target);
            recent <= {recent[1:0], cand};
            if (chosen < info_bits && cand_weight < wm_weight) begin
              wm_weight   <= cand_weight;
              wm_position <= cand;
            end
          end
          if (!walk_open && !rmw_busy) begin
            rate_aligned  <= rate_start;
            stream_left   <= segment_coded - 13'd1;
            step          <= side;
            step_aligned  <= 10'(side) << align;
            side_aligned  <= 10'(side) << align;
            align_unit    <= 10'd1 << align;
            rows_left     <= side - 8'd1;
            k_left        <= segment_coded - 13'd1;
            column_rows   <= side - 8'd2;
            column_k_left <= segment_coded - 13'd2;
            column_rate   <= (10'd1 << align) + rate_start;
            state         <= S_STREAM;
          end else if (table_addr[9] && !table_read && !raw_valid && queue_count == '0 && !rmw_busy) begin
            walk_fail <= 1'b1;
            state     <= S_PUBLISH;
          end
        end

        S_STREAM: begin
          if (op_accept) begin
            stream_left <= stream_left - 13'd1;
            if (column_end) begin
              step          <= side;
              step_aligned  <= side_aligned;
              rows_left     <= column_rows;
              k_left        <= column_k_left;
              rate_aligned  <= column_rate;
              column_rows   <= column_rows - 8'd1;
              column_k_left <= column_k_left - 13'd1;
              column_rate   <= column_rate + align_unit;
            end else begin
              step         <= step - 8'd1;
              step_aligned <= step_aligned - align_unit;
              rows_left    <= rows_left - 8'd1;
              k_left       <= k_left - 13'(step);
              rate_aligned <= rate_aligned + step_aligned;
            end
            if (stream_left == '0)
              state <= S_FLUSH;
          end
        end

        S_FLUSH: begin
          if (!rmw_busy)
            state <= S_PUBLISH;
        end

        // --------------------------------------------------------------------
        S_RM_STREAM: begin
          if (rm_rows != 6'd33) rm_rows <= rm_rows + 6'd1;
          if (take) begin
            soft_count <= soft_count + 13'd1;
            rm_phase   <= rm_phase + 5'd1;
            if (soft_count + 13'd1 == coded_bits)
              state <= S_RM_ALIGN;
          end
        end

        S_RM_ALIGN: begin
          if (rm_rows != 6'd33) rm_rows <= rm_rows + 6'd1;
          if (rm_phase != 5'd0) begin
            rm_phase <= rm_phase + 5'd1;
          end else if (rm_rows == 6'd33) begin
            rm_start <= 1'b1;
            state    <= S_RM_CORR;
          end
        end

        S_RM_CORR: begin
          if (rm_done)
            state <= S_PUBLISH;
        end

        // --------------------------------------------------------------------
        // The last block is held back until the last word is taken, so that
        // a flush before it leaves no result.
        S_PUBLISH: begin
          if (publish) begin
            job_valid                <= 1'b1;
            job_slot                 <= slot;
            job.context_id           <= context_id;
            job.slot                 <= slot_number;
            job.payload_bits         <= payload_bits;
            job.start_time           <= start_time;
            job.reed_muller          <= reed_muller;
            job.invalid              <= walk_fail && !reed_muller;
            job.two_segments         <= two_segments;
            job.segment              <= segment;
            job.filler               <= filler;
            job.segment_payload      <= segment_payload;
            job.info_bits            <= 10'(info_bits);
            job.n_log2               <= n_log2;
            job.crc11                <= crc11;
            job.rm_payload           <= rm_message;
            job.pc_valid             <= '0;
            job.pc_position          <= '0;
            if (pc_bits != 2'd0) begin
              job.pc_valid    <= 3'b111;
              job.pc_position <= pc_wm ? {wm_position, recent[1:0]} : recent;
            end
            slot <= !slot;
          end

          if (more_blocks) begin
            segment <= 1'b1;
            state   <= S_WAIT;
          end else begin
            state <= seen_last ? S_IDLE : S_DRAIN;
          end
        end

        S_DRAIN: begin
          if (rec_valid && rec_ready && rec_last) begin
            seen_last <= 1'b1;
            state     <= S_PUBLISH;
          end
        end

        default: state <= S_IDLE;
      endcase

      if (abort)
        state <= S_IDLE;
    end
  end

endmodule
