// ============================================================================
// grid_unit.sv : PRB map, slot grid buffer and grid read arbiter
// ============================================================================

module grid_unit (
    input  logic              clk,
    input  logic              rst_n,

    input  logic [6:0]        n_rb,

    input  logic              map_load,
    input  logic              map_buffer,
    input  logic [15:0][6:0]  map_prb,

    input  logic              bin_valid,
    input  logic              bin_last,
    input  logic              bin_abort,
    input  logic [9:0]        bin_index,
    input  logic [3:0][35:0]  bin_word,
    input  logic [14:0]       bin_slot,
    input  logic [3:0]        bin_symbol,
    input  logic              bin_link_ok,

    output logic              sym_done,
    output logic              sym_buffer,
    output logic [14:0]       sym_slot,
    output logic [3:0]        sym_index,
    output logic              sym_link_ok,

    input  logic              est_grid_req,
    input  logic              est_grid_buffer,
    input  logic [3:0]        est_grid_symbol,
    input  logic [3:0]        est_grid_column,
    input  logic [3:0]        est_grid_subcarrier,
    output logic              est_grid_gnt,
    output logic              est_grid_valid,

    input  logic              comb_grid_req,
    input  logic              comb_grid_buffer,
    input  logic [3:0]        comb_grid_symbol,
    input  logic [3:0]        comb_grid_column,
    input  logic [3:0]        comb_grid_subcarrier,
    output logic              comb_grid_gnt,
    output logic              comb_grid_valid,

    output logic [3:0][35:0]  grid_rd_data
);

    localparam int BLOCKS = 21;

    // Antenna a reaches only blocks 5a to 5a + 5, because its region starts
    // 5.25 blocks after the previous one
    function automatic logic [13:0] locate(input logic [11:0] offset, input int antenna);
        return 14'(offset) + 14'(2688 * antenna);
    endfunction

    // ========================================================================
    // Carrier and map registers
    // ========================================================================

    logic [9:0]            carrier_offset;
    logic [10:0]           carrier_width;
    logic [1:0][15:0][6:0] map_table;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_offset <= '0;
            carrier_width  <= '0;
            map_table      <= {32{7'd127}};
        end else begin
            carrier_offset <= 10'({n_rb, 2'b00}) + 10'({n_rb, 1'b0});
            carrier_width  <= 11'({n_rb, 3'b000}) + 11'({n_rb, 2'b00});
            if (map_load)
                map_table[map_buffer] <= map_prb;
        end
    end

    // ========================================================================
    // Write pipeline
    // ========================================================================

    typedef struct packed {
        logic         write;
        logic         last;
        logic         cut;
        logic [14:0]  slot;
        logic [3:0]   symbol;
        logic         link_ok;
    } tag_t;

    tag_t             tag_1, tag_2, tag_3, tag_4;
    logic             first_1, first_2;
    logic [3:0][35:0] word_1, word_2, word_3, word_4;
    logic [9:0]       carrier_1, carrier_2;
    logic [6:0]       prb_2;
    logic [3:0]       subcarrier_3;
    logic [15:0]      hit_3;
    logic [11:0]      offset_4;

    // Step 1: bin to carrier subcarrier
    logic [9:0] carrier_0;

    assign carrier_0 = bin_index + carrier_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_1     <= '0;
            first_1   <= 1'b0;
            word_1    <= '0;
            carrier_1 <= '0;
        end else begin
            tag_1.write   <= bin_valid && (11'(carrier_0) < carrier_width);
            first_1       <= bin_valid && bin_index == '0;
            tag_1.last    <= bin_last;
            tag_1.cut     <= bin_abort;
            tag_1.slot    <= bin_slot;
            tag_1.symbol  <= bin_symbol;
            tag_1.link_ok <= bin_link_ok;
            word_1        <= bin_word;
            carrier_1     <= carrier_0;
        end
    end

    // Step 2: PRB = carrier / 12, as (carrier / 4) x 171 / 512, exact below 1,024
    logic [7:0]  quarter_1;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] scaled_1;
    /* verilator lint_on UNUSEDSIGNAL */

    assign quarter_1 = carrier_1[9:2];
    assign scaled_1  = 16'({quarter_1, 7'b0}) + 16'({quarter_1, 5'b0}) + 16'({quarter_1, 3'b0})
                     + 16'({quarter_1, 1'b0}) + 16'(quarter_1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_2     <= '0;
            first_2   <= 1'b0;
            word_2    <= '0;
            carrier_2 <= '0;
            prb_2     <= '0;
        end else begin
            tag_2     <= tag_1;
            first_2   <= first_1;
            word_2    <= word_1;
            carrier_2 <= carrier_1;
            prb_2     <= scaled_1[15:9];
        end
    end

    // Step 3: column match
    // The map is copied when a symbol's first bin arrives and held for the
    // symbol, so a map load after a slot-number jump cannot reach a symbol
    // that is still draining
    logic [9:0]       prb_start_2;
    logic [15:0][6:0] symbol_map, lookup_map;

    assign prb_start_2 = 10'({prb_2, 3'b000}) + 10'({prb_2, 2'b00});
    assign lookup_map  = first_2 ? map_table[tag_2.slot[0]] : symbol_map;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            symbol_map <= {16{7'd127}};
        else if (first_2)
            symbol_map <= lookup_map;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_3        <= '0;
            word_3       <= '0;
            subcarrier_3 <= '0;
            hit_3        <= '0;
        end else begin
            tag_3        <= tag_2;
            word_3       <= word_2;
            subcarrier_3 <= 4'(carrier_2 - prb_start_2);
            for (int c = 0; c < 16; c++)
                hit_3[c] <= lookup_map[c] == prb_2;
        end
    end

    // Step 4: word offset within an antenna region
    logic [3:0] column_3;

    always_comb begin
        column_3 = '0;
        for (int c = 0; c < 16; c++)
            if (hit_3[c])
                column_3 = column_3 | 4'(c);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_4    <= '0;
            word_4   <= '0;
            offset_4 <= '0;
        end else begin
            tag_4       <= tag_3;
            tag_4.write <= tag_3.write && (hit_3 != '0);
            word_4      <= word_3;
            offset_4    <= 12'({tag_3.symbol, 7'b0}) + 12'({tag_3.symbol, 6'b0})
                         + 12'({column_3, 3'b000}) + 12'({column_3, 2'b00}) + 12'(subcarrier_3);
        end
    end

    // Step 5: RAM write ports
    logic [BLOCKS-1:0]       block_write;
    logic [BLOCKS-1:0][8:0]  block_row;
    logic [BLOCKS-1:0][35:0] block_word;
    logic                    write_buffer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_write  <= '0;
            block_row    <= '0;
            block_word   <= '0;
            write_buffer <= 1'b0;
        end else begin
            block_write  <= '0;
            write_buffer <= tag_4.slot[0];
            for (int a = 0; a < 4; a++) begin
                logic [13:0] address;
                address = locate(offset_4, a);
                for (int j = 0; j < 6; j++) begin
                    if (address[13:9] == 5'(5 * a + j)) begin
                        block_write[5 * a + j] <= tag_4.write;
                        block_row[5 * a + j]   <= address[8:0];
                        block_word[5 * a + j]  <= word_4[a];
                    end
                end
            end
        end
    end

    // ========================================================================
    // Symbol event
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_done    <= 1'b0;
            sym_buffer  <= 1'b0;
            sym_slot    <= '0;
            sym_index   <= '0;
            sym_link_ok <= 1'b0;
        end else begin
            sym_done    <= tag_4.last || tag_4.cut;
            sym_buffer  <= tag_4.slot[0];
            sym_slot    <= tag_4.slot;
            sym_index   <= tag_4.symbol;
            sym_link_ok <= tag_4.link_ok && !tag_4.cut;
        end
    end

    // ========================================================================
    // Read arbiter
    // ========================================================================

    // The estimator goes first, because the combiner works on the items the
    // estimator has finished and can wait
    assign est_grid_gnt  = est_grid_req;
    assign comb_grid_gnt = comb_grid_req && !est_grid_req;

    // ========================================================================
    // Read pipeline
    // ========================================================================

    logic       read_1, owner_1, buffer_1;
    logic [3:0] symbol_1, column_1, subcarrier_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_1       <= 1'b0;
            owner_1      <= 1'b0;
            buffer_1     <= 1'b0;
            symbol_1     <= '0;
            column_1     <= '0;
            subcarrier_1 <= '0;
        end else begin
            read_1  <= est_grid_gnt || comb_grid_gnt;
            owner_1 <= comb_grid_gnt;
            if (comb_grid_gnt) begin
                buffer_1     <= comb_grid_buffer;
                symbol_1     <= comb_grid_symbol;
                column_1     <= comb_grid_column;
                subcarrier_1 <= comb_grid_subcarrier;
            end else begin
                buffer_1     <= est_grid_buffer;
                symbol_1     <= est_grid_symbol;
                column_1     <= est_grid_column;
                subcarrier_1 <= est_grid_subcarrier;
            end
        end
    end

    logic [11:0] read_offset_1;

    assign read_offset_1 = 12'({symbol_1, 7'b0}) + 12'({symbol_1, 6'b0})
                         + 12'({column_1, 3'b000}) + 12'({column_1, 2'b00}) + 12'(subcarrier_1);

    logic [1:0][BLOCKS-1:0]  block_read;
    logic [BLOCKS-1:0][8:0]  block_read_row;
    logic [3:0][2:0]         pick_2, pick_3;
    logic                    read_2, read_3, owner_2, owner_3, buffer_2;
    logic [3:0]              buffer_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_read     <= '0;
            block_read_row <= '0;
            pick_2         <= '0;
            read_2         <= 1'b0;
            owner_2        <= 1'b0;
            buffer_2       <= 1'b0;
        end else begin
            block_read <= '0;
            read_2     <= read_1;
            owner_2    <= owner_1;
            buffer_2   <= buffer_1;
            for (int a = 0; a < 4; a++) begin
                logic [13:0] address;
                address = locate(read_offset_1, a);
                pick_2[a] <= 3'(address[13:9] - 5'(5 * a));
                for (int j = 0; j < 6; j++) begin
                    if (address[13:9] == 5'(5 * a + j)) begin
                        block_read[0][5 * a + j]  <= read_1 && !buffer_1;
                        block_read[1][5 * a + j]  <= read_1 && buffer_1;
                        block_read_row[5 * a + j] <= address[8:0];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_3  <= '0;
            read_3  <= 1'b0;
            owner_3 <= 1'b0;
        end else begin
            pick_3  <= pick_2;
            read_3  <= read_2;
            owner_3 <= owner_2;
        end
    end

    // One buffer select per antenna, kept apart in synthesis, so that each
    // drives only its own antenna's read multiplexer
    generate
        for (genvar a = 0; a < 4; a++) begin : g_buffer_copy
            (* keep *)
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    buffer_3[a] <= 1'b0;
                else
                    buffer_3[a] <= buffer_2;
            end
        end
    endgenerate

    // ========================================================================
    // Grid RAM, two buffers of 21 blocks
    // ========================================================================

    logic [1:0][BLOCKS-1:0][35:0] block_data;

    generate
        for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
            for (genvar block = 0; block < BLOCKS; block++) begin : g_block
                sram_sdp #(.DEPTH(512), .WIDTH(36)) u_ram (
                    .clk     (clk),
                    .wr_en   (block_write[block] && write_buffer == 1'(buffer)),
                    .wr_addr (block_row[block]),
                    .wr_data (block_word[block]),
                    .rd_en   (block_read[buffer][block]),
                    .rd_addr (block_read_row[block]),
                    .rd_data (block_data[buffer][block])
                );
            end
        end
    endgenerate

    // ========================================================================
    // Read data
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_rd_data    <= '0;
            est_grid_valid  <= 1'b0;
            comb_grid_valid <= 1'b0;
        end else begin
            est_grid_valid  <= read_3 && !owner_3;
            comb_grid_valid <= read_3 && owner_3;
            for (int a = 0; a < 4; a++)
                for (int j = 0; j < 6; j++)
                    if (pick_3[a] == 3'(j))
                        grid_rd_data[a] <= buffer_3[a] ? block_data[1][5 * a + j] : block_data[0][5 * a + j];
        end
    end

endmodule
