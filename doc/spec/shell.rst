Shell, Link Receive and Wrappers
================================

The shell places the receiver on the LFE5U-85F. It makes the clocks, receives the two LVDS link
groups, realigns them to one sample and bridges them into core_clk, and carries the pins of the
Ethernet PHY and the SDRAM. The wrappers give the subsystem its SRAMs, clock gates and the
decoder clock divider in an ASIC version and an FPGA version. Every FPGA primitive sits in
``rtl/wrappers/fpga/`` or in the shell's I/O cell layer ``rtl/shell/io/``.

Clocks
------

Two PLLs make every internal clock. PLL_CORE runs from the 30.72 MHz reference and PLL_SYS from
the 25 MHz board clock. The link clocks are forwarded by the front-end board.

============  ===========  =================================================  ================================
Clock         Frequency    Source                                             Used by
============  ===========  =================================================  ================================
core_clk      46.08 MHz    PLL_CORE CLKOP                                     bridge read side, subsystem
dec_root_clk  122.88 MHz   PLL_CORE CLKOS                                     decoder clock divider only
dec_clk       61.44 MHz    dec_root_clk / 2 in ``clk_div2_wrap``              decoder
link_eclk     245.76 MHz   forwarded clock pair through ECLKSYNCB             IDDRX2F only
link_clk      122.88 MHz   link_eclk / 2 in CLKDIVF, one per group            link receive, bridge write side
eth_clk       125 MHz      PLL_SYS CLKOP                                      Ethernet transmit
eth_clk_90    125 MHz      PLL_SYS CLKOS, 90 degrees after eth_clk            RGMII TXC
sdram_clk     100 MHz      PLL_SYS CLKOS2                                     SDRAM controller
sdram pin     100 MHz      PLL_SYS CLKOS3, 180 degrees after sdram_clk        SDRAM CLK pin through ODDRX1F
============  ===========  =================================================  ================================

The PLL settings are listed below. Both PLLs take feedback from CLKOP. The output phase is
CPHASE - (DIV - 1) VCO cycles plus FPHASE eighths of a VCO cycle.

==========  ========  =========  ==========  ======  ===  ======  ======  ===========
PLL         CLKI_DIV  CLKFB_DIV  VCO (MHz)   Output  DIV  CPHASE  FPHASE  Freq. (MHz)
==========  ========  =========  ==========  ======  ===  ======  ======  ===========
PLL_CORE    2         3          737.28      CLKOP   16   15      0       46.08
PLL_CORE                                     CLKOS   6    5       0       122.88
PLL_SYS     1         5          500.00      CLKOP   4    3       0       125
PLL_SYS                                      CLKOS   4    4       0       125
PLL_SYS                                      CLKOS2  5    4       0       100
PLL_SYS                                      CLKOS3  5    6       4       100
==========  ========  =========  ==========  ======  ===  ======  ======  ===========

The values are checked against the sysCLOCK PLL limits of the ECP5 and ECP5-5G Family Data
Sheet (input 8 to 400 MHz, PFD 3.125 to 400 MHz, VCO 400 to 800 MHz, outputs 3.125 to 400 MHz). PLL_CORE has a 15.36 MHz PFD and PLL_SYS a 25 MHz PFD, and
every output lies inside the output range.

The decoder divider uses ECLKSYNCB and CLKDIVF fed from CLKOS of PLL_CORE. Its two cells are
placed on the second left edge clock and divider (``X0/Y46/ECLKSYNC1_BK7``, ``X0/Y46/CLKDIV1``),
because the placer otherwise takes the divider that link group L needs. With that placement
nextpnr routes the ECLKSYNCB and CLKDIVF divider, so the PLL output fallback at 61.44 MHz is not
used. Every crossing between dec_clk and core_clk is asynchronous.

Every clock leaves its source through a primary clock buffer (``clk_glb_wrap``, a DCCA in the FPGA
version and a plain connection in the ASIC version), and so does the core reset (``rst_glb_wrap``),
which reaches about 24,000 flip-flops. The device has 16 primary networks, of which only networks
0 to 7 reach block RAM clocks and flip-flop reset and enable inputs. nextpnr gives each buffer the
lowest free network it may use, taking the buffers in the reverse of the netlist's name order, and
leaves a buffer that needs networks 0 to 7 to general routing once they are taken. The table below
lists the resulting assignment. The two clocks that reach only I/O registers have instance names
that sort first, so they are taken last. Without explicit buffers the tool promoted both of them
ahead of core_clk, and core_clk, with 31,000 loads, went to general routing.

