Subsystem and Top Level
=======================

The subsystem ``pucch_subsystem`` joins the receiver units between the bridge output and the
result stream. It is ASIC RTL and holds no FPGA primitive. The FPGA top level ``pucch_top`` places
it between the link receiver, the Ethernet port and the trace block, and keeps the pins and I/O
cell layer of the shell.

Subsystem
---------

The units and their clocks are listed in the following table. Every unit on core_clk except the
register file takes core_rst_n, and the register file takes bus_rst_n.

=====================  ================  =========  ===================================================
Instance               Module            Clock      Connection
=====================  ================  =========  ===================================================
``u_regs``             pucch_regs        core       register bus, user entries, table port, soft resets
``u_fft``              fft_unit          core       bridge samples in, bins to the grid
``u_grid``             grid_unit         core       PRB map from the scheduler, symbol events out
``u_scheduler``        slot_scheduler    core       work items to the estimator, commands to release
``u_estimator``        pucch_estimator   core       grid port (``GRID_LATENCY`` 4), store port arbiter
``u_combiner``         combiner_top      core, dec  items from the estimator, handoff records out
``u_decoder``          pucch_decoder     dec        handoff records in, decoded results out
``u_release``          result_release    core, dec  result records to the Ethernet port
``u_dec_divider``      clk_div2_wrap     dec_root   dec_clk from dec_root_clk
=====================  ================  =========  ===================================================

The table port of the register file is broadcast to the scheduler, estimator, combiner and
decoder. The scheduler's drop command releases the accumulator space of a cut user in the
combiner. The estimator has no per-user state to release, because a first repetition resets it.

The dec_clk reset is synchronized inside the subsystem, because dec_clk is made there. Its request
``dec_rst_req_n`` is asserted asynchronously and released on the second dec_clk edge. The divider
itself is reset only by the loss of PLL_CORE lock, so dec_clk keeps running through a dec_clk
domain reset.

The handoff buffer's ``rec_flush`` goes to the decoder, which drops a record that a reset of
either end has cut short.

Resets
------

The shell's reset generator asserts each domain reset asynchronously and releases it through a
two-flop synchronizer on the domain clock. The sources are listed in the following table, where
``sys_rst_n`` is the reset pin with both PLLs locked.

============  ==============  ================================================
Reset         Clock           Asserted by
============  ==============  ================================================
bus_rst_n     core_clk        sys_rst_n
core_rst_n    core_clk        sys_rst_n, SOFT_RESET[0]
dec_rst_n     dec_clk         sys_rst_n, SOFT_RESET[1]
link reset    link_clk        sys_rst_n, SOFT_RESET[2] (both groups)
eth_rst_n     eth_clk         sys_rst_n
trace resets  core, sdram     sys_rst_n, SOFT_RESET[3]
============  ==============  ================================================

Register bus and trace
-----------------------

The Ethernet port is the only master of the register bus, and the register file is its only
slave. The register file forwards accesses to the trace block (word addresses 0x0060 to 0x007F)
to ``trace_top``. It sees the state of each domain reset on ``domain_in_reset``, where bit 0 is
core_rst_n, bit 1 dec_rst_n synchronized to core_clk, bit 2 the link soft reset and bit 3 the
trace reset, each 1 while the domain is held in reset. Trace readout runs between the Ethernet
port and ``trace_top`` directly.

Probe points
------------

The subsystem drives the 16 probe points of the trace trigger from core_clk registers, one clock
after the signals they show. They are listed in the following table.

=====  ==============================================================================
Point  Content
=====  ==============================================================================
0      [29:15] smp_slot, [13:0] smp_index
1-4    [31:16] I and [15:0] Q of antennas 0 to 3
5      [31:28] bin_link_ok, bin_abort, bin_last, bin_valid, [27:24] bin_symbol,
       [15:8] bin_slot[7:0], [5:0] bin_index[5:0]
6      [31:29] sym_link_ok, sym_buffer, sym_done, [27:24] sym_index, [14:0] sym_slot
7      [31:30] map_load, map_buffer, [27:0] PRBs of map columns 3 to 0
8      [31:24] item, estimate, done and drop handshakes, grid valid of the estimator,
       [20:16] done entry, [12:8] drop entry, [4:0] entry of the offered item
