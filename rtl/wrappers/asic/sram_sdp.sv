// ============================================================================
// sram_sdp.sv : simple dual-port SRAM, one clock, ASIC model
// ============================================================================

module sram_sdp #(
    parameter int DEPTH = 512,
    parameter int WIDTH = 36,
    parameter bit OUTPUT_REG = 1'b0
) (
    input  logic                     clk,
    input  logic                     wr_en,
    input  logic [$clog2(DEPTH)-1:0] wr_addr,
    input  logic [WIDTH-1:0]         wr_data,
    input  logic                     rd_en,
    input  logic [$clog2(DEPTH)-1:0] rd_addr,
    output logic [WIDTH-1:0]         rd_data
);

    logic [WIDTH-1:0] mem [DEPTH];
    logic [WIDTH-1:0] read_word;

    always_ff @(posedge clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
    end

    // Read of the address being written is undefined on the FPGA block, so
    // the model returns X there to make a caller that relies on it visible
    always_ff @(posedge clk) begin
        if (rd_en) begin
            read_word <= mem[rd_addr];
`ifndef SYNTHESIS
            if (wr_en && wr_addr == rd_addr)
                read_word <= 'x;
`endif
        end
    end

    // Output register
    if (OUTPUT_REG) begin : g_output_reg
        always_ff @(posedge clk)
            rd_data <= read_word;
    end else begin : g_no_output_reg
        assign rd_data = read_word;
    end

endmodule