=======  ===========================  =========================================
Network  Net                          Buffer instance
=======  ===========================  =========================================
0        dec_clk                      ``u_subsystem.u_dec_divider.u_dcca``
1        core reset (active high)     ``u_rst_glb_core``
2, 3     link_clk of groups R and L   ``u_link.g_group[1:0].u_io.u_clk_glb``
4        sdram_clk                    ``u_clk_glb_sdram``
5        RGMII receive clock          ``u_clk_glb_rxc``
6        eth_clk                      ``u_clk_glb_eth``
7        core_clk                     ``u_clk_glb_core``
8        SDRAM pin clock              ``u_aux_clk_glb_sdram_pin``
9        eth_clk_90                   ``u_aux_clk_glb_eth90``
=======  ===========================  =========================================

``scripts/plan_globals.py`` repeats the assignment on the synthesized netlist in ``make top-pack``
and fails if a buffer would be left without a network. ``scripts/check_globals.py`` reads the
assignment back from the place-and-route log in ``make top-pnr``. The dec_clk reset (about 6,400
flip-flops, all in the decoder) stays on general routing, because no network that reaches reset
inputs is left.

Link Receive
------------

Each group has a forwarded clock pair, four data pairs and one frame pair, all LVDS inputs with
100 ohm on-die termination. Group L carries antennas 0 and 1 and group R antennas 2 and 3. The
pair and frame word formats are those of the formats section.

The clock pair enters ECLKSYNCB on a PCLK pin, and CLKDIVF divides it by two into link_clk. Each
data and frame pair passes a DELAYF and an IDDRX2F, which gives four bits per link_clk cycle.
Q0 is taken as the earliest bit. The link_rx block then trains the delay, aligns the words and
writes the FIFO.

Delay training
~~~~~~~~~~~~~~

Training runs after every release of the group's reset. All five delay lines are loaded to tap 0
(LOADN low) and stepped together through 128 taps, one tap for each rising edge of MOVE with
DIRECTION low. Each tap is held for 128 link_clk cycles. A tap passes when
the last 16 frame words of its dwell were valid. The first run of passing taps is the window, and
its centre is floor((first + last) / 2). Each pair is then loaded to tap 0 again and moved to the
centre plus its own trim, clamped to 0 .. 127. A sweep without a passing tap starts again.
Training takes 128 x 128 + 4 x 128 + 2 = 16,898 link_clk cycles (137.5 us).

The per-pair trim is a 7-bit two's complement value. It is read only while the pairs are placed,
so a new trim takes effect at the next training, which the group's link reset starts.

Word alignment
~~~~~~~~~~~~~~

One 16-bit word per pair is taken every 16 bits at a common bit offset. When the frame word is
not valid the offset of every pair slips by one bit, so the next word is taken 17 bits later. A
run of eight ones exists only in the sync field, so alignment is found within 16 words. The
receiver is locked after a valid frame word and unlocked after an invalid one.

FIFO writes
~~~~~~~~~~~

The write rules for each word are listed below in order of priority.

===================================  =============================================================
Condition                            Action
===================================  =============================================================
marker pending, FIFO not full        write the pending marker and drop the word
marker pending, FIFO full            drop the word
valid frame word, FIFO not full      write a data entry
valid frame word, FIFO full          drop the word and make an overflow marker pending
invalid word while locked            write a sync marker, or make it pending if the FIFO is full
invalid word while unlocked          nothing
===================================  =============================================================

Each FIFO holds 512 entries of 72 bits in two 512 x 36 block RAMs. An entry has the layout below.

=======  ====================================================================================
Bits     Field
=======  ====================================================================================
15:0     pair 0, I of the first antenna of the group
31:16    pair 1, Q of the first antenna
47:32    pair 2, I of the second antenna
63:48    pair 3, Q of the second antenna
64       slot_start of the frame word
65       number_mark of the frame word
66       number_bit of the frame word
67       marker, the entry carries no sample
69:68    marker cause: 1 sync error, 2 FIFO overflow
71:70    zero
=======  ====================================================================================

Bridge
------

The bridge reads both FIFOs in core_clk through a two-entry prefetch, so it sees both heads in
every cycle and can take one sample of four antennas per clock. It is either locked to the link or
lost. After a core reset it is lost, at slot 0, sample 0.

