// ============================================================================
// rom_sp.sv : single-port ROM, inferred ECP5 block RAM
// ============================================================================

module rom_sp #(
    parameter int                     DEPTH   = 512,
    parameter int                     WIDTH   = 36,
    parameter logic [DEPTH*WIDTH-1:0] CONTENT = '0
) (
    input  logic                     clk,
    input  logic                     en,
    input  logic [$clog2(DEPTH)-1:0] addr,
    output logic [WIDTH-1:0]         rdata
);

    (* rom_style = "block" *) logic [WIDTH-1:0] mem [DEPTH];

    initial begin
        for (int i = 0; i < DEPTH; i++)
            mem[i] = CONTENT[i*WIDTH +: WIDTH];
    end

    always_ff @(posedge clk) begin
        if (en)
            rdata <= mem[addr];
    end

endmodule
