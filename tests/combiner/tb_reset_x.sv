// ============================================================================
// tb_reset_x.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module tb_reset_x;
    import pucch_pkg::*;

    logic clk = 1'b0, dec_clk = 1'b0;
    logic rst_n = 1'b0, dec_rst_n = 1'b0;

    always #10.851 clk = !clk;
    always #8.138 dec_clk = !dec_clk;

    logic               in_ready, grid_req, grid_buffer, store_req, store_hop;
    logic [3:0]         grid_symbol, grid_column, grid_subcarrier, store_subcarrier;
    logic [5:0]         store_unit;
    logic               item_done, done_final, trace_valid;
    logic [4:0]         done_context, trace_context;
    logic [12:0]        trace_index;
    logic signed [7:0]  trace_llr;
    logic signed [10:0] trace_acc;
    logic               rec_valid, rec_last, rec_flush, alloc_error;
    logic [35:0]        rec_data;

    // Inputs other than the clocks and resets are left unknown on purpose
    combiner_top dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .dec_clk          (dec_clk),
        .dec_rst_n        (dec_rst_n),
        .tbl_we           (1'b0),
        .tbl_id           (4'bx),
        .tbl_addr         (11'bx),
        .tbl_data         (32'bx),
        .in_valid         (1'b0),
        .in_ready         (in_ready),
        .in_item          ('x),
        .in_estimate      ('x),
        .in_scale_shift   (5'bx),
        .in_llr_gain      (16'bx),
        .in_gain_shift    (7'bx),
        .grid_req         (grid_req),
        .grid_gnt         (1'b0),
        .grid_buffer      (grid_buffer),
        .grid_symbol      (grid_symbol),
        .grid_column      (grid_column),
        .grid_subcarrier  (grid_subcarrier),
        .grid_rvalid      (1'b0),
        .grid_rdata       ('x),
        .store_req        (store_req),
        .store_gnt        (1'b0),
        .store_unit       (store_unit),
        .store_hop        (store_hop),
        .store_subcarrier (store_subcarrier),
        .store_rvalid     (1'b0),
        .store_rdata      ('x),
        .rel_valid        (1'b0),
        .rel_context      (5'bx),
        .item_done        (item_done),
        .done_context     (done_context),
        .done_final       (done_final),
        .trace_valid      (trace_valid),
        .trace_context    (trace_context),
        .trace_index      (trace_index),
        .trace_llr        (trace_llr),
        .trace_acc        (trace_acc),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .rec_last         (rec_last),
        .rec_ready        (1'b1),
        .rec_flush        (rec_flush),
        .alloc_error      (alloc_error)
    );

    int unknown = 0;

    initial begin
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge dec_clk);
        dec_rst_n = 1'b1;
        repeat (200) begin
            @(negedge clk);
            if ($isunknown(in_ready) || $isunknown(grid_req) || $isunknown(store_req)
                || $isunknown(item_done) || $isunknown(trace_valid) || $isunknown(alloc_error))
                unknown++;
            @(negedge dec_clk);
            if ($isunknown(rec_valid) || $isunknown(rec_flush))
                unknown++;
        end
        $display("RESULT unknown %0d in_ready %b grid_req %b store_req %b item_done %b trace_valid %b alloc_error %b rec_valid %b rec_flush %b",
                 unknown, in_ready, grid_req, store_req, item_done, trace_valid, alloc_error, rec_valid, rec_flush);
        $finish;
    end

endmodule
