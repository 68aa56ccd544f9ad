// ============================================================================
// tb_combiner.sv : combiner and handoff buffer against model vectors
// ============================================================================

`timescale 1ns/1ps

module tb_combiner;
    import pucch_pkg::*;

    localparam int GRID_LATENCY  = 4;
    localparam int STORE_LATENCY = 2;
    localparam int GRID_WORDS    = 2 * 10752;
    localparam int STORE_ENTRIES = 48 * 2 * 12;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic clk = 1'b0, dec_clk = 1'b0;
    logic rst_n = 1'b0, dec_rst_n = 1'b0;

    always #10.851 clk = !clk;
    always #8.138 dec_clk = !dec_clk;

    // ========================================================================
    // Vectors
    // ========================================================================

    logic [35:0]  grid_mem  [GRID_WORDS];
    logic [143:0] store_mem [STORE_ENTRIES];
    logic [295:0] item_mem  [256];
    logic [63:0]  script    [4096];

    string dir;
    int    trace_file, record_file, done_file;
    int    grant_percent;

    // ========================================================================
    // Device
    // ========================================================================

    logic               tbl_we;
    logic [3:0]         tbl_id;
    logic [10:0]        tbl_addr;
    logic [31:0]        tbl_data;
    logic               in_valid, in_ready;
    work_item_t         in_item;
    estimate_out_t      in_estimate;
    logic [4:0]         in_scale_shift;
    logic [15:0]        in_llr_gain;
    logic signed [6:0]  in_gain_shift;
    logic               grid_req, grid_gnt, grid_buffer;
    logic [3:0]         grid_symbol, grid_column, grid_subcarrier;
    logic [3:0][35:0]   grid_rdata;
    logic               grid_rvalid;
    logic               store_req, store_gnt, store_hop;
    logic [5:0]         store_unit;
    logic [3:0]         store_subcarrier;
    logic [3:0][35:0]   store_rdata;
    logic               store_rvalid;
    logic               rel_valid;
    logic [4:0]         rel_context;
    logic               item_done, done_final;
    logic [4:0]         done_context;
    logic               trace_valid;
    logic [4:0]         trace_context;
    logic [12:0]        trace_index;
    logic signed [7:0]  trace_llr;
    logic signed [10:0] trace_acc;
    logic               rec_valid, rec_last, rec_ready, rec_flush;
    logic [35:0]        rec_data;
    logic               alloc_error;

    combiner_top dut (.*);

    // ========================================================================
    // Grid and store ports with random grants
    // ========================================================================

    logic [3:0][35:0] grid_pipe  [GRID_LATENCY];
    logic [3:0][35:0] store_pipe [STORE_LATENCY];
    logic [GRID_LATENCY-1:0]  grid_valid_pipe  = '0;
    logic [STORE_LATENCY-1:0] store_valid_pipe = '0;

    always_ff @(posedge clk) begin
        grid_gnt  <= ($urandom_range(99) < grant_percent);
        store_gnt <= ($urandom_range(99) < grant_percent);
    end

    always_ff @(posedge clk) begin
        logic [3:0][35:0] word;
        for (int a = 0; a < 4; a++)
            word[a] = grid_mem[int'(grid_buffer) * 10752 + a * 2688 + int'(grid_symbol) * 192
                               + int'(grid_column) * 12 + int'(grid_subcarrier)];
        grid_pipe[0] <= (grid_req && grid_gnt) ? word : 'x;
        grid_valid_pipe  <= {grid_valid_pipe[GRID_LATENCY-2:0], grid_req && grid_gnt};
        store_valid_pipe <= {store_valid_pipe[STORE_LATENCY-2:0], store_req && store_gnt};
        for (int k = 1; k < GRID_LATENCY; k++)
            grid_pipe[k] <= grid_pipe[k-1];

        store_pipe[0] <= (store_req && store_gnt)
                         ? store_mem[(int'(store_unit) * 2 + int'(store_hop)) * 12 + int'(store_subcarrier)]
                         : 'x;
        for (int k = 1; k < STORE_LATENCY; k++)
            store_pipe[k] <= store_pipe[k-1];
    end

    assign grid_rdata   = grid_pipe[GRID_LATENCY-1];
    assign grid_rvalid  = grid_valid_pipe[GRID_LATENCY-1];
    assign store_rdata  = store_pipe[STORE_LATENCY-1];
    assign store_rvalid = store_valid_pipe[STORE_LATENCY-1];

    // ========================================================================
    // Outputs to files
    // ========================================================================

    int items_sent = 0, items_done = 0;
    int quiet = 0;
    longint cycle = 0, first_accept = -1, last_done = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (in_valid && first_accept < 0)
            first_accept <= cycle;
        if (item_done)
            last_done <= cycle;
    end

    always_ff @(posedge clk) begin
        if (trace_valid)
            $fwrite(trace_file, "%0d %0d %0d %0d\n", trace_context, trace_index, trace_llr, trace_acc);
        if (item_done) begin
            $fwrite(done_file, "%0d %0d\n", done_context, done_final);
            items_done <= items_done + 1;
        end
    end

    always_ff @(posedge dec_clk) begin
        rec_ready <= ($urandom_range(99) < 60);
        if (rec_valid && rec_ready)
            $fwrite(record_file, "%09h %0d\n", rec_data, rec_last);
        quiet <= rec_valid ? 0 : quiet + 1;
    end

    // ========================================================================
    // Script
    // ========================================================================

    initial begin
        if (!$value$plusargs("dir=%s", dir))
            $fatal(1, "+dir=<vector folder> missing");
        if (!$value$plusargs("grant=%d", grant_percent))
            grant_percent = 70;
        $readmemh({dir, "/grid.hex"}, grid_mem);
        $readmemh({dir, "/store.hex"}, store_mem);
        $readmemh({dir, "/items.hex"}, item_mem);
        for (int k = 0; k < 4096; k++)
            script[k] = '0;
        $readmemh({dir, "/script.hex"}, script);
        trace_file  = $fopen({dir, "/rtl_trace.txt"}, "w");
        record_file = $fopen({dir, "/rtl_records.txt"}, "w");
        done_file   = $fopen({dir, "/rtl_done.txt"}, "w");

        tbl_we      = 1'b0;
        tbl_id      = '0;
        tbl_addr    = '0;
        tbl_data    = '0;
        in_valid    = 1'b0;
        in_item     = '0;
        in_estimate = '0;
        {in_scale_shift, in_llr_gain, in_gain_shift} = '0;
        rel_valid   = 1'b0;
        rel_context = '0;

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge dec_clk);
        dec_rst_n <= 1'b1;
        repeat (10) @(posedge clk);

        // Inputs change on the falling edge, so in_ready is settled when it is sampled
        for (int k = 0; k < 4096 && script[k][63:60] != 4'd0; k++) begin
            @(negedge clk);
            case (script[k][63:60])
                4'd1: begin
                    tbl_we   = 1'b1;
                    tbl_id   = script[k][46:43];
                    tbl_addr = script[k][42:32];
                    tbl_data = script[k][31:0];
                    @(negedge clk);
                    tbl_we   = 1'b0;
                end
                4'd2: begin
                    {in_item, in_estimate, in_scale_shift, in_llr_gain, in_gain_shift}
                        = item_mem[script[k][7:0]];
                    in_valid = 1'b1;
                    items_sent++;
                    while (!in_ready)
                        @(negedge clk);
                    @(negedge clk);
                    in_valid    = 1'b0;
                    in_item     = 'x;
                    in_estimate = 'x;
                    {in_scale_shift, in_llr_gain, in_gain_shift} = 'x;
                end
                4'd3: begin
                    while (items_done != items_sent)
                        @(negedge clk);
                    repeat (5) @(negedge clk);
                    rel_valid   = 1'b1;
                    rel_context = script[k][4:0];
                    @(negedge clk);
                    rel_valid   = 1'b0;
                end
                4'd4: begin
                    while (items_done != items_sent)
                        @(negedge clk);
                    $readmemh($sformatf("%s/grid_%0d.hex", dir, script[k][15:0]), grid_mem);
                    $readmemh($sformatf("%s/store_%0d.hex", dir, script[k][15:0]), store_mem);
                end
                default: $fatal(1, "bad script word %h", script[k]);
            endcase
        end

        while (items_done != items_sent)
            @(posedge clk);
        repeat (3000) @(posedge clk);
        while (quiet < 400)
            @(posedge clk);
        $fwrite(done_file, "cycles %0d\n", last_done - first_accept);
        $fwrite(done_file, "alloc_error %0d\n", alloc_error);
        $fclose(trace_file);
        $fclose(record_file);
        $fclose(done_file);
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "time-out");
    end

endmodule
