UCI Decoder
===========

The decoder takes one handoff record per user on dec_clk, recovers the rate-matched soft bits into
mother-code LLRs, decodes them with a CRC-aided successive-cancellation list decoder of four paths
or with the (32, A) Reed-Muller maximum-likelihood decoder, and returns one result record. Records
are taken and results given in the same order.

It is built as three stages that overlap on consecutive code blocks. The loader reads a record,
derives the code, builds the information set and writes the channel LLRs of one code block into
one of two channel slots. The list core decodes a filled slot and writes its path decisions into
one of two decision banks. The output stage traces the chosen path back through a bank, packs the
payload and sends the result record. A two-block UCI passes through the stages as two jobs, and
the output stage joins them into one result. The bit-exact model is ``model/decoder``, and its
cycle model is ``model/decoder/cycles.py``.

Ports
-----

The ports are listed below. All are on dec_clk except the table port, which is on core_clk.

=============  =====  =========  ============================================================
Signal         Width  Direction  Meaning
=============  =====  =========  ============================================================
dec_clk        1      in         decoder clock, 92.16 MHz
dec_rst_n      1      in         asynchronous active-low reset, released synchronously
rec_valid      1      in         handoff record word valid
rec_data       36     in         handoff record word (formats section)
rec_last       1      in         last word of the record
rec_ready      1      out        word taken when rec_valid and rec_ready are both high
rec_flush      1      in         handoff crossing in reset, the record being taken is void (0 if
                                 unconnected)
res_valid      1      out        result record word valid
res_data       32     out        result record word (formats section)
res_last       1      out        last word of the result
res_ready      1      in         word taken when res_valid and res_ready are both high
core_clk       1      in         table port clock
tbl_we         1      in         table write
tbl_id         4      in         table 0 (polar reliability) or 1 (Reed-Muller basis) is kept
tbl_addr       11     in         entry
tbl_data       32     in         value, bits 9:0 for table 0 and bits 10:0 for table 1
=============  =====  =========  ============================================================

The tables must be written while the decoder holds no record.

Code selection
--------------

A record with A <= 11 is decoded with the Reed-Muller code. Every other record is decoded as a
polar UCI. The code parameters follow TS 38.212 clauses 5.3.1, 5.4.1 and 6.3.1 and are computed
from A and E in the order below.

1. Two blocks (C = 2) are used when A >= 1013, or when A >= 360 and E >= 1088.
2. E_r = floor(E / C). With two blocks and an odd A, a filler bit is placed in front of block 0.
   Each block carries A_r = (A + filler) / C bits. A soft bit beyond C x E_r is ignored. E_r must
   not exceed 8,128, which keeps the interleaver side T below 128 and covers the 4,608 coded bits
   of the largest PUCCH.
3. The CRC is CRC6 for A <= 19 and CRC11 otherwise, and K = A_r + L_CRC.
4. For A <= 19, n_PC = 3, and n_PC^wm = 1 when E_r - K + 3 > 192.
5. N follows clause 5.3.1 with n_max = 10 and n_min = 5.
6. The rate-matching mode is repetition when E_r >= N, puncturing when 16 K <= 7 E_r, and
   shortening otherwise.

The information set is built by walking table 0 from entry 1023 down. An entry is taken when its
position is below N and not excluded by rate matching, until K + n_PC positions are taken. The last
n_PC - n_PC^wm positions taken are parity-check bits. With n_PC^wm = 1, the remaining parity-check
bit is the position of least row weight among the first K taken, the first one found on a tie.
If the table ends first, the record is answered with CRC_FAIL and an all-zero payload.

Rate recovery
-------------

The soft bits of a block are read in record order, one a cycle. A byte of -128 is read as -127.
The coded-bit interleaver (I_BIL = 1) is undone by walking its triangle column by column, which
gives the rate-matched index k of every soft bit. The channel LLR written is d[J(m)], where J is the
sub-block interleaver and m is shown below.

============  ======================  =====================================================
Mode          m                       Channel LLR
============  ======================  =====================================================
Repetition    k mod N                 sum of all copies in arrival order, saturated to
                                      -127 .. 127 after every addition, from 0
Puncturing    k + N - E_r             the soft bit, and 0 on punctured positions
Shortening    k                       the soft bit, and +127 on shortened positions
============  ======================  =====================================================

For the Reed-Muller code the soft bits are added onto y[k mod 32] in arrival order, saturating to
-2047 .. 2047 after every addition.

List decoder
------------

The list decoder keeps L = 4 paths and decodes u_0 to u_(N-1) of the block in order. Each
f and g step is computed as shown below, on LLRs that are integers in -255 .. 255. The channel
LLRs enter unchanged.

