# Output framer growth for the quality report

The quality report adds a writer (`report_writer`) and changes three units of
the output framer: the output sequencer (`core_out_seq`) assigns and starts
the report and frees its set, readout lane 1 (`readout_dsp`) takes the report
words into its block writer in front of the word stage, and the transmitter
(`tx_link`) fetches a report as 52 groups. The specification's limit for the
framer is a growth of under a tenth in LUT and flip-flops over release 1.0.

Each unit was placed and routed alone with `tb/unit/timing UNIT SEED`
(133.3 MHz core and 200 MHz transmit targets, heap placer, one thread) on
seeds 1 to 3, before the change on the release 1.0 RTL and after it. Cell
counts come from the routed report and are the same on every seed.

| Unit | LUT before | LUT after | FF before | FF after | fmax before, seeds 1/2/3 (MHz) | fmax after, seeds 1/2/3 (MHz) |
|---|---|---|---|---|---|---|
| `core_out_seq` | 512 | 553 | 300 | 340 | 154.4 / 150.7 / 143.7 | 153.8 / 152.0 / 153.5 |
| `readout_dsp` | 3,670 | 3,717 | 2,926 | 2,976 | 155.7 / 160.2 / 159.9 | 135.1 / 160.6 / 146.6 |
| `tx_link`, `core_clk` | 3,495 | 3,505 | 3,666 | 3,667 | 143.2 / 151.5 / 140.8 | 145.2 / 143.8 / 152.1 |
| `tx_link`, `tx_clk` | | | | | 196.3 / 190.5 / 190.2 | 191.8 / 206.7 / 201.6 |
| `report_writer` | | 272 | | 248 | | 150.5 / 147.0 / 155.5 |
| Sum | 7,677 | 8,047 | 6,892 | 7,231 | | |

The sum grows by 370 LUT (4.8 %) and 339 flip-flops (4.9 %). `readout_dsp`
is counted whole, although only its block writer belongs to the framer. Taken
over `core_out_seq`, `tx_link` and the writer alone (4,007 LUT and 3,966
flip-flops before), the same growth is 9.2 % and 8.5 %. The writer also uses
one distributed RAM (`TRELLIS_RAMW`) for the order of its reads in flight.
No unit gains an EBR or a multiplier.

The first writer had 315 LUT and 290 flip-flops. It formed the floating code
over two registers and kept separate request registers per lane. The code now
takes one stage from the entry registers, both lanes share the index and set
registers, and the read order sits in the distributed RAM. The worst writer
path is the floating code from the lane 1 entry register:

```
clk           133.3     147.0 met
    from rp_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
    to   code_TRELLIS_FF_Q_11
```

Seed 1 of `readout_dsp` dropped from 155.7 to 135.1 MHz, still above the
133.3 MHz target. Its worst path runs from `crc_base` to `crc` (7.40 ns,
6.10 ns of it routing), which the change does not touch beyond the register
that seeds it. Seeds 2 and 3 reach 160.6 and 146.6 MHz.

`tx_link` misses 200 MHz on `tx_clk` out of context on seed 1, as it did
before the change on all three seeds. The whole design meets `tx_clk` at
150 MHz, and the out-of-context target is a third above it.

Not run: the whole design through synthesis and place and route, because the
statistics unit with its report ports is built separately and the design does
not elaborate without it.
