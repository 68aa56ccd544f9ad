// ============================================================================
// wrapped_table.sv : the same table through the ROM wrapper
// ============================================================================

module wrapped_table (
    input  logic       clk,
    input  logic [8:0] addr,
    output logic [35:0] rdata
);

    function automatic logic [512*36-1:0] table_content();
        for (int i = 0; i < 512; i++)
            table_content[i*36 +: 36] = 36'(i * 40503);
    endfunction

    rom_sp #(
        .DEPTH   (512),
        .WIDTH   (36),
        .CONTENT (table_content())
    ) u_rom (
        .clk   (clk),
        .en    (1'b1),
        .addr  (addr),
        .rdata (rdata)
    );

endmodule
