// ============================================================================
// pll_sys.sv : behavioral PLL_SYS for simulation
// ============================================================================

`timescale 1ps/1ps

module pll_sys (
    input  logic board_clk,
    output logic eth_clk,
    output logic eth_clk_90,
    output logic sdram_clk,
    output logic sdram_clk_pin,
    output logic locked
);

    // ========================================================================
    // Board clock period
    // ========================================================================

    // The outputs follow the measured period, so that an offset of the board
    // oscillator reaches eth_clk and sdram_clk as it does through the PLL
    realtime board_period;

    initial begin : measure
        realtime rise;
        board_period = 40000.0;
        @(posedge board_clk);
        rise = $realtime;
        forever begin
            @(posedge board_clk);
            board_period = $realtime - rise;
            rise         = $realtime;
        end
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    // Every delay below is a fraction of the measured period, never zero
    // verilator lint_off ZERODLY

    // eth_clk and its 90-degree copy, in quarter periods of 125 MHz
    task automatic eth_clocks();
        realtime edge_at;
        edge_at = $realtime;
        forever begin
            for (int step = 0; step < 4; step++) begin
                edge_at += board_period / 20.0;
                #(edge_at - $realtime);
                case (step)
                    0:       eth_clk    = 1'b1;
                    1:       eth_clk_90 = 1'b1;
                    2:       eth_clk    = 1'b0;
                    default: eth_clk_90 = 1'b0;
                endcase
            end
        end
    endtask

    // sdram_clk and the SDRAM pin clock at 180 degrees, in half periods of 100 MHz
    task automatic sdram_clocks();
        realtime edge_at;
        edge_at = $realtime;
        forever begin
            edge_at += board_period / 8.0;
            #(edge_at - $realtime);
            sdram_clk     = 1'b1;
            sdram_clk_pin = 1'b0;
            edge_at += board_period / 8.0;
            #(edge_at - $realtime);
            sdram_clk     = 1'b0;
            sdram_clk_pin = 1'b1;
        end
    endtask

    // verilator lint_on ZERODLY

    initial begin
        eth_clk       = 1'b0;
        eth_clk_90    = 1'b0;
        sdram_clk     = 1'b0;
        sdram_clk_pin = 1'b0;
        locked        = 1'b0;
        repeat (2) @(posedge board_clk);
        fork
            eth_clocks();
            sdram_clocks();
            #100000 locked = 1'b1;
        join_none
    end

endmodule
