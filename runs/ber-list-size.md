# Block error rate of the node decoder against plain list 4 and list 8

## 1. Method and configuration

The decoder RTL decodes nodes of the code tree with a bounded number of path forks (the node
decoder), and keeps four paths. `model.decoder.decode_record` selects the node decoder when no list
size is given, and plain successive-cancellation list decoding when a list size is given, so the
same handoff record can be decoded all three ways. This run takes the 2-repetition case of the run
record "Block error rate of joint and per-slot estimation, format 3, 1 PRB" (format 3, 1 PRB, 14
symbols, QPSK, A = 40, E = 288, `llr_shift` 12, joint receiver) with its own seed, 105, and decodes
every record with the node decoder, with L = 4 and with L = 8. The three columns therefore come
from the same received codewords. A point stops when every decoder has 100 errors, or at 2,000
codewords. A = 40 carries CRC11.

## 2. Run 2: node decoder, list 4 and list 8

The run was the command below, started at 19:05 UTC in a copy of `model/` and `tables/` taken from
the working tree (commit 76fd391 with the decoder's uncommitted node decoder, SHA-256 of
`model/decoder/polar.py` 490a120b...aff58).

```
cd build/ber-dec/snapshot-1 && python3 -m model.ber list-size --workers 2 --out ../list-size
```

`make ber-list-size BER_WORKERS=2` repeats it on the working tree. It took 2,898 s, and every point
reached its error target or its codeword limit. The results are given below. No undetected error
occurred with any decoder.

| SNR (dB) | Node errors | BLER (95 % interval)   | L4 errors  | BLER (95 % interval)   | L8 errors  | BLER (95 % interval)   |
|----------|-------------|------------------------|------------|------------------------|------------|------------------------|
|     -9.0 |   116 / 130 | 0.892 (0.827 to 0.935) |  114 / 130 | 0.877 (0.809 to 0.923) |  107 / 130 | 0.823 (0.748 to 0.879) |
|     -8.0 |   111 / 150 | 0.740 (0.664 to 0.804) |  110 / 150 | 0.733 (0.657 to 0.798) |  104 / 150 | 0.693 (0.615 to 0.762) |
|     -7.0 |   108 / 220 | 0.491 (0.426 to 0.557) |  108 / 220 | 0.491 (0.426 to 0.557) |  103 / 220 | 0.468 (0.403 to 0.534) |
|     -6.0 |   118 / 400 | 0.295 (0.252 to 0.341) |  114 / 400 | 0.285 (0.243 to 0.331) |  101 / 400 | 0.253 (0.212 to 0.297) |
|     -5.0 |   121 / 890 | 0.136 (0.115 to 0.160) |  112 / 890 | 0.126 (0.106 to 0.149) |  100 / 890 | 0.112 (0.093 to 0.135) |
|     -4.0 |  113 / 2000 | 0.057 (0.047 to 0.067) | 105 / 2000 | 0.052 (0.044 to 0.063) |  83 / 2000 | 0.042 (0.034 to 0.051) |
|     -3.0 |   46 / 2000 | 0.023 (0.017 to 0.031) |  40 / 2000 | 0.020 (0.015 to 0.027) |  35 / 2000 | 0.018 (0.013 to 0.024) |
|     -2.0 |   12 / 2000 | 0.006 (0.003 to 0.010) |  12 / 2000 | 0.006 (0.003 to 0.010) |  10 / 2000 | 0.005 (0.003 to 0.009) |
|     -1.0 |    4 / 2000 | 0.002 (0.001 to 0.005) |   3 / 2000 | 0.002 (0.001 to 0.004) |   3 / 2000 | 0.002 (0.001 to 0.004) |
|      0.0 |    1 / 2000 | 0.001 (0.000 to 0.003) |   0 / 2000 | 0.000 (0.000 to 0.002) |   0 / 2000 | 0.000 (0.000 to 0.002) |
|      1.0 |    0 / 2000 | 0.000 (0.000 to 0.002) |   0 / 2000 | 0.000 (0.000 to 0.002) |   0 / 2000 | 0.000 (0.000 to 0.002) |

