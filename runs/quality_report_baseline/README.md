# Quality report baseline

The quality report may grow the statistics unit and the output framer by
under a tenth each, in LUT and in flip-flops, with no new block RAM and no new
multiplier. These are the figures that the growth is judged against, taken at
release 1.0 (commit `8914ff3`) before any RTL of the report was written.

Each module was synthesized and placed and routed alone by
`tb/unit/timing UNIT SEED` on seeds 1, 2 and 3 (Yosys 0.69, nextpnr-ecp5
0.11.1, heap placer, router2, 133.33 MHz target on the core clock and
200 MHz on `tx_clk`). COMB counts LUT4 cells and carry halves as nextpnr
reports them after packing, and RAMW the LUT RAM write cells. The cell counts
do not depend on the seed.

| Module | Part of | COMB | FF | RAMW | EBR | MULT18 | fmax seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| `stats_select` | statistics unit | 1,885 | 1,530 | 0 | 1 | 6 | 138.9 | 139.4 | 135.4 |
| `core_out_seq` | output sequencer | 512 | 300 | 0 | 0 | 0 | 154.4 | 150.7 | 143.7 |
| `readout_dsp` | block writer path (with the interpolator and calibration of one lane) | 3,670 | 2,926 | 153 | 2 | 36 | 155.7 | 160.2 | 159.9 |
| `tx_link` | output buffer, framing and gearing | 3,495 | 3,666 | 0 | 8 | 0 | core 143.2, tx 196.3 | core 151.5, tx 190.5 | core 140.8, tx 190.2 |

The fmax columns are in MHz on `clk` (the core clock of the unit) unless
named. Synthesis alone gives, in Yosys cells, 1,329 LUT4 and 239 CCU2C for
`stats_select`, 172 and 135 for `core_out_seq`, 1,122 and 718 for
`readout_dsp` and 3,365 and 48 for `tx_link`.

The output framer is the sequencer, the block writer and the transmitter's
framing. The block writer (header word, CRC and output buffer write) is the
last stage of `readout_dsp` and was not synthesized apart from the lane, so
its growth will be read from `readout_dsp` as a whole, and the framer total is
taken over `core_out_seq` and `tx_link` (4,007 COMB, 3,966 FF), to which the
new report writer is added. Under a tenth then means at most 188 COMB and
152 FF for the statistics unit and at most 400 COMB and 396 FF for the
framer.

`tx_link` misses its 200 MHz out-of-context target on `tx_clk` on every seed
(a 5.09 to 5.26 ns route into the output stage), as it did at release 1.0,
and meets `tx_clk` in the whole design on all four seeds (run record "Release
1.0"). The gearboxes and edge clock cells are cut off in these runs, so no
edge clock path is timed.
