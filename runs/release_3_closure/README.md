# Third release closure: congestion removed at its cause

Place and route of the whole design on seeds 1 to 4, the committed seed and
the release seeds fixed before the first run. Yosys 0.69, nextpnr-ecp5
0.11.1, heap placer, router2, `PNR_THREADS=2`, constraint file unchanged
since release 1.0. Each round ran the four seeds side by side:

```
make -k -j4 PNR_THREADS=2 build/top/pnr/seed{1,2,3,4}/summary.txt
```

Overuse is router2's own figure from its log (`overuse=` of the named
pass). The congestion excerpts are `flow/congestion.py` on the heatmap of
pass 20.

## Before: the second release's RTL

On the RTL of `9952ad3` router2 did not converge on any of the four seeds.
Its overuse fell to pass 20 and then rose again on seeds 1 and 3. The runs
were stopped after pass 31 to 46.

| Seed | Pass 10 | Pass 20 | Pass 30 | Placement estimate, `core_clk` |
|---|---|---|---|---|
| 1 | 3,030 | 1,618 | 3,178 | 93.2 MHz |
| 2 | 2,897 | 668 | 567 | 91.7 MHz |
| 3 | 4,049 | 2,668 | 6,168 | 98.4 MHz |
| 4 | 2,547 | 849 | 893 | 106.7 MHz |

```
iteration 20: 3230 overused wires on 865 tiles, 1973 nets     (seed 1)
bounding box of those: x 47 to 51, y 33 to 38
units of the overused nets (nets, overuse)
  u_core_engine.part_next                  555 1009
  g_lane[0].u_stats_select                 366  564
  u_core_engine.u_mem                      347  520
  g_lane[1].u_stats_select                 132  191
  u_core_engine.valid_select                70   92
  g_lane[1].u_readout_dsp                   73   87
  u_core_engine.commit_set_q                 6   70
  u_core_engine.head_class                  29   67
```

The nets of the per-AL table carried the largest share: its two-step
16-way lookups (`part_next`), the lanes' 128-way valid selects
(`valid_select`) and the commit registers that fan out to its 256 write
enables (`commit_set_q`). The table is read one entry at a time, and the
placer pulled its 1,536 flip-flops into the middle of the die, where the
statistics units and the state memory's read trees meet it.

## Change 1: the per-AL table in distributed RAM (`5c20db5`)

The table became 16 blocks of LUT RAM (core engine note, Soundings and the
per-AL table). Synthesis fell from 33,897 to 31,896 LUT and from 31,750 to
29,961 flip-flops, and distributed RAMs rose from 416 to 464.

| Seed | Pass 10 | Pass 20 | Pass 30 | Converged | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` |
|---|---|---|---|---|---|---|---|---|
| 1 | 581 | 30 | 1 | pass 35 | 103.3 | 90.6 | 193.4 | 210.3 |
| 2 | 746 | 17 | 2 | pass 37 | 110.2 | 80.3 | 186.1 | 222.1 |
| 3 | 1,333 | 131 | 18 | pass 53 | 113.1 | 90.7 | 194.1 | 193.6 |
| 4 | 1,249 | 103 | 10 | pass 44 | **93.2** | 89.3 | 173.6 | 191.5 |

Every seed routed in about two minutes of router2. Seed 4 missed
`core_clk` on the calibration read of readout lane 1:

```
   10.40     1     1   9.82  g_lane[1].u_readout_dsp.cur_tag (96,62) -> g_lane[1].u_readout_dsp.cal_rd_set.DI (17,40)
```

The calibration store serves both lanes from one place, and its block RAMs
sat at the left end of EBR row 22, so lane 1's read address crossed the die
in one cycle.

## Two attempts that were dropped

Lane regions. `flow/floorplan.py` bound the cells of lane 0 (its readout
lane, statistics unit, update lane and reader) to rows 2 to 45 and those of
lane 1 to rows 58 to 93, which hold no logic below row 83. The heap placer
stopped on every seed in legalization, first with every cell of the units
bound and again with carry chains and RAM cells left free:

```
ERROR: Unable to find legal placement for cell 'u_core_engine.hdr_first_LUT4_A_Z_..._LUT4_Z_4'
of type 'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

The cell belongs to no region. We did not find which cluster tied it to a
bound cell, and after change 1 the regions were no longer needed for
routing.

Calibration store in the middle of row 46. The four block RAMs of the store
were fixed to the free sites of row 46 nearest column 63. Seeds 1, 2 and 4
met `core_clk` (116.6, 109.2 and 105.5 MHz) but seed 3 fell to 84.2 MHz:
lane 1's coefficient registers followed the store to the centre while the
token pipeline stayed at the right end of its row
(`tok_valid -> coef_cur.CE`, 11.35 ns, 10.77 ns of it routing). An
independent reading of the attempt also found that it only moved the long
path to lane 0, which is 36 rows from row 46.

## Change 2: no enable or address crosses the die in one cycle (`87de778`)

- The calibration store registers each lane's read once more before its
  memories, and the readout lane takes the coefficient a cycle later, still
  before stage 8 needs it.
- The readout lane's descriptor registers load on a kept copy of
  `!nx_valid`, its two descriptor entries on a per-entry copy of the
  promote, and its coefficient register on a flag registered from token
  stage 7.
- Each 8 bits of a held handshake word take their enable from a copy of
  their own, instead of each 32 bits. On seed 3 of the dropped attempt one
  copy of the core snapshot drove bits on both sides of the die (10.58 ns).

