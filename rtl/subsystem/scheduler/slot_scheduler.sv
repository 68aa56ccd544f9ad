// ============================================================================
// slot_scheduler.sv : admission, PRB map, work issue and loss cut
// ============================================================================

module slot_scheduler
  import pucch_pkg::*;
  import sched_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             tbl_we,
  input  logic [3:0]       tbl_id,
  input  logic [10:0]      tbl_addr,
  input  logic [31:0]      tbl_data,

  input  logic [6:0]       n_rb,

  input  logic             cfg_we,
  input  logic [4:0]       cfg_entry,
  input  logic [2:0]       cfg_word,
  input  logic [31:0]      cfg_data,
  output logic [31:0]      user_armed,
  output logic [31:0]      user_active,

  input  logic             smp_valid,
  input  logic             smp_slot_start,
  input  logic [14:0]      smp_slot,
  input  logic             smp_link_ok,

  input  logic             loss_valid,
  input  logic [14:0]      loss_slot,
  input  logic [13:0]      loss_index,
  input  logic             check_valid,
  input  logic [14:0]      check_slot,
  input  logic             check_pass,

  input  logic             sym_done,
  input  logic             sym_buffer,
  input  logic [14:0]      sym_slot,
  input  logic [3:0]       sym_index,
  input  logic             sym_link_ok,

  output logic             map_load,
  output logic             map_buffer,
  output logic [15:0][6:0] map_prb,

  output logic             item_valid,
  input  logic             item_ready,
  output work_item_t       item,
  input  logic             item_done,
  input  logic [4:0]       item_done_context,
  input  logic             item_done_final,
  output logic             drop_valid,
  output logic [4:0]       drop_context,

  output logic             rel_valid,
  input  logic             rel_ready,
  output rel_cmd_t         rel_cmd,
  input  logic [31:0]      rel_pending,

  output logic             overrun,
  output logic             event_lost,
  output logic             busy
);

  localparam int UNIT_BITS  = 16 * 6;
  localparam int DESC_BITS  = 5 + 15 + 1 + 3 + 1 + 1 + 4;
  localparam int ISSUE_DEPTH = 32;
  localparam logic [7:0] DIVIDE_3 = 8'd171;

  typedef enum logic [4:0] {
    ST_IDLE,
    ST_SCAN_READ,
    ST_SCAN_LATCH,
    ST_SCAN_EVAL,
    ST_OCC_UPDATE,
    ST_SCAN_NEXT,
    ST_ADMIT_CHECK,
    ST_ADMIT_ALLOC,
    ST_ADMIT_WRITE,
    ST_MAP_READ,
    ST_MAP_LOAD,
    ST_MAP,
    ST_ISSUE,
    ST_CUT,
    ST_FREE_LOOP,
    ST_REL,
    ST_DONE_LATCH,
    ST_DONE_EVAL,
    ST_NOTICE
  } state_e;

  typedef enum logic [2:0] {
    SCAN_SLOT,
    SCAN_ADMIT,
    SCAN_FINISHING,
    SCAN_CONTINUING,
    SCAN_LOSS
  } scan_e;

  typedef struct packed {
    logic       occ_len4;
    logic [3:0] start_symbol;
    logic [3:0] n_symb;
    logic       add_dmrs;
    logic [9:0] hop_id;
    logic [1:0] group_hopping;
  } dmrs_key_t;

  typedef struct packed {
    dmrs_key_t  key;
    logic [3:0] indices;
  } sharing_t;

  typedef struct packed {
    logic [4:0]  entry;
    logic [14:0] slot;
    logic        buffer;
    logic [2:0]  repetition;
    logic        first;
    logic        final_rep;
    logic [3:0]  column;
  } desc_t;

  // ==========================================================================
  // Data symbols and accumulator blocks
  // ==========================================================================

  // The DMRS table is kept as the number of data symbols of each entry, and an
  // entry's accumulator blocks are worked out in four steps after its word 0
  // is written, so that no admission path carries the arithmetic.
  logic [3:0] data_symbols [22];
  logic [6:0] blocks [32];

  function automatic logic [3:0] count_data(input logic [4:0] index, input logic [13:0] mask);
    logic [3:0] n_symb;
    logic [3:0] count;
    n_symb = 4'(index >> 1) + 4'd4;
    count  = n_symb;
    for (int symbol = 0; symbol < 14; symbol++)
      if (mask[symbol] && 4'(symbol) < n_symb)
        count = count - 1'b1;
    return count;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 22; index++)
        data_symbols[index] <= '0;
    end else if (tbl_we && tbl_id == TABLE_DMRS_SYMBOLS && tbl_addr < 11'd22) begin
      data_symbols[tbl_addr[4:0]] <= count_data(tbl_addr[4:0], tbl_data[13:0]);
    end
  end

  typedef struct packed {
    logic [4:0] entry;
    logic       format4;
    logic       occ_len4;
    logic [4:0] n_prb;
    logic [4:0] symbols_qm;
    logic [8:0] value;
  } block_step_t;

  logic        word0_valid;
  logic [4:0]  word0_entry;
  logic [31:0] word0;
  logic [2:0]  step_valid;
  block_step_t block_step [3];
  logic [16:0] thirds;
  logic [8:0]  x_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_valid <= 1'b0;
      word0_entry <= '0;
      word0       <= '0;
      step_valid  <= '0;
      for (int stage = 0; stage < 3; stage++)
        block_step[stage] <= '0;
      for (int entry = 0; entry < 32; entry++)
        blocks[entry] <= '0;
    end else begin
      word0_valid <= cfg_we && cfg_word == 3'd0;
      step_valid  <= {step_valid[1:0], word0_valid};
      if (cfg_we && cfg_word == 3'd0) begin
        word0_entry <= cfg_entry;
        word0       <= cfg_data;
      end

      // Data symbols times Q_m
      if (word0_valid) begin
        logic [3:0] count;
        count = word0[11:8] >= 4'd4 && word0[11:8] <= 4'd14
                ? data_symbols[5'({word0[11:8] - 4'd4, word0[1]})] : 4'd0;
        block_step[0] <= '{entry: word0_entry, format4: word0[0], occ_len4: word0[3],
                           n_prb: word0[20:16], symbols_qm: word0[2] ? 5'(count) : 5'(count) << 1,
                           value: '0};
      end

      // x = M N_data Q_m
      if (step_valid[0]) begin
        block_step[1]       <= block_step[0];
        block_step[1].value <= x_value;
      end

      // ceil(x / 2)
      if (step_valid[1]) begin
        block_step[2]       <= block_step[1];
        block_step[2].value <= 9'((10'(block_step[1].value) + 10'd1) >> 1);
      end

      // ceil(E / 72) = ceil(ceil(x / 2) / 3), with (v + 2) x 171 >> 9 exact below 256.
      // Format 4 needs one or two blocks.
      if (step_valid[2]) begin
        if (block_step[2].format4)
          blocks[block_step[2].entry] <=
              block_step[2].symbols_qm == '0 ? 7'd0
              : block_step[2].symbols_qm > (block_step[2].occ_len4 ? 5'd24 : 5'd12) ? 7'd2 : 7'd1;
        else
          blocks[block_step[2].entry] <= thirds[15:9];
      end
    end
  end

  always_comb begin
    x_value = '0;
    for (int bit_index = 0; bit_index < 5; bit_index++)
      if (block_step[0].n_prb[bit_index])
        x_value = x_value + (9'(block_step[0].symbols_qm) << bit_index);
  end

  always_comb begin
    thirds = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (DIVIDE_3[bit_index])
        thirds = thirds + ((17'(block_step[2].value) + 17'd2) << bit_index);
  end

  // ==========================================================================
  // Event capture
  // ==========================================================================

  logic        ev_slot_pending, ev_loss_pending, ev_check_pending;
  logic [14:0] ev_slot, ev_loss_slot, ev_check_slot;
  logic        ev_slot_ok, ev_check_pass;
  logic [13:0] ev_loss_index;
  logic        take_slot, take_loss, take_check, take_done, take_issue, take_notice;

  logic [15:0][5:0] done_queue;
  logic [3:0]       done_read, done_write;
  logic [5:0]       done_head;
  logic [4:0]       done_count;
  logic             done_lost, held_lost;

  assign event_lost = held_lost | done_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_slot_pending  <= 1'b0;
      ev_loss_pending  <= 1'b0;
      ev_check_pending <= 1'b0;
      ev_slot          <= '0;
      ev_slot_ok       <= 1'b0;
      ev_loss_slot     <= '0;
      ev_loss_index    <= '0;
      ev_check_slot    <= '0;
      ev_check_pass    <= 1'b0;
      held_lost        <= 1'b0;
    end else begin
      if (take_slot)  ev_slot_pending  <= 1'b0;
      if (take_loss)  ev_loss_pending  <= 1'b0;
      if (take_check) ev_check_pending <= 1'b0;

      if (smp_valid && smp_slot_start) begin
        if (ev_slot_pending && !take_slot) held_lost <= 1'b1;
        ev_slot_pending <= 1'b1;
        ev_slot         <= smp_slot;
        ev_slot_ok      <= smp_link_ok;
      end
      if (loss_valid) begin
        if (ev_loss_pending && !take_loss) held_lost <= 1'b1;
        ev_loss_pending <= 1'b1;
        ev_loss_slot    <= loss_slot;
        ev_loss_index   <= loss_index;
      end
      if (check_valid) begin
        if (ev_check_pending && !take_check) held_lost <= 1'b1;
        ev_check_pending <= 1'b1;
        ev_check_slot    <= check_slot;
        ev_check_pass    <= check_pass;
      end
    end
  end

  // Done events come at the back end's item rate, so they queue.
  assign done_head = done_queue[done_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_queue <= '0;
      done_read  <= '0;
      done_write <= '0;
      done_count <= '0;
      done_lost  <= 1'b0;
    end else begin
      logic [4:0] count;
      count = done_count;
      if (take_done) begin
        done_read <= done_read + 1'b1;
        count = count - 1'b1;
      end
      if (item_done) begin
        if (count == 5'd16) begin
          done_lost <= 1'b1;
        end else begin
          done_queue[done_write] <= {item_done_final, item_done_context};
          done_write <= done_write + 1'b1;
          count = count + 1'b1;
        end
      end
      done_count <= count;
    end
  end

  // ==========================================================================
  // Entry configuration and unit lists
  // ==========================================================================

  logic                  cfg_a_en;
  logic [4:0]            cfg_a_addr;
  logic [3:0][31:0]      cfg_a_rdata, cfg_b_rdata;
  logic                  cfg_b_read;
  logic [4:0]            cfg_b_addr;
  logic                  fsm_read;

  logic                  unit_a_en, unit_a_we;
  logic [4:0]            unit_a_addr;
  logic [UNIT_BITS-1:0]  unit_a_wdata, unit_a_rdata;
  logic [UNIT_BITS-1:0]  unit_b_rdata;

  // One read port per RAM is shared. The sequencer has it first, and an item
  // fetch waits for a cycle in which the sequencer does not read.
  assign fsm_read = cfg_a_en || (unit_a_en && !unit_a_we);

  for (genvar word = 0; word < 4; word++) begin : g_cfg_ram
    sram_sdp #(.DEPTH(32), .WIDTH(32)) u_cfg_ram (
      .clk     (clk),
      .wr_en   (cfg_we && cfg_word == 3'(word)),
      .wr_addr (cfg_entry),
      .wr_data (cfg_data),
      .rd_en   (fsm_read || cfg_b_read),
      .rd_addr (fsm_read ? cfg_a_addr : cfg_b_addr),
      .rd_data (cfg_a_rdata[word])
    );
  end
  assign cfg_b_rdata = cfg_a_rdata;

  sram_sdp #(.DEPTH(32), .WIDTH(UNIT_BITS)) u_unit_ram (
    .clk     (clk),
    .wr_en   (unit_a_en && unit_a_we),
    .wr_addr (unit_a_addr),
    .wr_data (unit_a_wdata),
    .rd_en   (fsm_read || cfg_b_read),
    .rd_addr (fsm_read ? unit_a_addr : cfg_b_addr),
    .rd_data (unit_a_rdata)
  );
  assign unit_b_rdata = unit_a_rdata;

  function automatic user_cfg_t unpack_words(input logic [3:0][31:0] words);
    user_cfg_t cfg;
    cfg.format4        = words[0][0];
    cfg.add_dmrs       = words[0][1];
    cfg.pi2bpsk        = words[0][2];
    cfg.occ_len4       = words[0][3];
    cfg.occ_index      = words[0][5:4];
    cfg.reps_log2      = words[0][7:6];
    cfg.n_symb         = words[0][11:8];
    cfg.start_symbol   = words[0][15:12];
    cfg.n_prb          = words[0][20:16];
    cfg.group_hopping  = words[0][23:22];
    cfg.llr_shift      = words[0][27:24];
    cfg.start_prb      = words[1][6:0];
    cfg.second_hop_prb = words[1][14:8];
    cfg.first_slot     = words[1][30:16];
    cfg.payload_bits   = words[2][10:0];
    cfg.rnti           = words[2][31:16];
    cfg.data_id        = words[3][9:0];
    cfg.hop_id         = words[3][25:16];
    return cfg;
  endfunction

  // ==========================================================================
  // Scheduler state
  // ==========================================================================

  state_e      state, resume, free_return;
  scan_e       scan;
  logic [4:0]  scan_entry;
  logic [14:0] scan_slot;
  logic [13:0] scan_index;
  logic        scan_buffer;
  logic        slot_ok;

  logic [31:0]       armed, admitted, cut, final_issued, combiner_held;
  logic [1:0][31:0]  active_in, final_in, marked;
  logic [1:0][14:0]  buffer_slot;
  logic              flag_set, flag_admit, flag_final, flag_clear;
  logic [3:0]        end_symbol [32];

  logic [5:0]                  free_total;
  logic [7:0][4:0]             prb_load;
  logic [7:0]                  occ_live;
  logic [2:0]                  occ_offset;
  logic [3:0]                  occ_count;
  logic                        occ_parity;
  logic [1:0][PRB_CODES-1:0]   map_bits;
  logic [1:0][PRB_CODES-1:0]   below_first, below_end;
  logic [1:0][13:0]            symbol_ok;
  logic [PRB_CODES-1:0]        map_work;
  logic [4:0]                  active_users;
  logic [7:0]                  blocks_used;
  logic [7:0]                  combiner_blocks;
  logic [14:0]                 current_slot;
  logic                        have_slot;
  logic [14:0]                 gap_first;
  logic [14:0]                 gap_length;

  logic [4:0]        step;
  logic              check_bad;
  logic [15:0][5:0]  unit_list;
  logic [14:0]       cut_slot;
  status_e           cut_status;
  rel_cmd_t          rel_q;
  logic [4:0]        done_entry;
  logic              done_final;

  logic                  issue_push;
  desc_t                 issue_desc;
  logic [5:0]            issue_wptr, issue_rptr;
  logic                  issue_rd_en;
  logic [DESC_BITS-1:0]  issue_rdata;
  logic                  issue_full, issue_empty;
  logic                  column_wait, issue_go;

  // ==========================================================================
  // Decode of the entry under scan
  // ==========================================================================

  user_cfg_t             cfg_q;
  user_cfg_t             cfg_reg;
  user_cfg_t             cfg_next;
  logic                  load_cfg;
  logic [3:0]            reps;
  logic [4:0]            prbs;
  logic [14:0]           rep_now;
  logic                  rep_open;
  logic                  rep_last;
  logic                  late_window;
  logic [3:0]            rep_old;
  logic [14:0]           entry_last_slot;
  logic [13:0]           entry_last_index;
  logic                  entry_ended;
  logic [3:0]            last_symbol;
  logic [1:0][6:0]       hop_first;
  logic                  gap_hit;
  logic [PRB_CODES-1:0]  range_mask;
  logic [PRB_CODES-1:0]  range_q;
  logic                  column_mode;
  logic [6:0]            range_first, range_first_q;
  logic                  range_odd;
  logic [PRB_CODES-1:0]  count_bits;
  logic [7:0]            prb_count;
  logic                  window_bad;
  logic [13:0]           user_symbols;
  logic [6:0]            entry_blocks;
  logic                  entry_valid;

  assign cfg_q    = cfg_reg;
  assign cfg_next = unpack_words(cfg_a_rdata);
  assign load_cfg = state == ST_SCAN_LATCH || state == ST_DONE_LATCH;

  // The entry under scan is decoded as it leaves the RAM, so that the slot
  // arithmetic and the PRB bounds reach the sequencer from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_reg          <= '0;
      reps             <= '0;
      prbs             <= '0;
      rep_now          <= '0;
      entry_last_slot  <= '0;
      entry_last_index <= '0;
      last_symbol      <= '0;
      user_symbols     <= '0;
      hop_first        <= '0;
      below_first      <= '0;
      below_end        <= '0;
      gap_hit          <= 1'b0;
      entry_blocks     <= '0;
      entry_valid      <= 1'b0;
    end else if (load_cfg) begin
      logic [3:0] next_reps;
      logic [4:0] next_prbs;
      next_reps = 4'd1 << cfg_next.reps_log2;
      next_prbs = cfg_next.format4 ? 5'd1 : cfg_next.n_prb;

      cfg_reg          <= cfg_next;
      reps             <= next_reps;
      prbs             <= next_prbs;
      rep_now          <= slot_sub(scan_slot, cfg_next.first_slot);
      entry_last_slot  <= slot_add(cfg_next.first_slot, 15'(next_reps) - 15'd1);
      entry_last_index <= end_sample(5'(cfg_next.start_symbol) + 5'(cfg_next.n_symb));
      last_symbol      <= cfg_next.start_symbol + cfg_next.n_symb - 4'd1;
      user_symbols     <= 14'(((15'd1 << cfg_next.n_symb) - 15'd1) << cfg_next.start_symbol);
      hop_first[0]     <= cfg_next.start_prb;
      hop_first[1]     <= cfg_next.second_hop_prb;
      below_first[0]   <= prb_below(8'(cfg_next.start_prb));
      below_first[1]   <= prb_below(8'(cfg_next.second_hop_prb));
      below_end[0]     <= prb_below(8'(cfg_next.start_prb) + 8'(next_prbs));
      below_end[1]     <= prb_below(8'(cfg_next.second_hop_prb) + 8'(next_prbs));
      gap_hit          <= slot_sub(cfg_next.first_slot, gap_first) < gap_length;
      entry_blocks     <= blocks[scan_entry];

      entry_valid <= cfg_next.n_symb >= 4'd4 && cfg_next.n_symb <= 4'd14
                     && 5'(cfg_next.start_symbol) + 5'(cfg_next.n_symb) <= 5'd14
                     && cfg_next.reps_log2 != 2'd0
                     && cfg_next.payload_bits >= 11'd3 && cfg_next.payload_bits <= 11'd1706
                     && 8'(cfg_next.start_prb) + 8'(next_prbs) <= 8'(n_rb)
                     && 8'(cfg_next.second_hop_prb) + 8'(next_prbs) <= 8'(n_rb)
                     && (cfg_next.format4
                         ? cfg_next.n_prb == 5'd1 && (cfg_next.occ_len4 || !cfg_next.occ_index[1])
                         : cfg_next.n_prb inside {5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd8, 5'd9,
                                                  5'd10, 5'd12, 5'd15, 5'd16});
    end
  end

  // The entry's own flags are sampled with its words. Only the sequencer
  // changes them, and it does not between the latch and the next state.
  // The next repetition and the slots with an item in the back end are
  // kept in a RAM beside the words and written back by the state that
  // changes them. The RAM is not reset, and it is read only for an admitted
  // entry, whose admission wrote it.
  typedef struct packed {
    logic [3:0] next_rep;
    logic [1:0] out;
    logic       oldest;
  } entry_state_t;

  logic         entry_armed, entry_admitted, entry_cut, entry_final, entry_held, entry_oldest;
  logic [1:0]   entry_out;
  logic [3:0]   entry_next_rep;
  logic [4:0]   flag_index;
  logic         state_we;
  entry_state_t state_wdata, state_rdata;

  assign flag_index = state == ST_DONE_LATCH ? done_entry : scan_entry;

  sram_sdp #(.DEPTH(32), .WIDTH($bits(entry_state_t))) u_entry_state_ram (
    .clk     (clk),
    .wr_en   (state_we),
    .wr_addr (scan_entry),
    .wr_data (state_wdata),
    .rd_en   (cfg_a_en),
    .rd_addr (cfg_a_addr),
    .rd_data (state_rdata)
  );

  always_comb begin
    state_we    = 1'b0;
    state_wdata = '{next_rep: entry_next_rep, out: entry_out, oldest: entry_oldest};
    case (state)
      ST_ADMIT_WRITE: begin
        state_we    = 1'b1;
        state_wdata = '0;
      end
      ST_ISSUE: begin
        state_we             = issue_go;
        state_wdata.next_rep = rep_now[3:0] + 4'd1;
        state_wdata.out      = entry_out | (2'b01 << scan_buffer);
        state_wdata.oldest   = entry_out == 2'b00 ? scan_buffer : entry_oldest;
      end
      ST_DONE_EVAL: begin
        state_we           = 1'b1;
        state_wdata.out    = entry_out & ~(2'b01 << entry_oldest);
        state_wdata.oldest = !entry_oldest;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_armed    <= 1'b0;
      entry_admitted <= 1'b0;
      entry_cut      <= 1'b0;
      entry_final    <= 1'b0;
      entry_held     <= 1'b0;
      entry_oldest   <= 1'b0;
      entry_out      <= '0;
      entry_next_rep <= '0;
    end else if (load_cfg) begin
      entry_armed    <= armed[flag_index];
      entry_admitted <= admitted[flag_index];
      entry_cut      <= cut[flag_index];
      entry_final    <= final_issued[flag_index];
      entry_held     <= combiner_held[flag_index];
      entry_oldest   <= state_rdata.oldest;
      entry_out      <= state_rdata.out;
      entry_next_rep <= state_rdata.next_rep;
    end
  end

  // Repetition tests on the registered offset. The slot two back is in the
  // window when rep_now is 2 .. reps + 1, and the loss point is after the
  // user's last sample when its last slot is earlier by less than half a wrap.
  assign rep_open    = rep_now < 15'(reps);
  assign rep_last    = rep_now == 15'(reps) - 15'd1;
  assign late_window = rep_now >= 15'd2 && rep_now <= 15'(reps) + 15'd1;
  assign rep_old     = rep_now[3:0] - 4'd2;
  assign entry_ended = (rep_last && entry_last_index < scan_index)
                       || (!rep_open && rep_now < 15'(HALF_WRAP) + 15'(reps));

  // ==========================================================================
  // Slot occupancy
  // ==========================================================================

  // The PRBs of each of the next eight slots sit in a small RAM, all of them and
  // those of format 4 users. Every update is a read-modify-write, pipelined so
  // that offset d is written while d+1 is read.
  logic                     occ_wr_en, occ_rd_en;
  logic [2:0]               occ_wr_addr, occ_rd_addr, occ_read_q;
  logic [2*PRB_CODES-1:0]   occ_wr_data, occ_rd_data;
  logic [PRB_CODES-1:0]     occ_f3, occ_f4, occ_value;

  sram_sdp #(.DEPTH(8), .WIDTH(2*PRB_CODES)) u_occupancy_ram (
    .clk     (clk),
    .wr_en   (occ_wr_en),
    .wr_addr (occ_wr_addr),
    .wr_data (occ_wr_data),
    .rd_en   (occ_rd_en),
    .rd_addr (occ_rd_addr),
    .rd_data (occ_rd_data)
  );

  // A PRB of a format 3 user is never held by a format 4 user as well
  assign occ_value   = occ_live[occ_read_q] ? occ_rd_data[PRB_CODES-1:0] : '0;
  assign occ_f4      = occ_live[occ_read_q] ? occ_rd_data[2*PRB_CODES-1:PRB_CODES] : '0;
  assign occ_f3      = occ_value & ~occ_f4;
  assign occ_wr_en   = state == ST_OCC_UPDATE;
  assign occ_wr_addr = occ_offset;
  assign occ_wr_data = {cfg_q.format4 ? occ_f4 | range_q : occ_f4, occ_value | range_q};

  // DMRS key and OCC indices of the format 4 users on each PRB of each slot. A
  // word is valid only while its PRB is set in the format 4 occupancy, so the
  // RAM is never cleared.
  logic      share_wr_en;
  logic [9:0] share_wr_addr, share_rd_addr;
  sharing_t  share_wr_data, share_rd_data;
  dmrs_key_t cfg_key;
  logic      f4_hit, share_bad;

  assign cfg_key = '{occ_len4: cfg_q.occ_len4, start_symbol: cfg_q.start_symbol,
                     n_symb: cfg_q.n_symb, add_dmrs: cfg_q.add_dmrs, hop_id: cfg_q.hop_id,
                     group_hopping: cfg_q.group_hopping};

  sram_sdp #(.DEPTH(1024), .WIDTH($bits(sharing_t))) u_sharing_ram (
    .clk     (clk),
    .wr_en   (share_wr_en),
    .wr_addr (share_wr_addr),
    .wr_data (share_wr_data),
    .rd_en   (occ_rd_en),
    .rd_addr (share_rd_addr),
    .rd_data (share_rd_data)
  );

  assign f4_hit        = (occ_f4 & range_q) != '0;
  assign share_wr_en   = state == ST_OCC_UPDATE && cfg_q.format4;
  assign share_wr_addr = {occ_offset, range_first_q};
  assign share_rd_addr = {occ_rd_addr, range_first};
  assign share_wr_data = f4_hit ? '{key: share_rd_data.key,
                                    indices: share_rd_data.indices | (4'd1 << cfg_q.occ_index)}
                                : '{key: cfg_key, indices: 4'd1 << cfg_q.occ_index};

  // Format 3 never shares a PRB. Format 4 users share only with one DMRS key and
  // distinct OCC indices.
  always_comb begin
    if (!cfg_q.format4)
      share_bad = (occ_value & range_q) != '0;
    else
      share_bad = (occ_f3 & range_q) != '0
                  || (f4_hit && (share_rd_data.key != cfg_key
                                 || share_rd_data.indices[cfg_q.occ_index]));
  end

  always_comb begin
    occ_rd_en   = 1'b0;
    occ_rd_addr = 3'd0;
    case (state)
      ST_SCAN_EVAL, ST_ADMIT_WRITE, ST_MAP_READ: occ_rd_en = 1'b1;
      ST_ADMIT_CHECK: begin
        occ_rd_en   = 1'b1;
        occ_rd_addr = step[2:0] + 3'd1;
      end
      ST_OCC_UPDATE: begin
        occ_rd_en   = 1'b1;
        occ_rd_addr = occ_offset + 3'd1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      occ_read_q <= '0;
    else if (occ_rd_en)
      occ_read_q <= occ_rd_addr;
  end

  // One range generator serves the rebuild, the admission check and the column. Its
  // output is registered, so every state works on the range chosen one clock earlier.
  always_comb begin
    column_mode = 1'b0;
    case (state)
      ST_SCAN_EVAL:   begin
                        range_odd   = scan == SCAN_SLOT ? rep_now[0] : 1'b0;
                        column_mode = scan == SCAN_FINISHING || scan == SCAN_CONTINUING;
                      end
      ST_ISSUE:       begin
                        range_odd   = 1'b0;
                        column_mode = 1'b1;
                      end
      ST_ADMIT_CHECK: range_odd = !step[0];
      ST_OCC_UPDATE:  range_odd = occ_parity ^ !occ_offset[0];
      default:        range_odd = 1'b0;
    endcase
    range_first = hop_first[range_odd];
    range_mask  = column_mode ? below_first[rep_now[0]] : below_end[range_odd] & ~below_first[range_odd];
    prb_count = popcount_prb(count_bits);
  end

  // The PRB count works on a registered set. In the admission check that is
  // the slot's PRBs joined with the user's, one step behind the sharing and
  // load verdicts, and at issue the map PRBs below the user's hop, so an item
  // waits one clock in ST_ISSUE for its column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_q       <= '0;
      range_first_q <= '0;
      count_bits    <= '0;
      window_bad    <= 1'b0;
    end else begin
      range_q       <= range_mask;
      range_first_q <= range_first;
      count_bits    <= state == ST_ADMIT_CHECK ? occ_value | range_q
                                               : (scan_buffer ? map_bits[1] : map_bits[0]) & range_q;
      window_bad    <= share_bad || 6'(prb_load[step[2:0]]) + 6'(prbs) > 6'(PRB_USER_CAP);
    end
  end

  // Free store units. Units 0 to 47 are handed out in turn after a reset and
  // every freed unit joins a list behind them, so no search is needed. The
  // list RAM holds the head of the list on its output. It is not reset,
  // because nothing is read from it before the first unit is freed.
  logic       unit_fresh, unit_pop, unit_push;
  logic [5:0] fresh_unit, unit_taken;
  logic [5:0] list_read, list_write, list_head;

  assign unit_fresh = fresh_unit != 6'(STORE_UNITS);
  assign unit_pop   = state == ST_ADMIT_ALLOC && !unit_fresh;
  assign unit_push  = state == ST_FREE_LOOP && step < prbs;
  assign unit_taken = unit_fresh ? fresh_unit : list_head;

  sram_sdp #(.DEPTH(64), .WIDTH(6)) u_free_ram (
    .clk     (clk),
    .wr_en   (unit_push),
    .wr_addr (list_write),
    .wr_data (unit_list[step[3:0]]),
    .rd_en   (1'b1),
    .rd_addr (unit_pop ? list_read + 1'b1 : list_read),
    .rd_data (list_head)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_unit <= '0;
      list_read  <= '0;
      list_write <= '0;
    end else begin
      if (state == ST_ADMIT_ALLOC && unit_fresh)
        fresh_unit <= fresh_unit + 1'b1;
      if (unit_pop)
        list_read <= list_read + 1'b1;
      if (unit_push)
        list_write <= list_write + 1'b1;
    end
  end

  // The map takes the lowest set PRB of the work set each clock. The bit is
  // isolated with one decrement and encoded by OR trees, which is shorter
  // than a 65-bit priority search.
  logic [PRB_CODES-1:0] map_low_bit;
  logic [6:0]           map_lowest;

  always_comb begin
    map_low_bit = map_work & ~(map_work - 1'b1);
    for (int position = 0; position < 7; position++) begin
      logic [PRB_CODES-1:0] select;
      for (int bit_index = 0; bit_index < PRB_CODES; bit_index++)
        select[bit_index] = bit_index[position];
      map_lowest[position] = (map_low_bit & select) != '0 || map_work == '0;
    end
  end

  // ==========================================================================
  // Issue queue
  // ==========================================================================

  assign issue_full  = (issue_wptr - issue_rptr) == 6'(ISSUE_DEPTH);
  assign issue_go    = !issue_full && !issue_push && !column_wait;
  assign issue_empty = issue_wptr == issue_rptr;

  sram_sdp #(.DEPTH(ISSUE_DEPTH), .WIDTH(DESC_BITS)) u_issue_ram (
    .clk     (clk),
    .wr_en   (issue_push),
    .wr_addr (issue_wptr[4:0]),
    .wr_data (issue_desc),
    .rd_en   (issue_rd_en),
    .rd_addr (issue_rptr[4:0]),
    .rd_data (issue_rdata)
  );

  // ==========================================================================
  // Status queue
  // ==========================================================================

  // Statuses of refused and cut users wait here, so that a release unit busy
  // with a record never holds up a slot start or a loss scan. An entry adds at
  // most one status per arming, and arming it again takes a slot, in which the
  // queue drains many times over.
  logic       notice_push, notice_rd_en;
  rel_cmd_t   notice_data, notice_rdata;
  logic [5:0] notice_wptr, notice_rptr;
  logic       notice_empty, notice_full;

  assign notice_empty = notice_wptr == notice_rptr;
  assign notice_full  = (notice_wptr - notice_rptr) == 6'd32;

  sram_sdp #(.DEPTH(32), .WIDTH($bits(rel_cmd_t))) u_notice_ram (
    .clk     (clk),
    .wr_en   (notice_push),
    .wr_addr (notice_wptr[4:0]),
    .wr_data (notice_data),
    .rd_en   (notice_rd_en),
    .rd_addr (notice_rptr[4:0]),
    .rd_data (notice_rdata)
  );

  // ==========================================================================
  // Symbol events and issue order
  // ==========================================================================

  // A symbol event is taken in the clock it arrives. It marks every user whose
  // slot ends with that symbol, finals as due and the others as held, and the
  // issuer drains the marks whenever the sequencer has no other event.
  logic [31:0]      symbol_match, mark;
  logic [1:0][31:0] final_ready, held_ready;
  logic [1:0]       finals_open, any_final, any_held;
  logic             older;
  logic             pick_valid, pick_final, pick_buffer;
  logic [31:0]      pick_set, pick_set_q;
  logic [4:0]       pick_entry;
  logic             pick_valid_q, pick_final_q, pick_buffer_q, set_final_q, set_buffer_q;
  logic [4:0]       pick_entry_q;

  always_comb begin
    for (int entry = 0; entry < 32; entry++)
      symbol_match[entry] = end_symbol[entry] == sym_index;
    mark = active_in[sym_buffer] & admitted & ~cut & ~final_issued & symbol_match;
  end

  // Non-final items of a slot wait until every final item of that slot is out
  always_comb begin
    older = !current_slot[0];
    for (int buffer = 0; buffer < 2; buffer++) begin
      finals_open[buffer] = (final_in[buffer] & admitted & ~cut & ~final_issued) != '0;
      final_ready[buffer] = marked[buffer] & final_in[buffer] & admitted & ~cut;
      held_ready[buffer]  = finals_open[buffer] ? '0 : marked[buffer] & ~final_in[buffer] & admitted & ~cut;
      any_final[buffer]   = final_ready[buffer] != '0;
      any_held[buffer]    = held_ready[buffer] != '0;
    end

    pick_final  = 1'b1;
    pick_buffer = older;
    pick_set    = final_ready[older];
    if (!any_final[older] && any_final[!older]) begin
      pick_buffer = !older;
      pick_set    = final_ready[!older];
    end else if (any_final == '0) begin
      pick_final = 1'b0;
      if (!any_held[older]) begin
        pick_buffer = !older;
        pick_set    = held_ready[!older];
      end else begin
        pick_set = held_ready[older];
      end
    end
  end

  // The pick is made in two registered steps, the set to draw from and then
  // the 32-entry search, to keep both off the sequencer's paths. A pick is up
  // to two clocks old when taken. That is safe because both steps are cleared
  // on a take, the sequencer spends at least five clocks on an item, and the
  // scan checks the entry again.
  always_comb begin
    pick_valid = pick_set_q != '0;
    pick_entry = '0;
    for (int entry = 31; entry >= 0; entry--)
      if (pick_set_q[entry])
        pick_entry = 5'(entry);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_set_q    <= '0;
      set_final_q   <= 1'b0;
      set_buffer_q  <= 1'b0;
      pick_valid_q  <= 1'b0;
      pick_final_q  <= 1'b0;
      pick_buffer_q <= 1'b0;
      pick_entry_q  <= '0;
    end else begin
      pick_set_q    <= take_issue ? '0 : pick_set;
      set_final_q   <= pick_final;
      set_buffer_q  <= pick_buffer;
      pick_valid_q  <= pick_valid && !take_issue;
      pick_final_q  <= set_final_q;
      pick_buffer_q <= set_buffer_q;
      pick_entry_q  <= pick_entry;
    end
  end

  // A mark is final or held by the entry's final_in bit of that buffer, which
  // does not change while the mark is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked      <= '0;
      buffer_slot <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        logic [31:0] next_mark;
        next_mark = marked[buffer];
        if (take_issue && pick_buffer_q == 1'(buffer))
          next_mark[pick_entry_q] = 1'b0;
        if (take_slot && ev_slot[0] == 1'(buffer))
          next_mark = '0;
        if (state == ST_ADMIT_WRITE)
          next_mark[scan_entry] = 1'b0;
        if (sym_done && sym_buffer == 1'(buffer))
          next_mark = next_mark | mark;
        marked[buffer] <= next_mark;
      end
      if (sym_done)
        buffer_slot[sym_buffer] <= sym_slot;
    end
  end

  // ==========================================================================
  // Main sequencer
  // ==========================================================================

  logic scan_match;

  always_comb begin
    scan_match = 1'b0;
    case (scan)
      SCAN_FINISHING, SCAN_CONTINUING:
        scan_match = entry_admitted && !entry_cut && !entry_final
                     && rep_open && rep_now[3:0] == entry_next_rep
                     && rep_last == (scan == SCAN_FINISHING);
      SCAN_LOSS:
        scan_match = entry_admitted && !entry_cut && !entry_final && !entry_ended;
      default:
        scan_match = 1'b0;
    endcase
  end

  // Registered, because the ready sets behind it are wide reductions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= state != ST_IDLE || ev_loss_pending || ev_check_pending || ev_slot_pending
              || done_count != '0 || any_final != '0 || any_held != '0
              || pick_valid || pick_valid_q || !notice_empty;
  end
  assign notice_rd_en = take_notice;
  assign user_armed  = armed;
  assign user_active = admitted | rel_pending;

  always_comb begin
    take_loss  = state == ST_IDLE && ev_loss_pending;
    take_check = state == ST_IDLE && !ev_loss_pending && ev_check_pending;
    take_slot  = state == ST_IDLE && !ev_loss_pending && !ev_check_pending && ev_slot_pending;
    take_done  = state == ST_IDLE && !ev_loss_pending && !ev_check_pending && !ev_slot_pending
                 && done_count != '0;
    take_issue = state == ST_IDLE && !ev_loss_pending && !ev_check_pending && !ev_slot_pending
                 && done_count == '0 && pick_valid_q && !issue_full;
    take_notice = state == ST_IDLE && !ev_loss_pending && !ev_check_pending && !ev_slot_pending
                  && done_count == '0 && !take_issue && !notice_empty;
  end

  always_comb begin
    cfg_a_en    = 1'b0;
    cfg_a_addr  = scan_entry;
    unit_a_en   = 1'b0;
    unit_a_we   = 1'b0;
    unit_a_addr = scan_entry;
    unit_a_wdata = unit_list;
    case (state)
      ST_IDLE: begin
        if (take_done) begin
          cfg_a_en    = 1'b1;
          cfg_a_addr  = done_head[4:0];
          unit_a_en   = 1'b1;
          unit_a_addr = done_head[4:0];
        end
      end
      ST_SCAN_READ: begin
        cfg_a_en  = 1'b1;
        unit_a_en = 1'b1;
      end
      ST_ADMIT_WRITE: begin
        unit_a_en = 1'b1;
        unit_a_we = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= ST_IDLE;
      resume          <= ST_IDLE;
      free_return     <= ST_IDLE;
      scan            <= SCAN_SLOT;
      scan_entry      <= '0;
      scan_slot       <= '0;
      scan_index      <= '0;
      scan_buffer     <= 1'b0;
      slot_ok         <= 1'b0;
      armed           <= '0;
      admitted        <= '0;
      cut             <= '0;
      final_issued    <= '0;
      combiner_held   <= '0;
      flag_set        <= 1'b0;
      flag_admit      <= 1'b0;
      flag_final      <= 1'b0;
      flag_clear      <= 1'b0;
      free_total      <= 6'(STORE_UNITS);
      prb_load        <= '0;
      occ_live        <= '0;
      occ_offset      <= '0;
      occ_count       <= '0;
      occ_parity      <= 1'b0;
      map_bits        <= '0;
      symbol_ok       <= '0;
      map_work        <= '0;
      active_users    <= '0;
      blocks_used     <= '0;
      combiner_blocks <= '0;
      current_slot    <= '0;
      have_slot       <= 1'b0;
      gap_first       <= '0;
      gap_length      <= '0;
      step            <= '0;
      check_bad       <= 1'b0;
      unit_list       <= '0;
      cut_slot        <= '0;
      cut_status      <= STATUS_OK;
      rel_q           <= '0;
      done_entry      <= '0;
      done_final      <= 1'b0;
      map_load        <= 1'b0;
      map_buffer      <= 1'b0;
      map_prb         <= '0;
      drop_valid      <= 1'b0;
      drop_context    <= '0;
      overrun         <= 1'b0;
      issue_push      <= 1'b0;
      column_wait     <= 1'b0;
      issue_desc      <= '0;
      issue_wptr      <= '0;
      notice_push     <= 1'b0;
      notice_data     <= '0;
      notice_wptr     <= '0;
      notice_rptr     <= '0;
    end else begin
      map_load    <= 1'b0;
      drop_valid  <= 1'b0;
      issue_push  <= 1'b0;
      notice_push <= 1'b0;
      flag_set    <= 1'b0;
      flag_clear  <= 1'b0;
      if (issue_push)
        issue_wptr <= issue_wptr + 1'b1;
      if (notice_push)
        notice_wptr <= notice_wptr + 1'b1;
      if (take_notice)
        notice_rptr <= notice_rptr + 1'b1;
      if (cfg_we && cfg_word == 3'd4)
        armed[cfg_entry] <= cfg_data[0];

      case (state)

        // --------------------------------------------------------------------
        // Event dispatch
        // --------------------------------------------------------------------
        ST_IDLE: begin
          scan_entry <= '0;
          if (take_loss) begin
            scan       <= SCAN_LOSS;
            scan_slot  <= ev_loss_slot;
            scan_index <= ev_loss_index;
            state      <= ST_SCAN_READ;
          end else if (take_check) begin
            if (ev_check_pass) begin
              rel_q  <= '{kind: REL_CHECK, entry: '0, slot: ev_check_slot, index: '0,
                          status: STATUS_OK, payload_bits: '0};
              resume <= ST_IDLE;
              state  <= ST_REL;
            end else begin
              scan       <= SCAN_LOSS;
              scan_slot  <= ev_check_slot;
              scan_index <= '0;
              state      <= ST_SCAN_READ;
            end
          end else if (take_slot) begin
            scan        <= SCAN_SLOT;
            scan_slot   <= ev_slot;
            scan_buffer <= ev_slot[0];
            slot_ok     <= ev_slot_ok;
            gap_first   <= slot_add(current_slot, 15'd1);
            gap_length  <= have_slot ? slot_sub(ev_slot, slot_add(current_slot, 15'd1)) : '0;
            flag_clear  <= 1'b1;
            occ_live    <= '0;
            prb_load    <= '0;
            active_users <= '0;
            blocks_used <= '0;
            state       <= ST_SCAN_READ;
          end else if (take_done) begin
            done_entry <= done_head[4:0];
            done_final <= done_head[5];
            state      <= ST_DONE_LATCH;
          end else if (take_notice) begin
            state <= ST_NOTICE;
          end else if (take_issue) begin
            scan        <= pick_final_q ? SCAN_FINISHING : SCAN_CONTINUING;
            scan_entry  <= pick_entry_q;
            scan_slot   <= buffer_slot[pick_buffer_q];
            scan_buffer <= pick_buffer_q;
            state       <= ST_SCAN_READ;
          end
        end

        // --------------------------------------------------------------------
        // Entry scans
        // --------------------------------------------------------------------
        ST_SCAN_READ: begin
          state <= ST_SCAN_LATCH;
        end

        ST_SCAN_LATCH: begin
          unit_list <= unit_a_rdata;
          state     <= ST_SCAN_EVAL;
        end

        ST_SCAN_EVAL: begin
          state <= ST_SCAN_NEXT;
          case (scan)

            SCAN_SLOT: begin
              if (entry_armed && gap_length != '0 && gap_length < 15'(HALF_WRAP) && gap_hit) begin
                armed[scan_entry] <= 1'b0;
                notice_push <= 1'b1;
                notice_data <= '{kind: REL_STATUS, entry: scan_entry, slot: cfg_q.first_slot,
                                 index: '0, status: STATUS_LINK_LOST,
                                 payload_bits: cfg_q.payload_bits};
              end else if (entry_admitted && !entry_cut
                           && (entry_out[scan_buffer] || (late_window && entry_next_rep <= rep_old))) begin
                overrun <= 1'b1;
                if (entry_final) begin
                  rel_q  <= '{kind: REL_FLUSH, entry: scan_entry, slot: '0, index: '0,
                              status: STATUS_FLUSHED, payload_bits: '0};
                  resume <= ST_SCAN_NEXT;
                  state  <= ST_REL;
                end else begin
                  cut_slot   <= entry_last_slot;
                  cut_status <= STATUS_FLUSHED;
                  state      <= ST_CUT;
                end
              end else if (entry_admitted && !entry_cut && rep_open) begin
                flag_set     <= 1'b1;
                flag_admit   <= 1'b0;
                flag_final   <= rep_last;
                active_users <= active_users + 1'b1;
                blocks_used  <= blocks_used + 8'(entry_blocks);
                occ_offset   <= '0;
                occ_count    <= reps - rep_now[3:0];
                occ_parity   <= rep_now[0];
                state        <= ST_OCC_UPDATE;
              end
            end

            SCAN_ADMIT: begin
              if (entry_armed && rep_now == '0) begin
                armed[scan_entry] <= 1'b0;
                if (!slot_ok) begin
                  notice_push <= 1'b1;
                  notice_data <= '{kind: REL_STATUS, entry: scan_entry, slot: scan_slot, index: '0,
                                   status: STATUS_LINK_LOST, payload_bits: cfg_q.payload_bits};
                end else if (!entry_valid || active_users >= 5'(MAX_ACTIVE_USERS) || free_total < 6'(prbs)
                             || blocks_used + 8'(entry_blocks) > 8'(ACC_BLOCKS)) begin
                  notice_push <= 1'b1;
                  notice_data <= '{kind: REL_STATUS, entry: scan_entry, slot: scan_slot, index: '0,
                                   status: STATUS_REJECTED, payload_bits: cfg_q.payload_bits};
                end else begin
                  step  <= '0;
                  state <= ST_ADMIT_CHECK;
                end
              end
            end

            SCAN_FINISHING, SCAN_CONTINUING: begin
              if (scan_match) begin
                if ((symbol_ok[scan_buffer] & user_symbols) != user_symbols) begin
                  cut_slot   <= scan_slot;
                  cut_status <= STATUS_LINK_LOST;
                  state      <= ST_CUT;
                end else begin
                  issue_desc <= '{entry: scan_entry, slot: scan_slot, buffer: scan_buffer,
                                  repetition: rep_now[2:0], first: rep_now == '0,
                                  final_rep: rep_last,
                                  column: '0};
                  column_wait <= 1'b1;
                  state       <= ST_ISSUE;
                end
              end
            end

            SCAN_LOSS: begin
              if (scan_match) begin
                cut_slot   <= scan_slot;
                cut_status <= STATUS_LINK_LOST;
                state      <= ST_CUT;
              end
            end

            default: ;
          endcase
        end

        ST_OCC_UPDATE: begin
          occ_live[occ_offset] <= 1'b1;
          prb_load[occ_offset] <= prb_load[occ_offset] + prbs;
          occ_offset <= occ_offset + 1'b1;
          if (4'(occ_offset) + 4'd1 == occ_count)
            state <= ST_SCAN_NEXT;
        end

        ST_SCAN_NEXT: begin
          if (scan == SCAN_FINISHING || scan == SCAN_CONTINUING) begin
            state <= ST_IDLE;
          end else if (scan_entry != 5'd31) begin
            scan_entry <= scan_entry + 1'b1;
            state      <= ST_SCAN_READ;
          end else begin
            scan_entry <= '0;
            case (scan)
              SCAN_SLOT: begin
                scan  <= SCAN_ADMIT;
                state <= ST_SCAN_READ;
              end
              SCAN_ADMIT: begin
                state <= ST_MAP_READ;
              end
              SCAN_LOSS: begin
                rel_q  <= '{kind: REL_LOSS, entry: '0, slot: scan_slot, index: scan_index,
                            status: STATUS_LINK_LOST, payload_bits: '0};
                resume <= ST_IDLE;
                state  <= ST_REL;
              end
              default: state <= ST_IDLE;
            endcase
          end
        end

        // --------------------------------------------------------------------
        // Admission of one user
        // --------------------------------------------------------------------
        // Step d reads slot offset d of the window and counts the PRBs of offset
        // d - 1, and the user is decided one clock after the last count.
        ST_ADMIT_CHECK: begin
          if (step == 5'(reps) + 5'd1) begin
            step <= '0;
            if (check_bad) begin
              notice_push <= 1'b1;
              notice_data <= '{kind: REL_STATUS, entry: scan_entry, slot: scan_slot, index: '0,
                               status: STATUS_REJECTED, payload_bits: cfg_q.payload_bits};
              state       <= ST_SCAN_NEXT;
            end else begin
              unit_list <= '0;
              state     <= ST_ADMIT_ALLOC;
            end
          end else begin
            check_bad <= step != '0 && (check_bad || prb_count > 8'(GRID_COLUMNS) || window_bad);
            step      <= step + 1'b1;
          end
        end

        ST_ADMIT_ALLOC: begin
          unit_list[step[3:0]] <= unit_taken;
          free_total           <= free_total - 1'b1;
          if (step + 5'd1 == prbs)
            state <= ST_ADMIT_WRITE;
          else
            step <= step + 1'b1;
        end

        ST_ADMIT_WRITE: begin
          occ_offset <= '0;
          occ_count  <= reps;
          occ_parity <= 1'b0;
          admitted[scan_entry]      <= 1'b1;
          cut[scan_entry]           <= 1'b0;
          final_issued[scan_entry]  <= 1'b0;
          combiner_held[scan_entry] <= 1'b0;
          flag_set   <= 1'b1;
          flag_admit <= 1'b1;
          flag_final <= 1'b0;
          active_users <= active_users + 1'b1;
          blocks_used  <= blocks_used + 8'(entry_blocks);
          state        <= ST_OCC_UPDATE;
        end

        // --------------------------------------------------------------------
        // PRB map of the new slot
        // --------------------------------------------------------------------
        ST_MAP_READ: begin
          state <= ST_MAP_LOAD;
        end

        ST_MAP_LOAD: begin
          map_work <= occ_value;
          map_bits[scan_buffer] <= occ_value;
          step  <= '0;
          state <= ST_MAP;
        end

        ST_MAP: begin
          map_prb[step[3:0]] <= map_lowest;
          map_work           <= map_work & (map_work - 1'b1);
          if (step == 5'd15) begin
            map_load     <= 1'b1;
            map_buffer   <= scan_buffer;
            current_slot <= scan_slot;
            have_slot    <= 1'b1;
            symbol_ok[scan_buffer] <= '0;
            state        <= ST_IDLE;
          end else begin
            step <= step + 1'b1;
          end
        end

        // --------------------------------------------------------------------
        // Work item issue
        // --------------------------------------------------------------------
        ST_ISSUE: begin
          issue_desc.column <= prb_count[3:0];
          column_wait <= 1'b0;
          if (issue_go) begin
            issue_push <= 1'b1;
            if (issue_desc.first) begin
              combiner_held[scan_entry] <= 1'b1;
              combiner_blocks <= combiner_blocks + 8'(entry_blocks);
            end
            if (issue_desc.final_rep) begin
              final_issued[scan_entry]  <= 1'b1;
              combiner_held[scan_entry] <= 1'b0;
              combiner_blocks <= combiner_blocks - 8'(entry_blocks);
              rel_q  <= '{kind: REL_PEND, entry: scan_entry, slot: scan_slot,
                          index: entry_last_index, status: STATUS_OK,
                          payload_bits: cfg_q.payload_bits};
              resume <= ST_SCAN_NEXT;
              state  <= ST_REL;
            end else begin
              state <= ST_SCAN_NEXT;
            end
          end
        end

        // --------------------------------------------------------------------
        // Cut of one user, then release of its units
        // --------------------------------------------------------------------
        ST_CUT: begin
          cut[scan_entry] <= 1'b1;
          if (entry_held) begin
            combiner_held[scan_entry] <= 1'b0;
            combiner_blocks <= combiner_blocks - 8'(entry_blocks);
          end
          notice_push <= 1'b1;
          notice_data <= '{kind: REL_STATUS, entry: scan_entry, slot: cut_slot, index: '0,
                           status: cut_status, payload_bits: cfg_q.payload_bits};
          free_return <= ST_SCAN_NEXT;
          step        <= '0;
          state       <= entry_out == 2'b00 ? ST_FREE_LOOP : ST_SCAN_NEXT;
        end

        ST_FREE_LOOP: begin
          if (step < prbs) begin
            free_total <= free_total + 1'b1;
            step <= step + 1'b1;
          end else begin
            admitted[scan_entry] <= 1'b0;
            if (cut[scan_entry]) begin
              drop_valid   <= 1'b1;
              drop_context <= scan_entry;
            end
            state <= free_return;
          end
        end

        // --------------------------------------------------------------------
        // Item done
        // --------------------------------------------------------------------
        ST_DONE_LATCH: begin
          scan_entry <= done_entry;
          unit_list  <= unit_a_rdata;
          state      <= ST_DONE_EVAL;
        end

        ST_DONE_EVAL: begin
          if (entry_out == (2'b01 << entry_oldest) && (done_final || entry_cut)) begin
            step        <= '0;
            free_return <= ST_IDLE;
            state       <= ST_FREE_LOOP;
          end else begin
            state <= ST_IDLE;
          end
        end

        ST_NOTICE: begin
          rel_q  <= notice_rdata;
          resume <= ST_IDLE;
          state  <= ST_REL;
        end

        // --------------------------------------------------------------------
        // Command to the release unit
        // --------------------------------------------------------------------
        ST_REL: begin
          if (rel_ready)
            state <= resume;
        end

        default: state <= ST_IDLE;
      endcase

      if (sym_done && sym_link_ok)
        symbol_ok[sym_buffer][sym_index] <= 1'b1;
    end
  end

  // Slot membership is written one clock after the sequencer decides it, from
  // these registers, which keeps the 32-entry arrays out of the sequencer.
  logic       flag_buffer, flag_clear_buffer;
  logic [4:0] flag_entry;
  logic [3:0] flag_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_buffer       <= 1'b0;
      flag_clear_buffer <= 1'b0;
      flag_entry        <= '0;
      flag_symbol       <= '0;
    end else begin
      flag_buffer       <= scan_buffer;
      flag_entry        <= scan_entry;
      flag_symbol       <= last_symbol;
      flag_clear_buffer <= ev_slot[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_in <= '0;
      final_in  <= '0;
      for (int entry = 0; entry < 32; entry++)
        end_symbol[entry] <= '0;
    end else begin
      if (flag_clear) begin
        active_in[flag_clear_buffer] <= '0;
        final_in[flag_clear_buffer]  <= '0;
      end
      if (flag_set) begin
        active_in[flag_buffer][flag_entry] <= 1'b1;
        final_in[flag_buffer][flag_entry]  <= flag_final;
        if (flag_admit) begin
          active_in[!flag_buffer][flag_entry] <= 1'b0;
          final_in[!flag_buffer][flag_entry]  <= 1'b0;
          end_symbol[flag_entry]              <= flag_symbol;
        end
      end
    end
  end

  assign rel_valid = state == ST_REL;
  assign rel_cmd   = rel_q;

  // ==========================================================================
  // Work item output
  // ==========================================================================

  typedef enum logic [2:0] {OUT_IDLE, OUT_DESC, OUT_FETCH, OUT_LOAD, OUT_VALID} out_state_e;

  out_state_e out_state;
  desc_t      out_desc;

  assign issue_rd_en = out_state == OUT_IDLE && !issue_empty;
  assign cfg_b_read  = out_state == OUT_FETCH && !fsm_read;
  assign cfg_b_addr  = out_desc.entry;
  assign item_valid  = out_state == OUT_VALID;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state  <= OUT_IDLE;
      out_desc   <= '0;
      issue_rptr <= '0;
      item       <= '0;
    end else begin
      case (out_state)
        OUT_IDLE:
          if (!issue_empty) begin
            issue_rptr <= issue_rptr + 1'b1;
            out_state  <= OUT_DESC;
          end
        OUT_DESC: begin
          out_desc  <= desc_t'(issue_rdata);
          out_state <= OUT_FETCH;
        end
        OUT_FETCH:
          if (cfg_b_read)
            out_state <= OUT_LOAD;
        OUT_LOAD: begin
          item.cfg        <= unpack_words(cfg_b_rdata);
          item.entry      <= out_desc.entry;
          item.slot       <= out_desc.slot;
          item.buffer     <= out_desc.buffer;
          item.repetition <= out_desc.repetition;
          item.hop        <= out_desc.repetition[0];
          item.first      <= out_desc.first;
          item.final_rep  <= out_desc.final_rep;
          item.column     <= out_desc.column;
          item.units      <= unit_b_rdata;
          item.link_ok    <= 1'b1;
          out_state       <= OUT_VALID;
        end
        OUT_VALID:
          if (item_ready)
            out_state <= OUT_IDLE;
        default: out_state <= OUT_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Allocation checks
  // ==========================================================================

`ifndef SYNTHESIS
  logic [47:0] unit_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      unit_held <= '0;
    else begin
      if (state == ST_ADMIT_ALLOC)
        unit_held[unit_taken] <= 1'b1;
      if (unit_push)
        unit_held[unit_list[step[3:0]]] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (state == ST_ADMIT_ALLOC)
        assert (free_total != '0 && !unit_held[unit_taken]) else $error("store unit allocation failed after admission");
      if (unit_push)
        assert (unit_held[unit_list[step[3:0]]]) else $error("store unit freed twice");
      assert (combiner_blocks <= 8'(ACC_BLOCKS)) else $error("accumulator allocation failed after admission");
      if (state == ST_DONE_EVAL)
        assert (entry_admitted && entry_out != 2'b00) else $error("item_done without an item");
      if (notice_push)
        assert (!notice_full) else $error("status queue overflow");
    end
  end
`endif

endmodule
