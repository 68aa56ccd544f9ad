# Block error rate of joint and per-slot estimation, format 3, 1 PRB

## 1. Method

Every codeword is sent through the bit-exact model chain: `model.tx`, `model.channel` (multipath,
frequency offset, noise, 16-bit quantization), `model.fft.demod_slot` and `extract`, then
`model.estimator`, `model.combiner` and `model.decoder.decode_record`. The link serializer and the
bridge are skipped because they are lossless on a good link. The scheduler is also skipped. The
harness (`model/ber.py`) forms the PRB map of each slot from the users' hop PRBs and issues the work
items itself, one per user and slot, with the store units 0 to M - 1 of user 0, M to 2M - 1 of user
1, and so on.

The channel of each user is Rayleigh with an exponential delay profile of 300 ns RMS, drawn
independently on every antenna and held constant over the repetition window (no Doppler). Every user
has a frequency offset of 300 Hz and no timing offset. The window is scaled to -15 dBFS before
quantization. SNR is the average signal power per resource element and antenna over the noise power
per resource element, as `model.channel` defines it. For every codeword the first slot, `rnti`,
`data_id`, `hop_id` and the payload are drawn at random, with group hopping off.

A block error is a decoder result that is not OK or whose payload differs from the transmitted one.
An OK result with a wrong payload is also counted as undetected. Each point uses a fixed seed,
chunks of 10 codewords with seeds derived from it, and stops at the first chunk after which every
receiver mode has 100 errors, or at 2,000 codewords. Only an unbroken run of chunks from chunk 0 is
counted, so a point gives the same numbers however its chunks were scheduled. The interval given is
the 95 % Wilson score interval of the BLER.

The column "slope off" counts codewords whose `dtheta` in the final slot is more than 500 Hz away
from the true offset (one symbol is 1/28,000 s). This is the size of error that the inter-slot
residual cannot correct, because 1,000 Hz over the 28 symbols between slots of a hop group is
exactly one turn.

## 2. Configuration

The user is format 3 with 1 PRB, 14 symbols, no additional DMRS, QPSK, A = 40 (CRC11, K = 51, N =
256, E = 288 by repetition), startingPRB 2 and secondHopPRB 45 on a carrier of 51 PRBs. Decoding
uses list size 4, the decoder's own. `llr_shift` was chosen per curve so that the mean magnitude of
the decoder input is about 20 to 60 inside the waterfall. It is 13, 12, 11 and 10 for 1, 2, 4 and 8
repetitions.

The per-slot receiver hands the estimator every item as the first repetition of its hop group. The
item carries repetition = r mod 2 (so `hop`, `first` and `final` keep their values), and
`Estimator.release(entry)` is called before each item, which clears the slope and the centroid
phases. The estimator therefore overwrites the store with weight 32,768, sets `theta0` to 0 and
measures the slope within the slot alone, in every slot. The combiner gets the same item and
accumulates as usual.

The model does not accept one repetition, because `UserConfig.validate` rejects `reps_log2` = 0 and
`model.tx` refuses such a configuration. The single-slot reference is therefore repetition 0 of a
2-repetition transmission, received alone. The estimator and the combiner get a copy of the
configuration with `reps_log2` = 0 and an item that is both first and final, so the decoder input is
the per-slot LLR with a shift of 0. Both units accepted that configuration.

## 3. Results

The main run was the command below, started in a copy of `model/` and `tables/` taken at 09:52 UTC.

```
cd build/ber/snapshot2 && python3 -m model.ber linking --workers 4 --minutes 118 --out ../full
```

`make ber-linking BER_WORKERS=4 BER_MINUTES=118` repeats it on the working tree. It took 5,836 s,
and every point reached its error target or its codeword limit. The single-slot reference has one
receiver only, listed as joint. It gave the errors, blocks and BLER below, with the 95 % interval in
parentheses.

| SNR (dB) | joint errors | BLER (95 % interval)   | slope off |
|----------|--------------|------------------------|-----------|
|     -6.0 |    101 / 170 | 0.594 (0.519 to 0.665) |        39 |
|     -5.0 |    102 / 230 | 0.443 (0.381 to 0.508) |        25 |
|     -4.0 |    102 / 310 | 0.329 (0.279 to 0.383) |        26 |
|     -3.0 |    101 / 610 | 0.166 (0.138 to 0.197) |        25 |
|     -2.0 |    100 / 880 | 0.114 (0.094 to 0.136) |        31 |
|     -1.0 |   100 / 1850 | 0.054 (0.045 to 0.065) |        40 |
|      0.0 |    45 / 2000 | 0.022 (0.017 to 0.030) |        19 |
|      1.0 |    18 / 2000 | 0.009 (0.006 to 0.014) |        10 |
|      2.0 |    10 / 2000 | 0.005 (0.003 to 0.009) |         4 |
|      3.0 |     2 / 2000 | 0.001 (0.000 to 0.004) |         0 |
|      4.0 |     1 / 2000 | 0.001 (0.000 to 0.003) |         2 |

