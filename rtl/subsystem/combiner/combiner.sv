// ============================================================================
// combiner.sv : combining, inverse DFT and soft-bit accumulation
// ============================================================================

module combiner
    import pucch_pkg::*;
    import combiner_tables_pkg::*;
#(
    parameter int RETURN_DEPTH = 16
) (
    input  logic               clk,
    input  logic               rst_n,

    // Table port
    input  logic               tbl_we,
    input  logic [3:0]         tbl_id,
    input  logic [10:0]        tbl_addr,
    input  logic [31:0]        tbl_data,

    // Work items with their estimator output
    input  logic               in_valid,
    output logic               in_ready,
    input  work_item_t         in_item,
    input  estimate_out_t      in_estimate,
    input  logic [4:0]         in_scale_shift,
    input  logic [15:0]        in_llr_gain,
    input  logic signed [6:0]  in_gain_shift,

    // Grid read port
    output logic               grid_req,
    input  logic               grid_gnt,
    output logic               grid_buffer,
    output logic [3:0]         grid_symbol,
    output logic [3:0]         grid_column,
    output logic [3:0]         grid_subcarrier,
    input  logic               grid_rvalid,
    input  logic [3:0][35:0]   grid_rdata,

    // Estimate store read port
    output logic               store_req,
    input  logic               store_gnt,
    output logic [5:0]         store_unit,
    output logic               store_hop,
    output logic [3:0]         store_subcarrier,
    input  logic               store_rvalid,
    input  logic [3:0][35:0]   store_rdata,

    // Release of a cut context
    input  logic               rel_valid,
    input  logic [4:0]         rel_context,

    output logic               item_done,
    output logic [4:0]         done_context,
    output logic               done_final,

    output logic               trace_valid,
    output logic [4:0]         trace_context,
    output logic [12:0]        trace_index,
    output logic signed [7:0]  trace_llr,
    output logic signed [10:0] trace_acc,

    // Handoff buffer write side
    input  logic               hb_ready,
    input  logic [11:0]        hb_space,
    output logic               hb_wr_en,
    output logic [35:0]        hb_wr_data,
    output logic               hb_commit,
    output logic               hb_abort,

    output logic               alloc_error
);

    localparam int POINTS_MAX = 192;

    // ========================================================================
    // Table copies
    // ========================================================================

    logic [13:0] dmrs_word;
    logic [6:0]  occ_address;
    logic [1:0]  occ_word;
    logic        dmrs_read, occ_read;
    logic [4:0]  dmrs_address;

    sram_sdp #(.DEPTH(22), .WIDTH(14)) dmrs_table (
        .clk     (clk),
        .wr_en   (tbl_we && tbl_id == TABLE_DMRS_SYMBOLS && tbl_addr < 11'd22),
        .wr_addr (tbl_addr[4:0]),
        .wr_data (tbl_data[13:0]),
        .rd_en   (dmrs_read),
        .rd_addr (dmrs_address),
        .rd_data (dmrs_word)
    );

    sram_sdp #(.DEPTH(72), .WIDTH(2)) occ_table (
        .clk     (clk),
        .wr_en   (tbl_we && tbl_id == TABLE_OCC && tbl_addr < 11'd72),
        .wr_addr (tbl_addr[6:0]),
        .wr_data (tbl_data[1:0]),
        .rd_en   (occ_read),
        .rd_addr (occ_address),
        .rd_data (occ_word)
    );

    // ========================================================================
    // Item and controller state
    // ========================================================================

    typedef enum logic [3:0] {
        C_IDLE, C_SETUP, C_COUNT, C_START, C_WAIT_ACC, C_SYMBOL,
        C_FUSED, C_PASS_SETUP, C_PASS, C_WAIT_END
    } state_e;

    state_e        state;
    work_item_t    item;
    estimate_out_t estimate;
    user_cfg_t     cfg;
    plan_t         plan;

    // The item is taken only when its work is done, so the source holds it
    // stable for the whole item and no copy is kept here
    assign item     = in_item;
    assign estimate = in_estimate;

    logic [13:0] data_mask, remaining;
    logic [3:0]  symbol;
    logic        symbol_last;
    logic [1:0]  pass;
    logic [7:0]  written;

    logic acc_idle, acc_accepting, acc_lookup_held;
    logic soft_reading, soft_busy;

    assign cfg = item.cfg;

    // The DMRS symbols of the offered item are read while the controller waits
    // for it, so the word is there in the setup clock
    assign dmrs_read    = (state == C_IDLE);
    assign dmrs_address = 5'({cfg.n_symb - 4'd4, cfg.add_dmrs});

    logic [4:0] prbs;
    assign prbs = cfg.format4 ? 5'd1 : cfg.n_prb;

    logic [7:0] points;
    logic       last_pass;

    assign points    = plan.points;
    assign last_pass = (3'(pass) == plan.passes - 3'd1);

    // ========================================================================
    // Coded bits E
    // ========================================================================

    logic [3:0]  data_count, counted;
    logic [8:0]  symbol_bits;
    logic [12:0] coded;

    always_comb begin
        data_count = '0;
        for (int l = 0; l < 14; l++)
            data_count += 4'(data_mask[l]);

        if (cfg.format4)
            symbol_bits = cfg.occ_len4 ? 9'd3 : 9'd6;
        else
            symbol_bits = 9'(points);
        if (!cfg.pi2bpsk)
            symbol_bits = symbol_bits << 1;
    end

    // E is summed one data symbol a clock
    always_ff @(posedge clk) begin
        if (state == C_SETUP) begin
            coded   <= '0;
            counted <= '0;
        end else if (state == C_COUNT && counted != data_count) begin
            coded   <= coded + 13'(symbol_bits);
            counted <= counted + 4'd1;
        end
    end

    // ========================================================================
    // Next data symbol, and the phase rotator one symbol ahead
    // ========================================================================

    function automatic logic [3:0] lowest(input logic [13:0] mask);
        lowest = '0;
        for (int l = 13; l >= 0; l--)
            if (mask[l])
                lowest = 4'(l);
    endfunction

    logic [3:0]  next_l;
    logic [13:0] next_remaining;
    logic [3:0]  next_symbol;

    assign next_l         = lowest(remaining);
    assign next_remaining = remaining & ~(14'd1 << next_l);
    assign next_symbol    = cfg.start_symbol + next_l;

    logic [13:0] phase_remaining;
    logic [3:0]  phase_l, phase_symbol;
    logic [15:0] phase_angle;
    logic        phase_start, phase_done, phase_busy, phase_ready, phase_take;

    // theta0 + dtheta x symbol is stepped up one symbol a clock, since the
    // symbols of an item come in rising order
    logic [3:0] angle_symbol;

    always_comb begin
        phase_l      = lowest(phase_remaining);
        phase_symbol = cfg.start_symbol + phase_l;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_angle  <= '0;
            angle_symbol <= '0;
        end else if (state == C_START) begin
            phase_angle  <= estimate.theta0;
            angle_symbol <= '0;
        end else if (phase_remaining != '0 && angle_symbol != phase_symbol) begin
            phase_angle  <= phase_angle + estimate.dtheta;
            angle_symbol <= angle_symbol + 4'd1;
        end
    end

    logic signed [17:0] next_phase_re, next_phase_im, rot_re, rot_im;

    assign phase_take  = (state == C_SYMBOL) && (remaining != '0) && phase_ready;
    // The rotator of a symbol is used straight from its register during the
    // fused pass, so the next one is computed only in the other passes
    assign phase_start = (state == C_WAIT_ACC || state == C_SYMBOL || state == C_PASS_SETUP
                          || state == C_PASS)
                         && (phase_remaining != '0) && (angle_symbol == phase_symbol)
                         && !phase_busy && !phase_done && !phase_ready;

    combiner_phase phase (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (phase_start),
        .angle  (phase_angle),
        .busy   (phase_busy),
        .done   (phase_done),
        .rot_re (rot_re),
        .rot_im (rot_im)
    );

    // ========================================================================
    // Controller
    // ========================================================================

    logic fused_done, pass_done, soft_start, item_start, start_skip;

    // The skip test and the item start share one clock, so no release can
    // slip in between
    assign item_start = (state == C_START) && acc_idle;
    assign start_skip = !item.first && !acc_lookup_held;

    assign in_ready   = (state == C_WAIT_END) && !soft_busy && acc_idle;
    assign fused_done = (state == C_FUSED) && (written == points);
    assign pass_done  = (state == C_PASS) && (written == points);
    assign soft_start = pass_done && last_pass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= C_IDLE;
            plan        <= '0;
            data_mask   <= '0;
            remaining   <= '0;
            symbol      <= '0;
            symbol_last <= 1'b0;
            pass        <= '0;
        end else begin
            case (state)
                C_IDLE: begin
                    if (in_valid && acc_idle)
                        state <= C_SETUP;
                end
                C_SETUP: begin
                    plan      <= plan_of(prbs);
                    data_mask <= ~dmrs_word & 14'((15'd1 << cfg.n_symb) - 15'd1);
                    state     <= C_COUNT;
                end
                C_COUNT: begin
                    if (counted == data_count)
                        state <= C_START;
                end
                C_START: begin
                    if (acc_idle) begin
                        remaining <= data_mask;
                        if (start_skip)
                            state <= C_WAIT_END;
                        else
                            state <= C_WAIT_ACC;
                    end
                end
                C_WAIT_ACC: begin
                    if (acc_accepting)
                        state <= C_SYMBOL;
                end
                C_SYMBOL: begin
                    if (remaining == '0) begin
                        state <= C_WAIT_END;
                    end else if (phase_take) begin
                        remaining   <= next_remaining;
                        symbol      <= next_symbol;
                        symbol_last <= (next_remaining == '0);
                        pass        <= '0;
                        state       <= C_FUSED;
                    end
                end
                C_FUSED: begin
                    if (fused_done) begin
                        pass  <= 2'd1;
                        state <= C_PASS_SETUP;
                    end
                end
                C_PASS_SETUP: begin
                    if (!(last_pass && soft_reading))
                        state <= C_PASS;
                end
                C_PASS: begin
                    if (pass_done) begin
                        if (last_pass) begin
                            state <= C_SYMBOL;
                        end else begin
                            pass  <= pass + 2'd1;
                            state <= C_PASS_SETUP;
                        end
                    end
                end
                default: begin
                    if (in_ready)
                        state <= C_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_remaining <= '0;
            phase_ready     <= 1'b0;
            next_phase_re   <= '0;
            next_phase_im   <= '0;
        end else begin
            if (state == C_START)
                phase_remaining <= data_mask;
            else if (phase_start)
                phase_remaining <= phase_remaining & ~(14'd1 << phase_l);

            if (state == C_START) begin
                phase_ready <= 1'b0;
            end else if (phase_done) begin
                phase_ready   <= 1'b1;
                next_phase_re <= rot_re;
                next_phase_im <= rot_im;
            end else if (phase_take) begin
                phase_ready <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Grid and store requests of the fused pass
    // ========================================================================

    // A point's grid word is requested only after its store words are in, so
    // the grid words can go straight into the combining and only the store
    // words are queued
    logic [7:0] next_index;
    logic [7:0] order_word;
    logic       store_valid, store_take, store_load, grid_take, mrc_take;
    logic [3:0] store_offset, store_sub;
    logic [$clog2(RETURN_DEPTH):0] store_credit;
    logic [$clog2(RETURN_DEPTH):0] grid_allowed;

    assign store_take = store_req && store_gnt;
    assign store_load = (state == C_FUSED) && (next_index != points) && (!store_valid || store_take);

    always_ff @(posedge clk) begin
        order_word <= order_of(plan.order_base + 11'(store_load ? 8'(next_index + 8'd1) : next_index));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index   <= '0;
            store_valid  <= 1'b0;
            store_offset <= '0;
            store_sub    <= '0;
        end else if (state == C_SYMBOL) begin
            next_index  <= '0;
            store_valid <= 1'b0;
        end else if (store_load) begin
            store_valid  <= 1'b1;
            store_offset <= order_word[7:4];
            store_sub    <= order_word[3:0];
            next_index   <= next_index + 8'd1;
        end else if (store_take) begin
            store_valid <= 1'b0;
        end
    end

    assign store_req        = store_valid && (store_credit != '0);
    logic [95:0] units;

    assign units            = item.units;
    assign store_unit       = units[6*store_offset +: 6];
    assign store_hop        = item.hop;
    assign store_subcarrier = store_sub;

    // Store words queued or on their way; a queue entry leaves with its grid word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            store_credit <= ($clog2(RETURN_DEPTH)+1)'(RETURN_DEPTH);
        else
            store_credit <= store_credit - ($clog2(RETURN_DEPTH)+1)'(store_take)
                            + ($clog2(RETURN_DEPTH)+1)'(mrc_take);
    end

    // Positions of granted store reads wait here for their grid request
    logic [7:0] pending_head;
    logic       pending_empty;

    combiner_fifo #(.WIDTH(8), .DEPTH(RETURN_DEPTH)) pending_points (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (1'b0),
        .push      (store_take),
        .push_data ({store_offset, store_sub}),
        .pop       (grid_take),
        .head      (pending_head),
        .empty     (pending_empty),
        .count     ()
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            grid_allowed <= '0;
        else
            grid_allowed <= grid_allowed + ($clog2(RETURN_DEPTH)+1)'(store_rvalid)
                            - ($clog2(RETURN_DEPTH)+1)'(grid_take);
    end

    assign grid_req        = !pending_empty && (grid_allowed != '0);
    assign grid_take       = grid_req && grid_gnt;
    assign grid_buffer     = item.buffer;
    assign grid_symbol     = symbol;
    assign grid_column     = item.column + pending_head[7:4];
    assign grid_subcarrier = pending_head[3:0];

    // ========================================================================
    // Read data returns
    // ========================================================================

    // The LSB of every word is dropped by the combining, so it is not queued
    function automatic logic [135:0] narrow(input logic [143:0] words);
        for (int a = 0; a < 4; a++)
            narrow[34*a +: 34] = {words[36*a+19 +: 17], words[36*a+1 +: 17]};
    endfunction

    function automatic logic [143:0] widen(input logic [135:0] queued);
        for (int a = 0; a < 4; a++)
            widen[36*a +: 36] = {queued[34*a+17 +: 17], 1'b0, queued[34*a +: 17], 1'b0};
    endfunction

    logic [135:0] store_head;

    // Kept as an array, because the bypass of an SRAM version would cost
    // about 140 LUTs at this width
    combiner_fifo #(.WIDTH(136), .DEPTH(RETURN_DEPTH), .LOCAL_ARRAY(1'b1)) store_return (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (1'b0),
        .push      (store_rvalid),
        .push_data (narrow(store_rdata)),
        .pop       (mrc_take),
        .head      (store_head),
        .empty     (),
        .count     ()
    );

    assign mrc_take = grid_rvalid;

    // ========================================================================
    // Combining
    // ========================================================================

    logic               mrc_valid;
    logic signed [17:0] mrc_re, mrc_im;
    logic [7:0]         mrc_count;

    combiner_mrc mrc (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (mrc_take),
        .grid_words  (grid_rdata),
        .store_words (widen(store_head)),
        .shift       (in_scale_shift),
        .out_valid   (mrc_valid),
        .out_re      (mrc_re),
        .out_im      (mrc_im)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mrc_count <= '0;
        else if (state == C_SYMBOL)
            mrc_count <= '0;
        else if (mrc_valid)
            mrc_count <= mrc_count + 8'd1;
    end

    // ========================================================================
    // In-place pass reads and twiddles
    // ========================================================================

    logic [2:0] radix;
    logic [7:0] span, stride, length;
    logic [2:0] t;
    logic [7:0] j, block_base, t_offset, j_step, exponent, issued;
    logic       pass_read;

    logic [11:0] radices;
    logic [31:0] spans, strides;

    assign radices = plan.radix;
    assign spans   = plan.span;
    assign strides = plan.stride;
    assign radix   = radices[3*pass +: 3];
    assign span    = spans[8*pass +: 8];
    assign stride  = strides[8*pass +: 8];

    always_comb begin
        case (radix)
            3'd2:    length = span << 1;
            3'd3:    length = (span << 1) + span;
            3'd4:    length = span << 2;
            default: length = (span << 2) + span;
        endcase
    end

    assign pass_read = (state == C_PASS) && (issued != points);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t          <= '0;
            j          <= '0;
            block_base <= '0;
            t_offset   <= '0;
            j_step     <= '0;
            exponent   <= '0;
            issued     <= '0;
        end else if (state == C_PASS_SETUP) begin
            t          <= '0;
            j          <= '0;
            block_base <= '0;
            t_offset   <= '0;
            j_step     <= '0;
            exponent   <= '0;
            issued     <= '0;
        end else if (pass_read) begin
            issued <= issued + 8'd1;
            if (t == radix - 3'd1) begin
                t        <= '0;
                t_offset <= '0;
                exponent <= '0;
                if (j == span - 8'd1) begin
                    j          <= '0;
                    j_step     <= '0;
                    block_base <= block_base + length;
                end else begin
                    j      <= j + 8'd1;
                    j_step <= j_step + stride;
                end
            end else begin
                t        <= t + 3'd1;
                t_offset <= t_offset + span;
                exponent <= exponent + j_step;
            end
        end
    end

    logic [7:0] read_address;
    assign read_address = block_base + t_offset + j;

    // Quarter-wave fold of exp(+j 2 pi m / N)
    logic [7:0]  quarter;
    logic [1:0]  quadrant, quadrant_d;
    logic [7:0]  folded;
    logic [35:0] twiddle_word;

    assign quarter = 8'(plan.quarter);

    always_comb begin
        quadrant = 2'(exponent >= quarter) + 2'(exponent >= (quarter << 1))
                   + 2'(exponent >= ((quarter << 1) + quarter));
        case (quadrant)
            2'd0:    folded = exponent;
            2'd1:    folded = exponent - quarter;
            2'd2:    folded = exponent - (quarter << 1);
            default: folded = exponent - ((quarter << 1) + quarter);
        endcase
    end

    logic       read_valid;
    logic [7:0] read_address_d;

    always_ff @(posedge clk) begin
        twiddle_word   <= twiddle_of(plan.twiddle_base + 9'(folded));
        quadrant_d     <= quadrant;
        read_address_d <= read_address;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= pass_read;
    end

    logic signed [17:0] base_re, base_im, twiddle_re, twiddle_im;

    assign base_re = twiddle_word[17:0];
    assign base_im = twiddle_word[35:18];

    always_comb begin
        case (quadrant_d)
            2'd0:    begin twiddle_re = base_re;  twiddle_im = base_im;  end
            2'd1:    begin twiddle_re = -base_im; twiddle_im = base_re;  end
            2'd2:    begin twiddle_re = -base_re; twiddle_im = -base_im; end
            default: begin twiddle_re = base_im;  twiddle_im = -base_re; end
        endcase
    end

    // ========================================================================
    // Work and soft-value buffers
    // ========================================================================

    logic [35:0] work_rd_data, soft_rd_data;
    logic        soft_rd_en;
    logic [7:0]  soft_rd_addr;

    logic               bf_valid;
    logic signed [17:0] bf_re, bf_im;
    logic [7:0]         bf_addr;

    sram_sdp #(.DEPTH(POINTS_MAX), .WIDTH(36)) work_buffer (
        .clk     (clk),
        .wr_en   (bf_valid && !last_pass),
        .wr_addr (bf_addr),
        .wr_data ({bf_im, bf_re}),
        .rd_en   (pass_read),
        .rd_addr (read_address),
        .rd_data (work_rd_data)
    );

    sram_sdp #(.DEPTH(POINTS_MAX), .WIDTH(36)) soft_buffer (
        .clk     (clk),
        .wr_en   (bf_valid && last_pass),
        .wr_addr (bf_addr),
        .wr_data ({bf_im, bf_re}),
        .rd_en   (soft_rd_en),
        .rd_addr (soft_rd_addr),
        .rd_data (soft_rd_data)
    );

    // ========================================================================
    // Rotator and butterfly
    // ========================================================================

    logic               rot_in_valid, rot_valid;
    logic signed [17:0] rot_in_re, rot_in_im, rot_w_re, rot_w_im, rot_out_re, rot_out_im;

    always_comb begin
        if (state == C_FUSED) begin
            rot_in_valid = mrc_valid;
            rot_in_re    = mrc_re;
            rot_in_im    = mrc_im;
            rot_w_re     = next_phase_re;
            rot_w_im     = next_phase_im;
        end else begin
            rot_in_valid = read_valid;
            rot_in_re    = work_rd_data[17:0];
            rot_in_im    = work_rd_data[35:18];
            rot_w_re     = twiddle_re;
            rot_w_im     = twiddle_im;
        end
    end

    combiner_rotator rotator (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (rot_in_valid),
        .in_re     (rot_in_re),
        .in_im     (rot_in_im),
        .w_re      (rot_w_re),
        .w_im      (rot_w_im),
        .out_valid (rot_valid),
        .out_re    (rot_out_re),
        .out_im    (rot_out_im)
    );

    combiner_butterfly butterfly (
        .clk        (clk),
        .rst_n      (rst_n),
        .radix      (radix),
        .clear      (state == C_SYMBOL),
        .addr_valid (rot_in_valid),
        .addr       ((state == C_FUSED) ? mrc_count : read_address_d),
        .in_valid   (rot_valid),
        .in_re      (rot_out_re),
        .in_im      (rot_out_im),
        .out_valid  (bf_valid),
        .out_re     (bf_re),
        .out_im     (bf_im),
        .out_addr   (bf_addr)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            written <= '0;
        else if (state == C_SYMBOL || state == C_PASS_SETUP)
            written <= '0;
        else if (bf_valid)
            written <= written + 8'd1;
    end

    // ========================================================================
    // Soft values
    // ========================================================================

    logic [6:0]        occ_start;
    logic [3:0]        occ_k;
    logic              llr_valid, llr_last;
    logic signed [7:0] llr;

    assign occ_start = (cfg.occ_len4 ? 7'd24 : 7'd0) + 7'({cfg.occ_index, 3'd0}) + 7'({cfg.occ_index, 2'd0});
    assign occ_read    = soft_rd_en;
    assign occ_address = occ_start + 7'(occ_k);

    combiner_soft soft_values (
        .clk          (clk),
        .rst_n        (rst_n),
        .item_start   (item_start),
        .c_init       ({cfg.rnti, 5'd0, cfg.data_id}),
        .format4      (cfg.format4),
        .occ_len4     (cfg.occ_len4),
        .pi2bpsk      (cfg.pi2bpsk),
        .points       (points),
        .llr_gain     (in_llr_gain),
        .gain_shift   (in_gain_shift),
        .symbol_start (soft_start),
        .symbol_last  (symbol_last),
        .ram_rd_en    (soft_rd_en),
        .ram_rd_addr  (soft_rd_addr),
        .ram_rd_data  (soft_rd_data),
        .occ_k        (occ_k),
        .occ_q        (occ_word),
        .reading      (soft_reading),
        .busy         (soft_busy),
        .llr_valid    (llr_valid),
        .llr          (llr),
        .llr_last     (llr_last)
    );

    // ========================================================================
    // Accumulation and handoff
    // ========================================================================

    combiner_accumulate accumulate (
        .clk               (clk),
        .rst_n             (rst_n),
        .item_start        (item_start),
        .item_context      (item.entry),
        .item_first        (item.first),
        .item_final        (item.final_rep),
        .item_record       (item.final_rep && item.link_ok && !start_skip),
        .item_skip         (start_skip),
        .item_reps_log2    (cfg.reps_log2),
        .item_coded        (coded),
        .item_slot         (item.slot),
        .item_payload_bits (cfg.payload_bits),
        .idle              (acc_idle),
        .accepting         (acc_accepting),
        .lookup_context    (item.entry),
        .lookup_held       (acc_lookup_held),
        .llr_valid         (llr_valid),
        .llr               (llr),
        .llr_last          (llr_last),
        .rel_valid         (rel_valid),
        .rel_context       (rel_context),
        .done_valid        (item_done),
        .done_context      (done_context),
        .done_final        (done_final),
        .trace_valid       (trace_valid),
        .trace_context     (trace_context),
        .trace_index       (trace_index),
        .trace_llr         (trace_llr),
        .trace_acc         (trace_acc),
        .hb_ready          (hb_ready),
        .hb_space          (hb_space),
        .hb_wr_en          (hb_wr_en),
        .hb_wr_data        (hb_wr_data),
        .hb_commit         (hb_commit),
        .hb_abort          (hb_abort),
        .alloc_error       (alloc_error)
    );

endmodule
