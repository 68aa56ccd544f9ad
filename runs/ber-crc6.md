# Undetected errors of CRC6 payloads, node decoder against plain list 4 and list 8

## 1. Method and configuration

Payloads of 12 to 19 bits carry CRC6 with three parity-check bits, so a list decoder that checks
several candidates against six CRC bits can pass a wrong payload. This run counts those blocks for
the node decoder that the RTL implements and for plain successive-cancellation list decoding with
4 and 8 paths. Each block draws A uniformly from 12 to 19 and a random payload, which is encoded by
the model's UCI encoder, sent as BPSK over white noise of variance 1 / SNR and given to the decoder
as round(4 x LLR) limited to -127 .. 127. The same soft bits are decoded by all three decoders. A
block error is a CRC failure or a CRC pass with a wrong payload, and the second kind is counted as
undetected. E is 72 (a format 4 or 4-symbol user) and 288 (format 3, 1 PRB, QPSK), and the SNR
points lie in the waterfall of each code.

The run was the command below, started at 19:05 UTC in a copy of `model/` and `tables/` taken from
the working tree (commit 76fd391 with the decoder's uncommitted node decoder, SHA-256 of
`model/decoder/polar.py` 490a120b...aff58). It used 2 worker processes and took 1,972 s. The seed
of each chunk of 250 blocks is `SeedSequence([612, case, point, chunk])`.

```
cd build/ber-dec/snapshot-1 && python3 -m model.decoder.bler --run crc6 --blocks 5000 --workers 2 --out ../crc6/crc6.txt
```

## 2. Results

Every point ran its 5,000 blocks. The intervals are 95 percent Wilson intervals.

| E   | SNR (dB) | Decoder | Errors | Undetected | Per block (95 % interval)  | Per error (95 % interval)  |
|-----|----------|---------|--------|------------|----------------------------|----------------------------|
|  72 |     -4.0 | node    |  2,689 |        171 | 0.0342 (0.0295 to 0.0396)  | 0.0636 (0.0550 to 0.0735)  |
|  72 |     -4.0 | L4      |  2,608 |        184 | 0.0368 (0.0319 to 0.0424)  | 0.0706 (0.0613 to 0.0810)  |
|  72 |     -4.0 | L8      |  2,157 |        282 | 0.0564 (0.0503 to 0.0631)  | 0.1307 (0.1172 to 0.1456)  |
|  72 |     -3.0 | node    |  1,743 |         94 | 0.0188 (0.0154 to 0.0230)  | 0.0539 (0.0443 to 0.0656)  |
|  72 |     -3.0 | L4      |  1,648 |         90 | 0.0180 (0.0147 to 0.0221)  | 0.0546 (0.0446 to 0.0667)  |
|  72 |     -3.0 | L8      |  1,197 |        151 | 0.0302 (0.0258 to 0.0353)  | 0.1262 (0.1085 to 0.1462)  |
|  72 |     -2.0 | node    |    867 |         57 | 0.0114 (0.0088 to 0.0147)  | 0.0657 (0.0511 to 0.0842)  |
|  72 |     -2.0 | L4      |    805 |         56 | 0.0112 (0.0086 to 0.0145)  | 0.0696 (0.0540 to 0.0893)  |
|  72 |     -2.0 | L8      |    557 |         83 | 0.0166 (0.0134 to 0.0205)  | 0.1490 (0.1219 to 0.1810)  |
|  72 |     -1.0 | node    |    292 |         18 | 0.0036 (0.0023 to 0.0057)  | 0.0616 (0.0393 to 0.0953)  |
|  72 |     -1.0 | L4      |    246 |         22 | 0.0044 (0.0029 to 0.0067)  | 0.0894 (0.0598 to 0.1317)  |
|  72 |     -1.0 | L8      |    138 |         28 | 0.0056 (0.0039 to 0.0081)  | 0.2029 (0.1443 to 0.2776)  |
| 288 |    -10.0 | node    |  2,609 |        153 | 0.0306 (0.0262 to 0.0358)  | 0.0586 (0.0503 to 0.0683)  |
| 288 |    -10.0 | L4      |  2,308 |        140 | 0.0280 (0.0238 to 0.0330)  | 0.0607 (0.0516 to 0.0712)  |
| 288 |    -10.0 | L8      |  1,840 |        221 | 0.0442 (0.0388 to 0.0503)  | 0.1201 (0.1060 to 0.1358)  |
| 288 |     -9.0 | node    |  1,598 |        104 | 0.0208 (0.0172 to 0.0251)  | 0.0651 (0.0540 to 0.0783)  |
| 288 |     -9.0 | L4      |  1,353 |         85 | 0.0170 (0.0138 to 0.0210)  | 0.0628 (0.0511 to 0.0770)  |
| 288 |     -9.0 | L8      |    945 |        136 | 0.0272 (0.0230 to 0.0321)  | 0.1439 (0.1230 to 0.1677)  |
| 288 |     -8.0 | node    |    736 |         46 | 0.0092 (0.0069 to 0.0123)  | 0.0625 (0.0472 to 0.0824)  |
| 288 |     -8.0 | L4      |    584 |         42 | 0.0084 (0.0062 to 0.0113)  | 0.0719 (0.0536 to 0.0958)  |
| 288 |     -8.0 | L8      |    355 |         40 | 0.0080 (0.0059 to 0.0109)  | 0.1127 (0.0839 to 0.1498)  |
| 288 |     -7.0 | node    |    196 |          8 | 0.0016 (0.0008 to 0.0032)  | 0.0408 (0.0208 to 0.0785)  |
| 288 |     -7.0 | L4      |    143 |          7 | 0.0014 (0.0007 to 0.0029)  | 0.0490 (0.0239 to 0.0976)  |
| 288 |     -7.0 | L8      |     58 |          9 | 0.0018 (0.0010 to 0.0034)  | 0.1552 (0.0838 to 0.2693)  |