With 2 repetitions the two receivers gave the results below, on the same codewords.

| SNR (dB) | joint errors | BLER (95 % interval)   | slope off | per-slot errors | BLER (95 % interval)   | slope off |
|----------|--------------|------------------------|-----------|-----------------|------------------------|-----------|
|     -9.0 |    107 / 120 | 0.892 (0.823 to 0.936) |        45 |       107 / 120 | 0.892 (0.823 to 0.936) |        43 |
|     -8.0 |    102 / 150 | 0.680 (0.602 to 0.749) |        44 |       101 / 150 | 0.673 (0.595 to 0.743) |        44 |
|     -7.0 |    101 / 190 | 0.532 (0.461 to 0.601) |        50 |       101 / 190 | 0.532 (0.461 to 0.601) |        47 |
|     -6.0 |    100 / 400 | 0.250 (0.210 to 0.295) |        78 |       100 / 400 | 0.250 (0.210 to 0.295) |        77 |
|     -5.0 |    103 / 750 | 0.137 (0.115 to 0.164) |        99 |       102 / 750 | 0.136 (0.113 to 0.162) |        98 |
|     -4.0 |   103 / 1950 | 0.053 (0.044 to 0.064) |       189 |      101 / 1950 | 0.052 (0.043 to 0.063) |       181 |
|     -3.0 |    37 / 2000 | 0.018 (0.013 to 0.025) |       131 |       37 / 2000 | 0.018 (0.013 to 0.025) |       130 |
|     -2.0 |    12 / 2000 | 0.006 (0.003 to 0.010) |        63 |       10 / 2000 | 0.005 (0.003 to 0.009) |        62 |
|     -1.0 |     3 / 2000 | 0.002 (0.001 to 0.004) |        39 |        3 / 2000 | 0.002 (0.001 to 0.004) |        38 |
|      0.0 |     0 / 2000 | 0.000 (0.000 to 0.002) |        25 |        0 / 2000 | 0.000 (0.000 to 0.002) |        25 |
|      1.0 |     0 / 2000 | 0.000 (0.000 to 0.002) |         8 |        0 / 2000 | 0.000 (0.000 to 0.002) |         8 |

With 4 repetitions they gave the results below.

| SNR (dB) | joint errors | BLER (95 % interval)   | slope off | per-slot errors | BLER (95 % interval)   | slope off |
|----------|--------------|------------------------|-----------|-----------------|------------------------|-----------|
|    -12.0 |    105 / 110 | 0.955 (0.898 to 0.980) |        66 |       109 / 110 | 0.991 (0.950 to 0.998) |        68 |
|    -11.0 |    100 / 120 | 0.833 (0.757 to 0.889) |        57 |       112 / 120 | 0.933 (0.874 to 0.966) |        61 |
|    -10.0 |    108 / 150 | 0.720 (0.643 to 0.786) |        65 |       121 / 150 | 0.807 (0.736 to 0.862) |        67 |
|     -9.0 |    103 / 180 | 0.572 (0.499 to 0.642) |        79 |       110 / 180 | 0.611 (0.538 to 0.679) |        78 |
|     -8.0 |    106 / 230 | 0.461 (0.398 to 0.525) |       104 |       105 / 230 | 0.457 (0.393 to 0.521) |        84 |
|     -7.0 |    119 / 560 | 0.212 (0.181 to 0.248) |       145 |       100 / 560 | 0.179 (0.149 to 0.212) |       137 |
|     -6.0 |    121 / 960 | 0.126 (0.107 to 0.149) |       198 |       100 / 960 | 0.104 (0.086 to 0.125) |       215 |
|     -5.0 |   113 / 2000 | 0.057 (0.047 to 0.067) |       311 |       72 / 2000 | 0.036 (0.029 to 0.045) |       278 |
|     -4.0 |    33 / 2000 | 0.017 (0.012 to 0.023) |       182 |       21 / 2000 | 0.011 (0.007 to 0.016) |       193 |
|     -3.0 |    15 / 2000 | 0.007 (0.005 to 0.012) |       129 |        6 / 2000 | 0.003 (0.001 to 0.007) |       113 |
|     -2.0 |     6 / 2000 | 0.003 (0.001 to 0.007) |        78 |        3 / 2000 | 0.002 (0.001 to 0.004) |        75 |

