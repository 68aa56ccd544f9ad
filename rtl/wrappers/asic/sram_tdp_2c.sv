// ============================================================================
// sram_tdp_2c.sv : true dual-port SRAM, two clocks, ASIC model
// ============================================================================

module sram_tdp_2c #(
    parameter int DEPTH = 1024,
    parameter int WIDTH = 18,
    parameter bit OUTPUT_REG = 1'b0
) (
    input  logic                     a_clk,
    input  logic                     a_en,
    input  logic                     a_we,
    input  logic [$clog2(DEPTH)-1:0] a_addr,
    input  logic [WIDTH-1:0]         a_wdata,
    output logic [WIDTH-1:0]         a_rdata,

    input  logic                     b_clk,
    input  logic                     b_en,
    input  logic                     b_we,
    input  logic [$clog2(DEPTH)-1:0] b_addr,
    input  logic [WIDTH-1:0]         b_wdata,
    output logic [WIDTH-1:0]         b_rdata
);

    logic [WIDTH-1:0] mem [DEPTH];
    logic [WIDTH-1:0] a_read_word;
    logic [WIDTH-1:0] b_read_word;

    always_ff @(posedge a_clk) begin
        if (a_en) begin
            if (a_we)
                mem[a_addr] <= a_wdata;
            else
                a_read_word <= mem[a_addr];
        end
    end

    always_ff @(posedge b_clk) begin
        if (b_en) begin
            if (b_we)
                mem[b_addr] <= b_wdata;
            else
                b_read_word <= mem[b_addr];
        end
    end

    // Output registers
    if (OUTPUT_REG) begin : g_output_reg
        always_ff @(posedge a_clk)
            a_rdata <= a_read_word;
        always_ff @(posedge b_clk)
            b_rdata <= b_read_word;
    end else begin : g_no_output_reg
        assign a_rdata = a_read_word;
        assign b_rdata = b_read_word;
    end

endmodule
