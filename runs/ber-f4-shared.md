# Block error rate of format 4 users sharing one PRB

## 1. Method and configuration

The chain, channel, error counting and interval are those of the run record "Block error rate of
joint and per-slot estimation, format 3, 1 PRB", Section 1, with at most 800 codewords a point.
Every user of a codeword has its own payload, `rnti`, `data_id` and channel draw (300 ns RMS, 300
Hz), and is checked against its own transmitted payload. All users of a codeword share the slot and
`hop_id`, and so the base sequence, as format 4 users on one PRB must. A codeword of n users counts
as n blocks, at the same SNR per user.

Each user is format 4 on one PRB (startingPRB 10, secondHopPRB 40), 14 symbols, no additional DMRS,
QPSK, 4 repetitions and A = 16 (CRC6 with three parity-check bits, K = 22). E is 144 (N = 128) with
N_SF = 2 and 72 (N = 64) with N_SF = 4. The shared cases use OCC index 0 and 1 (N_SF = 2) and 0 to 3
(N_SF = 4), so their DMRS cyclic shifts m_0 are 0 and 6, and 0, 6, 3 and 9. The alone cases are one
user with OCC index 0. `llr_shift` is 9, the list size 4 and the receiver the joint one.

## 2. Results

The run was the command below, started in a copy of `model/` and `tables/` taken at 09:52 UTC.

```
cd build/ber/snapshot && python3 -m model.ber f4-shared --workers 2 --minutes 133 --out ../full
```

`make ber-f4-shared BER_WORKERS=2 BER_MINUTES=133` repeats it on the working tree. It took 3,985 s
and every point reached its error target or its codeword limit. The blocks of N_SF = 2 are given
below, two per codeword in the shared case. "undet." counts OK results with a wrong payload.

| SNR (dB) | NSF=2 alone errors | BLER (95 % interval)   | undet. | NSF=2 x2 errors | BLER (95 % interval)   | undet. |
|----------|--------------------|------------------------|--------|-----------------|------------------------|--------|
|    -14.0 |          102 / 120 | 0.850 (0.775 to 0.903) |      7 |       108 / 120 | 0.900 (0.833 to 0.942) |      5 |
|    -12.0 |          108 / 170 | 0.635 (0.561 to 0.704) |      4 |       105 / 180 | 0.583 (0.510 to 0.653) |      5 |
|    -10.0 |          102 / 320 | 0.319 (0.270 to 0.372) |      6 |       103 / 260 | 0.396 (0.339 to 0.457) |     10 |
|     -8.0 |           81 / 800 | 0.101 (0.082 to 0.124) |      6 |      100 / 1140 | 0.088 (0.073 to 0.106) |      9 |
|     -6.0 |           22 / 800 | 0.028 (0.018 to 0.041) |      2 |       36 / 1600 | 0.022 (0.016 to 0.031) |      4 |
|     -4.0 |            1 / 800 | 0.001 (0.000 to 0.007) |      0 |        6 / 1600 | 0.004 (0.002 to 0.008) |      0 |

The blocks of N_SF = 4 are given below, four per codeword in the shared case.

| SNR (dB) | NSF=4 alone errors | BLER (95 % interval)   | undet. | NSF=4 x4 errors | BLER (95 % interval)   | undet. |
|----------|--------------------|------------------------|--------|-----------------|------------------------|--------|
|    -14.0 |          104 / 130 | 0.800 (0.723 to 0.860) |      7 |       117 / 160 | 0.731 (0.658 to 0.794) |      6 |
|    -12.0 |          104 / 230 | 0.452 (0.389 to 0.517) |      6 |       103 / 200 | 0.515 (0.446 to 0.583) |     12 |
|    -10.0 |          102 / 450 | 0.227 (0.190 to 0.268) |      8 |       103 / 480 | 0.215 (0.180 to 0.253) |     12 |
|     -8.0 |           54 / 800 | 0.068 (0.052 to 0.087) |      1 |      100 / 1640 | 0.061 (0.050 to 0.074) |      8 |
|     -6.0 |           11 / 800 | 0.014 (0.008 to 0.024) |      1 |       37 / 3200 | 0.012 (0.008 to 0.016) |      1 |
|     -4.0 |            2 / 800 | 0.003 (0.001 to 0.009) |      0 |        4 / 3200 | 0.001 (0.000 to 0.003) |      0 |

## 3. Findings

Sharing the PRB costs nothing that the run can resolve. At every SNR the shared BLER lies inside or
next to the interval of the user alone, for example 0.088 against 0.101 (N_SF = 2) and 0.061 against
0.068 (N_SF = 4) at -8 dB. The contamination of the design review's finding R4, where every user of
a shared PRB failed, does not appear, so the cyclic-shift separation of the estimator works on these
channels. The leakage that the estimator specification gives for a channel that varies within a
block of N_SF subcarriers is not visible at 300 ns.

