Joint DMRS Estimation and Estimate Store
========================================

The estimator takes one work item at a time, reads the user's DMRS resource
elements from the grid, and updates the user's channel estimate for the hop
group of the item. It hands the item to the combiner with two phase terms,
``theta0`` and ``dtheta``, so that the channel at slot symbol l is
store x exp(j 2 pi (theta0 + dtheta x l) / 65,536). The RTL is
``pucch_estimator`` in ``rtl/subsystem/estimator/``, and the bit-exact model is
``model/estimator.py``. Both follow every rule below, and the testbench checks
them against each other on every estimate and store word.

Each item runs through three stages. A setup stage works out the DMRS layout,
the hopping and the base sequence of the item while the previous item is still
in the passes. A measurement pass then reads the DMRS and measures the phase,
and an update pass reads the DMRS again and writes the de-rotated estimate into
the store. Both passes run on one engine of four complex multipliers, one per
antenna. A further multiplier forms the slope update and the phase terms
between the passes.

Ports
-----

The ports of ``pucch_estimator`` are listed below. All are on ``core_clk``.

==================== =========== ===== ================================================
Port                 Width       Dir   Meaning
==================== =========== ===== ================================================
``clk``              1           in    ``core_clk``
``rst_n``            1           in    reset, active low
``tbl_we``           1           in    table write; ids 2, 3, 4, 5 and 7 are kept
``tbl_id``           4           in    table id
``tbl_addr``         11          in    table entry
``tbl_data``         32          in    table value
``item_valid``       1           in    work item offered
``item_ready``       1           out   work item taken when both are high
``item``             231         in    ``work_item_t``
``grid_req``         1           out   grid read request
``grid_gnt``         1           in    grid read grant
``grid_buffer``      1           out   grid buffer of the request
``grid_symbol``      4           out   slot symbol of the request
``grid_column``      4           out   map column of the request
``grid_subcarrier``  4           out   subcarrier of the request within the column
``grid_rdata``       4 x 36      in    four antenna words, ``GRID_LATENCY`` clocks
                                       after the granted request
``est_valid``        1           out   estimate offered to the combiner
``est_ready``        1           in    estimate taken when both are high
``est_item``         231         out   the work item, unchanged
``est_out``          37          out   ``estimate_out_t``: entry, ``theta0``, ``dtheta``
``store_req``        1           in    combiner store read request
``store_gnt``        1           out   combiner store read grant
``store_unit``       6           in    store unit of the request
``store_hop``        1           in    hop group of the request
``store_subcarrier`` 4           in    subcarrier of the request
``store_rvalid``     1           out   read data valid, 2 clocks after the grant
``store_rdata``      4 x 36      out   antennas 0 to 3, [17:0] I, [35:18] Q
==================== =========== ===== ================================================

``GRID_LATENCY`` is a parameter from 1 to 4 and must equal the fixed latency of
the grid read port. A refused grid request is held, with the same address, until
it is granted. Setup holds one item and the passes another, so ``item_ready`` is
low while setup is busy. It also stays low while the offered item belongs to the
entry that is in the passes, because that item would read its phase state before
the running item writes it.

``est_valid`` rises one clock after the item's last store write, so a combiner
read of the item's units after the handshake always returns the new words. The
next item may start its passes in the meantime.

Reset
-----

While ``rst_n`` is low, and in the first clock after it rises, ``item_ready``
and ``store_gnt`` are low and table writes are ignored. A reset drops the item
in setup and the item in the passes without an estimate. The tables, the store
and the phase state keep their contents. A user's first repetition overwrites
its store units and phase state, so work that starts after the reset is not
affected, while a user whose repetitions span the reset must be flushed by the
scheduler.

DMRS reference
--------------

The reference follows TS 38.211, 6.4.1.3.3 with the sequence group and number
of TS 38.211, 6.3.2.2, for the slot n_s = slot number mod 20 and no intra-slot
hopping. The cyclic shift of each DMRS symbol is (m_0 + n_cs) mod 12, with n_cs
taken from the Gold sequence of c_init = ``hop_id`` at the slot symbol index.
The sequence number v is used only when the allocation has 6 PRBs or more.

