# Second estimator over the received level

## 1. Method

The run checks that the soft-bit scale of the second estimator (Receiver specification, estimator
section, "Noise and soft-bit scale") holds the error rate at any received level without a host
setting. The chain, channel, error counting and interval are those of the run record "Block error
rate of the second estimator against the genie", Section 1, with the joint receiver only. The
level is the RMS of the whole antenna window against a full-scale complex tone before the 16-bit
quantization (`model.channel.mix`), so at these SNRs it is mostly the level of the noise.

All curves of one repetition count share their random stream (`Curve.stream`). Every level
therefore sees the same payloads, channels and noise, scaled differently, and the curves differ
only by the fixed-point arithmetic. The user is the 1-PRB format 3 user of that record, with 2
repetitions at -60, -35 and -10 dBFS (50 dB) and 8 repetitions at -60 and -10 dBFS. Each point ran
1,000 codewords.

## 2. Results

The run was the command below, started in a copy of `model/` and `tables/` taken at 20:21 UTC,
which holds the relative slot weights. It took 2,946 s.

```
cd <copy> && python3 -m model.ber est-level --workers 1 --minutes 170 --out build/ber-est
```

`make ber-est-level` repeats it on the working tree. The errors of 1,000 codewords at each level
are given below.

| SNR (dB) | R = 2, -60 dBFS | R = 2, -35 dBFS | R = 2, -10 dBFS | R = 8, -60 dBFS | R = 8, -10 dBFS |
|----------|-----------------|-----------------|-----------------|-----------------|-----------------|
|    -11.0 |                 |                 |                 |              27 |              27 |
|    -10.0 |                 |                 |                 |               8 |               4 |
|     -7.0 |              22 |              20 |              20 |                 |                 |
|     -6.0 |               5 |               5 |               6 |                 |                 |
|     -5.0 |               1 |               1 |               1 |                 |                 |

The mean decoder input magnitude was the same at every level to within 0.1 (6.8, 8.3 and 9.8 to 9.9
at 2 repetitions, 8.7 and 11.0 at 8), and no soft bit reached 127. The SNR at a BLER of 0.01, from
`python3 -m model.ber --crossing build/ber-est/est-level.json`, is given below with the range
that the ends of the 95 % intervals give.

| Curve          | SNR at 0.01 (dB) | 95 % range       |
|----------------|------------------|------------------|
| R = 2, -60 dBFS |           -6.47 | -6.80 to -5.79   |
| R = 2, -35 dBFS |           -6.50 | -6.86 to -5.79   |
| R = 2, -10 dBFS |           -6.42 | -6.83 to -5.68   |
| R = 8, -60 dBFS |          -10.18 | -10.59 to above -10 |
| R = 8, -10 dBFS |          -10.48 | -10.75 to above -10 |

## 3. Findings

The 1 % point moves by 0.08 dB over 50 dB of level at 2 repetitions and by 0.30 dB between -60 and
-10 dBFS at 8 repetitions, inside the 0.5 dB of the target. The two R = 8 curves differ only at -10
dB, by 8 against 4 errors on the same codewords. The specification states -60 to -10 dBFS as the
range of the scale.

A first run of the same command on the estimator before the relative slot weights (copy of 19:32
UTC, `build/ber-est/before-fix/est-level.md`) gave the same picture, with 29, 28 and 26 errors at
-7 dB and 32 and 29 errors at -11 dB, and three undetected errors that the weight fix removed.

Before the second estimator, the host set `llr_shift` for each user from its level, and a 1-PRB
user above about 29,600 grid units an antenna could not be brought into range at any setting
(Receiver specification, combiner section, "Soft-bit scale"), which is why every case file runs at
-24 dBFS.

## 4. Not run or not checked

Levels below -60 dBFS and above -10 dBFS were not run as error-rate points. A smoke check of 60
codewords at 2 repetitions and -6 dB, with a script that was not kept and the estimator before the
weight fix, gave a mean decoder input magnitude of 6.04 from -55 to -10 dBFS, 5.95 at -70 dBFS and
6.02 at -5 dBFS, and no error at any level. Levels were changed for the whole window only, so users
of different levels in one grid were not run. Format 4, wider users and other SNRs were not run at
several levels.