9      [31:16] theta0, [15:0] dtheta of the estimate offered to the combiner
10     [31] soft bit valid, [28:24] entry, [23:11] soft-bit index, [10:0] accumulated value
11     [31] combiner grid read valid, [7:0] per-slot LLR
12     [31:29] res_valid, res_ready, res_last, [28:0] result word
13     decoded results pending, one bit per entry
14     active entries, one bit per entry
15     [31:28] loss_valid, check_valid, check_pass, scheduler busy, [26:24] loss_cause,
       [21:8] loss_index
=====  ==============================================================================

Status LEDs
-----------

The four LEDs are driven as listed in the following table.

===  ==========================================================================
LED  Meaning
===  ==========================================================================
0    bridge locked to both link groups
1    both groups clock present and aligned
2    toggles with every result record sent to the Ethernet port
3    dec_clk heartbeat (bit 25 of a dec_clk counter), held on by any sticky
     fault of the subsystem (scheduler overrun, lost event, accumulator
     allocation error, stale result)
===  ==========================================================================

Top-level testbench
-------------------

The testbench in ``tests/top`` runs ``pucch_top`` in Verilator with the ASIC wrappers, the
behavioural PLL, link, RGMII and SDRAM I/O models and an SDRAM device model. For every case file
of ``tests/cases`` the model writes the link streams of both groups, which are driven onto the link
pins bit by bit at 2.034 ns a bit (2.033 and 2.035 ns in the drift runs). The host library builds
the register batches: the carrier width with reads of ID and of the trace STATUS register, the
whole table file with a count read-back after each table, then every user entry and its
arm bit. They are sent over RGMII 16 us apart, so the 2,048-byte receive buffer never holds more
than two frames. The link clocks start 20 us after the last batch, so the bridge relocks on a
running receiver, as after a cable is plugged in.

A case passes when all of the following hold:

* every batch is answered, every operation has status OK and the table counts equal the file,
* the UCI reports and the release unit's output equal the model's result records, with the decode
  cycle field compared apart (it must be at least the model's count, because a record queued
  behind another one counts its wait as well),
* every reported status and every OK payload equals the case's expectation and the sent payload,
* the handoff records equal the model's, word for word,
* the accumulated soft bits of every work item, taken from the combiner's soft-bit port, equal the
  model's soft-bit trace item by item,
* every OK or CRC_FAIL report has left the RGMII pins within 500 us of the last sample of the
  user's last repetition at the link pins,
* no sticky fault of the subsystem is set at the end of the run.

The first case (format 3, one PRB, two repetitions) runs in CI. The other case files run with
``make top-test-slow``.

Reset and error cases run the same testbench with a pulse on the reset pin or with register
batches sent during traffic (``tests/top/test_top_resets.py`` and ``tests/top/test_top_errors.py``,
case files in ``tests/cases/resets``). The testbench logs every register access and every change of
``domain_in_reset`` and ``soft_reset``. The cases are listed below.

=============================  ===================================================================
Case                           Checked against the specification
=============================  ===================================================================
core, decoder, link and trace  reset event and its domains, users kept, lost or flushed, entry and
soft resets                    table writes refused with BUS_ERROR and ERROR[5] while a domain is
                               held, STATUS[3], decoding of later users against the model
reset pin                      the same, and the relock of both link groups
register errors                every error reply of the host and register interface, replayed
                               batches, report destination and ARP
Ethernet frame errors          bad FCS and frames for another address are dropped and counted
link frame word errors         the loss event and the users the scheduler reports, group L and R
=============================  ===================================================================

The runs show the following behaviour, which the sections named here rely on. After a core or
device reset the first lock of a link is not a relock, so no relock or loss event is written and
RELOCK_COUNT stays unchanged. Entry writes are accepted during decoder, link and trace resets. A
link reset's loss point falls at most 16 samples before the sample at the pins when SOFT_RESET[2]
is written. ETH_RX_DROPPED counts frames refused for RX_ER or length, a frame for another MAC
address is counted nowhere, and a frame that the MAC accepts but the IPv4 or UDP rules drop counts
in ETH_RX_GOOD. A 64-operation batch holds the register port for about 19 us including its reply.
