// ============================================================================
// pll_sys.sv : Ethernet and SDRAM clocks from the board clock
// ============================================================================

module pll_sys (
    input  logic board_clk,
    output logic eth_clk,
    output logic eth_clk_90,
    output logic sdram_clk,
    output logic sdram_clk_pin,
    output logic locked
);

    // PFD 25 MHz, VCO 500 MHz. One VCO cycle is 90 degrees of eth_clk, and
    // the SDRAM pin clock lags sdram_clk by 2.5 VCO cycles (180 degrees).
    // The clock pin's own output path and trace, about 4.8 ns, then put its
    // edge at the SDRAM 0.2 ns ahead of the next sdram_clk edge.
    (* FREQUENCY_PIN_CLKI   = "25" *)
    (* FREQUENCY_PIN_CLKOP  = "125" *)
    (* FREQUENCY_PIN_CLKOS  = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "100" *)
    (* FREQUENCY_PIN_CLKOS3 = "100" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (4),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (4),
        .CLKOS_CPHASE     (4),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (5),
        .CLKOS2_CPHASE    (4),
        .CLKOS2_FPHASE    (0),
        .CLKOS3_ENABLE    ("ENABLED"),
        .CLKOS3_DIV       (5),
        .CLKOS3_CPHASE    (6),
        .CLKOS3_FPHASE    (4)
    ) u_pll (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (board_clk),
        .CLKOP        (eth_clk),
        .CLKOS        (eth_clk_90),
        .CLKOS2       (sdram_clk),
        .CLKOS3       (sdram_clk_pin),
        .CLKFB        (eth_clk),
        .CLKINTFB     (),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (locked),
        .INTLOCK      (),
        .REFCLK       ()
    );

endmodule
