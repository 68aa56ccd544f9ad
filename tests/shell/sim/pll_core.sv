// ============================================================================
// pll_core.sv : behavioral PLL_CORE for simulation
// ============================================================================

`timescale 1ps/1ps

module pll_core (
    input  logic ref_clk,
    output logic core_clk,
    output logic dec_root_clk,
    output logic locked
);

    // Free-running at the nominal periods, so ref_clk only gates lock
    initial begin
        core_clk     = 1'b0;
        dec_root_clk = 1'b0;
        locked       = 1'b0;
        @(posedge ref_clk);
        #100000 locked = 1'b1;
    end

    always #10851 core_clk = ~core_clk;
    always #4069 dec_root_clk = ~dec_root_clk;

endmodule
