# Whole-device place and route

The whole design is packed, placed with the static placer and routed by router1 in one nextpnr
run per seed (`make top-pnr-seed-N`, yosys 0.69, nextpnr-ecp5 0.11.1, LFE5U-85F, CABGA554, speed
7, `constraints/pins.lpf` and `constraints/timing.lpf`, no allow-fail or allow-unconstrained
option). Every run below was timing driven at each clock's own target. No run met every clock.
Run H routed the netlist of f62ea87 on seeds 1, 2 and 4, and seed 3 was stopped unfinished
while routing (Section 3). core_clk reached 42.67, 41.22 and 39.67 MHz against 46.08 MHz, on the
path from the link bridge's deskew compare into a bridge FIFO's read enable, as in runs F and G.
On seed 1 eth_clk (119.29 MHz) and rgmii_rx_clk (122.41 MHz) also missed 125 MHz, on Ethernet
receive paths that are three quarters routing, while seeds 2 and 4 met both. dec_clk reached
79.37, 78.73 and 77.74 MHz. No run reported a hold violation, and every clock crossing met its bound on every
routed seed of runs F, G and H (Section 8).

## 1. Flow and constraints

Each seed runs the command below. The pre-place script `flow/floorplan.py` keeps each link
group's receive logic beside its pins (Section 5).

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/pins.lpf \
        --lpf constraints/timing.lpf --placer static --router router1 --seed N \
        --pre-place flow/floorplan.py --json pucch_top.json --write routed.json \
        --textcfg pucch_top.config --report pnr_report.json --log pnr.log

Every clock target is read before packing and placement, so the router times it. The log of run
C, seed 1, holds these lines ahead of its routing section, and `scripts/check_clock_constraints.py`
fails a log in which a constrained clock has no such line or is timed at another target:

    Info: constraining clock net 'core_clk' to 46.08 MHz
    Info: constraining clock net 'dec_clk' to 61.44 MHz
    Info: constraining clock net 'u_link.g_group[0].link_clk' to 122.88 MHz
    Info: constraining clock net 'rgmii_rx_clk' to 125.00 MHz

    clock                                target     seen  timed at  achieved
    core_clk                              46.08    46.08     46.08      41.9
    dec_clk                               61.44    61.44     61.44     58.45

The earlier flow placed and routed in two runs, and the routing run, which skips the packer,
timed every clock at the tool's 12 MHz default (Section 10).

## 2. Hold

nextpnr 0.11.1 checks hold on every timed path and prints "Hold/min time violations" with a path
report for each failing end point. The probe `tests/tools/test_hold_probe.py` shows that the
message appears when a violation exists. A 4,096-flop shift register whose clock is left to
general routing (`--no-promote-globals`) gives 24 violations, the worst at -0.47 ns with -0.94 ns
of clock skew, and the run fails. The same design on a primary clock network gives none. The
absence of the message in a routed log therefore counts, and no run below printed it. It covers
the fabric delays of data paths and of clocks in general routing. It does not cover skew on the
primary networks, because nextpnr reads their insertion delay as zero, and it reports nothing on
the asynchronous crossings, which are timed in neither direction.

## 3. Runs

The runs are listed below. Runs were stopped where a later netlist or floorplan made them
obsolete, to free the machine. Wall times include placement and were taken with up to ten other
jobs on the machine.

