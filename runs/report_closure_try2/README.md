# Quality report closure, second try

Three rounds of place and route on the whole design, each after synthesis
of the RTL then in the work tree, constraints unchanged since release 1.0.
The third round is on the RTL of commit `9952ad3`, which is also the RTL of
the release commit. Command of each round:

```
make -k -j6 PNR_THREADS=2 PNR_TIMEOUT=5400 build/top/pnr/seed{1..6}/summary.txt
```

(four seeds in rounds 1 and 2). Yosys 0.69, nextpnr-ecp5 0.11.1, heap
placer, router2.

## Round 1: enables and copies from the first try's census

Changes: the statistics unit's selected sums load every cycle, the report
writer registers its exponent and shifts in the word stage, the table of
committed ALs takes its commits from per-group copies, and the output
sequencer's report registers are enabled by a registered `ro_last`.

```
seed   core_clk  reg_clk  rx_clk  tx_clk
3      107.6     96.7     170.4   216.6
2      71.9      -        -       -       (missed)
```

Seed 2 missed on one route of 9.5 ns from the readout reader's `hand_take`
to the enables of its descriptor registers across the die. Seeds 1 and 4
were not followed to their end; their placement estimates were 90.6 and
71.1 MHz. Seed 3's crossing check
failed on 137 command word endpoints: their holding flops drove a net that
the LUT mapper had named, so no row matched. The check now also matches a
flop by its cell name (`<register>_TRELLIS_FF_Q`), and run again on seed 3's
dump it passed. The census now names the source line of each start and end
register from the netlist. Its worst paths on seed 3 were the readout
reader's descriptor enables fed from the transmit flush (`hand_take`, 9.2
ns), the calibration store's write enables through the core engine's
calibration-in-use logic (9.3 ns), and the update lanes' 128-way valid
select (8.9 ns).

## Round 2: descriptor and calibration paths

Changes: the readout lanes' and the readers' descriptor registers load while
empty; the update lanes' valid bit is an AND-OR over a registered one-hot
head AL; the calibration store registers the host write; the opened, old and
duplicate counters add registered pulses; kept copies of the host port's
record enables and of the transmit flush outputs for the core.

```
seed   core_clk  reg_clk  rx_clk  tx_clk
2      100.6     90.1     185.1   179.5
3      106.5     90.1     171.9   170.8
1      95.7      -        -       -       (missed)
4      97.5      -        -       -       (missed)
```

This round's calibration store did not hold a frame-pulse swap behind a
write in its new input register, which the DSP unit testbench caught
("set swapped while a write was in flight"); the next round's RTL fixes it.
The worst paths of the failing seeds ran from the readout lane's CRC step
and `promote_q` (merged by synthesis with a window copy far from the
entries) and from `ro_al` to the readers.

## Round 3: final RTL (`9952ad3`)

Changes: kept copies for the CRC steps, `promote_q` and the hand-out AL, and
the calibration store's refusal registered with the request.

Synthesis: 33,897 LUT (26,609 LUT4 and 2,812 carry pairs), 31,750 FF, 416
LUT RAM writes, 152 EBR, 92 MULT18.

```
seed   core_clk  reg_clk  rx_clk  tx_clk  hold  crossings  delays
5      106.0     94.8     163.3   182.1   met   passed     passed
6      104.8     88.9     165.5   205.2   met   passed     passed
1      -         -        -       -       not routed (iteration 35, overuse 5,361 and rising)
2      -         -        -       -       not routed (iteration 52, overuse 5,131)
3      -         -        -       -       not routed (iteration 30, overuse 6,168)
4      -         -        -       -       not routed (iteration 49, overuse 4,647)
```

Seeds 5 and 6 routed in about 21 and 23 minutes (router2 converged at
iteration 88 on seed 5) and used 35,740 LUT and 31,750 FF. Seeds 1 to 4 were
stopped by hand after router2's overuse had been rising for many iterations;
their placement estimates were 93.2, 91.7, 98.4 and 106.7 MHz. The least
crossing margins were 4.60 ns (snapshot request and acknowledge, seed 5)
and 4.41 ns (command word, seed 6).

