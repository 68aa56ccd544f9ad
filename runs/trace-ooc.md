# Trace out-of-context place and route

The trace unit (`trace_top`: SDRAM controller, capture, triggers, readout, registers and both
crossing FIFOs, without the SDRAM pin cells) was synthesized with `synth_ecp5 -nowidelut` and
placed and routed alone with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--placer static`, with sdram_clk constrained to 133 MHz and core_clk to 61 MHz. It was built with
`make trace-ooc` (yosys 0.69, nextpnr-ecp5 0.11.1). The clocks are set by a pre-pack script,
because an LPF makes nextpnr ask for pin constraints on every port of an out-of-context design.

## Multiplier in the symbol compare

The first synthesis mapped one MULT18X18D, from the symbol start index (symbol - 1) x 1,096 of the
symbol trigger. The product is now formed from three shifts (1,096 = 1,024 + 64 + 8), and the unit
maps no multiplier.

## sdram_clk closure

The first routed run reached 97.78 MHz on sdram_clk. The failing paths were all decisions of the
SDRAM side that chained an arithmetic compare into a clock enable:

    Info: Max frequency for clock 'sdram_clk': 97.78 MHz (FAIL at 133.01 MHz)

They were cut in turn, each rerun showing the next one:

- The readout burst length (page room, burst limit, words left) and the free space of the readout
  FIFO are registered, and the reader checks them one state later.
- The capture writer's page room, drain count and FIFO level are registered, and the writer waits
  one settling clock after each change of its pointers.
- The Gray pointers of both FIFOs are decoded into a register after the two synchronizer flops.
- The controller's `req_ready` and `wr_ready` are registered and worked out one clock ahead. A
  request let in by the registered ready goes ahead of a refresh that falls due in the same clock.

The fixes cost one clock per page, so a page write takes 518 clocks instead of 517. The controller
testbench shows 97.9 percent write efficiency after the change.

| Run                              | sdram_clk Fmax | core_clk Fmax | Critical path                 |
|----------------------------------|----------------|---------------|-------------------------------|
| first                            | 97.78 MHz      | 115.31 MHz    | readout burst length          |
| reader and writer registered     | 121.12 MHz     | 121.04 MHz    | FIFO Gray decode to read      |
| Gray decode registered           | 124.98 MHz     | 140.27 MHz    | controller ready to mover     |
| `req_ready` registered           | 132.54 MHz     | 148.17 MHz    | `wr_ready` to FIFO pop        |
| `wr_ready` registered            | 131.77 MHz     | 146.65 MHz    | drain count compare           |
| drain compare registered         | 145.10 MHz     | 140.59 MHz    | writer page room              |
| final netlist                    | 141.70 MHz     | 150.70 MHz    | writer page room              |

## Results

Synthesis gives 1,833 LUT4, 254 CCU2C, 1,330 flip-flops and 3 DP16KD (two for the 512 x 65
capture FIFO, one for the 512 x 32 readout FIFO). After packing, nextpnr reports:

    Info:               DP16KD:       3/    208     1%
    Info:           MULT18X18D:       0/    156     0%
    Info:           TRELLIS_FF:    1330/  83640     1%
    Info:         TRELLIS_COMB:    2483/  83640     2%

The unit stays inside its line of 3,500 LUTs, 10 EBRs and no multiplier.

| Resource     | Used  | Line  |
|--------------|-------|-------|
| TRELLIS_COMB | 2,483 | 3,500 |
| DP16KD       | 3     | 10    |
| MULT18X18D   | 0     | 0     |

The committed flow uses the default seed. Seeds 2 to 4 were run by hand with the same netlist, and
every clock meets its constraint on all four.

| Clock     | Target  | Default | Seed 2  | Seed 3  | Seed 4  |
|-----------|---------|---------|---------|---------|---------|
| sdram_clk | 133 MHz | 141.70  | 136.46  | 138.62  | 146.69  |
| core_clk  | 61 MHz  | 150.70  | 153.52  | 154.51  | 146.65  |

The longest routed crossing paths are 6.97 ns from core_clk to sdram_clk and 1.39 ns from sdram_clk
to core_clk, inside the two-period bound of 15 ns for the held buses.

## Not checked

These runs predate the hold probe of the whole-device record, which shows that nextpnr-ecp5 prints
its hold violations when they exist; their logs were not searched for them. The SDRAM pin cells, the pin
timing budget and the phase of the SDRAM clock pin are outside this run and are left to the
in-context run of the whole design. The run check (`tests/trace/ooc_check.py`) was seen to fail on
a copy of the report with sdram_clk set to 120 MHz and one MULT18X18D, and on one with the core_clk
entry removed.
