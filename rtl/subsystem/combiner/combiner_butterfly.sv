// ============================================================================
// combiner_butterfly.sv : radix 2, 3, 4 and 5 inverse butterfly
// ============================================================================

module combiner_butterfly (
    input  logic               clk,
    input  logic               rst_n,

    input  logic [2:0]         radix,
    input  logic               clear,

    input  logic               addr_valid,
    input  logic [7:0]         addr,

    input  logic               in_valid,
    input  logic signed [17:0] in_re,
    input  logic signed [17:0] in_im,

    output logic               out_valid,
    output logic signed [17:0] out_re,
    output logic signed [17:0] out_im,
    output logic [7:0]         out_addr
);

    typedef logic signed [23:0] wide_t;
    typedef logic signed [19:0] sum_t;

    // Q14 constants: sqrt(3)/2, then (cos 72 - cos 144)/2, sin 72,
    // sin 72 - sin 144 and sin 72 + sin 144 for the radix-5 form
    localparam logic signed [15:0] RADIX3_SIN     = 16'sd14189;
    localparam logic signed [15:0] RADIX5_COS     = 16'sd9159;
    localparam logic signed [15:0] RADIX5_SIN1    = 16'sd15582;
    localparam logic signed [15:0] RADIX5_SIN_DIF = 16'sd5952;
    localparam logic signed [15:0] RADIX5_SIN_SUM = 16'sd25212;

    // ========================================================================
    // Collection: five running sums per group
    // ========================================================================

    // Sign of input t in sum s: 0 unused, 1 added, 2 subtracted
    //   radix 2: x0 + x1, x0 - x1
    //   radix 4: x0 + x2, x0 - x2, x1 + x3, x1 - x3
    //   radix 3: x1 + x2, x1 - x2
    //   radix 5: x1 + x2 + x3 + x4, x1 - x2 - x3 + x4, x1 + x2 - x3 - x4, x2 - x3, x1 - x4
    function automatic logic [1:0] term(input logic [2:0] r, input logic [2:0] t, input int s);
        logic [4:0][1:0] code;
        code = '0;
        case (r)
            3'd2: case (t)
                3'd0: code = {2'd0, 2'd0, 2'd0, 2'd1, 2'd1};
                3'd1: code = {2'd0, 2'd0, 2'd0, 2'd2, 2'd1};
                default: ;
            endcase
            3'd4: case (t)
                3'd0: code = {2'd0, 2'd0, 2'd0, 2'd1, 2'd1};
                3'd1: code = {2'd0, 2'd1, 2'd1, 2'd0, 2'd0};
                3'd2: code = {2'd0, 2'd0, 2'd0, 2'd2, 2'd1};
                3'd3: code = {2'd0, 2'd2, 2'd1, 2'd0, 2'd0};
                default: ;
            endcase
            3'd3: case (t)
                3'd1: code = {2'd0, 2'd0, 2'd0, 2'd1, 2'd1};
                3'd2: code = {2'd0, 2'd0, 2'd0, 2'd2, 2'd1};
                default: ;
            endcase
            default: case (t)
                3'd1: code = {2'd1, 2'd0, 2'd1, 2'd1, 2'd1};
                3'd2: code = {2'd0, 2'd1, 2'd1, 2'd2, 2'd1};
                3'd3: code = {2'd0, 2'd2, 2'd2, 2'd2, 2'd1};
                3'd4: code = {2'd2, 2'd0, 2'd2, 2'd1, 2'd1};
                default: ;
            endcase
        endcase
        return code[s];
    endfunction

    logic [2:0] count;
    logic       complete;
    sum_t       sum_re [5], sum_im [5], next_re [5], next_im [5];
    sum_t       x0_re, x0_im;

    assign complete = in_valid && (count == radix - 3'd1);

    // The sums are cleared as a group completes, so the first input adds to zero
    always_comb begin
        for (int s = 0; s < 5; s++) begin
            case (term(radix, count, s))
                2'd1:    begin next_re[s] = sum_re[s] + sum_t'(in_re); next_im[s] = sum_im[s] + sum_t'(in_im); end
                2'd2:    begin next_re[s] = sum_re[s] - sum_t'(in_re); next_im[s] = sum_im[s] - sum_t'(in_im); end
                default: begin next_re[s] = sum_re[s];                 next_im[s] = sum_im[s];                 end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= '0;
        else if (clear)
            count <= '0;
        else if (in_valid)
            count <= complete ? 3'd0 : count + 3'd1;
    end

    // A synchronous clear only, so it maps onto the flip-flops' own reset input
    always_ff @(posedge clk) begin
        if (clear || complete) begin
            for (int k = 0; k < 5; k++) begin
                sum_re[k] <= '0;
                sum_im[k] <= '0;
            end
        end else if (in_valid) begin
            for (int k = 0; k < 5; k++) begin
                sum_re[k] <= next_re[k];
                sum_im[k] <= next_im[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            if (count == '0) begin
                x0_re <= sum_t'(in_re);
                x0_im <= sum_t'(in_im);
            end
        end
    end

    // ========================================================================
    // Group registers and constant products, one a clock
    // ========================================================================

    logic       m_load;
    logic [2:0] m_radix;
    sum_t       m_re [5], m_im [5];
    sum_t       m_x0_re, m_x0_im;
    logic [2:0] m_step, m_products;
    logic       m_busy;

    assign m_load = complete && !clear;

    always_comb begin
        case (m_radix)
            3'd3:    m_products = 3'd1;
            3'd5:    m_products = 3'd4;
            default: m_products = 3'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (m_load) begin
            m_radix <= radix;
            for (int k = 0; k < 5; k++) begin
                m_re[k] <= next_re[k];
                m_im[k] <= next_im[k];
            end
            m_x0_re <= x0_re;
            m_x0_im <= x0_im;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_busy <= 1'b0;
            m_step <= '0;
        end else if (clear) begin
            m_busy <= 1'b0;
            m_step <= '0;
        end else if (m_load) begin
            m_busy <= 1'b1;
            m_step <= '0;
        end else if (m_busy) begin
            m_step <= m_step + 3'd1;
            if (m_step == m_products)
                m_busy <= 1'b0;
        end
    end

    // Operand and constant of product m_step (radix 3: one, radix 5: four)
    logic               issue;
    logic [1:0]         issue_index;
    logic signed [19:0] operand_re, operand_im;
    logic signed [17:0] op_high_re, op_high_im;
    logic [17:0]        op_low_re, op_low_im;
    logic signed [15:0] op_constant;
    logic [2:0]         constant_index;
    logic               op_valid, product_valid;
    logic [1:0]         op_index, product_index;

    assign issue       = m_busy && (m_step < m_products);
    assign issue_index = m_step[1:0];

    // The operands are 20 bits wide, so only their upper 18 bits go to the
    // multiplier. The two low bits times the constant, with the rounding
    // term, come from this table, which saves a multiplier per product.
    function automatic logic [17:0] low_term(input logic signed [15:0] constant, input int low);
        return 18'(low * int'(constant) + 8192);
    endfunction

    function automatic logic [71:0] low_terms(input logic signed [15:0] constant);
        return {low_term(constant, 3), low_term(constant, 2), low_term(constant, 1), low_term(constant, 0)};
    endfunction

    localparam logic [359:0] LOW_TERMS = {
        low_terms(RADIX5_SIN_SUM), low_terms(RADIX5_SIN_DIF), low_terms(RADIX5_SIN1),
        low_terms(RADIX5_COS), low_terms(RADIX3_SIN)
    };

    localparam logic [79:0] CONSTANTS = {
        RADIX5_SIN_SUM, RADIX5_SIN_DIF, RADIX5_SIN1, RADIX5_COS, RADIX3_SIN
    };

    assign constant_index = (m_radix == 3'd3) ? 3'd0 : 3'd1 + 3'(issue_index);
    assign operand_re     = m_re[3'd1 + 3'(issue_index)];
    assign operand_im     = m_im[3'd1 + 3'(issue_index)];

    always_ff @(posedge clk) begin
        op_high_re  <= 18'(operand_re >>> 2);
        op_high_im  <= 18'(operand_im >>> 2);
        op_low_re   <= LOW_TERMS[18*{constant_index, operand_re[1:0]} +: 18];
        op_low_im   <= LOW_TERMS[18*{constant_index, operand_im[1:0]} +: 18];
        op_constant <= CONSTANTS[16*constant_index +: 16];
        op_index    <= issue_index;
    end

    logic signed [35:0] product_re, product_im;
    wide_t              p_re [4], p_im [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid      <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            op_valid      <= issue;
            product_valid <= op_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_re    <= (36'(op_high_re * op_constant) <<< 2) + 36'(op_low_re);
        product_im    <= (36'(op_high_im * op_constant) <<< 2) + 36'(op_low_im);
        product_index <= op_index;
        if (product_valid) begin
            p_re[product_index] <= wide_t'(product_re >>> 14);
            p_im[product_index] <= wide_t'(product_im >>> 14);
        end
    end

    // ========================================================================
    // Bases once the operands are issued
    // ========================================================================

    logic       w_load;
    logic [2:0] w_radix;
    wide_t      w_re [4], w_im [4];

    assign w_load = m_busy && (m_step == m_products);

    // Radix 3 works at twice and radix 5 at four times the input scale
    logic [1:0] scale;
    wide_t      top_re, top_im, base_re, base_im;

    always_comb begin
        scale   = (m_radix == 3'd5) ? 2'd2 : 2'd1;
        top_re  = wide_t'(m_x0_re) + wide_t'(m_re[0]);
        top_im  = wide_t'(m_x0_im) + wide_t'(m_im[0]);
        base_re = (wide_t'(m_x0_re) <<< scale) - wide_t'(m_re[0]);
        base_im = (wide_t'(m_x0_im) <<< scale) - wide_t'(m_im[0]);
    end

    always_ff @(posedge clk) begin
        if (w_load) begin
            w_radix <= m_radix;
            for (int s = 0; s < 4; s++) begin
                w_re[s] <= wide_t'(m_re[s]);
                w_im[s] <= wide_t'(m_im[s]);
            end
            if (m_radix == 3'd3 || m_radix == 3'd5) begin
                w_re[0] <= top_re <<< scale;
                w_im[0] <= top_im <<< scale;
                w_re[1] <= base_re;
                w_im[1] <= base_im;
            end
        end
    end

    // ========================================================================
    // Output terms once the products are in
    // ========================================================================

    logic [1:0] e_delay;
    logic       e_load;
    logic [2:0] e_radix;
    wide_t      e_p_re [3], e_p_im [3], e_q_re [2], e_q_im [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            e_delay <= '0;
        else if (clear)
            e_delay <= '0;
        else
            e_delay <= {e_delay[0], w_load};
    end

    assign e_load = e_delay[1];

    always_ff @(posedge clk) begin
        if (e_load) begin
            e_radix <= w_radix;
            case (w_radix)
                3'd4: begin
                    e_p_re[0] <= w_re[0];
                    e_p_im[0] <= w_im[0];
                    e_p_re[1] <= w_re[1];
                    e_p_im[1] <= w_im[1];
                    e_q_re[0] <= w_re[2];
                    e_q_im[0] <= w_im[2];
                    e_q_re[1] <= w_re[3];
                    e_q_im[1] <= w_im[3];
                end
                3'd3: begin
                    e_p_re[0] <= w_re[0];
                    e_p_im[0] <= w_im[0];
                    e_p_re[1] <= w_re[1];
                    e_p_im[1] <= w_im[1];
                    e_q_re[0] <= p_re[0] <<< 1;
                    e_q_im[0] <= p_im[0] <<< 1;
                end
                3'd5: begin
                    e_p_re[0] <= w_re[0];
                    e_p_im[0] <= w_im[0];
                    e_p_re[1] <= w_re[1] + (p_re[0] <<< 2);
                    e_p_im[1] <= w_im[1] + (p_im[0] <<< 2);
                    e_p_re[2] <= w_re[1] - (p_re[0] <<< 2);
                    e_p_im[2] <= w_im[1] - (p_im[0] <<< 2);
                    e_q_re[0] <= (p_re[1] - p_re[2]) <<< 2;
                    e_q_im[0] <= (p_im[1] - p_im[2]) <<< 2;
                    e_q_re[1] <= (p_re[3] - p_re[1]) <<< 2;
                    e_q_im[1] <= (p_im[3] - p_im[1]) <<< 2;
                end
                default: begin
                    e_p_re[0] <= w_re[0];
                    e_p_im[0] <= w_im[0];
                    e_p_re[1] <= w_re[1];
                    e_p_im[1] <= w_im[1];
                end
            endcase
        end
    end

    // ========================================================================
    // Output, one point a clock
    // ========================================================================

    logic [2:0] emit, emit_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit       <= '0;
            emit_count <= '0;
        end else if (clear) begin
            emit       <= '0;
            emit_count <= '0;
        end else if (e_load) begin
            emit       <= '0;
            emit_count <= w_radix;
        end else if (emit != emit_count) begin
            emit <= emit + 3'd1;
        end
    end

    // Point k = p[p_sel] + or - q[q_sel], where q is first turned by j for
    // the odd points of radix 4 and for every q of radix 3 and 5
    logic [1:0] p_sel;
    logic       q_use, q_sel, q_minus, q_turn;
    logic [2:0] shift;

    always_comb begin
        p_sel   = '0;
        q_use   = 1'b0;
        q_sel   = 1'b0;
        q_minus = 1'b0;
        q_turn  = (e_radix != 3'd4) || emit[0];
        case (e_radix)
            3'd2: begin
                p_sel = 2'(emit[0]);
                shift = 3'd1;
            end
            3'd4: begin
                p_sel   = 2'(emit[0]);
                q_use   = 1'b1;
                q_sel   = emit[0];
                q_minus = emit[1];
                shift   = 3'd2;
            end
            3'd3: begin
                p_sel   = (emit == '0) ? 2'd0 : 2'd1;
                q_use   = (emit != '0);
                q_minus = (emit == 3'd2);
                shift   = 3'd3;
            end
            default: begin
                case (emit)
                    3'd0:    p_sel = 2'd0;
                    3'd1,
                    3'd4:    p_sel = 2'd1;
                    default: p_sel = 2'd2;
                endcase
                q_use   = (emit != '0);
                q_sel   = (emit == 3'd2 || emit == 3'd3);
                q_minus = (emit == 3'd3 || emit == 3'd4);
                shift   = 3'd5;
            end
        endcase
    end

    function automatic logic signed [17:0] finish(input wide_t raw, input logic [2:0] amount);
        wide_t              floor_part;
        logic signed [19:0] rounded;
        floor_part = raw >>> (amount - 3'd1);
        if (floor_part[23:18] != {6{floor_part[23]}})
            return floor_part[23] ? -18'sd131071 : 18'sd131071;
        rounded = (20'(signed'(floor_part[18:0])) + 20'sd1) >>> 1;
        if (rounded[19:17] == 3'b001 || (rounded[19:17] == 3'b111 && rounded[16:0] == '0))
            return rounded[19] ? -18'sd131071 : 18'sd131071;
        return rounded[17:0];
    endfunction

    wide_t point_re, point_im, q_re, q_im;
    logic  re_minus;

    always_comb begin
        q_re     = q_use ? (q_turn ? e_q_im[q_sel] : e_q_re[q_sel]) : '0;
        q_im     = q_use ? (q_turn ? e_q_re[q_sel] : e_q_im[q_sel]) : '0;
        re_minus = q_turn ? !q_minus : q_minus;
        point_re = re_minus ? e_p_re[p_sel] - q_re : e_p_re[p_sel] + q_re;
        point_im = q_minus ? e_p_im[p_sel] - q_im : e_p_im[p_sel] + q_im;
    end

    // Points leave in the order they arrive, so their addresses queue from the
    // rotator input on and skip the rotator pipeline
    logic [7:0] addr_head;

    combiner_fifo #(.WIDTH(8), .DEPTH(32)) addresses (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .push      (addr_valid),
        .push_data (addr),
        .pop       (!clear && (emit != emit_count)),
        .head      (addr_head),
        .empty     (),
        .count     ()
    );

    // The point sum and its rounding take one clock each
    logic       point_valid;
    wide_t      point_re_q, point_im_q;
    logic [2:0] shift_q;
    logic [7:0] addr_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            point_valid <= !clear && (emit != emit_count);
            out_valid   <= !clear && point_valid;
        end
    end

    always_ff @(posedge clk) begin
        point_re_q <= point_re;
        point_im_q <= point_im;
        shift_q    <= shift;
        addr_q     <= addr_head;
        out_re     <= finish(point_re_q, shift_q);
        out_im     <= finish(point_im_q, shift_q);
        out_addr   <= addr_q;
    end

endmodule
