// ============================================================================
// tb_sram_output_reg.sv : output-register option of the SRAM wrappers
// ============================================================================

`timescale 1ns/1ps

module tb_sram_output_reg;

    localparam int DEPTH = 64;
    localparam int WIDTH = 20;

    logic clk = 1'b0;
    logic clk_b = 1'b0;
    always #5 clk = ~clk;
    always #7 clk_b = ~clk_b;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    logic             wr_en, rd_en, en, we;
    logic             a_en, a_we, b_en, b_we;
    logic [5:0]       wr_addr, rd_addr, addr, a_addr, b_addr;
    logic [WIDTH-1:0] wr_data, wdata, a_wdata, b_wdata;

    // ------------------------------------------------------------------------
    // Each wrapper without and with the output register
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] sdp_data [2];
    logic [WIDTH-1:0] sdp2_data [2];
    logic [WIDTH-1:0] sp_data [2];
    logic [WIDTH-1:0] tdp_a [2], tdp_b [2];
    logic [WIDTH-1:0] tdp2_a [2], tdp2_b [2];

    for (genvar registered = 0; registered < 2; registered++) begin : g_pair
        sram_sdp #(.DEPTH(DEPTH), .WIDTH(WIDTH), .OUTPUT_REG(registered)) sdp (
            .clk, .wr_en, .wr_addr, .wr_data, .rd_en, .rd_addr, .rd_data(sdp_data[registered])
        );

        sram_sdp_2c #(.DEPTH(DEPTH), .WIDTH(WIDTH), .OUTPUT_REG(registered)) sdp_2c (
            .wr_clk(clk), .wr_en, .wr_addr, .wr_data,
            .rd_clk(clk_b), .rd_en, .rd_addr, .rd_data(sdp2_data[registered])
        );

        sram_sp #(.DEPTH(DEPTH), .WIDTH(WIDTH), .OUTPUT_REG(registered)) sp (
            .clk, .en, .we, .addr, .wdata, .rdata(sp_data[registered])
        );

        sram_tdp #(.DEPTH(DEPTH), .WIDTH(WIDTH), .OUTPUT_REG(registered)) tdp (
            .clk,
            .a_en, .a_we, .a_addr, .a_wdata, .a_rdata(tdp_a[registered]),
            .b_en, .b_we, .b_addr, .b_wdata, .b_rdata(tdp_b[registered])
        );

        sram_tdp_2c #(.DEPTH(DEPTH), .WIDTH(WIDTH), .OUTPUT_REG(registered)) tdp_2c (
            .a_clk(clk), .a_en, .a_we, .a_addr, .a_wdata, .a_rdata(tdp2_a[registered]),
            .b_clk(clk_b), .b_en, .b_we, .b_addr, .b_wdata, .b_rdata(tdp2_b[registered])
        );
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The registered output must equal the unregistered output one clock of
    // its own read port earlier
    int errors = 0;
    int checks = 0;
    logic [WIDTH-1:0] held_clk [4];
    logic [WIDTH-1:0] held_clk_b [2];
    logic [WIDTH-1:0] held_a2;
    logic             started = 1'b0;

    always @(posedge clk) begin
        #1;
        if (started) begin
            if (sdp_data[1] !== held_clk[0]) errors++;
            if (sp_data[1]  !== held_clk[1]) errors++;
            if (tdp_a[1]    !== held_clk[2]) errors++;
            if (tdp_b[1]    !== held_clk[3]) errors++;
            checks += 4;
        end
        held_clk[0] = sdp_data[0];
        held_clk[1] = sp_data[0];
        held_clk[2] = tdp_a[0];
        held_clk[3] = tdp_b[0];
    end

    always @(posedge clk) begin
        #1;
        if (started) begin
            if (tdp2_a[1] !== held_a2) errors++;
            checks++;
        end
        held_a2 = tdp2_a[0];
    end

    always @(posedge clk_b) begin
        #1;
        if (started) begin
            if (sdp2_data[1] !== held_clk_b[0]) errors++;
            if (tdp2_b[1]    !== held_clk_b[1]) errors++;
            checks += 2;
        end
        held_clk_b[0] = sdp2_data[0];
        held_clk_b[1] = tdp2_b[0];
    end

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------

    function automatic logic [WIDTH-1:0] random_word();
        return WIDTH'($urandom);
    endfunction

    initial begin
        {wr_en, rd_en, en, we, a_en, a_we, b_en, b_we} = '0;
        {wr_addr, rd_addr, addr, a_addr, b_addr} = '0;
        {wr_data, wdata, a_wdata, b_wdata} = '0;

        // Fill every array
        for (int i = 0; i < DEPTH; i++) begin
            @(negedge clk);
            wr_en = 1; wr_addr = 6'(i); wr_data = random_word();
            en = 1; we = 1; addr = 6'(i); wdata = random_word();
            a_en = 1; a_we = 1; a_addr = 6'(i); a_wdata = random_word();
        end
        @(negedge clk);
        {wr_en, en, a_en} = '0;
        rd_en = 1; a_en = 1; a_we = 0; b_en = 1; en = 1; we = 0;
        repeat (4) @(negedge clk);
        started = 1'b1;

        // Random traffic, the two ports of a block kept on different halves
        for (int cycle = 0; cycle < 3000; cycle++) begin
            @(negedge clk);
            wr_en   = 1'($urandom);
            wr_addr = 6'($urandom_range(0, DEPTH / 2 - 1));
            wr_data = random_word();
            rd_en   = 1'($urandom);
            rd_addr = 6'($urandom_range(DEPTH / 2, DEPTH - 1));

            en    = 1'($urandom);
            we    = 1'($urandom);
            addr  = 6'($urandom);
            wdata = random_word();

            a_en    = 1'($urandom);
            a_we    = 1'($urandom);
            a_addr  = 6'($urandom_range(0, DEPTH / 2 - 1));
            a_wdata = random_word();
            b_en    = 1'($urandom);
            b_we    = 1'($urandom);
            b_addr  = 6'($urandom_range(DEPTH / 2, DEPTH - 1));
            b_wdata = random_word();
        end

        repeat (4) @(negedge clk);
        $display("output register check: %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