Locked operation
~~~~~~~~~~~~~~~~

While locked, each cycle does the first of the following that applies.

=====================================================  ==============================================
Condition                                              Action
=====================================================  ==============================================
FIFO levels differ by 96 entries or more               loss, FIFO underflow
both heads present, one is a marker                    loss with the marker's cause, group L first
both heads present, end of slot, both are slot starts  check passed, output sample 0 of the next slot
both heads present, end of slot, not both starts       check failed, loss, boundary check
both heads present, a slot start before the end        check failed, loss, boundary check
both heads present                                     output the next sample of the slot
a drained group whose clock or crossing is down        loss, clock lost
=====================================================  ==============================================

A group is drained when its FIFO, prefetch and read in flight are all empty. The level includes
the prefetch. The 96-entry limit is the 64-sample skew that the groups may have plus margin for
the pointer synchronizers. The clock-lost rule waits until the group is drained, so every sample
that reached the FIFO is delivered before the loss.

Lost operation and relock
~~~~~~~~~~~~~~~~~~~~~~~~~

While lost, the bridge emits zero samples with smp_link_ok low in two of every three cycles and
advances the sample index and the slot number as if the link were running. In the same cycles it
discards each FIFO head up to the next slot start and holds a slot start at the head. A held slot
start is discarded as well once its FIFO holds 448 entries, which keeps both FIFOs from
overflowing while the other group is missing.

The slot number is read from the frame lane of every group L entry that the bridge takes or
discards. A number_mark starts a new number, and the 15th bit completes it. A slot start, a marker
or a restart of the group's crossing clears a completed number, so a completed number always
belongs to the slot just before the held start. After a boundary check failure the number of the
failed slot is still complete, and the bridge relocks at the next slot start.

The bridge relocks in the first cycle in which both heads are data slot starts and the number is
complete. It outputs that sample as sample 0 of slot number + 1 (modulo 20,480), even in the
middle of a substitute slot. Both heads at a slot start without a complete number are discarded
together, and relock waits for the next slot. The first relock after training is therefore at
the first slot start that follows at least 15 samples of alignment.

Loss and check events
~~~~~~~~~~~~~~~~~~~~~

The loss causes and their loss points are listed below. The loss point is the first sample that
the bridge does not deliver as good.

======  =================  ===============================================================================
Cause   Name               Loss point
======  =================  ===============================================================================
0       clock lost         the next sample after the last one that reached both FIFOs
1       sync error         the sample in place of the first invalid frame word after lock
2       FIFO overflow      the first sample dropped at the write side
3       FIFO underflow     the next sample when the level difference is seen
4       boundary check     sample 0 of the slot that just ended
======  =================  ===============================================================================

A loss point at the end of a slot is given as sample 0 of the next slot. A check event is made
for every slot that ends while locked. It passes only when both groups present their slot starts
in the same read after exactly the slot's samples. The last samples of a group whose clock stops
are still inside the IDDRX2F and link_rx pipeline and are lost with it. In simulation a word is
written once 17 - (p mod 4) more bits have been clocked in, where p is the received-bit index of
its last bit.

Clock monitor
~~~~~~~~~~~~~

Bit 2 of a free-running link_clk counter is a 15.36 MHz square wave. It is synchronized into
core_clk, and the monitor counts the cycles since its last edge. A group is silent after 16 core
cycles without an edge (347 ns, about 11 samples), and its clock is good after 64 cycles in a row
that are not silent. A short drop therefore ends in a sync error or a boundary check failure, and
a drop longer than about 160 bit periods also loses the clock.

Latency
~~~~~~~

A sample leaves the bridge at most 17 bit periods (35 ns) after its last bit reaches the pins,
plus two core clocks of pointer synchronization and two of prefetch and output register, which is
0.2 us in all and inside the 2 us budget of the receiver's latency.

Resets
------

Each group's crossing is reset as a unit. The crossing reset is asserted asynchronously when the
group's link reset, the core reset or the bridge's restart request is asserted, and each side
releases it through its own two-flop synchronizer. The whole of link_rx is behind the crossing
reset, so every release retrains the group. Training is far longer than the release of the core
side, so no entry is written before both sides are out of reset. The bridge requests a restart
while it is lost and the group's clock is not good.

The outcome of each reset alone is listed below.

