# Decoder out-of-context place and route

The decoder (`pucch_decoder`: loader, list core, output stage and its 14 block RAMs, with the FPGA
SRAM wrappers) was synthesized with `synth_ecp5 -nowidelut`, with its default ABC9 LUT mapping
up to run 20 and the classic ABC mapper of the top-level flow from run 21, and placed and routed
alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1`, with
dec_clk constrained to 123 MHz and core_clk (table port) to 46.08 MHz. It is built with
`make decoder-ooc` (yosys 0.69, nextpnr-ecp5 0.11.1), which prints the LUT, EBR and MULT18 counts
and the achieved clocks and fails when a clock misses its constraint. Runs 2 to 10 used
`make decoder-ooc DECODER_BUILD=build/decoder/runN` and runs 11 and up
`DECODER_BUILD=build/decoder-t/runN`, with `DECODER_OOC_PLACER` where the table names another
placer. Runs 20 to 23 ran the same commands from a script in the build folder. The machine was
shared with other place-and-route jobs, so a run with ABC9 took between 25 and 120 minutes, and a
run with the classic mapper about 10 minutes.

## Multipliers

The first synthesis mapped two MULT18X18D, from the lane offset 9 x lane of the channel
read-modify-write and 3 x path of the traceback. Both are now case selections, and the decoder
maps no multiplier.

## LUTs

The first build took 19,181 LUTs against a line of 9,500. Three changes cut it to 13,235.

- The Reed-Muller sums were saturated in 32 parallel comparators and correlated with signed
  terms. They now saturate once, at the accumulator input, and the correlator adds the sums of the
  code bits that are 0, which orders the messages in the same way with no negation.
- The core LLRs are sign and magnitude. f is then one compare and g one add or subtract, with no
  absolute value or negation around them.
- The candidate sort compares each pair of candidates once (28 comparators instead of 56).

The timing changes below added about 650 LUTs. The line is not met. The four-path core alone
takes about 9,000 LUTs, most of it in the operand crossbar and source selection (288 bits of
4:1 and 5:1 multiplexers), the state copy of the sort (about 120 bits a path gathered from four
parents) and the 16 processing elements and four leaf units. Halving the processing elements
would break the cycle budget, and the crossbar width is set by four LLRs of two halves a path.

## dec_clk closure

Every routed run failed 123 MHz. The worst paths were cut in turn.

| Run | Change | LUT | FF | dec_clk (MHz) | Worst path |
|-----|--------|-----|----|---------------|------------|
| 1 | first build | 19,181 | 6,424 | 35.74 | op_stage to pointer lookup, crossbar, two's-complement g, LLR write data |
| 2 | sign and magnitude, Reed-Muller score, 28 comparators | 13,235 | 6,319 | 37.02 (placed, not routed) | not reported |
| 3 | op controls registered, stage-2 pair on the elements | 13,778 | 6,547 | 44.73 | reliability table output to walk read enable |
| 4 | three-stage read-modify-write, one-hot path selection | 13,903 | 6,651 | 45.33 | channel buffer output through operand fetch |
| 5 | registered walk candidate, block RAM outputs registered in the core, parameter steps split, decision word registered | 13,949 | 7,082 | 52.92 | stage compare, partial-sum gather and g of a register step |
| 7 | short partial sum for the register steps | | | not finished | |
| 8 | as run 7 | | | stopped in synthesis | |
| 9 | run 7 with the loader flush and record-mark search | 13,987 | 7,074 | 56.01 | op state through the operand selects and g of a register step |
| 10 | run 9 with the register-step select, RAM write controls and parity-check leaves registered | 14,424 | 7,079 | 56.95 | op state through the g operand (partial sum) of a register step and g |
| 11 | run 10 netlist, heap placer | 14,424 | 7,079 | 51.15 | loader code length through the stream address and grant to a write-port register |
| 12 | register-step partial sum from the last leaf, late u select in g, LLR bank and decision writes registered, loader forwarding matches and mother-code test on aligned positions | 14,519 | 7,335 | 61.36 | candidate compare, ranks and the parent gather |
| 13 | run 12 with S_5 to S_9 in distributed RAM | 14,881 | 5,431 | 65.60 | candidate compare, ranks, parent gather and the leaf-1 pair select |
| 14 | run 13 with separate elements for the RAM steps and an aligned stream address | 15,764 | 5,437 | 61.98 | candidate compare, ranks and the parent gather |
| 15 | run 14 with candidate-indexed gathers, the active flag inside the compare, one metric adder a leaf and a registered walk bound | | | stopped in synthesis | |
| 16 | run 15 with the next node's first step decoded in registers and a one-pass final choice | | | stopped in synthesis | |
| 17 | run 16 without the separate RAM-step elements | | | stopped in synthesis after 120 minutes of ABC9 | |
| 18 | run 17 with the leaf-1 g pair formed during leaf 0 and a one-hot register-step operand select | | | stopped in synthesis | |
| 19 | run 18 with every parent gather indexed by candidate | | | stopped in synthesis | |
| 20 | run 19, ABC9 reduced to one mapping pass | 20,329 | | 48.80 (placed, not routed) | |
| 21 | run 19, classic ABC mapper of the top-level flow | 15,132 | 5,480 | 60.91 | pair-op select through the elements to the leaf-1 pair register |
| 22 | run 10 RTL, classic ABC mapper | 14,195 | 7,079 | 55.03 | not read |
| 23 | run 21 with raw g values kept for leaf 1 and the pair select registered | 15,227 | 5,480 | 63.31 | loader read-modify-write: forwarding, lane add, saturation and write data |
| 24 | run 23 with the loader saturation read from the sum bits, `make decoder-ooc` with the classic mapper | 15,076 | 5,480 | 64.27 | loader stream step: next_k, column end, walk_k select and the aligned rate index |

Run 1 reported:

    Info: Max frequency for clock 'dec_clk': 35.74 MHz (FAIL at 123.00 MHz)

The block RAM clock-to-output time is 5.05 ns on this part, so no path may start at a block RAM
output and pass through more than about two LUT levels. Runs 3 and 4 both ended at a block RAM
output:

    Info:   clk-to-q  5.05  5.05 Source u_reliability.mem.0.0.DOB7
    Info:   clk-to-q  5.05  5.05 Source u_channel_high.mem.0.0.DOB0

Run 2 was stopped during routing to make room for run 3. Run 6, a second synthesis started while
the ABC9 step of run 5 ran for 57 minutes on the loaded machine, was stopped when run 5 went on.

After run 5 the worst path no longer touches a block RAM. It runs from the op state through the
stage compare of every partial-sum register, the pointer selection of seven partial sums and
their XOR into the g of a register step (stage 3 or 4), 18.9 ns in all:

    ERROR: Max frequency for clock 'dec_clk': 52.92 MHz (FAIL at 123.00 MHz)

A g at stage 3 or 4 can only need S_3, so run 7 gives the register steps their own one-term
partial sum and leaves the full sum to the RAM steps, which register it. Run 7 was still in its
ABC9 step after 30 minutes when this record was written, so the committed RTL has no routed
figure yet. Run 5 is the last routed result of a functionally identical design except for this
change.

Run 8 repeated run 7 and was stopped in its ABC9 step once the loader change below was ready, so
that run 9 could take its place. Run 9 adds the loader's flush input, its record-mark search and
the last block held back until the last record word. These are a few registers and compares in
the loader, away from the core paths.

Run 10 takes logic out of the register-step path without adding a cycle. The select between
register steps and RAM steps (state C_OP without a RAM read) fanned out to every operand bit of
the 16 processing elements and was decoded from the state in front of that fan-out. It is now a
register, set with the op controls. The register steps get their own operand multiplexer (b4 or
b5), so the block RAM and channel selects of the RAM steps no longer sit in front of them. The
LLR bank write address, its two write enables and the stage-5 register enable were formed after
the processing elements from a multiplexed stage number. Only RAM steps write stages 5 and up, so
these are now formed from p1 and registered next to the operands. The parity-check test of a
leaf, three 10-bit compares in front of the leaf's metric and candidate enables, is made a cycle
ahead for the four leaves of the node, because a node is set at least two cycles before its first
leaf. The cycle count is unchanged, and the two full-load cases still take 32,874 and 35,508
cycles in Verilator.

Run 9 routed at 56.01 MHz, 3.1 MHz above run 5, from the short partial sum of run 7. Its worst
path is the register step that run 10 works on, 17.85 ns of which 13.67 ns is routing:

    ERROR: Max frequency for clock 'dec_clk': 56.01 MHz (FAIL at 123.00 MHz)
    Info: 4.18 ns logic, 13.67 ns routing

It starts at the op state, passes five LUT levels of operand selection (bank, pointer and element
multiplexers), the g carry chain and its result select, and ends at a stage register.

Run 10 routed at 56.95 MHz with 437 more LUTs, which gains only 0.9 MHz. The worst path is still
a register step, now through the partial-sum bit of g (the S_3 pointer select and the element
multiplexer) rather than the LLR operands, 17.56 ns of which 13.40 ns is routing:

    ERROR: Max frequency for clock 'dec_clk': 56.95 MHz (FAIL at 123.00 MHz)
    Info: 4.16 ns logic, 13.40 ns routing

The decoder therefore misses not only the 123 MHz out-of-context target but also its own
92.16 MHz clock. The paths that are left are the register steps (operand crossbar, processing
element and register write), the leaf (one f or g step and the 16-bit metric add) and the path
selection (28 comparators, ranks and the state gather), each of about ten LUT levels and one
carry chain. Splitting any of them costs a cycle per node or per information bit, which the
N = 1,024 budget cannot carry.

Each cut that added a pipeline stage cost cycles, which the cycle model follows exactly. Registering
the core's block RAM outputs costs one cycle per RAM step (126 steps for N = 1,024), and the
stage-2 pair cycle one per node. The 8 x (A 449, E 576) case now takes 35,508 of its 36,000
cycles, so no further stage can be added to the core without a new parallel scheme.

### Runs 11 to 19

None of these runs changes a cycle. Every test in tests/decoder and tests/decoder_accept passed on
the RTL of each run, with the full-load cases still at 32,874 and 35,508 cycles.

Run 11 placed the run 10 netlist with the heap placer. It routed at 51.15 MHz, 5.8 MHz below the
static placer, and its worst path ran through the loader's stream address with two routes of
2.6 and 2.8 ns. The static placer stayed the default.

Run 12 went after the register-step path of run 10. The partial sum of a register step is now
registered at the last leaf of the node before (beta_node and beta_left), so the S_3 pointer
select and the stage decode leave the path. g forms its sum and difference without u and picks
between them last. The LLR bank write and the decision write are registered once more, which
costs no cycle (Memories section of the specification) and frees the elements from the block RAM
sites. In the loader, the forwarding matches of the read-modify-write are found a stage early and
the mother-code test of the walk runs on left-aligned positions against a registered limit. The
deepest netlist path fell from 16.5 to 14 LUT levels (levels counted with one for a carry entry),
and the worst routed path moved to the path selection:

    ERROR: Max frequency for clock 'dec_clk': 61.36 MHz (FAIL at 123.00 MHz)
    Info: 3.58 ns logic, 12.72 ns routing

Run 13 moved the partial sums S_5 to S_9 into five small RAMs addressed by the group. Their
rings cost flip-flops rather than LUTs, so the LUT count rose by 362 while 1,904 flip-flops
went, and the smaller core placed tighter:

    ERROR: Max frequency for clock 'dec_clk': 65.60 MHz (FAIL at 123.00 MHz)
    Info: 3.16 ns logic, 12.08 ns routing

Run 14 gave the RAM steps their own 16 elements, so that the register steps lose one source
select. It cost 883 LUTs and lost 3.6 MHz, with the path selection still worst, so the change was
taken out again. Runs 15 and 16 were stopped in synthesis, because ABC9 took over 60 minutes a run
on the shared machine and their changes are all contained in run 17.

Runs 15 to 19 carried the changes below. Each of them passed the decoder tests, but none was
placed and routed with ABC9. The ABC9 step of runs 17 and 18 was stopped after 120 and 80
minutes, and run 19 was stopped to make room for the classic mapper.

- The path selection gathers every piece of new path state by candidate rather than by parent.
  State that depends on the candidate's own bit (CRC, parity register, node bits, partial sums,
  leaf-2 operands) is formed for all eight candidates before the sort, so no logic follows the
  gather, and the active flag is the top bit of the 17-bit compare.
- A leaf forms metric + abs(x) once, and the hard decision picks between it and the old metric.
- The first step of the next node (stage, group count, top flag, last-node test) is decoded into
  registers while the leaves of the node run, and the final choice compares each pair of paths
  once.
- The g pair of the stage-2 node is formed during leaf 0 for both values of u_0, so the leaf-0
  selection gathers four g values per path and b3 is no longer copied.
- The register-step operands are an AND-OR of the sources under a registered one-hot path select.
- In the loader, the walk bound chosen < K + n_PC is a register, and the stream position steps
  in left-aligned form.

Run 20 tried ABC9 with only its mapping pass, which took 46 seconds but gave 20,329 LUTs and
48.80 MHz after placement, so it was stopped. The top-level flow maps LUTs with the classic ABC
mapper (`abc -lut 4 -dress`), so runs 21 to 24 used it too, and `make decoder-ooc` now does the
same. It takes about 80 seconds on this unit. Run 22 put the run 10 RTL through the same flow as
a baseline, 55.03 MHz against 56.95 MHz with ABC9. The classic mapper keeps the register names,
so the reports can be read again. Run 21 showed the pair-op select flop with a 3.05 ns route to
the elements and four LUT levels of leaf-1 pair selection behind g:

    ERROR: Max frequency for clock 'dec_clk': 60.91 MHz (FAIL at 123.00 MHz)
    Info:   routing  3.05  3.51 Net u_core.pair_f (51,51) -> (19,27)

Run 23 keeps the four raw g values and applies u_0 at leaf 1, and registers the pair-op select
itself. The core then left the top of the report, and the loader's read-modify-write stage
became the worst path (forward select, lane select, 10-bit add, two saturation compares, lane
insert and channel write data):

    ERROR: Max frequency for clock 'dec_clk': 63.31 MHz (FAIL at 123.00 MHz)
    Info: 5.22 ns logic, 10.57 ns routing

Run 24 reads the saturation of the read-modify-write add from the top bits of the sum, which lies
in -254 .. 254, instead of two compares. It is the first run of `make decoder-ooc` with the
classic mapper and the RTL as committed:

    LUT4 15076 EBR 14 MULT18 0
    ERROR: Max frequency for clock 'dec_clk': 64.27 MHz (FAIL at 123.00 MHz)
    Info: 4.68 ns logic, 10.88 ns routing

Its worst path is the loader's soft-bit stream step: next_k = k + T - row, the column-end
compares, the walk_k select and the aligned rate index, about eight LUT levels and three carry
chains.

Against run 22, the same flow on the run 10 RTL, the decoder gained 9.24 MHz and shed 1,599
flip-flops, at 881 more LUTs. It still misses 92.16 MHz by 30 percent.

## What closure would have taken (runs 1 to 24)

After run 24 the worst paths are in the loader (soft-bit stream step, read-modify-write stage C,
candidate test of the walk), each about eight LUT levels and two or three carry chains, with the
core's path selection and register steps close behind. The loader paths can still be cut without
a cycle, for example by computing the next column-end flag and the next rate index for both
outcomes a cycle ahead. The path selection cannot: a 17-bit compare, the ranks of eight
candidates and a gather by candidate remain in one cycle. A region constraint that keeps the core
and its LLR banks together was not tried. The cycle-free changes left are worth about one LUT
level each, so 92.16 MHz needs cycles, and the budget has only 492 of them left.

The budget could be freed with frozen nodes. A stage-2 node whose four bits are all frozen now
takes five cycles (pair step and four leaves), and could take two if its four leaf penalties were
formed in one cycle and their sum added to the metric during the next node. The two full-load
codes have 62 such nodes (N = 512, K = 230) and 129 (N = 1,024, K = 460), which frees
3 x 62 x 16 = 2,976 and 3 x 129 x 8 = 3,096 cycles. That pays for a register stage in the
register steps at one cycle a node, which costs 2,048 cycles in either case. A selection over two
cycles costs one cycle an information bit, another 3,680 cycles, and would take the
8 x (A 449, E 576) case to 38,140 cycles, 2,140 over the budget. Both changes alter the cycle
figures that the acceptance testbench checks.

## Unchecked in runs 1 to 24

Only seed 1 was run, with the heap placer tried once (run 11). No region constraint was tried.
The hold report, other seeds and the routed-netlist simulation were not run. The RTL of runs 15
to 19 has no ABC9 figure, and the classic mapper was not run on the RTL of runs 11 to 14, so the
two halves of the table compare only through runs 10 and 22.

## Node decoder at 82 MHz

The list core was replaced by the node decoder of the specification (UCI Decoder, Node decoder),
and dec_clk became 61.44 MHz, so the out-of-context target is now 82 MHz, a third above it
(`DECODER_OOC_MHZ` defaults to 82). The runs below used `make decoder-ooc
DECODER_BUILD=build/decoder-node/runN`, with `DECODER_OOC_SEED=2` or `3` where the table names the
seed, on yosys 0.69 and nextpnr-ecp5 0.11.1 with the classic ABC mapper, the static placer and
router1. Run 31v ran the same target on a copy of the tree with one change undone. The machine was
shared, so a run took 12 to 35 minutes.

### Sort and one element alone

Before the whole decoder was first placed, the registered sort and one processing element of the
first node RTL were placed and routed alone at 82 MHz with `make decoder-parts-ooc`. Its harnesses
(tests/decoder/decoder_parts_timing.sv) register every input and output. The sort compares the eight candidates
in one cycle and registers the 28 results, then ranks and gathers in the next. The element
includes the AND-OR operand select of a register step over four paths.

| Part | LUT | FF | Routed |
|------|-----|----|--------|
| decoder_sort with its compare register | 1,468 | 274 | 144.91 MHz |
| decoder_pe with a four-path operand select | 138 | 87 | 136.44 MHz |

Both pass with margin, so the node decision was given four cycles (ranks, candidates and metrics,
compares, ranks and gather), and the register steps kept their unregistered operand select, as in
the list decoder. Runs 29 to 34 showed that the whole decoder does not keep that margin, because
routing takes about three quarters of every worst path, and run 35 gave the register steps an
operand register (one cycle a register step).

### Whole decoder

| Run | Change | LUT | EBR | FF | dec_clk (MHz) | Worst path |
|-----|--------|-----|-----|----|---------------|------------|
| 25 | first node decoder | 16,393 | 16 | 6,310 | 56.89 | general-node scoring: value bits, parity cell, node transform, cost sum, best-two compare |
| 26 | general node scored in three registered steps (two cycles more a general node), node lists in 64-word RAMs | 16,766 | 14 | 6,435 | 63.85 | loader soft-bit stream step (next k, column end, rate index) |
| 27 | stream step with one adder a register, pair sums formed once | 16,883 | 14 | 6,507 | 64.53 | loader walk: entry judgement, pick, weight and the n_PC^wm compare |
| 28 | walk words judged a cycle after the table and queued, read-modify-write add on every lane | | | | stopped | router1 still at about 400 overused wires after 30 minutes |
| 29 | candidate CRC, parity, bits and pointers registered in C_N3, parity cells one-hot | 16,816 | 14 | 6,839 | 78.06 | register-step operand select through an element into b5 |
| 30 | register-step operand choice one-hot and registered | 18,087 | 14 | 6,887 | 79.03 | core start: handover flags to the step controls |
| 31 | last group of a step formed without an adder | 18,053 | 14 | 6,886 | 74.06 | loader Reed-Muller accumulator input |
| 31v | run 31 without the change of run 30 | 16,726 | 14 | 6,838 | 79.16 | sort ranks and gather into the step controls |
| 32, seed 2 | soft byte registered ahead of its lane | 16,776 | 14 | 6,846 | 71.59 | core start: handover flags to the pointer enables |
| 33 | start of a block decided a cycle ahead (one cycle more a record) | 16,733 | 14 | 6,847 | 83.41 | loader read-modify-write stage C into the channel write data |
| 33, seed 2 | | 16,733 | 14 | 6,847 | 80.36 | sort ranks and gather into the step controls |
| 33, seed 3 | | 16,733 | 14 | 6,847 | 76.75 | loader code-length step (n1, n_pick) |
| 34 | node-list totals widened to 9 bits (a full list of 256 nodes wrapped to zero) | 16,751 | 14 | 6,848 | 80.85 | register-step operand select through an element into b3 |
| 35 | register-step operands registered before the elements (one cycle more a register step) | 17,184 | 14 | 7,156 | 83.66 | loader Reed-Muller accumulator input |
| 35, seed 2 | | 17,184 | 14 | 7,156 | 84.25 | loader code-length step (n1, n_pick) |
| 35, seed 3 | | 17,184 | 14 | 7,156 | 83.52 | node-list read: list part select, index and parity-check compares into the current node |

Runs 32 (seed 1) and 28 were stopped in routing. Run 30 was undone because its 1,271 LUTs bought
no clock, as run 31v shows. Run 34 fixed a fault that the acceptance testbench found: a block with
no rate-0 node lists 256 nodes at N = 1,024, and the 8-bit list total read 0, so such a block
decoded from a wrong node list.

Runs 33 and 34 differ by one flip-flop and 18 LUTs, yet their seed-1 figures differ by 2.6 MHz,
and the three seeds of run 33 spread over 6.7 MHz. At 82 MHz the worst paths of runs 29 to 34 were
72 to 80 percent routing, and the register step and the sort gather came back from seed to seed.
Run 35 therefore gave the register step its own operand register, which costs 101 and 194 cycles
in the two full-load blocks, and it met 82 MHz on seeds 1, 2 and 3:

    LUT4 17184 EBR 14 MULT18 0
    Info: Max frequency for clock  'dec_clk': 83.66 MHz (PASS at 82.00 MHz)
    Info: 4.32 ns logic, 7.64 ns routing

Its worst paths are the Reed-Muller accumulator input of the loader (seed 1), the code-length
step of the loader's parameter sequence (seed 2) and the node-list read of the core (seed 3).

### Figures against the line

| Item | Line | Run 35 |
|------|------|--------|
| LUTs | 9,500 | 17,184 |
| EBRs | 14 | 14 |
| MULT18 | 0 | 0 |
| dec_clk out of context | 82 MHz | 83.66 MHz (seed 1), 84.25 MHz (seed 2), 83.52 MHz (seed 3) |
| 16 x (A 219, E 288) back to back | 23,000 cycles | 18,928 |
| 8 x (A 449, E 576) back to back | 23,000 cycles | 20,143 |

The cycle figures are from the decoder tests in Verilator and equal the cycle model. The LUT line
is missed by 7,684 LUTs, and the specification (UCI Decoder, Resources) records the split and why
it stays open.

### Unchecked in runs 25 to 35

Hold time is not reported by nextpnr-ecp5 in these runs, and no routed-netlist simulation was
run. The whole device was not placed and routed with the new decoder. Only the static placer and
router1 were used, and seed 4 was not run.