With 8 repetitions they gave the results below.

| SNR (dB) | joint errors | BLER (95 % interval)   | slope off | per-slot errors | BLER (95 % interval)   | slope off |
|----------|--------------|------------------------|-----------|-----------------|------------------------|-----------|
|    -15.0 |    100 / 100 | 1.000 (0.963 to 1.000) |        64 |       100 / 100 | 1.000 (0.963 to 1.000) |        58 |
|    -14.0 |    108 / 110 | 0.982 (0.936 to 0.995) |        67 |       110 / 110 | 1.000 (0.966 to 1.000) |        79 |
|    -13.0 |    104 / 110 | 0.945 (0.886 to 0.975) |        66 |       108 / 110 | 0.982 (0.936 to 0.995) |        79 |
|    -12.0 |    103 / 130 | 0.792 (0.715 to 0.853) |        72 |       111 / 130 | 0.854 (0.783 to 0.904) |        73 |
|    -11.0 |    104 / 140 | 0.743 (0.665 to 0.808) |        74 |       114 / 140 | 0.814 (0.742 to 0.870) |        78 |
|    -10.0 |    108 / 180 | 0.600 (0.527 to 0.669) |        93 |       103 / 180 | 0.572 (0.499 to 0.642) |        83 |
|     -9.0 |    106 / 260 | 0.408 (0.350 to 0.468) |       119 |       102 / 260 | 0.392 (0.335 to 0.453) |       108 |
|     -8.0 |    140 / 450 | 0.311 (0.270 to 0.355) |       170 |       101 / 450 | 0.224 (0.188 to 0.265) |       167 |
|     -7.0 |   192 / 1380 | 0.139 (0.122 to 0.158) |       373 |      101 / 1380 | 0.073 (0.061 to 0.088) |       364 |
|     -6.0 |   155 / 2000 | 0.077 (0.067 to 0.090) |       448 |       58 / 2000 | 0.029 (0.023 to 0.037) |       387 |
|     -5.0 |    84 / 2000 | 0.042 (0.034 to 0.052) |       311 |       14 / 2000 | 0.007 (0.004 to 0.012) |       283 |

Two short runs were added once the joint receiver was seen to fall behind at 8 repetitions. The
floor run continues the 8-repetition curve to 0 dB with seed 106, and the zero-offset run repeats
three of its points without frequency offset with seed 107, both with at most 600 codewords a point.
They were started in copies of the same model files with the commands below (`make ber-floor` and
`make ber-zero-offset` repeat them).

```
cd build/ber/snapshot3 && python3 -m model.ber floor --workers 2 --minutes 56 --out ../full
cd build/ber/snapshot4 && python3 -m model.ber zero-offset --workers 3 --minutes 42 --out ../full
```

They took 1,043 s and 594 s, and every point reached its error target or its codeword limit. The
floor run gave the results below.

| SNR (dB) | joint errors | BLER (95 % interval)   | slope off | per-slot errors | BLER (95 % interval)   | slope off |
|----------|--------------|------------------------|-----------|-----------------|------------------------|-----------|
|     -4.0 |     17 / 600 | 0.028 (0.018 to 0.045) |        71 |         3 / 600 | 0.005 (0.002 to 0.015) |        57 |
|     -2.0 |      3 / 600 | 0.005 (0.002 to 0.015) |        27 |         0 / 600 | 0.000 (0.000 to 0.006) |        26 |
|      0.0 |      0 / 600 | 0.000 (0.000 to 0.006) |         6 |         0 / 600 | 0.000 (0.000 to 0.006) |         9 |

The run without frequency offset gave the results below.

| SNR (dB) | joint errors | BLER (95 % interval)   | slope off | per-slot errors | BLER (95 % interval)   | slope off |
|----------|--------------|------------------------|-----------|-----------------|------------------------|-----------|
|     -8.0 |    141 / 590 | 0.239 (0.206 to 0.275) |       213 |       100 / 590 | 0.169 (0.141 to 0.202) |       220 |
|     -6.0 |     50 / 600 | 0.083 (0.064 to 0.108) |       137 |        18 / 600 | 0.030 (0.019 to 0.047) |       129 |
|     -4.0 |     13 / 600 | 0.022 (0.013 to 0.037) |        51 |         0 / 600 | 0.000 (0.000 to 0.006) |        51 |

