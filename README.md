# Channel buffer

The channel buffer sits between the front-end FPGA and the precoder FPGA of a
32-antenna TDD radio unit. It receives least-squares pilot estimates for 8
uplink layers on 256 pilot tones of each antenna, keeps a time-filtered
channel state per tone in a 128-bank memory, interpolates it to every second
subcarrier with an 8-tap Wiener interpolator, applies the antenna's
reciprocity calibration and sends the result to the precoder. The target is
an LFE5U-85F-8BG381 (Lattice ECP5, speed grade 8, CABGA381) with a 100 MHz
core clock, on a board whose pinout is frozen.

The design is described in the specification (`doc/specification.rst`), the
unit interfaces (`doc/units.rst`) and the interface document
(`doc/interface.rst`). The pin and bank plan, the clock and reset plan, the
design review, the protocol models, the verification plan and the build flow
each have a note of their own under `doc/`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, unit interfaces, host interface, pin and bank plan, clock and reset plan, design review, unit notes, verification plan, build flow |
| `rtl/` | SystemVerilog RTL, one folder per unit, each with its `files.f`; `rtl/gen` holds generated tables |
| `constraints/` | the LPF with pins, I/O standards and clock constraints |
| `flow/` | Yosys script, floorplan, pin check, report checks, planted-fault check |
| `model/` | bit-exact Python model, table generator, test case writer, NMSE measurement |
| `murphi/` | protocol models |
| `sim/models/` | our simulation models of the ECP5 primitives |
| `tb/` | unit testbenches and the top-level testbench |
| `tests/` | model and flow tests; `tests/cases/` holds the test inputs that the project writes itself |
| `runs/` | tool figures and records of the runs that decided something |

## Running

The flow needs Yosys with `read_slang`, nextpnr-ecp5 and ecppack with the
Project Trellis database, Verilator, Icarus Verilog, Rumur for the protocol
models, and Python 3 with numpy and pytest. Everything runs from the
repository root and writes under `build/`.

```
make test       # what CI runs (the test command)
make model      # Murphi protocol models, about 7 minutes, outside CI
make nmse       # full NMSE measurement, about 25 minutes, outside CI
make pnr        # place and route on the committed seed
make release    # full-length simulations, four place-and-route seeds, bitstream
```

`make test` runs lint, the model and flow tests, the pin check, the
committed-case check, the quick NMSE check, every unit testbench, the
top-level cases, the four-state run, the planted faults, synthesis and the
pack check, four at a time, and ends with a line `test: N passed, N failed`.
`.ci/run` installs what it uses and calls `make test`.

## Status

The figures below come from commit `e6d725b` and run 9 of the run record
"Timing closure of the whole design" (`runs/timing_closure`) unless a row
names another run or commit. `make test` from a clean clone of `e6d725b`
passed all 12 stages in 13 min 36 s, and from a clean clone of `8f948ab`,
which adds the arbiter rows and their planted variants to the core unit
testbench, in 14 min 24 s.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface document, review table | written | `doc/`, review table with the arbiter cases A1 to A6 and the estimator cases Q1 to Q7 |
| Bit-exact model, channel generator, Wiener reference | written | 296 model and specification tests |
| Fixed-point NMSE within 0.3 dB of a double-precision Wiener reference | met | worst loss 0.116 dB (1,000 ns, 10 Hz), arithmetic alone under 0.001 dB in every class, run record "NMSE against the Wiener reference" (`runs/nmse_wiener`, model of commit `10d5a17`, which the RTL matches word for word in every top-level case) |
| Protocol models | pass | 9 configurations pass and 15 variants that must fail do, including readout-first, `make model` in 7 min 18 s at `3a283ce`; the engine testbench checks the arbiter rows `reader_settle`, `lane_block_gap` and `hold_register_entry`, and `tb/unit/core/mutate` shows each caught with its variant planted |
| Whole design in RTL at full size | done | every unit, 128 banks, 2 lanes, 10-lane links, time gain by Doppler class and spread bin |
| Top-level testbench, word for word | 25 of 25 runs pass | `tb/top/run --ci`, including one complete sounding, two complete soundings 1 ms apart and two soundings spread over 0.5 ms each |
| Latency, last output after last pilot | 359.5 us worst (limit 1 ms) | `full_sounding` and `full_two_soundings` |
| Readout bound | met where exercised | every AL at 514 cycles (bound 521), output buffer peak 8 of 8, link span 70,040 cycles; no committed case makes a readout lane meet its update lane, see the known issues |
| Line coverage | 97.6 % (target 90 %) | `tb/top/run --coverage --ci` at `e6d725b`, 2,532 of 2,594 lines, every case passing |
| Four-state run after reset | passes | `make sim-x` |
| Smoke test on the synthesized netlist | passes | 264 of 264 blocks, `tb/top/run_netlist` of `716aa50` (which adds the DCCA model) on the netlist that run 9 placed |
| Planted faults | 7 caught, none missed | `make faults`, 2 equivalent and 3 dropped rows as the table says, two rows in the core engine checked by the top-level testbench |
| Utilization after synthesis | 33,335 LUT (budget 43,500), 150 EBR (154), 92 MULT18 (96) | `make synth` |
| Pins | 34 ports on 58 balls, checked against the Trellis database | `make pins` |
| Place and route | committed seed 1 and seed 3 meet every check; seed 1 uses 35,052 LUT, 30,669 FF, 150 EBR, 92 MULT18, 34 I/O | run 9; seed 2 misses `core_clk`, seed 4 did not route |
| `core_clk` 100 MHz | met on seeds 1 and 3 | 107.30 and 103.52 MHz, seed 2 92.63 MHz |
| `rx_clk` 150 MHz | met on every routed seed | 160.9 to 210.2 MHz |
| `tx_clk` 150 MHz | met on every routed seed | 175.8 to 206.9 MHz |
| `reg_clk` 50 MHz | met on every routed seed | 69.8 to 85.7 MHz |
| Hold, clock crossings | met | no hold violation, every crossing inside its bound on every routed seed |
| Release comparison of the four seeds | passes | committed seed met, 1 of 3 other seeds met (`flow/pnr_report.py --compare` on the reports of run 9) |
| Bitstream | packs | `make pack` from seed 1 of run 9, 1,310,847 bytes compressed (not committed) |
| Release from a clean checkout | passes | `make release PNR_THREADS=3 PNR_TIMEOUT=3600` from a clean clone of `716aa50` in 35 min 35 s: full-length and four-state simulations pass, the netlist and every seed figure are identical to run 9, the comparison passes and the bitstream is bit for bit the same. Seed 4 was stopped by hand at pass 242 once it had diverged as in run 9, rather than at the time-out |

