// ============================================================================
// tb_top.sv : top-level testbench driven at the pins
// ============================================================================

`timescale 1ps/1ps

module tb_top #(
    parameter int MAX_BITS = 1 << 23
);

    localparam int RXC_STEP   = 2001;
    localparam int REF_HALF   = 16276;
    localparam int BOARD_HALF = 20000;

    // ========================================================================
    // Plusargs and files
    // ========================================================================

    string  link_path, rx_path, tx_path, log_path;
    int     n_bits;
    longint tail_ns = 200000;
    int     bit_ps  = 2034;
    longint pin_reset_ns = 0;
    longint pin_reset_length_ns = 0;
    int     log_file, tx_file;

    initial begin
        if (!$value$plusargs("link=%s", link_path) || !$value$plusargs("bits=%d", n_bits) ||
            !$value$plusargs("rx=%s", rx_path) || !$value$plusargs("tx=%s", tx_path) ||
            !$value$plusargs("log=%s", log_path)) begin
            $display("FATAL missing +link, +bits, +rx, +tx or +log");
            $fatal(1);
        end
        if (n_bits > MAX_BITS) begin
            $display("FATAL %0d bit times exceed MAX_BITS", n_bits);
            $fatal(1);
        end
        void'($value$plusargs("tail_ns=%d", tail_ns));
        void'($value$plusargs("bit_ps=%d", bit_ps));
        void'($value$plusargs("pin_reset_ns=%d", pin_reset_ns));
        void'($value$plusargs("pin_reset_length_ns=%d", pin_reset_length_ns));
        log_file = $fopen(log_path, "w");
        tx_file  = $fopen(tx_path, "w");
    end

    // ========================================================================
    // Board clocks and reset
    // ========================================================================

    logic ref_clk   = 1'b0;
    logic board_clk = 1'b0;
    logic rst_n     = 1'b0;

    always #(REF_HALF) ref_clk = !ref_clk;
    always #(BOARD_HALF) board_clk = !board_clk;

    initial begin
        #(1000000) rst_n = 1'b1;

        // Reset pin pulse in mid-run
        if (pin_reset_ns > 1000) begin
            #((pin_reset_ns - 1000) * 1000) rst_n = 1'b0;
            $fdisplay(log_file, "pin 0 %0d", $time / 1000);
            #(pin_reset_length_ns * 1000) rst_n = 1'b1;
            $fdisplay(log_file, "pin 1 %0d", $time / 1000);
        end
    end

    // ========================================================================
    // Device
    // ========================================================================

    logic [3:0]  led;
    logic        link_l_clk = 1'b0, link_r_clk = 1'b0;
    logic [3:0]  link_l_data = '0, link_r_data = '0;
    logic        link_l_frame = 1'b0, link_r_frame = 1'b0;
    logic        rgmii_txc, rgmii_tx_ctl;
    logic [3:0]  rgmii_txd;
    logic        rgmii_rxc = 1'b0, rgmii_rx_ctl = 1'b0;
    logic [3:0]  rgmii_rxd = '0;
    logic        mdc, phy_rst_n;
    wire         mdio;
    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;

    pullup (mdio);

    pucch_top dut (
        .ref_clk, .board_clk, .rst_n, .led,
        .link_l_clk, .link_l_data, .link_l_frame,
        .link_r_clk, .link_r_data, .link_r_frame,
        .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
        .mdc, .mdio, .phy_rst_n,
        .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
    );

    sdram_model u_sdram (
        .clk   (sdram_clk),
        .cke   (sdram_cke),
        .cs_n  (sdram_cs_n),
        .ras_n (sdram_ras_n),
        .cas_n (sdram_cas_n),
        .we_n  (sdram_we_n),
        .ba    (sdram_ba),
        .a     (sdram_a),
        .dqm   (sdram_dqm),
        .dq    (sdram_dq)
    );

    // ========================================================================
    // Link pins
    // ========================================================================

    // Bits 3:0 are the data pairs, bit 4 the frame pair, bit 5 the clock
    logic [5:0] stream_l [MAX_BITS];
    logic [5:0] stream_r [MAX_BITS];
    logic [1:0] link_done = '0;

    task automatic drive_link(input int group);
        logic [5:0] first, second;
        for (int i = 0; i + 1 < n_bits; i += 2) begin
            first  = group == 0 ? stream_l[i]     : stream_r[i];
            second = group == 0 ? stream_l[i + 1] : stream_r[i + 1];
            if (group == 0) begin
                link_l_data = first[3:0];
                link_l_frame = first[4];
            end else begin
                link_r_data = first[3:0];
                link_r_frame = first[4];
            end
            #(bit_ps / 2);
            if (first[5]) begin
                if (group == 0) link_l_clk = 1'b1; else link_r_clk = 1'b1;
            end
            #(bit_ps - bit_ps / 2);
            if (group == 0) begin
                link_l_data = second[3:0];
                link_l_frame = second[4];
            end else begin
                link_r_data = second[3:0];
                link_r_frame = second[4];
            end
            #(bit_ps / 2);
            if (group == 0) link_l_clk = 1'b0; else link_r_clk = 1'b0;
            #(bit_ps - bit_ps / 2);
        end
        link_done[group] = 1'b1;
    endtask

    initial begin
        $readmemh({link_path, ".L.hex"}, stream_l, 0, n_bits - 1);
        $readmemh({link_path, ".R.hex"}, stream_r, 0, n_bits - 1);
        wait (rst_n);
        fork
            drive_link(0);
            drive_link(1);
        join
    end

    // ========================================================================
    // RGMII receive driver
    // ========================================================================

    logic rx_done = 1'b0;

    initial begin : receive
        int file;
        int rise_ctl, rise_nibble, fall_ctl, fall_nibble;
        wait (rst_n);
        file = $fopen(rx_path, "r");
        if (file == 0) begin
            $display("FATAL cannot open %s", rx_path);
            $fatal(1);
        end
        while ($fscanf(file, "%h %h %h %h", rise_ctl, rise_nibble, fall_ctl, fall_nibble) == 4) begin
            rgmii_rx_ctl = rise_ctl[0];
            rgmii_rxd    = rise_nibble[3:0];
            #(RXC_STEP) rgmii_rxc = 1'b1;
            #(RXC_STEP) rgmii_rx_ctl = fall_ctl[0];
            rgmii_rxd    = fall_nibble[3:0];
            #(RXC_STEP) rgmii_rxc = 1'b0;
            #(RXC_STEP);
        end
        rgmii_rx_ctl = 1'b0;
        rx_done = 1'b1;
        $fdisplay(log_file, "rx_done %0d", $time / 1000);
        forever begin
            #(RXC_STEP) rgmii_rxc = 1'b1;
            #(2 * RXC_STEP) rgmii_rxc = 1'b0;
            #(RXC_STEP);
        end
    end

    // ========================================================================
    // RGMII transmit monitor
    // ========================================================================

    logic       tx_rise_ctl;
    logic [3:0] tx_rise_nibble;
    logic       in_frame = 1'b0;

    always @(posedge rgmii_txc) begin
        tx_rise_ctl    <= rgmii_tx_ctl;
        tx_rise_nibble <= rgmii_txd;
    end

    always @(negedge rgmii_txc) begin
        if (tx_rise_ctl) begin
            if (!in_frame)
                $fdisplay(tx_file, "t %0d", $time / 1000);
            $fdisplay(tx_file, "1 %x %x %x", tx_rise_nibble, rgmii_tx_ctl, rgmii_txd);
            in_frame <= 1'b1;
        end else if (in_frame) begin
            $fdisplay(tx_file, "0 0 0 0");
            in_frame <= 1'b0;
        end
    end

    // ========================================================================
    // Probes inside the subsystem
    // ========================================================================

    // Accumulator writes of the combiner, item ends, handoff and result words
    always @(posedge dut.core_clk) begin
        if (dut.u_subsystem.trace_valid)
            $fdisplay(log_file, "acc %0d %0d %0d %0d", dut.u_subsystem.trace_context,
                      dut.u_subsystem.trace_index, dut.u_subsystem.trace_llr, dut.u_subsystem.trace_acc);
        if (dut.u_subsystem.item_done)
            $fdisplay(log_file, "done %0d %0d %0d", dut.u_subsystem.item_done_context,
                      dut.u_subsystem.item_done_final, $time / 1000);
        if (dut.u_subsystem.item_valid && dut.u_subsystem.item_ready)
            $fdisplay(log_file, "item %0d %0d %0d %0d", dut.u_subsystem.item.entry, dut.u_subsystem.item.slot,
                      dut.u_subsystem.item.repetition, $time / 1000);
        if (dut.res_valid && dut.res_ready)
            $fdisplay(log_file, "res %08x %0d %0d", dut.res_data, dut.res_last, $time / 1000);
        if (dut.loss_valid)
            $fdisplay(log_file, "loss %0d %0d %0d %0d", dut.loss_slot, dut.loss_index, dut.loss_cause,
                      $time / 1000);
        if (dut.check_valid)
            $fdisplay(log_file, "check %0d %0d %0d", dut.check_slot, dut.check_pass, $time / 1000);
        if (dut.smp_valid && dut.smp_slot_start)
            $fdisplay(log_file, "slot %0d %0d %0d", dut.smp_slot, dut.smp_link_ok, $time / 1000);
        if (dut.u_subsystem.u_regs.cfg_we)
            $fdisplay(log_file, "cfg %0d %0d %08x", dut.u_subsystem.u_regs.cfg_entry,
                      dut.u_subsystem.u_regs.cfg_word, dut.u_subsystem.u_regs.cfg_data);
    end

    // Register accesses, reset requests and domains in reset
    logic [3:0] domains_seen = '0;
    logic [3:0] requests_seen = '0;

    always @(posedge dut.core_clk) begin
        if (dut.reg_ack)
            $fdisplay(log_file, "reg %0d %04x %0d %08x %08x %0d", dut.reg_we, dut.reg_addr, dut.reg_err,
                      dut.reg_wdata, dut.reg_rdata, $time / 1000);
        if (dut.u_subsystem.u_regs.domain_in_reset != domains_seen)
            $fdisplay(log_file, "domains %0d %0d", dut.u_subsystem.u_regs.domain_in_reset, $time / 1000);
        if (dut.soft_reset != requests_seen)
            $fdisplay(log_file, "requests %0d %0d", dut.soft_reset, $time / 1000);
        domains_seen  <= dut.u_subsystem.u_regs.domain_in_reset;
        requests_seen <= dut.soft_reset;
    end

    always @(posedge dut.dec_clk) begin
        if (dut.u_subsystem.rec_valid && dut.u_subsystem.rec_ready)
            $fdisplay(log_file, "rec %09x %0d %0d", dut.u_subsystem.rec_data, dut.u_subsystem.rec_last,
                      $time / 1000);
    end

    // ========================================================================
    // End of run
    // ========================================================================

    initial begin
        wait (rst_n);
        wait (&link_done && rx_done);
        #(tail_ns * 1000);
        $fdisplay(log_file, "fault %0d", dut.u_subsystem.fault);
        $fdisplay(log_file, "end %0d", $time / 1000);
        $fclose(log_file);
        $fclose(tx_file);
        $finish;
    end

endmodule
