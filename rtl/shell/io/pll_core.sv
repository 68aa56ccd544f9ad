// ============================================================================
// pll_core.sv : core and decoder root clocks from the reference
// ============================================================================

module pll_core (
    input  logic ref_clk,
    output logic core_clk,
    output logic dec_root_clk,
    output logic locked
);

    // PFD 15.36 MHz, VCO 737.28 MHz, CLKOP 46.08 MHz, CLKOS 122.88 MHz
    (* FREQUENCY_PIN_CLKI  = "30.72" *)
    (* FREQUENCY_PIN_CLKOP = "46.08" *)
    (* FREQUENCY_PIN_CLKOS = "122.88" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (2),
        .CLKFB_DIV        (3),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (16),
        .CLKOP_CPHASE     (15),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (6),
        .CLKOS_CPHASE     (5),
        .CLKOS_FPHASE     (0)
    ) u_pll (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (ref_clk),
        .CLKOP        (core_clk),
        .CLKOS        (dec_root_clk),
        .CLKFB        (core_clk),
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
        .REFCLK       (),
        .CLKOS2       (),
        .CLKOS3       ()
    );

endmodule
