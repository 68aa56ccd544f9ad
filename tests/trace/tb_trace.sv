// ============================================================================
// tb_trace.sv : trace capture, triggers, readout and resets
// ============================================================================

`timescale 1ps / 1ps

module tb_trace
  import pucch_pkg::*;
#(
    parameter int BUFFER_LOG2 = 13
);

    localparam int SDRAM_PS   = 10000;
    localparam int FIRST_SLOT = 100;

    int core_ps = 21700;

    logic core_clk = 1'b0;
    logic sdram_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic sdram_rst_n = 1'b1;

    initial begin
        void'($value$plusargs("core_ps=%d", core_ps));
        #1;
        core_rst_n  = 1'b0;
        sdram_rst_n = 1'b0;
        forever #(core_ps / 2) core_clk = ~core_clk;
    end

    always #(SDRAM_PS / 2) sdram_clk = ~sdram_clk;

    // ========================================================================
    // Design, pins and SDRAM model
    // ========================================================================

    logic              reg_req = 1'b0, reg_we = 1'b0;
    logic [7:0]        reg_addr = '0;
    logic [31:0]       reg_wdata = '0;
    logic              reg_ack, reg_err;
    logic [31:0]       reg_rdata;
    logic              smp_valid = 1'b0;
    sample_t           smp;
    logic              loss_valid = 1'b0;
    logic [15:0][31:0] probe_points;
    logic              readout_valid = 1'b0, readout_ready;
    logic [22:0]       readout_address = '0;
    logic [15:0]       readout_words = '0;
    logic              readout_answer_valid, readout_answer_refused;
    logic              trace_valid, trace_ready = 1'b0, trace_last;
    logic [31:0]       trace_data;

    logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
    logic [1:0]  sd_ba;
    logic [12:0] sd_a;
    logic [3:0]  sd_dqm;
    logic [31:0] sd_dq_out, sd_dq_in;
    logic        sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;

    trace_top #(.BUFFER_LOG2(BUFFER_LOG2), .CLOCK_PS(SDRAM_PS)) dut (
        .core_clk, .core_rst_n, .sdram_clk, .sdram_rst_n,
        .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
        .smp_valid, .smp, .loss_valid, .probe_points,
        .readout_valid, .readout_ready, .readout_address, .readout_words,
        .readout_answer_valid, .readout_answer_refused,
        .trace_valid, .trace_ready, .trace_data, .trace_last,
        .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
        .sd_dq_out, .sd_dq_oe, .sd_dq_in
    );

    // PLL_SYS drives the pin clock at 180 degrees
    sdram_io pins (
        .clk(sdram_clk), .clk_shifted(!sdram_clk), .rst_n(sdram_rst_n),
        .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
        .sd_dq_out, .sd_dq_oe, .sd_dq_in,
        .sdram_clk(sdram_clk_pin), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n,
        .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
    );

    sdram_model #(.CLOCK_PS(SDRAM_PS)) memory (
        .clk(sdram_clk_pin), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
        .dq(sdram_dq)
    );

    always @(negedge sdram_rst_n)
        memory.restart();

    // ========================================================================
    // Bridge output: numbered samples, two in three clocks
    // ========================================================================

    function automatic logic [15:0] component(input int number, input int antenna, input int part);
        logic [31:0] value;
        value = 32'(number * 8 + antenna * 2 + part) * 32'h9E37_79B1;
        return value[31:16];
    endfunction

    int   sample_number = -1;
    int   next_number = 0;
    int   phase = 0;
    int   loss_at = -1;
    logic every_cycle = 1'b0;
    logic source_on = 1'b0;

    always_comb begin
        for (int antenna = 0; antenna < 4; antenna++) begin
            smp.i[antenna] = component(sample_number, antenna, 0);
            smp.q[antenna] = component(sample_number, antenna, 1);
        end
        smp.index      = 14'(sample_number % 15360);
        smp.slot       = 15'(FIRST_SLOT + sample_number / 15360);
        smp.slot_start = (sample_number % 15360) == 0;
        smp.link_ok    = 1'b1;
        for (int point = 0; point < 16; point++)
            probe_points[point] = 32'(point) << 24;
        probe_points[5] = 32'(sample_number);
    end

    always @(posedge core_clk) begin
        logic valid;
        valid = source_on && (every_cycle || phase != 2);
        phase <= (phase == 2) ? 0 : phase + 1;
        smp_valid  <= valid;
        loss_valid <= valid && next_number == loss_at;
        if (valid) begin
            sample_number <= next_number;
            next_number   <= next_number + 1;
        end
    end

    // ========================================================================
    // Register bus and readout
    // ========================================================================

    localparam logic [7:0] CONTROL         = 8'h00;
    localparam logic [7:0] STATUS          = 8'h01;
    localparam logic [7:0] ERROR           = 8'h02;
    localparam logic [7:0] ANTENNAS        = 8'h03;
    localparam logic [7:0] POST_LENGTH     = 8'h04;
    localparam logic [7:0] TRIGGER_MODE    = 8'h05;
    localparam logic [7:0] PROBE_SELECT    = 8'h06;
    localparam logic [7:0] PROBE_VALUE     = 8'h07;
    localparam logic [7:0] PROBE_MASK      = 8'h08;
    localparam logic [7:0] SLOT_VALUE      = 8'h09;
    localparam logic [7:0] WRITE_POINTER   = 8'h0A;
    localparam logic [7:0] TRIGGER_ADDRESS = 8'h0B;
    localparam logic [7:0] TRIGGER_SLOT    = 8'h0C;
    localparam logic [7:0] OVERFLOW_COUNT  = 8'h0D;
    localparam logic [7:0] SAMPLE_COUNT    = 8'h0E;
    localparam logic [7:0] BUFFER_WORDS    = 8'h0F;

    task automatic bus(input logic write, input logic [7:0] address, input logic [31:0] data,
                       output logic [31:0] value, output logic error);
        @(negedge core_clk);
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        @(posedge core_clk);
        while (!reg_ack)
            @(posedge core_clk);
        value = reg_rdata;
        error = reg_err;
        @(negedge core_clk);
        reg_req = 1'b0;
    endtask

    // Presents an ARM write at once, so the first clock edge after a reset sees it
    task automatic arm_now();
        reg_req   = 1'b1;
        reg_we    = 1'b1;
        reg_addr  = CONTROL;
        reg_wdata = 1;
        @(posedge core_clk);
        while (!reg_ack)
            @(posedge core_clk);
        $display("B w %0d %0d %0d", CONTROL, 1, reg_err);
        @(negedge core_clk);
        reg_req = 1'b0;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] value;
        logic        error;
        bus(1'b1, address, data, value, error);
        $display("B w %0d %0d %0d", address, data, error);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] value);
        logic error;
        bus(1'b0, address, 32'd0, value, error);
        $display("B r %0d %0d %0d", address, value, error);
    endtask

    task automatic wait_status(input int bit_index, input int limit);
        logic [31:0] value;
        for (int n = 0; n < limit; n++) begin
            read_register(STATUS, value);
            if (value[bit_index])
                return;
            repeat (200) @(posedge core_clk);
        end
        $display("X status bit %0d never set", bit_index);
    endtask

    // Requests one span and logs every word, with ready low one clock in four
    task automatic readout(input int address, input int words, output logic refused);
        int count;
        int cycle;
        @(negedge core_clk);
        readout_valid   = 1'b1;
        readout_address = 23'(address);
        readout_words   = 16'(words);
        @(posedge core_clk);
        while (!readout_ready)
            @(posedge core_clk);
        @(negedge core_clk);
        readout_valid = 1'b0;
        @(posedge core_clk);
        while (!readout_answer_valid)
            @(posedge core_clk);
        refused = readout_answer_refused;
        $display("A %0d %0d %0d", address, words, refused);
        if (refused)
            return;
        count = 0;
        cycle = 0;
        while (count < words && cycle < 200000) begin
            @(negedge core_clk);
            trace_ready = (cycle % 4) != 3;
            @(posedge core_clk);
            if (trace_valid && trace_ready) begin
                $display("W %0d %0d %0d", (address + count) % (1 << BUFFER_LOG2), trace_data, trace_last);
                count++;
            end
            cycle++;
        end
        @(negedge core_clk);
        trace_ready = 1'b0;
        if (count < words)
            $display("X readout stalled after %0d words", count);
    endtask

    // Reads the capture back from its oldest word in spans of 256 words
    task automatic read_capture();
        logic [31:0] pointer, count, status, trigger, slot, overflow;
        logic        refused;
        int          words, start;
        read_register(STATUS, status);
        read_register(WRITE_POINTER, pointer);
        read_register(SAMPLE_COUNT, count);
        read_register(TRIGGER_ADDRESS, trigger);
        read_register(TRIGGER_SLOT, slot);
        read_register(OVERFLOW_COUNT, overflow);
        $display("C %0d %0d %0d %0d %0d %0d %0d", status, pointer, count, trigger, slot[14:0], slot[29:16], overflow);
        words = status[5] ? (1 << BUFFER_LOG2) : int'(count) * 2;
        start = status[5] ? int'(pointer) : 0;
        for (int offset = 0; offset < words; offset += 256)
            readout((start + offset) % (1 << BUFFER_LOG2), (words - offset) < 256 ? words - offset : 256, refused);
    endtask

    task automatic wait_ready();
        wait_status(4, 400);
    endtask

    // ========================================================================
    // Scenarios
    // ========================================================================

    string scenario = "capture";
    logic [31:0] value;
    logic        refused;

    initial begin
        void'($value$plusargs("scenario=%s", scenario));
        repeat (4) @(posedge core_clk);
        core_rst_n  = 1'b1;
        sdram_rst_n = 1'b1;
        source_on   = 1'b1;
        wait_ready();
        $display("I ready %0d", next_number);

        case (scenario)

            // Slot and symbol compare, post-trigger length
            "capture": begin
                write_register(ANTENNAS, 32'h0000_0012);
                write_register(SLOT_VALUE, (32'd1 << 16) | (FIRST_SLOT + 1));
                write_register(TRIGGER_MODE, 32'h0000_0006);
                write_register(POST_LENGTH, 1500);
                write_register(CONTROL, 1);
                wait_status(2, 400);
                read_capture();
            end

            // Circular wrap: slot start of a later slot, long post-trigger length
            "wrap": begin
                write_register(SLOT_VALUE, FIRST_SLOT + 1);
                write_register(TRIGGER_MODE, 32'h0000_000A);
                write_register(POST_LENGTH, 5000);
                write_register(CONTROL, 1);
                wait_status(2, 400);
                read_capture();
            end

            // Masked probe compare AND slot compare
            "probe": begin
                write_register(ANTENNAS, 32'h0000_0003);
                write_register(PROBE_SELECT, 5);
                write_register(PROBE_VALUE, 32'h0000_07D0);
                write_register(PROBE_MASK, 32'h0000_0FFF);
                write_register(SLOT_VALUE, FIRST_SLOT + 1);
                write_register(TRIGGER_MODE, 32'h0000_0103);
                write_register(POST_LENGTH, 100);
                write_register(CONTROL, 1);
                wait_status(2, 400);
                read_capture();
            end

            // Loss event OR an unmatched probe compare
            "loss": begin
                loss_at = next_number + 3000;
                $display("L %0d", loss_at);
                write_register(PROBE_SELECT, 5);
                write_register(PROBE_VALUE, 32'hFFFF_FFFF);
                write_register(PROBE_MASK, 32'hFFFF_FFFF);
                write_register(TRIGGER_MODE, 32'h0000_0011);
                write_register(POST_LENGTH, 40);
                write_register(CONTROL, 1);
                wait_status(2, 400);
                read_capture();
            end

            // Forced trigger, manual stop, refusals while running
            "commands": begin
                write_register(POST_LENGTH, 32'h0007_FFFF);
                write_register(CONTROL, 1);
                repeat (300) @(posedge core_clk);
                readout(0, 16, refused);
                write_register(CONTROL, 1);
                write_register(CONTROL, 2);
                repeat (900) @(posedge core_clk);
                write_register(CONTROL, 4);
                wait_status(2, 400);
                read_register(ERROR, value);
                write_register(ERROR, 7);
                read_register(ERROR, value);
                read_capture();
                write_register(STATUS, 0);
                write_register(8'h10, 0);
                write_register(SLOT_VALUE, 32'h000E_0000);
                read_register(BUFFER_WORDS, value);
                readout(0, 0, refused);
            end

            // Samples every clock, faster than the SDRAM can take them
            "overflow": begin
                write_register(POST_LENGTH, 3000);
                write_register(CONTROL, 1);
                every_cycle = 1'b1;
                write_register(CONTROL, 2);
                wait_status(2, 400);
                every_cycle = 1'b0;
                read_capture();
            end

            // SDRAM domain reset alone in mid-capture
            "sdram_reset": begin
                write_register(POST_LENGTH, 32'h0007_FFFF);
                write_register(CONTROL, 1);
                repeat (1200) @(posedge core_clk);
                @(negedge sdram_clk);
                sdram_rst_n = 1'b0;
                repeat (7) @(posedge sdram_clk);
                @(negedge sdram_clk);
                sdram_rst_n = 1'b1;
                arm_now();
                read_register(STATUS, value);
                readout(0, 16, refused);
                read_register(ERROR, value);
                write_register(ERROR, 7);
                wait_ready();
                write_register(SLOT_VALUE, (32'd3 << 16) | (FIRST_SLOT + 1));
                write_register(TRIGGER_MODE, 32'h0000_0006);
                write_register(POST_LENGTH, 800);
                write_register(CONTROL, 1);
                wait_status(2, 400);
                read_capture();
            end

            // Core domain reset alone in mid-capture, then in mid-readout
            "core_reset": begin
                write_register(POST_LENGTH, 32'h0007_FFFF);
                write_register(CONTROL, 1);
                repeat (1500) @(posedge core_clk);
                @(negedge core_clk);
                core_rst_n = 1'b0;
                repeat (3) @(posedge core_clk);
                @(negedge core_clk);
                core_rst_n = 1'b1;
                arm_now();
                read_register(ERROR, value);
                write_register(ERROR, 7);
                wait_ready();
                write_register(SLOT_VALUE, (32'd2 << 16) | (FIRST_SLOT + 1));
                write_register(TRIGGER_MODE, 32'h0000_0006);
                write_register(POST_LENGTH, 700);
                write_register(CONTROL, 1);
                wait_status(2, 400);
                read_capture();

                // Readout cut by a reset, then asked again at once
                fork
                    readout(0, 256, refused);
                    begin
                        repeat (60) @(posedge core_clk);
                        @(negedge core_clk);
                        core_rst_n = 1'b0;
                    end
                join_any
                disable fork;
                $display("I cut");
                trace_ready = 1'b0;
                readout_valid = 1'b0;
                repeat (2) @(posedge core_clk);
                @(negedge core_clk);
                core_rst_n = 1'b1;
                readout(0, 512, refused);
            end

            default: $display("X unknown scenario %s", scenario);
        endcase

        repeat (50) @(posedge core_clk);
        memory.report();
        $display("DONE %s", scenario);
        $finish;
    end

    initial begin
        #(64'd20_000_000_000);
        $display("X time-out");
        $finish;
    end

endmodule