Congestion of the unrouted seeds (`flow/congestion.py` on the last heatmap
of each) sits in the middle of the die, x 39 to 54, y 31 to 55, on nets of
the readout and statistics lanes (`g_lane`), the state memory's read trees
(`u_mem`), the table of committed ALs and its lookups (`part_next`,
`valid_select`) and the host port's control word. Seed 1, iteration 35:

```
units of the overused nets (nets, overuse)
  g_lane                                   1771 3194
  u_core_engine.part_next                  1035 2537
  u_core_engine.u_mem                      1137 2392
  u_core_engine.u_lane_0                    91  173
  u_core_engine.valid_select               105  165
```

Worst `core_clk` groups on seed 5 (census):

```
    9.44     4     1   8.32  u_core_engine.part_sel (60,32) -> u_core_engine.look_set.DI (65,55)
    9.44     6    16   7.96  u_core_engine.u_out.arm_watch (93,44) -> u_core_engine.u_reader_1.tone.CE (64,77)
    9.22     3    10   8.28  u_core_engine.head_class[0] (29,38) -> u_core_engine.lane_g[1].DI (16,37)
    8.95     0     2   8.55  u_core_engine.open_q (42,33) -> u_core_engine.u_lane_1.queue_bin[3].CE (2,54)
```

The committed seed is 5, and the release runs seeds 6, 1 and 2 beside it.
The two that do not route are reported as such and the release needs only
one of the three others. The congestion is open. The host port's registered address decode, read
select and enables of release 1.0's run 11 were already in the RTL of all
three rounds (commit `3953909`, before the quality report), so the host
port's nets in the overuse list are what is left after that change. The
table lookups of the core engine carry the most overuse after the lanes.

![seed 5 placement](placement_seed5.png)

## Growth out of context, after the change

`tb/unit/timing UNIT SEED` on the final RTL, seeds 1 to 3, with the same
script, targets and tools as the baseline (run record "Quality report
baseline"). Cell counts are the same on every seed. fmax in MHz on the
unit's core clock unless named.

| Unit | COMB before | COMB after | FF before | FF after | EBR | MULT18 | fmax after, seeds 1/2/3 |
|---|---|---|---|---|---|---|---|
| `stats_select` | 1,885 | 1,968 (+4.4 %) | 1,530 | 1,511 (-1.2 %) | 1 / 1 | 6 / 6 | 158.3 / 161.9 / 152.4 |
| `core_out_seq` | 512 | 557 | 300 | 341 | 0 / 0 | 0 / 0 | 139.5 / 146.0 / 153.2 |
| `tx_link` | 3,495 | 3,518 | 3,666 | 3,668 | 8 / 8 | 0 / 0 | core 128.4 / 142.7 / 156.9, tx 168.1 / 183.3 / 200.8 |
| `report_writer` (new) | | 289 | | 271 | 0 | 0 | 177.2 / 197.4 / 175.0 |
| Framer (`core_out_seq`, `tx_link`, writer) | 4,007 | 4,364 (+8.9 %) | 3,966 | 4,280 (+7.9 %) | 8 / 8 | 0 / 0 | |
| `readout_dsp` (holds the block writer) | 3,670 | 3,722 (+1.4 %) | 2,926 | 2,980 (+1.8 %) | 2 / 2 | 36 / 36 | 154.2 / 154.5 / 150.3 |

Each unit grows by under a tenth in LUT and flip-flops, with no new EBR and
no new multiplier. The report writer also uses one LUT RAM write cell. The
framer's margin is small: 357 of the 400 COMB and 314 of the 396 FF that a
tenth allows.

`tx_link` misses its out-of-context targets on seeds 1 and 2 (128.4 and
142.7 MHz against 133.3 on the core clock, 168.1 and 183.3 against 200 on
`tx_clk`), as it missed 200 MHz at release 1.0 on every seed. It meets both
clocks in the whole design on seeds 5 and 6.
