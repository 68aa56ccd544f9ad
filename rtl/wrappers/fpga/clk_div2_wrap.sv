// ============================================================================
// clk_div2_wrap.sv : decoder clock divider, ECLKSYNCB and CLKDIVF
// ============================================================================

module clk_div2_wrap (
    input  logic clk_in,
    input  logic rst_n,
    input  logic test_mode,
    output logic clk_out
);

    logic edge_clk, clk_div;

    // Pinned to the second left edge clock and divider, because the placer
    // otherwise takes the divider that link group L needs
    (* BEL = "X0/Y46/ECLKSYNC1_BK7" *)
    ECLKSYNCB u_eclksync (
        .ECLKI (clk_in),
        .STOP  (1'b0),
        .ECLKO (edge_clk)
    );

    (* BEL = "X0/Y46/CLKDIV1" *)
    CLKDIVF #(
        .DIV ("2.0")
    ) u_clkdiv (
        .CLKI    (edge_clk),
        .RST     (~rst_n),
        .ALIGNWD (1'b0),
        .CDIVX   (clk_div)
    );

    // Primary clock network (see clk_glb_wrap)
    DCCA u_dcca (
        .CLKI (clk_div),
        .CE   (1'b1),
        .CLKO (clk_out)
    );

    // No scan on the FPGA
    logic unused;
    assign unused = test_mode;

endmodule
