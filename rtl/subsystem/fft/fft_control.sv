// ============================================================================
// fft_control.sv : CP removal and stage timing for four FFTs
// ============================================================================

module fft_control (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              smp_valid,
    input  logic [14:0]       smp_slot,
    input  logic              smp_slot_start,
    input  logic              smp_link_ok,

    output logic [3:0][13:0]      stage_step,
    output logic [3:0][13:0][9:0] stage_pos,

    output logic              out_valid,
    output logic              out_last,
    output logic              out_abort,
    output logic [9:0]        out_pos,
    output logic [14:0]       out_slot,
    output logic [3:0]        out_symbol,
    output logic              out_link_ok
);

    localparam int LATENCY = 40;

    // Clock offset of each stage input and the butterfly delay ahead of it
    function automatic int stage_clock(input int stage);
        case (stage)
            0:       return 0;
            1:       return 2;
            2:       return 4;
            3:       return 9;
            4:       return 11;
            5:       return 13;
            6:       return 18;
            7:       return 20;
            8:       return 22;
            9:       return 27;
            10:      return 29;
            11:      return 31;
            12:      return 36;
            default: return 38;
        endcase
    endfunction

    function automatic int stage_delay(input int stage);
        case (stage)
            0:       return 0;
            1:       return 512;
            2, 3:    return 768;
            4:       return 896;
            5, 6:    return 960;
            7:       return 992;
            8, 9:    return 1008;
            10:      return 1016;
            11, 12:  return 1020;
            default: return 1022;
        endcase
    endfunction

    // Samples to skip after the slot-start sample, and between two windows
    localparam logic [6:0] FIRST_GAP = 7'd51;
    localparam logic [6:0] OTHER_GAP = 7'd72;

    // ========================================================================
    // Window timing
    // ========================================================================

    typedef enum logic [1:0] {IDLE, SKIP, WINDOW} phase_e;

    phase_e      phase;
    logic [6:0]  gap;
    logic [9:0]  count;
    logic [3:0]  symbol;
    logic [14:0] slot;
    logic        link_ok;
    logic        restart_pending;

    logic        step_0;
    logic [9:0]  pos_0;
    logic        restart_0;

    logic [14:0] pending_slot;
    logic [3:0]  pending_symbol;
    logic        pending_link_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase           <= IDLE;
            gap             <= '0;
            count           <= '0;
            symbol          <= '0;
            slot            <= '0;
            link_ok         <= 1'b0;
            restart_pending <= 1'b0;
            step_0          <= 1'b0;
            pos_0           <= '0;
            restart_0       <= 1'b0;
            pending_slot    <= '0;
            pending_symbol  <= '0;
            pending_link_ok <= 1'b0;
        end else begin
            step_0 <= 1'b0;

            if (smp_valid && smp_slot_start) begin
                // A window cut short leaves the pipeline out of step, so the next
                // window is tagged and everything still draining is dropped
                if (phase == WINDOW)
                    restart_pending <= 1'b1;
                phase  <= SKIP;
                gap    <= FIRST_GAP;
                symbol <= '0;
                slot   <= smp_slot;
            end else if (smp_valid) begin
                case (phase)
                    SKIP: begin
                        if (gap != 0) begin
                            gap <= gap - 7'd1;
                        end else begin
                            step_0          <= 1'b1;
                            pos_0           <= '0;
                            restart_0       <= restart_pending;
                            restart_pending <= 1'b0;
                            link_ok         <= smp_link_ok;
                            count           <= 10'd1;
                            phase           <= WINDOW;
                        end
                    end

                    WINDOW: begin
                        step_0    <= 1'b1;
                        pos_0     <= count;
                        restart_0 <= 1'b0;
                        link_ok   <= link_ok & smp_link_ok;
                        count     <= count + 10'd1;
                        if (count == 10'd1023) begin
                            pending_slot    <= slot;
                            pending_symbol  <= symbol;
                            pending_link_ok <= link_ok & smp_link_ok;
                            symbol          <= symbol + 4'd1;
                            gap             <= OTHER_GAP;
                            if (symbol == 4'd13)
                                phase <= IDLE;
                            else
                                phase <= SKIP;
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

    // ========================================================================
    // Stage timing line
    // ========================================================================

    logic [LATENCY:1]       step_delay;
    logic [LATENCY:1]       restart_delay;
    logic [LATENCY:1][9:0]  pos_delay;

    logic [LATENCY:0]       step_line;
    logic [LATENCY:0]       restart_line;
    logic [LATENCY:0][9:0]  pos_line;

    assign step_line    = {step_delay, step_0};
    assign restart_line = {restart_delay, restart_0};
    assign pos_line     = {pos_delay, pos_0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_delay    <= '0;
            restart_delay <= '0;
            pos_delay     <= '0;
        end else begin
            step_delay    <= step_line[LATENCY-1:0];
            restart_delay <= restart_line[LATENCY-1:0];
            pos_delay     <= pos_line[LATENCY-1:0];
        end
    end

    // Each antenna gets its own copy of the butterfly controls. Synthesis would
    // otherwise merge the identical control registers of the four datapaths,
    // and every enable and phase bit would then be one net across all four.
    // A copy is the delay line register one tap early, so it has the same value
    // as the tap in every clock, reset included. The rotators keep the shared
    // taps, so that their twiddle tables stay merged into one per stage.
    generate
        for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
            for (genvar stage = 0; stage < 14; stage++) begin : g_stage
                localparam int          CLOCK  = stage_clock(stage);
                localparam logic [9:0]  OFFSET = 10'(stage_delay(stage));

                if (CLOCK == 0 || stage % 3 == 2) begin : g_shared
                    assign stage_step[antenna][stage] = step_line[CLOCK];
                    assign stage_pos[antenna][stage]  = pos_line[CLOCK] - OFFSET;
                end else begin : g_copy
                    logic       step_copy;
                    logic [9:0] pos_copy;

                    (* keep *)
                    always_ff @(posedge clk or negedge rst_n) begin
                        if (!rst_n) begin
                            step_copy <= 1'b0;
                            pos_copy  <= 10'd0 - OFFSET;
                        end else begin
                            step_copy <= step_line[CLOCK - 1];
                            pos_copy  <= pos_line[CLOCK - 1] - OFFSET;
                        end
                    end

                    assign stage_step[antenna][stage] = step_copy;
                    assign stage_pos[antenna][stage]  = pos_copy;
                end
            end
        end
    endgenerate

    // ========================================================================
    // Output frame
    // ========================================================================

    // Output position m leaves with the input step of position m - 1, so
    // position 0 of a symbol leaves with that symbol's own last sample
    logic [9:0] leaving;
    logic       frame_open;

    assign leaving = pos_line[LATENCY] + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open  <= 1'b0;
            out_valid   <= 1'b0;
            out_last    <= 1'b0;
            out_abort   <= 1'b0;
            out_pos     <= '0;
            out_slot    <= '0;
            out_symbol  <= '0;
            out_link_ok <= 1'b0;
        end else begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
            out_abort <= 1'b0;

            if (step_line[LATENCY]) begin
                out_pos <= leaving;
                if (restart_line[LATENCY]) begin
                    out_abort  <= frame_open;
                    frame_open <= 1'b0;
                end else if (leaving == 10'd0) begin
                    frame_open  <= 1'b1;
                    out_valid   <= 1'b1;
                    out_slot    <= pending_slot;
                    out_symbol  <= pending_symbol;
                    out_link_ok <= pending_link_ok;
                end else begin
                    out_valid <= frame_open;
                    if (leaving == 10'd1023) begin
                        out_last   <= frame_open;
                        frame_open <= 1'b0;
                    end
                end
            end
        end
    end

endmodule
