// ============================================================================
// hold_chain.sv : long shift register for the hold-check probe
// ============================================================================

module hold_chain (
    input  logic       clk,
    input  logic [7:0] data_in,
    output logic [7:0] data_out
);

    logic [7:0] chain [0:511];

    always_ff @(posedge clk) begin
        chain[0] <= data_in;
        for (int i = 1; i < 512; i++)
            chain[i] <= chain[i-1];
    end

    assign data_out = chain[511];

endmodule
