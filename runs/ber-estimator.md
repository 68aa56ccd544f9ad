# Block error rate of the second estimator against the genie

## 1. Method

The runs measure the second estimator of the Receiver specification (estimator section, "Second
algorithm", with the combiner's "Soft-bit scale of the second algorithm") against a genie receiver
on format 3 with 1 PRB, 300 ns RMS delay spread and a 300 Hz offset, at 1, 2, 4 and 8
repetitions. The chain, channel, error counting and intervals are those of the run record "Block
error rate of joint and per-slot estimation, format 3, 1 PRB", Section 1, and so is the user
(14 symbols, QPSK, A = 40, E = 288, list size 4, -15 dBFS). `llr_shift` is 0 and not used.

Three receivers were run, each through the same combiner and decoder.

| Receiver | Estimate | Offset | Soft-bit scale |
|----------|----------|--------|----------------|
| genie | true channel of each subcarrier at symbol 0 of the slot, from the user's own noise-free samples through a floating-point FFT | true slope (1,096 samples a symbol) | true noise power, weight 1 |
| joint | `EstimatorV2`, store averaged over the slots of each hop group | coarse and fine, summed over the user's slots | own, fixed in the first slot |
| per-slot | `EstimatorV2(joint=False)`, store overwritten in every slot | coarse of the slot alone | own, fixed in the first slot |

The per-slot receiver is a model option for this comparison and has no RTL counterpart. The
single-slot reference decodes repetition 0 of a 2-repetition transmission alone, as in the earlier
record. The genie and the estimating receivers ran as separate curves of one run, so they saw
different codewords, and the joint and per-slot receivers shared theirs. A point stopped at 100
errors in every receiver of its curve or at 2,000 codewords. The SNR at a BLER of 0.01 is the
log-linear interpolation between the two points around it, and its range is the same
interpolation of the two ends of the 95 % Wilson intervals (`python3 -m model.ber --crossing`).

## 2. Results

The runs were the commands below, each started in a copy of `model/` and `tables/` taken at 20:21
UTC. `make ber-est-r1` and the like repeat them on the working tree.

```
cd <copy> && python3 -m model.ber est-r1 --workers 1 --minutes 170 --out build/ber-est
cd <copy> && python3 -m model.ber est-r2 --workers 1 --minutes 170 --out build/ber-est
cd <copy> && python3 -m model.ber est-r4 --workers 1 --minutes 170 --out build/ber-est
cd <copy> && python3 -m model.ber est-r8 --workers 2 --minutes 170 --out build/ber-est
```

They used seeds 221, 222, 224 and 228 and took 2,118 s, 3,344 s, 4,761 s and 3,825 s. Every point
reached its error target or its codeword limit. The SNR at a BLER of 0.01 is given below.

| Repetitions | Genie (dB) | Joint (dB) | Per-slot (dB) | Joint against genie | Target |
|-------------|------------------------|------------------------|------------------------|---------|--------|
| 1 | -4.45 (-4.74 to -4.02) | -1.70 (-2.13 to -1.11) | | 2.75 dB | missed |
| 2 | -9.55 (-9.85 to -9.09) | -6.45 (-6.70 to -6.07) | -6.22 (-6.52 to -5.80) | 3.10 dB | missed |
| 4 | -12.63 (-12.96 to -12.10) | -8.28 (-8.64 to -7.67) | -8.00 (-8.38 to -7.43) | 4.35 dB | missed |
| 8 | -15.62 (-15.84 to -15.26) | -10.14 (-10.47 to -9.69) | -9.71 (-9.88 to -9.41) | 5.48 dB | missed |

The points of the estimating receivers are given below as errors of the codewords run, with the
number of final slopes more than 500 Hz from the truth in parentheses. No error was undetected.

| SNR (dB) | R = 1 joint | R = 2 joint | R = 2 per-slot | R = 4 joint | R = 4 per-slot | R = 8 joint | R = 8 per-slot |
|----------|-------------|-------------|----------------|-------------|----------------|-------------|----------------|
| -12 | | | | | | 100 / 1,240 (40) | 152 / 1,240 (437) |
| -11 | | | | | | 53 / 2,000 (38) | 82 / 2,000 (571) |
| -10 | | | | 100 / 1,510 (55) | 124 / 1,510 (347) | 17 / 2,000 (10) | 39 / 2,000 (442) |
| -9 | | | | 42 / 2,000 (25) | 53 / 2,000 (338) | 4 / 2,000 (1) | 4 / 2,000 (356) |
| -8 | | 100 / 1,900 (55) | 118 / 1,900 (248) | 15 / 2,000 (11) | 20 / 2,000 (261) | | |
| -7 | | 46 / 2,000 (38) | 54 / 2,000 (173) | 6 / 2,000 (3) | 7 / 2,000 (176) | | |
| -6 | | 10 / 2,000 (14) | 15 / 2,000 (108) | 0 / 2,000 (1) | 1 / 2,000 (116) | | |
| -5 | | 2 / 2,000 (8) | 3 / 2,000 (79) | | | | |
| -4 | 85 / 2,000 (37) | 1 / 2,000 (3) | 2 / 2,000 (34) | | | | |
| -3 | 43 / 2,000 (19) | | | | | | |
| -2 | 27 / 2,000 (7) | | | | | | |
| -1 | 10 / 2,000 (3) | | | | | | |
| 0 | 3 / 2,000 (0) | | | | | | |

The genie gave the errors below.

| SNR (dB) | R = 1 | R = 2 | R = 4 | R = 8 |
|----------|-------|-------|-------|-------|
| -17 | | | | 100 / 1,520 |
| -16 | | | | 38 / 2,000 |
| -15 | | | | 7 / 2,000 |
| -14 | | | 100 / 1,580 | 3 / 2,000 |
| -13 | | | 30 / 2,000 | |
| -12 | | | 10 / 2,000 | |
| -11 | | 100 / 1,760 | 3 / 2,000 | |
| -10 | | 35 / 2,000 | | |
| -9 | | 10 / 2,000 | | |
| -8 | | 5 / 2,000 | | |
| -6 | 59 / 2,000 | | | |
| -5 | 41 / 2,000 | | | |
| -4 | 11 / 2,000 | | | |
| -3 | 7 / 2,000 | | | |
| -2 | 1 / 2,000 | | | |

Joint estimation is never worse than per-slot estimation. It has fewer errors at every point, and
at 8 repetitions from -12 to -10 dB the two intervals do not overlap (0.0085, 0.0053 to 0.0136,
against 0.0195, 0.0143 to 0.0265 at -10 dB).

The 1 % points of the first estimator, from the record of joint and per-slot estimation with the
same interpolation, are set against the second below.

| Repetitions | First, joint | First, per-slot | Second, joint | Gain on the better first |
|-------------|--------------|-----------------|---------------|--------------------------|
| 1 | 0.9 dB | | -1.70 dB | 2.6 dB |
| 2 | -2.5 dB | -2.5 dB | -6.45 dB | 4.0 dB |
| 4 | -3.4 dB | -3.9 dB | -8.28 dB | 4.4 dB |
| 8 | -2.8 dB | -5.3 dB | -10.14 dB | 4.8 dB |

Going from 2 to 8 repetitions now gains 3.7 dB at 1 % BLER instead of at most 2.8 dB, and joint
estimation gains 0.3 to 0.4 dB over per-slot estimation at 4 and 8 repetitions instead of losing up
to 2.5 dB.

## 3. Cause of the misses

The genie stays 2.75 to 5.5 dB ahead, and the distance grows with the repetition count because
the operating SNR falls. At 8 repetitions the joint receiver works near -10 dB, where one slot's
two DMRS symbols give a per-antenna estimate only about 3.8 dB above the noise. A short
attribution, with a copy of the model that took the true slope and, optionally, predicted each
slot's phase from the true slope instead of measuring it, gave the errors below on 400 codewords
at 8 repetitions and -12 dB (seeds 71 and 72, 200 codewords each, every receiver on the same
codewords). The script and the copy were not kept.

| Receiver | Errors | Final slopes off by more than 500 Hz |
|----------|--------|--------------------------------------|
| genie | 0 | 0 |
| joint | 30 | 7 |
| joint with the true slope | 10 | 0 |
| joint with the true slope and predicted slot phases | 2 | 0 |

At 4 repetitions and -9 dB (seed 73, 250 codewords) the same receivers gave 0, 5, 2 and 1 errors.
The true slope removes two thirds of the errors at 8 repetitions, so the offset estimate is the
largest part of the loss there. Its coarse part picks the wrong 1,000 Hz alias in early slots, and
a noisy slope turns the outer data symbols. Most of the rest is the phase of each slot, measured
from that slot's DMRS alone. The remaining difference to the genie is the estimate noise itself,
which in a faded codeword is large against the channel. Neither the slope nor the phase can be
estimated better from the DMRS of the slots received so far, because the soft bits of a slot are
formed before the later slots arrive.

Three different changes were tried on a copy of the model, each on the same codewords as the
unchanged estimator. None beat the estimator, so none was kept.

| Attempt | Reason | Point | Unchanged | Changed |
|---------|--------|-------|-----------|---------|
| Slot phase predicted from the previous slot of the group and the slope, then moved towards the measurement by a gain of 0, 1/2 or 1/(n + 1) | lower phase noise than one slot's measurement | R = 8, -14 dB, 120 codewords | 40 | 41, 36, 35 |
| same, gain 1/(n + 1) | | R = 8, -12 dB, 300 codewords | 30 | 33 |
| Equal slot weights instead of the weight of step 13 | test whether the weight costs | R = 8, -14 dB, 120 codewords | 40 | 35 |
| same | | R = 8, -12 dB, 300 codewords | 30 | 33 |
| MMSE weight of each antenna's estimate, P / (P + sigma_e^2) | keep faded antennas' estimate noise out of the MRC | R = 8, -13 dB, 200 codewords | 33 | 36 |

These comparisons ran before the relative slot weights of Section 4, with the absolute weights.
The best figures are those of the table of 1 % points above, and the three targets of 2, 4 and 8
repetitions and the one of a single slot stay missed, by 0.75 to 3.5 dB.

## 4. Relative slot weights

The first runs of the four commands, on a copy of 18:59 UTC, used the absolute weight f of the
estimate for every slot. At 1 and 2 repetitions they had many undetected errors (65 of 1,361 and
69 of 1,360 joint errors), against none with the genie. Every one of the 14 found in 400
single-slot codewords at -9 dB had all soft bits at zero. In a faded first slot the SNR estimate
rho reaches its floor of 1/256, f falls below 0.1 and rounds every soft bit to 0, and the polar
decoder returns a zero payload whose CRC passes. The weights are now relative to the user's last
slot (steps 12f and 13), which keeps the slot-to-slot weighting and never shrinks the whole user.
The fix also moved the 1 % point at 2 repetitions by 0.9 dB, probably because a faded first hop
had shrunk the soft bits of a good second hop as well.

| Repetitions | Joint before the fix | Joint after the fix | Undetected before | Undetected after |
|-------------|----------------------|---------------------|-------------------|------------------|
| 1 | -1.84 dB | -1.70 dB | 65 | 0 |
| 2 | -5.58 dB | -6.45 dB | 69 | 0 |
| 4 | -7.98 dB | -8.28 dB | 2 | 0 |
| 8 | -10.12 dB | -10.14 dB | 3 | 0 |

The runs before the fix are in `build/ber-est/before-fix`. Those of 4 and 8 repetitions were
stopped when the fix was made, after 1,480 and 1,290 codewords a point, and their figures come
from the partial output.

## 5. Not run or not checked

Only 300 ns, 300 Hz, QPSK, 14 symbols and A = 40 were run for the targets. The per-slot receiver
was not run at one slot, where it is the joint one. The genie and the estimating receivers saw
different codewords, so their difference carries the sampling error of both curves. The link
serializer, the bridge and the scheduler were not in the chain, and the RTL was not run, since it
does not implement the second estimator. The attribution and the attempts used 120 to 400
codewords a point, enough to show that none of the attempts is a large gain but not to rule out
one of a few tenths of a dB. The decoder returning a CRC-valid zero payload for all-zero soft bits
is a property of the decoder and the CRC, and it was not changed here.
