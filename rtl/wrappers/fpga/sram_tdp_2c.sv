// ============================================================================
// sram_tdp_2c.sv : true dual-port SRAM, two clocks, inferred ECP5 block RAM
// ============================================================================

module sram_tdp_2c #(
    parameter int DEPTH = 1024,
    parameter int WIDTH = 18,
    parameter bit OUTPUT_REG = 1'b0
) (
    input  logic                     a_clk,
    input  logic                     a_en,
    input  logic                     a_we,
    input  logic [$clog2(DEPTH)-1:0] a_addr,
    input  logic [WIDTH-1:0]         a_wdata,
    output logic [WIDTH-1:0]         a_rdata,

    input  logic                     b_clk,
    input  logic                     b_en,
    input  logic                     b_we,
    input  logic [$clog2(DEPTH)-1:0] b_addr,
    input  logic [WIDTH-1:0]         b_wdata,
    output logic [WIDTH-1:0]         b_rdata
);

    logic [WIDTH-1:0] mem [DEPTH];

    if (!OUTPUT_REG) begin : g_inferred

        always_ff @(posedge a_clk) begin
            if (a_en) begin
                if (a_we)
                    mem[a_addr] <= a_wdata;
                else
                    a_rdata <= mem[a_addr];
            end
        end

        always_ff @(posedge b_clk) begin
            if (b_en) begin
                if (b_we)
                    mem[b_addr] <= b_wdata;
                else
                    b_rdata <= mem[b_addr];
            end
        end

    end else begin : g_output_reg

        // yosys never maps a following flip-flop into the block's output
        // register, so the blocks are instantiated with REGMODE OUTREG, with
        // the pins tied as yosys ties them. WRITEMODE NORMAL holds the read
        // data through a write.
        localparam int TILE_WIDTH = DEPTH <= 1024 ? 18 : DEPTH <= 2048 ? 9
                                  : DEPTH <= 4096 ? 4  : DEPTH <= 8192 ? 2 : 1;
        localparam int TILES      = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
        localparam int LOW_BITS   = TILE_WIDTH == 18 ? 4 : TILE_WIDTH == 9 ? 3
                                  : TILE_WIDTH == 4  ? 2 : TILE_WIDTH == 2 ? 1 : 0;

        if (DEPTH > 16384) begin : g_too_deep
            $error("sram_tdp_2c: OUTPUT_REG supports at most 16384 words");
        end

        logic [TILES*TILE_WIDTH-1:0] a_write_word;
        logic [TILES*TILE_WIDTH-1:0] b_write_word;
        logic [TILES*TILE_WIDTH-1:0] a_read_word;
        logic [TILES*TILE_WIDTH-1:0] b_read_word;
        logic [13:0]                 a_address;
        logic [13:0]                 b_address;
        logic                        a_write;
        logic                        b_write;

        assign a_write      = a_en && a_we;
        assign b_write      = b_en && b_we;
        assign a_write_word = (TILES*TILE_WIDTH)'(a_wdata);
        assign b_write_word = (TILES*TILE_WIDTH)'(b_wdata);
        assign a_rdata      = a_read_word[WIDTH-1:0];
        assign b_rdata      = b_read_word[WIDTH-1:0];

        // Byte enables sit in the low address bits of the 18-bit mode
        if (TILE_WIDTH == 18) begin : g_byte_enable
            assign a_address = (14'(a_addr) << LOW_BITS) | {12'd0, {2{a_write}}};
            assign b_address = (14'(b_addr) << LOW_BITS) | {12'd0, {2{b_write}}};
        end else begin : g_no_byte_enable
            assign a_address = 14'(a_addr) << LOW_BITS;
            assign b_address = 14'(b_addr) << LOW_BITS;
        end

        for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
            logic [17:0] dia, dib, doa, dob;

            assign dia = 18'(a_write_word[TILE_WIDTH*tile +: TILE_WIDTH]);
            assign dib = 18'(b_write_word[TILE_WIDTH*tile +: TILE_WIDTH]);
            assign a_read_word[TILE_WIDTH*tile +: TILE_WIDTH] = doa[TILE_WIDTH-1:0];
            assign b_read_word[TILE_WIDTH*tile +: TILE_WIDTH] = dob[TILE_WIDTH-1:0];

            DP16KD #(
                .DATA_WIDTH_A        (TILE_WIDTH),
                .DATA_WIDTH_B        (TILE_WIDTH),
                .REGMODE_A           ("OUTREG"),
                .REGMODE_B           ("OUTREG"),
                .RESETMODE           ("ASYNC"),
                .ASYNC_RESET_RELEASE ("ASYNC"),
                .CSDECODE_A          ("0b000"),
                .CSDECODE_B          ("0b000"),
                .WRITEMODE_A         ("NORMAL"),
                .WRITEMODE_B         ("NORMAL"),
                .GSR                 ("DISABLED")
            ) block (
                .CLKA (a_clk), .CEA (a_en), .OCEA (1'b1), .WEA (a_write), .RSTA (1'b0),
                .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
                .ADA0  (a_address[0]), .ADA1  (a_address[1]), .ADA2  (a_address[2]),
                .ADA3  (a_address[3]), .ADA4  (a_address[4]), .ADA5  (a_address[5]),
                .ADA6  (a_address[6]), .ADA7  (a_address[7]), .ADA8  (a_address[8]),
                .ADA9  (a_address[9]), .ADA10 (a_address[10]), .ADA11 (a_address[11]),
                .ADA12 (a_address[12]), .ADA13 (a_address[13]),
                .DIA0  (dia[0]), .DIA1  (dia[1]), .DIA2  (dia[2]), .DIA3  (dia[3]), .DIA4  (dia[4]),
                .DIA5  (dia[5]), .DIA6  (dia[6]), .DIA7  (dia[7]), .DIA8  (dia[8]), .DIA9  (dia[9]),
                .DIA10 (dia[10]), .DIA11 (dia[11]), .DIA12 (dia[12]), .DIA13 (dia[13]), .DIA14 (dia[14]),
                .DIA15 (dia[15]), .DIA16 (dia[16]), .DIA17 (dia[17]),
                .DOA0  (doa[0]), .DOA1  (doa[1]), .DOA2  (doa[2]), .DOA3  (doa[3]), .DOA4  (doa[4]),
                .DOA5  (doa[5]), .DOA6  (doa[6]), .DOA7  (doa[7]), .DOA8  (doa[8]), .DOA9  (doa[9]),
                .DOA10 (doa[10]), .DOA11 (doa[11]), .DOA12 (doa[12]), .DOA13 (doa[13]), .DOA14 (doa[14]),
                .DOA15 (doa[15]), .DOA16 (doa[16]), .DOA17 (doa[17]),

                .CLKB (b_clk), .CEB (b_en), .OCEB (1'b1), .WEB (b_write), .RSTB (1'b0),
                .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
                .ADB0  (b_address[0]), .ADB1  (b_address[1]), .ADB2  (b_address[2]),
                .ADB3  (b_address[3]), .ADB4  (b_address[4]), .ADB5  (b_address[5]),
                .ADB6  (b_address[6]), .ADB7  (b_address[7]), .ADB8  (b_address[8]),
                .ADB9  (b_address[9]), .ADB10 (b_address[10]), .ADB11 (b_address[11]),
                .ADB12 (b_address[12]), .ADB13 (b_address[13]),
                .DIB0  (dib[0]), .DIB1  (dib[1]), .DIB2  (dib[2]), .DIB3  (dib[3]), .DIB4  (dib[4]),
                .DIB5  (dib[5]), .DIB6  (dib[6]), .DIB7  (dib[7]), .DIB8  (dib[8]), .DIB9  (dib[9]),
                .DIB10 (dib[10]), .DIB11 (dib[11]), .DIB12 (dib[12]), .DIB13 (dib[13]), .DIB14 (dib[14]),
                .DIB15 (dib[15]), .DIB16 (dib[16]), .DIB17 (dib[17]),
                .DOB0  (dob[0]), .DOB1  (dob[1]), .DOB2  (dob[2]), .DOB3  (dob[3]), .DOB4  (dob[4]),
                .DOB5  (dob[5]), .DOB6  (dob[6]), .DOB7  (dob[7]), .DOB8  (dob[8]), .DOB9  (dob[9]),
                .DOB10 (dob[10]), .DOB11 (dob[11]), .DOB12 (dob[12]), .DOB13 (dob[13]), .DOB14 (dob[14]),
                .DOB15 (dob[15]), .DOB16 (dob[16]), .DOB17 (dob[17])
            );
        end

    end

endmodule