About one block error in ten passes the CRC with a wrong payload, for example 12 of 103 errors at
-12 dB and -10 dB with four users. A = 16 uses CRC6 with three parity-check bits, and with four
paths the list adds about two bits of false-pass probability. This is a property of the code and not
of the receiver, but the MAC under test must expect it for payloads of 12 to 19 bits.

`llr_shift` 9 leaves a quarter of the decoder inputs at 127 at -6 dB with N_SF = 2, and half with
N_SF = 4, because despreading adds the N_SF chips of each symbol. In the waterfall (-12 dB to -8 dB)
3 to 30 percent are at 127. The cost of this was not measured, and a shift of 10 would probably suit
format 4 better.

## 4. Not run or not checked

The per-slot receiver was not run for format 4. Users of different powers on one PRB, a timing
offset between them, a longer delay spread (the 36-sample example of the estimator specification),
pi/2-BPSK and Doppler were not run. The link serializer, the bridge and the scheduler were not in
the chain. The copy of the harness used by this run had no slope-off column, which the committed
harness adds, and otherwise decodes in the same way. Later changes to the decoder model do not alter
the decoded payloads (see the run record of joint and per-slot estimation, Section 5).

## 5. Second estimator

The users were run again with the second estimator of the Receiver specification (estimator
section, "Second algorithm"), which separates the cyclic shifts with a 12-point transform per PRB
and DMRS symbol and keeps bins -1, 0 and 1 of each user's own shift, in place of the block sums.
The users, payloads and counting are those of Section 1, with `llr_shift` 0 and unused, the joint
receiver, and both 300 ns and 1 us RMS delay spread. Each point ran up to 400 codewords or 100
errors. The run was the command below, started in a copy of `model/` and `tables/` taken at 20:21
UTC, and took 2,218 s with seed 211.

```
cd <copy> && python3 -m model.ber est-f4 --workers 1 --minutes 120 --out build/ber-est
```

`make ber-est-f4` repeats it on the working tree. The errors, blocks and undetected errors are
given below. A codeword of n users counts n blocks.

| Case | Delay spread | -10 dB | -7 dB |
|------|--------------|--------|-------|
| NSF=2 alone | 300 ns | 23 / 400, 0.058 (0.039 to 0.085), 1 undet. | 2 / 400, 0.005 (0.001 to 0.018) |
| NSF=2 x2 | 300 ns | 53 / 800, 0.066 (0.051 to 0.086), 4 undet. | 2 / 800, 0.003 (0.001 to 0.009) |
| NSF=4 alone | 300 ns | 29 / 400, 0.073 (0.051 to 0.102), 2 undet. | 1 / 400, 0.003 (0.000 to 0.014) |
| NSF=4 x4 | 300 ns | 100 / 1,320, 0.076 (0.063 to 0.091), 6 undet. | 12 / 1,600, 0.008 (0.004 to 0.013), 1 undet. |
| NSF=2 alone | 1 us | 24 / 400, 0.060 (0.041 to 0.088), 3 undet. | 0 / 400, 0.000 (0.000 to 0.010) |
| NSF=2 x2 | 1 us | 55 / 800, 0.069 (0.053 to 0.088), 5 undet. | 1 / 800, 0.001 (0.000 to 0.007), 1 undet. |
| NSF=4 alone | 1 us | 39 / 400, 0.098 (0.072 to 0.131) | 3 / 400, 0.008 (0.003 to 0.022) |
| NSF=4 x4 | 1 us | 102 / 1,280, 0.080 (0.066 to 0.096), 10 undet. | 4 / 1,600, 0.003 (0.001 to 0.006) |

At both delay spreads the users of a shared PRB have the error rate of a user alone to within the
intervals, so the transform separates the shifts at 1 us as well as at 300 ns. The error rate at
-10 dB fell from 0.32 (NSF=2 alone) and 0.23 (NSF=4 alone) with the first estimator in Section 2
to 0.06 and 0.07. The first estimator reached those rates near -7.1 dB and -8.1 dB, so the gain
is about 2.9 dB with N_SF = 2 and 1.9 dB with N_SF = 4. Undetected errors remain about one in ten,
which is the CRC6 property of Section 3.

A user on a shared PRB takes the other users' DMRS outside its window as noise, so its soft bits
are smaller than those of a user alone (mean decoder input 14.9 against 20.9 with N_SF = 4 at -10
dB and 300 ns). The error rates above show no cost from it. The per-slot receiver, users of
different powers or timing on one PRB and pi/2-BPSK were not run.
