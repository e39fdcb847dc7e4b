# Growth of the statistics unit and the framer after the reset copies

We placed and routed each unit alone with `tb/unit/timing UNIT 1` at
`18db57b`, whose RTL is that of `794b239`. Script, targets and tools are
those of the release 1.0 baseline (run record "Quality report baseline"),
with one thread per run. The framer is `core_out_seq`, `tx_link` and
`report_writer`, as in the baseline. `readout_dsp` holds the block writer
and is listed for the record. fmax is in MHz on the unit's core clock
unless named.

| Unit | COMB | FF | RAMW | EBR | MULT18 | fmax, seed 1 |
|---|---|---|---|---|---|---|
| `stats_select` | 1,970 | 1,512 | 2 | 1 | 6 | 157.1 |
| `core_out_seq` | 554 | 342 | 0 | 0 | 0 | 160.1 |
| `tx_link` | 3,512 | 3,675 | 0 | 8 | 0 | core 132.4 (missed), tx 216.8 |
| `report_writer` | 285 | 272 | 1 | 0 | 0 | 182.8 |
| Framer | 4,351 | 4,289 | 1 | 8 | 0 | |
| `readout_dsp` | 3,723 | 2,984 | 153 | 2 | 36 | 141.9 |

| Against release 1.0 | COMB | FF | Limit COMB / FF | Left COMB / FF | Third release |
|---|---|---|---|---|---|
| Statistics unit | +85 (+4.5 %) | -18 (-1.2 %) | 188 / 152 | 103 / 170 | +4.4 %, -1.2 % |
| Framer | +344 (+8.6 %) | +323 (+8.1 %) | 400 / 396 | 56 / 73 | +8.9 %, +8.0 % |
| `readout_dsp` | +53 (+1.4 %) | +58 (+2.0 %) | | | +1.4 %, +1.9 % |

Both limits are met. No unit gained an EBR or a multiplier. RAMW counts the
write cells of distributed RAM, which COMB leaves out. The two of
`stats_select` belong to the report's count memory, present since the
second release, and the one of `report_writer` to the order of its reads in
flight. nextpnr gives them 4 and 2 LUT places before packing. Counted as
LUTs, they would leave 99 COMB for the statistics unit and 54 for the
framer.

## Changes that moved the figures

To separate the changes, we ran the same script on source trees exported
from the commits of each change. The third release's figures were
reproduced exactly.

| Commit | `stats_select` | `core_out_seq` | `tx_link` | `report_writer` | `readout_dsp` |
|---|---|---|---|---|---|
| `f06f91e`, third release RTL | 1,968 / 1,511 | 557 / 341 | 3,518 / 3,672 | 289 / 271 | 3,720 / 2,983 |
| `d8b4d8e`, reset copies alone | 1,967 / 1,512 | 554 / 342 | 3,493 / 3,673 | 285 / 272 | 3,723 / 2,984 |
| `d5302f7`, flush state copies alone | | | 3,506 / 3,674 | | |
| `097da57`, with the block end split | 1,971 / 1,511 | | | | |
| `18db57b` | 1,970 / 1,512 | 554 / 342 | 3,512 / 3,675 | 285 / 272 | 3,723 / 2,984 |

Figures are COMB / FF.

- The reset copy is one flop and adds one flop to each of the five units.
- The flush state copies add 2 flops to `tx_link`. Its flush master has 13
  flops in the netlist, up from 11.
- The split of the statistics block end adds no flop. Synthesis folds the
  four kept copies of `acc_done` back into one, so all 172 block registers
  still take their enable from a single flop:

  ```
  Removed top 3 bits (of 4) from FF cell stats_select.$driver$acc_done ($adff).
  ```

  The whole-design netlist of `make synth` at this commit also has a single
  `acc_done` net in both lanes.
- The calibration holds change only the core engine, so they do not touch
  these units.
- COMB moves by a few cells with each change, up to 25 in `tx_link`, and
  the moves do not add up (-25 and -12 alone, -6 together). We take them
  to come from the LUT mapping rather than from added logic, but did not
  trace them.

## Timing out of context

`tx_link` misses its out-of-context core target. The script prints `FAIL
tx_link` on each of the three seeds we ran, all with the same cell counts:

```
core_clk      133.3     132.4 MISSED
  worst path 7.55 ns (6.80 ns routing, 2 cells)
    from in_slot[0]_TRELLIS_FF_Q_5
    to   crc_word[6]_TRELLIS_FF_Q_28
```

| `tx_link`, seeds 1 / 2 / 3 | Third release | `18db57b` |
|---|---|---|
| `core_clk` (133.3) | 135.5 / 138.3 / 146.7 | 132.4 / 150.7 / 132.0 |
| `tx_clk` (200.0) | 210.0 / 191.0 / 190.9 | 216.8 / 184.0 / 195.8 |

The third release met the core target on all three seeds, and no single
change of this release misses it on seed 1 (137.4 with the reset copies
alone, 143.2 with the flush copies alone). Seed 1 of `readout_dsp` fell
from 156.1 to 141.9 with its reset copy. It is still above the target.

Not run: the whole design through place and route, and seeds 2 and 3 of
every unit but `tx_link`.
