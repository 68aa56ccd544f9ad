// ============================================================================
// tb_sdram.sv : SDRAM controller against the SDRAM model
// ============================================================================

`timescale 1ps / 1ps

module tb_sdram #(
    parameter int CLOCK_PS = 10000,
    parameter int T_RCD_PS = 20000,
    parameter int T_WR_PS  = 15000,
    parameter int REFRESH_PS = 7700000,
    parameter bit PIN_CLOCK_INVERTED = 1'b1
);

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    // Reset falls before the first edge, so the pins start at COMMAND INHIBIT
    initial #1 rst_n = 1'b0;

    always #(CLOCK_PS / 2) clk = ~clk;

    // ========================================================================
    // Controller, pins and model
    // ========================================================================

    logic        init_done;
    logic        req_valid = 1'b0;
    logic        req_ready;
    logic        req_write = 1'b0;
    logic [22:0] req_address = '0;
    logic [9:0]  req_words = '0;
    logic        wr_ready;
    logic [31:0] wr_data;
    logic        rd_valid;
    logic [31:0] rd_data;

    logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
    logic [1:0]  sd_ba;
    logic [12:0] sd_a;
    logic [3:0]  sd_dqm;
    logic [31:0] sd_dq_out, sd_dq_in;

    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;

    sdram_ctrl #(.CLOCK_PS(CLOCK_PS), .T_RCD_PS(T_RCD_PS), .T_WR_PS(T_WR_PS), .REFRESH_PS(REFRESH_PS)) dut (
        .clk, .rst_n, .init_done,
        .req_valid, .req_ready, .req_write, .req_address, .req_words,
        .wr_ready, .wr_data, .rd_valid, .rd_data,
        .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
        .sd_dq_out, .sd_dq_oe, .sd_dq_in
    );

    // PLL_SYS drives the pin clock at 180 degrees
    sdram_io pins (
        .clk, .clk_shifted(PIN_CLOCK_INVERTED ? !clk : clk), .rst_n,
        .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
        .sd_dq_out, .sd_dq_oe, .sd_dq_in,
        .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
    );

    sdram_model #(.CLOCK_PS(CLOCK_PS)) memory (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
        .dq(sdram_dq)
    );

    // ========================================================================
    // Data pattern and scoreboard
    // ========================================================================

    logic [31:0] expected [int];
    int          mismatches = 0;
    int          read_words = 0;
    int          pass_number = 0;
    logic [22:0] write_address = '0;
    logic [22:0] read_address = '0;
    logic [31:0] read_queue [$];

    function automatic logic [31:0] pattern(input logic [22:0] address, input int pass);
        logic [31:0] value;
        value = {9'(pass), address} * 32'h9E37_79B1;
        return value ^ (value >> 15) ^ 32'(pass << 24);
    endfunction

    assign wr_data = pattern(write_address, pass_number);

    always @(posedge clk) begin
        if (wr_ready) begin
            expected[int'(write_address)] = wr_data;
            write_address <= write_address + 1'b1;
        end
        if (rd_valid) begin
            logic [31:0] want;
            want = expected.exists(int'(read_address)) ? expected[int'(read_address)] : rd_data;
            if (rd_data != want) begin
                mismatches++;
                if (mismatches <= 10)
                    $display("X %0d %08x %08x", read_address, rd_data, want);
            end
            read_words++;
            read_address <= read_address + 1'b1;
        end
    end

    // ========================================================================
    // Requests
    // ========================================================================

    // A burst that follows the previous one without a gap keeps the running
    // data address, because the previous burst may still be pulling data.
    task automatic burst(input logic write, input logic [22:0] address, input int words,
                         input logic restart = 1'b1);
        @(negedge clk);
        req_valid   = 1'b1;
        req_write   = write;
        req_address = address;
        req_words   = 10'(words);
        if (restart && write)
            write_address = address;
        else if (restart)
            read_address = address;
        @(posedge clk);
        while (!req_ready)
            @(posedge clk);
        @(negedge clk);
        req_valid = 1'b0;
    endtask

    // Splits a span at page boundaries, as the trace movers do
    task automatic span(input logic write, input logic [22:0] address, input int words);
        while (words > 0) begin
            int length;
            length = 512 - int'(address[8:0]);
            if (length > words)
                length = words;
            burst(write, address, length);
            wait_idle();
            address = address + 23'(length);
            words   = words - length;
        end
    endtask

    task automatic wait_idle();
        @(posedge clk);
        while (!req_ready)
            @(posedge clk);
        repeat (12) @(posedge clk);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    int seed = 1;
    int random_bursts = 200;
    longint stream_start, stream_end;
    logic [31:0] state = 32'h1234_5678;

    function automatic logic [31:0] next_random();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("bursts=%d", random_bursts));
        state = state ^ 32'(seed);

        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        while (!init_done)
            @(posedge clk);
        $display("I init_done %0d", memory.cycle);

        // Page, bank and buffer edges
        pass_number = 1;
        span(1'b1, 23'h000000, 512);
        span(1'b1, 23'h0001F0, 40);
        span(1'b1, 23'h0005FF, 2);
        span(1'b1, 23'h0007FE, 4);
        span(1'b1, 23'h7FFE00, 512);
        span(1'b1, 23'h3FFFFE, 3);
        span(1'b0, 23'h000000, 600);
        span(1'b0, 23'h0007FC, 8);
        span(1'b0, 23'h7FFE00, 512);
        span(1'b0, 23'h3FFFFE, 3);
        $display("I edges %0d", read_words);

        // Random spans, read back in other splits
        for (int n = 0; n < random_bursts; n++) begin
            logic [22:0] address;
            int          words;
            pass_number = 2 + n;
            address = 23'(next_random());
            words   = 1 + int'(next_random() % 1100);
            span(1'b1, address, words);
            span(1'b0, address - 23'(next_random() % 8), words + int'(next_random() % 16));
        end
        $display("I random %0d", read_words);

        // Sustained full-page writes
        stream_start = memory.cycle;
        for (int page = 0; page < 64; page++) begin
            burst(1'b1, 23'(page * 512), 512, page == 0);
        end
        wait_idle();
        stream_end = memory.cycle;
        $display("T %0d %0d", stream_end - stream_start - 12, 64 * 512);
        span(1'b0, 23'h000000, 64 * 512);

        repeat (100) @(posedge clk);
        memory.report();
        $display("DONE mismatches=%0d read_words=%0d", mismatches, read_words);
        $finish;
    end

endmodule
