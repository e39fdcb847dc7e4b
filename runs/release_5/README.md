# Fifth release

`make release PNR_THREADS=2 PNR_JOBS=8 PNR_TIMEOUT=4800` from a clean clone
of `865705e`. A first attempt stopped when the disk filled during the
netlist simulation build and was started again from a new clone. The run
was stopped after seven of eight seeds had ended, because seeds 3 and 5
were rising in overuse (17,866 and 16,688 wires at passes 78 and 110) and
every routed seed had already failed the crossing check.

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

| Seed | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | Result |
|---|---|---|---|---|---|
| 1 | 104.5 | 105.2 | 157.0 | 156.3 | clocks met, crossing check failed, below the 105 MHz bar |
| 2 | 112.9 | 95.0 | 162.8 | 199.8 | clocks met, crossing check failed |
| 3 | not routed | | | | overuse rising, stopped |
| 4 | 104.2 | 90.3 | 151.7 | 205.0 | clocks met, crossing check failed, below the bar |
| 5 | not routed | | | | overuse rising, stopped |
| 6 | 103.4 | 89.7 | 167.0 | 188.4 | clocks met, crossing check failed |
| 7 | 109.8 | 62.2 | 168.8 | 199.9 | clocks met, crossing check failed |
| 8 | 109.9 | 81.2 | 157.7 | 201.2 | clocks met, crossing check failed |

The reset and pilot delay checks passed on every routed seed. The crossing
check failed on 58 endpoints of every seed, the LSR pins of the command
answer (run record "Fifth release closure", change 2), fixed in `8967b3d`
but not routed. The release is not met: no seed passes every check, two
seeds do not route, and seeds 1 and 4 miss the 105 MHz bar. No bitstream
was packed.

## Growth against release 1.0

`tb/unit/timing UNIT 1` on `865705e` (the command answer fix does not touch
these units), as in the run record "Growth of the statistics unit and the
framer after the reset copies":

| Unit | COMB | FF | RAMW | EBR | MULT18 |
|---|---|---|---|---|---|
| `stats_select` | 1,966 | 1,512 | 2 | 1 | 6 |
| `core_out_seq` | 553 | 344 | 0 | 0 | 0 |
| `tx_link` | 3,512 | 3,673 | 0 | 8 | 0 |
| `report_writer` | 285 | 272 | 1 | 0 | 0 |
| Framer | 4,350 | 4,289 | 1 | 8 | 0 |

The statistics unit is +81 COMB (+4.3 %) and -18 FF (-1.2 %), the framer
+343 COMB (+8.6 %) and +323 FF (+8.1 %) against release 1.0, with no new EBR
or multiplier. Both are under a tenth.

CI (`.ci/run` on a fresh clone of `be5043b` with an empty `HOME`, 15-core
machine, beside helper simulations): 12 of 12 stages of `make test` in
11 min 1 s.
