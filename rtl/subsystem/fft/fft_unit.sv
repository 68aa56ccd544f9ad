// ============================================================================
// fft_unit.sv : CP removal and FFT of four antennas
// ============================================================================

module fft_unit (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              smp_valid,
    input  logic [3:0][15:0]  smp_i,
    input  logic [3:0][15:0]  smp_q,
    input  logic [14:0]       smp_slot,
    input  logic              smp_slot_start,
    input  logic              smp_link_ok,

    output logic              bin_valid,
    output logic              bin_last,
    output logic              bin_abort,
    output logic [9:0]        bin_index,
    output logic [3:0][35:0]  bin_word,
    output logic [14:0]       bin_slot,
    output logic [3:0]        bin_symbol,
    output logic              bin_link_ok
);

    logic [3:0][13:0]      stage_step;
    logic [3:0][13:0][9:0] stage_pos;
    logic [9:0]        out_pos;

    fft_control u_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_valid      (smp_valid),
        .smp_slot       (smp_slot),
        .smp_slot_start (smp_slot_start),
        .smp_link_ok    (smp_link_ok),
        .stage_step     (stage_step),
        .stage_pos      (stage_pos),
        .out_valid      (bin_valid),
        .out_last       (bin_last),
        .out_abort      (bin_abort),
        .out_pos        (out_pos),
        .out_slot       (bin_slot),
        .out_symbol     (bin_symbol),
        .out_link_ok    (bin_link_ok)
    );

    // Output position is the bin number bit-reversed
    always_comb begin
        for (int b = 0; b < 10; b++)
            bin_index[b] = out_pos[9 - b];
    end

    // ========================================================================
    // Antenna datapaths
    // ========================================================================

    generate
        for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
            logic signed [15:0] sample_re, sample_im;
            logic signed [17:0] result_re, result_im;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sample_re <= '0;
                    sample_im <= '0;
                end else if (smp_valid) begin
                    sample_re <= smp_i[antenna];
                    sample_im <= smp_q[antenna];
                end
            end

            fft_datapath u_datapath (
                .clk        (clk),
                .rst_n      (rst_n),
                .stage_step (stage_step[antenna]),
                .stage_pos  (stage_pos[antenna]),
                .in_re      (sample_re),
                .in_im      (sample_im),
                .out_re     (result_re),
                .out_im     (result_im)
            );

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    bin_word[antenna] <= '0;
                else
                    bin_word[antenna] <= {result_im, result_re};
            end
        end
    endgenerate

endmodule
