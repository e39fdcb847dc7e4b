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

`make test` ran at commit `0115b83` in 17 minutes: 11 of its 12 stages
passed, and the model tests, which failed on a test that still expected the
old reset case, pass at `a94b74c` (287 tests). The netlist behind the place
and route figures has the RTL content of `0115b83`.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface document, review table | written | `doc/` |
| Bit-exact model, channel generator, reference | written | 287 model and specification tests |
| Fixed-point NMSE within 0.3 dB of the Wiener reference | met on the model | every class within 0.12 dB, arithmetic under 0.001 dB, run record "NMSE against the Wiener reference" (`runs/nmse_wiener`). The core does not yet select the gain by spread bin. |
| Protocol models | pass | 5 per-AL and 2 pipeline configurations, 10 variants that must fail do, `make model` |
| Whole design in RTL at full size | done | every unit, 128 banks, 2 lanes, 10-lane links |
| Top-level testbench, word for word | 7 of 19 runs pass | `make sim`, including one complete sounding (65,536 pilots in, 131,072 outputs out) and two complete soundings 1 ms apart. The 12 others update an AL a second time, which needs the gain by spread bin in the core. Cases written without that gain pass 19 of 19. |
| Latency, last output after last pilot | 417 us worst (limit 1 ms) | `full_two_soundings` |
| Line coverage | 97.2 % (target 90 %) | `tb/top/run --coverage --ci`, before the last core fixes |
| Four-state run after reset | passes | `make sim-x` |
| Smoke test on the synthesized netlist | passes | `tb/top/run_netlist`, outside CI, before the last core fixes |
| Planted faults | 5 caught, none missed | `make faults` |
| Utilization after synthesis | 31,825 LUT (budget 43,500), 150 EBR (154), 92 MULT18 (96) | `make synth` |
| Pins | 34 ports on 58 balls, checked against the Trellis database | `make pins` |
| Place and route of the whole design | routed on seed 1 with the floorplan, 33,510 LUT, 150 EBR, 92 MULT18, 34 I/O | run record "First place and route of the whole design" (`runs/pnr_first_route`) |
| Timing closure | not met | routed: `core_clk` 88.3 MHz (100), `rx_clk` 102.5 MHz (150), `tx_clk` 95.7 MHz (150), `reg_clk` 75.4 MHz (50); no hold violation; every crossing inside its bound |

## Known issues

| Item | State | Reason |
|---|---|---|
| Other seeds | not run | only seed 1 has routed. A release needs the committed seed and three others. |
| Timing closure | not met | routed on seed 1, `core_clk` reaches 88.3 MHz, `rx_clk` 102.5 MHz and `tx_clk` 95.7 MHz. The longest paths are control paths (block release in the core, the output buffer landing multiplexer, the frame alignment). No bitstream is packed, because the flow packs only a run that meets every check. |
| Bank read-port arbiter | not reviewed | the update lane now has priority over the readout lane. The change fixed a lost block at the raw rate, but the pipeline model still checks the old rule and no independent review has seen it. |
| Readout AL at a meeting | over the per-AL bound | the AL during which a readout lane meets its update lane can take about 770 cycles against the 521 that the specification allows. The output buffer absorbs it and the latency stays at 417 us, but no test checks the bound. |
| Pilot driver in the testbench | workaround | an idle group can be cut long after an rx reset ends, which realigns the link. The rx-reset case sends 40 idle groups before its next block to avoid it. |
| Out-of-context timing of the core | broken script | `tb/unit/core/timing` does not read the block RAM wrapper and its black box. |
| Core engine LUT count | over its estimate | about 16,400 LUT4 against the 15,000 estimated for the two update lanes and the memory, mostly the four read-data trees. Nothing was trimmed. |
| Multiplier split | differs from the estimate | the time update uses 4 multipliers per lane and the statistics 6, against 8 and 4 in the estimate. The total of 92 is inside the 96 budgeted. |
| Gain by spread bin | not built in RTL | the model takes the time gain from a table indexed by the Doppler class and the spread bin of the AL's last set. The core and the register map still use one gain per class, so the top-level cases in which an AL is updated again with a spread bin other than 0 fail on the present RTL. |
| Spread metric at low pilot SNR | accepted | `wide_metric` has no noise correction, so below about 14 dB pilot SNR 300 ns blocks read as 1,000 ns. No target is set below 20 dB. The losses are in the DSP units note. |
| Output buffer overrun flag | not reported | `tx_link` raises `ob_overrun` when a writer breaks the pair rule, but no register or alarm carries it. |
| Pilot link termination | assumed | the LVDS inputs use the on-chip 100 ohm termination, which assumes that the board has none. |
| Routed bound of each crossing | partial | the report check bounds the longest path between each pair of clocks, not each crossing on its own. |
| Planted faults | 5 caught, 3 equivalent, 2 dropped | the table in `tests/faults`. One row was dropped because its line was rewritten into another module, which the harness cannot follow. No row uses the top-level testbench yet. |
| Unit ports not carried to registers | open | `sel_p`, `sel_e1` and `sel_e2` of the statistics units and the core's readout number have no register yet. |
| Late duplicate of a first block | accepted | a repeated first block of an older sounding reopens that sounding, the price of following a front end that restarts its numbering. |
