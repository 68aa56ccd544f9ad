// ============================================================================
// combiner_scrambler.sv : Gold sequence with jump over N_C
// ============================================================================

module combiner_scrambler
    import combiner_tables_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        load,
    input  logic [30:0] c_init,
    input  logic        advance,

    output logic        ready,
    output logic        flip
);

    localparam int JUMP_CLOCKS = 50;

    logic [30:0] x1, x2;
    logic [5:0]  jump_count;
    logic        jumping;

    // 32 steps of the second register at once. Each new bit is the sum of four
    // bits before it, so the later ones reuse the earlier ones.
    function automatic logic [30:0] advance32(input logic [30:0] state);
        logic [62:0] run;
        run[30:0] = state;
        for (int j = 0; j < 32; j++)
            run[31 + j] = run[j] ^ run[j + 1] ^ run[j + 2] ^ run[j + 3];
        return run[62:32];
    endfunction

    // The second register runs the 1,600 steps in 50 clocks of 32 steps,
    // which is cheaper than a 31 x 31 jump matrix
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jump_count <= '0;
            jumping    <= 1'b0;
        end else if (load) begin
            jump_count <= '0;
            jumping    <= 1'b1;
        end else if (jumping) begin
            jump_count <= jump_count + 6'd1;
            if (jump_count == 6'(JUMP_CLOCKS - 1))
                jumping <= 1'b0;
        end
    end

    // The registers are loaded at every item start, so they need no reset
    always_ff @(posedge clk) begin
        if (load)
            x1 <= GOLD_FIRST;
        else if (advance && !jumping)
            x1 <= {x1[0] ^ x1[3], x1[30:1]};
    end

    always_ff @(posedge clk) begin
        if (load)
            x2 <= c_init;
        else if (jumping)
            x2 <= advance32(x2);
        else if (advance)
            x2 <= {x2[0] ^ x2[1] ^ x2[2] ^ x2[3], x2[30:1]};
    end

    assign ready = !jumping;
    assign flip  = x1[0] ^ x2[0];

endmodule
