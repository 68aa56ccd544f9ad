// ============================================================================
// tb_pucch_decoder.sv : file-driven testbench of the UCI decoder
// ============================================================================

`timescale 1ns / 1ps

module tb_pucch_decoder;

  logic        dec_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        dec_rst_n = 1'b0;
  logic        rec_valid = 1'b0;
  logic [35:0] rec_data = '0;
  logic        rec_last = 1'b0;
  logic        rec_ready;
  logic        rec_flush = 1'b0;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_last;
  logic        res_ready = 1'b1;
  logic        tbl_we = 1'b0;
  logic [3:0]  tbl_id = '0;
  logic [10:0] tbl_addr = '0;
  logic [31:0] tbl_data = '0;

  always #8.138 dec_clk = !dec_clk;
  always #10.85 core_clk = !core_clk;

  pucch_decoder dut (.*);

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  string       table_path;
  string       record_path;
  string       result_path;
  int          back_to_back;
  int          reset_at;
  int          flush_at;
  int          keep_tail;
  int          cut_at;
  int          table_file;
  int          record_file;
  int          result_file;
  int          records;
  int          results;
  longint      cycle;
  longint      first_accept;
  longint      last_result;

  // handshake seen at the rising edge, read by the stimulus at the falling edge
  logic accepted = 1'b0;

  always @(posedge dec_clk) begin
    cycle    <= cycle + 1;
    accepted <= rec_valid && rec_ready;
  end

  task automatic load_tables();
    int ident, addr, value;
    while ($fscanf(table_file, "%d %d %d", ident, addr, value) == 3) begin
      @(posedge core_clk);
      tbl_we   <= 1'b1;
      tbl_id   <= 4'(ident);
      tbl_addr <= 11'(addr);
      tbl_data <= 32'(value);
    end
    @(posedge core_clk);
    tbl_we <= 1'b0;
  endtask

  task automatic send_record(output bit done);
    int last_flag;
    logic [35:0] word;
    done = 1'b0;
    while (!done) begin
      if ($fscanf(record_file, "%d %h", last_flag, word) != 2) begin
        done = 1'b1;
        return;
      end
      rec_valid <= 1'b1;
      rec_data  <= word;
      rec_last  <= last_flag[0] && !hide_last;
      do @(negedge dec_clk);
      while (!accepted && !cut);
      if (cut && cut_armed) begin
        cut_armed = 1'b0;
        return;
      end
      if (first_accept < 0) first_accept = cycle - 1;
      if (last_flag[0]) begin
        rec_valid <= 1'b0;
        rec_last  <= 1'b0;
        records++;
        return;
      end
    end
  endtask

  always @(posedge dec_clk) begin
    if (res_valid && res_ready) begin
      $fwrite(result_file, "%08x%s", res_data, res_last ? "\n" : " ");
      if (res_last) begin
        results++;
        last_result = cycle;
      end
    end
  end

  int          last_flag_skip;
  logic [35:0] word_skip;
  bit          cut = 1'b0;
  bit          skip_done;
  bit          cut_armed = 1'b0;
  bit          hide_last = 1'b0;

  initial begin
    if (!$value$plusargs("reset_at=%d", cut_at) || cut_at <= 0)
      if (!$value$plusargs("flush_at=%d", cut_at)) cut_at = 0;
    if (cut_at > 0) begin
      wait (cut_armed);
      repeat (cut_at) @(posedge dec_clk);
      cut = 1'b1;
    end
  end

  initial begin
    bit done;
    cycle = 0;
    first_accept = -1;
    if (!$value$plusargs("tables=%s", table_path)) $fatal(1, "tables= missing");
    if (!$value$plusargs("records=%s", record_path)) $fatal(1, "records= missing");
    if (!$value$plusargs("results=%s", result_path)) $fatal(1, "results= missing");
    if (!$value$plusargs("back_to_back=%d", back_to_back)) back_to_back = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("flush_at=%d", flush_at)) flush_at = 0;
    if (!$value$plusargs("keep_tail=%d", keep_tail)) keep_tail = 0;
    table_file  = $fopen(table_path, "r");
    record_file = $fopen(record_path, "r");
    result_file = $fopen(result_path, "w");
    if (table_file == 0 || record_file == 0 || result_file == 0) $fatal(1, "file open failed");

    repeat (4) @(posedge dec_clk);
    dec_rst_n <= 1'b1;
    load_tables();
    repeat (8) @(posedge dec_clk);
    @(negedge dec_clk);

    // reset or flush in mid-record: the first record is cut off and lost,
    // and the next one starts in the first cycle after the cut ends
    if (reset_at > 0 || flush_at > 0) begin
      cut_armed = 1'b1;
      send_record(done);
      while (!cut) @(posedge dec_clk);
      if (reset_at > 0) dec_rst_n <= 1'b0;
      else              rec_flush <= 1'b1;
      rec_valid <= 1'b0;
      rec_last  <= 1'b0;
      repeat (reset_at > 0 ? 3 : 6) @(posedge dec_clk);
      if (records == 0 && !keep_tail) begin
        skip_done = 1'b0;
        while (!skip_done) begin
          if ($fscanf(record_file, "%d %h", last_flag_skip, word_skip) != 2) skip_done = 1'b1;
          else if (last_flag_skip != 0) skip_done = 1'b1;
        end
      end
      @(negedge dec_clk);
      dec_rst_n <= 1'b1;
      rec_flush <= 1'b0;
      cut = 1'b0;
      cut_armed = 1'b0;

      // Rest of the cut record as stray words, with no record mark and no
      // last flag, so only the mark can find the next record.
      if (keep_tail && records == 0) begin
        hide_last = 1'b1;
        send_record(done);
        hide_last = 1'b0;
      end
      records = 0;
      results = 0;
      first_accept = -1;
    end

    done = 1'b0;
    while (!done) begin
      send_record(done);
      if (!done && !back_to_back) begin
        fork
          begin
            while (results < records) @(posedge dec_clk);
          end
          begin
            repeat (200000) @(posedge dec_clk);
            $fatal(1, "no result for record %0d", records);
          end
        join_any
        disable fork;
        repeat (4) @(posedge dec_clk);
        @(negedge dec_clk);
      end
    end
    fork
      begin
        while (results < records) @(posedge dec_clk);
      end
      begin
        repeat (2000000) @(posedge dec_clk);
        $fatal(1, "results missing: %0d of %0d", results, records);
      end
    join_any
    disable fork;
    $fwrite(result_file, "# span %0d\n", last_result - first_accept);
    $fclose(result_file);
    $finish;
  end

endmodule
