# Reed-Muller decoder by fast Hadamard transform, out of context

## 1. Cause and fix

At 61.44 MHz the decoder has 23,000 dec_clk cycles for a slot of finishing users, about 1,400 a
record when sixteen 1-PRB users end together. The Reed-Muller decoder scored one message a cycle,
so a record of A = 11 and E = 288 took 2,360 cycles and sixteen of them 37,760. The scoring was
replaced by a 32-point Walsh-Hadamard transform for each combination of basis columns 6 to 10,
streamed two bins a cycle, with a maximum search that keeps the old tie rule (the smallest message
wins). The decoded message is unchanged on every input, ties included. The record now takes 877
cycles, and sixteen take 14,032.

## 2. Commands

Both builds used the decoder's synthesis steps (`synth_ecp5 -nowidelut`, classic ABC with
`abc -lut 4 -dress`) and `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context` with an
SDC clock of 12.195 ns (82 MHz) on `clk`, yosys 0.69 and nextpnr-ecp5 0.11.1. The new module is
built by `make decoder-rm-ooc` (seed 1), which fails when the clock misses 82 MHz. Seeds 2 to 4
were run with the same command line on the same netlist. The earlier module was taken from the
commit c666299 with `git show` and run through the same commands in a scratch folder.

```
Info: 	          TRELLIS_FF:     863/  83640     1%
Info: 	        TRELLIS_COMB:    1344/  83640     1%
Info: 	        TRELLIS_RAMW:      10/  10455     0%
Info: Max frequency for clock 'clk': 166.83 MHz (PASS at 82.00 MHz)
```

## 3. Results

The two modules compare as follows, each at seed 1 unless stated.

| Figure                                   | Exhaustive score | Transform              |
|------------------------------------------|------------------|------------------------|
| decoder_rm cycles, start to done, A = 11 | 2,053            | 570                    |
| decoder_rm cycles, A = 3 to 6            | 13 to 69         | 74                     |
| Record cycles, A = 11, E = 288           | 2,360            | 877                    |
| LUTs (TRELLIS_COMB)                      | 1,322            | 1,344                  |
| Registers                                | 306              | 863                    |
| Distributed RAM (TRELLIS_RAMW)           | 0                | 10                     |
| Maximum frequency (82 MHz constraint)    | 142.43 MHz       | 166.83 MHz             |
| Seeds 2, 3 and 4                         | not run          | 185.56, 178.44, 180.51 MHz |

The worst path of the new module runs from the chosen candidate's message through the 27-bit key
comparison to the enable of the best-key register (5.99 ns, 3.62 ns of it routing).

The LUT count did not fall. The transform, its commutators and the search take about 670 LUTs,
and the rest goes to the 32-to-1 selection that writes one code bit's sum and basis row into its
bin each cycle (22 bits, about 540 LUTs, measured by replacing the selection with a constant in a
scratch copy). The selection exists because the sums and rows arrive in parallel from the loader
and the bin order of the standard basis is not an affine function of the row index.

## 4. Not run or not checked

Only the module alone was placed. The whole decoder and the device route were not rerun, and the
82 MHz figure holds out of context only. Hold timing was not checked. The cycle counts were
measured in Verilator (`tests/decoder/test_reed_muller_fht.py`), and the record count of the whole
decoder was checked by the decoder acceptance testbench on the Reed-Muller group. A run of 258 of
the same vectors (A = 0 to 11, restarts included) in Icarus gave the same messages and cycle
counts, but that run is not part of any target.