=======================  ====================================================================================
Reset                    Outcome
=======================  ====================================================================================
core_rst_n               Both crossings are reset and both groups retrain. The bridge restarts lost at slot 0
                         and sends no loss event for the samples cut off. It relocks at the first slot start
                         after training with the frame number.
link_rst_n of one group  The crossing is reset at once and its unread entries are dropped. A locked bridge
                         reports clock lost at the next sample. The group retrains and the bridge relocks at
                         the next slot start with both groups.
sys_rst_n                Every domain is reset, as after configuration.
=======================  ====================================================================================

In simulation a link reset at sample 100 gives a loss at sample 96 to 100, because the samples in
the pointer synchronizers are dropped with the crossing.

Clock Crossings
---------------

Every crossing between two of the device's clocks is listed in ``constraints/crossings.tsv`` and
in the last table of this section, in the same order. A row names the registers that capture the
crossing, or for a held bus the registers that hold it, and covers every routed path between the
two clocks into or out of them, through any logic on the way. The FIFO data of the link, result,
Ethernet and trace FIFOs and the handoff records sit in block RAM and are read only after their
pointer has crossed, so no fabric path joins the two clocks there. The decoder's code tables are
written on core_clk only while no user is armed or active and are read on dec_clk, from a block
RAM and a LUT RAM. They are quasi-static, and nextpnr has no timing arc from the write clock to
the read data of either memory, so they have no row. The trim input of the link receiver is tied
to zero in ``pucch_top``, and the SDRAM and RGMII clock pins come from ODDRX1F cells with constant
inputs, so none of them is a crossing. The device reset comes from the rst_n pin and the PLL lock
outputs and enters each domain through that domain's reset synchronizer. It is an input rather
than a crossing between clocks and has no bound.

The bound of each kind of crossing is given in the next table.

==================  ====================================  =============================================
Kind                Bound                                 Reason
==================  ====================================  =============================================
Gray pointer or     one period of the faster clock        two successive codes are never in flight at
counter                                                   once, so at most one bit can be sampled late
held bus            as the section of its unit states     the bus is still from its toggle until the
                                                          answer returns
toggle, level or    one period of the capturing clock     the unit sections count synchronizer latency
reset                                                     in cycles of that clock
==================  ====================================  =============================================

nextpnr 0.11.1 ignores set_false_path and has no maximum-delay constraint in the LPF, so none of
these bounds reaches the router. ``scripts/check_crossings.py`` measures them instead on the
routed result of every seed in ``make top-pnr-seed-N`` and fails the target when one is exceeded.
It reads the SDF that the same nextpnr run writes, which holds the routed delay of every
connection and the delay of every cell, and finds for each row the worst path from a launching
register to a capturing register. Its figure is the clock-to-output delay plus routing, logic and
the setup time of the capturing pin. The arrival times that it computes at every capturing pin
must equal those of the run's detailed timing report, and every pair of registers on two
different clocks must belong to a row. A row without a path, an unlisted pair and a missing or
unreadable input also fail the check.

The crossings, their bounds and the worst routed figure of each are listed below for seed 1 of
run H of the place-and-route record (netlist of f62ea87), with the larger figure of its seeds 2
and 4. The check passed on all three seeds; seed 3 did not finish routing.

