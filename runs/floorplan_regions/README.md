# Floorplan regions

Place and route of the third release's netlist with region constraints
written by `flow/floorplan.py`. The netlist is the synthesis of the release
RTL. Run here without regions on seeds 1 to 3, it gives exactly the release
figures (every clock, router2's overuse at passes 10, 20 and 30 and the
pass of convergence), so the release run of seed 4 stands for the fourth
seed without regions. Yosys 0.69, nextpnr-ecp5
0.11.1, heap placer, router2, constraint file unchanged. Two seeds ran side
by side, each group into a build folder of its own:

```
FLOORPLAN_REGIONS=lanes make -k PNR_THREADS=2 PNR_JSON=build/netlist.json OUT=build/lanes build/lanes/pnr/seed1/summary.txt
FLOORPLAN_REGIONS=output make -k PNR_THREADS=2 PNR_JSON=build/netlist.json OUT=build/output build/output/pnr/seed3/summary.txt
```

Overuse is router2's `overuse=` figure of the named pass. Worst paths are
nextpnr's critical path report of `core_clk` after routing, with the cell
coordinates (x, y) of start and end.

## Without regions

| Seed | Pass 10 | Pass 20 | Pass 30 | Converged | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | Worst `core_clk` path |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 432 | 6 | 2 | pass 45 | 117.7 | 96.2 | 175.7 | 186.1 | lane 1's `queue_bin[0]` (44,32) to `bin_gain[1]` (2,77), 8.50 ns, 7.56 ns of it routing |
| 2 | 892 | 55 | 9 | pass 47 | 112.0 | 94.7 | 162.7 | 188.1 | flush state copy `running_copy` (107,42) to lane 1's reader `tone` enable (64,66), 8.93 ns, 7.27 ns of it routing |
| 3 | 1,298 | 137 | 45 | pass 54 | 105.9 | 92.0 | 162.2 | 167.5 | flush state copy `running_copy` (102,44) to `u_out.report_num` enable (14,61), 9.45 ns, 8.33 ns of it routing |
| 4 | 881 | 70 | 10 | pass 92 | 104.3 | 100.3 | 169.1 | 204.8 | flush state copy `running_copy` (103,41) to `u_out.report_fire` (93,40), 9.60 ns, 8.12 ns of it routing (release census) |

On three seeds the worst path starts at the core side of the transmit flush
handshake, and it ends in the output sequencer or in lane 1's readout
reader.

## Cause of the legalization failure