| Run | Netlist | Region | Seeds | Outcome |
|-----|---------|--------|-------|---------|
| A | aa3fe2c (first scheduler, list decoder of run 24) | none | 1, 2 | stopped in routing: seed 1 after 4,655 s with 74,155 arcs left, seed 2 after 7,632 s with 20,910 left |
| B | 8b36556 (scheduler of 669f0fc) | whole link group | 1, 3 | stopped after placement, core_clk estimated at 30.27 and 33.00 MHz |
| C | 8b36556, synthesis inputs equal to e3e22c4 | link-side cells | 1, 2, 3 | seed 1 routed in 73.7 minutes (router1 3,377 s); seed 2 stopped while routing, with 30,675 arcs left after 5,352 s of routing at the last reading; seed 3 stopped |
| D | working tree of 22:00, RTL of ee6600c and cb02dd1 with the Ethernet block and SRAM wrappers of 8b36556 | link-side cells | 1, 2 | stopped while routing, with 147,646 (seed 1) and 91,553 (seed 2) arcs left after 3,779 and 3,649 s of routing at the last reading |
| E | 8b36556 | none | 1 | placement only, for comparison with C |
| F | de20ca1 (streamed handoff records, RGMII receive delays, Ethernet and estimator fixes) | link-side cells | 1, 2, 3, 4 | all four routed, router1 6,926, 2,616, 5,145 and 7,601 s, with four runs and two other nextpnr runs side by side |
| G | 56862d7 (first estimator counts the received slots of each hop group) | link-side cells | 1, 2, 3, 4 | all four routed, router1 1,623, 4,113, 6,448 and 8,572 s, four runs side by side |
| H | f62ea87 (first estimator links a later slot over the symbols since its group's last received slot) | link-side cells | 1, 2, 3, 4 | seeds 1 and 4 routed, router1 12,693 and 2,741 s, four runs side by side; seeds 2 and 3 were cut off by a machine shutdown while routing, with 5,016 and 33,749 arcs left after 14,462 and 14,434 s of routing, and were started again from the same netlist, two runs side by side: seed 2 routed (router1 15,917 s), and seed 3 was stopped with 29,693 arcs left after 16,632 s of routing, to leave time to record the others |

Run H is the netlist of the commit that carries this record's latest section, apart from
documents, tests and the second estimator, which the device does not contain. Its only RTL change
against run G is in the first estimator, which now keeps the group slot of each hop group's last
received slot and links a later slot over the 28 k symbols since then (two 32 x 20 state RAMs for
32 x 18, the link span and its reciprocal from setup to the core). Run G's only change against
run F was also in the first estimator (hop groups start at the first slot that a user receives).
The nextpnr commands of runs F, G and H also wrote `--detailed-timing-report` and an SDF file for
the crossing check. Run D was the nearest to the final netlist before it. Its subsystem is the one of the final commit (node
decoder, first estimator with the reset and link rules, combiner with the scale inputs, scheduler
with the PRB-user cap), and it lacks the Ethernet output registers and ICMP responder of 37be216.

## 4. Utilization

The packed designs of runs C, D, F, G and H are listed against the device and the resource plan.

| Resource     | Run C  | Run D  | Run F  | Run G  | Run H  | Device | Share (H) | Plan   |
|--------------|--------|--------|--------|--------|--------|--------|-----------|--------|
| TRELLIS_COMB | 61,878 | 64,538 | 65,456 | 65,469 | 65,460 | 83,640 | 78.3%     | 52,400 |
| TRELLIS_FF   | 40,229 | 42,188 | 42,800 | 42,808 | 42,828 | 83,640 | 51.2%     |        |
| DP16KD       | 112    | 112    | 112    | 112    | 112    | 208    | 53.8%     | 146    |
| MULT18X18D   | 101    | 99     | 99     | 99     | 99     | 156    | 63.5%     | 100    |
| TRELLIS_IO   | 91     | 91     | 91     | 91     | 91     | 365    | 24.9%     |        |
| DCCA         | 10     | 10     | 10     | 10     | 10     | 56     | 17.9%     |        |

## 5. Clocks

The achieved frequency of every clock is listed for each routed seed, with the estimates after
placement of the runs that did not route. The estimates come from the placer's delay model.

| Clock (target, MHz)       | A1 est. | A2 est. | B1 est. | B3 est. | C1 est. | C1 routed | C2 est. | D1 est. | D2 est. | E1 est. |
|---------------------------|---------|---------|---------|---------|---------|-----------|---------|---------|---------|---------|
| core_clk (46.08)          | 43.69   | 43.33   | 33.00   | 30.27   | 35.92   | 41.90     | 37.73   | 39.72   | 41.63   | 42.69   |
| dec_clk (61.44)           | 51.88   | 56.02   | 58.32   | 57.36   | 56.87   | 58.45     | 53.43   | 72.66   | 70.08   | 58.53   |
| link_clk L (122.88)       | 106.36  | 86.87   | 161.66  | 142.19  | 146.52  | 148.19    | 158.15  | 147.60  | 154.44  | 91.98   |
| link_clk R (122.88)       | 135.35  | 104.23  | 169.58  | 163.80  | 192.60  | 164.85    | 175.90  | 143.53  | 156.40  | 106.60  |
| eth_clk (125)             | 134.05  | 120.18  | 133.98  | 126.74  | 118.23  | 136.67    | 93.20   | 101.28  | 124.50  | 122.40  |
| rgmii_rx_clk (125)        | 157.90  | 141.88  | 178.95  | 148.72  | 166.28  | 141.22    | 178.95  | 106.36  | 174.52  | 167.00  |
| sdram_clk (100)           | 146.11  | 132.87  | 104.29  | 85.74   | 117.05  | 130.70    | 113.53  | 105.74  | 89.68   | 133.65  |

The estimates move by up to 30 MHz between seeds on the Ethernet, RGMII and SDRAM clocks. In the
one routed seed the router gained on most clocks against the estimate (eth_clk from 118.23 to
136.67 MHz, core_clk from 35.92 to 41.90 MHz), so the estimates are a pessimistic guide only.

The link-side region took group L from 86.87 to 106.36 MHz (run A, after placement) to 146.52 to
158.15 MHz, and 148.19 MHz routed. In the first unconstrained route the group's write-side reset
synchronizer was placed near the core, and its fanout crossed the die to the receive logic at the
pins. Putting the whole group in the region (run B) also moved the FIFO's core_clk read side to
the die edge, and core_clk fell to 30 to 33 MHz after placement, so the region now holds only the
receiver and the flip-flops on the group's link_clk. Run E places the same netlist as run C
without any region and estimates core_clk at 42.69 MHz against 35.92 MHz for run C, so the region
still costs core_clk about 7 MHz in the estimate.

The routed figures of run F are given below, one column a seed, in MHz. Each log holds the 14
constraint lines before placement, and `scripts/check_clock_constraints.py` and
`scripts/check_globals.py` passed on all four apart from the core_clk target.

| Clock (target, MHz)       | F1 est. | F1 routed | F2 routed | F3 routed | F4 routed |
|---------------------------|---------|-----------|-----------|-----------|-----------|
| core_clk (46.08)          | 36.19   | 40.03     | 41.64     | 39.92     | 35.97     |
| dec_clk (61.44)           | 74.14   | 81.16     | 83.90     | 78.58     | 82.44     |
| link_clk L (122.88)       | 167.70  | 145.79    | 157.04    | 157.98    | 144.53    |
| link_clk R (122.88)       | 158.03  | 147.89    | 162.39    | 147.86    | 150.99    |
| eth_clk (125)             | 129.33  | 126.26    | 126.18    | 126.23    | 125.30    |
| rgmii_rx_clk (125)        | 165.78  | 133.90    | 131.46    | 134.30    | 145.14    |
| sdram_clk (100)           | 105.01  | 133.03    | 131.84    | 129.72    | 131.63    |

    ERROR: Max frequency for clock                   'core_clk': 40.03 MHz (FAIL at 46.08 MHz)
    Info: Max frequency for clock                    'dec_clk': 81.16 MHz (PASS at 61.44 MHz)
    Info: Max frequency for clock                    'eth_clk': 126.26 MHz (PASS at 125.00 MHz)
    check_clock_constraints: FAIL: core_clk: 40.03 MHz against 46.08 MHz
    check_globals: 10 nets on primary networks, all promoted nets routed

dec_clk now meets with 17.1 to 22.5 MHz to spare. eth_clk meets by 0.3 to 1.3 MHz only, on the
receive buffer head into the parser as out of context.

The routed figures of run G are given below in the same form. The four logs passed
`scripts/check_clock_constraints.py` and `scripts/check_globals.py` apart from the core_clk
target.

| Clock (target, MHz)       | G1 est. | G1 routed | G2 routed | G3 routed | G4 routed |
|---------------------------|---------|-----------|-----------|-----------|-----------|
| core_clk (46.08)          | 35.46   | 40.70     | 42.40     | 42.90     | 40.27     |
| dec_clk (61.44)           | 74.98   | 81.54     | 79.26     | 81.10     | 87.60     |
| link_clk L (122.88)       | 138.01  | 144.97    | 152.44    | 147.91    | 141.42    |
| link_clk R (122.88)       | 145.12  | 145.43    | 146.67    | 149.77    | 160.44    |
| eth_clk (125)             | 122.19  | 129.52    | 135.57    | 131.70    | 128.45    |
| rgmii_rx_clk (125)        | 167.14  | 145.14    | 143.62    | 134.97    | 143.06    |
| sdram_clk (100)           | 120.32  | 126.10    | 124.21    | 121.85    | 118.30    |

    ERROR: Max frequency for clock                   'core_clk': 40.70 MHz (FAIL at 46.08 MHz)
    Info: Max frequency for clock                    'dec_clk': 81.54 MHz (PASS at 61.44 MHz)
    Info: Max frequency for clock                    'eth_clk': 129.52 MHz (PASS at 125.00 MHz)
    check_clock_constraints: FAIL: core_clk: 40.7 MHz against 46.08 MHz
    check_globals: 10 nets on primary networks, all promoted nets routed

eth_clk meets by 3.5 to 10.6 MHz on run G, against 0.3 to 1.3 MHz on run F, although no eth_clk
logic changed, so the margin of both runs is placement spread. Its worst paths still run through
the receive buffer and the parser.

The routed figures of run H are given below in the same form, for the seeds that finished.
`scripts/check_clock_constraints.py` and `scripts/check_globals.py` passed on the three logs apart
from the clock targets listed after the table (seed 1's lines are shown; seed 2 printed only the
core_clk lines, at 41.22 MHz, and seed 4 only those at 39.67 MHz).

| Clock (target, MHz)       | H1 est. | H1 routed | H2 est. | H2 routed | H4 est. | H4 routed |
|---------------------------|---------|-----------|---------|-----------|---------|-----------|
| core_clk (46.08)          | 39.42   | 42.67     | 35.76   | 41.22     | 37.64   | 39.67     |
| dec_clk (61.44)           | 73.04   | 79.37     | 75.27   | 78.73     | 67.08   | 77.74     |
| link_clk L (122.88)       | 153.00  | 160.10    | 158.03  | 158.15    | 139.37  | 140.88    |
| link_clk R (122.88)       | 163.21  | 153.99    | 163.80  | 160.18    | 161.66  | 159.80    |
| eth_clk (125)             | 104.78  | 119.29    | 122.34  | 127.44    | 120.11  | 127.34    |
| rgmii_rx_clk (125)        | 114.78  | 122.41    | 154.44  | 140.51    | 177.62  | 146.78    |
| sdram_clk (100)           | 95.78   | 110.90    | 109.99  | 128.19    | 117.94  | 123.18    |

    ERROR: Max frequency for clock               'rgmii_rx_clk': 122.41 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock                    'eth_clk': 119.29 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock                   'core_clk': 42.67 MHz (FAIL at 46.08 MHz)
    check_clock_constraints: FAIL: core_clk: 42.67 MHz against 46.08 MHz
    check_clock_constraints: FAIL: eth_clk: 119.29 MHz against 125.0 MHz
    check_clock_constraints: FAIL: rgmii_rx_clk: 122.41 MHz against 125.0 MHz
    check_globals: 10 nets on primary networks, all promoted nets routed

Seed 3 of run H was stopped while routing. Its placer estimated core_clk at 37.37 MHz, dec_clk at
78.76, link_clk L and R at 156.76 and 159.82, eth_clk at 105.91, rgmii_rx_clk at 129.57 and
sdram_clk at 97.77 MHz.

On seed 1 of run H eth_clk and rgmii_rx_clk miss 125 MHz, which runs F and G met on every seed
with the same Ethernet logic. The eth_clk path is the receive buffer's head into the parser
(8.38 ns, 1.92 ns logic and 6.47 ns routing), as before, and the rgmii_rx_clk path runs from the
receive buffer's synchronized read pointer to its converted copy (8.17 ns, 2.75 ns logic and
5.42 ns routing). Seeds 2 and 4 meet both, so the miss is taken as placement spread on paths that are
mostly routing. Neither was changed.