============================================================  =============  ==========  ===========  =============
Crossing                                                      Kind           Bound (ns)  Seed 1 (ns)  Seeds 2, 4
============================================================  =============  ==========  ===========  =============
link_clk L to core_clk, FIFO write pointer                    Gray pointer         8.13         1.53           1.52
core_clk to link_clk L, FIFO read pointer                     Gray pointer         8.13         2.04           2.56
link_clk L to core_clk, clock monitor and link reset          toggle, reset       21.70         2.20           2.25
core_clk to link_clk L, crossing and link resets              reset                8.13         6.99           6.51
link_clk R to core_clk, FIFO write pointer                    Gray pointer         8.13         1.38           1.76
core_clk to link_clk R, FIFO read pointer                     Gray pointer         8.13         1.84           1.85
link_clk R to core_clk, clock monitor and link reset          toggle, reset       21.70         1.97           2.07
core_clk to link_clk R, crossing and link resets              reset                8.13         3.20           4.12
core_clk to dec_clk, handoff commit pointer                   held bus            16.27         1.89           1.36
dec_clk to core_clk, handoff read pointer                     held bus            16.27         1.36           1.83
core_clk to dec_clk, handoff toggles                          toggle              16.27         1.16           1.33
dec_clk to core_clk, handoff toggles                          toggle              21.70         1.17           1.29
dec_clk to core_clk, result FIFO write pointer                Gray pointer        16.27         1.39           1.73
core_clk to dec_clk, result FIFO read pointer                 Gray pointer        16.27         1.55           1.53
core_clk to dec_clk, crossing and decoder resets              reset, level        16.27         3.10           3.21
dec_clk to core_clk, crossing resets and decoder reset level  reset, level        21.70         2.12           2.80
eth_clk to core_clk, register request                         held bus            21.70        13.50          13.63
core_clk to eth_clk, register response                        held bus             8.00         1.60           1.61
eth_clk to core_clk, trace request                            held bus            21.70         7.08           7.79
core_clk to eth_clk, trace answer                             held bus             8.00         1.41           1.50
eth_clk to core_clk, request toggles                          toggle              21.70         1.71           1.52
core_clk to eth_clk, answer toggles                           toggle               8.00         1.14           1.41
rgmii_rx_clk to eth_clk, receive buffer write pointer         Gray pointer         8.00         1.58           1.86
eth_clk to rgmii_rx_clk, receive buffer read pointer          Gray pointer         8.00         2.08           1.61
core_clk to eth_clk, report buffer write pointer              Gray pointer         8.00         1.66           1.54
eth_clk to core_clk, report buffer read pointer               Gray pointer         8.00         1.63           1.58
rgmii_rx_clk to core_clk, receive counters                    Gray counter         8.00         1.28           1.38
eth_clk to core_clk, echo drop counter                        Gray counter         8.00         1.66           1.81
eth_clk to rgmii_rx_clk, receive reset                        reset                8.00         5.96           4.32
rgmii_rx_clk to eth_clk, receive buffer reset                 reset                8.00         2.72           2.24
core_clk to eth_clk, crossing resets                          reset                8.00         2.24           2.25
eth_clk to core_clk, crossing resets                          reset               21.70         3.00           4.71
core_clk to sdram_clk, capture FIFO write pointer             Gray pointer        10.00         2.04           1.85
sdram_clk to core_clk, capture FIFO read pointer              Gray pointer        10.00         1.28           1.31
sdram_clk to core_clk, readout FIFO write pointer             Gray pointer        10.00         1.31           1.30
core_clk to sdram_clk, readout FIFO read pointer              Gray pointer        10.00         1.30           1.44
core_clk to sdram_clk, stop count                             held bus            15.00         6.39           6.98
core_clk to sdram_clk, readout request                        held bus            15.00         2.04           2.08
core_clk to sdram_clk, stop and readout toggles               toggle              10.00         1.36           1.88
sdram_clk to core_clk, done toggles and ready level           toggle, level       21.70         1.13           1.61
core_clk to sdram_clk, crossing and SDRAM resets              reset, level        10.00         2.98           3.09
sdram_clk to core_clk, crossing reset                         reset, level        21.70         1.68           2.09
============================================================  =============  ==========  ===========  =============

Wrappers
--------

The SRAM wrappers have the parameters DEPTH and WIDTH and the ports of the formats section. Read
data appears one clock after a read enable and holds until the next read. With OUTPUT_REG set
(default off) it passes one more register on the read port's clock, so it appears two clocks after
the read enable and follows the unregistered data by exactly one clock. The FPGA set then
instantiates DP16KD with REGMODE OUTREG, tied as yosys ties the inferred block, in 36-bit mode up
to 512 words in a simple dual-port wrapper and in 18-bit or narrower modes otherwise, up to 16,384
words. The read-during-write behaviour is listed below.

==============  =============================================================================
Wrapper         Read during write
==============  =============================================================================
sram_sp         a write cycle leaves rdata unchanged
sram_sdp        a read of the address being written returns X (undefined on the block)
sram_sdp_2c     unordered, the caller must not read an address while it is written
sram_tdp        a port writing leaves its own rdata unchanged, a read of the address that the
                other port writes returns X, and two writes to one address are an error
sram_tdp_2c     as sram_tdp, unordered between the clocks
==============  =============================================================================

The ASIC set is a behavioural array. The FPGA set is inferred by yosys. A 512 x 36 memory, single
or dual port, maps to one block in its PDPW16KD mode (yosys writes it as a DP16KD cell with
36-bit ports). A deeper 36-bit memory takes one such block per 512 words with a read multiplexer.
Memories of 18 bits or less map to DP16KD. The mappings are checked by the test suite on the
shapes below.

