# Fourth release

A clean clone of commit `0088e25` with an empty `build/` folder, on the
15-core machine with other work running beside it:

```
make release PNR_THREADS=2 PNR_JOBS=8 PNR_TIMEOUT=2400
```

Yosys 0.69, nextpnr-ecp5 0.11.1 (heap placer, router2 with
`--tmg-ripup`), Verilator 5.046, Icarus Verilog 13.0. The RTL is that of
change 3 of the run record "Fourth release closure", and the synthesized
netlist and every routed seed below are the same as in that round. Synthesis
took 159 s and gave 31,860 LUT (24,376 LUT4 and 2,814 carry pairs), 30,176
flip-flops, 464 distributed RAM write cells, 152 EBR and 92 MULT18.

Exit status 2 after 57 min 43 s of wall time. The simulations and seeds 1
to 4 passed, and the seed comparison failed on the spread seeds, so `make
release` stopped before the bitstream. `make pack` then packed seed 1 in the
same clone.

## Place and route

```
seed      core_clk       reg_clk        rx_clk        tx_clk  result
1            115.5          92.6         177.2         171.2  met
2            114.7          89.5         192.1         170.8  met
3            118.8          87.9         183.6         181.4  met
4            106.0          81.0         185.2         163.1  met
spread seeds
5                -             -             -             -  FAILED
6            102.5          88.1         180.0         193.2  met
7                -             -             -             -  FAILED
8            102.2          91.8         193.6         184.0  met
committed seed met, 3 of 3 other seeds met
bar core_clk 105.0 MHz: reached on 4 of 4 seeds (1, 2, 3, 4)
spread seeds FAILED: 2 of 4 met, 3 needed
```

Seeds 1 to 4, 6 and 8 route, meet every clock and hold, and pass the
crossing check, the reset check and the pilot input delay check. The least
crossing margin is 3.71 ns (command word, seeds 2 and 3), and every first
synchronizer stage drives its second stage alone. The least reset release
margins are 2.10, 2.67, 2.57 and 2.27 ns on seeds 1 to 4, 2.48 ns on seed 6
and 1.71 ns on seed 8, each from an update lane's or the host port's copy.
Seed 1 uses 33,803 LUT, 30,176 FF, 152 EBR, 92 MULT18, 34 I/O and 4 DCCA,
all of them clocks.

Seeds 5 and 7 did not route. Their overuse fell and then rose again, as in
the closure rounds:

```
Info:     iter=30 wires=831594 overused=418 overuse=419 tmgfail=0 archfail=NA      (seed 5)
Info:     iter=50 wires=839897 overused=1303 overuse=1305 tmgfail=42 archfail=NA   (seed 5)
Info:     iter=20 wires=832612 overused=2087 overuse=2097 tmgfail=2 archfail=NA    (seed 7)
Info:     iter=30 wires=848169 overused=3957 overuse=3992 tmgfail=380 archfail=NA  (seed 7)
```

Both were stopped by the 2,400 s time-out, seed 5 at pass 68 with 8,898
overused wires and seed 7 at pass 40 with 10,477.

## Simulations

| Run | Result |
|---|---|
| `sim-full`, six full-length cases | all pass; `rates: 105 figures, 0 failures` |
| Link busy per sounding | 703.147 us for the 256 output blocks (limit 703.157 us), the report 1.387 us later |
| Last output after the last pilot | 359.50 us worst (limit 1 ms) |
| Report after the last pilot | 360.88 us worst (limit 1 ms) |
| `sim-x`, four-state run after reset | passes, 15,354 alarm checks, no unknown control output |
| `sim-netlist`, smoke case on the synthesized netlist | 265 of 265 output blocks matched, 1 of them a report |

The bitstream of seed 1 packs to 1,303,273 bytes (not committed).

## Not run here

The release run does not run `make test`, the coverage run or the planted
top-level faults, which ran on their own (README, Current release). The
placement of seed 1 is the one in the closure record
(`../release_4_closure/placement_seed1.png`), the same file.
