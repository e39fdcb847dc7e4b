# Fourth release closure

Place and route of the whole design, Yosys 0.69, nextpnr-ecp5 0.11.1, heap
placer, router2, `PNR_THREADS=2`, constraint file unchanged since release
1.0. The committed seed is 1 and the release seeds 2, 3 and 4, fixed before
the first run; seeds 5 to 8 show how far closure depends on the seed. The
bar of this release is `core_clk` at 105 MHz on seeds 1 to 4 with the
constraint at 100 MHz. Each round ran its seeds side by side:

```
make -k -j8 PNR_THREADS=2 PNR_TIMEOUT=3600 build/top/pnr/seed{1,2,3,4,5,6,7,8}/summary.txt
```

Figures are nextpnr's achieved fmax in MHz. Worst paths are nextpnr's
`core_clk` critical path after routing, total and routing in ns, with the
flip-flop named by its output net.

## Baseline: the third release's netlist

Seeds 1 to 4 are the release run of `02351f8`, seeds 5 to 8 were routed here
on the same netlist. Every seed met every clock and hold.

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| `core_clk` | 117.7 | 112.0 | 105.9 | 104.3 | 110.1 | 109.2 | 110.4 | 109.8 |

On seeds 3, 4, 7 and 8 the worst path starts at the flop that leaves the
transmitter as `ob_ready`. It was packed with its next-state LUT beside the
flush synchronizer at the right edge, and its loads in the output sequencer
and the readers sit 70 to 100 columns away (9.45 ns on seed 3, 8.33 ns of it
routing).

## Change 1: flush state copies with a wire in front (`d5302f7`)

`flush_master` registers `running` and `start` once more, one copy for the
buffer's own gate and one each for `ob_ready` and `ob_flush`, all in the
same cycle. The first run of it:

| Seed | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | Worst `core_clk` path |
|---|---|---|---|---|---|
| 1 | **96.9** | 92.3 | 152.5 | 205.9 | delayed open to a lane gain enable, 10.32 ns, 9.93 routing over 16 tiles |
| 2 | 105.9 | 97.9 | 164.7 | 196.3 | `ob_ready` copy (99,39) to `report_num` enable (27,32), 9.44 ns, 8.33 routing |
| 3 | **87.6** | 103.8 | 188.4 | 176.9 | statistics block end to `blk_n3` enable, 11.41 ns, 11.02 routing |
| 4 | 109.4 | 106.3 | 170.6 | 165.5 | `ob_ready` copy to reader 1's `tone` enable, 9.14 ns, 7.49 routing |

The copy did not move beside its loads. It stayed at the transmitter on
seeds 2 and 4, so the flush path kept its length there. Seeds 1 and 3
failed on two wide enables, one net each to about 370 and 172 registers.

## Change 2: enable copies (`097da57`) and timing-driven ripup

The delayed open and the block end were split into kept bits of one
register, at most 72 loads each. Synthesis folds equal bits of one register
into a single flop, keep or not, which was found only later, so this netlist
differs from that of change 1 in its names alone.