## 3. Findings

The node decoder has slightly more errors than plain list 4 at every point of the waterfall from
-6 dB to -3 dB, for example 121 against 112 at -5 dB and 113 against 105 at -4 dB. Measured along
the slope of the list 4 curve that is about 0.1 dB (0.10 dB at -5 dB, 0.08 dB at -4 dB). The
intervals overlap at every point, and because per-codeword outcomes were not kept the paired
difference cannot be tested. Eight paths gain 0.13 dB at -5 dB and 0.24 dB at -4 dB over plain list
4, in line with the 0.15 dB of run 1, so the node decoder as built is about 0.2 to 0.3 dB behind
plain list 8 on this code.

These losses remain small next to the losses of the channel estimate, so the decoder is not what
limits the receiver's BLER at A = 40. On the CRC6 codes the node decoder costs more, about 0.1 to
0.3 dB against plain list 4 on AWGN, as given in the run record "Undetected errors of CRC6
payloads, node decoder against plain list 4 and list 8".

## 4. Run 1: list 8 against list 4 (history)

The first run of this record compared plain list 8 with the list 4 decoder that the RTL then had,
which decoded in the same way as today's plain list 4. It was the command below, started in a copy
of `model/` and `tables/` taken at 09:52 UTC, with one worker, and took 5,938 s. Every point reached
its error target or its codeword limit, and no undetected error occurred.

```
cd build/ber/snapshot && python3 -m model.ber list-size --workers 1 --minutes 133 --out ../full
```

| SNR (dB) | L4 errors | BLER (95 % interval)   | L8 errors | BLER (95 % interval)   |
|----------|-----------|------------------------|-----------|------------------------|
|     -9.0 | 110 / 130 | 0.846 (0.774 to 0.898) | 107 / 130 | 0.823 (0.748 to 0.879) |
|     -8.0 | 107 / 150 | 0.713 (0.636 to 0.780) | 103 / 150 | 0.687 (0.609 to 0.755) |
|     -7.0 | 110 / 220 | 0.500 (0.434 to 0.566) | 103 / 220 | 0.468 (0.403 to 0.534) |
|     -6.0 | 113 / 370 | 0.305 (0.261 to 0.354) | 101 / 370 | 0.273 (0.230 to 0.321) |
|     -5.0 | 114 / 850 | 0.134 (0.113 to 0.159) | 102 / 850 | 0.120 (0.100 to 0.144) |
|     -4.0 | 87 / 2000 | 0.043 (0.035 to 0.053) | 72 / 2000 | 0.036 (0.029 to 0.045) |
|     -3.0 | 38 / 2000 | 0.019 (0.014 to 0.026) | 33 / 2000 | 0.017 (0.012 to 0.023) |
|     -2.0 |  9 / 2000 | 0.004 (0.002 to 0.009) |  7 / 2000 | 0.004 (0.002 to 0.007) |
|     -1.0 |  1 / 2000 | 0.001 (0.000 to 0.003) |  1 / 2000 | 0.001 (0.000 to 0.003) |
|      0.0 |  0 / 2000 | 0.000 (0.000 to 0.002) |  0 / 2000 | 0.000 (0.000 to 0.002) |
|      1.0 |  0 / 2000 | 0.000 (0.000 to 0.002) |  0 / 2000 | 0.000 (0.000 to 0.002) |

Eight paths removed 8 to 17 percent of the errors of four paths at every point of the waterfall,
about 0.15 dB along the slope of the curve, which agreed with the 0.2 dB that the decoder
specification gives for its long codes on AWGN.

## 5. Not run or not checked

Only the 2-repetition, 1-PRB case with A = 40 was run through the receiver. The per-codeword pairs
were not recorded in either run. The model changed between the two runs, so run 2 does not
repeat the list 4 column of run 1 exactly (at -4 dB 105 of 2,000 against 87 of 2,000), and the
two runs should only be compared within themselves. The node decoder was still being changed when
its copy was taken, and a later change to its fork limits needs run 2 again.
