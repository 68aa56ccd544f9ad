// ============================================================================
// rst_glb_wrap.sv : active-low reset onto a primary clock network, FPGA version
// ============================================================================
//
// The reset is carried active high on the network, because the flip-flops'
// reset input is active high: synthesis folds the inversion at the output into
// the inversion it places in front of every LSR input, so the DCCA output drives
// the LSR inputs with no LUT in between. See clk_glb_wrap for the choice of
// network.

module rst_glb_wrap (
    input  logic rst_in_n,
    output logic rst_out_n
);

    logic rst_global;

    DCCA u_dcca (
        .CLKI (!rst_in_n),
        .CE   (1'b1),
        .CLKO (rst_global)
    );

    assign rst_out_n = !rst_global;

endmodule
