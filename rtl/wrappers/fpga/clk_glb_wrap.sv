// ============================================================================
// clk_glb_wrap.sv : clock onto a primary clock network, FPGA version
// ============================================================================
//
// A DCCA drives one of the device's 16 primary clock networks. Only networks 0
// to 7 reach the logic tiles' LSR and CE inputs and the block RAM clocks, and
// the place-and-route tool hands out the lowest free network to each buffer in
// turn, taking them in the reverse of the netlist's name order. Every clock of
// the top level therefore has an explicit buffer whose instance name sets that
// order (see the top level), and the network each buffer received is read back
// from the place-and-route log by scripts/check_globals.py.

module clk_glb_wrap (
    input  logic clk_in,
    output logic clk_out
);

    DCCA u_dcca (
        .CLKI (clk_in),
        .CE   (1'b1),
        .CLKO (clk_out)
    );

endmodule
