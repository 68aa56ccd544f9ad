Latency budget
==============

The bound runs from the last sample of a user's last repetition at the link pins to the last byte
of its UCI datagram at the RGMII pins, and it is one slot, 500 us. Decoding of the first finishing
user overlaps the combining of the others, so the decoder is the critical resource.

Full-load cases
---------------

Three cases load the receiver most. Each has a full grid in the slot where the users finish.

======  ===========================================================  ==========================
Case    Users finishing in one slot                                  Decoder work
======  ===========================================================  ==========================
A       16 users of 1 PRB, 14 symbols, QPSK, K = 230                 16 codewords, E = 288, N = 512
B       8 users of 2 PRBs, 14 symbols, QPSK, K = 460                 8 codewords, E = 576, N = 1,024
C       case A with one user replaced by a 4-symbol user ending at   15 codewords of case A and
        symbol 3 (its last sample 143.2 us into the slot)            one of E = 72
======  ===========================================================  ==========================

Budget
------

The budget is split over the steps below. The decoder line is 23,000 dec_clk cycles at 61.44 MHz
(374 us).

================================================================  =========
Step                                                              Budget
================================================================  =========
Deserializer, deskew and bridge (64 samples of skew at most)      2 us
Last symbol through CP removal and FFT into the grid              40 us
Estimation and combining of the first finishing user              25 us
Decoding of every finishing user back to back (23,000 cycles)     374 us
Report of the last user, behind one 1,518-byte frame on the wire  15 us
Margin                                                            44 us
Total                                                             500 us
================================================================  =========

The decoder never waits after its first codeword as long as the back end finishes each user in
less time than the decoder takes for one. The decoder therefore has about 1,400 cycles for a
codeword of N = 512 in case A and 2,800 cycles for N = 1,024 in case B, including the record load
and the result output. The node decoder needs 18,928 cycles for case A and 20,143 cycles for
case B back to back, as given with the decoder. The back end's load is counted in PRB-users, and
the admission cap of 18 PRB-users a slot, derived with the scheduler, keeps the worst admissible
slot inside the bound.

A decoded result is released only after the boundary check of its last slot has passed, about
2 us after the slot ends. In case C the short user is decoded first, held until the check, and
reported at about 0.52 ms into the slot, 0.38 ms after its last sample, which is inside its own
bound of 643 us.
