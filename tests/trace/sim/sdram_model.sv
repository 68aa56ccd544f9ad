// ============================================================================
// sdram_model.sv : 8M x 32 SDR SDRAM model with timing checks
// ============================================================================

`timescale 1ps / 1ps

module sdram_model #(
    parameter int    CLOCK_PS          = 10000,
    parameter int    T_RCD_PS          = 20000,
    parameter int    T_RP_PS           = 20000,
    parameter int    T_RAS_PS          = 42000,
    parameter int    T_RAS_MAX_PS      = 100000000,
    parameter int    T_RC_PS           = 63000,
    parameter int    T_RRD_PS          = 14000,
    parameter int    T_RFC_PS          = 70000,
    parameter int    T_WR_PS           = 15000,
    parameter int    T_MRD_CYCLES      = 2,
    parameter int    POWER_UP_PS       = 200000000,
    parameter int    INIT_PS           = 20000000,
    parameter int    REFRESH_GAP_PS    = 15625000,

    // Pin timing, every figure assumed
    parameter int    T_IS_PS           = 1500,
    parameter int    T_IH_PS           = 800,
    parameter int    T_AC_PS           = 5400,
    parameter int    T_OH_PS           = 2700,
    parameter int    BOARD_PS          = 800,
    parameter int    CLOCK_OUT_PS      = 4000,
    parameter int    OUTPUT_MIN_PS     = 3000,
    parameter int    OUTPUT_MAX_PS     = 6000,
    parameter int    INPUT_SETUP_PS    = 2500,
    parameter int    INPUT_MIN_PS      = 1000,

    parameter int    ERRORS_SHOWN      = 20,
    parameter bit    SHOW_REFRESH      = 1'b1
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [3:0]  dqm,
    inout  wire  [31:0] dq
);

    typedef enum logic [3:0] {
        CMD_NOP       = 4'b0111,
        CMD_ACTIVE    = 4'b0011,
        CMD_READ      = 4'b0101,
        CMD_WRITE     = 4'b0100,
        CMD_TERMINATE = 4'b0110,
        CMD_PRECHARGE = 4'b0010,
        CMD_REFRESH   = 4'b0001,
        CMD_MODE      = 4'b0000
    } command_e;

    localparam logic [31:0] POISON = 32'hDEAD_BEEF;

    // ========================================================================
    // State
    // ========================================================================

    logic [31:0] memory [longint];

    longint cycle;
    longint errors;
    longint refreshes;
    longint write_words;
    longint read_words;
    longint ready_cycle;
    longint last_refresh;
    longint gap_start;
    longint power_start;
    longint last_mode;
    longint last_active_any;
    longint longest_gap;
    logic   powered;
    logic   precharged_all;
    logic   mode_set;
    int     init_refreshes;
    int     cas_latency;
    logic   gap_reported;

    logic   bank_open     [4];
    logic [11:0] bank_row [4];
    longint active_at     [4];
    longint precharge_at  [4];
    longint written_at    [4];

    logic   burst_on;
    logic   burst_write;
    logic [1:0] burst_bank;
    logic [8:0] burst_column;

    logic [31:0] out_value [16];
    logic        out_valid [16];

    logic        drive;
    logic [31:0] drive_value;

    assign dq = drive ? drive_value : 32'bz;

    initial begin
        cycle           = 0;
        errors          = 0;
        refreshes       = 0;
        write_words     = 0;
        read_words      = 0;
        ready_cycle     = -1;
        last_refresh    = -1000000;
        gap_start       = 0;
        power_start     = 0;
        last_mode       = -1000000;
        last_active_any = -1000000;
        longest_gap     = 0;
        powered         = 1'b0;
        precharged_all  = 1'b0;
        mode_set        = 1'b0;
        init_refreshes  = 0;
        cas_latency     = 3;
        gap_reported    = 1'b0;
        burst_on        = 1'b0;
        burst_write     = 1'b0;
        burst_bank      = '0;
        burst_column    = '0;
        drive           = 1'b0;
        drive_value     = '0;
        for (int b = 0; b < 4; b++) begin
            bank_open[b]    = 1'b0;
            bank_row[b]     = '0;
            active_at[b]    = -1000000;
            precharge_at[b] = -1000000;
            written_at[b]   = -1000000;
        end
        for (int s = 0; s < 16; s++) begin
            out_valid[s] = 1'b0;
            out_value[s] = '0;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    function automatic longint since(input longint at);
        return (cycle - at) * longint'(CLOCK_PS);
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= ERRORS_SHOWN)
            $display("E %0d %s", cycle, message);
    endtask

    task automatic need(input logic condition, input string message);
        if (!condition)
            fail(message);
    endtask

    function automatic longint key(input logic [1:0] bank, input logic [11:0] row, input logic [8:0] column);
        return longint'({bank, row, column});
    endfunction

    function automatic logic [31:0] fetch(input longint address);
        if (memory.exists(address))
            return memory[address];
        return 32'hA5A5_0000 ^ 32'(address);
    endfunction

    // ========================================================================
    // Clock at the SDRAM
    // ========================================================================

    // The clock port is the FPGA's pin clock as the PLL makes it. The device
    // sees it after the FPGA clock output delay and the board trace, while
    // every other pin changes at its launching edge in simulation, so the
    // output figures are applied to those pins by the checks below.
    logic device_clk = 1'b0;

    always @(clk)
        device_clk <= #(CLOCK_OUT_PS + BOARD_PS) clk;

    // ========================================================================
    // Input setup and hold
    // ========================================================================

    realtime edge_at      = -1.0e9;
    realtime command_at   = -1.0e9;
    realtime data_at      = -1.0e9;
    logic    data_sampled = 1'b0;

    // Pins are checked from the end of the power-up wait, because the device
    // ignores them before it and the reset of the pin registers is
    // asynchronous.
    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        if (powered && $realtime + OUTPUT_MIN_PS + BOARD_PS - edge_at < T_IH_PS)
            fail("tIH: command or address changed too soon after the clock");
        command_at = $realtime;
    end

    always @(dq) begin
        if (!drive) begin
            if (data_sampled && $realtime + OUTPUT_MIN_PS + BOARD_PS - edge_at < T_IH_PS)
                fail("tIH: write data changed too soon after the clock");
            data_at = $realtime;
        end
    end

    // ========================================================================
    // Command decoder
    // ========================================================================

    command_e command;

    always @(posedge device_clk) begin
        cycle++;
        edge_at = $realtime;
        command = cs_n ? CMD_NOP : command_e'({1'b0, ras_n, cas_n, we_n});

        need(cke, "CKE low is not supported by the model");
        if (!powered && since(power_start) >= POWER_UP_PS)
            powered = 1'b1;
        if (powered && edge_at - command_at < OUTPUT_MAX_PS + BOARD_PS + T_IS_PS)
            fail("tIS: command or address too late for the clock");
        if (command != CMD_NOP) begin
            need(powered, "command before the power-up wait ended");
            need(since(last_refresh) >= T_RFC_PS, "tRFC: command too soon after REFRESH");
            need(cycle - last_mode >= T_MRD_CYCLES, "tMRD: command too soon after LOAD MODE");
        end

        // Burst ends on any command other than NOP or ACTIVE
        if (burst_on && command inside {CMD_READ, CMD_WRITE, CMD_TERMINATE, CMD_PRECHARGE})
            burst_on = 1'b0;
        if (burst_on && command inside {CMD_REFRESH, CMD_MODE}) begin
            fail("REFRESH or LOAD MODE during a burst");
            burst_on = 1'b0;
        end

        case (command)
            CMD_ACTIVE: begin
                need(mode_set, "ACTIVE before the mode register was set");
                need(!bank_open[ba], "ACTIVE to an open bank");
                need(since(precharge_at[ba]) >= T_RP_PS, "tRP: ACTIVE too soon after PRECHARGE");
                need(since(active_at[ba]) >= T_RC_PS, "tRC: ACTIVE too soon after ACTIVE");
                need(since(last_active_any) >= T_RRD_PS, "tRRD: ACTIVE too soon after ACTIVE");
                need(since(last_refresh) >= T_RC_PS, "tRC: ACTIVE too soon after REFRESH");
                need(a[12] == 1'b0, "row address above 4,095");
                bank_open[ba]   = 1'b1;
                bank_row[ba]    = a[11:0];
                active_at[ba]   = cycle;
                last_active_any = cycle;
            end

            CMD_READ, CMD_WRITE: begin
                need(bank_open[ba], "READ or WRITE to a closed bank");
                need(since(active_at[ba]) >= T_RCD_PS, "tRCD: READ or WRITE too soon after ACTIVE");
                need(a[10] == 1'b0, "auto precharge is not used by the controller");
                burst_on     = 1'b1;
                burst_write  = (command == CMD_WRITE);
                burst_bank   = ba;
                burst_column = a[8:0];
            end

            CMD_PRECHARGE: begin
                for (int b = 0; b < 4; b++) begin
                    if (a[10] || ba == 2'(b)) begin
                        if (bank_open[b]) begin
                            need(since(active_at[b]) >= T_RAS_PS, "tRAS: PRECHARGE too soon after ACTIVE");
                            need(since(active_at[b]) <= T_RAS_MAX_PS, "tRAS: row open too long");
                            need(since(written_at[b]) >= T_WR_PS, "tWR: PRECHARGE too soon after write data");
                        end
                        bank_open[b]    = 1'b0;
                        precharge_at[b] = cycle;
                    end
                end
                if (a[10] && !mode_set)
                    precharged_all = 1'b1;
            end

            CMD_REFRESH: begin
                for (int b = 0; b < 4; b++) begin
                    need(!bank_open[b], "REFRESH with a bank open");
                    need(since(precharge_at[b]) >= T_RP_PS, "tRP: REFRESH too soon after PRECHARGE");
                end
                need(precharged_all, "REFRESH before the first PRECHARGE ALL");
                need(since(last_refresh) >= T_RC_PS, "tRC: REFRESH too soon after REFRESH");
                if (mode_set) begin
                    if (since(gap_start) > longest_gap)
                        longest_gap = since(gap_start);
                    refreshes++;
                    if (SHOW_REFRESH)
                        $display("F %0d", cycle);
                end else begin
                    init_refreshes++;
                end
                last_refresh = cycle;
                gap_start    = cycle;
                gap_reported = 1'b0;
            end

            CMD_MODE: begin
                for (int b = 0; b < 4; b++)
                    need(!bank_open[b], "LOAD MODE with a bank open");
                need(init_refreshes >= 2, "LOAD MODE before two initial REFRESH commands");
                need(a[2:0] == 3'b111, "burst length other than full page");
                need(a[3] == 1'b0, "interleaved burst order");
                need(a[6:4] == 3'd2 || a[6:4] == 3'd3, "CAS latency other than 2 or 3");
                need(a[9:7] == 3'b000, "burst write mode or test mode set");
                cas_latency = int'(a[6:4]);
                if (!mode_set) begin
                    ready_cycle = cycle;
                    gap_start   = cycle;
                end
                mode_set  = 1'b1;
                last_mode = cycle;
            end

            default: ;
        endcase

        // Refresh starvation
        if (mode_set && !gap_reported && since(gap_start) > REFRESH_GAP_PS) begin
            fail("refresh interval exceeded");
            gap_reported = 1'b1;
        end

        // One burst word a cycle, wrapping within the page
        data_sampled = 1'b0;
        if (burst_on) begin
            longint address;
            need(bank_open[burst_bank], "burst to a bank that was closed");
            address = key(burst_bank, bank_row[burst_bank], burst_column);
            if (burst_write) begin
                logic [31:0] value;
                need(!drive, "data bus contention: write data during read data");
                if (edge_at - data_at < OUTPUT_MAX_PS + BOARD_PS + T_IS_PS)
                    fail("tIS: write data too late for the clock");
                data_sampled = 1'b1;
                value = fetch(address);
                for (int byte_index = 0; byte_index < 4; byte_index++)
                    if (!dqm[byte_index])
                        value[byte_index * 8 +: 8] = dq[byte_index * 8 +: 8];
                memory[address] = value;
                written_at[burst_bank] = cycle;
                write_words++;
            end else begin
                out_valid[(cycle + cas_latency - 1) % 16] = 1'b1;
                out_value[(cycle + cas_latency - 1) % 16] = fetch(address);
                read_words++;
            end
            burst_column = burst_column + 1'b1;
        end

        drive_read(out_valid[cycle % 16], out_value[cycle % 16]);
        out_valid[cycle % 16] = 1'b0;
    end

    // ========================================================================
    // Read data at the FPGA input registers
    // ========================================================================

    // Data launched on this edge is good at the FPGA input registers only
    // from tAC after it, and the previous word only until tOH after it, both
    // taken back across the board and the FPGA input path. The model drives a
    // poison word in between, so that a capture edge outside the window reads
    // a wrong word and fails the data checks.
    localparam int POISON_FROM_PS = T_OH_PS + BOARD_PS + INPUT_MIN_PS;
    localparam int POISON_UNTIL_PS = T_AC_PS + BOARD_PS + INPUT_SETUP_PS;

    task automatic drive_read(input logic valid, input logic [31:0] value);
        if (!valid && !drive)
            return;
        fork
            begin
                #(POISON_FROM_PS);
                drive       = 1'b1;
                drive_value = POISON;
                #(POISON_UNTIL_PS - POISON_FROM_PS);
                drive       = valid;
                drive_value = value;
            end
        join_none
    endtask

    // ========================================================================
    // Controller reset
    // ========================================================================

    // A controller reset stops refresh, so the contents are dropped and the
    // power-up sequence is checked again from this cycle.
    task automatic restart();
        memory.delete();
        powered        = 1'b0;
        power_start    = cycle;
        precharged_all = 1'b0;
        mode_set       = 1'b0;
        init_refreshes = 0;
        burst_on       = 1'b0;
        for (int b = 0; b < 4; b++)
            bank_open[b] = 1'b0;
        for (int s = 0; s < 16; s++)
            out_valid[s] = 1'b0;
    endtask

    // ========================================================================
    // Summary
    // ========================================================================

    // A run that ends with no clock, or past the power-up wait and the
    // initialization time without a LOAD MODE, fails as well, because the
    // checks above see no command in either case.
    task automatic report();
        if (cycle == 0)
            fail("no clock at the SDRAM");
        else if (!mode_set && since(power_start) > longint'(POWER_UP_PS) + longint'(INIT_PS))
            fail("not initialized after the power-up wait");
        if (mode_set && !gap_reported && since(gap_start) > REFRESH_GAP_PS)
            fail("refresh interval exceeded at the end of the run");
        $display("M errors=%0d refreshes=%0d longest_gap_ps=%0d ready_cycle=%0d cycles=%0d writes=%0d reads=%0d",
                 errors, refreshes, longest_gap, ready_cycle, cycle, write_words, read_words);
    endtask

endmodule
