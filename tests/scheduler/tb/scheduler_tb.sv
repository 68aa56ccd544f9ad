// ============================================================================
// scheduler_tb.sv : event player for the scheduler and release
// ============================================================================

`timescale 1ns/1ps

module scheduler_tb;

  import pucch_pkg::*;
  import sched_pkg::*;

  logic clk = 1'b0;
  logic dec_clk = 1'b0;
  logic rst_n = 1'b0;
  logic dec_rst_n = 1'b0;

  // core_clk 46.08 MHz, dec_clk 61.44 MHz with an unrelated phase
  always #10.85 clk = ~clk;
  initial begin
    #3.1;
    forever #8.138 dec_clk = ~dec_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic             tbl_we = 1'b0;
  logic [3:0]       tbl_id = '0;
  logic [10:0]      tbl_addr = '0;
  logic [31:0]      tbl_data = '0;
  logic             cfg_we = 1'b0;
  logic [4:0]       cfg_entry = '0;
  logic [2:0]       cfg_word = '0;
  logic [31:0]      cfg_data = '0;
  logic [31:0]      user_armed, user_active;
  logic             smp_valid = 1'b0;
  logic             smp_slot_start = 1'b0;
  logic [14:0]      smp_slot = '0;
  logic             smp_link_ok = 1'b0;
  logic             loss_valid = 1'b0;
  logic [14:0]      loss_slot = '0;
  logic [13:0]      loss_index = '0;
  logic             check_valid = 1'b0;
  logic [14:0]      check_slot = '0;
  logic             check_pass = 1'b0;
  logic             sym_done = 1'b0;
  logic             sym_buffer = 1'b0;
  logic [14:0]      sym_slot = '0;
  logic [3:0]       sym_index = '0;
  logic             sym_link_ok = 1'b0;
  logic             map_load, map_buffer;
  logic [15:0][6:0] map_prb;
  logic             item_valid;
  work_item_t       item;
  logic             item_ready = 1'b1;
  logic             item_done = 1'b0;
  logic [4:0]       item_done_context = '0;
  logic             item_done_final = 1'b0;
  logic             drop_valid;
  logic [4:0]       drop_context;
  logic             rel_valid, rel_ready;
  rel_cmd_t         rel_cmd;
  logic [31:0]      rel_pending;
  logic             overrun, event_lost, busy;
  logic             dec_res_valid = 1'b0;
  logic [31:0]      dec_res_data = '0;
  logic             dec_res_last = 1'b0;
  logic             dec_res_ready;
  logic             res_valid, res_last, stale;
  logic [31:0]      res_data;
  logic             res_ready = 1'b1;

  slot_scheduler u_scheduler (
    .clk (clk), .rst_n (rst_n),
    .tbl_we (tbl_we), .tbl_id (tbl_id), .tbl_addr (tbl_addr), .tbl_data (tbl_data),
    .n_rb (7'd65),
    .cfg_we (cfg_we), .cfg_entry (cfg_entry), .cfg_word (cfg_word), .cfg_data (cfg_data),
    .user_armed (user_armed), .user_active (user_active),
    .smp_valid (smp_valid), .smp_slot_start (smp_slot_start), .smp_slot (smp_slot),
    .smp_link_ok (smp_link_ok),
    .loss_valid (loss_valid), .loss_slot (loss_slot), .loss_index (loss_index),
    .check_valid (check_valid), .check_slot (check_slot), .check_pass (check_pass),
    .sym_done (sym_done), .sym_buffer (sym_buffer), .sym_slot (sym_slot), .sym_index (sym_index),
    .sym_link_ok (sym_link_ok),
    .map_load (map_load), .map_buffer (map_buffer), .map_prb (map_prb),
    .item_valid (item_valid), .item_ready (item_ready), .item (item),
    .item_done (item_done), .item_done_context (item_done_context),
    .item_done_final (item_done_final),
    .drop_valid (drop_valid), .drop_context (drop_context),
    .rel_valid (rel_valid), .rel_ready (rel_ready), .rel_cmd (rel_cmd), .rel_pending (rel_pending),
    .overrun (overrun), .event_lost (event_lost), .busy (busy)
  );

  result_release u_release (
    .clk (clk), .rst_n (rst_n), .dec_clk (dec_clk), .dec_rst_n (dec_rst_n),
    .rel_valid (rel_valid), .rel_ready (rel_ready), .rel_cmd (rel_cmd), .rel_pending (rel_pending),
    .dec_res_valid (dec_res_valid), .dec_res_data (dec_res_data), .dec_res_last (dec_res_last),
    .dec_res_ready (dec_res_ready),
    .res_valid (res_valid), .res_data (res_data), .res_last (res_last), .res_ready (res_ready),
    .stale (stale)
  );

  // ==========================================================================
  // Output log
  // ==========================================================================

  // Timed runs skip the settling between events, and with backend_clocks set
  // every item is held for that many clocks and then answered with item_done
  int          backend_clocks = 0;
  int          backend_left = 0;
  int          cycle = 0;
  logic        timed = 1'b0;
  logic [4:0]  backend_entry;
  logic        backend_final;

  always @(posedge clk) cycle <= cycle + 1;

  int log_fd;
  int map_cycles;
  int worst_map_cycles = 0;
  logic [4:0] done_entry_q[$];
  logic       done_final_q[$];
  logic [31:0] result_words[$];

  always @(posedge clk) begin
    if (rst_n) begin
      map_cycles <= (smp_valid && smp_slot_start) ? 0 : map_cycles + 1;
      if (map_load) begin
        if (timed)
          $fwrite(log_fd, "maptime %0d\n", map_cycles);
        $fwrite(log_fd, "map %0d", map_buffer);
        for (int column = 0; column < 16; column++)
          $fwrite(log_fd, " %0d", map_prb[column]);
        $fwrite(log_fd, "\n");
        if (map_cycles > worst_map_cycles)
          worst_map_cycles = map_cycles;
      end
      if (item_valid && item_ready) begin
        if (timed)
          $fwrite(log_fd, "itemtime %0d\n", cycle);
        $fwrite(log_fd, "item %0d %0d %0d %0d %0d %0d %0d %0d", item.entry, item.slot, item.buffer,
                item.repetition, item.first, item.final_rep, item.column, item.link_ok);
        for (int unit = 0; unit < 16; unit++)
          $fwrite(log_fd, " %0d", item.units[unit]);
        $fwrite(log_fd, " %0h\n", item.cfg);
        if (backend_clocks == 0) begin
          done_entry_q.push_back(item.entry);
          done_final_q.push_back(item.final_rep);
        end
      end
      if (drop_valid)
        $fwrite(log_fd, "drop %0d\n", drop_context);
      if (res_valid && res_ready) begin
        result_words.push_back(res_data);
        if (res_last) begin
          $fwrite(log_fd, "result");
          foreach (result_words[index])
            $fwrite(log_fd, " %0h", result_words[index]);
          $fwrite(log_fd, "\n");
          result_words.delete();
        end
      end
    end
  end

  // ==========================================================================
  // Back end stand-in
  // ==========================================================================

  logic backend_take = 1'b0;

  always @(posedge clk) begin
    backend_take <= backend_clocks != 0 && item_valid && item_ready;
    if (item_valid && item_ready) begin
      backend_entry <= item.entry;
      backend_final <= item.final_rep;
    end
  end

  always @(negedge clk) begin
    if (backend_clocks != 0) begin
      item_done = 1'b0;
      if (backend_take) begin
        backend_left = backend_clocks;
      end else if (backend_left != 0) begin
        backend_left--;
        if (backend_left == 0) begin
          item_done = 1'b1;
          item_done_context = backend_entry;
          item_done_final = backend_final;
        end
      end
      item_ready = backend_left == 0;
    end
  end

  // ==========================================================================
  // Event player
  // ==========================================================================

  function automatic logic quiet();
    return !busy && u_scheduler.out_state == 2'd0 && u_scheduler.issue_empty && !rel_valid
           && u_release.state == 3'd0 && u_release.out_state == 3'd0
           && u_release.status_wptr == u_release.status_rptr && !u_release.record_full
           && (!u_release.head_valid || u_release.head_waits);
  endfunction

  task automatic settle();
    int waited;
    waited = 0;
    repeat (4) @(posedge clk);
    while (!quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > 50000)
        $fatal(1, "no quiet after %s: scheduler %0d release %0d output %0d head %0b",
               op, u_scheduler.state, u_release.state, u_release.out_state, u_release.head_valid);
    end
    // a map_load or item of the last quiet clock is logged one clock later
    repeat (2) @(posedge clk);
  endtask

  task automatic pulse_core(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  string       op;
  string       events_path, log_path;
  int          events_fd, status, count;
  int unsigned arg0, arg1, arg2, arg3;
  logic [31:0] entry_words[4];

  // Register file stand-in: words of an active entry are refused, an armed one is disarmed first
  task automatic write_entry(input int entry, input logic arm);
    if (user_active[entry]) begin
      $fwrite(log_fd, "refused %0d\n", entry);
      return;
    end
    for (int word = 4; word >= 0; word--) begin
      @(negedge clk);
      cfg_we = 1'b1;
      cfg_entry = 5'(entry);
      cfg_word = word == 4 && user_armed[entry] ? 3'd4 : 3'(word);
      cfg_data = word == 4 ? 32'd0 : entry_words[word];
      if (word == 4 && !user_armed[entry])
        cfg_we = 1'b0;
    end
    @(negedge clk);
    cfg_we = 1'b1;
    cfg_word = 3'd4;
    cfg_data = {31'd0, arm};
    @(negedge clk);
    cfg_we = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("events=%s", events_path)) $fatal(1, "no +events");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "no +log");
    events_fd = $fopen(events_path, "r");
    log_fd = $fopen(log_path, "w");
    if (events_fd == 0 || log_fd == 0) $fatal(1, "cannot open files");

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    dec_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    forever begin
      status = $fscanf(events_fd, "%s", op);
      if (status != 1 || op == "end") break;
      case (op)
        "tbl": begin
          status = $fscanf(events_fd, "%d %d", arg0, arg1);
          @(negedge clk);
          tbl_we = 1'b1;
          tbl_id = TABLE_DMRS_SYMBOLS;
          tbl_addr = 11'(arg0);
          tbl_data = arg1;
          @(negedge clk);
          tbl_we = 1'b0;
        end
        "cfg": begin
          status = $fscanf(events_fd, "%d %d %h %h %h %h", arg0, arg1, entry_words[0], entry_words[1],
                           entry_words[2], entry_words[3]);
          write_entry(arg0, arg1[0]);
        end
        "slot": begin
          status = $fscanf(events_fd, "%d %d", arg0, arg1);
          @(negedge clk);
          smp_valid = 1'b1;
          smp_slot_start = 1'b1;
          smp_slot = 15'(arg0);
          smp_link_ok = arg1[0];
          @(negedge clk);
          smp_valid = 1'b0;
          smp_slot_start = 1'b0;
        end
        "sym": begin
          status = $fscanf(events_fd, "%d %d %d %d", arg0, arg1, arg2, arg3);
          @(negedge clk);
          sym_done = 1'b1;
          sym_buffer = arg0[0];
          sym_slot = 15'(arg1);
          sym_index = 4'(arg2);
          sym_link_ok = arg3[0];
          @(negedge clk);
          sym_done = 1'b0;
        end
        "done": begin
          if (done_entry_q.size() == 0) $fatal(1, "done without an item");
          @(negedge clk);
          item_done = 1'b1;
          item_done_context = done_entry_q.pop_front();
          item_done_final = done_final_q.pop_front();
          @(negedge clk);
          item_done = 1'b0;
        end
        "loss": begin
          status = $fscanf(events_fd, "%d %d", arg0, arg1);
          @(negedge clk);
          loss_valid = 1'b1;
          loss_slot = 15'(arg0);
          loss_index = 14'(arg1);
          @(negedge clk);
          loss_valid = 1'b0;
        end
        "check": begin
          status = $fscanf(events_fd, "%d %d", arg0, arg1);
          @(negedge clk);
          check_valid = 1'b1;
          check_slot = 15'(arg0);
          check_pass = arg1[0];
          @(negedge clk);
          check_valid = 1'b0;
        end
        "dec": begin
          status = $fscanf(events_fd, "%d", count);
          for (int word = 0; word < count; word++) begin
            status = $fscanf(events_fd, "%h", arg0);
            @(negedge dec_clk);
            dec_res_valid = 1'b1;
            dec_res_data = arg0;
            dec_res_last = word == count - 1;
            @(posedge dec_clk);
            while (!dec_res_ready) @(posedge dec_clk);
            @(negedge dec_clk);
            dec_res_valid = 1'b0;
          end
          repeat (40) @(posedge clk);
        end
        "corereset": begin
          status = $fscanf(events_fd, "%d %d %h %h %h %h", arg0, arg1, entry_words[0], entry_words[1],
                           entry_words[2], entry_words[3]);
          @(negedge clk);
          rst_n = 1'b0;
          done_entry_q.delete();
          done_final_q.delete();
          repeat (5) @(posedge clk);
          #1 rst_n = 1'b1;
          // the entry write starts in the first cycle after the reset ends
          write_entry(arg0, arg1[0]);
        end
        "decreset_dec": begin
          status = $fscanf(events_fd, "%d", count);
          @(negedge dec_clk);
          dec_rst_n = 1'b0;
          repeat (10) @(posedge dec_clk);
          @(negedge dec_clk);
          dec_rst_n = 1'b1;
          // the first word is offered in the first dec_clk cycle after the reset ends
          for (int word = 0; word < count; word++) begin
            status = $fscanf(events_fd, "%h", arg0);
            if (word != 0) @(negedge dec_clk);
            dec_res_valid = 1'b1;
            dec_res_data = arg0;
            dec_res_last = word == count - 1;
            @(posedge dec_clk);
            while (!dec_res_ready) @(posedge dec_clk);
          end
          @(negedge dec_clk);
          dec_res_valid = 1'b0;
          repeat (40) @(posedge clk);
        end
        "decreset": begin
          @(negedge dec_clk);
          dec_rst_n = 1'b0;
          repeat (10) @(posedge dec_clk);
          @(negedge dec_clk);
          dec_rst_n = 1'b1;
          repeat (40) @(posedge clk);
        end
        "timed": begin
          status = $fscanf(events_fd, "%d", arg0);
          timed = arg0[0];
        end
        "wait": begin
          status = $fscanf(events_fd, "%d", arg0);
          repeat (arg0) @(posedge clk);
        end
        "backend": begin
          status = $fscanf(events_fd, "%d", arg0);
          backend_clocks = arg0;
        end
        default: $fatal(1, "unknown event %s", op);
      endcase
      if (!timed)
        settle();
    end

    repeat (200) @(posedge clk);
    settle();
    $fwrite(log_fd, "flags %0d %0d %0d\n", overrun, event_lost, worst_map_cycles);
    $fclose(log_fd);
    $finish;
  end

endmodule