## 6. Worst paths

The worst routed path of each missed clock in run C, seed 1, is shown below.

    core_clk: 23.87 ns (6.72 logic, 17.15 routing)
      from u_link.g_group[1].u_fifo.wr_gray_sync to u_link.g_group[0].u_fifo.stage (CE)
      through the bridge's deskew cause compare (carry chains at x 76 to 90),
      the group L FIFO read enable at x 24 and back to x 70
    dec_clk: 17.11 ns (4.09 logic, 13.02 routing)
      from u_subsystem.u_decoder.u_loader.cand_reg to the handoff record RAM's read enable

Run F has the same core_clk path on every seed, 24.98 ns on seed 1 (6.54 ns logic, 18.44 ns
routing) from a group's synchronized write pointer through the deskew compare to the CE of the
group L FIFO's head or stage register, and 27.80 ns on seed 4. Run G has it too, 24.57 ns on
seed 1 (6.54 ns logic, 18.03 ns routing), 23.59, 23.31 and 24.83 ns on seeds 2 to 4, and so
does run H, 23.44 ns on seed 1 (6.34 ns logic, 17.10 ns routing), 24.26 ns on seed 2 and
25.21 ns on seed 4. No
estimator path is the worst of any clock in runs G and H.

The core_clk path is one core_clk cycle from the other group's synchronized FIFO level, through
the deskew and loss checks of the bridge, to the pop and the block RAM read enable of the group L
FIFO, whose read side the placer put next to the link region. The fix is to register the bridge's
pop decision and give the FIFO head a two-entry queue, so that no path crosses between the bridge
and a FIFO's block RAM twice in one cycle. The dec_clk path belongs to the list decoder of run 24,
which the node decoder replaces.

