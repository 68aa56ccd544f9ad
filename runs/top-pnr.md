# Top-level synthesis, place and route

The whole design (`pucch_top` with the receiver subsystem, link receive, Ethernet port, trace and
SDRAM controller) was synthesized with `flow/synth.tcl`, placed with the static placer and routed
with router1 (yosys 0.69, nextpnr-ecp5 0.11.1, LFE5U-85F, CABGA554, speed 7, `constraints/pins.lpf`
and `constraints/timing.lpf`, no allow-fail or allow-unconstrained option). Routing completed.
Every clock meets its target except dec_clk, which the decoder limits to 50.3 MHz. `ecppack`
turned the routed configuration into a bitstream, which is not kept.

## Netlist and commands

The routed netlist is the synthesis of commit 74d91ef. A second synthesis from a clean export of
that commit gave a byte-identical JSON netlist (SHA-256 `d91673e3...2ffeb`). Placement and routing
ran as two steps, the same two steps that `make top-place` and `make top-pnr` now run:

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf pins.lpf --lpf timing.lpf \
        --json pucch_top.json --placer static --seed 1 --no-route --write placed.json
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf pins.lpf --lpf timing.lpf \
        --json placed.json --no-pack --no-place --write routed.json --report report.json

The routing step runs without the packer, and the packer is where nextpnr derives the PLL and
divider clock frequencies from the port constraints. The routing run therefore timed every clock
at the tool's 12 MHz default, so router1 routed without timing pressure. Every fabric clock now
also has a `FREQUENCY NET` line in `constraints/timing.lpf`. The routed netlist was then loaded
once more with those constraints (`--no-pack --no-place`, 0 arcs to route), and the timing below
is from that run, which ends in the expected error:

    ERROR: Max frequency for clock                    'dec_clk': 50.34 MHz (FAIL at 92.17 MHz)
    Info: Max frequency for clock                   'core_clk': 49.30 MHz (PASS at 46.08 MHz)

The placement took 982 s of annealing (about 25 minutes in all) and router1 took 5,849 s for
282,662 arcs, on a machine shared with up to eight other jobs.

    Info:     630593 |   198421     422693 |  283   303 |         0|      16.42    5848.84|
    Info: Routing complete.

## Utilization

The table lists the packed design against the device and the resource plan.

| Resource     | Used   | Device | Share | Plan   |
|--------------|--------|--------|-------|--------|
| TRELLIS_COMB | 65,356 | 83,640 | 78.1% | 52,400 |
| TRELLIS_FF   | 41,171 | 83,640 | 49.2% |        |
| DP16KD       | 112    | 208    | 53.8% | 146    |
| MULT18X18D   | 100    | 156    | 64.1% | 100    |
| TRELLIS_IO   | 91     | 365    | 24.9% |        |
| DCCA         | 10     | 56     | 17.9% |        |

## Clocks

The achieved frequencies of the routed design are listed against their targets.

| Clock                       | Target (MHz) | Routed (MHz) | Worst path (ns, logic + routing)                          |
|-----------------------------|--------------|--------------|-----------------------------------------------------------|
| core_clk                    | 46.08        | 49.30        | 20.28 (8.91 + 11.37), scheduler state to range register    |
| dec_clk                     | 92.16        | 50.34        | 19.86 (7.12 + 12.74), decoder loader to handoff read enable |
| link_clk, group L           | 122.88       | 134.43       | 7.44, frame word to FIFO write data                        |
| link_clk, group R           | 122.88       | 146.61       | 6.82, frame word to marker flag                            |
| eth_clk                     | 125          | 130.60       | 7.66, parser count to parser state                         |
| RGMII receive clock         | 125          | 130.12       | 7.69, receive FIFO pointer synchronizer                    |
| sdram_clk                   | 100          | 120.41       | 8.31, readout FIFO pointer synchronizer                    |

core_clk meets its clock but not the one-third margin that the units are held to out of context.
Its worst path is in the slot scheduler, which closed at 52.6 MHz alone. dec_clk misses by a
factor of 1.8. The decoder alone reaches 56.95 MHz (runs/decoder-ooc.md), and in the full device
its worst path runs from the loader into the dec_clk read enable of the handoff buffer's record RAM,
two thirds of it routing. The largest delays between clock domains were 12.90 ns from eth_clk to
core_clk (register bridge address into the table address register) and 7.42 ns from core_clk to
sdram_clk (trace capture count). Both are asynchronous crossings, whose delay nextpnr reports but
does not check, and nextpnr does not check hold.

## Why the earlier run did not route

The run of the previous netlist gave the two clocks that drive only I/O registers (the SDRAM pin
clock and eth_clk_90) primary networks 0 and 1. Only networks 0 to 7 reach block RAM clocks and
flip-flop reset inputs, and seven other clocks need them, so none was left for core_clk:

    Info:     routing clock net $glbnet$sdram_clk_pin using global 0
    Info:     routing clock net $glbnet$eth_clk_90 using global 1
    ...
    Info:     routing clock net $glbnet$dec_clk using global 7