## 4. Findings

With 2 repetitions the two receivers agree to within a few codewords, because each hop group holds
one slot and the joint receiver never links. The only difference is that hop group B starts its
slope measurement from hop group A's slope instead of from zero.

With 4 and 8 repetitions the joint receiver is better only at the lowest SNRs, and worse above them.
At 8 repetitions it has 0.74 against 0.81 at -11 dB, the curves cross near -10 dB, and at -5 dB it
has 0.042 against 0.007. The floor run shows that the joint curve keeps falling, but 2 to 3 dB
behind the per-slot one (0.028 against 0.005 at -4 dB, 0.005 against 0 at -2 dB). The same loss
appears without any frequency offset (0.083 against 0.030 at -6 dB), so it is not caused by the 300
Hz of the main run. At 4 repetitions the loss is smaller, 0.017 against 0.011 at -4 dB.

The cause is the slope loop of the estimator. In a later slot of a hop group the slope becomes
previous + e x 2,341 / 65,536, where e is the residual phase over the 28 symbols since the group's
last slot, so the loop has a gain of one and a slope error of exactly 1,000 Hz (one turn over 28
symbols) is invisible to it. The slope of repetition 1 is measured within that slot alone. When that
measurement is more than 500 Hz off, the residual of repetition 2 wraps and the loop moves to the
alias 1,000 Hz away, where every later residual is again near zero. The data symbols of a 14-symbol
PUCCH lie up to 6.5 symbols from the DMRS centroid, so the alias turns them by up to 0.23 turn (84
degrees), and QPSK symbols near the slot edges are lost in every slot after the lock. A short
script, not kept, printed `theta0` and `dtheta` of every slot for 25 codewords at -5 dB and 300 Hz
(true slope 702), and 5 of them locked to an alias, for example:

```
slot:   0        1        2            3            4            5            6            7
ok      0/  218  0/ 1053  16857/  718  21581/  686  37250/  731  41252/  708  57052/  700  61257/  717
alias   0/  631  0/ -612  34310/-1644  28278/-1548  53556/-1656  47473/-1687  10944/-1481   2211/-1595
alias   0/  510  0/-3652  46639/-4082  43959/-2947   5201/-3742  29721/-2819   6134/-1873  31434/-2116
```

The column "slope off" counts such codewords at scale. At 8 repetitions and -5 dB, 311 of 2,000
joint codewords ended with their slope off by more than 500 Hz. The per-slot receiver has a similar
count, because one in-slot measurement is about as noisy, but its error stays in one slot, while a
locked loop spoils every later slot of both hop groups. A loop that keeps the in-slot slope
measurement of later slots to choose among the aliases, or that corrects the slope with a gain well
below one, would avoid the lock. This is a change to the estimator and its specification, and it was
not tried here.

Repetition gains far less than its ideal. Interpolated between grid points, the SNR at a BLER of 0.1
is -1.8 dB for 1 slot, -4.7 dB for 2 repetitions, -6.0 dB (per-slot) and -5.7 dB (joint) for 4, and
-7.3 dB (per-slot) and -6.5 dB (joint) for 8. Going from 2 to 8 repetitions gains 2.6 dB at best
instead of 6 dB. The estimator averages each subcarrier over the DMRS symbols and the slots of its
hop group but never across subcarriers, so with two DMRS symbols a slot the estimate of one
subcarrier is only 3 dB above the data SNR in the first slot of a group. At the SNRs where 8
repetitions are needed, the products of noise with the estimate noise dominate the soft bits. The
mean magnitude of the decoder input then hardly changes with SNR, which is the sign of it. At 8
repetitions (per-slot) it is 25.8 at -15 dB and 28.2 at -11 dB, while a soft bit carried by the
signal would grow by a factor of 2.5 over those 4 dB. Smoothing the estimate across the subcarriers
of a PRB would recover part of the loss. This is also an estimator change, and it was not tried
here.

`llr_shift` matters by itself. A quick check at 1 repetition, -3 dB, no delay spread and no offset,
30 codewords, gave 27, 9 and 5 errors with shifts of 8, 11 and 13, because a small shift saturates
most soft bits at 127 and the list decoder loses their reliability. The shifts used here keep the
fraction at 127 below 2 percent inside each waterfall.

## 5. Not run or not checked

