# Shell place and route

The first place and route of `pucch_top` holds the clocks, both link groups with the bridge, the
pins of the whole pin plan and a stub load in place of the subsystem. The stub folds every good
sample into a signature and drives the LEDs, so no part of the link path is removed. It was built
with `make shell-pack` and `make shell-seeds SEEDS="1 2 3 4"` (yosys 0.69, nextpnr-ecp5 0.11.1,
static placer, LFE5U-85F, CABGA554, speed 7).

## Static placer abort

The first run stopped in the static placer on an assertion.

    Info: Running Static placer...
    terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
      what():  Assertion failure: ctx->checkBelAvail(bel) (.../placer_static.cc:283)

The heap placer showed the cause.

    ERROR: Cell 'u_link.g_group[0].u_io.u_clkdiv' cannot be bound to bel 'X0/Y46/CLKDIV0'
    since it is already bound to cell 'u_dec_divider.u_clkdiv'

The decoder clock divider had taken the left CLKDIV0, which link group L needs for its bank 6 edge
clock. The divider's ECLKSYNCB and CLKDIVF are now pinned to `X0/Y46/ECLKSYNC1_BK7` and
`X0/Y46/CLKDIV1` by BEL attributes in the FPGA wrapper. Both placers then finish, and the
ECLKSYNCB and CLKDIVF divider is kept. The 92.16 MHz PLL output fallback is not needed.

## Link clock margin

With the word offset multiplexer, the frame check and the write decision in one link_clk cycle,
the worst link_clk path was ten LUT levels, and the clock passed with 1.4 percent margin. The word
is now registered at its slot and judged one cycle later. The bridge model's write latency grew by
one link_clk cycle (four bits) to match.

| link_clk Fmax (seed 1) | group L    | group R    |
|------------------------|------------|------------|
| before                 | 139.39 MHz | 124.66 MHz |
| after                  | 154.87 MHz | 154.58 MHz |

## Results

Synthesis gives 1,420 LUT4, 159 CCU2C, 1,397 flip-flops and 4 DP16KD in the 36-bit PDPW16KD mode
(two per bridge FIFO), 10 IDDRX2F, 10 DELAYF, 3 ECLKSYNCB, 3 CLKDIVF, 2 EHXPLLL and 1 ODDRX1F.
After packing, nextpnr reports 1,909 of 83,640 TRELLIS_COMB, 1,397 TRELLIS_FF, 91 of 365
TRELLIS_IO and 5 DCCA. The link path is inside its 2,400-LUT and 4-EBR line.

The achieved frequencies after routing are listed below in MHz. Every clock meets its constraint
on all four seeds.

| Clock      | Target | Seed 1  | Seed 2  | Seed 3  | Seed 4  |
|------------|--------|---------|---------|---------|---------|
| core_clk   | 46.08  | 75.49   | 74.37   | 75.42   | 74.42   |
| dec_clk    | 92.16  | 328.52  | 328.52  | 324.99  | 328.52  |
| link_clk L | 122.88 | 154.87  | 160.03  | 155.67  | 163.05  |
| link_clk R | 122.88 | 154.58  | 151.95  | 167.11  | 147.21  |
| eth_clk    | 125.00 | 1109.88 | 1218.03 | 1207.73 | 1109.88 |
| sdram_clk  | 100.00 | 1117.32 | 1215.07 | 1207.73 | 1207.73 |

The worst core_clk path runs from the write pointer synchronizer of group R through the Gray
decode and the level comparison into the bridge decision (4.34 ns logic, 8.91 ns routing). The
worst link_clk paths end in the FIFO write decision. On seed 1 the worst routed paths between
link_clk and core_clk are 1.95 ns out of link_clk and 2.54 ns into it, both on the crossing
resets.

Synthesis takes 14 s and one place and route about 70 s, 85 s for `make shell-pack` in all.

## Not checked

These runs predate the hold probe of the whole-device record, which shows that nextpnr-ecp5 prints
its hold violations when they exist; their logs were not searched for them. The input timing of the IDDRX2F
capture at 491.52 Mb/s is not analysed either, because the receive window is found by delay
training. Training and trim have only been run against the behavioural I/O model, whose eye is a
range of taps outside which every bit is inverted. The eth_clk and sdram_clk domains
hold only reset synchronizers until the Ethernet and SDRAM logic is connected, so their figures
say nothing yet. The bitstream was packed but not loaded on a board.
