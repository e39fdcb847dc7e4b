# Command answer fix on eight seeds

`make pnr-release PNR_JOBS=8 PNR_THREADS=1 PNR_TIMEOUT=9000` on `04fbdfe`
(the fifth release RTL with the command answer's reset restored), run to see
whether that fix clears the crossing check before the pin defects were
mended. Helpers' simulations shared the machine.

| Seed | `core_clk` | `reg_clk` | `rx_clk` | `tx_clk` | Result |
|---|---|---|---|---|---|
| 1 | 104.5 | 91.1 | 166.9 | 180.4 | every check met, below the 105 MHz bar |
| 2 | 111.8 | 102.5 | 187.1 | 186.2 | every check met |
| 3 | 118.8 | 70.1 | 153.6 | 196.9 | every check met |
| 4 | 98.3 | 84.0 | 151.6 | 198.9 | `core_clk` missed |
| 5 | 99.7 | 92.6 | 161.6 | 195.8 | `core_clk` missed |
| 6 | 102.5 | 93.0 | 156.4 | 189.8 | every check met |
| 7 | 118.3 | 94.4 | 172.4 | 184.4 | every check met |
| 8 | not routed | | | | overuse rising, stopped at pass 55 |

The crossing, reset and pilot delay checks passed on all seven routed seeds,
so the command answer no longer fails the crossing check. Seeds 3 and 5,
which did not route in the fifth release run, routed here. Seed 8 rose from
899 overused wires at pass 25 to 8,196 at pass 55 and was stopped. Its
overuse sat in x 30 to 55, y 32 to 57, mostly on nets of the state memory,
readout lane 1 and both statistics units, as in the fifth release closure.

Both core misses have the same kind of worst path: an output sequencer flop
at x 81 to 86, y 29 to 30 driving the clock enables of the readout reader of
lane 1, which the placer put at the left edge (x 7 to 13, y 59 to 66):

```
seed 4  10.18 ns  7 LUTs  route 8.52 ns  u_out room_q (86,29) -> u_reader_1.tone.CE (7,60)
seed 5  10.04 ns  7 LUTs  route 8.38 ns  u_out.ob_ready_q (81,30) -> u_reader_1.tone.CE (10,66)
```

The seed comparison was not run, because the run was stopped. Counted by
hand, the committed seed and seeds 2 and 3 meet, and two of the spread
seeds (6 and 7) meet where three are needed. `seed1_placement.png` is the
placement of seed 1.