==========  ==============================================================================
Step        Result
==========  ==============================================================================
f(a, b)     sign(a) sign(b) min(abs(a), abs(b)), where the sign of 0 is +
g(a, b, u)  b + a when u = 0 and b - a when u = 1, saturated to -255 .. 255
==========  ==============================================================================

The stage-2 node is computed by the processing elements, its f pair in one cycle before the first
leaf and its g pair, for both values of u_0 and of u_1, during the first leaf. A leaf LLR is
therefore one f or g step away from a register. The hard decision of a leaf LLR x is 1 when x < 0.
The path metric is 16 bits, starts at 0 and saturates at 65,535. A decision u on a leaf adds
abs(x) when u differs from the hard decision, and nothing otherwise.

A frozen bit is 0 on every path. A parity-check bit takes the value y_0 of the path's own
five-bit register, which is rotated (y_0 takes y_1 and y_4 takes y_0) at every leaf and has the
decided bit added into y_0 at every information bit, as in clause 5.3.1.2. Neither branches the
list.

At an information bit each path l gives two candidates, 2l (u = 0) and 2l + 1 (u = 1). The
candidates are ordered by three keys: a candidate from an active path comes first, then the lower
metric, then the lower candidate index. This order is total, so the four first candidates are
unique. The candidate of rank r becomes path r, and records its parent path and bit in the
decision bank. Only path 0 is active at the start, so the first two information bits fill the
list. Every path keeps its CRC register (zero start, the bits fed in order, CRC6 polynomial
D^6 + D^5 + 1, CRC11 polynomial D^11 + D^10 + D^9 + D^5 + 1), which reads 0 after the last
information bit when the CRC holds.

At the end the path with the lowest metric among the active paths whose CRC holds is chosen,
the lower index winning a tie. If no path passes, the path with the lowest metric is reported with
CRC_FAIL. Its information bits are traced back from the decision bank, and the first A_r of them
are payload, of which the filler bit is dropped.

Reed-Muller decoder
-------------------

Every message m = 0 .. 2^A - 1 is scored, where a_n is bit n of m. The code bit i is the parity of
m AND row i of table 1. The score is the sum of y[i] over the code bits that are 0, which orders the
messages as the correlation does. The message with the highest score is decoded, the smallest m
winning a tie. The result is always OK.

Result
------

The result record follows the formats section. The status is OK when every block passes its CRC,
and CRC_FAIL otherwise. The decode cycle field counts dec_clk cycles from the cycle in which word 0
of the record is taken to the cycle in which word 0 of the result is first valid. It matches the
cycle model only when the decoder is idle at the first word and words arrive and leave without
stall. Under load the field also holds the time the record waited behind earlier ones.

Cycle count
-----------

The list core has four processing elements a path, for 16 f or g steps a cycle. The outputs of
stages 3, 4 and 5 are held in registers and those of stages 6 and up in the LLR banks. A step
that reads the channel buffer or an LLR bank costs three more cycles, one for the read, one to
register the block RAM output and one to register the operands. The cycle count of one block in
the core is shown below, where n = log2 N and K counts the information bits without the
parity-check bits.

=====================================  ==========================================================
Part                                   Cycles
=====================================  ==========================================================
Node steps, stage s = 3 .. n           (2 N / 2^s) x (2^(s-3) + 3 when s >= 5)
Stage-2 f pair                         N / 4
Leaves                                 N + K (two cycles for an information bit)
Final choice                           1
=====================================  ==========================================================

The loader needs 9 cycles for the header and parameters, T + 1 for the interleaver side (the
least T with T (T + 1) / 2 >= E_r), one to claim a slot and N / 8 to clear it. The walk takes one
cycle a table entry read plus 4, and the soft bits one cycle each plus 4, and one more when no
soft bit is left over from the block before. The core starts 3 cycles after the loader finishes a
block. A last block that is ready before the last word of its record is taken waits for that
word, one cycle plus one a remaining word. This happens only to a code that does not fit and to
a two-block record with E mod 4 = 1. The output stage starts its traceback 3 cycles after the
core ends, reads one decision a cycle over K decisions and gives word 0 three cycles later. A
Reed-Muller record takes 10 + max(E + 1 + ((-E) mod 32), 33) + 13 + 2^A cycles. The loader of a
second block waits one cycle for every cycle in which the core reads the channel buffer, which the
cycle model counts.

The two full-load cases of the latency budget are given below. Back to back, results follow at
intervals of the core count plus one cycle, because the loader and output stage of neighbouring
blocks run at the same time as the core.