core_clk, with 31,029 loads, was routed through general routing, and so was the core reset, with
24,234 LSR loads. Every clock and the core reset now go through explicit buffers whose names set
the order in which nextpnr takes them (Shell specification, Clocks). `scripts/plan_globals.py`
repeats the assignment on the netlist in `make top-pack` and fails on the previous netlist.
`scripts/check_globals.py` reads it back from the logs. This run:

    network  0: dec_clk
    network  1: u_rst_glb_core.rst_global
    ...
    network  7: core_clk
    network  8: sdram_clk_pin
    network  9: eth_clk_90

With the clocks on their networks, router2 still did not converge on any placement tried. The
overused wires of each iteration are listed below. The heap placer was the worse of the two.

| Netlist, placement                   | Router  | Overused wires by iteration                               | Result            |
|--------------------------------------|---------|-----------------------------------------------------------|-------------------|
| earlier netlist, heap, seed 1        | router2 | 109,945, 77,061, 59,535, ... 44,781, 45,491, 46,883, 49,121 | stopped, rising   |
| 74d91ef, heap, seed 1                | router2 | 108,534, 75,682, ... 45,518, 44,669                        | stopped           |
| 74d91ef, heap, seed 2                | router2 | 107,538, 73,406, ... 38,224, 38,382, 39,466                | stopped, rising   |
| 74d91ef, static, seed 1              | router2 | 93,888, 61,608, ... 15,739 (iteration 10), ... 18,945      | stopped, rising   |
| 74d91ef, static, seed 1, `--no-tmdriv` | router2 | 91,929, 54,600, ... 7,817 (iteration 11), ... 13,275     | stopped, rising   |
| 74d91ef, static, seed 1              | router1 | 282,662 arcs in 5,849 s                                    | routed            |

router2's heat map of the static placement, shared among the units by `scripts/congestion_by_unit.py`
(iteration 14), puts the overuse in the datapath cluster around the grid: the FFTs, the grid, the
estimator and the combiner hold 81 percent of it, while the decoder and the scheduler, which are
over their lines, hold 8 percent.

| Unit      | Overuse | Cells  | Per 1,000 cells |
|-----------|---------|--------|-----------------|
| FFT       | 12,996  | 26,933 | 482.5           |
| grid      | 5,432   | 4,701  | 1,155.6         |
| estimator | 4,878   | 13,688 | 356.4           |
| combiner  | 4,744   | 11,076 | 428.3           |
| decoder   | 2,668   | 20,420 | 130.6           |
| scheduler | 152     | 11,084 | 13.7            |

The most overused nets were the grid's buffer select (754 multiplexer inputs) and FFT stage
enables that synthesis had merged across the four antennas (up to 2,448 loads). Commit 237e32a
gives each antenna its own butterfly controls and grid buffer select, and commit cb2e868 brings the
estimator from 8,487 to 5,774 LUTs.

The netlist of cb2e868, which carries both, was placed the same way (62,844 TRELLIS_COMB, 75.1
percent, 41,635 flip-flops, 101 multipliers) and routed by router1 in 7,943 s, again without
timing constraints in the routing step. Timed with the net constraints afterwards, it is worse
than the 74d91ef route, because nothing steered the router toward the critical paths:

| Clock             | Target (MHz) | 74d91ef (MHz) | cb2e868 (MHz) | cb2e868 worst path                                      |
|-------------------|--------------|---------------|---------------|---------------------------------------------------------|
| core_clk          | 46.08        | 49.30         | 43.00         | scheduler free-unit list, 23.25 ns with 18.01 ns routing |
| dec_clk           | 92.16        | 50.34         | 52.06         | decoder loader code length to walk column                |
| link_clk, group L | 122.88       | 134.43        | 97.87         | FIFO write reset to window start, 9.19 ns routing        |
| link_clk, group R | 122.88       | 146.61        | 123.84        | frame word to FIFO write data                            |
| eth_clk           | 125          | 130.60        | 133.65        | receive FIFO pointer synchronizer                        |
| RGMII receive     | 125          | 130.12        | 109.31        | receive FIFO pointer synchronizer                        |
| sdram_clk         | 100          | 120.41        | 129.95        | SDRAM controller timer to address                        |

    ERROR: Max frequency for clock                   'core_clk': 43.00 MHz (FAIL at 46.08 MHz)

A routing run with the net constraints in place (timing driven) of the same netlist was still
routing when this record was written. The pack of commit 16112d8, which also carries the decoder timing changes of 167c7c9, gives 63,256
TRELLIS_COMB (75.6 percent), 40,036 flip-flops, 112 block RAMs and 101 multipliers.

## ABC9

A synthesis with the default abc9 LUT mapping (`synth_ecp5 -nowidelut` without the classic ABC
step) was still in its ABC9 step after 100 minutes and was stopped. A synthesis with wide LUTs
(`abc -lut 4:7`, PFU multiplexers allowed) gave 44,876 LUT4 and 6,918 PFUMX against 43,791 LUT4
for the committed flow, so it was not used.

## Not checked

Only seed 1 was routed, and both routing runs ran without timing constraints, so they say nothing
of what a timing-driven route reaches or whether it converges. The two routes differ by up to 25
MHz on the small clocks, which shows how much a route without timing pressure leaves to chance. nextpnr has no hold analysis and
ignores `set_false_path`. The crossing delays above are the worst path per pair of domains, not a
check of each crossing. The routed netlist was not simulated, the bitstream was not loaded on a
board, and I/O timing of the link, RGMII and SDRAM pins is unchecked.
