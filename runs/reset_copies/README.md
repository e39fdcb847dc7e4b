# Reset copies on seed 1

Until this run `rst_core` and `rst_reg` left their synchronizers through a
DCCA onto a global network. nextpnr counts no delay there, so the release at
about 5,400 slice resets was never timed, and no published figure was
compared with the 7.64 ns that the period left for it. We removed both DCCAs.
Every unit, and each state memory half, update lane, readout reader and the
output sequencer of the core engine, now takes a registered copy of the
reset (clock and reset plan, Reset copies). The copies are set with the
reset and released one edge later, so a core or register reset of the logic
ends one edge later than before. `flow/reset_check.py` bounds the release of
every copy on the routed dump and now runs on every seed after the crossing
check.

## Run

`make PNR_THREADS=2 build/top/pnr/seed1/summary.txt` on the netlist of
`d8b4d8e`, 8 min on a shared machine (heap placer 86 s, router2 110 s,
overuse 0 at iteration 31). Synthesis kept all 19 copies, 17 on `rst_core`
(3,493 LSR loads, at most 871 per copy) and 2 on `rst_reg` (1,958 loads).
The pack log promotes the four logic clocks and nothing else:

```
Info:     promoting clock net core_clk to global network
Info:     promoting clock net reg_clk to global network
Info:     promoting clock net tx_clk to global network
Info:     promoting clock net rx_clk to global network
```

nextpnr times the release as a register input with an `LSR` setup of
0.29 ns. It is now the critical `core_clk` path:

```
Info:   clk-to-q  0.40  0.40 Source u_core_engine.u_mem.g_half[0].u_half.rst_local_TRELLIS_FF_Q.Q
Info:    routing  9.22  9.62 Net u_core_engine.u_mem.g_half[0].u_half.rst_local (96,54) -> (5,52)
Info:                          Sink u_core_engine.u_mem.g_bank[70].cew_TRELLIS_FF_Q.LSR
Info:      setup  0.29  9.90 Source u_core_engine.u_mem.g_bank[70].cew_TRELLIS_FF_Q.LSR
```

The reset check passed. Its worst lines:

```
reset copy                                       clock     loads    route  release    bound   margin  area (x, y)       result
rst_core to its copies                           core_clk     17     5.10     5.79    10.00     4.21  30-96, 25-66      met
u_core_engine.rst_local                          core_clk    871     8.47     9.16    10.00     0.84  2-87, 12-83       met
u_core_engine.u_mem.g_half[0].u_half.rst_local   core_clk    147     9.22     9.91    10.00     0.09  3-118, 17-59      met
u_host_port.rst_core_local                       core_clk    859     7.08     7.77    10.00     2.23  2-83, 16-69       met
u_host_port.rst_reg_local                        reg_clk     974     5.74     6.42    20.00    13.57  4-88, 17-64       met
reset_check: passed
```

| Figure, seed 1 | Third release | This run |
|---|---|---|
| `core_clk` | 117.7 MHz | 101.0 MHz |
| `reg_clk` | 96.2 MHz | 105.0 MHz |
| `rx_clk` | 175.7 MHz | 180.0 MHz |
| `tx_clk` | 186.1 MHz | 217.5 MHz |
| LUT / FF after synthesis | 31,912 / 30,137 | 31,877 / 30,162 |
| Placed DCCA | 6 | 4 |
| Core reset release | 1.65 ns to the DCCA, network not timed | 9.91 ns at worst, timed |

The seed target itself failed. The crossing check found 7 endpoints in no
row, the synchronizer flops, which nextpnr now names after the ports of
`clock_reset` (`rst_core`, `rst_reg`, and a first stage called
`rst_reg_TRELLIS_FF_Q_DI_LUT4_Z_C[0]` by synthesis). We added these names to
the synchronizer pattern of the check at `8e40a87`. Run again on the same
dump, the crossing check passes with 30 paths on "reset_n and PLL lock
release" (largest 9.91 ns of 20 ns). The delay check passed in the run. nextpnr was not run again, so no
`summary.txt` was written for this seed.

## Cause of the slower core clock

The copy of state memory half 0 drives the 64 bank read and write enables
of the half, which sit beside their banks along the whole width of EBR rows
22 and 46. The placer put the copy at column 96, and the seven longest
`core_clk` paths run from it to the banks at the left end. The core engine's
own copy (8.87 ns to `bin_gain[1]`) comes next. Without them the longest path
is 8.54 ns (`calset_i` to `gen_i`). A copy per bank quadrant of each half,
and a split of the core engine's copy, should shorten these routes, but
neither was built or routed.

## Check on a bad input

The same dump with 200 ps added to the worst arc fails: `reset_check:
u_core_engine.u_mem.g_half[0].u_half.rst_local releases
u_core_engine.u_mem.half_cew[99] in 10.11 ns, over the 10.00 ns period`.
With that arc removed it fails with `load u_core_engine.u_mem.half_cew[99] of
copy u_core_engine.u_mem.g_half[0].u_half.rst_local has no routed path from
it in the dump`, and with a broken line appended it fails on the unparsed
line. The flow tests also plant a reset through a DCCA, merged, missing and
unlisted copies, a flop on `rst_core` directly and a copy with 1,504 loads.

## Not run

Seeds 2 to 4, and a second run of seed 1 with the check fix in the target.
