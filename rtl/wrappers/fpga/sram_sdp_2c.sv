// ============================================================================
// sram_sdp_2c.sv : simple dual-port SRAM, two clocks, inferred ECP5 block RAM
// ============================================================================

module sram_sdp_2c #(
    parameter int DEPTH = 512,
    parameter int WIDTH = 36,
    parameter bit OUTPUT_REG = 1'b0
) (
    input  logic                     wr_clk,
    input  logic                     wr_en,
    input  logic [$clog2(DEPTH)-1:0] wr_addr,
    input  logic [WIDTH-1:0]         wr_data,
    input  logic                     rd_clk,
    input  logic                     rd_en,
    input  logic [$clog2(DEPTH)-1:0] rd_addr,
    output logic [WIDTH-1:0]         rd_data
);

    logic [WIDTH-1:0] mem [DEPTH];

    if (!OUTPUT_REG) begin : g_inferred

        always_ff @(posedge wr_clk) begin
            if (wr_en)
                mem[wr_addr] <= wr_data;
        end

        always_ff @(posedge rd_clk) begin
            if (rd_en)
                rd_data <= mem[rd_addr];
        end

    end else begin : g_output_reg

        // yosys never maps a following flip-flop into the block's output
        // register, so the blocks are instantiated with REGMODE OUTREG. Port A
        // writes and port B reads, with the pins tied as yosys ties them.
        localparam int TILE_WIDTH = (WIDTH > 18 && DEPTH <= 512) ? 36
                                  : DEPTH <= 1024 ? 18 : DEPTH <= 2048 ? 9
                                  : DEPTH <= 4096 ? 4  : DEPTH <= 8192 ? 2 : 1;
        localparam int TILES      = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
        localparam int LOW_BITS   = TILE_WIDTH == 36 ? 5 : TILE_WIDTH == 18 ? 4 : TILE_WIDTH == 9 ? 3
                                  : TILE_WIDTH == 4  ? 2 : TILE_WIDTH == 2  ? 1 : 0;

        if (DEPTH > 16384) begin : g_too_deep
            $error("sram_sdp_2c: OUTPUT_REG supports at most 16384 words");
        end

        logic [TILES*TILE_WIDTH-1:0] write_word;
        logic [TILES*TILE_WIDTH-1:0] read_word;
        logic [13:0]                 write_address;
        logic [13:0]                 read_address;
        logic                        write_enable;

        assign write_word    = (TILES*TILE_WIDTH)'(wr_data);
        assign read_address  = 14'(rd_addr) << LOW_BITS;
        assign rd_data       = read_word[WIDTH-1:0];

        // Byte enables sit in the low address bits of the wide modes
        if (TILE_WIDTH == 36) begin : g_byte_enable_4
            assign write_address = (14'(wr_addr) << LOW_BITS) | {10'd0, {4{wr_en}}};
            assign write_enable  = 1'b1;
        end else if (TILE_WIDTH == 18) begin : g_byte_enable_2
            assign write_address = (14'(wr_addr) << LOW_BITS) | {12'd0, {2{wr_en}}};
            assign write_enable  = wr_en;
        end else begin : g_no_byte_enable
            assign write_address = 14'(wr_addr) << LOW_BITS;
            assign write_enable  = wr_en;
        end

        for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
            logic [17:0] dia, dib, doa, dob;

            if (TILE_WIDTH == 36) begin : g_wide
                assign dia = write_word[36*tile +: 18];
                assign dib = write_word[36*tile + 18 +: 18];
                assign read_word[36*tile +: 36] = {dob, doa};
            end else begin : g_narrow
                assign dia = 18'(write_word[TILE_WIDTH*tile +: TILE_WIDTH]);
                assign dib = '0;
                assign read_word[TILE_WIDTH*tile +: TILE_WIDTH] = dob[TILE_WIDTH-1:0];
            end

            DP16KD #(
                .DATA_WIDTH_A        (TILE_WIDTH),
                .DATA_WIDTH_B        (TILE_WIDTH),
                .REGMODE_A           ("OUTREG"),
                .REGMODE_B           ("OUTREG"),
                .RESETMODE           ("ASYNC"),
                .ASYNC_RESET_RELEASE ("ASYNC"),
                .CSDECODE_A          ("0b000"),
                .CSDECODE_B          ("0b000"),
                .WRITEMODE_A         (TILE_WIDTH == 36 ? "NORMAL" : "READBEFOREWRITE"),
                .WRITEMODE_B         (TILE_WIDTH == 36 ? "NORMAL" : "READBEFOREWRITE"),
                .GSR                 ("DISABLED")
            ) block (
                .CLKA (wr_clk), .CEA (1'b1), .OCEA (1'b1), .WEA (write_enable), .RSTA (1'b0),
                .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
                .ADA0 (write_address[0]),  .ADA1 (write_address[1]),  .ADA2 (write_address[2]),
                .ADA3 (write_address[3]),  .ADA4 (write_address[4]),  .ADA5 (write_address[5]),
                .ADA6 (write_address[6]),  .ADA7 (write_address[7]),  .ADA8 (write_address[8]),
                .ADA9 (write_address[9]),  .ADA10(write_address[10]), .ADA11(write_address[11]),
                .ADA12(write_address[12]), .ADA13(write_address[13]),
                .DIA0 (dia[0]),  .DIA1 (dia[1]),  .DIA2 (dia[2]),  .DIA3 (dia[3]),  .DIA4 (dia[4]),
                .DIA5 (dia[5]),  .DIA6 (dia[6]),  .DIA7 (dia[7]),  .DIA8 (dia[8]),  .DIA9 (dia[9]),
                .DIA10(dia[10]), .DIA11(dia[11]), .DIA12(dia[12]), .DIA13(dia[13]), .DIA14(dia[14]),
                .DIA15(dia[15]), .DIA16(dia[16]), .DIA17(dia[17]),
                .DOA0 (doa[0]),  .DOA1 (doa[1]),  .DOA2 (doa[2]),  .DOA3 (doa[3]),  .DOA4 (doa[4]),
                .DOA5 (doa[5]),  .DOA6 (doa[6]),  .DOA7 (doa[7]),  .DOA8 (doa[8]),  .DOA9 (doa[9]),
                .DOA10(doa[10]), .DOA11(doa[11]), .DOA12(doa[12]), .DOA13(doa[13]), .DOA14(doa[14]),
                .DOA15(doa[15]), .DOA16(doa[16]), .DOA17(doa[17]),

                .CLKB (rd_clk), .CEB (rd_en), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
                .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
                .ADB0 (read_address[0]),  .ADB1 (read_address[1]),  .ADB2 (read_address[2]),
                .ADB3 (read_address[3]),  .ADB4 (read_address[4]),  .ADB5 (read_address[5]),
                .ADB6 (read_address[6]),  .ADB7 (read_address[7]),  .ADB8 (read_address[8]),
                .ADB9 (read_address[9]),  .ADB10(read_address[10]), .ADB11(read_address[11]),
                .ADB12(read_address[12]), .ADB13(read_address[13]),
                .DIB0 (dib[0]),  .DIB1 (dib[1]),  .DIB2 (dib[2]),  .DIB3 (dib[3]),  .DIB4 (dib[4]),
                .DIB5 (dib[5]),  .DIB6 (dib[6]),  .DIB7 (dib[7]),  .DIB8 (dib[8]),  .DIB9 (dib[9]),
                .DIB10(dib[10]), .DIB11(dib[11]), .DIB12(dib[12]), .DIB13(dib[13]), .DIB14(dib[14]),
                .DIB15(dib[15]), .DIB16(dib[16]), .DIB17(dib[17]),
                .DOB0 (dob[0]),  .DOB1 (dob[1]),  .DOB2 (dob[2]),  .DOB3 (dob[3]),  .DOB4 (dob[4]),
                .DOB5 (dob[5]),  .DOB6 (dob[6]),  .DOB7 (dob[7]),  .DOB8 (dob[8]),  .DOB9 (dob[9]),
                .DOB10(dob[10]), .DOB11(dob[11]), .DOB12(dob[12]), .DOB13(dob[13]), .DOB14(dob[14]),
                .DOB15(dob[15]), .DOB16(dob[16]), .DOB17(dob[17])
            );
        end

    end

endmodule
