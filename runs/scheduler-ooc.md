# Out-of-context runs of the scheduler and the release unit

`slot_scheduler` and `result_release` were each synthesized with Yosys 0.69 (`read_slang`,
`synth_ecp5 -nowidelut` with the classic `abc -lut 4` step) and placed and routed alone with
nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context --placer static`,
seed 1). The SDC file constrains `clk` (core_clk) to 61.4 MHz, a third above 46.08 MHz, and the
release's `dec_clk` to 81.9 MHz, a third above 61.44 MHz. `make scheduler-ooc` repeats both runs
into `build/scheduler/ooc/<unit>`, writes `summary.txt` from the nextpnr report and fails when a
clock misses. LUTs are `TRELLIS_COMB` after packing, which counts carry cells and distributed RAM
as well. The RAMs come from the FPGA `sram_sdp` and `sram_sdp_2c` wrappers.

## Starting point

The first run of the scheduler missed by a fifth:

    ERROR: Max frequency for clock 'clk': 50.43 MHz (FAIL at 61.41 MHz)
    Info: 	        TRELLIS_COMB:    8236/  83640     9%

The worst path (19.83 ns, 14.59 of it routing) ran from the `admitted` flags through the ready
sets of both grid buffers and the 32-entry priority search into `pick_entry_q`. The target then
exited with status 1 and kept its summary, which is how a miss is reported.

## Changes

The runs below were made one after the other, each on the RTL of the one before plus the
change named. Every change was checked against the model with `tests/scheduler` before the run.

| Run | Change | core_clk | LUTs | Worst path |
|---|---|---|---|---|
| 1 | none | 50.43 MHz | 8,236 | `admitted` through the ready sets and the pick search |
| 2 | entry decoded as it leaves the RAM, pick in two registered steps, lowest free unit registered with a running count, PRB-user cap added | 58.51 MHz | 9,129 | `map_work` through the 65-bit lowest-PRB search of the map |
| 3 | PRB thermometer codes from equality decodes instead of compares, map PRB isolated with a decrement | 58.07 MHz | 7,875 | occupancy read through the PRB popcount into `check_bad` |
| 4 | admission count one step behind the sharing and load verdicts | 72.91 MHz | 7,899 | ready sets into the pick search |
| 5 | entry flags sampled with the entry words | 68.98 MHz | 7,826 | `state` through the range generator into the column count |
| 6 | one mark per entry and buffer, next repetition and open items in a RAM, done queue with pointers, item waits a clock for its column | 72.33 MHz | 7,006 | ready sets into the pick search |
| 7 | free units in a list RAM instead of a bitmap search | 67.58 MHz | 6,818 | `state` through the range generator into `range_q` |
| 8 | hop bounds decoded to PRB masks with the entry words | 75.71 MHz | 7,191 | ready sets into the pick search |
| 9 | pick set chosen in the first step, search alone in the second | 79.90 MHz | 7,048 | `count_bits` through the popcount into `check_bad` |
| 10 | two registers renamed and one declaration moved, both units on the final tree | 79.19 MHz | 7,048 | `count_bits` through the popcount into `check_bad` |

Runs 5 and 7 lost 4 to 5 MHz on paths that their changes did not touch, which is the spread of
the static placer between netlists. The cuts of run 6 took about 900 LUT4s out of the per-entry
arrays and the mark logic. The free list of run 7 changed the allocation order from lowest-free to
freed order, and the model was changed with it, so the units listed in the work items still
match bit for bit. Run 8 bought 8 MHz with 373 LUTs, which was kept for the whole-device route.

Run 10 is the final tree. The renames of run 10 changed no logic, and the 0.7 MHz between runs 9
and 10 is placement alone. The scheduler's report gives

    Info: Max frequency for clock 'clk': 79.19 MHz (PASS at 61.41 MHz)
    worst posedge clk -> posedge clk: 12.63 ns (3.71 logic, 8.92 routing)
        from count_bits_TRELLIS_FF_Q to check_bad_TRELLIS_FF_Q

The release unit was not changed. It met both clocks in run 1, and runs 9 and 10 repeated it with
the same result:

    Info: Max frequency for clock 'dec_clk': 186.67 MHz (PASS at 81.91 MHz)
    Info: Max frequency for clock     'clk': 92.20 MHz (PASS at 61.41 MHz)

## Result

The figures of the first and the final runs are given below.

| Figure | slot_scheduler, run 1 | slot_scheduler, run 10 | result_release, run 10 |
|---|---|---|---|
| core_clk Fmax | 50.43 MHz | 79.19 MHz | 92.20 MHz |
| dec_clk Fmax | | | 186.67 MHz |
| LUTs (TRELLIS_COMB) | 8,236 | 7,048 | 1,211 |
| LUT4 before packing | 8,026 | 6,834 | 1,153 |
| Flip-flops | 2,952 | 3,145 | 444 |
| Distributed RAM (DPR16X4) | 179 | 191 | 38 |
| Block RAM (DP16KD) | 2 | 2 | 2 |
| MULT18X18D | 0 | 0 | 0 |

Both units together take 8,259 LUTs and 4 block RAMs. With the Ethernet and register blocks'
4,317 LUTs that is 12,576 against the 4,500 LUTs of the line for Ethernet, register bus, slot
scheduler and tables, so the line is not met, by 8,076 LUTs. The units were 9,447 LUTs before
these runs.

The run 9 netlist of the scheduler was also placed and routed with seeds 2 and 3 (the same
nextpnr command with `--seed 2` and `--seed 3`), which gave 80.83 MHz and 81.84 MHz. The run 10
netlist was not run with other seeds.

## Not checked

The figures are out of context, without the placement pressure of the whole device, and the
whole-device route with this netlist has not been run. The release unit was run in runs 1, 9 and
10 only, with seed 1, because its RTL did not change. Its crossing paths (1.12 and 1.29 ns) are
reported by nextpnr but carry no constraint of their own in this build.
