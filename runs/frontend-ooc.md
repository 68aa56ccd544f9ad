# Out-of-context runs of the FFT and grid units

The FFT unit (`fft_unit`, four antennas) and the grid unit (`grid_unit`) were each synthesized
with `yosys` (`read_slang`, `synth_ecp5 -nowidelut`) and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 61`.
The RAMs come from the FPGA `sram_sdp` wrapper. `make frontend-ooc` repeats the final runs.
LUT counts below are the "Total LUT4s" line of nextpnr (logic, carry and distributed RAM), except
where a run stopped at synthesis.

## First FFT synthesis over the line

The first synthesis of the FFT came to 11,201 LUT4, 5,637 CCU2C and 72 DPR16X4, which is about
22,900 LUTs against the line of 16,000. The symmetric saturation was written as two comparisons,
and yosys built each as its own carry chain of 19 or 22 bits. The rotator also negated its 37-bit
sums through a multiplexer before a full-width rounding adder.

The saturation now tests the top bits of the sum, the rotator negates the 18-bit twiddle before
the multipliers, and the rounding adder starts at bit 15. This gave 15,170 LUTs. The placement
estimate was 87.1 MHz, and routing of that netlist was stopped once the next change was made.

## Rounding bias of the butterflies

The fixed-point model with each BF2I output rounded half up showed a mean error of 22 LSB in bin 0
and about 10 LSB in the neighbouring bins (400 symbols of Gaussian noise at 300 LSB rms), because
every stage added a constant +0.25 LSB. BF2I now halves both inputs first and gives a tie to the
early input, so the error is -0.5, 0 or +0.5 with zero mean. The worst mean error of any bin fell
to 0.24 LSB, the total error from 2.11 to 1.71 LSB rms, and the halving adder disappeared, which
brought the FFT to 13,564 LUTs.

A trial that registered the twiddle tables without reset, so that yosys put the 129 and 33-entry
tables into block RAM, came to about 14,100 LUTs and 24 EBRs after synthesis. It was dropped.

## Routing of the FFT

With the default router, routing of the 13,564-LUT netlist was stopped after 2,813 s. The count
of overused wires had fallen from 75,943 to 426 at 2,260 s and then rose again to 470.

```
Info:     129000 |    33908      91791 |  450   543 |       426|     206.14    2259.90|
Info:     131000 |    34869      92828 |  499   499 |       470|     334.79    2813.49|
```

The design was then resynthesized with the stage table of the control rewritten for Icarus
(13,581 LUTs) and routed with `--router router2`, which converged in 69 iterations and about ten
minutes. The flow now uses router2 for both units.

```
Info: Max frequency for clock 'clk': 78.32 MHz (PASS at 61.00 MHz)
Info: 6.86 ns logic, 5.91 ns routing
```

The critical path runs from the read port of the 256-word BF2II delay RAM of pair 1 (5.05 ns
clock to output) through the BF2II adder and saturation into the output register.

## Grid

The grid unit placed its 42 block RAMs without trouble and routed with either router. The first
run reached 98.3 MHz. The per-symbol copy of the PRB map and the change of the read arbiter to a
fixed estimator priority brought it to 2,154 LUTs and 82.9 MHz with router2 (the map copy alone
gave 95.6 MHz with the default router and 85.2 MHz with router2). The critical path runs from a
block RAM read port through the read data multiplexer into `grid_rd_data`.

```
Info: Max frequency for clock 'clk': 82.85 MHz (PASS at 61.00 MHz)
Info: 6.09 ns logic, 5.98 ns routing
```

## Per-antenna controls

Commit 237e32a gives each FFT antenna its own copy of the butterfly enables and phases and the grid
one buffer select per antenna, to take the widest control nets out of the whole-device routing
(runs/top-pnr.md). `make frontend-ooc` was run again on that commit, with the same placer, router
and 61 MHz constraint.

| Unit | LUTs before | LUTs after | FFs after | Fmax before | Fmax after |
|------|-------------|------------|-----------|-------------|------------|
| FFT  | 13,581      | 13,605     | 13,621    | 78.3 MHz    | 71.7 MHz   |
| Grid | 2,154       | 2,219      | 2,480     | 82.9 MHz    | 73.0 MHz   |

Both still meet 61 MHz. The FFT's worst path is now the BF2II of pair 0, from its delay RAM read
port (4.85 ns clock to output) through the adder and saturation back into the RAM's write data,
13.95 ns with 6.82 ns of routing. The grid's worst path is still the block RAM read port into
`grid_rd_data`, 13.70 ns with 7.61 ns of routing. The loss against the earlier runs is placement
and routing, not logic depth, and only seed 1 was run.

```
Info: Max frequency for clock 'clk': 71.66 MHz (PASS at 61.00 MHz)
Info: Max frequency for clock 'clk': 72.99 MHz (PASS at 61.00 MHz)
```

## Results

| Run | LUTs | EBR | MULT18 | Fmax (routed) |
|---|---|---|---|---|
| FFT, first synthesis | about 22,900 | 16 | 64 | not placed |
| FFT, saturation and rounding reworked | 15,170 | 16 | 64 | 87.1 MHz placement estimate, routing stopped |
| FFT, unbiased BF2I, router2 | 13,581 | 16 | 64 | 78.3 MHz |
| FFT line | 16,000 | 40 | 64 | 61 MHz target |
| Grid, first run | 2,019 | 42 | 0 | 98.3 MHz |
| Grid, per-symbol map copy, router2 | 2,160 | 42 | 0 | 85.2 MHz |
| Grid, estimator priority, router2 | 2,154 | 42 | 0 | 82.9 MHz |
| FFT, per-antenna controls, router2 | 13,605 | 16 | 64 | 71.7 MHz |
| Grid, per-antenna buffer select, router2 | 2,219 | 42 | 0 | 73.0 MHz |
| Grid line | 2,500 | 42 | 0 | 61 MHz target |

Only the default seed was run, and hold timing was not checked in these out-of-context runs.
The units were not placed together with the estimator and combiner, so the routing of the shared
grid read port across the die is not yet known.
