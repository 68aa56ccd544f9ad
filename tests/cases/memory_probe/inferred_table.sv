// ============================================================================
// inferred_table.sv : block RAM inferred above the wrappers
// ============================================================================

module inferred_table (
    input  logic       clk,
    input  logic [8:0] addr,
    output logic [35:0] rdata
);

    (* rom_style = "block" *) logic [35:0] table_rom [512];

    initial begin
        for (int i = 0; i < 512; i++)
            table_rom[i] = 36'(i * 40503);
    end

    always_ff @(posedge clk)
        rdata <= table_rom[addr];

endmodule