Synthesis of the final RTL, which also carries the output link's training
pattern: 31,912 LUT (24,428 LUT4 and 2,814 carry pairs), 30,137 flip-flops,
464 distributed RAMs, 152 EBR and 92 MULT18. The enable copies of the
handshakes account for most of the 172 flip-flops added to the 29,965 of
change 1 and the training pattern.

| Seed | Pass 10 | Pass 20 | Pass 30 | Converged | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | Hold | Crossings | Delays |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 432 | 6 | 2 | pass 45 | 117.7 | 96.2 | 175.7 | 186.1 | met | passed | passed |
| 2 | 892 | 55 | 9 | pass 47 | 112.0 | 94.7 | 162.7 | 188.1 | met | passed | passed |
| 3 | 1,298 | 137 | 45 | pass 54 | 105.9 | 92.0 | 162.2 | 167.5 | met | passed | passed |
| 4 | 881 | 70 | 10 | pass 92 | 104.3 | 100.3 | 169.1 | 204.8 | met | passed | passed |

Every seed meets every clock and hold, and the crossing check, now with the
capture enables traced in the netlist, and the pilot delay check pass. The
least crossing margin is 3.87 ns (command word, seed 4). The worst
`core_clk` paths of the two slowest seeds:

```
    9.45     4    16   8.33  u_tx_link.core_side.sync.meta (102,44) -> u_core_engine.u_out.report_num.CE (14,61)     (seed 3)
    9.60     6     2   8.12  u_tx_link.core_side.sync.meta (103,41) -> u_core_engine.u_out.report_fire.DI (93,40)   (seed 4)
```

The census of this release named each flop by its cell name cut at
`_TRELLIS_FF`, so a cell named after its data input read as that input.
Neither path starts at the first synchronizer stage `meta`. Traced in the
netlist, both start at `running_copy` of `flush_master`, which leaves the
transmitter as `ob_ready`. Its next-state LUT reads the second stage
(`want_sync`, `ack_sync`) and the state, and synthesis gave the flop a name
built from those nets. It sat in the same slice as the synchronizer at
(102,44). The four LUTs to `report_num.CE` are the assignment decision of
the output sequencer (`can_assign`, the hand-out `ro_fire` and
`assign_last`), and the `report_fire.DI` endpoint of seed 4 is the next
value of `report_hold`. Each synchronizer's first stage drove its second
stage alone on seeds 5 to 8 of this netlist, which the crossing check now
requires.

```
iteration 20: 12 overused wires on 5 tiles, 10 nets     (seed 1)
units of the overused nets (nets, overuse)
  g_lane[0].u_stats_select                   1    1
  u_core_engine.u_mem                        1    1
  u_tx_link.sent_bin                         1    1
  u_tx_link.accept                           1    1
```

![seed 1 placement after change 2](placement_seed1.png)

The picture before the change, seed 1 of the second release's RTL, is
`placement_before_seed1.png`.

## Summary

| | Overuse at pass 20, seeds 1/2/3/4 | Seeds routed | Seeds meeting every clock |
|---|---|---|---|
| Second release RTL | 1,618 / 668 / 2,668 / 849 | 0 of 4 | 0 of 4 |
| Change 1 | 30 / 17 / 131 / 103 | 4 of 4 | 3 of 4 |
| Changes 1 and 2 | 6 / 55 / 137 / 70 | 4 of 4 | 4 of 4 |

Not checked here: the update lanes and statistics units are still not bound
to regions, and nothing shows that the placer will keep them apart on a
later netlist. The path from the transmitter's flush state (`ob_ready`) to
the output sequencer's report registers (9.45 to 9.60 ns) is now the worst
of the two slowest seeds.

## Growth of the statistics unit and the framer

`tb/unit/timing UNIT SEED` on the final RTL, the same script, targets and
tools as the frozen baseline of release 1.0 (run record "Quality report
baseline"). Cell counts are the same on every seed. fmax in MHz on the
unit's core clock unless named.

| Unit | COMB release 1.0 | COMB now | FF release 1.0 | FF now | EBR | MULT18 | fmax now |
|---|---|---|---|---|---|---|---|
| `stats_select` | 1,885 | 1,968 (+4.4 %) | 1,530 | 1,511 (-1.2 %) | 1 / 1 | 6 / 6 | 158.3 (seed 1) |
| `core_out_seq` | 512 | 557 | 300 | 341 | 0 / 0 | 0 / 0 | 139.5 (seed 1) |
| `tx_link` | 3,495 | 3,518 | 3,666 | 3,672 | 8 / 8 | 0 / 0 | core 135.5 / 138.3 / 146.7, tx 210.0 / 191.0 / 190.9 (seeds 1/2/3) |
| `report_writer` | | 289 | | 271 | 0 | 0 | 177.2 (seed 1) |
| Framer (`core_out_seq`, `tx_link`, writer) | 4,007 | 4,364 (+8.9 %) | 3,966 | 4,284 (+8.0 %) | 8 / 8 | 0 / 0 | |
| `readout_dsp` (holds the block writer) | 3,670 | 3,720 (+1.4 %) | 2,926 | 2,983 (+1.9 %) | 2 / 2 | 36 / 36 | 156.1 / 161.4 / 154.3 |

Against the second release, the training pattern adds 4 flip-flops to
`tx_link`, and the re-timed enables take 2 COMB fewer and 3 flip-flops more
in `readout_dsp`. No logic moved between these units. The per-AL table is
in the core engine, the added register stage of the calibration read in the
calibration store and the handshake enable copies in the host port, none of
which is counted here. The framer has 43 COMB and 78 flip-flops left of
the tenth that it may grow. `tx_link` alone misses 200 MHz on `tx_clk` on
seeds 2 and 3 out of context, as at both earlier releases, and meets both
clocks on all four seeds in the whole design.
