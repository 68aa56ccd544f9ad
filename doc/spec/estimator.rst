Joint DMRS Estimation and Estimate Store
========================================

The estimator takes one work item at a time, reads the user's DMRS resource
elements from the grid, and updates the user's channel estimate for the hop
group of the item. It hands the item to the combiner with two phase terms,
``theta0`` and ``dtheta``, so that the channel at slot symbol l is
store x exp(j 2 pi (theta0 + dtheta x l) / 65,536). The RTL is
``pucch_estimator`` in ``rtl/subsystem/estimator/``, and the bit-exact model is
``model/estimator.py``.

Two algorithms are defined. The first, from Estimation passes to Format 4
cyclic-shift separation, is the one that the subsystem's RTL implements, and the
testbench checks the RTL against the model's ``Estimator`` on every estimate and
store word. The second, under Second algorithm, is the model's ``EstimatorV2``.
The error-rate runs use it, and ``Receiver(tables, algorithm="v2")`` selects it
for a whole model run. Its RTL is ``pucch_estimator_smooth`` (RTL of the second
algorithm), which the subsystem does not instantiate yet. The combiner RTL takes
the scale of both algorithms, but with this estimator the 16-PRB hopping cases
at the top level miss the latency bound (run record "Second algorithm at the top
level"). ``DEFAULT_ALGORITHM`` in ``model/receiver.py`` stays "v1" until the
subsystem uses it, so the vector writer and the top-level comparisons still use
the first algorithm.
Reset, the DMRS reference and the estimate store are the same for both, and
link loss differs only in the state rows that a lost first repetition clears. Ports,
throughput and resources up to Resources and timing are those of the first
algorithm.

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

While ``rst_n`` is low, and in the first clock after it rises, table writes are
ignored. A reset drops the item in setup and the item in the passes without an
estimate. The tables keep their contents, and the store and the phase state of
every entry are cleared. After ``rst_n`` rises the estimator writes zero to one
store word a clock, 1,152 clocks in all, and to the phase state of entry e in
the clock of store word e. ``item_ready`` and ``store_gnt`` are low from the
assertion of ``rst_n`` until the clear ends, so an item or a store read that is
offered in the first clock after the reset is taken 1,152 clocks later. A store
read then returns zero for every word that no item has written since the reset.

Link loss
---------

An item with ``link_ok`` at 0 comes from a slot whose samples were not all
received. The estimator hands it to the combiner with ``theta0`` and ``dtheta``
at zero. It reads no grid word and writes no store word, so the lost slot never
enters the user's estimate. A lost item of repetition 2 or later leaves the
state of its entry unchanged. A lost repetition 0 writes a zero state instead,
so the user's next item never goes on from an earlier user of the entry. The
first algorithm writes a zero slope and a zero centroid phase, slot count and
last group slot for hop group A, and a lost repetition 1 writes the same zeros
for hop group B and keeps the slope. The second algorithm writes zero to
all seven state rows (Work memory), which takes seven clocks.

Both algorithms count the slots of each hop group that the user has received
(group slot n). The first slot of a hop group that the user receives is
therefore its first group slot, whatever its repetition, and it overwrites the
user's store units of that group as the first slot of a hop group does. A user
whose repetition 0 is lost starts hop group A afresh at repetition 2, and one
whose repetition 1 is lost starts hop group B afresh at repetition 3.

Both algorithms also keep, for each hop group, floor(r' / 2) of the group's last
received slot r'. A later slot r of the group is k = floor(r / 2) - floor(r' / 2)
group slots, or 28 k symbols, after that slot. k is 1 when every slot is
received and at most 3 with eight repetitions. The phase step from the group's
last received slot is taken over these 28 k symbols (Estimation passes, step 10
of the second algorithm).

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

In the first slot of a hop group (group slot 0, Link loss) nothing is stored
yet, so only the slope within the slot is measured. The rotated values are summed
over blocks of N_SF subcarriers for format 4 (one subcarrier for format 3), and
the sum Z over blocks and antennas of B_(d+1) x conj(B_d) is formed for the DMRS
pairs (0, 1) and, with four DMRS symbols, (2, 3). The slope is then
slope = previous + round_shift(angle(Z) x R, s), where R = round(32,768 x pairs / P)
and P is the sum of the pair spacings in symbols. The shift s is 16 when the
previous slope is not zero, which can happen from repetition 1 on, and 15
otherwise. The phase
reference of the hop group is symbol 0 of this slot, so ``theta0`` = 0, and the
centroid phase round_shift(slope x L, log2 D) is kept for the next slot of the
group.

In a later slot of the hop group the rotated values are summed over the DMRS
symbols, and the sum Y over subcarriers and antennas of U x conj(S) with the
stored estimate S gives the measured centroid phase a = angle(Y). The phase of
this slot is predicted from the group's last received slot, k group slots or
28 k symbols earlier (Link loss), as c + 28 k x previous, where c is the stored
centroid phase. The residual e = a - prediction corrects the slope as
slope = previous + round_shift(e x G_k, 16) with G_k = round(65,536 / (28 k)),
that is 2,341, 1,170 and 780 for k = 1, 2 and 3, so ``dtheta`` = slope and
``theta0`` = a - round_shift(slope x L, log2 D). The centroid phase c becomes a.

The update pass rotates the DMRS by the reference and by theta0 + slope x l_d,
sums over DMRS symbols and over each block of N_SF subcarriers, and for format 4
puts back the window advance on each subcarrier of the block. The result R is
blended into the store as S = sat(S + round_shift(sat(R - S) x w, 15)), where
w = 32,768, 16,384, 10,923 and 8,192 in group slots 0 to 3. The first group
slot overwrites whatever the unit held, which clears the units of a new user in
hop group A at repetition 0 and in hop group B at repetition 1 when every slot
is received.

The state kept per entry is the slope, and the centroid phase, the count of
received slots (2 bits, at most 3) and floor(r' / 2) of the last received slot
(2 bits) of each hop group, 56 bits for each of 32 entries. An item with repetition 0 starts from a slope of zero and takes group
slot 0, and so does an item with repetition 1, so that neither reads the count
of an earlier user of the entry.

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
                                     round_shift(angle x R, 16) when previous is
                                     not zero
Slope, later slot                    previous + round_shift(e x G_k, 16)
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

A slot k group slots after its group's last received slot (Link loss) takes
its residual over 28 k symbols, so it corrects a slope error below 500 / k Hz
only. With one DMRS symbol, a user whose first linked slot is such a slot is
limited to 500 / k Hz.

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

Second algorithm
----------------

The second algorithm is defined by the model's ``EstimatorV2`` and the combiner
rules under Soft-bit scale of the second algorithm. The subsystem does not use
its RTL yet, and until it does the subsystem and the vector writer follow the
sections above. It keeps the ports, the estimate store and its arbitration, the
work-item order and the ``theta0`` and ``dtheta`` convention. It changes four
things. The estimate is smoothed across subcarriers before it is stored, format
4 cyclic shifts are separated by a 12-point transform, the frequency offset
comes from a coarse and a fine measurement that are both summed over the user's
slots, and the estimator sets the soft-bit scale of the user from its own noise
and channel measurements, so ``llr_shift`` is not used.

The sums of one item are formed in the order of the steps below. Each item is
one slot r of a user, counted from the user's first slot, with hop group
h = r mod 2 and group slot n, the count of earlier slots of hop group h that
the user has received (Link loss). n is 0 to 3, and floor(r / 2) when every
slot is received. A slot with n > 0 is k group slots after the last received
slot of its group (Link loss), and k is 1 when every slot is received. Steps 1 to 5 need each DMRS resource element once, so one
grid pass is enough. Steps 6 to 10 work on the D x M x w x 4 scaled bins and
one read of the user's store words, and step 11 writes the store words back.

Notation
~~~~~~~~

The symbols of the steps are listed below. Phases are in 1/65,536 turn and wrap
modulo 65,536, and wrap() returns the signed value in -32,768 .. 32,767.

=============== ==================================================================
Symbol          Meaning
=============== ==================================================================
D, l_d, L       number of DMRS symbols, slot symbol of DMRS symbol d, sum of l_d
pairs, P, R     coarse pairs (0, 1) with two DMRS symbols and (0, 2) and (1, 3)
                with four, P the sum of their spacings in symbols and
                R = round(32,768 x pairs / P)
M, W, w         PRBs of the user, kept bins (W = {0} for format 3, {0, 1, -1}
                for format 4) and w = \|W\|
y_d(k, a)       grid word of DMRS symbol d, allocation subcarrier k, antenna a
A(k)            window advance 2,304 k mod 65,536
ref_d(k)        DMRS phase of DMRS reference
T[m]            round(65,536 m / 12), the cyclic-shift step table
rot(x, p)       x times (cos p + j sin p) from the octant table, each part
                round_shift by 15, not saturated
rotsat(x, p)    rot(x, p) with both parts saturated to 18 bits
sat             limit to -131,072 .. 131,071
=============== ==================================================================

Steps
~~~~~

The steps of one item are given below. Every sum is exact unless a rounding is
stated, and the widths are the largest that the step can reach.

==== ======================== =====================================================================
Step Quantity                 Definition
==== ======================== =====================================================================
1    LS term                  t_d(k, a) = rot(y_d(k, a), A(k) - ref_d(k)), 19 bits
2    bins                     G_d(p, 0, a) = sum over k = 0 .. 11 of t_d(12 p + k, a), and for
                              format 4 G_d(p, n, a) = sum over k of rot(t_d(12 p + k, a),
                              T[(-n k) mod 12]) for n = 1 and -1, 23 bits
3    scaled bins              H_d = sat(round_shift(G_d x 2,731, 15)), the mean over the PRB
4    residual and power       E = 12 x sum of \|t_d\|^2 - sum of \|G_d\|^2 and B = sum of
                              \|G_d\|^2, over d, k or (p, n), and a, 54 bits; E below 1 is taken
                              as 1
5    coarse correlation       Z = sum over pairs (i, j), p, n and a of H_j x conj(H_i), 46 bits.
                              C = C + Z, kept per user from repetition 0, 49 bits
6    coarse slope             c = wrap(round_shift(angle(C) x R, 15)), or 0 with one DMRS symbol
7    slope                    s = c while F = 0. Otherwise f = angle(F), alias
                              x = floor((28 c - f + 32,768) / 65,536) and
                              s = wrap(round_shift((f + 65,536 x) x 2,341, 16))
8    centroid offsets         o_d = round_shift(s x (D l_d - L), log2 D)
9    slot phase, n = 0        theta0 = 0 and centroid phase c_h = round_shift(s x L, log2 D)
10   slot phase, n > 0        U = sat(round_shift(sum over d of rotsat(H_d, -o_d), log2 D)),
                              V = spread(U), Y = sum over k and a of V x conj(S_h), 46 bits,
                              m = angle(Y). The step is e = m - c_h for k = 1, and for k > 1
                              e = 28 s + round_shift(wrap(m - c_h - 28 k s) x J_k, 16) with
                              J_2 = 32,768 and J_3 = 21,845, the step over 28 k symbols taken
                              back to 28 symbols about the slope s of step 7. e adds cos e and
                              sin e of the octant table to F (19 bits each), step 7 is repeated
                              with the new F, and then c_h = m and
                              theta0 = m - round_shift(s x L, log2 D)
11   update                   X = sat(round_shift(sum over d of rotsat(H_d, -(theta0 + s l_d)),
                              log2 D)), then S_h = sat(S_h + round_shift(sat(spread(X) - S_h) x
                              w_n, 15)) with w_n = 32,768, 16,384, 10,923 and 8,192 for n = 0 to 3
12   user scale               at repetition 0 only, from E and B of that item (Noise and soft-bit
                              scale)
13   estimate weight          f(N) = floor((2 x 65,536 rho N + q) / (2 q)) with
                              q = rho (N + 1) + 256, for N = (n + 1) x D x 12 / w, and
                              v = min(65,536, floor(f(N) x 65,536 / f_L))
14   soft-bit gain            g = round_shift(K x v, 16), 16 bits
==== ======================== =====================================================================

spread() turns the bins of each PRB into the store words of its 12 subcarriers
and puts the window advance back. Word k = 12 p + j of antenna a is
sat(sum over n in W of rot(B(p, n, a), T[(n j) mod 12] - A(k))). For format 3 it
is the PRB mean rotated by -A(k), and for format 4 the user's own tap window.

The item hands the combiner ``theta0``, ``dtheta`` = s, the shift t and gain
shift q of the user scale, and the gain g of step 14. A user's state is C, F,
c_A, c_B and the user scale, all cleared at repetition 0 and by a release.

Offset estimation
~~~~~~~~~~~~~~~~~

The coarse measurement is the in-slot correlation of the DMRS pairs. It is
taken on the PRB means, because a product of two means has a much smaller
noise-times-noise term than a sum of products of single subcarriers. With four
DMRS symbols each pair spans two DMRS spacings, so the coarse noise is about half
that of adjacent pairs. The range is smaller, but the coarse slope only has to
pick the right 1,000 Hz alias of the fine one, and with adjacent pairs 10-symbol
users with additional DMRS picked the wrong alias in a third of the codewords at
-12 dB (run record "Second estimator at the edges of the offset range"). C is
summed over every slot of both hop groups, so the coarse slope improves with
every slot, and it is unambiguous over the range of Frequency offset range of
the second algorithm.

The fine measurement is the phase step e between consecutive received slots of
one hop group, 28 symbols apart, or 28 k symbols after a lost slot, in which
case the step is reduced to 28 symbols by step 10. Each slot's centroid phase m is measured against the
store, which holds the group's earlier slots turned onto the phase of its first
slot, so e is the true step plus noise whatever slope was used earlier. F holds
the sum of the unit phasors of every step of both groups. Its angle is the mean
step, known only modulo one turn (1,000 Hz), and step 7 picks the alias nearest
to 28 times the current coarse slope. Because F and C are kept as sums and the
choice is made again in every slot, a wrong alias in an early slot is dropped as
soon as the coarse slope is good enough, and a start error never locks.

The data of a slot are equalized with theta0 from the slot's own measured phase,
so the phase noise of one slot's DMRS stays in its data, and with the slope s of
that slot. A slot whose slope takes the wrong alias has its outer data symbols
turned by up to 0.23 turn, and its soft bits are mostly lost. These two are the
main losses against a receiver that is given the channel and the offset.

Smoothing and cyclic-shift separation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the reference and the window advance are removed, a user's DMRS on one
PRB is its channel, and the other users of a shared format 4 PRB sit 12 / N_SF
bins away in the 12-point transform. Format 3 keeps bin 0, which is the plain
mean over the 12 subcarriers. A delay ramp measured on one PRB at the operating
SNR is noisier than the ramp itself, so no ramp is removed for 1-PRB users.
Format 4 keeps bins -1, 0 and 1 of its own shift, which holds a channel with a
mean delay of up to about one bin (2.8 us) and leaves out the other users'
windows, since the nearest one starts at bin 2 with N_SF = 4.

Wider format 3 users keep the PRB mean as well. The model's ``ramp`` option
removes a delay ramp taken from the adjacent-subcarrier correlation summed over
every DMRS of the user so far before the mean is formed, and puts it back in
spread(). It is off and not part of this definition, because a ramp may only be
removed where the model shows a gain, and with 16 PRBs it lost about 0.7 dB
(run record "Block error rate of format 3 on 16 PRBs with 2 repetitions").

Noise and soft-bit scale
~~~~~~~~~~~~~~~~~~~~~~~~

The residual of step 4 is 12 times the energy of the DMRS terms outside the kept
bins, with 4 D M (12 - w) degrees of freedom, so the noise power per resource
element and antenna is sigma^2 = E / (48 D M (12 - w)). The mean power of the
kept bins per subcarrier and antenna is B / (576 D M), of which w sigma^2 / 12 is
noise. The user scale is computed once, at repetition 0, with the steps below.

==== ======================== =====================================================================
Step Quantity                 Definition
==== ======================== =====================================================================
12a  pre-transform shift      G = floor(B / (144 D M)), Q = floor(E / (48 D M (12 - w))),
                              t = max(0, floor((bitlength(G (G + Q)) + 1) / 2) - 14)
12b  normalized residual      b = bitlength(E), e = E >> (b - 16), or E << (16 - b) when b < 16
12c  gain mantissa            u = floor(48 D M (12 - w) x V_M x 65,536 / e), bu = bitlength(u),
                              K = u >> (bu - 16), or u << (16 - bu) when bu < 16
12d  gain shift               q = b + 28 - bu - ``reps_log2`` - S - t, with S the transform shift
                              of the user's PRB count; q may be zero or negative
12e  SNR per antenna          rho = min(65,535, max(1, floor(256 u_s / (12 E)))) with
                              u_s = (12 - w) B - w E, or 1 when u_s is not positive (Q8.8)
12f  last-slot weight         f_L = f(N_L) of step 13 for the user's last group slot,
                              N_L = (floor((2^``reps_log2`` - 1) / 2) + 1) x D x 12 / w
==== ======================== =====================================================================

V_M is round(65,536 / sqrt(6 M)). Its values are given below.

====== ======== ====== ======== ====== ========
M      V_M      M      V_M      M      V_M
====== ======== ====== ======== ====== ========
1      26,755   5      11,965   10     8,461
2      18,919   6      10,923   12     7,723
3      15,447   8      9,459    15     6,908
4      13,377   9      8,918    16     6,689
====== ======== ====== ======== ====== ========

For MRC with an estimate of error variance sigma_e^2 = sigma^2 / N, the
despread value y of the unitary transform gives the log-likelihood ratio
2 sqrt 2 Re(y) beta / (sigma^2 + beta sigma_e^2), with
beta = P / (P + sigma_e^2) for channel power P per antenna. This is
2 sqrt 2 Re(y) f / sigma^2 with f = rho N / (rho (N + 1) + 1), the weight of
step 13. The combiner's value is y x sqrt(12 M) / 2^(S + t + 2), so
K x 2^-q = 2^(``reps_log2`` + S + t + 4.5) / (sqrt(12 M) sigma^2). The gain
therefore makes the soft bit of each slot 2^(``reps_log2`` + 2) / f_L times its
ratio, and the decoder input, the sum shifted by ``reps_log2``, 4 / f_L times
the ratio of the whole codeword, whatever the received level and the
repetition count. f_L is at most 1. It falls to 0.085 for a one-slot estimate
(N_L = 24) with rho at its floor, which raises that user's soft bits about 12
times, and they saturate at step 11 of the combiner sooner.

The scale of a user is fixed in its first slot, so all its slots are summed on
one scale. Only the weight v changes, and it grows as the store averages more
DMRS, so an early slot with a poor estimate counts less. The weights are taken
relative to the user's last slot, because rho from one slot is noisy at the
lowest SNR and reaches its floor of 1/256 in a deeply faded first slot. With
absolute weights every soft bit of such a user was rounded to zero, and the
polar decoder returns a zero payload for that, which passes its CRC.

The shift t keeps the combined value near 2^12 before the inverse DFT, which
holds from -60 dBFS to -10 dBFS of received level (run record "Second estimator
over the received level"). A format 4 user on a shared PRB counts the other
users' DMRS outside its window as noise, so its scale is lower than that of a
user alone. This scales all its slots alike and does not change the decoder's
decisions, apart from rounding.

Fixed-point rules of the second algorithm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

round_shift, the angle and the octant table are those of Fixed-point rules.
Products of the steps are exact before their rounding, and no sum wraps at the
widths given. The integer divisions of steps 12a, 12c, 12e, 12f and 13 are floor
divisions of non-negative values and may take many clocks, because each runs
once an item at most.

Frequency offset range of the second algorithm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coarse slope is unambiguous while the offset is below
F_max = 14,000 x pairs / P Hz. With one DMRS symbol there is no coarse slope, and
the fine step alone limits the offset to F_max = 500 Hz, or to 500 / k Hz for
a user whose first fine step spans k group slots (step 10). The stated range keeps
half of F_max as noise margin with two or four DMRS symbols and a quarter with
one. At -12 dB and 8 repetitions, three quarters of F_max let noise carry the
coarse sum of the first slots over the edge often enough to double the error
rate of some configurations, while at the stated range no configuration lost
more than the sampling error (run record "Second estimator at the edges of the
offset range"). The ranges are given below.

=========== ============= ================= =========== ============ ============
``n_symb``  Add. DMRS     DMRS symbols      P / pairs   F_max        Stated range
=========== ============= ================= =========== ============ ============
4           either        1                 none        500 Hz       375 Hz
5           either        0, 3              3           4,667 Hz     2,333 Hz
6, 7        either        1, 4              3           4,667 Hz     2,333 Hz
8           either        1, 5              4           3,500 Hz     1,750 Hz
9           either        1, 6              5           2,800 Hz     1,400 Hz
10, 11      off           2, 7              5           2,800 Hz     1,400 Hz
12          off           2, 8              6           2,333 Hz     1,167 Hz
13          off           2, 9              7           2,000 Hz     1,000 Hz
14          off           3, 10             7           2,000 Hz     1,000 Hz
10          on            1, 3, 6, 8        10 / 2      2,800 Hz     1,400 Hz
11          on            1, 3, 6, 9        11 / 2      2,545 Hz     1,273 Hz
12          on            1, 4, 7, 10       12 / 2      2,333 Hz     1,167 Hz
13          on            1, 4, 7, 11       13 / 2      2,154 Hz     1,077 Hz
14          on            1, 5, 8, 12       14 / 2      2,000 Hz     1,000 Hz
=========== ============= ================= =========== ============ ============

The range bounds the estimate only. The inter-carrier interference of a large
offset is a separate loss.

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

The out-of-context figures of ``make estimator-ooc`` at 61 MHz (run 18 of the
run record "Out-of-context runs of the estimator", seed 1) are given below,
against the unit's line.

============ ============ ========
Resource     Used         Line
============ ============ ========
LUT4         5,907        6,000
EBR          11           12
MULT18       17           16
Fmax         77.2 MHz     61 MHz
============ ============ ========

The multiplier line is exceeded by one. The multipliers are the 16 of the
engine and one for the slope and phase products between the passes. The EBRs
are the 9 store banks, the base sequence RAM and the octant table.

RTL of the second algorithm
---------------------------

``pucch_estimator_smooth`` implements the second algorithm. It keeps the setup
stage, the estimate store with its arbitration and the reset rules of the
first, and replaces the passes by ``est_smooth_core``. The core
issues at most one operation a clock into a single complex multiplier of four 24
x 18 bit products. Every step of an item goes through it in turn, one antenna
after the other: the LS terms, the format 4 transform, the bin powers of step 4,
the scaling of the bins, the coarse correlation, the alignment, spread(), the
correlation with the store, the blend and the scalar products of steps 6 to 11.
A rounding stage and a result stage follow the products, so a result is written
seven clocks after its operation is issued. The powers of the LS terms are
squared on two multipliers of their own as the terms come out. The angles come
from the CORDIC of the first algorithm, widened to 50-bit sums, and the user
scale and the per-slot gain come from ``est_scale``, a serial unit of
shift-and-add products and restoring divisions.

``pucch_estimator_smooth`` has one more output than ``pucch_estimator``, listed
below.

================ ===== ===== ==========================================================
Port             Width Dir   Meaning
================ ===== ===== ==========================================================
``est_scale``    28    out   ``estimate_scale_t`` of the item, valid with ``est_valid``
================ ===== ===== ==========================================================

The fields of ``estimate_scale_t`` are given below. They are the values t, g
and q that the combiner specification defines under Soft-bit scale of the
second algorithm.

=============== ======= ============================================
Field           Bits    Value
=============== ======= ============================================
``shift``       27:23   t, unsigned
``gain``        22:7    g, unsigned
``gain_shift``  6:0     q, two's complement
=============== ======= ============================================

An item with ``link_ok`` at 0 gives all three fields at zero, besides
``theta0`` and ``dtheta``.

Work memory
~~~~~~~~~~~

One 512 x 36 ``sram_sdp`` holds the scaled bins of the item and the state of
every entry. Bin H_d(p, n, a) is at row 4 ((D x M + p) x w + n) + a, with the
bins of d written before d + 1, and the state of entry e is at rows
256 + 8 e + r for the rows r given below.

===== ========================================================================
Row   Content
===== ========================================================================
0     C, real part, bits 35 to 0
1     C, imaginary part, bits 35 to 0
2     [35:22] real and [21:8] imaginary part of C, bits 49 to 36
3     [34:16] F, real part, [15:0] c_A
4     [34:16] F, imaginary part, [15:0] c_B
5     [35:34] floor(r' / 2) of hop group B, [33:32] that of hop group A
      (Link loss), [31:30] n of hop group B, [29:28] n of hop group A,
      [27:23] t, [22:7] K, [6:0] q
6     [32:16] f_L, [15:0] rho
===== ========================================================================

An item with repetition 0 starts from a zero state, and any other item reads
its seven rows first. The user scale is found from the item's own sums when
the item is repetition 0 or its kept rho is zero, which happens after a reset
and when the user's first repetition came with ``link_ok`` at 0. This is the
model's new user state for an entry that it has released. A kept rho is never
zero. The reset sweep writes zero to the 256 state rows in its first 256
clocks.

Operation order
~~~~~~~~~~~~~~~

Grid words are fetched up to two words ahead of the operations, and store words
one subcarrier ahead. Each grid word takes 4 operation clocks, or 9 in format 4.
Each subcarrier of spread() takes 9 clocks in format 3 and 17 in format 4. An
operation that reads the result of an earlier one is issued at least five clocks
after it, which the empty clock after the LS operations and after the spread
operations gives. The simulation model of the core stops on any pair of
operations that comes closer.

Throughput of the second algorithm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full slot of 16 users of 1 PRB with four DMRS symbols, as under
Throughput, gives the figures below. They come from the case of
``test_smooth_full_slot_clocks`` in ``tests/estimator`` with ``GRID_LATENCY``
at 2 and the grid grant always given. Withholding the grant on 20 % of clocks,
as the test does, adds less than 2 %.

The figures depend on the hop ids, the group hopping, the slot numbers and the
received level, and they are not a bound for other users of this size. In that
case every user is format 3 with 14 symbols from symbol 0, additional DMRS,
QPSK, eight repetitions and a 20-bit payload. User n (0 to 15) takes map column
n and store unit n, and has hop_id 40 + n, group_hopping 1 and a frequency
offset of 50n - 400 Hz. Repetitions 0 to 3 fall in slots 300 to 303.

The channel of each user is flat on each hop group and antenna, with a phase of
its own drawn at random and the amplitude in grid units given below for hop
group A (repetitions 0 and 2) and hop group B (repetitions 1 and 3) on antennas
0 to 3. Noise of sigma 67.08 on each of I and Q is added to every grid word.

==== ===== ===== ===== ===== ===== ===== ===== =====
User A 0   A 1   A 2   A 3   B 0   B 1   B 2   B 3
==== ===== ===== ===== ===== ===== ===== ===== =====
0    2,327 4,463 783   2,764 3,153 3,402 1,249 4,034
1    887   3,031 3,732 1,170 2,573 1,230 2,739 1,251
2    2,484 1,652 4,786 1,020 3,290 2,876 486   4,830
3    3,113 1,322 5,547 2,852 2,380 2,935 1,466 1,789
4    2,873 2,019 1,942 2,755 2,857 2,829 2,077 922
5    2,060 2,588 901   3,616 2,913 2,972 4,650 810
6    777   4,072 1,415 3,494 3,983 1,327 2,026 2,086
7    3,979 2,888 1,451 2,205 2,249 3,143 690   1,282
8    1,738 298   2,148 2,049 1,977 1,947 1,692 5,080
9    892   3,285 5,334 2,863 2,309 2,977 807   4,309
10   3,593 4,726 2,352 2,853 3,108 2,859 5,286 1,773
11   2,130 5,875 2,094 1,311 146   4,063 5,075 1,388
12   2,177 4,592 1,341 3,982 2,522 3,560 2,630 3,508
13   1,497 1,868 3,754 3,654 6,157 814   3,619 2,817
14   674   3,403 4,685 1,168 2,381 5,177 2,530 2,648
15   247   3,403 3,511 1,376 788   2,839 1,662 1,507
==== ===== ===== ===== ===== ===== ===== ===== =====

The case takes the clocks listed below. Other draws of the phases and the noise
move the full slot of repetition 0 by at most 10 clocks and every other full
slot by at most 2 (32 draws of ``smooth_throughput_draws.py`` in
``tests/estimator``).

========================================= ================ ==================
Case                                      Clocks an item   Full slot
========================================= ================ ==================
Repetition 0, scale found                 614 (mean)       9,824
Repetition 1, first slot of hop group B   479 (mean)       7,664
Repetition 2, later slot of hop group A   694 (mean)       11,098
Repetition 3, later slot of hop group B   724 (mean)       11,584
========================================= ================ ==================

A later slot that follows a lost slot of its hop group (k of 2 or 3, Link loss)
takes 21 clocks more than the same slot with k = 1.

The full slot is three times that of the first algorithm and does not fit the
4,608 clocks of the back end. It stays inside the 23,040 clocks of one slot. An
item of a 16-PRB user with four DMRS symbols takes 6,795 clocks in repetition 0,
6,288 in repetition 1 and 8,483 to 8,515 in a later slot with ``GRID_LATENCY``
at 4, as in the subsystem (the wide case of ``tests/estimator``).

Resources and timing of the second algorithm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The out-of-context figures of ``make estimator-smooth-ooc`` at 61 MHz (run S12
of the run record "Out-of-context runs of the estimator", seed 1) are given
below, against the unit's line.

============ ============ ========
Resource     Used         Line
============ ============ ========
LUT4         12,686       6,000
EBR          12           12
MULT18       10           16
Fmax         66.5 MHz     61 MHz
============ ============ ========

The LUT line is exceeded about twice, by about 2,800 LUTs in ``est_scale`` and
most of the rest in the core's per-antenna sums and operand selection. The EBRs
are the 9 store banks, the base sequence RAM, the octant table and the work
memory. Eight MULT18 are two for each of the four products, because their
24-bit operand is split at 18 bits, and two square the LS terms.
