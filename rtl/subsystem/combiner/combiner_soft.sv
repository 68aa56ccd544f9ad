// ============================================================================
// combiner_soft.sv : despreading, LLRs and descrambling of one symbol
// ============================================================================

module combiner_soft (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              item_start,
    input  logic [30:0]       c_init,
    input  logic              format4,
    input  logic              occ_len4,
    input  logic              pi2bpsk,
    input  logic [7:0]        points,
    input  logic [15:0]       llr_gain,
    input  logic signed [6:0] gain_shift,

    input  logic              symbol_start,
    input  logic              symbol_last,

    output logic              ram_rd_en,
    output logic [7:0]        ram_rd_addr,
    input  logic [35:0]       ram_rd_data,

    output logic [3:0]        occ_k,
    input  logic [1:0]        occ_q,

    output logic              reading,
    output logic              busy,

    output logic              llr_valid,
    output logic signed [7:0] llr,
    output logic              llr_last
);

    localparam int QUEUE_DEPTH = 4;

    // ========================================================================
    // Reader
    // ========================================================================

    logic [7:0] symbols_per_copy;
    logic [2:0] copies;

    always_comb begin
        if (format4) begin
            symbols_per_copy = occ_len4 ? 8'd3 : 8'd6;
            copies           = occ_len4 ? 3'd4 : 3'd2;
        end else begin
            symbols_per_copy = points;
            copies           = 3'd1;
        end
    end

    logic [7:0] symbol, offset;
    logic [2:0] copy;
    logic       last_of_item;
    logic [2:0] in_flight;
    logic [2:0] queue_count;
    logic       symbol_open;
    logic       issue;

    assign issue = reading && (symbol_open || (3'(queue_count) + in_flight < 3'(QUEUE_DEPTH)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading      <= 1'b0;
            symbol       <= '0;
            offset       <= '0;
            copy         <= '0;
            last_of_item <= 1'b0;
            symbol_open  <= 1'b0;
        end else if (symbol_start) begin
            reading      <= 1'b1;
            symbol       <= '0;
            offset       <= '0;
            copy         <= '0;
            last_of_item <= symbol_last;
            symbol_open  <= 1'b0;
        end else if (issue) begin
            if (copy == copies - 3'd1) begin
                copy        <= '0;
                offset      <= '0;
                symbol_open <= 1'b0;
                symbol      <= symbol + 8'd1;
                if (symbol == symbols_per_copy - 8'd1)
                    reading <= 1'b0;
            end else begin
                copy        <= copy + 3'd1;
                offset      <= offset + symbols_per_copy;
                symbol_open <= 1'b1;
            end
        end
    end

    assign ram_rd_en   = issue;
    assign ram_rd_addr = symbol + offset;

    // ========================================================================
    // Despreading with conj(w) = j^-q
    // ========================================================================

    logic       read_valid, read_first, read_final, read_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_first <= 1'b0;
            read_final <= 1'b0;
            read_last  <= 1'b0;
        end else begin
            read_valid <= issue;
            read_first <= (copy == '0);
            read_final <= (copy == copies - 3'd1);
            read_last  <= last_of_item && (symbol == symbols_per_copy - 8'd1);
        end
    end

    // The OCC table is read with the soft buffer, so its word arrives with the value
    assign occ_k = format4 ? 4'(ram_rd_addr) : 4'd0;

    logic signed [17:0] value_re, value_im;
    logic signed [19:0] turned_re, turned_im, sum_re, sum_im;

    assign value_re = ram_rd_data[17:0];
    assign value_im = ram_rd_data[35:18];

    always_comb begin
        case (format4 ? occ_q : 2'd0)
            2'd0:    begin turned_re =  20'(value_re); turned_im =  20'(value_im); end
            2'd1:    begin turned_re =  20'(value_im); turned_im = -20'(value_re); end
            2'd2:    begin turned_re = -20'(value_re); turned_im = -20'(value_im); end
            default: begin turned_re = -20'(value_im); turned_im =  20'(value_re); end
        endcase
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            sum_re <= read_first ? turned_re : sum_re + turned_re;
            sum_im <= read_first ? turned_im : sum_im + turned_im;
        end
    end

    logic push;
    logic [40:0] push_data;

    assign push      = read_valid && read_final;
    assign push_data = {read_last,
                        read_first ? turned_im : sum_im + turned_im,
                        read_first ? turned_re : sum_re + turned_re};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_flight <= '0;
        else
            in_flight <= in_flight + 3'(issue && copy == '0) - 3'(push);
    end

    // ========================================================================
    // Symbol queue
    // ========================================================================

    logic        pop, queue_empty;
    logic [40:0] queue_head;

    combiner_fifo #(.WIDTH(41), .DEPTH(QUEUE_DEPTH)) queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (1'b0),
        .push      (push),
        .push_data (push_data),
        .pop       (pop),
        .head      (queue_head),
        .empty     (queue_empty),
        .count     (queue_count)
    );

    // ========================================================================
    // LLR emission
    // ========================================================================

    logic               emit_valid, emit_second, emit_last, parity;
    logic signed [19:0] emit_re, emit_im;
    logic               emit_done;
    logic               flip;

    logic scrambler_ready, mask_ready;

    assign emit_done = emit_valid && (pi2bpsk || emit_second);
    assign pop       = !queue_empty && scrambler_ready && mask_ready && (!emit_valid || emit_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_valid  <= 1'b0;
            emit_second <= 1'b0;
            emit_last   <= 1'b0;
            parity      <= 1'b0;
        end else begin
            if (item_start)
                parity <= 1'b0;
            else if (emit_done)
                parity <= !parity;

            if (pop) begin
                emit_valid  <= 1'b1;
                emit_second <= 1'b0;
                emit_last   <= queue_head[40];
            end else if (emit_done) begin
                emit_valid <= 1'b0;
            end else if (emit_valid) begin
                emit_second <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            emit_re <= queue_head[19:0];
            emit_im <= queue_head[39:20];
        end
    end

    logic signed [20:0] raw;

    always_comb begin
        if (pi2bpsk)
            raw = parity ? 21'(emit_im) - 21'(emit_re) : 21'(emit_re) + 21'(emit_im);
        else
            raw = emit_second ? 21'(emit_im) : 21'(emit_re);
    end

    combiner_scrambler scrambler (
        .clk     (clk),
        .rst_n   (rst_n),
        .load    (item_start),
        .c_init  (c_init),
        .advance (emit_valid),
        .ready   (scrambler_ready),
        .flip    (flip)
    );

    // ========================================================================
    // Gain and rounding shift of the item
    // ========================================================================

    // The shift is clamped to -8 .. 37 without changing any result. Below -8
    // every non-zero product saturates, and above 37 every product rounds to
    // zero, because its magnitude is below 2^36.
    function automatic logic [5:0] amount_of(input logic signed [6:0] value);
        if (value < -7'sd8)
            return 6'd0;
        if (value > 7'sd37)
            return 6'd45;
        return 6'(value + 7'sd8);
    endfunction

    logic [15:0] gain;
    logic [5:0]  amount;

    always_ff @(posedge clk) begin
        if (item_start) begin
            gain   <= llr_gain;
            amount <= amount_of(gain_shift);
        end
    end

    // Bits of the product at and above amount + 9 must all equal its sign.
    // Their mask is shifted into place one bit a clock after the item starts,
    // which is cheaper than decoding it, and no value is emitted before it is
    // complete.
    logic [45:0] above;
    logic [5:0]  mask_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mask_count <= '0;
        else if (item_start)
            mask_count <= amount_of(gain_shift) + 6'd9;
        else if (!mask_ready)
            mask_count <= mask_count - 6'd1;
    end

    always_ff @(posedge clk) begin
        if (item_start)
            above <= '1;
        else if (!mask_ready)
            above <= {above[44:0], 1'b0};
    end

    assign mask_ready = (mask_count == '0);

    logic               g1_valid, g1_flip, g1_last;
    logic signed [20:0] g1_raw;

    logic               g2_valid, g2_flip, g2_last;
    logic signed [36:0] g2_product;

    logic               g3_valid, g3_flip, g3_last, g3_over, g3_negative;
    logic signed [9:0]  g3_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g1_valid <= 1'b0;
            g2_valid <= 1'b0;
            g3_valid <= 1'b0;
        end else begin
            g1_valid <= emit_valid;
            g2_valid <= g1_valid;
            g3_valid <= g2_valid;
        end
    end

    // A 21 x 17 product, which synthesis splits over two multipliers
    always_ff @(posedge clk) begin
        g1_raw  <= raw;
        g1_flip <= flip;
        g1_last <= emit_done && emit_last;

        g2_product <= 37'(g1_raw * $signed({1'b0, gain}));
        g2_flip    <= g1_flip;
        g2_last    <= g1_last;
    end

    // Round half up by the shift as ((2^9 p >> amount) + 1) >> 1, with amount
    // the shift plus 8. Only ten bits of the shifted value are kept, and a
    // value that does not fit them saturates.
    logic signed [45:0] aligned, shifted;
    logic [45:0]        differs;

    assign aligned = {g2_product, 9'd0};
    assign shifted = aligned >>> amount;
    assign differs = aligned ^ {46{aligned[45]}};

    always_ff @(posedge clk) begin
        g3_window   <= shifted[9:0];
        g3_over     <= |(differs & above);
        g3_negative <= aligned[45];
        g3_flip     <= g2_flip;
        g3_last     <= g2_last;
    end

    logic signed [9:0] rounded;
    logic signed [7:0] bounded;

    always_comb begin
        rounded = (g3_window + 10'sd1) >>> 1;
        if (g3_over || g3_window > 10'sd254 || g3_window < -10'sd255)
            bounded = g3_negative ? -8'sd127 : 8'sd127;
        else
            bounded = rounded[7:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_valid <= 1'b0;
            llr       <= '0;
            llr_last  <= 1'b0;
        end else begin
            llr_valid <= g3_valid;
            llr       <= g3_flip ? -bounded : bounded;
            llr_last  <= g3_valid && g3_last;
        end
    end

    assign busy = reading || (in_flight != '0) || !queue_empty || emit_valid || g1_valid
                  || g2_valid || g3_valid || llr_valid;

endmodule