## Known issues

| Item | State | Reason |
|---|---|---|
| `core_clk` on seeds 2 and 4 | seed 2 missed, 92.63 MHz; seed 4 did not route | run 9. The committed seed and seed 3 meet every check, which is what a release needs. On seed 2 one path misses, the gain select of lane 0 (`head_bin_q` to `lane_g`, 10.80 ns), with 9.68 ns of routing between cells 14 columns apart, a router detour around a congested area. On seed 4 router2 came down to 27 overused wires and then diverged. The slowest path of seed 1 is the link-down stale decision (9.32 ns), which reads the readout sequencer, both lanes and the block FIFO in one cycle. These two are the next paths to pipeline. |
| Reset globals | checked by hand | `rst_core` and `rst_reg` run on global networks, on which nextpnr counts no delay. The clock and reset plan gives the margin (8.35 of 10 ns for the core reset in run 9) that must cover the difference between the reset and clock networks, and no tool checks it. |
| Path census | estimates | `flow/path_census.py` uses nextpnr's LUT, flip-flop and multiply delays and an estimate of 1.0 ns for block RAM and multiplier register outputs, which was not compared with nextpnr. It ranks `core_clk` only. |
| Readout AL at a meeting | covered in the core testbench only | after the reader fix no committed top-level case makes a readout lane meet its update lane, so the monitor's meeting, hold and blocks-ahead checks run without a meeting. The engine testbench measures 745 cycles for a meeting AL, inside the specification's 521 plus a hold of at most 260. |
| Readout bound and the front end | assumed | the per-sounding bound assumes that the front end sends the blocks of a sounding at an even pace. A front end that pauses inside a sounding can let a readout lane fall back and meet its update lane a second time, and the bound does not cover that. |
| Core engine LUT count | over its estimate | about 15,200 LUT4 against the 15,000 estimated for the two update lanes and the memory, mostly the four read-data trees. Nothing was trimmed. |
| Multiplier split | differs from the estimate | the time update uses 4 multipliers per lane and the statistics 6, against 8 and 4 in the estimate. The total of 92 is inside the 96 budgeted. |
| Spread metric at low pilot SNR | accepted | `wide_metric` has no noise correction, so below about 14 dB pilot SNR 300 ns blocks read as 1,000 ns, up to 3.5 dB worse at 10 dB. No target is set below 20 dB. |
| `wide_metric` | not readable | the `AL_STATS` register has no free field for it. |
| Transmit reset access | not tested | the transmit domain has no input port, so its reset case cannot make an access in the first cycle after the reset. |
| Command time-out alarm | unit testbench only | raising it needs a stopped core clock, which the top-level testbench does not model. |
| Pin check | partial | it compares sides, banks, pin functions and standards, but not the frozen ball of each port. |
| Pilot link termination | assumed | the LVDS inputs use the on-chip 100 ohm termination, which assumes that the board has none. |
| Routed bound of each crossing | partial | the report check bounds the longest path between each pair of clocks, not each crossing on its own. |
| Late duplicate of a first block | accepted | a repeated first block of an older sounding reopens that sounding, the price of following a front end that restarts its numbering. |
| Quality report | not started | the per-layer, per-subband quality report on the output link is the next stage of the product and has not been designed. |
