# Block error rate of the one-DMRS configuration at the edges of its offset range

## 1. Method and configuration

The chain, channel, error counting and interval are those of the run record "Block error rate of
joint and per-slot estimation, format 3, 1 PRB", Section 1, with at most 800 codewords a point. The
per-slot receiver and the "slope off" column are defined there too.

A 4-symbol PUCCH has one DMRS symbol (symbol 1 of the PUCCH), so the estimator measures no slope
within a slot. Its slope is zero in the first slot of each hop group and then comes from the
residual over the 28 symbols between slots of a group, which the estimator specification limits to
500 Hz. The run takes offsets of -470 Hz and +470 Hz (inside each edge), -530 Hz and +530 Hz (just
outside), and 0 Hz as the reference. The user is format 3 with 2 PRBs, 4 symbols starting at symbol
0, QPSK, 8 repetitions and A = 20 (CRC11, K = 31, E = 144, N = 128), with `llr_shift` 9 and list
size 4.

## 2. Results

The run was the command below, started in a copy of `model/` and `tables/` taken at 09:52 UTC.

```
cd build/ber/snapshot2 && python3 -m model.ber one-dmrs --workers 2 --minutes 118 --out ../full
```

`make ber-one-dmrs BER_WORKERS=2 BER_MINUTES=118` repeats it on the working tree. It took 4,174 s,
and every point reached its error target or its codeword limit. The joint receiver gave the errors,
blocks and BLER below, with the 95 % interval in parentheses.

| Offset  | -12 dB                            | -10 dB                            | -8 dB                             | -6 dB                            |
|---------|-----------------------------------|-----------------------------------|-----------------------------------|----------------------------------|
| 0 Hz    | 104 / 110, 0.945 (0.886 to 0.975) | 104 / 200, 0.520 (0.451 to 0.588) | 102 / 690, 0.148 (0.123 to 0.176) | 15 / 800, 0.019 (0.011 to 0.031) |
| -470 Hz | 109 / 120, 0.908 (0.843 to 0.948) | 102 / 190, 0.537 (0.466 to 0.606) | 100 / 570, 0.175 (0.146 to 0.209) | 14 / 800, 0.018 (0.010 to 0.029) |
| +470 Hz | 107 / 120, 0.892 (0.823 to 0.936) | 102 / 160, 0.637 (0.561 to 0.708) | 102 / 560, 0.182 (0.152 to 0.216) | 17 / 800, 0.021 (0.013 to 0.034) |
| -530 Hz | 103 / 110, 0.936 (0.874 to 0.969) | 100 / 160, 0.625 (0.548 to 0.696) | 101 / 540, 0.187 (0.156 to 0.222) | 22 / 800, 0.028 (0.018 to 0.041) |
| +530 Hz | 108 / 120, 0.900 (0.833 to 0.942) | 100 / 170, 0.588 (0.513 to 0.659) | 101 / 600, 0.168 (0.141 to 0.200) | 16 / 800, 0.020 (0.012 to 0.032) |

The per-slot receiver, on the same codewords, gave the results below. With one DMRS symbol it has no
slope at all, because every slot is treated as the first of its hop group.

| Offset  | -12 dB                            | -10 dB                            | -8 dB                             | -6 dB                            |
|---------|-----------------------------------|-----------------------------------|-----------------------------------|----------------------------------|
| 0 Hz    | 108 / 110, 0.982 (0.936 to 0.995) | 152 / 200, 0.760 (0.696 to 0.814) | 184 / 690, 0.267 (0.235 to 0.301) | 43 / 800, 0.054 (0.040 to 0.072) |
| -470 Hz | 118 / 120, 0.983 (0.941 to 0.995) | 150 / 190, 0.789 (0.726 to 0.841) | 195 / 570, 0.342 (0.304 to 0.382) | 47 / 800, 0.059 (0.044 to 0.077) |
| +470 Hz | 119 / 120, 0.992 (0.954 to 0.999) | 129 / 160, 0.806 (0.738 to 0.860) | 206 / 560, 0.368 (0.329 to 0.409) | 46 / 800, 0.058 (0.043 to 0.076) |
| -530 Hz | 107 / 110, 0.973 (0.923 to 0.991) | 132 / 160, 0.825 (0.759 to 0.876) | 169 / 540, 0.313 (0.275 to 0.353) | 48 / 800, 0.060 (0.046 to 0.079) |
| +530 Hz | 117 / 120, 0.975 (0.929 to 0.991) | 129 / 170, 0.759 (0.689 to 0.817) | 182 / 600, 0.303 (0.268 to 0.341) | 50 / 800, 0.062 (0.048 to 0.081) |

The number of codewords whose final slope was more than 500 Hz from the true offset, for the joint
receiver, is given below.

| Offset  | -12 dB   | -10 dB    | -8 dB     | -6 dB     |
|---------|----------|-----------|-----------|-----------|
| 0 Hz    | 33 / 110 |  41 / 200 |  33 / 690 |   5 / 800 |
| -470 Hz | 54 / 120 |  85 / 190 | 213 / 570 | 254 / 800 |
| +470 Hz | 57 / 120 |  61 / 160 | 218 / 560 | 233 / 800 |
| -530 Hz | 72 / 110 | 103 / 160 | 336 / 540 | 550 / 800 |
| +530 Hz | 72 / 120 |  95 / 170 | 374 / 600 | 563 / 800 |

## 3. Findings

The edge of the range is not a cliff for this configuration. Inside and outside each edge the BLER
intervals overlap at every SNR, for example 0.018 and 0.021 at -470 Hz and +470 Hz against 0.028 and
0.020 at -530 Hz and +530 Hz, all at -6 dB. The slope did alias, as the estimator specification
predicts. Outside the edge 550 and 563 of 800 codewords ended with a slope about 1,000 Hz from the
truth at -6 dB, and inside it 254 and 233 did too, because noise moves the first linked residual
across the half turn. An alias of 1,000 Hz adds 0.036 turn a symbol, and the data symbols of a
4-symbol PUCCH lie at most two symbols from the DMRS (symbol 1), so the error is at most 0.071 turn
(26 degrees). QPSK survives that with a small loss, which the run does not resolve against the other
costs of the edge offsets.

The joint receiver is better than the per-slot one at every offset and SNR, by about 1 dB at a BLER
of 0.2 (for example 0.148 against 0.267 at -8 dB and 0 Hz), because the store averages the one DMRS
symbol of each slot over up to four slots of the hop group.

Even at 0 Hz, 33 of 110 codewords at -12 dB ended with a slope off by more than 500 Hz, so the
inter-slot residual of a noisy slot is enough to move the slope to an alias. This is the same
mechanism as in the 14-symbol case of the run record of joint and per-slot estimation, where its
cost is much larger.

## 4. Not run or not checked

Offsets further out (for example 1,000 Hz, where the alias is 0 Hz) and the other DMRS
configurations of the estimator's range table were not run. Only 8 repetitions were run, so a hop
group always had four slots. The 14-symbol configuration outside its 2,000 Hz range was not run. The
link serializer, the bridge and the scheduler were not in the chain.

## 5. Later records

The results above are those of the first estimator, which the RTL still implements. The second
estimator of the Receiver specification has no coarse slope with one DMRS symbol either, and its
stated range for the 4-symbol configuration is 375 Hz. The run record "Second estimator at the
edges of the offset range" shows that edge, with the edges of five configurations with two or four
DMRS symbols.