==============  ===========  ==================  ======  ==========
Wrapper         Shape        Block mode          Blocks  LUT4 limit
==============  ===========  ==================  ======  ==========
sram_sdp        512 x 36     PDPW16KD            1       0
sram_sdp_2c     512 x 36     PDPW16KD            1       0
sram_sdp        4608 x 36    PDPW16KD            9       400
sram_sdp        1024 x 18    DP16KD              1       0
sram_sdp_2c     2048 x 9     DP16KD              1       0
sram_sp         512 x 36     PDPW16KD            1       4
sram_sp         2048 x 32    DP16KD              4       4
sram_tdp        1024 x 18    DP16KD              1       4
sram_tdp_2c     2048 x 9     DP16KD              1       4
==============  ===========  ==================  ======  ==========

``cg_wrap`` has the ports clk_in, enable, test_enable, clk_out and clk_en. The ASIC version gates
the clock with a latch that is open while clk_in is low and ties clk_en high. The FPGA version
passes the clock and drives clk_en with enable OR test_enable, so a register behind it written
with ``if (clk_en)`` takes the same edges as behind the ASIC gate.

``clk_div2_wrap`` has the ports clk_in, rst_n, test_mode and clk_out. The ASIC version is a
divide-by-two flop, bypassed by test_mode. The FPGA version ignores test_mode.

Pins and Banks
--------------

The pin plan is generated from the Trellis database by ``scripts/pinplan.py`` into
``constraints/pins.lpf``. The bank voltages are listed below.

======  ======  =========================================
Bank    VCCIO   Use
======  ======  =========================================
0       3.3 V   SDRAM, ref_clk on ULC_GPLL1T_IN
1       3.3 V   SDRAM, board_clk on URC_GPLL1T_IN
2       2.5 V   RGMII, MDIO, PHY reset
3       2.5 V   link group R
4       3.3 V   reset and LEDs
6       2.5 V   link group L
======  ======  =========================================

The pins of every port are listed below. A bus lists its pins from bit 0 upwards, and an LVDS port
gives the true pin of its pair.

===============  =====  ====  ========  ==============================================================
Port             Width  Bank  Standard  Pins
===============  =====  ====  ========  ==============================================================
link_l_clk       1      6     LVDS      H3 (PCLKT6_1)
link_l_data      4      6     LVDS      L2 N1 P4 R4
link_l_frame     1      6     LVDS      V4
link_r_clk       1      3     LVDS      H24 (PCLKT3_1)
link_r_data      4      3     LVDS      L25 N26 P23 R23
link_r_frame     1      3     LVDS      V23
ref_clk          1      0     LVCMOS33  A2
board_clk        1      1     LVCMOS33  A24
rgmii_rxc        1      2     LVCMOS25  K23 (PCLKT2_1)
rgmii_txc        1      2     LVCMOS25  L23
rgmii_tx_ctl     1      2     LVCMOS25  N21
rgmii_txd        4      2     LVCMOS25  N22 J23 K22 M21
rgmii_rx_ctl     1      2     LVCMOS25  M23
rgmii_rxd        4      2     LVCMOS25  H23 J21 K21 L22
mdc              1      2     LVCMOS25  F22
mdio             1      2     LVCMOS25  F23
phy_rst_n        1      2     LVCMOS25  H21
sdram_clk        1      0     LVCMOS33  B4
sdram_cke        1      0     LVCMOS33  A4
sdram_cs_n       1      0     LVCMOS33  D5
sdram_ras_n      1      0     LVCMOS33  C5
sdram_cas_n      1      0     LVCMOS33  E6
sdram_we_n       1      0     LVCMOS33  D6
sdram_ba         2      0     LVCMOS33  C6 B6
sdram_a          13     0     LVCMOS33  A5 A6 A8 A9 B8 C8 E8 D8 D9 C9 E10 D10 C10
sdram_dqm        4      0     LVCMOS33  B10 A10 A11 C11
sdram_dq         32     0, 1  LVCMOS33  B11 E11 D11 A12 A13 E13 E14 D13 D14 C13 C14 B13 B14 A14 A15 D16
                                        E16 B16 C16 A16 A17 B17 C17 D17 E17 C18 D18 E19 D19 C19 B19 A18