All phases are kept in units of 1/65,536 turn. The phase of the base sequence
on subcarrier n of the allocation is built as follows:

* M = 1 or 2: 8,192 x phi(n) from the low-PAPR table of the allocation length.
* M >= 3: q and N_ZC as in TS 38.211, 5.2.2.1, then a second-order recursion in
  units of 2^-32 turn with g = floor(q x 2^32 / N_ZC) mod 2^32, rho_0 = 0,
  delta_0 = g, rho_(n+1) = rho_n - delta_n and delta_(n+1) = delta_n + g. The
  base phase is (rho_n + 2^15) >> 16.

The cyclic shift adds T[(cs x (n mod 12)) mod 12] with T[m] = round(65,536 m / 12).
For format 4 the FFT window advance of 36 samples is removed before the cyclic
shifts are separated, by adding 2,304 x n to the phase of subcarrier n.

Cos and sin of a phase p come from a table of round(32,767 sin(2 pi i / 1,024))
at index ((p + 32) >> 6) mod 1,024. The RTL holds one octant of the table, so
that one read returns both values.

Estimation passes
-----------------

The measurement pass rotates every DMRS resource element y by the conjugate of
the reference and by an alignment phase. It aligns the DMRS symbols about their
centroid with the slope of the user's previous slot, so that the alignment
phase of DMRS symbol d at slot symbol l_d is
round_shift(slope x (D x l_d - L), log2 D), where D is the number of DMRS
symbols and L the sum of their slot symbol indices. What it then measures
depends on the slot.

In the first slot of a hop group (repetitions 0 and 1) nothing is stored yet,
so only the slope within the slot is measured. The rotated values are summed
over blocks of N_SF subcarriers for format 4 (one subcarrier for format 3), and
the sum Z over blocks and antennas of B_(d+1) x conj(B_d) is formed for the DMRS
pairs (0, 1) and, with four DMRS symbols, (2, 3). The slope is then
slope = previous + round_shift(angle(Z) x R, s), where R = round(32,768 x pairs / P)
and P is the sum of the pair spacings in symbols. The shift s is 16 in
repetition 1 when the previous slope is not zero, and 15 otherwise. The phase
reference of the hop group is symbol 0 of this slot, so ``theta0`` = 0, and the
centroid phase round_shift(slope x L, log2 D) is kept for the next slot of the
group.

In a later slot of the hop group the rotated values are summed over the DMRS
symbols, and the sum Y over subcarriers and antennas of U x conj(S) with the
stored estimate S gives the measured centroid phase a = angle(Y). The phase of
this slot is predicted from the group's previous slot, two slots or 28 symbols
earlier, as c + 28 x previous, where c is the stored centroid phase. The
residual e = a - prediction corrects the slope as
slope = previous + round_shift(e x 2,341, 16), so ``dtheta`` = slope and
``theta0`` = a - round_shift(slope x L, log2 D). The centroid phase c becomes a.

The update pass rotates the DMRS by the reference and by theta0 + slope x l_d,
sums over DMRS symbols and over each block of N_SF subcarriers, and for format 4
puts back the window advance on each subcarrier of the block. The result R is
blended into the store as S = sat(S + round_shift(sat(R - S) x w, 15)), where
w = 32,768, 16,384, 10,923 and 8,192 in the first to fourth slot of the hop
group. The first slot overwrites whatever the unit held, which clears the units
of a new user in hop group A at repetition 0 and in hop group B at
repetition 1.

The state kept per entry is the slope and the centroid phase of each hop group
(48 bits, 32 entries). An item with repetition 0 starts from a slope of zero.

Fixed-point rules
-----------------

The rounding and saturation steps are listed below. round_shift(x, s) is
(x + 2^(s-1)) >> s on two's complement, sat limits to 18 bits
(-131,072 to 131,071), and phase sums wrap modulo 65,536.