## 7. Placement

`runs/top-placement.png` shows run H, seed 1, drawn by `tests/top/placement_picture.py`. The FFTs
(red) fill the left third of the die, with the combiner (blue) in its top left corner and in
patches below, the grid (yellow) a band in the centre left, the decoder (purple) the top and
centre, the estimator (green) the right centre, and the scheduler and other subsystem logic
(grey) the bottom right. The link receivers (cyan) sit in their regions at the left and right
edges beside their pins, and the Ethernet block (pink) and trace (brown) are at the top right.
Runs C, F, G and H place the blocks differently, although all start from the same floorplan
script.

## 8. Clock crossings

`scripts/check_crossings.py` reads the SDF and the report of a routed seed and checks the worst
path of every crossing listed in `constraints/crossings.tsv` against its bound. On run F it was
run by hand after the routes, because the per-seed recipe that ran them called it before the
script was committed. On run G the per-seed recipe ran it. It reported on each of the four seeds
of both runs

    check_crossings: 42 crossings, 0 unlisted register pairs, 0 failure(s)

The largest figures of seed 1 against their bounds are the register request from eth_clk to
core_clk (14.75 ns against 21.70 ns), the stop count from core_clk to sdram_clk (6.41 ns against
15.00 ns) and the crossing resets from core_clk to link_clk L (7.13 ns against 8.13 ns). Every
Gray pointer reaches its synchronizer within 2.45 ns. The specification's Clock Crossings table
lists every crossing with its bound and figure.