| Seed | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` |
|---|---|---|---|---|
| 1 | 117.2 | 84.4 | **143.3** | **149.6** |
| 2 | 108.7 | 99.3 | 187.4 | 204.8 |
| 3 | 108.0 | 94.3 | 195.4 | 201.6 |
| 4 | 105.1 | 98.4 | 181.8 | 199.5 |

Seed 1 missed both link clocks on detours, a one-tile hop of the receive CRC
taking 2.57 ns:

```
Info:    routing  2.57  6.68 Net u_rx_link.crc_next[24] (13,19) -> (13,20)
```

The same placement routed with `--tmg-ripup` met every clock: core 109.5,
reg 99.7, rx 176.9 and tx 189.9 MHz.

## Change 3: reset copies, the calibration release and ripup (`18db57b`)

Every unit takes a registered copy of its domain reset on fabric routing
(27 copies on `rst_core`, 2 on `rst_reg`, each state memory half one per
bank quadrant), a sounding gives up its calibration set at the end of its
readout, and router2 runs with `--tmg-ripup`.

| Seed | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | Worst `core_clk` path |
|---|---|---|---|---|---|
| 1 | 115.5 | 92.6 | 177.2 | 171.2 | `calset_i` to `next_report_set` enable, 8.66 ns, 7.55 routing |
| 2 | 114.7 | 89.5 | 192.1 | 170.8 | `ob_ready` copy to `report_slot` enable, 8.72 ns, 7.24 routing |
| 3 | 118.8 | 87.9 | 183.6 | 181.4 | lane 1's tap store write address, 8.41 ns, 8.02 routing |
| 4 | 106.0 | 81.0 | 185.2 | 163.1 | lane 1's `promote_entry` to `act_num` enable, 9.44 ns, 9.04 routing |
| 5 | not routed | | | | |
| 6 | 102.5 | 88.1 | 180.0 | 193.2 | lane 1's `nx_empty` to `nx_stale` enable, 9.75 ns, 9.36 routing |
| 7 | not routed | | | | |
| 8 | 102.2 | 91.8 | 193.6 | 184.0 | `held_al` to `held_bin`, 9.78 ns, 8.48 routing |

Seeds 1 to 4 reach the bar and pass the crossing, reset and delay checks.
On seeds 5 and 7 router2's overuse fell to about 420 wires at pass 30 and
then rose with every pass, to 5,539 by pass 62 on seed 5, with about a
thousand arcs failing timing. Both were stopped.

## Change 4: real enable copies, no ripup (`e39258a`, `6d5d58a`)

Each copy became a kept flop of its own, which synthesis keeps, and ripup
was dropped on the suspicion that it caused the rising overuse.

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| `core_clk` | not routed | 106.7 | 110.8 | not routed | not routed | stopped at pass 134 | **75.6** | 107.9 |

Seeds 1, 4 and 5 showed the same rising overuse without ripup, so ripup was
not its cause. Seed 7 released the core engine's reset copy, then 733 loads
from column 2 to 72, through a 12.55 ns detour. On seed 1 the overused nets
at pass 44 lay in columns 22 to 53 of rows 39 to 51:

```
  u_core_engine.u_mem                      790 1578
  g_lane[0].u_stats_select                 720 1489
  g_lane[1].u_stats_select                 370  751
  g_lane[1].u_readout_dsp                  418  662
  u_host_port.u_core_snap                  266  482
```

`--placer-heap-beta 0.6` on the same netlist gave seed 1 the same router
passes, wire for wire, so it did not change the placement and was stopped.
The output region of the run record "Floorplan regions" gave seed 3 of this
netlist 65.0 MHz.

## Change 5: six more reset copies (`66affc0`)

The core engine's dispatcher and event counters and the host port's core
side were split further, so that no core copy drives more than 576 flops.

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| `core_clk` | not routed | 108.1 | 114.4 | 104.2 | 110.3 | not routed | not routed | **98.9** |

Seeds 1, 6 and 7 rose in overuse again, and seed 8 failed on the
dispatcher's copy to a lane gain register (10.11 ns, 9.43 ns routing).

## Release netlist

No round after change 3 met the bar on seeds 1 to 4 or routed more seeds.
Before the reset copies none of the twelve runs without regions showed the
rising overuse, and with them eight of the twenty-four runs of changes 3 to
5 did. The copies split the one reset of the core into 27 to 35 nets, each
of which reaches its flops through fabric routing and limits which
flip-flops can share a slice. We take that to be the cause but did not show
it. The release goes back to the RTL and flags of change 3
(`0088e25`, RTL equal to `18db57b` but for two comments), whose seeds 1 to 4
reach the bar, with the enable splits that synthesis folds left as they
were then. The release run is in the run record "Fourth release".

![seed 1 placement of change 3](placement_seed1.png)

## Summary

| Round | Seeds 1 to 4 at 105 MHz or better | Seeds 1 to 4 meeting every clock | Seeds 5 to 8 meeting every clock |
|---|---|---|---|
| Baseline | 3 of 4 | 4 of 4 | 4 of 4 |
| Change 1 | 2 of 4 | 2 of 4 | not run |
| Change 2 | 4 of 4 | 3 of 4 | not run |
| Change 3 | 4 of 4 | 4 of 4 | 2 of 4 |
| Change 4 | 2 of 4 | 2 of 4 | 1 of 4 |
| Change 5 | 2 of 4 | 3 of 4 | 1 of 4 |

Not checked: the cause of the rising overuse was not shown, and no run
combined the reset copies with fewer resets in the data path. The flush
state copy to the output sequencer is still among the worst paths
(8.72 ns on seed 2 of change 3), because the placer keeps the copy beside
the transmitter. Readout lane 1 spreads over most of the die width, and its
own enables are the worst paths of seeds 3, 4 and 6 of change 3.