==================================== =====================================================
Step                                 Rule
==================================== =====================================================
Rotated DMRS term                    round_shift(y x (cos >> s, sin >> s), 15), not
                                     saturated; s = log2 N_SF in the first slot of a hop
                                     group, log2 D in a later slot, log2 (D x N_SF) in
                                     the update
Block and symbol sums                sat(sum + term) in issue order, DMRS symbol outer,
                                     subcarrier inner, starting from zero
Format 4 advance put back            sat(round_shift(U x (cos, sin), 15))
Correlations Z and Y                 exact, 48-bit signed
Angle                                zero for a zero sum; both parts shifted right by 4
                                     until they fit 20 bits; half-plane fold; 16 CORDIC
                                     steps with round(atan(2^-i) x 65,536 / 2 pi)
Slope, first slot of a hop group     previous + round_shift(angle x R, 15), or
                                     round_shift(angle x R, 16) in repetition 1
                                     when previous is not zero
Slope, later slot                    previous + round_shift(e x 2,341, 16)
Centroid and theta0 offsets          round_shift(slope x L, log2 D)
Store blend                          sat(S + round_shift(sat(R - S) x w, 15))
==================================== =====================================================

Frequency offset range
----------------------

The slope measured within one slot is an angle over P / pairs symbols, and the
angle is taken in [-1/2, 1/2) turn. With a symbol period of 1 / 28,000 s, the
offset read in the first slot of a hop group is therefore unambiguous while its
magnitude is below 14,000 x pairs / P Hz. With one DMRS symbol (4-symbol PUCCH)
the slope is zero in the first slot of each hop group and is then found from
the residual over the hop group's spacing of 28 symbols, which limits the
magnitude to 500 Hz. The ranges per configuration are given in the table below,
with the DMRS positions counted from the first PUCCH symbol.

=========== ============= ================= =========== ============
``n_symb``  Add. DMRS     DMRS symbols      P / pairs   Range
=========== ============= ================= =========== ============
4           either        1                 none        500 Hz
5           either        0, 3              3           4,667 Hz
6, 7        either        1, 4              3           4,667 Hz
8           either        1, 5              4           3,500 Hz
9           either        1, 6              5           2,800 Hz
10, 11      off           2, 7              5           2,800 Hz
12          off           2, 8              6           2,333 Hz
13          off           2, 9              7           2,000 Hz
14          off           3, 10             7           2,000 Hz
10          on            1, 3, 6, 8        4 / 2       7,000 Hz
11          on            1, 3, 6, 9        5 / 2       5,600 Hz
12          on            1, 4, 7, 10       6 / 2       4,667 Hz
13          on            1, 4, 7, 11       7 / 2       4,000 Hz
14          on            1, 5, 8, 12       8 / 2       3,500 Hz
=========== ============= ================= =========== ============

At and beyond the edge of its range, an offset f is read as its alias
f - 2 F_max, in [-F_max, F_max), by the slot that sets the slope: the first slot
of the user, or with one DMRS symbol the first slot that is linked to an earlier
one. An offset of exactly F_max reads as -F_max to within one phase step. The
later slots then follow the residual over 28 symbols, which is itself taken in
[-1/2, 1/2) turn and so corrects a slope error of less than 500 Hz only. With
two or four DMRS symbols an aliased slope also leaves the symbols of a slot
misaligned, and the later slots can settle on another alias. Such an estimate
is not usable, and the range table is the supported range.

Slope start
-----------

A later slot corrects the slope by its residual over 28 symbols, taken in
[-1/2, 1/2) turn. A slope error of one alias (1,000 Hz, one turn over 28
symbols) therefore leaves no residual, and a start more than 500 Hz off
converges to that alias and is kept for the rest of the user. The data
symbols of a 14-symbol PUCCH then turn by up to 0.23 turn in every later slot.