On run G the largest figures against their bounds are the crossing resets from core_clk to
link_clk L (6.80 ns on seed 1 and 7.85 ns on seed 3 against 8.13 ns), the register request from
eth_clk to core_clk (13.04 ns on seed 1 against 21.70 ns) and the stop count from core_clk to
sdram_clk (6.97 ns against 15.00 ns). Every Gray pointer reaches its synchronizer within 2.72 ns.
The reset crossing into link_clk L keeps only 0.28 ns on seed 3. Its routing (5.77 ns on seed 1)
runs from the subsystem to the link region at the die edge.

On run H the per-seed recipe ran the check on seeds 1, 2 and 4, and each passed with the line
above. The largest figures against their bounds are the crossing resets from core_clk to
link_clk L (6.99, 6.51 and 6.43 ns on seeds 1, 2 and 4 against 8.13 ns), the receive reset from
eth_clk to rgmii_rx_clk (5.96 ns on seed 1 against 8.00 ns) and the register request from eth_clk
to core_clk (13.63 ns on seed 2 against 21.70 ns). Every Gray pointer reaches its synchronizer
within 2.56 ns.

## 9. Not run or not checked

- No route meets core_clk. The fix of Section 6 was not made. Seed 1 of run H also misses
  eth_clk and rgmii_rx_clk (Section 5). Seed 3 of run H was stopped before routing finished
  (Section 3), so run H has no seed 3 figures and no crossing check on seed 3.