The lane regions of the third release closure were written again
(`b655bb0`), each unit bound by the prefix of its cell names (lane 0's readout lane, statistics
unit, update lane and reader to rows 2 to 45, lane 1's to rows 58 to 93).
The heap placer stopped in its first legalization on all four seeds, after
about two minutes, with the same cell each time:

```
ERROR: Unable to find legal placement for cell 'g_lane[0].u_stats_select.sd_band_start_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_1_C_LUT4_C_Z_LUT4_Z_7'
of type 'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

The cell named in the third release closure no longer exists in this
netlist, so its own cluster could not be listed. The Python API of nextpnr
does not expose clusters, so the script rebuilds them from the slice
connections that the packer joins (a flip-flop on its LUT's F output, carry
chains, LUT RAMs with their write-port slice). Of 11,836 clusters, 244 had
members bound to different regions or to none. The failing cell is the root
of one of them:

```
floorplan: mixed cluster of 2 cells
floorplan:   lane0    TRELLIS_COMB  g_lane[0].u_stats_select.sd_band_start_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_1_C_LUT4_C_Z_LUT4_Z_7
floorplan:   lane1    TRELLIS_FF    g_lane[1].u_stats_select.read_row1_TRELLIS_FF_Q_3
```

The LUT drives the D input of lane 1's `read_row1`, so the packer put both
in one slice, but rows 2 to 45 and rows 58 to 93 share no site. The LUT
belongs to lane 1. Its inputs are lane 1's `entry_read`, `host_read` and
`band_id` and the report writer's set, which both lanes share and which the
netlist calls `g_lane[0].u_stats_select.rp_set`. Yosys names a flattened
cell after its nets, so this LUT got a name in lane 0's scope and the prefix
put it in lane 0. Eleven clusters join the two lanes: nine LUTs of lane 1's
`read_row1` named like this one, and two LUTs of `block_id` that compute
the report set plus one once for both statistics units.

The other 233 mixed clusters have a free root and bound members. They are
179 carry chains whose feed-in cell, added by the packer with a name of its
own (`$nextpnr_CCU2C_0`), is the root, and 54 LUT and flip-flop pairs. They
do not stop the placer by themselves. With only the eleven two-lane clusters
left free (a copy of the script, run to the end of placement), seed 1
placed completely.

## Fix

Each cluster now takes the one region that its members want, and the
members outside the bound units are pulled in with it (802 cells). A
cluster whose members want two regions stays free (the eleven above, 22
cells). The script stops the run if a cluster still spans two regions.
With binding by name alone planted in a copy of the script, that check
stopped the run:

```
RuntimeError: floorplan: cluster of $nextpnr_CCU2C_504$CCU2_COMB0 has members in different regions
```

With the fix the lane regions legalize on every seed. The heap placer takes
990 to 1,100 s with them, against 64 s without regions on seed 3.

## Lane regions

| Seed | Pass 10 | Pass 20 | Pass 30 | Converged | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | Worst `core_clk` path |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 4,745 | 2,460 | 1,842 | no, stopped after pass 46 | 79.9 before routing | | | | |
| 2 | 1,080 | 48 | | pass 27 | 108.2 | 98.5 | 194.5 | 208.5 | lane 1 `load_wr_index` (112,64) to a tap memory write address (31,63), 9.24 ns, 8.85 ns of it routing |
| 3 | 1,202 | 101 | 20 | pass 46 | 100.0 | 104.8 | 209.9 | 182.3 | lane 1 `load_wr_index` (82,64) to a tap memory write address (30,61), 10.00 ns, 9.60 ns of it routing |
| 4 | 813 | 24 | 3 | pass 41 | 110.0 | 98.1 | 178.0 | 189.3 | `ing_num` (24,24) to `bf_flush_pending` (38,38), 9.09 ns, 7.40 ns of it routing |

On seed 1 router2's overuse fell to 1,788 at pass 32 and rose to 4,307 at
pass 46, where the run was stopped. The congestion sits on lane 1's units at
the top of their region:

```
iteration 20: 4911 overused wires on 1338 tiles, 2887 nets
units of the overused nets (nets, overuse)
  g_lane[1].u_readout_dsp                  1175 2320
  g_lane[1].u_stats_select                 578  966
  u_core_engine.u_mem                      565  839
  u_core_engine.u_lane_1                    77  125
```

Without regions lane 1's units lie in rows 48 to 65 on seed 3, with 4,800
of their 12,300 cells above row 58. Bound to rows 58 to 93, they are held
against row 58 by their connections to the rest of the die, fill rows 58
to 79 and share rows 70 to 79 with the read-data trees of half 1 (picture,
seed 1). The readout lane's tap memory write index crosses that band in one
net on seeds 2 and 3.

![seed 1 placement with lane regions](placement_lanes_seed1.png)

## Output sequencer beside the transmitter

The worst paths of the release seeds 3 and 4 run from the transmit flush
state (the copy `running_copy`, which leaves as `ob_ready`) to the output
sequencer's report registers. Without regions the
placer spreads the output sequencer over columns 31 to 97 (80 % of its cells,
seed 3), and the report register enabled by the flush path sits in column
14. The output group binds the output sequencer (`u_core_engine.u_out`) and
the core side of the flush handshake (`u_tx_link.core_side`) to columns 76
to 104 of rows 28 to 52, next to the transmitter: 904 cells, 86 of them
pulled in with their clusters. 80 % of the output sequencer's cells then lie
in columns 78 to 101 on every seed.

| Seed | Pass 10 | Pass 20 | Pass 30 | Converged | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | Worst `core_clk` path |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,012 | 62 | 18 | pass 58 | 106.6 | 102.9 | 170.2 | 194.3 | `head_class[0]` (48,39) to `lane_g[1]` (14,43), 9.37 ns, 8.62 ns of it routing |
| 2 | 1,454 | 170 | 34 | pass 48 | 109.0 | 91.3 | 167.3 | 187.1 | `head_class[0]` (42,39) to `lane_g[0]` (22,33), 9.17 ns, 8.42 ns of it routing |
| 3 | 1,851 | 231 | 56 | pass 121 | 110.1 | 104.1 | 155.5 | 200.8 | state memory `quad_bank[1]` (60,43) to `bank_adr` enable (30,44), 9.08 ns, 8.33 ns of it routing |
| 4 | 874 | 46 | 5 | pass 40 | 115.2 | 97.3 | 195.1 | 201.6 | flush state copy `running_copy` (80,43) to `u_out.queue_calset` enable (93,49), 8.68 ns, 7.20 ns of it routing |

The census of these runs still cut cell names at `_TRELLIS_FF`, so it
prints the copy under the synchronizer's name:

```
    9.45     4    16   8.33  u_tx_link.core_side.sync.meta (102,44) -> u_core_engine.u_out.report_num.CE (14,61)       (no regions, seed 3)
    8.69     6    16   7.21  u_tx_link.core_side.sync.meta (80,43) -> u_core_engine.u_out.queue_calset.CE (93,49)       (output group, seed 4)
```

The flush path to the output sequencer is no longer the worst on seed 3,
where it is not among the census's 40 worst endpoints, and is 0.9 ns
shorter on seed 4. The same flush state copy still reaches lane 1's readout
reader in 9.15 ns on seed 2 (census, 8.93 ns without regions), because the
readers are not in the group. Seeds 1 and 2 lose 11.1 and 3.0 MHz on the
core engine's lane gain lookup (`head_class` to `lane_g`), which the group
does not bind either.

## Summary

`core_clk` in MHz. Every routed run meets every clock and hold, and its
crossing and pilot delay checks pass.

| Seed | No regions (release) | Lane regions | Output group |
|---|---|---|---|
| 1 (committed) | 117.7 | not routed | 106.6 |
| 2 | 112.0 | 108.2 | 109.0 |
| 3 | 105.9 | 100.0 | 110.1 |
| 4 | 104.3 | 110.0 | 115.2 |
| Least of the four | 104.3 | not routed | 106.6 |

The lane regions leave seed 1 unrouted and are worse on seeds 2 and 3,
better only on seed 4, so they stay off. The output group raises the least seed from 104.3 to
106.6 MHz but costs the committed seed 11.1 MHz, and no seed misses without
it, so it stays off too.

Not checked: the combination of both groups, a group with the readout
readers beside the flush logic, other boxes, and any region on a netlist
other than this one. Seed 4 without regions was not run again here. Unit
membership by name prefix is approximate, as the `rp_set` case shows, and
no other way to find a unit's cells in the flattened netlist was tried. The
cluster rebuild covers the connections that this netlist uses (no LUT5 to
LUT7 muxes occur in it), and it is checked only by the placer legalizing
every seed.