The start is set by the in-slot measurements of repetitions 0 and 1, which are
independent. Repetition 1 applies half of its measured step, so the slope it
hands to the linking loop is the mean of the two measurements. A previous slope
of exactly zero is taken as not measured, which is the case with one DMRS
symbol and after a release, and repetition 1 then applies its full step. The
mean lowers the chance of a start error beyond 500 Hz, but a start that is
still more than 500 Hz off locks to the alias as described above.

Format 4 cyclic-shift separation
--------------------------------

Format 4 users on one PRB share the base sequence and differ in the cyclic shift
m_0, which moves their DMRS by 12 / N_SF subcarrier periods against each other.
The estimator removes the window advance, then sums each block of N_SF
consecutive subcarriers. Over such a block the other users' cyclic shifts sum
to zero, so a flat channel is separated exactly. The slope measurement and the
update both use the block sums. The same block value, with the advance put back
on each subcarrier, is stored for the N_SF subcarriers of the block.

A channel that varies within a block leaks between the users of the PRB and
leaves an error on the block's outer subcarriers. With N_SF = 4 and a path
36 samples late, for example, the phase error at the block edge is about 0.05
turn.

Estimate store
--------------

The store holds 48 units of 96 words in nine 1,024 x 18 banks (``sram_sdp``).
Word w = unit x 24 + hop x 12 + subcarrier is split into its I and Q halves,
and the half c of antenna a (c = 0 for I, 1 for Q) sits at halfword
1,152 (4c + a) + w of the nine banks laid end to end. That is bank a + 4c at
row w + 128 a + 512 c, or the next bank at 1,024 rows less where the row
reaches 1,024. The eight halves of one word are therefore always in eight
different banks and are read and written together. Banks 1 to 7 are each
shared by two halves.

The one read port serves the estimator and the combiner. On a conflict the
requester that lost the previous conflict wins, so neither waits more than one
clock for the other. Data appear 2 clocks after the grant, on the same bus for
both. Store writes come only from the estimator's update pass. A unit is never
read by the combiner while the estimator writes it, because the combiner reads a
user's units only after the user's estimate is out, and the next item of that
user comes from a later slot.

Throughput
----------

The engine issues one operation a clock. A grid read is one LS operation, and
each block of subcarriers also needs one correlation or one store update. In the
measurement pass of a later slot and in the update pass of format 3 that op is
slipped into the next block's reads, so a subcarrier costs max(D + 1, 5)
clocks. In the measurement pass of a first slot a block costs
D x N_SF + 3 + D / 2 clocks, and in the update pass of format 4
D x N_SF + 3 + 5 N_SF clocks. About 50 clocks an item are spent between the
passes on the angle and the phase terms. Setup takes 44 to 179 clocks an item
and overlaps the passes of the item before.

The measured figures for a user of 1 PRB with four DMRS symbols are given below.
The full slot is 16 such users, counted from the first item taken to the last
estimate.

=================================== ================ ===============
Case                                Clocks an item   Full slot
=================================== ================ ===============
First slot of a hop group           215 to 219       3,549
Later slot of a hop group           175 to 179       2,909
First slot, grant withheld on 20 %  237 to 252       3,950
of clocks
Later slot, grant withheld on 20 %  190 to 216       3,303
of clocks
=================================== ================ ===============

The estimator issues 1,536 grid reads in a full slot (both passes), against the
combiner's 1,920. To keep a full slot of finishing users within 4,608 clocks
the grid read arbiter must grant the estimator first, and the combiner must
finish its last item within 1,700 clocks of the last estimate.

Resources and timing
--------------------

The out-of-context figures of ``make estimator-ooc`` at 61 MHz are given below,
against the unit's line.

============ ============ ========
Resource     Used         Line
============ ============ ========
LUT4         5,774        6,000
EBR          11           12
MULT18       17           16
Fmax         76.8 MHz     61 MHz
============ ============ ========

The multiplier line is exceeded by one. The multipliers are the 16 of the
engine and one for the slope and phase products between the passes. The EBRs
are the 9 store banks, the base sequence RAM and the octant table.
