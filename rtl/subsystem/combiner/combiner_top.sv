// ============================================================================
// combiner_top.sv : combiner with its handoff buffer
// ============================================================================

module combiner_top
    import pucch_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               dec_clk,
    input  logic               dec_rst_n,

    input  logic               tbl_we,
    input  logic [3:0]         tbl_id,
    input  logic [10:0]        tbl_addr,
    input  logic [31:0]        tbl_data,

    input  logic               in_valid,
    output logic               in_ready,
    input  work_item_t         in_item,
    input  estimate_out_t      in_estimate,
    input  logic [4:0]         in_scale_shift,
    input  logic [15:0]        in_llr_gain,
    input  logic signed [6:0]  in_gain_shift,

    output logic               grid_req,
    input  logic               grid_gnt,
    output logic               grid_buffer,
    output logic [3:0]         grid_symbol,
    output logic [3:0]         grid_column,
    output logic [3:0]         grid_subcarrier,
    input  logic               grid_rvalid,
    input  logic [3:0][35:0]   grid_rdata,

    output logic               store_req,
    input  logic               store_gnt,
    output logic [5:0]         store_unit,
    output logic               store_hop,
    output logic [3:0]         store_subcarrier,
    input  logic               store_rvalid,
    input  logic [3:0][35:0]   store_rdata,

    input  logic               rel_valid,
    input  logic [4:0]         rel_context,

    output logic               item_done,
    output logic [4:0]         done_context,
    output logic               done_final,

    output logic               trace_valid,
    output logic [4:0]         trace_context,
    output logic [12:0]        trace_index,
    output logic signed [7:0]  trace_llr,
    output logic signed [10:0] trace_acc,

    output logic               rec_valid,
    output logic [35:0]        rec_data,
    output logic               rec_last,
    input  logic               rec_ready,
    output logic               rec_flush,

    output logic               alloc_error
);

    logic        hb_ready, hb_wr_en, hb_commit, hb_abort;
    logic [11:0] hb_space;
    logic [35:0] hb_wr_data;

    combiner core (
        .clk              (clk),
        .rst_n            (rst_n),
        .tbl_we           (tbl_we),
        .tbl_id           (tbl_id),
        .tbl_addr         (tbl_addr),
        .tbl_data         (tbl_data),
        .in_valid         (in_valid),
        .in_ready         (in_ready),
        .in_item          (in_item),
        .in_estimate      (in_estimate),
        .in_scale_shift   (in_scale_shift),
        .in_llr_gain      (in_llr_gain),
        .in_gain_shift    (in_gain_shift),
        .grid_req         (grid_req),
        .grid_gnt         (grid_gnt),
        .grid_buffer      (grid_buffer),
        .grid_symbol      (grid_symbol),
        .grid_column      (grid_column),
        .grid_subcarrier  (grid_subcarrier),
        .grid_rvalid      (grid_rvalid),
        .grid_rdata       (grid_rdata),
        .store_req        (store_req),
        .store_gnt        (store_gnt),
        .store_unit       (store_unit),
        .store_hop        (store_hop),
        .store_subcarrier (store_subcarrier),
        .store_rvalid     (store_rvalid),
        .store_rdata      (store_rdata),
        .rel_valid        (rel_valid),
        .rel_context      (rel_context),
        .item_done        (item_done),
        .done_context     (done_context),
        .done_final       (done_final),
        .trace_valid      (trace_valid),
        .trace_context    (trace_context),
        .trace_index      (trace_index),
        .trace_llr        (trace_llr),
        .trace_acc        (trace_acc),
        .hb_ready         (hb_ready),
        .hb_space         (hb_space),
        .hb_wr_en         (hb_wr_en),
        .hb_wr_data       (hb_wr_data),
        .hb_commit        (hb_commit),
        .hb_abort         (hb_abort),
        .alloc_error      (alloc_error)
    );

    handoff_buffer #(.DEPTH(2560)) handoff (
        .core_clk   (clk),
        .core_rst_n (rst_n),
        .wr_ready   (hb_ready),
        .wr_space   (hb_space),
        .wr_en      (hb_wr_en),
        .wr_data    (hb_wr_data),
        .wr_commit  (hb_commit),
        .wr_abort   (hb_abort),
        .dec_clk    (dec_clk),
        .dec_rst_n  (dec_rst_n),
        .rec_valid  (rec_valid),
        .rec_data   (rec_data),
        .rec_last   (rec_last),
        .rec_ready  (rec_ready),
        .rec_flush  (rec_flush)
    );

endmodule
