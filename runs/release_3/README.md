# Third release

A clean clone of commit `02351f8` with an empty `build/` folder, on the
15-core machine with other work running beside it:

```
make release PNR_THREADS=2 PNR_TIMEOUT=3600
```

Exit status 0 in 22 min 21 s of wall time. Yosys 0.69, nextpnr-ecp5
0.11.1, Verilator 5.046, Icarus Verilog 13.0. The RTL is that of the run
record "Third release closure", and the synthesized netlist, every routed
seed and every figure below are the same as in its last round.

## Place and route

```
seed      core_clk       reg_clk        rx_clk        tx_clk  result
1            117.7          96.2         175.7         186.1  met
2            112.0          94.7         162.7         188.1  met
3            105.9          92.0         162.2         167.5  met
4            104.3         100.3         169.1         204.8  met
committed seed met, 3 of 3 other seeds met
```

Every seed meets hold. The crossing check (27 crossings and reset networks,
with the capture enable of every held word traced in the netlist) and the
pilot input delay check pass on every seed. The least crossing margins are
4.69 ns (block FIFO release pointer, seed 1), 4.09, 4.22 and 3.87 ns
(command word, seeds 2 to 4). Seed 1 uses 33,855 LUT, 30,137 FF, 464
distributed RAM write cells, 152 EBR, 92 MULT18 and 34 I/O. Synthesis took
96 s and gave 31,912 LUT.

## Simulations

| Run | Result |
|---|---|
| `sim-full`, six full-length cases | all pass; `rates: 105 figures, 0 failures` |
| Link busy per sounding | 703.147 us for the 256 output blocks (limit 703.157 us), the report 1.387 us later |
| Last output after the last pilot | 359.50 us worst (limit 1 ms) |
| Report after the last pilot | 360.88 us worst (limit 1 ms) |
| `sim-x`, four-state run after reset | passes, 15,354 alarm checks, no unknown control output |
| `sim-netlist`, smoke case on the synthesized netlist | 265 of 265 output blocks matched, 1 of them a report |

The bitstream of seed 1 packs to 1,295,701 bytes (not committed).

## Not run here

The release run does not run `make test`. `.ci/run` was run on its own on
another clone (release history, Third release). The placement of seed 1 is the one in
the closure record (`../release_3_closure/placement_seed1.png`).
