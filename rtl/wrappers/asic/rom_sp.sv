// ============================================================================
// rom_sp.sv : single-port ROM with registered read, ASIC version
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

    // Stands in for a compiled ROM macro with the same one-cycle read
    always_ff @(posedge clk) begin
        if (en)
            rdata <= CONTENT[addr*WIDTH +: WIDTH];
    end

endmodule
