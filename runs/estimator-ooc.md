# Out-of-context runs of the estimator

The estimator (`pucch_estimator`, with its nine store banks, the base sequence RAM and the small
table RAMs) was synthesized with `yosys` (`read_slang`, `synth_ecp5 -nowidelut`) and placed and
routed alone with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`
against a 61 MHz clock, seed 1. The RAMs come from the FPGA `sram_sdp` wrapper. `make estimator-ooc`
repeats the final run. LUT counts are the "Total LUT4s" line of nextpnr.

## First run

The first netlist came to 12,849 LUT4s and failed timing at 35.88 MHz. The critical path ended in
`theta0`: the phase step times the DMRS symbol sum was a chain of seven adders, followed by the
rounding and the subtraction, all in one clock.

```
ERROR: Max frequency for clock 'clk': 35.88 MHz (FAIL at 61.00 MHz)
Info:     Total LUT4s:     12849/83640    15%
```

The small products are now an adder tree with a registered result, the slope update goes through
lane 0 of the multiplier engine between the passes, and the alignment of the measurement pass is
worked out by setup while the previous item runs.

## LUT count

Most of the logic sat in the engine. Each lane had separate adders and subtractors for rotations
and correlations with a multiplexer behind them, a full-width rounding adder for every result
kind, and a barrel shifter for the block normalization. The store computed a 13-bit linear
address per antenna and compared it against all nine banks. The changes, in order:

- one adder per lane sum, the subtraction made by inverting the operand with a carry in;
- rounding from bit 14 up, one shared rounding adder and one saturation per lane;
- the blend rewritten as S + w (R - S), so every op uses the same four-multiplier pattern;
- the store bank worked out from w + 128 a, with the two-way choice only in banks 2, 4 and 6;
- the sine table folded to one octant, read once for both cos and sin (it went to block RAM);
- the block normalization moved into the phasor, which is shifted right once before the lanes;
- saturation tested on the bits above the word instead of by two comparisons, and the store data
  of an op that did not read the store zeroed once at the head of the delay line.

Runs 2 and 3 were stopped during routing and placement once the next change was ready.

## Throughput rework and timing

The full-load testbench case (16 users of 1 PRB with four DMRS symbols) first took 4,725 clocks
for a first slot of the hop groups and 4,325 for a later slot, against the 4,608 clocks of the
whole back end. Four changes brought it to 3,549 and 2,909 clocks: the store update or
correlation of a subcarrier is slipped into the next subcarrier's grid reads, using two
accumulators in turn; the first-slot pair correlations use four accumulators; the estimate is
shown one clock after the last store write while the next item starts; and setup prepares the
measurement alignment. The rounding and accumulation were split over two clocks (E2 and E3) at
the same time, which run 4 showed was needed.

```
ERROR: Max frequency for clock 'clk': 59.97 MHz (FAIL at 61.00 MHz)   run 4
Info: Max frequency for clock 'clk': 62.10 MHz (PASS at 61.00 MHz)    run 5
```

Run 4 failed by 0.27 ns on a path in setup, where the alignment product, its sign and its
rounding were one clock. Run 5 still had that path and passed on its placement; the step got its
own clock before run 6. From run 6 on, the critical path runs from the op decode of the sequencer
through the store word and the bank select into the address of a store bank.

```
Info: Max frequency for clock 'clk': 72.70 MHz (PASS at 61.00 MHz)    run 8
Info:     Total LUT4s:      8475/83640    10%
Info:      Total DFFs:      5753/83640     6%
```

## Second LUT round

Run 9 was still 2,487 LUT4s over the line. Synthesis with the hierarchy kept (`make
estimator-hier`) showed where they were. The core held two thirds of them, and a copy of the
core with two lanes instead of four came to 1,987 fewer, so each lane of the engine cost about
950 LUTs. The changes below keep every op on the clock it had in run 9. The logs of the four
full-load cases of the acceptance bench (16 users of 1 PRB, 8 users of 2 PRBs, format 4 with
N_SF = 2 and 4) give the same take and estimate clocks before and after.

- The rounding of every rotation and blend goes in as the carry of the accumulating adder,
  which removes a 24-bit adder per lane sum.
- A correlation x conj(c) enters the lanes with c swapped to (ci, cr). Both lane sums are
  then fixed as m0 - m1 and m2 + m3, and the correlation sum takes the real part from the
  second and subtracts the first. The 37-bit inverters in front of the lane adders are gone.
- Consecutive LS ops always add into one accumulator, so the base of an LS is the result of
  the LS before it, held in one register. This replaced the four-way accumulator read in E3.
- The blend takes its update from one register per lane. A rotation writes it in format 4,
  and the last LS of a block writes it otherwise. This removed the update multiplexer in
  front of the blend difference, about 280 LUTs.
- The blend weight rides on the phasor, one multiplexer for all four lanes.
- The lane sums are added in one more stage before the correlation sum, which has no reset
  and is cleared on its flip-flops. The extra clock still lands before the CORDIC reads it.
  The phase stages and the CORDIC datapath also lost their resets.
- The slope update and the centroid, theta0, alignment and prediction products run on one
  added multiplier instead of an adder tree and lane 0. This is the seventeenth MULT18X18D,
  one above the unit's line of 16.
- The Zadoff-Chu walk lost its block registers, because only allocations of one subcarrier a
  block use it. Both slope steps share one rounding, the sine table holds its end point, and
  the CORDIC tests for zero on the 20 fitted bits.
- The store banks run as 1,024 x 18. Each I or Q stream of an antenna then spans two banks
  instead of three, so the read return is a 2 to 1 multiplexer. The store fell from 603 to
  421 LUTs on the same nine EBRs.
- The context state is one RAM for the slope and one for the centroid of each hop group. An
  item writes only its slope and its own group's centroid, and the layout no longer carries
  the other group's.
- Setup starts each alignment product from its rounding constant and applies the sign of the
  offset term by term. It forms the offset when it is used and stops after the last DMRS
  symbol. It divides the hopping identity by 30 bit by bit during the scan, builds the
  Zadoff-Chu root product over five clocks and runs the step divider on 9 bits.
- Group hopping takes two steps of 8 for each slot instead of one of 16, so both 16-step
  jump matrices of the Gold generator are gone.

The submodule counts (LUT4 plus two per CCU2C, before packing) are given below.

| Submodule | Run 9 | Run 15 |
|---|---|---|
| est_core | 5,541 | 3,501 |
| est_setup | 1,177 | 794 |
| est_store | 603 | 421 |
| est_cordic | 610 | 590 |
| est_gold | 371 | 279 |
| RAM wrappers and top | 81 | 87 |
| Total | 8,383 | 5,672 |

Setup now takes 44 to 179 clocks an item. It is shorter than before with one or two DMRS
symbols and up to 20 clocks longer for a four-DMRS user with group hopping. In every case
where it was hidden behind the passes of the item before, it still is.

Run 11 spent 20 minutes in the router on a shared machine, and the other runs routed in 1 to
7 minutes. In runs 10 to 13 the critical path ran from the octant table, which has no output
register, through the sign and shift of the phasor. From run 14 on it runs from the sequencer
through the store word and the store arbitration to the read address of a store bank.

```
Info:     Total LUT4s:      5774/83640     6%
Info:      Total DFFs:      5885/83640     7%
Info: Max frequency for clock 'clk': 76.80 MHz (PASS at 61.00 MHz)    run 15
```

Three changes were tried and dropped because they did not lower the count. The zeroing of
store data for blends without a store read was moved onto the first delay flip-flop, which
synthesis had already done. The setup alignments were shifted into place in reverse order,
which saved nothing. The format 4 rotations were made to read the last LS result and write
the block's accumulator, which gave the lane operand a fourth source and cost 149 LUTs more.

## Results

The runs that completed or reached placement are listed below.

| Run | Change | LUT4 | DFF | EBR | MULT18 | Fmax |
|---|---|---|---|---|---|---|
| 1 | first netlist | 12,849 | 5,941 | 10 | 16 | 35.9 MHz, fail |
| 2 | engine adders, operands, store banks | 10,718 | 5,983 | 10 | 16 | stopped |
| 3 | octant table, setup tables in RAM | 9,588 | 5,657 | 11 | 16 | stopped |
| 4 | throughput rework, E2/E3 split | 9,736 | 5,792 | 11 | 16 | 59.97 MHz, fail |
| 5 | accumulator enables | 9,726 | 5,793 | 11 | 16 | 62.10 MHz, pass |
| 6 | normalization in the phasor, odd accumulators | 9,021 | 5,781 | 11 | 16 | 68.62 MHz, pass |
| 7 | saturation by top bits, store data zeroed once | 8,507 | 5,776 | 11 | 16 | 73.01 MHz, pass |
| 8 | ports shut in reset, format 4 shift table kept | 8,475 | 5,753 | 11 | 16 | 72.70 MHz, pass |
| 9 | half slope step in repetition 1 | 8,487 | 5,753 | 11 | 16 | 72.26 MHz, pass |
| 10 | lane sums and rounding, LS base, slope products on their own multiplier | 7,004 | 5,823 | 11 | 17 | 75.19 MHz, pass |
| 11 | Gold 16-step jumps, alignment stop, correlation stage, slope update multiplier | 6,604 | 5,884 | 11 | 17 | 73.93 MHz, pass |
| 12 | division by 30 in the scan, offsets when used, serial root product, sine end point | 6,411 | 5,866 | 11 | 17 | 78.62 MHz, pass |
| 13 | doubled step factor, store banks as 1,024 x 18 | 6,199 | 5,865 | 11 | 17 | 76.76 MHz, pass |
| 14 | prediction on the added multiplier, theta0 and alignments without reset, context RAM per field | 6,081 | 5,882 | 11 | 17 | 75.02 MHz, pass |
| 15 | blend update register, phase stages and CORDIC datapath without reset | 5,774 | 5,885 | 11 | 17 | 76.80 MHz, pass |
| 16 | store and state cleared after reset, link-lost items passed on, format 4 shift table in flip-flops | 5,840 | 5,921 | 11 | 17 | 81.71 MHz, pass |

Run 9 added the half step of repetition 1 to the slope update (a compare with zero and a choice of
rounding shift). It took 7 min 13 s with `make estimator-ooc`. Its critical path runs from the
grid grant through the sequencer to the read enable of the base sequence RAM, not through the
slope update.

```
Info: Max frequency for clock 'clk': 72.26 MHz (PASS at 61.00 MHz)    run 9
Info:     Total LUT4s:      8487/83640    10%
```

The EBR count holds the 9 store banks, the base sequence RAM and the octant table. The context
state and the DMRS and prime tables went to distributed RAM.

## Reset clear, link loss and the shift table (run 16)

The store and the phase state used to keep their contents through a reset, and
an item with `link_ok` at 0 was estimated like any other. After a reset the
estimator now writes zero to the 1,152 store words and the 32 state entries,
one a clock, with `item_ready` and `store_gnt` held low, and an item with
`link_ok` at 0 goes out with zero phases and no store or state write. The
clear drives only the store word address and the state RAM address, because
the write data registers leave reset at zero. The format 4 shift table became a
packed register, so synthesis no longer infers a distributed RAM for it and
its memory waiver was removed. Run 16 took 3 min 55 s.

```
Info:     Total LUT4s:      5840/83640     6%
Info:      Total DFFs:      5921/83640     7%
Info: Max frequency for clock 'clk': 81.71 MHz (PASS at 61.00 MHz)    run 16
```

## Second algorithm

`pucch_estimator_smooth` implements the second algorithm of the estimator
specification. It is not in the subsystem, and `make estimator-smooth-ooc`
runs it with the same flow, clock and seed as the runs above. Its core feeds
one complex multiplier of four 24 x 18 products with one operation a clock,
one antenna after the other, so the 24-bit operand needs two MULT18 a product.

The first netlist (S1) was stopped in placement, once the store words were
fetched ahead of the operations like the grid words. S2 routed and failed at
55.91 MHz. Its critical path ran from the combined products through the
rounding, the saturation, the accumulation over DMRS symbols, the rounding shift
and the saturation into the aligned bin, 41 cells with 12.4 ns of routing. A
rounding stage now follows the products, so a result lands seven clocks after
its operation and the empty slots of the operation order were added. S3 was
stopped when the netlist showed three MULT18 built for bin addresses, which are
now shifts and adds. S4 failed at 59.80 MHz on the same accumulation, now from
the rounding stage. The mean over DMRS symbols then moved one clock after the
last sum (S5, stopped after placement at 64.53 MHz, because its new read of the
accumulator added 416 LUTs), and S6 takes it from a register of the last sum. S7
squares the LS terms on two multipliers of their own instead of four power
operations for each grid word, which took about 3,000 clocks off the full first
slot. It passed with 0.28 MHz to spare, on a path from the operation counter
through a remainder by 3 into the phase of the issued operation. S8 counts the
bin and antenna of the spread operations instead of dividing the counter by 3.
S9 fetches grid words two ahead, with the grid port latency of 4 that the
subsystem uses, lets the spread operations go on from one subcarrier to the
next and from the alignment without a drain, and waits before the bin scaling
only for the LS operations of the last five clocks. An item of a 16-PRB user in
a later slot went from 11,752 to 8,515 clocks (the wide case of tests/estimator
at a grid latency of 4).

```
Info:     Total LUT4s:     12364/83640    14%
ERROR: Max frequency for clock 'clk': 59.80 MHz (FAIL at 61.00 MHz)   S4
Info: Max frequency for clock 'clk': 61.28 MHz (PASS at 61.00 MHz)    S7
Info:     Total LUT4s:     12460/83640    14%
Info:      Total DFFs:      7886/83640     9%
Info: Max frequency for clock 'clk': 67.95 MHz (PASS at 61.00 MHz)    S8
Info:     Total LUT4s:     12586/83640    15%
Info:      Total DFFs:      8070/83640     9%
Info: Max frequency for clock 'clk': 67.29 MHz (PASS at 61.00 MHz)    S9
```

The S8 critical path runs from the PRB counter through the store word address
and the arbitration into the read address of a store bank, with 10.6 ns of its
14.7 ns in routing. In S9 it runs inside the scale unit, from rho through the
weight product into the first remainder of the weight division. S9 took 5 min
0 s. The synthesis with the hierarchy kept (`make
estimator-smooth-hier`, on the S4 source) gives the split below, as LUT4 plus
two per CCU2C.

| Submodule | LUT4 and CCU2C |
|---|---|
| est_smooth_core | 7,652 |
| est_scale | 2,808 |
| est_setup | 818 |
| est_cordic | 595 |
| est_store | 420 |
| est_gold | 279 |
| RAM wrappers and top | 35 |

The runs of the second algorithm are listed below.

| Run | Change | LUT4 | DFF | EBR | MULT18 | Fmax |
|---|---|---|---|---|---|---|
| S1 | first netlist, grid words fetched ahead, bins and sums in flip-flops | | | 12 | 11 | stopped |
| S2 | store words fetched ahead, phase products in consecutive clocks | 12,279 | 7,429 | 12 | 11 | 55.91 MHz, fail |
| S3 | rounding stage | | | 12 | 11 | stopped |
| S4 | bin addresses by shifts | 12,364 | 7,786 | 12 | 8 | 59.80 MHz, fail |
| S5 | mean over DMRS symbols one clock later | 12,780 | 7,790 | 12 | 8 | stopped |
| S6 | mean taken from a register of the last sum | 12,324 | 7,832 | 12 | 8 | 62.99 MHz, pass |
| S7 | LS powers on a squarer of their own | 12,497 | 7,882 | 12 | 10 | 61.28 MHz, pass |
| S8 | spread bin and antenna counted | 12,460 | 7,886 | 12 | 10 | 67.95 MHz, pass |
| S9 | grid words two ahead, no drains in the spread and bin steps | 12,586 | 8,070 | 12 | 10 | 67.29 MHz, pass |

## Not met and not checked

The LUT line is met with 160 to spare (run 16). The multiplier line is not, because the phase products
moved onto a seventeenth MULT18X18D. Moving them back would cost about 250 LUTs and put the
unit over its LUT line again. The design as a whole uses 101 of the device's 156.

Of the 5,672 LUTs counted in synthesis, about 2,000 are the four lanes of the engine (a copy
of run 15 with two lanes came to 988 fewer). The rest of the core is the sequencer, the phase
generator and the phase bookkeeping, and the CORDIC takes 590. The lane count is fixed by the
full-slot budget, because two lanes would need about 4,700 clocks for the estimator alone,
over the 4,608 of the back end.

The second algorithm (S9) uses 12,586 LUT4s, about twice the line of 6,000, with
the EBR and MULT18 lines met. The soft-bit scale unit alone takes about 2,800,
and the core's per-antenna accumulators and operand selection most of the rest.
Its full slot of 16 one-PRB users takes 7,664 to 11,584 clocks against the
4,608 of the back end (the case of test_smooth_full_slot_clocks in
tests/estimator, grid grant always given). No LUT reduction was tried, and the
single complex multiplier bounds the throughput: every grid word, store word
and spread subcarrier takes four operations, one for each antenna.

Only seed 1 was run, and hold timing was not checked (the nextpnr log gives setup only). The grid
port latency was taken as 2 clocks for the runs; the testbench covers 1, 2 and 4. Setup clocks
were worked out from the state sequence and were not measured for the group hopping cases.

## Second algorithm after the lost-repetition fix (run S10)

A repetition-0 item with link_ok at 0 now writes zero to the seven state rows of its entry, seven
clocks, only for such an item. `make estimator-smooth-ooc` with the build folder moved, and
nextpnr seeds 2 and 3 on the same netlist, were run before (faadb92) and after (3c9f368). The
figures are given below.

| Netlist | LUT4   | EBR | MULT18X18D | Fmax seed 1 / 2 / 3 (MHz) |
|---------|--------|-----|------------|---------------------------|
| Before  | 12,586 | 12  | 10         | 67.3 / 72.0 / 59.7        |
| After   | 12,569 | 12  | 10         | 64.9 / 66.5 / 64.9        |

The worst path after the change runs from the PRB counter to a store bank address and does not
pass the changed logic. Seed 3 of the netlist before missed 61 MHz, and every seed after meets it,
so the spread is taken as placement noise. The resource line of 6,000 LUTs is still missed. The
first estimator's change (zero slope and centroid phase on a lost repetition 0 or 1) was not run
out of context; the whole-device route of de20ca1 holds it.

## Lost first slot of a hop group (runs 17 and S11)

Both estimators now count the received slots of each hop group, so that the first slot of a
group that a user receives overwrites the store even when an earlier repetition was lost. The
first estimator keeps the 2-bit count beside each hop group's centroid phase (two 32 x 18 RAMs
instead of 32 x 16), and the second in bits 31 to 28 of work memory row 5. `make estimator-ooc`
and `make estimator-smooth-ooc` were run with the build folder and `ESTIMATOR_OOC_SEED` set on the
command line, on seeds 1 to 3. For the first estimator the netlist before the change (15dcaa7)
was run as well, because run 16 predates the link-loss writes of the previous change. The
figures are given below.

| Run | Netlist | LUT4   | DFF   | EBR | MULT18X18D | Fmax seed 1 / 2 / 3 (MHz) |
|-----|---------|--------|-------|-----|------------|---------------------------|
| 16  | run 16  | 5,840  | 5,921 | 11  | 17         | 81.7 / - / -              |
| -   | 15dcaa7 | 5,861  | 5,921 | 11  | 17         | 77.3 / 77.8 / 80.8        |
| 17  | 56862d7 | 5,901  | 5,931 | 11  | 17         | 76.2 / 76.1 / 74.2        |
| S10 | 3c9f368 | 12,569 | -     | 12  | 10         | 64.9 / 66.5 / 64.9        |
| S11 | ab2772e | 12,596 | 8,074 | 12  | 10         | 69.4 / 69.6 / 71.5        |

The first estimator's worst paths on run 17 run from the store arbitration to a store bank's read
address (seeds 2 and 3) and from the octant table into the cosine rounding (seed 1), and none
passes the changed logic. Both estimators meet 61 MHz on every seed. The first no longer has a
third of margin (81.3 MHz), which run 16 had. The netlist before the change already reached only
77.3 to 80.8 MHz, and run 17 reaches 74.2 to 76.2 MHz. The second estimator's worst path on
S11 runs inside `est_scale`, from the held group slot through the weight product. Hold timing was
not checked, and `make estimator-hier` and `make estimator-smooth-hier` were not run.

## Later slot after a lost slot of its hop group (runs 18 and S12)

Each hop group now also keeps the group slot of its last received slot, so that a later slot is
linked over the 28 k symbols since then. The first estimator keeps the 2 bits beside the count
(two 32 x 20 state RAMs instead of 32 x 18), and setup hands the core 28 k and
round(65,536 / (28 k)) for the prediction and the residual. The second estimator keeps them in
bits 35 to 32 of work memory row 5 and takes a step over k group slots back to 28 symbols in
three extra states that run only when k is 2 or 3, 21 clocks on such an item. `make
estimator-ooc` and `make estimator-smooth-ooc` were run with the build folder and
`ESTIMATOR_OOC_SEED` on the command line, on seeds 1 to 3. The second estimator before the change
(f62ea87, whose setup stage it shares with the first) was synthesized and placed again with the
same seeds for comparison. The figures are given below.

| Run | Netlist              | LUT4   | DFF   | EBR | MULT18X18D | Fmax seed 1 / 2 / 3 (MHz) |
|-----|----------------------|--------|-------|-----|------------|---------------------------|
| 17  | 56862d7              | 5,901  | 5,931 | 11  | 17         | 76.2 / 76.1 / 74.2        |
| 18  | f62ea87              | 5,907  | 5,949 | 11  | 17         | 77.2 / 74.3 / 78.6        |
| -   | f62ea87, second      | 12,595 | 8,074 | 12  | 10         | 72.0 / 72.8 / 69.6        |
| S12 | 9dcb360              | 12,686 | 8,096 | 12  | 10         | 66.5 / 69.8 / 67.1        |

Run 18's worst paths run from the octant table into the cosine rounding (seed 1) and from the
`est_ready` and `grid_gnt` ports to a store bank's read address (seeds 2 and 3). S12's run on
every seed from the PRB counter through the store address adder to a store bank's read address,
with 10.2 to 10.8 ns of 14.3 to 15.1 ns in routing. None passes the changed logic. The second
estimator lost 2.7 to 5.5 MHz against the netlist before the change on the same seeds, which is
taken as placement spread on a changed netlist and was not shown to be. Both meet 61 MHz on every
seed without a third of margin. Hold timing was not checked.
