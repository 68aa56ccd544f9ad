// ============================================================================
// sram_sdp_2c.sv : simple dual-port SRAM, two clocks, ASIC model
// ============================================================================

module sram_sdp_2c #(
    parameter int DEPTH = 512,
    parameter int WIDTH = 36,
    parameter bit OUTPUT_REG = 1'b0
) (
    input  logic                     wr_clk,
    input  logic                     wr_en,
    input  logic [$clog2(DEPTH)-1:0] wr_addr,
    input  logic [WIDTH-1:0]         wr_data,
    input  logic                     rd_clk,
    input  logic                     rd_en,
    input  logic [$clog2(DEPTH)-1:0] rd_addr,
    output logic [WIDTH-1:0]         rd_data
);

    logic [WIDTH-1:0] mem [DEPTH];
    logic [WIDTH-1:0] read_word;

    always_ff @(posedge wr_clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
        if (rd_en)
            read_word <= mem[rd_addr];
    end

    // Output register
    if (OUTPUT_REG) begin : g_output_reg
        always_ff @(posedge rd_clk)
            rd_data <= read_word;
    end else begin : g_no_output_reg
        assign rd_data = read_word;
    end

endmodule
