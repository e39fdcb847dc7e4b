# Fifth release closure

Place and route of the whole design, Yosys 0.69, nextpnr-ecp5 0.11.1, heap
placer, router2, `PNR_THREADS=2`, constraint file unchanged since release
1.0. The committed seed is 1, the release seeds 2, 3 and 4 and the spread
seeds 5 to 8, fixed before the first run. Every run below routed all eight
seeds side by side on one netlist. Figures are nextpnr's achieved fmax in
MHz, and "overuse 20" and "overuse 30" are router2's overused wires at those
passes (`flow/round_table.py`). A seed that was still routing when its
time-out or we stopped it shows its last pass and overuse.

## Baseline: the fourth release's netlist

The release run of `0088e25`, with `--tmg-ripup`:

| Seed | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | overuse 20 | overuse 30 | last pass |
|---|---|---|---|---|---|---|---|
| 1 | 115.5 | 92.6 | 177.2 | 171.2 | 70 | 23 | 56 (0) |
| 2 | 114.7 | 89.5 | 192.1 | 170.8 | 20 | 2 | 41 (0) |
| 3 | 118.8 | 87.9 | 183.6 | 181.4 | 59 | 10 | 43 (0) |
| 4 | 106.0 | 81.0 | 185.2 | 163.1 | 248 | 54 | 75 (0) |
| 5 | not routed | | | | 646 | 419 | 68 (8898) |
| 6 | 102.5 | 88.1 | 180.0 | 193.2 | 203 | 31 | 69 (0) |
| 7 | not routed | | | | 2097 | 3992 | 40 (10477) |
| 8 | 102.2 | 91.8 | 193.6 | 184.0 | 131 | 21 | 57 (0) |

## Where the overuse turns

Seed 5 turns at pass 29 (402 wires) and seed 7 at pass 17 (1,946). At those
passes we split the overused nets by the pins they drive in the netlist
(`flow/congestion.py --netlist`):

| Seed, pass | LSR nets, overuse | CE nets, overuse | data nets, overuse |
|---|---|---|---|
| 5, pass 30 | 6, 8 | 25, 50 | 506, 782 |
| 5, pass 50 | 14, 32 | 62, 172 | 1,348, 2,406 |
| 7, pass 18 | 17, 69 | 119, 335 | 2,147, 3,522 |
| 7, pass 30 | 20, 150 | 147, 603 | 3,774, 7,278 |

The reset nets carry 1 to 2 % of the overuse. The hottest tiles lie at the
left of the die, columns 3 to 21 and rows 40 to 50 on seed 5 and columns 21
to 45 and rows 36 to 59 on seed 7. By the half-perimeter of the nets inside
that box, the state memory has 24 to 25 % of the demand, the host port 10 to
25 %, readout lane 1 8 to 11 % and the statistics units 9 to 25 %. The nets
that stay overused from pass 25 to 40 of seed 5 are mostly the host port's
read multiplexers (`config_word`, `cal_word`), the fault alarm logic and
readout lane 1's CRC; on seed 7 the state memory's group selects, the
statistics unit of lane 0 and the host port's core copy of the reset
(`u_host_port.rst_core_local`, the most overused single net).

## Diagnostic run: the reset copies merged onto one global net

`flow/merge_reset_copies.py` takes the release netlist, bypasses the 27
core and 2 register copies and drives their 3,504 and 1,958 loads from one
DCCA each, as the third release did. Nothing else changes. The run is a
diagnostic only, because the netlist fails the reset check.

```
python3 flow/merge_reset_copies.py build/top/synth/chbuf_top.json merged.json
make -k -j8 PNR_THREADS=2 PNR_JSON=merged.json build/top/pnr/seed{1..8}/summary.txt
```