rst_n            1      4     LVCMOS33  AA22, pull-up
led              4      4     LVCMOS33  AB24 AB25 AE25 AF25
===============  =====  ====  ========  ==============================================================

The SDRAM has 57 signals, because the 8M x 32 part has 13 address lines. rgmii_txc is placed on
L23, the complement pin of rgmii_rxc's clock input K23, which is allowed because the receive clock
is a single-ended input. The complement pins of link data pair 2 in banks 6 and 3 (N2 and N25) are
VREF pins, which is allowed because no bank with a link group uses a reference voltage. The SDRAM outputs use the fast slew rate.

Link Model
----------

``model.link.serialize(samples, first_slot, drops, slips, outages)`` turns antenna samples into
the bit streams of both groups, one entry per bit period with bit p for data pair p and bit 4 for
the frame pair, and a clock-present mask per group. A drop removes the forwarded clock for a whole
number of clock cycles, and a slip removes it for exactly one sample period of one group. An
outage stops clock, frame and data of both groups for a number of sample periods, and the frame's
slot count runs on through it, as at the sending end. The stopped time of an outage is not held in
the streams. It is listed in ``gaps`` as a stream bit index and a number of bit times, which the
bridge model and the testbench's pin driver insert. An outage of one group alone is a drop of
that group's clock, because the other group still needs the samples of that time.

``model.bridge.Bridge(...).run(bits_L, bits_R, masks, gaps, resets)`` returns the slot blocks and
the loss, check and reset events. A domain reset is given by its bit time, domain and length. A
core, link or pin reset holds both crossings for its length (18 core clocks for a soft reset),
drops the words in flight and retrains both groups, and a core or pin reset also restarts the
bridge lost at slot 0. A link reset of a locked bridge gives a clock-lost loss event. Every reset
gives a reset event at the bridge's output position, where the receiver model applies the outcome
that the scheduler section gives for the domain. Besides slot, samples, link_ok and cut_short, a slot block gives the number of
samples that the bridge emitted in it (count), which is below 15,360 only for a cut-short block
and for the last block of a run. It follows the received bits of each group, the word alignment and write rules,
and then the bridge cycle by cycle at the core clock period. It matches the RTL exactly on every
good sample, every loss event and every check event, with these exceptions:

- the length of a substitute slot cut short by a relock, which depends on the clock phases,
- the loss point of an underflow or overflow, which is known to within a few samples,
- a link that comes up within about 16 samples of a slot start, where the first relock may fall
  one slot later in one of the two,
- the loss point of a link reset, which the RTL places up to 4 samples earlier, because the
  samples in the pointer synchronizers are dropped with the crossing.

The time from a clock return to the start of word search is a model parameter (``up_bits``),
made of 64 monitor cycles and the training time.

Flow
----

The FPGA build reads ``flow/fpga_files.f`` through the slang frontend of yosys, with the ECP5 cell
declarations of the installed yosys as a library and the tristate pin buffer through the Verilog
frontend, and runs ``synth_ecp5 -nowidelut``. nextpnr places with the static placer on the
constraints ``constraints/pins.lpf`` and ``constraints/timing.lpf``, and ecppack packs the
bitstream. The make targets are ``shell-synth``, ``shell-pnr``, ``shell-seeds`` and
``shell-pack``. ``shell-lint`` runs the primitive check and Verilator on the shell, and
``shell-lint-all`` runs them on the whole RTL with the waivers of ``flow/lint_waivers.vlt``.

The whole device is packed, placed and routed in one nextpnr run per seed (``top-pnr-seed-N``),
so that the router times every clock at its target. The run checks that each constrained clock
was read before routing and met (``scripts/check_clock_constraints.py``), that every buffered
clock and the core reset are on primary networks, and that no hold violation was printed.

Floorplan
---------

The pre-place script ``flow/floorplan.py`` gives each link group one region beside its pins,
listed below. Only the receiver and the flip-flops clocked by the group's link_clk are placed in
it. The bridge FIFO's read side and its block RAMs stay free, because the FIFO's core_clk pop loop
with the bridge must stay next to the core. Every other cell is placed freely.

========  =================  ==============  ===============================================
Region    Columns (x)        Rows (y)        Cells
========  =================  ==============  ===============================================
link_l    1 to 22            38 to 86        link group L receiver and link_clk flip-flops
link_r    104 to 125         38 to 86        link group R receiver and link_clk flip-flops
========  =================  ==============  ===============================================
