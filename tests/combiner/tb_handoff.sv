// ============================================================================
// tb_handoff.sv : handoff buffer records across resets of either side
// ============================================================================

`timescale 1ns/1ps

module tb_handoff;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic core_clk = 1'b0, dec_clk = 1'b0;
    logic core_rst_n = 1'b0, dec_rst_n = 1'b0;

    always #10.851 core_clk = !core_clk;
    always #8.138 dec_clk = !dec_clk;

    // ========================================================================
    // Device
    // ========================================================================

    logic        wr_ready, wr_en, wr_commit, wr_abort;
    logic [11:0] wr_space;
    logic [35:0] wr_data;
    logic        rec_valid, rec_last, rec_ready, rec_flush;
    logic [35:0] rec_data;

    handoff_buffer #(.DEPTH(2560)) dut (.*);

    // ========================================================================
    // Scoreboard
    // ========================================================================

    typedef logic [35:0] record_t [$];

    record_t committed [$];
    int      errors = 0, reads = 0, phase = 0;
    int      reads_in_phase [4] = '{0, 0, 0, 0};
    int      ignored_writes = 0, lost_records = 0, flushed_partials = 0, first_cycle_writes = 0;
    logic    ready_before = 1'b0;

    // A write in the first cycle that the write side is ready again
    always @(posedge core_clk) begin
        ready_before <= wr_ready;
        if (wr_ready && !ready_before && wr_en)
            first_cycle_writes++;
    end

    // A reset of either side empties the buffer, including records already committed
    always @(posedge core_clk) begin
        if (!wr_ready)
            committed.delete();
    end

    // ========================================================================
    // Writer, core_clk
    // ========================================================================

    int unsigned serial = 0;

    task automatic write_record();
        record_t     words;
        int unsigned coded;
        bit          lost;

        coded = $urandom_range(40, 1);
        words.push_back({5'b10110, 11'd100, 15'(serial), 5'(serial)});
        words.push_back({22'd0, 1'b1, 13'(coded)});
        for (int w = 0; w < (coded + 3) / 4; w++)
            words.push_back({4'd0, 32'($urandom)});
        serial++;

        while (!(wr_ready && wr_space >= 12'(words.size())))
            @(negedge core_clk);

        lost = 1'b0;
        foreach (words[w]) begin
            wr_en   = 1'b1;
            wr_data = words[w];
            @(negedge core_clk);
            if (!wr_ready)
                lost = 1'b1;
            while ($urandom_range(3) == 0) begin
                wr_en = 1'b0;
                @(negedge core_clk);
            end
        end
        wr_en = 1'b0;
        if (lost || !wr_ready) begin
            lost_records++;
            wr_abort = 1'b1;
            @(negedge core_clk);
            wr_abort = 1'b0;
        end else begin
            wr_commit = 1'b1;
            committed.push_back(words);
            @(negedge core_clk);
            wr_commit = 1'b0;
        end
    endtask

    // While a side is in reset the writer keeps trying to write and commit,
    // which the buffer must ignore
    initial begin
        wr_en     = 1'b0;
        wr_commit = 1'b0;
        wr_abort  = 1'b0;
        wr_data   = '0;
        forever begin
            @(negedge core_clk);
            if (core_rst_n && dec_rst_n) begin
                write_record();
            end else begin
                wr_en     = 1'b1;
                wr_data   = 36'hBAD_BAD_BAD;
                wr_commit = 1'b1;
                ignored_writes++;
                @(negedge core_clk);
                wr_en     = 1'b0;
                wr_commit = 1'b0;
            end
        end
    end

    // ========================================================================
    // Reader, dec_clk
    // ========================================================================

    record_t partial;

    always @(posedge dec_clk) begin
        rec_ready <= ($urandom_range(9) < 8);
        if (rec_flush) begin
            if (partial.size() != 0)
                flushed_partials++;
            partial.delete();
        end else if (rec_valid && rec_ready) begin
            partial.push_back(rec_data);
            if (rec_last) begin
                if (committed.size() == 0) begin
                    $display("ERROR record %h read but none committed", partial[0]);
                    errors++;
                end else if (partial != committed[0]) begin
                    $display("ERROR record %h differs from committed %h", partial[0], committed[0][0]);
                    errors++;
                    void'(committed.pop_front());
                end else begin
                    void'(committed.pop_front());
                end
                reads++;
                reads_in_phase[phase]++;
                partial.delete();
            end
        end
        if (rec_valid && rec_flush) begin
            $display("ERROR rec_valid while the read side is flushed");
            errors++;
        end
    end

    // ========================================================================
    // Reset schedule
    // ========================================================================

    initial begin
        rec_ready = 1'b0;
        repeat (5) @(posedge core_clk);
        core_rst_n <= 1'b1;
        repeat (3) @(posedge dec_clk);
        dec_rst_n <= 1'b1;

        repeat (3000) @(posedge core_clk);

        phase = 1;
        @(posedge dec_clk);
        dec_rst_n <= 1'b0;
        repeat (7) @(posedge dec_clk);
        dec_rst_n <= 1'b1;
        repeat (3000) @(posedge core_clk);

        phase = 2;
        @(posedge core_clk);
        core_rst_n <= 1'b0;
        repeat (5) @(posedge core_clk);
        core_rst_n <= 1'b1;
        repeat (3000) @(posedge core_clk);

        phase = 3;
        @(posedge core_clk);
        core_rst_n <= 1'b0;
        @(posedge dec_clk);
        dec_rst_n <= 1'b0;
        repeat (4) @(posedge core_clk);
        core_rst_n <= 1'b1;
        repeat (2) @(posedge dec_clk);
        dec_rst_n <= 1'b1;
        repeat (3000) @(posedge core_clk);

        $display("RESULT errors %0d reads %0d phases %0d %0d %0d %0d ignored %0d lost %0d flushed %0d first %0d",
                 errors, reads, reads_in_phase[0], reads_in_phase[1], reads_in_phase[2],
                 reads_in_phase[3], ignored_writes, lost_records, flushed_partials, first_cycle_writes);
        $finish;
    end

endmodule
