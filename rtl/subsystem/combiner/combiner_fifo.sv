// ============================================================================
// combiner_fifo.sv : small first-word-fall-through FIFO
// ============================================================================

module combiner_fifo #(
    parameter int WIDTH       = 36,
    parameter int DEPTH       = 8,
    parameter bit LOCAL_ARRAY = 1'b0,
    localparam int AW         = $clog2(DEPTH)
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             empty,
    output logic [AW:0]      count
);

    // One extra pointer bit tells full from empty
    logic [AW:0] write_ptr, read_ptr, next_read;

    always_comb begin
        if (clear)
            next_read = '0;
        else if (pop)
            next_read = read_ptr + 1'b1;
        else
            next_read = read_ptr;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr  <= '0;
        end else begin
            if (clear)
                write_ptr <= '0;
            else if (push)
                write_ptr <= write_ptr + 1'b1;
            read_ptr <= next_read;
        end
    end

    assign empty = (write_ptr == read_ptr);
    assign count = write_ptr - read_ptr;

    if (LOCAL_ARRAY) begin : g_array

        logic [WIDTH-1:0] slots [DEPTH];

        always_ff @(posedge clk) begin
            if (push)
                slots[write_ptr[AW-1:0]] <= push_data;
        end

        assign head = slots[read_ptr[AW-1:0]];

    end else begin : g_sram

        // The SRAM reads the next head one clock ahead. A word written in that
        // clock to the same slot is taken from the bypass register instead,
        // because the SRAM's read of it is undefined.
        logic [WIDTH-1:0] read_word, bypass_word;
        logic             bypass;

        sram_sdp #(.DEPTH(DEPTH), .WIDTH(WIDTH)) slots (
            .clk     (clk),
            .wr_en   (push),
            .wr_addr (write_ptr[AW-1:0]),
            .wr_data (push_data),
            .rd_en   (1'b1),
            .rd_addr (next_read[AW-1:0]),
            .rd_data (read_word)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                bypass <= 1'b0;
            else
                bypass <= push && !clear && (write_ptr[AW-1:0] == next_read[AW-1:0]);
        end

        always_ff @(posedge clk) begin
            bypass_word <= push_data;
        end

        assign head = bypass ? bypass_word : read_word;

    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n && !clear) begin
            assert (!(push && !pop && count == (AW+1)'(DEPTH))) else $error("combiner_fifo overflow");
            assert (!(pop && empty)) else $error("combiner_fifo underflow");
        end
    end
`endif

endmodule
