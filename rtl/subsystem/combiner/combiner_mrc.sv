// ============================================================================
// combiner_mrc.sv : four-antenna maximum-ratio combining and scaling
// ============================================================================

module combiner_mrc (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               in_valid,
    input  logic [3:0][35:0]   grid_words,
    input  logic [3:0][35:0]   store_words,
    input  logic [4:0]         shift,

    output logic               out_valid,
    output logic signed [17:0] out_re,
    output logic signed [17:0] out_im
);

    logic [3:0] valid_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_pipe <= '0;
        else
            valid_pipe <= {valid_pipe[2:0], in_valid};
    end

    // ========================================================================
    // Operands and pre-adders
    // ========================================================================

    // Dropping the LSB of both operands keeps every pre-added term inside an
    // 18-bit multiplier port, so conj(H) r costs three multipliers, not four
    logic signed [16:0] r_re [4], r_im [4], h_re [4], h_im [4];
    logic signed [17:0] h_dif [4], r_dif [4], r_sum [4];
    logic signed [16:0] r_re_d [4], h_re_d [4], h_im_d [4];

    logic [143:0] grid_flat, store_flat;

    assign grid_flat  = grid_words;
    assign store_flat = store_words;

    always_comb begin
        for (int a = 0; a < 4; a++) begin
            r_re[a] = grid_flat[36*a+1 +: 17];
            r_im[a] = grid_flat[36*a+19 +: 17];
            h_re[a] = store_flat[36*a+1 +: 17];
            h_im[a] = store_flat[36*a+19 +: 17];
        end
    end

    always_ff @(posedge clk) begin
        for (int a = 0; a < 4; a++) begin
            h_dif[a]  <= 18'(h_re[a]) - 18'(h_im[a]);
            r_dif[a]  <= 18'(r_im[a]) - 18'(r_re[a]);
            r_sum[a]  <= 18'(r_re[a]) + 18'(r_im[a]);
            r_re_d[a] <= r_re[a];
            h_re_d[a] <= h_re[a];
            h_im_d[a] <= h_im[a];
        end
    end

    // ========================================================================
    // Products, summed in pairs straight from the multipliers
    // ========================================================================

    logic signed [36:0] k1_pair [2], k2_pair [2], k3_pair [2];
    logic signed [37:0] k1_sum, k2_sum, k3_sum;

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            k1_pair[p] <= 37'(r_re_d[2*p] * h_dif[2*p]) + 37'(r_re_d[2*p+1] * h_dif[2*p+1]);
            k2_pair[p] <= 37'(h_re_d[2*p] * r_dif[2*p]) + 37'(h_re_d[2*p+1] * r_dif[2*p+1]);
            k3_pair[p] <= 37'(h_im_d[2*p] * r_sum[2*p]) + 37'(h_im_d[2*p+1] * r_sum[2*p+1]);
        end
    end

    // ========================================================================
    // Antenna sum, rounding shift and saturation
    // ========================================================================

    always_ff @(posedge clk) begin
        k1_sum <= 38'(k1_pair[0]) + 38'(k1_pair[1]);
        k2_sum <= 38'(k2_pair[0]) + 38'(k2_pair[1]);
        k3_sum <= 38'(k3_pair[0]) + 38'(k3_pair[1]);
    end

    logic signed [38:0] sum_re, sum_im;

    always_ff @(posedge clk) begin
        sum_re <= 39'(k1_sum) + 39'(k3_sum);
        sum_im <= 39'(k1_sum) + 39'(k2_sum);
    end

    // Round half up as ((2 sum >> amount) + 1) >> 1, which keeps the rounding
    // adder at the output width and also holds for a shift of zero
    function automatic logic signed [17:0] finish(input logic signed [38:0] sum, input logic [4:0] amount);
        logic signed [39:0] floor_part;
        logic signed [19:0] rounded;
        floor_part = $signed({sum, 1'b0}) >>> amount;
        if (floor_part[39:18] != {22{floor_part[39]}})
            return floor_part[39] ? -18'sd131071 : 18'sd131071;
        rounded = (20'(signed'(floor_part[18:0])) + 20'sd1) >>> 1;
        if (rounded[19:17] == 3'b001 || (rounded[19:17] == 3'b111 && rounded[16:0] == '0))
            return rounded[19] ? -18'sd131071 : 18'sd131071;
        return rounded[17:0];
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_re    <= '0;
            out_im    <= '0;
        end else begin
            out_valid <= valid_pipe[3];
            out_re    <= finish(sum_re, shift);
            out_im    <= finish(sum_im, shift);
        end
    end

endmodule
