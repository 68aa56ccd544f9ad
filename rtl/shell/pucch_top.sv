// ============================================================================
// pucch_top.sv : FPGA top level of the PUCCH repetition receiver
// ============================================================================

module pucch_top (
    // Clocks and reset
    input  logic        ref_clk,
    input  logic        board_clk,
    input  logic        rst_n,
    output logic [3:0]  led,

    // Link group L
    input  logic        link_l_clk,
    input  logic [3:0]  link_l_data,
    input  logic        link_l_frame,

    // Link group R
    input  logic        link_r_clk,
    input  logic [3:0]  link_r_data,
    input  logic        link_r_frame,

    // RGMII and management
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        mdc,
    inout  wire         mdio,
    output logic        phy_rst_n,

    // SDRAM
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    // ========================================================================
    // Clocks
    // ========================================================================

    logic core_clk, dec_root_clk, dec_clk, core_locked;
    logic eth_clk, eth_clk_90, sdram_clk_int, sdram_clk_pin, sys_locked, rgmii_rx_clk;
    logic core_clk_pll, eth_clk_pll, eth_clk_90_pll, sdram_clk_pll, sdram_clk_pin_pll;

    pll_core u_pll_core (
        .ref_clk      (ref_clk),
        .core_clk     (core_clk_pll),
        .dec_root_clk (dec_root_clk),
        .locked       (core_locked)
    );

    pll_sys u_pll_sys (
        .board_clk     (board_clk),
        .eth_clk       (eth_clk_pll),
        .eth_clk_90    (eth_clk_90_pll),
        .sdram_clk     (sdram_clk_pll),
        .sdram_clk_pin (sdram_clk_pin_pll),
        .locked        (sys_locked)
    );

    // Clock roots. The FPGA versions are primary clock buffers, and their
    // instance names set the order in which the place-and-route tool gives out
    // the primary networks (the reverse of name order, lowest network first).
    // Networks 0 to 7 reach block RAM clocks and flip-flop resets, so the two
    // clocks that drive only I/O registers are named to be taken last.
    clk_glb_wrap u_clk_glb_core          (.clk_in(core_clk_pll),      .clk_out(core_clk));
    clk_glb_wrap u_clk_glb_eth           (.clk_in(eth_clk_pll),       .clk_out(eth_clk));
    clk_glb_wrap u_clk_glb_sdram         (.clk_in(sdram_clk_pll),     .clk_out(sdram_clk_int));
    clk_glb_wrap u_clk_glb_rxc           (.clk_in(rgmii_rxc),         .clk_out(rgmii_rx_clk));
    clk_glb_wrap u_aux_clk_glb_eth90     (.clk_in(eth_clk_90_pll),    .clk_out(eth_clk_90));
    clk_glb_wrap u_aux_clk_glb_sdram_pin (.clk_in(sdram_clk_pin_pll), .clk_out(sdram_clk_pin));

    // ========================================================================
    // Resets
    // ========================================================================

    logic       sys_rst_n, bus_rst_n, core_rst_n, core_rst_local_n, dec_rst_n, eth_rst_n;
    logic       trace_core_rst_n, sdram_rst_n;
    logic [3:0] soft_reset;

    assign sys_rst_n = rst_n && core_locked && sys_locked;

    // Soft resets come from core_clk registers and are asserted asynchronously
    // in every domain, then released through that domain's own synchronizer
    reset_sync u_bus_reset   (.clk(core_clk),      .rst_in_n(sys_rst_n),                   .rst_out_n(bus_rst_n));
    reset_sync u_core_reset  (.clk(core_clk),      .rst_in_n(sys_rst_n && !soft_reset[0]), .rst_out_n(core_rst_local_n));
    reset_sync u_eth_reset   (.clk(eth_clk),       .rst_in_n(sys_rst_n),                   .rst_out_n(eth_rst_n));
    reset_sync u_trace_reset (.clk(core_clk),      .rst_in_n(sys_rst_n && !soft_reset[3]), .rst_out_n(trace_core_rst_n));
    reset_sync u_sdram_reset (.clk(sdram_clk_int), .rst_in_n(sys_rst_n && !soft_reset[3]), .rst_out_n(sdram_rst_n));

    // The core reset reaches about 24,000 flip-flops across the device and is
    // carried on a primary network like a clock
    rst_glb_wrap u_rst_glb_core (.rst_in_n(core_rst_local_n), .rst_out_n(core_rst_n));

    // ========================================================================
    // Link receive and bridge
    // ========================================================================

    logic             smp_valid, smp_slot_start, smp_link_ok;
    logic [3:0][15:0] smp_i, smp_q;
    logic [13:0]      smp_index;
    logic [14:0]      smp_slot;
    logic             loss_valid, check_valid, check_pass, link_locked;
    logic [14:0]      loss_slot, check_slot;
    logic [13:0]      loss_index;
    logic [2:0]       loss_cause;
    logic [1:0]       aligned, clock_ok;
    logic [1:0][6:0]  center_tap;

    link_receiver u_link (
        .sys_rst_n      (sys_rst_n),
        .link_reset_n   ({2{!soft_reset[2]}}),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .link_clk_pin   ({link_r_clk, link_l_clk}),
        .link_data_pin  ({link_r_data, link_l_data}),
        .link_frame_pin ({link_r_frame, link_l_frame}),
        .trim           ('0),
        .aligned        (aligned),
        .center_tap     (center_tap),
        .clock_ok       (clock_ok),
        .smp_valid      (smp_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_index      (smp_index),
        .smp_slot       (smp_slot),
        .smp_slot_start (smp_slot_start),
        .smp_link_ok    (smp_link_ok),
        .loss_valid     (loss_valid),
        .loss_slot      (loss_slot),
        .loss_index     (loss_index),
        .loss_cause     (loss_cause),
        .check_valid    (check_valid),
        .check_slot     (check_slot),
        .check_pass     (check_pass),
        .locked         (link_locked)
    );

    // ========================================================================
    // Receiver subsystem
    // ========================================================================

    logic              relock_valid, reset_event_valid;
    logic [14:0]       relock_slot, reset_event_slot;
    logic [3:0]        reset_event_domains;
    logic [15:0]       stat_result_count, stat_event_count, stat_rx_good, stat_rx_crc_error, stat_rx_dropped;
    logic              stat_event_dropped, stat_record_malformed;
    logic              mdio_start, mdio_read, mdio_busy;
    logic [4:0]        mdio_phy, mdio_register;
    logic [15:0]       mdio_wdata, mdio_rdata;
    logic              res_valid, res_last, res_ready;
    logic [31:0]       res_data;
    logic [15:0][31:0] probe_points;
    logic [3:0]        fault;
    logic              reg_req, reg_we, reg_ack, reg_err;
    logic [15:0]       reg_addr;
    logic [31:0]       reg_wdata, reg_rdata;
    logic              trace_reg_req, trace_reg_we, trace_reg_ack, trace_reg_err;
    logic [7:0]        trace_reg_addr;
    logic [31:0]       trace_reg_wdata, trace_reg_rdata;

    pucch_subsystem u_subsystem (
        .core_clk              (core_clk),
        .core_rst_n            (core_rst_n),
        .bus_rst_n             (bus_rst_n),
        .dec_root_clk          (dec_root_clk),
        .dec_root_rst_n        (core_locked),
        .dec_rst_req_n         (sys_rst_n && !soft_reset[1]),
        .test_mode             (1'b0),
        .dec_clk               (dec_clk),
        .dec_rst_n             (dec_rst_n),
        .smp_valid             (smp_valid),
        .smp_i                 (smp_i),
        .smp_q                 (smp_q),
        .smp_index             (smp_index),
        .smp_slot              (smp_slot),
        .smp_slot_start        (smp_slot_start),
        .smp_link_ok           (smp_link_ok),
        .loss_valid            (loss_valid),
        .loss_slot             (loss_slot),
        .loss_index            (loss_index),
        .loss_cause            (loss_cause),
        .check_valid           (check_valid),
        .check_slot            (check_slot),
        .check_pass            (check_pass),
        .reg_req               (reg_req),
        .reg_we                (reg_we),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_ack               (reg_ack),
        .reg_err               (reg_err),
        .reg_rdata             (reg_rdata),
        .soft_reset            (soft_reset),
        .link_in_reset         (soft_reset[2]),
        .trace_in_reset        (!trace_core_rst_n),
        .trace_reg_req         (trace_reg_req),
        .trace_reg_we          (trace_reg_we),
        .trace_reg_addr        (trace_reg_addr),
        .trace_reg_wdata       (trace_reg_wdata),
        .trace_reg_ack         (trace_reg_ack),
        .trace_reg_err         (trace_reg_err),
        .trace_reg_rdata       (trace_reg_rdata),
        .relock_valid          (relock_valid),
        .relock_slot           (relock_slot),
        .reset_event_valid     (reset_event_valid),
        .reset_event_slot      (reset_event_slot),
        .reset_event_domains   (reset_event_domains),
        .stat_result_count     (stat_result_count),
        .stat_event_count      (stat_event_count),
        .stat_event_dropped    (stat_event_dropped),
        .stat_record_malformed (stat_record_malformed),
        .stat_rx_good          (stat_rx_good),
        .stat_rx_crc_error     (stat_rx_crc_error),
        .stat_rx_dropped       (stat_rx_dropped),
        .mdio_start            (mdio_start),
        .mdio_read             (mdio_read),
        .mdio_phy              (mdio_phy),
        .mdio_register         (mdio_register),
        .mdio_wdata            (mdio_wdata),
        .mdio_busy             (mdio_busy),
        .mdio_rdata            (mdio_rdata),
        .res_valid             (res_valid),
        .res_data              (res_data),
        .res_last              (res_last),
        .res_ready             (res_ready),
        .probe_points          (probe_points),
        .fault                 (fault)
    );

    // ========================================================================
    // Ethernet
    // ========================================================================

    logic        mdio_out, mdio_oe, mdio_in;
    logic        readout_valid, readout_ready, readout_answer_valid, readout_answer_refused;
    logic [22:0] readout_address;
    logic [15:0] readout_words;
    logic        trace_valid, trace_ready, trace_last;
    logic [31:0] trace_data;

    pucch_eth u_eth (
        .eth_clk               (eth_clk),
        .eth_clk90             (eth_clk_90),
        .eth_rst_n             (eth_rst_n),
        .rgmii_rxc             (rgmii_rx_clk),
        .rgmii_rx_ctl          (rgmii_rx_ctl),
        .rgmii_rxd             (rgmii_rxd),
        .rgmii_txc             (rgmii_txc),
        .rgmii_tx_ctl          (rgmii_tx_ctl),
        .rgmii_txd             (rgmii_txd),
        .core_clk              (core_clk),
        .bus_rst_n             (bus_rst_n),
        .core_rst_n            (core_rst_n),
        .reg_req               (reg_req),
        .reg_we                (reg_we),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_ack               (reg_ack),
        .reg_rdata             (reg_rdata),
        .reg_err               (reg_err),
        .res_valid             (res_valid),
        .res_data              (res_data),
        .res_last              (res_last),
        .res_ready             (res_ready),
        .trace_rst_n           (trace_core_rst_n),
        .readout_valid         (readout_valid),
        .readout_ready         (readout_ready),
        .readout_address       (readout_address),
        .readout_words         (readout_words),
        .readout_answer_valid  (readout_answer_valid),
        .readout_answer_refused (readout_answer_refused),
        .trace_valid           (trace_valid),
        .trace_ready           (trace_ready),
        .trace_data            (trace_data),
        .trace_last            (trace_last),
        .loss_valid            (loss_valid),
        .loss_slot             (loss_slot),
        .loss_index            (loss_index),
        .loss_cause            (loss_cause),
        .relock_valid          (relock_valid),
        .relock_slot           (relock_slot),
        .reset_event_valid     (reset_event_valid),
        .reset_event_slot      (reset_event_slot),
        .reset_event_domains   (reset_event_domains),
        .stat_result_count     (stat_result_count),
        .stat_event_count      (stat_event_count),
        .stat_event_dropped    (stat_event_dropped),
        .stat_record_malformed (stat_record_malformed),
        .stat_rx_good          (stat_rx_good),
        .stat_rx_crc_error     (stat_rx_crc_error),
        .stat_rx_dropped       (stat_rx_dropped),
        .mdio_start            (mdio_start),
        .mdio_read             (mdio_read),
        .mdio_phy              (mdio_phy),
        .mdio_register         (mdio_register),
        .mdio_wdata            (mdio_wdata),
        .mdio_busy             (mdio_busy),
        .mdio_rdata            (mdio_rdata),
        .mdc                   (mdc),
        .mdio_out              (mdio_out),
        .mdio_oe               (mdio_oe),
        .mdio_in               (mdio_in)
    );

    pin_inout u_mdio (
        .pin        (mdio),
        .out        (mdio_out),
        .out_enable (mdio_oe),
        .in         (mdio_in)
    );

    assign phy_rst_n = eth_rst_n;

    // ========================================================================
    // Trace capture and SDRAM
    // ========================================================================

    pucch_pkg::sample_t smp;

    assign smp = '{i: smp_i, q: smp_q, index: smp_index, slot: smp_slot,
                   slot_start: smp_slot_start, link_ok: smp_link_ok};

    logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
    logic [1:0]  sd_ba;
    logic [12:0] sd_a;
    logic [3:0]  sd_dqm;
    logic [31:0] sd_dq_out, sd_dq_in;
    trace_top u_trace (
        .core_clk               (core_clk),
        .core_rst_n             (trace_core_rst_n),
        .sdram_clk              (sdram_clk_int),
        .sdram_rst_n            (sdram_rst_n),
        .reg_req                (trace_reg_req),
        .reg_we                 (trace_reg_we),
        .reg_addr               (trace_reg_addr),
        .reg_wdata              (trace_reg_wdata),
        .reg_ack                (trace_reg_ack),
        .reg_err                (trace_reg_err),
        .reg_rdata              (trace_reg_rdata),
        .smp_valid              (smp_valid),
        .smp                    (smp),
        .loss_valid             (loss_valid),
        .probe_points           (probe_points),
        .readout_valid          (readout_valid),
        .readout_ready          (readout_ready),
        .readout_address        (readout_address),
        .readout_words          (readout_words),
        .readout_answer_valid   (readout_answer_valid),
        .readout_answer_refused (readout_answer_refused),
        .trace_valid            (trace_valid),
        .trace_ready            (trace_ready),
        .trace_data             (trace_data),
        .trace_last             (trace_last),
        .sd_cke                 (sd_cke),
        .sd_cs_n                (sd_cs_n),
        .sd_ras_n               (sd_ras_n),
        .sd_cas_n               (sd_cas_n),
        .sd_we_n                (sd_we_n),
        .sd_ba                  (sd_ba),
        .sd_a                   (sd_a),
        .sd_dqm                 (sd_dqm),
        .sd_dq_out              (sd_dq_out),
        .sd_dq_oe               (sd_dq_oe),
        .sd_dq_in               (sd_dq_in)
    );

    sdram_io u_sdram_io (
        .clk         (sdram_clk_int),
        .clk_shifted (sdram_clk_pin),
        .rst_n       (sdram_rst_n),
        .sd_cke      (sd_cke),
        .sd_cs_n     (sd_cs_n),
        .sd_ras_n    (sd_ras_n),
        .sd_cas_n    (sd_cas_n),
        .sd_we_n     (sd_we_n),
        .sd_ba       (sd_ba),
        .sd_a        (sd_a),
        .sd_dqm      (sd_dqm),
        .sd_dq_out   (sd_dq_out),
        .sd_dq_oe    (sd_dq_oe),
        .sd_dq_in    (sd_dq_in),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    // ========================================================================
    // Status LEDs
    // ========================================================================

    logic [25:0] dec_count;
    logic        result_toggle;

    always_ff @(posedge dec_clk or negedge dec_rst_n) begin
        if (!dec_rst_n)
            dec_count <= '0;
        else
            dec_count <= dec_count + 1'b1;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            result_toggle <= 1'b0;
        else if (res_valid && res_ready && res_last)
            result_toggle <= !result_toggle;
    end

    assign led = {dec_count[25] || |fault, result_toggle, &clock_ok && &aligned, link_locked};

    logic unused;
    assign unused = ^{check_slot, center_tap};

endmodule