- router2 and any region for the datapath cluster were not
  run. The congestion map of the earlier routes still places most of the overuse in the FFT, grid,
  estimator and combiner.
- The routed netlists were not simulated, and no bitstream was packed from these runs. The whole
  top-level test set ran on the RTL of run H (54 passed, 1 expected failure), not on a netlist.
- Skew on the primary networks and the asynchronous crossings are outside the hold check (Section
  2).

## 10. Superseded untimed routes

The two routes below ran before the one-run flow. Their routing step timed every clock at the
12 MHz default, so their figures depend on an untimed route. They are kept as history.

The whole design (`pucch_top` with the receiver subsystem, link receive, Ethernet port, trace and
SDRAM controller) was synthesized with `flow/synth.tcl`, placed with the static placer and routed
with router1 (yosys 0.69, nextpnr-ecp5 0.11.1, LFE5U-85F, CABGA554, speed 7, `constraints/pins.lpf`
and `constraints/timing.lpf`, no allow-fail or allow-unconstrained option). Routing completed.
Every clock met its target (then 92.16 MHz for dec_clk) except dec_clk, which the decoder limited to
50.3 MHz. `ecppack`
turned the routed configuration into a bitstream, which is not kept.

### Netlist and commands

The routed netlist is the synthesis of commit 74d91ef. A second synthesis from a clean export of
that commit gave a byte-identical JSON netlist (SHA-256 `d91673e3...2ffeb`). Placement and routing
ran as two steps, as `make top-place` and `make top-pnr` then did:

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

### Utilization

The table lists the packed design against the device and the resource plan.

| Resource     | Used   | Device | Share | Plan   |
|--------------|--------|--------|-------|--------|
| TRELLIS_COMB | 65,356 | 83,640 | 78.1% | 52,400 |
| TRELLIS_FF   | 41,171 | 83,640 | 49.2% |        |
| DP16KD       | 112    | 208    | 53.8% | 146    |
| MULT18X18D   | 100    | 156    | 64.1% | 100    |
| TRELLIS_IO   | 91     | 365    | 24.9% |        |
| DCCA         | 10     | 56     | 17.9% |        |

### Clocks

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
does not check. The timing run printed no hold violation (Section 2 shows what that check covers).

### Why the earlier run did not route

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

### ABC9

A synthesis with the default abc9 LUT mapping (`synth_ecp5 -nowidelut` without the classic ABC
step) was still in its ABC9 step after 100 minutes and was stopped. A synthesis with wide LUTs
(`abc -lut 4:7`, PFU multiplexers allowed) gave 44,876 LUT4 and 6,918 PFUMX against 43,791 LUT4
for the committed flow, so it was not used.

### Not checked

Only seed 1 was routed, and both routing runs ran without timing constraints, so they say nothing
of what a timing-driven route reaches or whether it converges. The two routes differ by up to 25
MHz on the small clocks, which shows how much a route without timing pressure leaves to chance. Neither log printed a hold violation, and nextpnr
ignores `set_false_path`. The crossing delays above are the worst path per pair of domains, not a
check of each crossing. The routed netlist was not simulated, the bitstream was not loaded on a
board, and I/O timing of the link, RGMII and SDRAM pins is unchecked.
