# Block error rate of format 3 on 16 PRBs with 2 repetitions

## 1. Method and configuration

The chain, channel, error counting and interval are those of the run record "Block error rate of
joint and per-slot estimation, format 3, 1 PRB", Section 1. Here a point stops at 60 errors or 600
codewords, in chunks of 4.

The user is format 3 with 16 PRBs, 14 symbols, no additional DMRS, QPSK and A = 1,000 bits. E =
4,608, so the UCI is sent as two polar code blocks (A >= 360 and E >= 1,088), each with K = 511 and
E_r = 2,304 repeated onto N = 1,024. startingPRB is 0 and secondHopPRB 35, the case of finding R1 in
the design review, so the two hop groups together span 32 PRBs of the 51-PRB carrier and each slot's
PRB map holds 16 of them. `llr_shift` is 10 and the list size 4. The receiver is the joint one. With
2 repetitions each hop group holds one slot, so it does not differ from the per-slot receiver.

## 2. Results

The run was the command below, started in a copy of `model/` and `tables/` taken at 09:52 UTC.

```
cd build/ber/snapshot && python3 -m model.ber wide --workers 1 --minutes 133 --out ../full
```

`make ber-wide BER_WORKERS=1 BER_MINUTES=133` repeats it on the working tree. It took 4,642 s for
3,216 codewords, and every point reached its error target or its codeword limit. The results are
given below.

| SNR (dB) | joint errors | BLER (95 % interval)   | undet. |
|----------|--------------|------------------------|--------|
|     -8.0 |      60 / 60 | 1.000 (0.940 to 1.000) |      0 |
|     -7.5 |      60 / 60 | 1.000 (0.940 to 1.000) |      0 |
|     -7.0 |      60 / 64 | 0.938 (0.850 to 0.975) |      0 |
|     -6.5 |      60 / 80 | 0.750 (0.645 to 0.832) |      0 |
|     -6.0 |      60 / 96 | 0.625 (0.525 to 0.715) |      0 |
|     -5.5 |     60 / 168 | 0.357 (0.289 to 0.432) |      0 |
|     -5.0 |     60 / 288 | 0.208 (0.165 to 0.259) |      0 |
|     -4.5 |     56 / 600 | 0.093 (0.073 to 0.119) |      0 |
|     -4.0 |     20 / 600 | 0.033 (0.022 to 0.051) |      0 |
|     -3.5 |      4 / 600 | 0.007 (0.003 to 0.017) |      0 |
|     -3.0 |      2 / 600 | 0.003 (0.001 to 0.012) |      0 |

## 3. Findings

The waterfall runs from -7 dB to -3.5 dB, and a BLER of 0.1 is reached at about -4.5 dB. That is
within a few tenths of a dB of the 1-PRB user with A = 40 and 2 repetitions, although the code rate
here is 0.22 against 0.18 and the UCI is split into two blocks that must both pass. The 16 PRBs span
5.76 MHz, many times the coherence bandwidth of a 300 ns channel, so each codeword sees a nearly
average channel and the curve is steep.

No undetected error occurred, as expected with CRC11 on both blocks. With `llr_shift` 10 the mean
magnitude of the decoder input rises from 21 to 40 across the grid and almost no input reaches 127,
so the shift could be one lower without saturating. The inter-slot hopping from PRB 0 to PRB 35 was
carried by the per-slot PRB map without any loss.

## 4. Not run or not checked

Only the joint receiver, list size 4 and 2 repetitions were run. A 16-PRB user with 4 or 8
repetitions, pi/2-BPSK, additional DMRS, other payload sizes and the other PRB counts of the inverse
DFT plans were not run. The link serializer, the bridge and the scheduler were not in the chain. The
copy of the harness used by this run had no slope-off column, which the committed harness adds, and
otherwise decodes in the same way. Later changes to the decoder model do not alter the decoded
payloads (see the run record of joint and per-slot estimation, Section 5).

## 5. Second estimator and the delay ramp

The user was run again with the second estimator of the Receiver specification (estimator
section, "Second algorithm"), once with the plain 12-subcarrier mean of each PRB and once with the
model's `ramp` option, which removes a delay ramp taken from the adjacent-subcarrier correlation
summed over every DMRS of the user so far before the mean and puts it back afterwards. Both
receivers saw the same codewords. `llr_shift` is 0 and unused. A point stopped at 40 errors in both
receivers or 160 codewords, in chunks of 4. The first run of the command, with points from -6 to
-4 dB, had no error at all without the ramp, so the points were moved down and the run repeated.
The run below was started in a copy of `model/` and `tables/` taken at 21:37 UTC and took 540 s
with seed 212.

```
cd <copy> && python3 -m model.ber est-wide --workers 1 --minutes 80 --out build/ber-est
```

`make ber-est-wide` repeats it on the working tree. The errors and BLER are given below.

| SNR (dB) | Mean of each PRB | BLER (95 % interval) | With the ramp | BLER (95 % interval) |
|----------|------------------|----------------------|---------------|----------------------|
|    -10.0 |          43 / 52 | 0.827 (0.703 to 0.906) |       48 / 52 | 0.923 (0.818 to 0.970) |
|     -9.0 |          42 / 96 | 0.438 (0.343 to 0.537) |       61 / 96 | 0.635 (0.536 to 0.725) |
|     -8.0 |         13 / 160 | 0.081 (0.048 to 0.134) |      49 / 160 | 0.306 (0.240 to 0.382) |
|     -7.0 |          0 / 160 | 0.000 (0.000 to 0.023) |       4 / 160 | 0.025 (0.010 to 0.063) |
|     -6.0 |          0 / 160 | 0.000 (0.000 to 0.023) |       1 / 160 | 0.006 (0.001 to 0.035) |

The ramp loses about 0.7 dB. By an estimate that was not measured, the correlation of single
subcarriers at -8 dB, summed over 1,528 adjacent pairs a slot, has a phase noise of about 0.13 rad
against a ramp of 0.057 rad for the 300 ns profile, so the removed ramp is mostly noise and turns
the outer subcarriers of every PRB.
The ramp is therefore not part of the second estimator, as the design review's finding R10
requires.

The 10 % point moved from about -4.5 dB with the first estimator (Section 2) to about -8.1 dB,
3.6 dB lower. No undetected error occurred and no soft bit reached 127 at the decoder input. Only
160 codewords a point were run, so the 1 % point below -7 dB was not resolved, and 4 and 8
repetitions were not run with 16 PRBs.
