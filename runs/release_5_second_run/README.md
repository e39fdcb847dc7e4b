# Fifth release, second run

`make release PNR_THREADS=1 PNR_JOBS=8 PNR_TIMEOUT=4800` from a clean clone
of `adf5721`, the fifth release RTL with the command answer fix and the
mends of the defects seen at the pins: the link-down stale rule on the
alignment, the deadline watch from the take with its cancel at a transmit
flush, the far-side ready of the host handshakes, the sent event at the pins
and the unused toggle handshake removed. The run took 27 min 35 s on an
otherwise quiet machine and exited 0. The bitstream of seed 1 packed to
1,298,552 bytes (not committed).

## Simulations

```
rates: 105 figures, 0 failures
full_sounding  latency_us         359.496  <= 1000.000  met
full_sounding  report_latency_us  360.883  <= 1000.000  met
full_sounding  link_busy_us       703.147  <= 703.157   met
RESULT 15354 alarm checks
PASS tb_top_x
RESULT smoke: 265 output blocks, 1 of them reports, 265 matched, 0 after the last entry, 0 cut, 0 realigns
```

## Place and route

| Seed | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | Least crossing margin | Least reset margin | Result |
|---|---|---|---|---|---|---|---|
| 1 | 118.1 | 79.7 | 175.0 | 194.2 | 3.63 | 3.15 | met |
| 2 | 112.7 | 84.7 | 167.2 | 177.7 | 3.64 | 2.66 | met |
| 3 | 109.6 | 72.2 | 151.0 | 196.7 | 3.12 | 2.65 | met |
| 4 | 105.8 | 76.8 | 176.0 | 179.3 | 5.07 | 2.49 | met |
| 5 | 113.0 | 83.6 | 173.4 | 193.9 | 5.05 | 2.67 | met |
| 6 | 115.7 | 86.0 | 161.5 | 187.0 | 4.03 | 3.90 | met |
| 7 | 99.8 | 51.5 | 165.9 | 178.1 | 2.78 | 3.51 | `core_clk` missed |
| 8 | 114.5 | 90.0 | 165.2 | 206.7 | 3.68 | 3.08 | met |

Margins are in ns. Every seed routed, and the crossing, reset and pilot
delay checks passed on all eight, the new ready synchronizers of the host
handshakes among the first stages checked. Seed 5 took 115 routing passes
and seed 7 366, with a tail of under 40 overused wires after pass 80 on
seed 7, but the overuse of neither rose after pass 23. The comparison:

```
committed seed met, 3 of 3 other seeds met
bar core_clk 105.0 MHz: reached on 4 of 4 seeds (1, 2, 3, 4)
spread seeds met: 3 of 4 met, 3 needed
```

Seed 7 misses by 0.17 ns on a statistics multiplier of lane 1 placed far
from its accumulator:

```
10.37  17 LUTs  route 8.11  g_lane[1].u_stats_select.u_sq_d2_i.u_mult (9,10) -> g_lane[1].u_stats_select.ts_e2.DI (28,50)
```

Seed 1 places 33,798 LUT, 30,206 FF, 464 distributed RAM write cells, 152
EBR, 92 MULT18, 34 I/O and 4 DCCA. After synthesis the netlist has 31,855
LUT (24,371 LUT4 and 2,814 carry pairs) and 30,206 flip-flops.
`seed1_placement.png` is its placement.

Nothing in this run explains why all eight seeds routed where the first
run of the fifth release lost two: the netlists differ by the mends alone,
and the rising overuse stays in the known issues.

## Growth against release 1.0

`tb/unit/timing UNIT 1` at `9b997bb`, the RTL of `adf5721`:

| Unit | COMB | FF | RAMW | EBR | MULT18 |
|---|---|---|---|---|---|
| `stats_select` | 1,966 | 1,512 | 2 | 1 | 6 |
| `core_out_seq` | 554 | 344 | 0 | 0 | 0 |
| `tx_link` | 3,494 | 3,676 | 0 | 8 | 0 |
| `report_writer` | 285 | 272 | 1 | 0 | 0 |
| Framer | 4,333 | 4,292 | 1 | 8 | 0 |

The statistics unit is +81 COMB (+4.3 %) and -18 FF (-1.2 %), the framer
+326 COMB (+8.1 %) and +326 FF (+8.2 %) against release 1.0, with no new EBR
or multiplier. Both are under a tenth, the framer with 74 COMB and 70 FF
left.

`tx_link` alone, against its out-of-context targets of 133.3 and 200 MHz:

| Seed | `04fbdfe` core / tx | `9b997bb` core / tx |
|---|---|---|
| 1 | 148.5 / 202.8 | 145.7 / 175.1 (missed) |
| 2 | 150.9 / 191.2 (missed) | 154.3 / 211.2 |
| 3 | 146.4 / 200.2 | 136.1 / 189.8 (missed) |

The worst `tx_clk` path of seed 1 runs from `fetch_active` through the idle
test, which now also waits for the three sent stages. In the whole design
`tx_clk` reaches 177.7 to 206.7 MHz on the eight seeds.

## CI

`.ci/run` on a fresh clone of `21f11ab` with an empty `HOME`: `test: 12
passed, 0 failed` in 13 min 1 s (faults 776 s, unit 771 s, sim 640 s).
