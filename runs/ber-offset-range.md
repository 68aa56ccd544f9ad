# Second estimator at the edges of the offset range

## 1. Method

The run shows the noise margin of the frequency offset range that the Receiver specification
states for each DMRS configuration (estimator section, "Frequency offset range of the second
algorithm"), at the lowest SNR of the error-rate runs. It uses 8 repetitions at -12 dB, the point
where the 1-PRB joint receiver of the run record "Block error rate of the second estimator against
the genie" still has a BLER of 0.08, and both edges of the stated range and 0 Hz for six
configurations that span the pair spacings. The chain, channel, counting and intervals are those of
that record, with the joint receiver, 300 ns RMS delay spread and 300 codewords a point. The three
offsets of one configuration share their random stream, so they see the same codewords.

The configurations are given below. They are format 3 with QPSK, and their payloads keep the code
rate below one half.

| Label | Symbols | Additional DMRS | DMRS symbols | PRBs | A | E |
|-------|---------|-----------------|--------------|------|---|---|
| 4 sym | 4 | off | 1 | 2 | 20 | 144 |
| 5 sym | 5 | off | 0, 3 | 2 | 20 | 144 |
| 8 sym | 8 | off | 1, 5 | 1 | 20 | 144 |
| 14 sym | 14 | off | 3, 10 | 1 | 40 | 288 |
| 10 sym add | 10 | on | 1, 3, 6, 8 | 1 | 20 | 144 |
| 14 sym add | 14 | on | 1, 5, 8, 12 | 1 | 40 | 240 |

## 2. Results

The run on the committed estimator was the command below, started in a copy of `model/` and
`tables/` taken at 22:05 UTC, with seed 213. It took 431 s.

```
cd <copy> && python3 -m model.ber est-range --workers 4 --minutes 40 --out build/ber-est
```

`make ber-est-range` repeats it on the working tree. The errors of 300 codewords, with the number
of final slopes more than 500 Hz from the truth in parentheses, are given below.

| Label | 0 Hz | + edge | - edge | Edge |
|-------|------|--------|--------|------|
| 4 sym | 28 (0) | 31 (0) | 27 (3) | 375 Hz |
| 5 sym | 10 (33) | 9 (32) | 12 (31) | 2,333 Hz |
| 8 sym | 31 (44) | 37 (58) | 34 (58) | 1,750 Hz |
| 14 sym | 18 (5) | 19 (11) | 17 (3) | 1,000 Hz |
| 10 sym add | 11 (9) | 10 (11) | 9 (11) | 1,400 Hz |
| 14 sym add | 3 (1) | 6 (0) | 6 (2) | 1,000 Hz |

At every configuration the errors at the edges lie within the 95 % interval of those at 0 Hz (for
example 31 and 27 against 28, 0.065 to 0.132, for the 4-symbol user, and 37 and 34 against 31,
0.074 to 0.143, for 8 symbols).

## 3. Cause and fix

The range was first stated at three quarters of F_max. The same command on the copy of 20:21 UTC
(`build/ber-est/three-quarters`), with edges at three quarters, gave the errors below on the same
codewords.

| Label | 0 Hz | + edge | - edge | Edge |
|-------|------|--------|--------|------|
| 4 sym | 28 | 31 | 27 | 375 Hz |
| 5 sym | 10 | 20 | 21 | 3,500 Hz |
| 8 sym | 31 | 43 | 49 | 2,625 Hz |
| 14 sym | 18 | 24 | 30 | 1,500 Hz |
| 10 sym add | 11 | 13 | 16 | 2,100 Hz |
| 14 sym add | 3 | 8 | 9 | 1,500 Hz |

The 5-symbol user doubled its errors at the edges, and every configuration with two or four DMRS
symbols lost some. The coarse slope of one slot at -12 dB has a standard deviation of several
hundred hertz (near 500 Hz for the 7-symbol spacing, by estimate), so with a margin of a quarter
the coarse sum of the first one or two slots often wraps to the far edge. The later slots correct
it, but the first slots' soft bits are already summed. A second run with every edge at half of
F_max (`build/ber-est/half`, copy with that one change) lost nothing measurable, and its
one-DMRS edge of 250 Hz gave 32 and 28 errors against 28. The specification now states half of
F_max for two and four DMRS symbols. With one DMRS symbol there is no coarse wrap, and the edge of
375 Hz showed no cost, so it stays at three quarters of 500 Hz.

An earlier version paired the four DMRS symbols of additional-DMRS configurations as (0, 1) and
(2, 3), whose spacing of two or three symbols gives a coarse slope about twice as noisy as the
pairs (0, 2) and (1, 3). A first range run with those pairs, stopped after 130 codewords a point
when the weight fix of the genie record was made, had 39 of 130 final slopes off by more than 500
Hz for the 10-symbol user at 0 Hz. On 150 codewords of that user at 0 Hz (seed 61, a script that
was not kept, weights before the fix) the adjacent pairs gave 15 errors and 50 slopes off, and the
spread pairs 7 errors and 6 slopes off, so the spread pairs were taken.

| Pairs of the 10-symbol user | Errors of 150 | Slopes off by more than 500 Hz |
|-----------------------------|---------------|--------------------------------|
| (0, 1) and (2, 3) | 15 | 50 |
| (0, 2) and (1, 3) | 7 | 6 |

## 4. Not run or not checked

Only six of the fourteen configurations of the range table were run, with one PRB count each, and
only at -12 dB with 8 repetitions. The other repetition counts, where the coarse sum holds fewer
slots, were not run at the edges. Offsets beyond the stated range were not run, and neither was
Doppler. The sampling error of 300 codewords is large against the losses that the margin is meant
to prevent, so a loss of less than about a third of the errors would not show.
