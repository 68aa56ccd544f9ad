// ============================================================================
// link_io.sv : link group I/O cells, delay lines and gearing
// ============================================================================

module link_io (
    input  logic            clk_pin,
    input  logic [3:0]      data_pin,
    input  logic            frame_pin,

    input  logic [4:0]      delay_loadn,
    input  logic [4:0]      delay_move,
    input  logic            delay_direction,
    output logic [4:0]      delay_limit,

    output logic            link_clk,
    output logic [4:0][3:0] nibble
);

    logic       edge_clk;
    logic [4:0] pad, delayed;
    logic       link_clk_div;

    assign pad = {frame_pin, data_pin};

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    ECLKSYNCB u_eclksync (
        .ECLKI (clk_pin),
        .STOP  (1'b0),
        .ECLKO (edge_clk)
    );

    // Left free-running so that the clock monitor sees it whenever the pair toggles
    CLKDIVF #(
        .DIV ("2.0")
    ) u_clkdiv (
        .CLKI    (edge_clk),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (link_clk_div)
    );

    // Primary clock network for the fabric and the IDDRX2F gearboxes
    clk_glb_wrap u_clk_glb (
        .clk_in  (link_clk_div),
        .clk_out (link_clk)
    );

    // ------------------------------------------------------------------------
    // Data and frame pairs
    // ------------------------------------------------------------------------

    for (genvar p = 0; p < 5; p++) begin : g_pair
        logic q0, q1, q2, q3;

        DELAYF #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (0)
        ) u_delay (
            .A         (pad[p]),
            .LOADN     (delay_loadn[p]),
            .MOVE      (delay_move[p]),
            .DIRECTION (delay_direction),
            .Z         (delayed[p]),
            .CFLAG     (delay_limit[p])
        );

        IDDRX2F u_iddr (
            .D       (delayed[p]),
            .SCLK    (link_clk),
            .ECLK    (edge_clk),
            .RST     (1'b0),
            .ALIGNWD (1'b0),
            .Q0      (q0),
            .Q1      (q1),
            .Q2      (q2),
            .Q3      (q3)
        );

        // Q0 is the earliest bit
        assign nibble[p] = {q0, q1, q2, q3};
    end

endmodule
