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

The figures below come from commit `3aaabd4` unless a row names another
run. `make test` ran at `3aaabd4` and failed two stages, lint on a register
bit that lost its reader and a model test that still expected the shorter
smoke case; both are fixed at `0a149a8`, where `make lint` and `make model-test` pass, and which removes only a register bit that synthesis already dropped.
`make test` took 16 min 56 s at `3aaabd4`, with place and route running beside it. From a clean clone of `a153ef8` it passed all 12 stages in 17 min 35 s.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface document, review table | written | `doc/`, review table with the arbiter cases A1 to A6 and the estimator cases Q1 to Q7 |
| Bit-exact model, channel generator, Wiener reference | written | 296 model and specification tests |
| Fixed-point NMSE within 0.3 dB of a double-precision Wiener reference | met | worst loss 0.116 dB (1,000 ns, 10 Hz), arithmetic alone under 0.001 dB in every class, run record "NMSE against the Wiener reference" (`runs/nmse_wiener`, model of commit `10d5a17`, which the RTL matches word for word in every top-level case) |
| Protocol models | pass | 9 configurations pass and 15 variants that must fail do, including readout-first, `make model` in 7 min 18 s at `3a283ce` |
| Whole design in RTL at full size | done | every unit, 128 banks, 2 lanes, 10-lane links, time gain by Doppler class and spread bin |
| Top-level testbench, word for word | 25 of 25 runs pass | `tb/top/run --ci`, including one complete sounding, two complete soundings 1 ms apart and two soundings spread over 0.5 ms each |
| Latency, last output after last pilot | 359.5 us worst (limit 1 ms) | `full_sounding` and `full_two_soundings` |
| Readout bound | met where exercised | every AL at 514 cycles (bound 521), output buffer peak 8 of 8, link span 70,040 cycles; no committed case makes a readout lane meet its update lane, see the known issues |
| Line coverage | 97.6 % (target 90 %) | `tb/top/run --coverage --ci` at `0a149a8`, 2,450 of 2,510 lines, every case passing |
| Four-state run after reset | passes | `make sim-x` |
| Smoke test on the synthesized netlist | passes | `tb/top/run_netlist` at `0a149a8`, 264 of 264 blocks; that netlist has the same cells by name and type as the routed one of `3aaabd4` |
| Planted faults | 7 caught, none missed | `make faults`, 2 equivalent and 3 dropped rows as the table says, two rows in the core engine checked by the top-level testbench |
| Utilization after synthesis | 33,207 LUT (budget 43,500), 150 EBR (154), 92 MULT18 (96) | `make synth` |
| Pins | 34 ports on 58 balls, checked against the Trellis database | `make pins` |
| Place and route | routed on seeds 2, 3 and 4, 34,928 LUT, 150 EBR, 92 MULT18, 34 I/O; seed 1 did not converge | run record "Timing closure of the whole design" (`runs/timing_closure`), run 5 |
| `rx_clk` 150 MHz | met on every routed seed | 163.6 to 197.5 MHz |
| `tx_clk` 150 MHz | met on seeds 2 and 4 | 181.3 and 169.8 MHz, seed 3 146.1 MHz |
| `reg_clk` 50 MHz | met on every routed seed | 68.2 to 84.8 MHz |
| `core_clk` 100 MHz | not met | best 99.0 MHz (seed 4), 92.1 and 97.7 on seeds 2 and 3 |
| Hold, clock crossings | met | no hold violation, every crossing inside its bound on every routed seed |
| Bitstream | not packed | the flow packs only a run that meets every check |

## Known issues

| Item | State | Reason |
|---|---|---|
| `core_clk` timing | not met, best 99.0 MHz | run 5 of the timing run record. After five routed runs the worst path differs on every seed, each a long route across the die and three to five LUT levels (10.1 to 10.9 ns): the state-valid lookup of a lane head, the interpolator's CRC start, the deadline counter enable. The core units alone reach 131 to 160 MHz. Closing the clock needs a floorplan region for the core control or a pass over every inter-unit control signal of the core domain. |
| Committed seed | did not route | in run 5 router2 on seed 1 reached 839 overused wires by pass 20 and then diverged to 3,969 by pass 43, where it was stopped. Seeds 2 to 4 of the same netlist routed. The committed seed is still 1. |
| `tx_clk` on seed 3 | missed, 146.1 MHz | a kept reset copy of the transmitter drives the output gearboxes at the pins from 48 columns away. A second copy beside the pins would remove it. |
| Bitstream and release | not packed | no run meets every clock, so `make pack` and `make release` fail, as they must. |
| Readout AL at a meeting | covered in the core testbench only | after the reader fix no committed top-level case makes a readout lane meet its update lane, so the monitor's meeting, hold and blocks-ahead checks run without a meeting. The engine testbench measures 745 cycles for a meeting AL, inside the specification's 521 plus a hold of at most 260. |
| Readout bound and the front end | assumed | the per-sounding bound assumes that the front end sends the blocks of a sounding at an even pace. A front end that pauses inside a sounding can let a readout lane fall back and meet its update lane a second time, and the bound does not cover that. |
| Pipeline model rows | pending | the core testbench rows `lane_block_gap` and `hold_register_entry` named by the protocol-model notes are not written. |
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
