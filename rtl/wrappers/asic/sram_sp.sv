// ============================================================================
// sram_sp.sv : single-port SRAM, behavioral ASIC model
// ============================================================================

module sram_sp #(
    parameter int DEPTH = 512,
    parameter int WIDTH = 36,
    parameter bit OUTPUT_REG = 1'b0
) (
    input  logic                     clk,
    input  logic                     en,
    input  logic                     we,
    input  logic [$clog2(DEPTH)-1:0] addr,
    input  logic [WIDTH-1:0]         wdata,
    output logic [WIDTH-1:0]         rdata
);

    logic [WIDTH-1:0] mem [DEPTH];
    logic [WIDTH-1:0] read_word;

    // A write cycle leaves rdata unchanged, as the compiled macro does
    always_ff @(posedge clk) begin
        if (en) begin
            if (we)
                mem[addr] <= wdata;
            else
                read_word <= mem[addr];
        end
    end

    // Output register
    if (OUTPUT_REG) begin : g_output_reg
        always_ff @(posedge clk)
            rdata <= read_word;
    end else begin : g_no_output_reg
        assign rdata = read_word;
    end

endmodule