Pooled over the four points of each code, the share of block errors that pass the CRC is as
follows.

| E   | Node                                 | L4                                   | L8                                   |
|-----|--------------------------------------|--------------------------------------|--------------------------------------|
|  72 | 340 / 5,591 = 0.061 (0.055 to 0.067) | 352 / 5,307 = 0.066 (0.060 to 0.073) | 544 / 4,049 = 0.134 (0.124 to 0.145) |
| 288 | 311 / 5,139 = 0.061 (0.054 to 0.067) | 274 / 4,388 = 0.062 (0.056 to 0.070) | 406 / 3,198 = 0.127 (0.116 to 0.139) |

The blocks were decoded in pairs, so the disagreements between the node decoder and plain list 4
can be counted directly. They are given below for E = 288.

| SNR (dB) | Node fails, L4 decodes | L4 fails, node decodes | Undetected by node only | Undetected by L4 only |
|----------|------------------------|------------------------|-------------------------|-----------------------|
|    -10.0 |                    420 |                    119 |                      30 |                     7 |
|     -9.0 |                    350 |                    105 |                      24 |                     7 |
|     -8.0 |                    211 |                     59 |                      16 |                     5 |
|     -7.0 |                     72 |                     19 |                       3 |                     0 |

## 3. Findings

The node decoder passes a wrong payload on about 6 percent of its block errors, the same share as
plain list 4, and list 8 doubles it to about 13 percent. This follows from the code: every
candidate that reaches the CRC check passes it with a probability near 2^-6, and eight paths offer
twice the candidates. The share shows no trend with A over 12 to 19 (between 5 and 10 percent
for list 4 at every A and both values of E). Per block, the undetected rate is highest in the
waterfall, about 0.03 at a BLER of one half, and falls to about 0.002 at a BLER of 1 to 4 percent.
There the three decoders do not differ beyond their intervals, because list 8 has fewer errors but
passes more of them.

The node decoder has more block errors than plain list 4 on these codes. At E = 288 it loses 211
blocks that list 4 decodes at -8 dB and wins 59, and interpolated along the list 4 curve that is
about 0.3 dB. At E = 72 the loss is about 0.1 dB (-3 dB and -2 dB). The bounded path forks of the
node decoder are the likely cause, which was not checked.

The run record of format 4 users sharing one PRB gives about one in ten through the whole
receiver (plain list 4, A = 16, E = 144 and 72), from single points such as 12 of 103. Pooled over
all twenty-four of its points, its tables give 120 undetected errors in 1,845 (0.065, interval
0.055 to 0.077), which agrees with this run.

## 4. Not run or not checked

Only two values of E and AWGN were run, not the receiver chain, and no point lies below a BLER of
about 1 percent. The node decoder was still being changed when its copy was taken, so a later
change to its fork limits needs this run again. The committed `model/decoder/bler.py` differs from
the copy that ran only in the wrapping of one line. The outcomes were kept as counts per payload
size and as paired counts, in `build/ber-dec/crc6/crc6.json`, which is not committed.