| Seed | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | overuse 20 | overuse 30 | last pass |
|---|---|---|---|---|---|---|---|
| 1 | 117.9 | 96.7 | 203.1 | 160.7 | 36 | 3 | 37 (0) |
| 2 | not routed | | | | 379 | 187 | stopped at 161 (550) |
| 3 | not routed | | | | 492 | 461 | stopped at 55 (1784), rising |
| 4 | 104.3 | 91.0 | 159.6 | 210.3 | 271 | 48 | 54 (0) |
| 5 | 110.1 | 89.2 | 199.0 | 173.9 | 163 | 53 | 84 (0) |
| 6 | 103.8 | 93.3 | 194.3 | 190.8 | 207 | 36 | 49 (0) |
| 7 | 105.4 | 71.0 | 179.2 | 157.3 | 71 | 12 | 96 (0) |
| 8 | 115.1 | 82.9 | 191.1 | 160.0 | 23 | | 27 (0) |

Seeds 5 and 7 route once the copies are gone, but seed 3 shows the same rise
and seed 2 never converges, so six of eight seeds route with or without the
copies. The copies are therefore not the cause of the rising overuse. They
move the placement, and with it which seeds fail. What the failing seeds
share is the crowded left half of rows 36 to 59, where the state memory's
half 0 selects, both statistics units, readout lane 1's output end and the
host port meet.

We also routed the release netlist without `--tmg-ripup`. Passes 1 to 30 of
seeds 3 and 4 gave the same overuse as with it, wire for wire, so ripup does
not change the early passes. The machine was shared with four simulation
jobs at the time, and the 2,400 s time-out stopped every seed but seed 2,
which routed with `tx_clk` at 145.0 MHz, below its 150 MHz, which is the
detour that ripup removes. That run decided nothing else.

## Change 1: calibration multipliers at the right end of each DSP row

Readout lane 1 spread over most of the die width because its four
calibration multipliers, first in name order, took the left end of DSP row
58 (columns 22 to 27) while the window, the reader, the issue logic and the
transmitter sit at the right. They pulled the output writer, the header and
descriptor registers and the CRC to columns 3 to 35, 70 to 90 columns from
the enables that load them (`promote_entry`, `nx_empty`, the tap store write
address), and those enables were the worst paths of seeds 3, 4 and 6. The
fifth and 95th percentiles of the lane's cells ran from column 7 to 26 at
the left; lane 0 has the same layout in row 10 but is shorter. No external
bus pulls it: 6.8 % of the wire of the nets touching the lane leaves it.

`flow/floorplan.py` now places taps 0 to 7 from the left and the calibration
products last, at the right end (`1c5f0b4`). On the fourth release's
netlist:

| Seed | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | overuse 20 | overuse 30 | last pass | worst `core_clk` path |
|---|---|---|---|---|---|---|---|---|
| 1 | 115.1 | 85.4 | 171.3 | 187.6 | 299 | 115 | 97 (0) | statistics block end to `blk_d` LSR, 9.11 ns |
| 2 | 109.2 | 86.5 | 184.3 | 218.6 | 137 | 23 | 42 (0) | `tx_link` `in_slot` to `head_mask`, 9.11 ns |
| 3 | not routed | | | | 710 | 796 | 65 (9651) | |
| 4 | not routed | | | | 996 | 1897 | 48 (9810) | |
| 5 | 102.1 | 97.3 | 186.6 | 214.3 | 78 | 8 | 60 (0) | `ob_ready` copy to reader 1's `tone` enable, 9.80 ns |
| 6 | **100.0** | 75.1 | 153.9 | 200.9 | 222 | 51 | 131 (0) | host port core reset copy to `lane_core`, 9.72 ns |
| 7 | 101.2 | 89.5 | 160.7 | 206.7 | 335 | 65 | 54 (0) | `ob_ready` copy to update lane 1's `head_state_valid` enable, 9.15 ns |
| 8 | 108.1 | 86.4 | 177.5 | 191.1 | 74 | 13 | 68 (0) | reader 1 `state_pop` to `next_noest`, 8.80 ns |

