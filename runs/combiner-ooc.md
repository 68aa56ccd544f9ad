# combiner-ooc : out-of-context build of the combiner and handoff buffer

The unit is `combiner_top` (combiner, handoff buffer and the FPGA SRAM wrappers), built
alone by `make combiner-ooc` with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and
nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context`, seed 1).
`core_clk` is constrained to 61 MHz and `dec_clk` to 122 MHz, 1.32 times 46.08 MHz and
92.16 MHz. The budget is 8,000 LUTs, 14 block RAMs and 20 multipliers. LUTs are counted
as `TRELLIS_COMB` after packing, which includes carry cells, distributed RAM and the
carry-chain feed cells that nextpnr adds. The LUT4 count before packing is given as well.

## First builds

The first synthesis gave 8,542 LUT4s and 2,091 carry cells, about 12,700 LUTs, with 12
block RAMs and 20 multipliers. A synthesis of each module alone showed the butterfly at
about 6,200 LUTs, because it formed all five outputs of a group at once and made the
radix-3 and radix-5 constant products with shift-and-add networks. It was rebuilt to
keep five running sums per group, emit one output a clock, and take the constant
products from four multipliers, which the combining gave up by moving to three
multipliers an antenna. The first placed netlist after that still had 9,919 LUTs:

    Info:     Total LUT4s:      9277/83640    11%
    Info: 	              DP16KD:      12/    208     5%
    Info: 	        TRELLIS_COMB:    9919/  83640    11%

The later cuts replaced the CORDIC of the symbol phase with a quarter sine table in one
block RAM, stopped queueing grid words (their store words are fetched first), ended the
free list with a marker instead of a count, summed E one symbol a clock and removed
several register copies. About 560 of the LUTs are carry-chain feed cells that nextpnr
adds, one pair per adder or comparator, so small adders were removed where possible.
Each step was checked against the model in the Verilator smoke test before the next
build.

## Placer

The static placer never finished. On every netlist three or four of the block RAMs
stayed overlapped, and the runs were stopped. On the last netlist it was tried on it still showed

    Info: overlap: COMB=2.3%, FF=1.2%, RAM=23.1%, MUL=0.0%

after 1,437 iterations and 15 minutes. A test design of three 512 x 36 `sram_sdp` blocks whose outputs meet
in one multiplexer reproduced it (`RAM=33.3%` until a 15-minute time-out), while the
same blocks without the multiplexer placed in under a minute. The accumulator and the
handoff buffer both need such a multiplexer, so the unit is placed with the analytic
placer (`COMBINER_PLACER ?= heap` in `mk/combiner.mk`).

## Timing

The analytic placer showed three paths in turn, and each was cut with one register:

| Netlist | core_clk Fmax | Limiting path |
|---|---|---|
| second | 49.5 MHz | accumulator block RAM output (5.0 ns clock to output) through the add, the rounding and the handoff write data |
| third | 60.2 MHz | butterfly point sum, variable rounding shift and saturation |
| fourth | 60.0 MHz | E adder tree into the handoff record length |

The read side missed 122 MHz once by 3 ps, from the handoff block RAM output through the
five-bank multiplexer into the output queue. A register after the multiplexer keeps it
above 122 MHz in the later runs.

## Result

| Figure | First build | Final build | Budget |
|---|---|---|---|
| LUTs (TRELLIS_COMB) | 9,919 | 7,912 | 8,000 |
| LUT4 before packing | 9,277 | 7,346 | |
| Block RAMs | 12 | 13 | 14 |
| MULT18X18D | 20 | 20 | 20 |
| Flip-flops | 4,639 | 3,431 | |
| core_clk Fmax | not placed | 69.84 MHz | 61 MHz |
| dec_clk Fmax | not placed | 133.48 MHz | 122 MHz |

The final routed run reported

    Info: 	        TRELLIS_COMB:    7912/  83640     9%
    Info: Max frequency for clock 'dec_clk': 133.48 MHz (PASS at 122.00 MHz)
    Info: Max frequency for clock     'clk': 69.84 MHz (PASS at 61.00 MHz)

and `tests/combiner/ooc_report.py` passed. The same check failed, as it should, on the
report of the third netlist (8,304 LUTs, 60.19 MHz).

## Not checked

Only seed 1 was run. The static placer is not used, for the reason above. The pointer
crossings of the handoff buffer are not bounded in this run, since the out-of-context
build has no cross-clock constraint, and the ports of the unit carry no input or output
delays.

## Soft-bit scale from the receiver's own estimates

The combiner lost its `llr_shift` input and takes the shift t, gain g and gain shift q of
each item (`in_scale_shift`, `in_llr_gain`, `in_gain_shift`). Step 11 gained a 21 x 17
product, a rounding shift by q that may be negative and the saturation of the result.
The runs below were made by `make combiner-ooc` on the working tree over 669f0fc, with
`dec_clk` now constrained to 82 MHz (`core_clk` still 61 MHz), seed 1 and the analytic
placer.

Gain run 1 wrote the step-11 product with the three low bits of the soft value outside
the multiplier and decoded the mask of the product bits that must equal its sign with
one comparator a bit. It came out at 8,751 LUTs and 21 multipliers. A synthesis of
`combiner_soft` alone showed the stage at 240 carry cells and 811 LUT4s against 85 and
509 before it, and the mask comparators made about 105 of the carry cells.

Gain run 2 shifts the mask into place one bit a clock after the item starts and holds
the first soft bit of the item until it is complete, lets synthesis split the product
over two multipliers instead of adding the low bits in LUTs, and frees two multipliers
in the butterfly, whose constant products now take the upper 18 bits of the 20-bit
operand while a table supplies the two low bits times the constant. A step-3 rounding
that forms only the 19 kept bits, with a mask for the overflow, was also tried on
`combiner_mrc` alone and gave 555 LUT4s against 479, so it was dropped. Run 2 reported

    Info: 	        TRELLIS_COMB:    8286/  83640     9%
    Info: Max frequency for clock 'dec_clk': 130.38 MHz (PASS at 82.00 MHz)
    Info: Max frequency for clock     'clk': 67.37 MHz (PASS at 61.00 MHz)

and `tests/combiner/ooc_report.py` failed it on the LUT line alone (`FAIL LUT 8286 over
8000`). The worst `core_clk` path is in the accumulator's release logic, as before.

Gain run 3 adds one change to run 2. The DMRS-symbol and OCC tables that the host loads
moved from arrays in `combiner.sv` into `sram_sdp` wrappers, read one clock ahead of
their use, which cost 45 LUTs. It reported

    Info: 	        TRELLIS_COMB:    8331/  83640     9%
    Info: Max frequency for clock 'dec_clk': 134.07 MHz (PASS at 82.00 MHz)
    Info: Max frequency for clock     'clk': 69.44 MHz (PASS at 61.00 MHz)

and failed the LUT line again (`FAIL LUT 8331 over 8000`).

Gain run 4 replaced the scrambler's jump over the 1,600-step run-in. The 31 x 31 jump
matrix, one column a clock, needed 177 LUT4s alone. The second register now loads
c_init and runs 32 steps a clock for 50 clocks, which takes 114. The soft bits of every
unit test matched the model again, and the clocks an item did not change, because the
first soft bit of an item comes later than 50 clocks after its start. The run reported

    Info: 	        TRELLIS_COMB:    8287/  83640     9%
    Info: Max frequency for clock 'dec_clk': 132.91 MHz (PASS at 82.00 MHz)
    Info: Max frequency for clock     'clk': 69.76 MHz (PASS at 61.00 MHz)

and failed on the LUT line (`FAIL LUT 8287 over 8000`).

Gain run 5 moved three of the combiner's four FIFOs behind `sram_sdp` (the grid-request
positions, the butterfly's output addresses and the soft-value queue). The SRAM reads
the next head one clock ahead, and a word written to that slot in the same clock comes
from a bypass register. The 136-bit store-word FIFO keeps its array, because a synthesis
of the FIFO alone gave 148 LUT4s for the SRAM version against 6. The clocks of every unit
test stayed the same. The run reported

    Info: 	        TRELLIS_COMB:    8356/  83640     9%
    Info: Max frequency for clock 'dec_clk': 129.67 MHz (PASS at 82.00 MHz)
    Info: Max frequency for clock     'clk': 68.72 MHz (PASS at 61.00 MHz)

and failed on the LUT line (`FAIL LUT 8356 over 8000`). The figures of the five runs are
compared below with the last run before the change.

| Figure | Before (fd4af02) | Gain run 1 | Gain run 2 | Gain run 3 | Gain run 4 | Gain run 5 | Line |
|---|---|---|---|---|---|---|---|
| LUTs (TRELLIS_COMB) | 7,912 | 8,751 | 8,286 | 8,331 | 8,287 | 8,356 | 8,000 |
| LUT4 before packing | 7,346 | 8,029 | 7,696 | 7,741 | 7,697 | 7,766 | |
| Block RAMs | 13 | 13 | 13 | 13 | 13 | 13 | 14 |
| MULT18X18D | 20 | 21 | 20 | 20 | 20 | 20 | 20 |
| Flip-flops | 3,431 | 3,639 | 3,615 | 3,627 | 3,628 | 3,745 | |
| core_clk Fmax | 69.84 MHz | 66.57 MHz | 67.37 MHz | 69.44 MHz | 69.76 MHz | 68.72 MHz | 61 MHz |
| dec_clk Fmax | 133.48 MHz (122 MHz target) | 122.67 MHz | 130.38 MHz | 134.07 MHz | 132.91 MHz | 129.67 MHz | 82 MHz |

The LUT line is missed by 356 in the last run. The three attempts to cut the gain stage
(runs 2 and 4, and the step-3 rounding tried alone) brought the unit to 8,287, 287 over
the line, after the gain stage had added 374 LUTs to a unit that had 88 to spare. The
memory moves of runs 3 and 5 then added 45 and 69. The five runs used seed 1 only, and
the cross-clock and port delays are unchecked as in the earlier runs.

## Second algorithm at the top level

With the scale inputs in place, the second algorithm was tried on the whole receiver
before the model's default was changed. A copy of the working tree with the RTL of
gain run 2 got `pucch_estimator_smooth` in the subsystem, with its `est_scale` on the
combiner's scale inputs, the three estimator files in `flow/fpga_files.f` and
`DEFAULT_ALGORITHM = "v2"`.
`python3 -m pytest -q -n 2 tests/top/test_top.py -m slow` then gave

    FAILED tests/top/test_top.py::test_case[f3_16prb_2reps_hop] - AssertionError:...
    FAILED tests/top/test_top.py::test_case[f3_16prb_8reps_hop] - AssertionError:...
    2 failed, 16 passed, 1 xfailed in 779.16s (0:12:59)

and the CI case (`test_first_case`) passed on its own. In the 18 cases that ran, every
soft bit, handoff record and payload matched the model. The two failures are the latency
bound alone, for the one 16-PRB user of each case, and the same two cases pass with the
first algorithm on an unchanged copy. The latency of that user is given below.

| Case | First algorithm | Second algorithm | Bound |
|---|---|---|---|
| f3_16prb_2reps_hop | 431.7 us | 502.1 us | 500 us |
| f3_16prb_8reps_hop | 427.7 us | 562.3 us | 500 us |

The unchanged copy, with the RTL of gain run 3 and the first algorithm, also ran
`tests/top/test_top.py`, `test_top_resets.py` and `test_top_errors.py` with
`-m "slow or not slow" -n 2`, which gave 41 passed and 2 expected failures in 14.8
minutes. The combiner takes the same clocks for an item with either scale, so the added
70 to 135 us come from the second estimator's items of a 16-PRB user. The model's default
stays "v1" for that reason, and the subsystem keeps the first estimator. The reset and
error cases of `tests/top` were not run with the second algorithm.
