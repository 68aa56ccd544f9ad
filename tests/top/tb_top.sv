// ============================================================================
// tb_top.sv : top-level testbench driven at the pins
// ============================================================================

`timescale 1ps/1ps

module tb_top #(
    parameter int MAX_BITS = 1 << 23
);

    localparam int  REF_HALF    = 16276;
    localparam real BOARD_HALF  = 20000.0;
    localparam real RXC_QUARTER = 2000.0;

    // ========================================================================
    // Plusargs and files
    // ========================================================================

    string  link_path, rx_path, tx_path, log_path;
    string  gaps_path = "";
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
        void'($value$plusargs("gaps=%s", gaps_path));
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

    // Board oscillator, board_ppm fast
    int board_ppm = 0;

    initial begin : board_oscillator
        realtime edge_at;
        void'($value$plusargs("board_ppm=%d", board_ppm));
        edge_at = 0.0;
        forever begin
            edge_at += BOARD_HALF / (1.0 + board_ppm * 1.0e-6);
            #(edge_at - $realtime) board_clk = !board_clk;
        end
    end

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

    sdram_model #(.SHOW_REFRESH(1'b0)) u_sdram (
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

    // A controller reset stops refresh, and its release starts the power-up
    // wait again, so the model starts over at both edges
    always @(dut.sdram_rst_n)
        u_sdram.restart();

    // ========================================================================
    // Link pins
    // ========================================================================

    // Bits 3:0 are the data pairs, bit 4 the frame pair, bit 5 the clock
    logic [5:0] stream_l [MAX_BITS];
    logic [5:0] stream_r [MAX_BITS];
    logic [1:0] link_done = '0;

    // Outages are not in the streams. Each is a stream bit index and a number
    // of bit times for which both groups hold clock, frame and data low.
    localparam int MAX_GAPS = 16;
    int     gap_at   [MAX_GAPS];
    longint gap_bits [MAX_GAPS];
    int     n_gaps = 0;

    task automatic read_gaps();
        int     file, at;
        longint bits;
        if (gaps_path == "")
            return;
        file = $fopen(gaps_path, "r");
        if (file == 0) begin
            $display("FATAL cannot open %s", gaps_path);
            $fatal(1);
        end
        while ($fscanf(file, "%d %d", at, bits) == 2) begin
            if (n_gaps == MAX_GAPS || at % 2 != 0 || (n_gaps > 0 && at <= gap_at[n_gaps - 1])) begin
                $display("FATAL outage %0d at bit %0d is out of order, odd or beyond MAX_GAPS", n_gaps, at);
                $fatal(1);
            end
            gap_at[n_gaps]   = at;
            gap_bits[n_gaps] = bits;
            n_gaps++;
        end
        $fclose(file);
    endtask

    task automatic drive_link(input int group);
        logic [5:0] first, second;
        int gap = 0;
        for (int i = 0; i + 1 < n_bits; i += 2) begin
            if (gap < n_gaps && gap_at[gap] == i) begin
                if (group == 0) begin
                    link_l_data = '0;
                    link_l_frame = 1'b0;
                end else begin
                    link_r_data = '0;
                    link_r_frame = 1'b0;
                end
                #(gap_bits[gap] * bit_ps);
                gap++;
            end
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
        read_gaps();
        wait (rst_n);
        fork
            drive_link(0);
            drive_link(1);
        join
    end

    // ========================================================================
    // RGMII receive driver
    // ========================================================================

    logic    rx_done = 1'b0;
    int      rxc_ppm = 0;
    realtime rxc_edge_at;

    // PHY receive clock, rxc_ppm fast, in quarter periods
    task automatic rxc_quarter();
        rxc_edge_at += RXC_QUARTER / (1.0 + rxc_ppm * 1.0e-6);
        #(rxc_edge_at - $realtime);
    endtask

    initial begin : receive
        int file;
        int rise_ctl, rise_nibble, fall_ctl, fall_nibble;
        void'($value$plusargs("rxc_ppm=%d", rxc_ppm));
        wait (rst_n);
        rxc_edge_at = $realtime;
        file = $fopen(rx_path, "r");
        if (file == 0) begin
            $display("FATAL cannot open %s", rx_path);
            $fatal(1);
        end
        while ($fscanf(file, "%h %h %h %h", rise_ctl, rise_nibble, fall_ctl, fall_nibble) == 4) begin
            rgmii_rx_ctl = rise_ctl[0];
            rgmii_rxd    = rise_nibble[3:0];
            rxc_quarter();
            rgmii_rxc = 1'b1;
            rxc_quarter();
            rgmii_rx_ctl = fall_ctl[0];
            rgmii_rxd    = fall_nibble[3:0];
            rxc_quarter();
            rgmii_rxc = 1'b0;
            rxc_quarter();
        end
        rgmii_rx_ctl = 1'b0;
        rx_done = 1'b1;
        $fdisplay(log_file, "rx_done %0d", $time / 1000);
        forever begin
            rxc_quarter();
            rgmii_rxc = 1'b1;
            rxc_quarter();
            rxc_quarter();
            rgmii_rxc = 1'b0;
            rxc_quarter();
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
    // Resets without a soft request, record faults
    // ========================================================================

    // The Ethernet and register-bus resets have no soft request. The testbench
    // holds the synchronizer stages low, so the release still takes two edges.
    longint eth_reset_ns = 0, eth_reset_length_ns = 0;
    longint bus_reset_ns = 0, bus_reset_length_ns = 0;

    initial begin
        void'($value$plusargs("eth_reset_ns=%d", eth_reset_ns));
        void'($value$plusargs("eth_reset_length_ns=%d", eth_reset_length_ns));
        if (eth_reset_ns > 0) begin
            #(eth_reset_ns * 1000);
            force dut.u_eth_reset.stages = 2'b00;
            $fdisplay(log_file, "force eth 0 %0d", $time / 1000);
            #(eth_reset_length_ns * 1000);
            release dut.u_eth_reset.stages;
            $fdisplay(log_file, "force eth 1 %0d", $time / 1000);
        end
    end

    initial begin
        void'($value$plusargs("bus_reset_ns=%d", bus_reset_ns));
        void'($value$plusargs("bus_reset_length_ns=%d", bus_reset_length_ns));
        if (bus_reset_ns > 0) begin
            #(bus_reset_ns * 1000);
            force dut.u_bus_reset.stages = 2'b00;
            $fdisplay(log_file, "force bus 0 %0d", $time / 1000);
            #(bus_reset_length_ns * 1000);
            release dut.u_bus_reset.stages;
            $fdisplay(log_file, "force bus 1 %0d", $time / 1000);
        end
    end

    // res_last is forced high on the second word of one result record, so the
    // report framer sees a record that ends early
    int malformed_record = 0;
    int record_number    = 1;
    int word_number      = 0;
    bit forcing          = 1'b0;

    initial void'($value$plusargs("malformed_record=%d", malformed_record));

    always @(posedge dut.core_clk) begin
        if (dut.res_valid && dut.res_ready) begin
            if (dut.res_last) begin
                record_number <= record_number + 1;
                word_number   <= 0;
            end else begin
                word_number <= word_number + 1;
            end
        end
    end

    always @(negedge dut.core_clk) begin
        if (!forcing && record_number == malformed_record && word_number == 1) begin
            force dut.res_last = 1'b1;
            forcing = 1'b1;
            $fdisplay(log_file, "force last 1 %0d", $time / 1000);
        end else if (forcing && record_number != malformed_record) begin
            release dut.res_last;
            forcing = 1'b0;
            $fdisplay(log_file, "force last 0 %0d", $time / 1000);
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
        if (dut.u_subsystem.sym_done)
            $fdisplay(log_file, "sym %0d %0d %0d %0d", dut.u_subsystem.sym_slot, dut.u_subsystem.sym_index,
                      dut.u_subsystem.sym_link_ok, $time / 1000);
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

    // Capture FIFO level
    int capture_fifo_high = 0;

    always @(posedge dut.core_clk)
        if (int'(dut.u_trace.capture_fifo.wr_used) > capture_fifo_high)
            capture_fifo_high = int'(dut.u_trace.capture_fifo.wr_used);

    // Register accesses, reset requests, domains in reset and stale results
    logic [3:0] domains_seen = '0;
    logic [3:0] requests_seen = '0;
    logic       stale_seen = 1'b0;

    always @(posedge dut.core_clk) begin
        if (dut.u_subsystem.stale && !stale_seen)
            $fdisplay(log_file, "stale %0d", $time / 1000);
        stale_seen <= dut.u_subsystem.stale;
    end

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

        // SDRAM model errors fail the run
        $display("I capture_fifo_high %0d", capture_fifo_high);
        u_sdram.report();
        if (u_sdram.errors != 0) begin
            $display("FATAL SDRAM model reports %0d errors", u_sdram.errors);
            $fatal(1);
        end
        $finish;
    end

endmodule
