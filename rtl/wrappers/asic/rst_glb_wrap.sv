// ============================================================================
// rst_glb_wrap.sv : active-low reset onto a chip-wide network, ASIC version
// ============================================================================
//
// Marks the root of a reset that reaches most flip-flops of a clock domain. In
// the ASIC flow the buffer tree behind it is built with the clock trees, so the
// RTL view is a plain connection.

module rst_glb_wrap (
    input  logic rst_in_n,
    output logic rst_out_n
);

    assign rst_out_n = rst_in_n;

endmodule