No lane 1 enable is a worst path any more, and the lane's left end moved
from columns 7 to 26 to columns 20 to 24 on every seed. Routability did not
improve: seeds 3 and 4 now show the rise, and seed 6 misses `core_clk` by
0.05 MHz (99.95 MHz) on the host port's core reset copy, whose 830 loads
span columns 2 to 86. Two of the remaining worst paths start at the
transmitter's `ob_ready` copy, which change 2 removes.

![seed 1 with the calibration multipliers at the right end](placement_floorplan_seed1.png)

## Change 2: reset policy and flush status at the output sequencer

Only control state takes reset (clock and reset plan, Reset policy): the
core copies drive 2,812 LSR inputs instead of 3,497 and the register copies
1,622 instead of 1,958. The output sequencer registers `ob_ready` and
`ob_flush` at its input, and the transmitter's copies are gone. Together
with change 1 this is the netlist of `865705e`, routed by its release run
(run record "Fifth release"):

| Seed | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | overuse 20 | overuse 30 | last pass | worst `core_clk` path |
|---|---|---|---|---|---|---|---|---|
| 1 | **104.5** | 105.2 | 157.0 | 156.3 | 51 | 16 | 50 (0) | per-AL table lookup to `calset_i` enable, 9.57 ns |
| 2 | 112.9 | 95.0 | 162.8 | 199.8 | 122 | 31 | 56 (0) | statistics block end to `blk_d` LSR, 9.04 ns |
| 3 | not routed | | | | 689 | 827 | stopped at 78 (17866) | |
| 4 | **104.2** | 90.3 | 151.7 | 205.0 | 63 | 20 | 95 (0) | update lane 1 `queue_bin` to `bin_gain[1]`, 9.60 ns |
| 5 | not routed | | | | 403 | 220 | stopped at 110 (16688) | |
| 6 | 103.4 | 89.7 | 167.0 | 188.4 | 39 | 7 | 67 (0) | update lane 1 queue RAM to `bin_gain[1]`, 9.67 ns |
| 7 | 109.8 | 62.2 | 168.8 | 199.9 | 220 | 94 | 56 (0) | state memory `quad_row` to `half_adr`, 9.12 ns |
| 8 | 109.9 | 81.2 | 157.7 | 201.2 | 112 | 35 | 56 (0) | update lane 0 queue RAM to `bin_gain[0]`, 9.11 ns |

No worst path starts at the flush status or in readout lane 1 any more.
Six of eight seeds route again, and seeds 3 and 5 show the rising overuse.
Every routed seed failed the crossing check on 58 endpoints, the LSR pins of
the command answer `cmd_far_response`, which the reset policy had left
without a reset. Synthesis then made the clear of a commit answer a
synchronous reset driven by the held command word `cmd_far`, a path into
the core domain that no crossing row describes:

```
reg_clk -> core_clk  u_host_port.cmd_far_response[0].LSR <- u_host_port.cmd_far[29].Q  3.91 ns
crossing_check: 58 cross-clock endpoints match no crossing
```

The fix (`8967b3d`): the answer takes its reset again (`rtl/host/host_port.sv`),
so the clear goes back into the data input. The host unit testbench passes
on it, and it has not been routed.

![seed 1 of the release netlist](placement_release_seed1.png)

## Where this leaves routability

Three netlists, each with six of eight seeds routed and a different pair
failing, show that the rising overuse follows the crowding of the left half
of rows 36 to 59, not one net or one unit. The reset copies and readout lane
1's spread were each taken out, and the reset loads cut by a fifth, and the
rate stayed at one seed in four. The run without ripup was cut short and
decided nothing about ripup. Not tried: taking the host port's 744 snapshot answer bits off
`rst_reg_handshake` (done on a branch, 955 to 211 loads, +238 LUT, not
routed), a floorplan region that keeps the host port out of that area, and
moving the state memory's half 0 read-data tree.
