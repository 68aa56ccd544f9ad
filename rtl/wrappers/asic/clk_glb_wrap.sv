// ============================================================================
// clk_glb_wrap.sv : clock onto the chip-wide clock network, ASIC version
// ============================================================================
//
// Marks the root of a clock that is distributed across the whole chip. In the
// ASIC flow the tree behind it is built by clock tree synthesis, so the RTL
// view is a plain connection.

module clk_glb_wrap (
    input  logic clk_in,
    output logic clk_out
);

    assign clk_out = clk_in;

endmodule