=====================  =====  =====  ===========  =============  ============  =============
Case                   N      K      Core cycles  Alone cycles   Back to back  Budget
=====================  =====  =====  ===========  =============  ============  =============
16 x (A 219, E 288)    512    230    1,953        3,549          32,874        36,000
8 x (A 449, E 576)     1,024  460    4,167        6,301          35,508        36,000
=====================  =====  =====  ===========  =============  ============  =============

The back-to-back figures were measured in Verilator from the first record word taken to the last
result word sent. They equal alone + (count - 1) x (core + 1) + 2 W + 1, where W is the number of
payload words of the last result, because the output stage sends a payload word every second
cycle. The second case keeps 492 cycles (1.4 percent) of its budget.

Memories
--------

The memories are listed below. The decoder uses 14 blocks of 18 kbit when the payload, the
Reed-Muller basis and the partial sums are placed in distributed RAM.

=====================  =====================  ==============  =============================================
Memory                 Wrapper                Size            Content
=====================  =====================  ==============  =============================================
LLR banks              sram_sdp, 8 off        128 x 36        stage outputs of 6 and up, four LLRs a word
Channel buffer         sram_sdp, 2 off        256 x 36        two slots, four channel LLRs and four
                                                              information flags a word
Decision banks         sram_sdp, 2 off        1,024 x 12      parent path and bit of four paths per
                                                              information bit
Partial sums           sram_sdp, 5 off        2^(t-3) x 16    S_t for t = 5 .. 9, one 4-bit word of each
                                                              path at a group address
Payload                sram_sdp               64 x 32         result payload words
Reliability table      sram_sdp_2c            1,024 x 10      table 0
Reed-Muller basis      sram_sdp_2c            32 x 11         table 1
=====================  =====================  ==============  =============================================

A partial sum S_t holds the encoded left child of the current stage-t node in words of 4 bits.
S_3 and S_4 are registers. Word w of S_t for t >= 5 is written by group w of the g step at stage t
and read by group w + j 2^(t-3) of later steps, so the group number is its address. An LLR bank
write lands one cycle after the element result, and every bank word is still read at least one
cycle after it is written, so no bypass is needed. A decision write also lands one cycle late,
before bank_set hands the bank to the output stage.

List size
---------

The list holds four paths rather than eight. Eight paths need twice the path logic and a sort of
16 candidates, which does not fit the unit's LUT line at the throughput needed here. The cost was
measured with the model on BPSK with white noise of variance 1 / SNR and soft bits of 4 x LLR,
600 blocks a point, as shown below (``make decoder-bler``). Judged by the slope between the two points of each code, eight
paths would gain about 0.2 dB on the two long codes and 0.5 dB on the CRC6 code at a BLER of a few
percent.

=========  ======  ============  ==========  ==========
A          E       SNR (dB)      BLER L = 4  BLER L = 8
=========  ======  ============  ==========  ==========
219        288     4.0           0.555       0.467
219        288     5.0           0.057       0.037
449        576     4.0           0.845       0.770
449        576     5.0           0.090       0.045
100        576     -3.0          0.022       0.013
19         96      -3.0          0.202       0.120
19         96      -2.0          0.052       0.025
=========  ======  ============  ==========  ==========

Record framing and flush
------------------------

Outside a record the loader drops words one at a time until a word carries the record mark in
bits 35:31. Word 1 and the soft-bit words have bits 35:32 at zero, so a stray word is never taken
for a header. A word that carries the mark together with rec_last is dropped as well.

rec_flush is raised by the handoff buffer while either end of the crossing is in reset. It is
synchronized into dec_clk by two registers, and while the synchronized flush is high rec_ready
is low. The effect on records is given below.

=================================================  ==============================================
Record when the flush is seen                      Outcome
=================================================  ==============================================
Last word taken                                    Decoded, and its result is sent
Last word not taken                                Dropped without a result
First block of a two-block record already passed   Decoded by the core and then dropped, and no
to the core                                        result is sent
=================================================  ==============================================

The last block of a record is passed to the core only after the record's last word is taken, so
a record gives a result exactly when its last word was taken before the flush. The next record
may be offered in the first cycle after rec_flush falls. It waits two cycles for rec_ready and
is then decoded normally. Its decode cycle field also holds the time in which the core finished
the first block of a cut two-block record.

Reset
-----

dec_rst_n clears every stage. A record that is partly taken, and every block in the stages, is
lost without a result. rec_ready is low during the reset and in the first cycle after it ends. The
tables are kept, because they are written on core_clk. The unit that feeds the handoff records
must report the users whose records were lost, because the decoder keeps no list of them.
