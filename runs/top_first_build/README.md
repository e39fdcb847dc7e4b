# First build of the whole design

We ran synthesis, packing and a first unconstrained place and route of
`chbuf_top` as soon as every unit had its RTL in the tree. The units were
still changing during the runs, so the figures below come from snapshots a
few minutes apart.

## Synthesis

Yosys 0.69 with `synth_ecp5 -nowidelut` takes about 5 minutes on one core
and under 1 GB of memory. In this version `synth_ecp5` always maps with ABC9,
so `-abc9` is no longer a choice. We ran both settings on one frozen copy of
the sources. Without `-nowidelut` the run is 11% slower and gives 593 more
LUT4, so we keep `-nowidelut`.

```
synthesis time 289.87 s, peak memory 938808 kB
LUT total                 31677    83640    43500
EBR total                   150      208      154
MULT18                       92      156       92
```

| Run | Time | LUT4 | LUT total | EBR | MULT18 |
|---|---|---|---|---|---|
| `-nowidelut` | 298 s | 24,990 | 31,786 | 150 | 92 |
| without `-nowidelut` | 330 s | 25,583 | 32,379 | 150 | 92 |

The LUT total counts a carry cell as two LUTs and a distributed RAM cell as
four.

After packing, nextpnr counts 33,380 LUTs (40%), 31,043 flip-flops, 150 EBR
(72%), 92 MULT18X18D (59%) and 34 I/O on 58 balls. Every count is inside its
budget.

## Place and route

The pin plan was first placed and routed with stand-in units that carried
only the edge clock primitives. That run routed the three transmit
ECLKSYNCB in banks 2 and 3, the receive ECLKSYNCB in bank 7 and both CLKDIVF
on the planned pins, and it showed that nextpnr derives every edge clock
constraint from the PLL and the pilot clock. A later partial design with the
real statistics, readout, calibration and host units never finished
placement, because two of its ten EBR kept overlapping in the static placer
for more than 8,000 iterations (30 minutes). We added a time-out to the place and route stage so
that a stalled placer fails instead of hanging.

The static placer then placed the whole design in about 20 minutes. Its
estimate before routing:

```
Info: Max frequency for clock   '$glbnet$tx_clk': 127.50 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock   '$glbnet$rx_clk': 62.01 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$core_clk': 44.16 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock  '$glbnet$reg_clk': 111.25 MHz (PASS at 50.00 MHz)
```

The default router did not converge. After 45 minutes it still had 97,000
overused wires and was slowing down, so we stopped it.

| Routing time | Overused wires |
|---|---|
| 13 s | 164,202 |
| 363 s | 140,022 |
| 825 s | 120,214 |
| 1,698 s | 101,357 |
| 2,704 s | 97,108 |

A second run with `--router router2` on a later netlist went from 59,154
overused wires in its first pass to 9,388 in its tenth, at 3 to 5 minutes
a pass. The later passes gained only about 5% each, so we stopped it after
33 minutes of routing (50 minutes in all, 1.6 GB). Its placement estimate was
68 MHz on `core_clk`, 122 MHz on `rx_clk` and 136 MHz on `tx_clk`. The place
and route stage now uses router2.

| Pass | Overused wires |
|---|---|
| 1 | 59,154 |
| 2 | 38,243 |
| 4 | 19,379 |
| 6 | 13,290 |
| 8 | 10,473 |
| 10 | 9,388 |

## What was not checked

No run has routed, so the clock results, the hold check and the crossing
bounds of the report check have not been seen on the whole design. There is
no floorplan yet, and the placement estimate of `core_clk` at 44 MHz says
that the state memory and its trees need one before any seed can close.
