# Trace and SDRAM at the top level

These runs took the trace unit through the pins of `pucch_top` in the Verilator testbench of
`tests/top` (Verilator 5.046), with the SDRAM model of `tests/trace/sim` on the SDRAM pins and the
host model on RGMII. The CI set was run with
`TOP_BENCH_BUILD=build/top-trace python3 -m pytest -q tests/top -m "not slow" -n 3`, the long
capture with `python3 -m pytest -q -s tests/top/test_top_trace.py -m slow`, and the trace unit
tests with `python3 -m pytest -q tests/trace -m "not slow"`.

## SDRAM model errors in every run

The SDRAM model printed errors in every top-level run and nothing read them. Running the binary of
`f3_1prb_2reps` by hand showed the first twenty:

    E 1 CKE low is not supported by the model
    E 1 command before the power-up wait ended
    E 1 LOAD MODE before two initial REFRESH commands
    E 1564 refresh interval exceeded
    E 20107 REFRESH before the first PRECHARGE ALL

The behavioural PLL_SYS started its SDRAM pin clock high at time 0. The model took that as an
edge before the pin registers had seen a clock edge in reset, so it decoded all-zero pins as a
LOAD MODE with CKE low. Its mode flag was then set, which turned the controller's real start-up
into a series of errors and started the refresh gap count 200 us early. The controller itself was
never at fault.

The behavioural PLL now holds its outputs low until two board clock edges have been seen. The
testbench calls the model's summary at the end of every run and stops with a fatal error on any
model error, so `topbench`, the reset benches and the trace bench all fail on it. The summary also
fails a run with no clock at the SDRAM, with no LOAD MODE 20 us after the power-up wait, or with
refresh stopped at the end. A reset of the SDRAM domain restarts the model's power-up checks, as
the trace unit bench already did.

The check was seen to fail. `test_broken_controller_fails_the_run` builds the testbench with a
copy of `sdram_ctrl.sv` whose defaults are a 2 ms refresh interval and a 100 us power-up wait:

    E 10157 command before the power-up wait ended
    E 11720 refresh interval exceeded
    M errors=11 refreshes=0 longest_gap_ps=0 ready_cycle=10157 cycles=30106 writes=0 reads=0
    FATAL SDRAM model reports 11 errors

## SDRAM clock phase

The trace section gave phi = -0.2 ns at the SDRAM, and PLL_SYS drives the CLK pin 180 degrees
behind sdram_clk. Both are right once the clock pin's own path is counted. With an assumed clock
output delay of 4.0 ns and 0.8 ns of board trace, 5.0 + 4.0 + 0.8 - 10 = -0.2 ns. A pin clock in
phase would give 4.8 ns, outside the window of -1.7 to 1.3 ns. The trace section now gives this
arithmetic, and the PLL and its comment are unchanged in setting.

The simulation had the pin clock at 180 degrees with no output delay, which is phi = +5.0 ns, and
the unit benches had it in phase with no delay. The model now takes the pin clock from the PLL and
delays it by the assumed 4.8 ns, checks tIS and tIH of every input with the assumed FPGA output
delays, and drives a poison word on DQ while a read word is not valid at the FPGA input
registers. The unit benches drive the pin clock at 180 degrees, as PLL_SYS does.
`tests/trace/test_sdram_phase.py` computes phi from the PLL settings and the model's figures.

The controller bench built with the pin clock in phase shows that the window is enforced:

    E 20007 tIS: command or address too late for the clock
    M errors=35780 refreshes=93 longest_gap_ps=12140000 ready_cycle=20065 cycles=92019 writes=34530 reads=34588
    DONE mismatches=34506 read_words=34588

## Trace through the pins

The CI trace case runs `f3_1prb_2reps` with the board clock 100 ppm slow and RXC 100 ppm fast. Its
two captures are read back over RGMII in 128-word requests, 16 at a time at the minimum gap, and
every word matched the link pins. Its figures are listed in the next table.

| Capture                        | Trigger sample | Expected   | Samples | TRIGGER_ADDRESS | WRITE_POINTER | Overflow |
|--------------------------------|----------------|------------|---------|-----------------|---------------|----------|
| probe point 1, post 256        | 101, 1601      | 101, 1601  | 822     | 1130            | 1644          | 0        |
| slot 101 symbol 10, STOP       | 101, 10976     | 101, 10976 | 800     | 1128            | 1600          | 0        |

The SDRAM model saw 3,244 words written, 4,608 read, 416 refreshes, a longest refresh gap of
10.30 us and no error. The capture FIFO reached 258 of its 512 entries, which is one page of 256
samples waiting for the mover plus the crossing delay. The case's own results, records, soft bits
and latency matched the model in the same run.

The slow long capture triggers on symbol 1 of slot 101 and stores two slots after it, 31,285
samples over 1.02 ms, about 132 refresh intervals at the full 245.76 MB/s. All 62,570 words were
read back and matched, OVERFLOW_COUNT was 0, and the capture FIFO again peaked at 258 entries. The
SDRAM model counted 856 refreshes in the 6.8 ms run, with a longest gap of 10.25 us and no error.
The first attempt failed because the last three trace requests were still queued when the run
ended 100 us after the last host frame, and the tail is now 200 us.

| Figure                         | Before                         | After                             |
|--------------------------------|--------------------------------|-----------------------------------|
| SDRAM model errors, first case | 20 printed, not checked        | 0, a fatal error otherwise        |
| phi in simulation              | +5.0 ns top, 0 ns unit benches | -0.2 ns in both                   |
| rgmii_rxc                      | 8.004 ns (-500 ppm), all runs  | +100 or -100 ppm in the case runs |
| board_clk                      | not followed by PLL_SYS        | +100 or -100 ppm, followed        |
| Trace readout at the top level | none                           | 2 captures and a long capture     |
| Capture FIFO high-water mark   | not measured                   | 258 of 512                        |

## Not run or not checked

Every pin figure of the SDRAM model is assumed, and the clock output delay of 4.0 ns has not been
compared with a routed delay or a board. The reset and error benches run at nominal clocks. The
FIFO high-water mark is read at the write side, where the read pointer arrives through the
synchronizer, so it can exceed the true level by a few entries. In the CI set of the same tree,
`test_malformed_result_record` (a result record cut short) and
`test_decoder_reset_flushes_pending_users` (an attribute error on the model's reset events) failed.
The first also failed in a copy of the tree with the old 8.004 ns receive clock, and neither test
touches the SDRAM or trace.