The runs used one frequency offset (300 Hz) and one delay spread (300 ns), no Doppler, no timing
offset, QPSK only and no additional DMRS. List size 8 was run only for 2 repetitions, in its own
record. The link serializer, the bridge and the scheduler were not in the chain, and the RTL was not
run, since error rates come from the model alone. The model files were copied at 09:52 UTC, while
their owners were still editing them. By 11:45 UTC the estimator, combiner, FFT, transmitter and
channel models were unchanged. The decoder had gained a stream entry, a new cycle count and a
rewritten rate recovery, which gave the same channel LLRs as the copy on 180 random inputs of nine
codes (all repetition or shortening), so the decoded payloads are those of the current model. The
committed harness differs from the copies used by the runs only in its list of runs, two comments
and the placement of its imports. No plot was made, because matplotlib is not installed.

## 6. Repetition 1 slope weight

The estimator now moves the slope of repetition 1 only half way towards its own in-slot measurement
when the slope of repetition 0 is not zero, so the slope that starts the linking loop is the mean
of two independent in-slot measurements (Receiver specification, estimator section, "Slope start").
The loop itself is unchanged. It still cannot see an error of one alias, so the weight only makes a
start more than 500 Hz off less likely. The per-slot receiver releases the entry before every item,
so its repetition 1 items start from a zero slope and keep the full step, and its figures did not
change.

The R = 8 curve was repeated at -7 and -5 dB with 1,000 codewords a point, seed 108 and 5 workers,
once in a copy of `model/` and `tables/` taken before the change and once in a copy taken after it.
The copies differ only in `model/estimator.py`. Each copy ran the script below from its own folder
(`ber_r8.py 1000 5 <output>`), in 474 s and 430 s.

```
import sys, time
from model import ber
codewords, workers, out = int(sys.argv[1]), int(sys.argv[2]), sys.argv[3]
run = ber.Run("linking-r8", "Format 3, 1 PRB, 8 repetitions, joint against per-slot",
              (ber.Curve("R=8", (ber.format3(reps_log2=3, llr_shift=10),), (-7.0, -5.0),
                         modes=ber.BOTH),),
              codewords=codewords, errors=10**6, seed=108)
started = time.time()
points = ber.run_points(run, workers)
text = ber.render(run, ber.summarize(run, points), " ".join(sys.argv), time.time() - started,
                  workers)
open(out, "w").write(text)
```

The errors of 1,000 codewords and the count of final slopes more than 500 Hz off are given below.

| SNR (dB) | joint before | slope off | joint after | slope off | per-slot (both) | slope off |
|----------|--------------|-----------|-------------|-----------|-----------------|-----------|
|     -7.0 |  161 (0.161) |       289 | 125 (0.125) |       200 |       71 (0.071) |       254 |
|     -5.0 |   35 (0.035) |       140 |  28 (0.028) |        84 |        6 (0.006) |       143 |

The weight removed about 40 % of the locked codewords at -5 dB and cut the joint BLER by a fifth,
but joint estimation is still 4 to 5 times worse than per-slot estimation at these points. The
remaining locks were not analysed one by one.

A model-only variant on top of the weight, not kept, also measured the pair correlation in every
later slot and chose the alias k of the linked slope as round(28 (m - f) / 65,536), where m is the
in-slot step and f the linked step, giving previous + f + 2,341 k. Run the same way with 8
workers on the first 500 codewords of each point, it gave the figures below.

| SNR (dB) | joint, alias chosen per slot | slope off | per-slot   | slope off |
|----------|------------------------------|-----------|------------|-----------|
|     -7.0 |                   58 (0.116) |       162 | 36 (0.072) |       125 |
|     -5.0 |                    7 (0.014) |        90 |  2 (0.004) |        75 |

That variant halves the joint BLER at -5 dB but still trails per-slot estimation, because a noisy
in-slot measurement now picks a wrong alias for its own slot. The loss of the joint receiver is
therefore not only the lock, and a slot-by-slot alias choice alone would not close it. In the RTL
it would also need per-symbol accumulators and a second correlation sum in the measurement pass of
a later slot, since a third grid pass would break the 1,536 grid reads that a full slot is sized
on. It was not built.

Only the R = 8 curve at two points was repeated. The R = 2 and R = 4 curves, the floor run and the
zero-offset run were not.

## 7. Later records

The results above are those of the first estimator, which the RTL still implements, with the
host's `llr_shift`. They are kept as the reference for the second estimator. The run record
"Block error rate of the second estimator against the genie" repeats the 1-PRB curves with the
second estimator of the Receiver specification, estimator section, "Second algorithm", with a
genie receiver beside it, and finds joint estimation ahead of per-slot estimation at every
repetition count.
