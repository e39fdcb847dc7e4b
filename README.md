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
floorplan, the interface timing budget, the design review, the protocol
models, the verification plan, the build flow and the release history each
have a note of their own under `doc/`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, unit interfaces, host interface, pin and bank plan, clock and reset plan, floorplan, interface timing budget, design review, unit notes, verification plan, build flow, release history |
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
make release    # full-length, four-state and netlist simulations, eight seeds, bitstream
```

`make test` runs lint, the model and flow tests, the pin check, the
committed-case check, the quick NMSE check, every unit testbench, the
top-level cases, the four-state run, the planted faults, synthesis and the
pack check, all at once, and ends with a line `test: N passed, N failed`.
`.ci/run` installs what it uses and calls `make test`.

## Fifth release attempt (not met)

The fifth release's RTL is `865705e` plus the command answer fix of
`8967b3d`. Its release run from a clean clone of `865705e` (run record
"Fifth release") did not meet the release, so the fourth release below
stays the current one. Closure rounds and the routability diagnosis are in
the run record "Fifth release closure".

| Target | Figure | Commit | Source | State |
|---|---|---|---|---|
| All eight seeds route on the release netlist | seeds 1, 2, 4, 6, 7 and 8 route; 3 and 5 rise in overuse and were stopped | `865705e` | run record "Fifth release" | not met |
| `core_clk` 105 MHz or better on seeds 1 to 4 | 104.5 / 112.9 / not routed / 104.2 MHz | `865705e` | run record "Fifth release" | not met |
| `reg_clk`, `rx_clk`, `tx_clk` and hold on the routed seeds | every routed seed meets them | `865705e` | run record "Fifth release" | met |
| Crossing, reset and pilot delay checks | reset and delay checks pass on every routed seed; the crossing check fails on 58 LSR endpoints of the command answer, fixed in `8967b3d`, not routed | `865705e`, `8967b3d` | run records "Fifth release", "Fifth release closure" | crossing not met |
| At least three of seeds 5 to 8 meet, `make release` exits 0 | seeds 6, 7 and 8 route and meet every clock, but fail the crossing check; the run was stopped | `865705e` | run record "Fifth release" | not met |
| Cause of the rising overuse found | not the reset copies: merged onto one DCCA, seeds 5 and 7 route and seeds 2 and 3 fail; the overuse sits where the state memory's half 0, both statistics units, readout lane 1 and the host port meet | netlist of `0088e25` | run record "Fifth release closure" | found in part, not removed |
| Only control state takes reset | 183 of 313 `always_ff` blocks reset, against 188 of 300; LSR loads 2,812 core and 1,622 register, against 3,497 and 1,958 | `865705e` | `flow/reset_census.py`, clock and reset plan | met |
| Flush status registered at its consumer | `ob_ready`, `ob_flush` registered in the output sequencer, no latency change, top-level cases word for word; no flush path among the worst paths | `865705e` | run record "Fifth release closure" | met |
| Readout lane 1 spread | calibration multipliers moved to the right end of each DSP row; no lane 1 enable among the worst paths | `2f62f5d` | run record "Fifth release closure" | met |
| Rates, latency, four-state run, netlist smoke | `rates: 105 figures, 0 failures`, 359.50 us, 15,354 alarm checks, 265 of 265 blocks | `865705e` | run record "Fifth release" | met |
| Statistics unit and framer under a tenth of growth | +4.3 % / -1.2 % and +8.6 % / +8.1 %, no new EBR or multiplier | `865705e` | run record "Fifth release" | met |
| Pins and clocks as release 1.0 | constraint file unchanged | `865705e` | `make pins` | met |
| CI | 12 of 12 stages in 11 min 1 s on a fresh clone with an empty `HOME` | `be5043b` | `.ci/run` | met on this machine |
| Design review | rows S4-1 to S4-3 | `8967b3d` | design review | written |

## Current release: fourth

The fourth release is the current one. Its RTL is that of the release
commit `0088e25`, and most figures come from its release run from a clean
clone, `make release PNR_THREADS=2 PNR_JOBS=8 PNR_TIMEOUT=2400` (run record
"Fourth release", `runs/release_4`). Every row names the commit and the run
record or command that its figure comes from. The next release replaces
this table as a whole, and the replaced table moves to the release history
(`doc/release_history.rst`), which also holds the text of this release and
of the earlier ones.

| Target | Figure | Commit | Source | State |
|---|---|---|---|---|
| `core_clk` 100 MHz on the committed seed 1 and the release seeds 2, 3 and 4 | 115.5 / 114.7 / 118.8 / 106.0 MHz | `0088e25` | run record "Fourth release" | met |
| `reg_clk` 50 MHz on seeds 1 to 4 | 92.6 / 89.5 / 87.9 / 81.0 MHz | `0088e25` | run record "Fourth release" | met |
| `rx_clk` 150 MHz on seeds 1 to 4 | 177.2 / 192.1 / 183.6 / 185.2 MHz | `0088e25` | run record "Fourth release" | met |
| `tx_clk` 150 MHz on seeds 1 to 4 | 171.2 / 170.8 / 181.4 / 163.1 MHz | `0088e25` | run record "Fourth release" | met |
| Hold on seeds 1 to 4 | no hold violation | `0088e25` | run record "Fourth release" | met |
| Committed seed 1 and release seeds 2, 3 and 4 fixed before the first run | unchanged since `5e65840` | `5e65840` | run record "Fourth release closure" | met |
| Committed seed and at least one of three others, all four reported | `committed seed met, 3 of 3 other seeds met` | `0088e25` | run record "Fourth release" | met |
| Core clock bar, `core_clk` at 105 MHz or better on seeds 1 to 4 with the constraint at 100 MHz | `bar core_clk 105.0 MHz: reached on 4 of 4 seeds (1, 2, 3, 4)` | `0088e25` | run record "Fourth release" | met |
| Spread seeds 5 to 8 on the same netlist, at least three meeting every clock and hold | seeds 6 and 8 meet (core 102.5 and 102.2, reg 88.1 and 91.8, rx 180.0 and 193.6, tx 193.2 and 184.0 MHz); seeds 5 and 7 do not route, router2's overuse rising after pass 30, and the 2,400 s time-out stops them at pass 68 and 40 | `0088e25` | run record "Fourth release" | not met, 2 of 4 (known issues) |
| Rates, full length | `rates: 105 figures, 0 failures`; link 703.147 us for the 256 output blocks (limit 703.157 us), the report 1.387 us later | `0088e25` | run record "Fourth release" | met |
| Latency after the last pilot, limit 1 ms | last output 359.50 us and report 360.88 us worst | `0088e25` | run record "Fourth release" | met |
| Fixed-point NMSE within 0.3 dB of a double-precision Wiener reference at 20 dB pilot SNR | worst loss 0.116 dB (1,000 ns, 10 Hz), arithmetic alone under 0.001 dB in every class; `make nmse` not run again since, `nmse-quick` passes in `make test` | model of `10d5a17` | run record "NMSE against the Wiener reference" | met at `10d5a17` |
| Top-level cases word for word | 56 runs, 53 pass and 3 listed misses on the 1 ms latency alone | `0088e25` | `tb/top/run --ci --coverage` | met except the listed misses (known issues) |
| 90 % line coverage | 98.2 %, 3,218 of 3,277 lines of `rtl/`, least `flush_master.sv` 93.6 % | `0088e25` | `tb/top/run --ci --coverage` | met |
| Four-state run after reset | `sim-x` passes, 15,354 alarm checks, no unknown control output | `0088e25` | run record "Fourth release" | met |
| Smoke test on the synthesized netlist | 265 of 265 output blocks, 1 of them a report | `0088e25` | run record "Fourth release" | met |
| Every port with its pin and I/O standard, same pins and clocks as release 1.0 | 34 ports on 58 balls, each ball, complement, bank and standard checked against the pin and bank plan and the Trellis database; `git diff 8914ff3 -- constraints/` is empty; pin check passes; no region constraint is used | `8914ff3`, `0088e25` | run record "Release 1.0", `make pins` | met |
| Every clock crossing listed, synchronized and bounded in the routed delays | `flow/crossing_check.py` passes on seeds 1 to 4, 6 and 8, least margin 3.71 ns (command word, seeds 2 and 3); 55 first stages of the crossing rows and 44 `async_reg` flops pass, each first stage driving its second stage alone; the netlist check of the held handshake words passes on every routed seed | `0088e25` | run record "Fourth release" | met |
| Crossing check fails where a first stage drives more than its second stage | fails on `tests/cases/crossing_check/first_stage_load.tsv` and on real dumps with one arc added | `0088e25` | `make flow-test` | met |
| Reset release bounded | no reset on a global network; 29 registered copies on fabric routing, each release bounded by `flow/reset_check.py` on every seed; least margin 2.10, 2.67, 2.57 and 2.27 ns on seeds 1 to 4, 2.48 ns on seed 6 and 1.71 ns on seed 8 | `0088e25` | run record "Fourth release" | met |
| Pilot input delay | `flow/delay_check.py` passes on seeds 1 to 4, 6 and 8 | `0088e25` | run record "Fourth release" | met |
| Timing budget of every external interface, assumed figures marked | pilot link 263 ps per side; output link 223 ps per side on every lane with the training word `0xF2A4`, and the model test of the alignment rule finds at least 234 ps over 360 cases; SPI MISO 43.99 to 71.49 ns against 40 and 80 ns | `8914ff3`, `02351f8` | interface timing budget, `tests/spec/test_precoder_alignment.py` | open, positive under assumed figures (known issues) |
| Resources against the specification's estimates of 43,500 LUT, 154 EBR and 96 multipliers | after synthesis 31,860 LUT (24,376 LUT4 and 2,814 carry pairs), 30,176 flip-flops, 464 distributed RAM write cells, 152 EBR and 92 MULT18; seed 1 places 33,803 LUT, 30,176 FF, 152 EBR, 92 MULT18, 34 I/O and 4 DCCA | `0088e25` | run record "Fourth release" | under every estimate |
| Statistics unit and framer under a tenth of growth against release 1.0, no new EBR or multiplier | `stats_select` +4.5 % COMB, -1.2 % FF; framer +8.6 % COMB, +8.1 % FF (56 COMB and 73 FF left); EBR and MULT18 unchanged | `18db57b`, whose RTL differs from the release only in two comments | run record "Growth of the statistics unit and the framer after the reset copies" | met |
| Margin at its cause | flush state copies with a wire in front; enable copies, which synthesis folds; reset copies per unit and per bank quadrant; every round with its fmax and worst path per seed | `d5302f7` to `66affc0` | run record "Fourth release closure" | done; the flush copy stays beside the transmitter and the enable copies fold into one flop (known issues) |
| Units bound to regions, or shown why not | the lane regions failed on 11 packer clusters that join a LUT of one lane with a flip-flop of the other; bound by whole clusters they legalize but route worse, and the output group helps two seeds and costs two | netlist of `02351f8` | run record "Floorplan regions" | shown by runs, regions off |
| Census names each flop by its output | the worst path of seeds 3 and 4 of the third release starts at the flush state copy that leaves as `ob_ready`, not at the first synchronizer stage | `02351f8` | run record "Third release closure" | met |
| Calibration load without traffic | a sounding frees its set at the end of its readout; `calibration_reload_idle`, `calibration_late_block` and `calibration_reload_opening` pass, with the outcome of each meeting in the interface document | `0088e25` | `tb/top/run --ci --coverage` | met |
| Planted faults | `tb/top/run --self-check` catches 40 of 40, `tx_refuse` among them; `make faults` catches 12, with 4 dropped, 3 equivalent and none missed | `0088e25`, `d3b30e7` | `tb/top/run --self-check`, `.ci/run` (verification plan, Results) | met |
| Bitstream | seed 1 packs to 1,303,273 bytes with `make pack` after the release run (not committed) | `0088e25` | run record "Fourth release" | met |
| Release from a clean checkout | every simulation and seeds 1 to 4 pass, and `make release` exits with status 2 after 57 min 43 s because the spread seeds fail; every seed figure equals change 3 of the closure record | `0088e25` | run record "Fourth release" | not met, on the spread seeds alone |
| CI near twenty minutes | `.ci/run` on a fresh clone with an empty `HOME`, beside the release run's last two seeds: 12 of 12 stages of `make test` in 12 min 29 s (unit 738 s, faults 742 s, sim 574 s) | `d3b30e7`, RTL of `0088e25` | `.ci/run` | met on this machine, open on three cores (known issues) |
| Design review | rows S3-1 to S3-6, the last two from an engineer who had no part in the changes and read the specification first | `f3f9fbb` | design review | written |

## Known issues

The table lists the issues that are still open. Closed issues are kept in
the release history, worded as they were when they left this list.

| Issue | Cause | State or best figure |
|---|---|---|
| Output link timing budget | every data lane sends the training word `0xF2A4` in each IDLE group, and the precoder centres and shifts each lane on its own by the alignment rule of the specification (Link format, Training pattern), so the static skew of the lanes, the bridge included, leaves the budget. Every lane keeps 223 ps per side with the jitter, duty cycle offset, drift since the training, the precoder's centring error (75 ps), the drift of its delay line (25 ps, a requirement in the interface document) and its setup or hold assumed. `tests/spec/test_precoder_alignment.py` runs the written rule against lane models and finds at least 234 ps on every lane over 360 cases, and it catches each of the three faults of the earlier rule. The precoder itself is not built, the model's jitter, aperture and duty cycle offset are assumed, and the figures still need the data sheet tables, which were not available to us. | positive under assumed figures |
| Device figures of the budgets | the receive setup and hold (0.320 ns) and the transmit output skew (0.160 ns) come from worked examples of the ECP5 and ECP5-5G High-Speed I/O Interface technical note, with no speed grade named. The skew between the bridge edge clock and the clock lane's edge clock is not reported by nextpnr and not in the budget. | assumed where marked |
| Rising router overuse | router2's overuse falls to a few hundred wires and then rises with every pass on about one seed in four. It is not the reset copies: with them merged onto one DCCA seeds 5 and 7 route and seeds 2 and 3 fail the same way, and the reset nets carry 1 to 2 % of the overuse at the turning passes. It sits in the left half of rows 36 to 59, where the state memory's half 0, both statistics units, readout lane 1's output end and the host port meet. The reset policy, the flush register and the multiplier order each left it at six of eight seeds (run record "Fifth release closure"). The host port's snapshot answers without reset (955 to 211 loads on `rst_reg_handshake`) are on a branch, not merged or routed. | open |
| Held words of the handshakes | `flow/crossing_check.py --netlist` finds every register that takes one of the six handshake words and requires, by truth table, that the synchronized request or acknowledge is high wherever the word can load it. All 1,213 captures of the current netlist pass. The header and CRC words held by the commit pointers load on every edge from a read address, which the check does not trace, so they are left to the unit testbenches. The place and route target passes it the netlist, and every routed seed of the fourth release passed it. | checked in the netlist, pointer words not traced |
| Path census | `flow/path_census.py` uses an estimate of 1.0 ns for block RAM and multiplier register outputs, which was not compared with nextpnr, and ranks `core_clk` only. | estimates |
| Link-down decision | the registered decision checks the block FIFO count again when it acts. The engine row `linkdown_land_between` lands the block of the waiting AL in the one cycle between the two: it is committed and only the ALs after it are declared stale. `tb/unit/core/mutate` plants the decision without the second check, which the row catches (the AL declared stale and its block left in the block FIFO). The race is tested in the unit testbench only. | tested |
| Units out of context | `core_engine` alone does not route without the bank floorplan, and `tx_link` alone misses its out-of-context core target of 133.3 MHz on seeds 1 and 3 (132.4 and 132.0 MHz) since the reset copies, and 200 MHz on `tx_clk` on seeds 2 and 3 (184.0 and 195.8 MHz), while it meets both clocks on every routed seed of the whole design (run record "Growth of the statistics unit and the framer after the reset copies"). | partly |
| Core engine LUT count | with the per-AL table in distributed RAM the whole design fell from 33,897 to 31,912 LUT after synthesis. The core engine's share was not measured on its own again; at the second release it was about 15,200 LUT4 against the 15,000 estimated for the two update lanes and the memory, mostly the four read-data trees. Nothing was trimmed. | about its estimate |
| Multiplier split | the time update uses 4 multipliers per lane and the statistics 6, against 8 and 4 in the estimate. The total of 92 is inside the 96 budgeted. | differs from the estimate |
| Spread metric at low pilot SNR | `wide_metric` has no noise correction, so below about 14 dB pilot SNR 300 ns blocks read as 1,000 ns, up to 3.5 dB worse at 10 dB. No target is set below 20 dB. | accepted |
| `wide_metric` | the `AL_STATS` register has no free field for it. | not readable |
| Ingest window range | `INGEST_WINDOW` takes 504 to 650 us, and a write outside is refused and counted; `window_range` writes each end and one step outside. The lower end is not simulated at its edge in traffic. | bounded |
| `CORE_DEADLINE` | the deadline clock starts when the core takes the last block from the block FIFO, so a sounding late at the pins by less than the FIFO wait is not counted. | measured from the core |
| Command time-out alarm | raising it needs a stopped core clock, which the top-level testbench does not model. | unit testbench only |
| Pin check | the same wrong ball in both the constraint file and the Ports table of the pin and bank plan is not caught. | one blind spot |
| Pilot input delay setting | `flow/delay_check.py` reads the packed delay of every pilot lane and fails on any other (run record "Input delay check"); it depends on how nextpnr 0.11 writes the setting. | checked on every seed |
| Pilot link termination | the LVDS inputs use the on-chip 100 ohm termination, which assumes that the board has none. | assumed |
| Late duplicate of a first block | a repeated first block of an older sounding reopens that sounding, the price of following a front end that restarts its numbering. | accepted |
| Listed misses of the report cases | `report_three_sets`, `report_tx_reset_waiting` and `report_tx_reset_writing` match word for word but miss the 1 ms latency, because their soundings open 60 to 100 us apart, faster than the specification allows. The transmit reset cases have variants paced at one sounding per ms, which pass (`report_tx_reset_writing_paced`, `report_tx_reset_waiting_paced`); `report_three_sets` has none. | open |
| Statistics set read while cleared | the unit interfaces document gives the rule: each read returns the entry and count from before the clear or zero, and an entry read on the edge of its row's clearing write is undefined. `tb/unit/stats/run` reads a set through its clear after a free and all sets through the sweep after a core reset, and runs the unit from power-up in Icarus (`tb_stats_x`), where no control output is unknown and no answer, result or record is unknown when valid. The count LUT RAM has no reset, so a report read in the sweep after power-up returns an unknown count; none is made because no sounding opens before that sweep ends, which the four-state run does not cover for the whole design. | tested |
| `R/P` at 10 dB | at 10 dB pilot SNR a 300 ns channel reads 0.2 dB below a 30 ns one, because the residual is mostly noise and the two spreads select different spread bins (model document, quality report measurement). | weak |
| Framer growth | the framer grew by 344 of the 400 COMB and 323 of the 396 flip-flops that a tenth allows, and the statistics unit by 85 of 188 COMB with 18 fewer flip-flops; the reset copies added one flop to each unit and the flush state copies two to `tx_link`. Counted as LUTs, the distributed RAM write cells would leave 54 and 99 COMB. | close to its limit |
| Placement from one netlist | the release seeds 1 to 4 reach 106.0 to 118.8 MHz on `core_clk`, but each change of the logic in the closure rounds gave every seed a new placement, and seeds fell to 75.6 to 104.2 MHz on later netlists (run record "Fourth release closure"). In the fifth release run the flush status is registered in the output sequencer and readout lane 1's calibration multipliers sit at the right end of its row, and neither appears among the worst paths; those are now the update lanes' `bin_gain` loads and the per-AL table lookup (run record "Fifth release closure"). Binding the output sequencer beside the transmitter helps two seeds and costs two (run record "Floorplan regions"), so it is off. | seed-bound |
| Waiting stale write | a stale declaration that meets a commit of the same parity waits one cycle. None of 13,377 stale writes of the top-level cases met a commit; the core unit testbench and `tb_core_x_traffic` reach it. | unit testbench only |
| Kept copies merged | synthesis merges the first `taking` copy of each handshake with `take` and the first configuration `load` with `cfg_landing`, in spite of `keep`, because they have the same next value, and it folds the equal bits of one register into a single flop, keep or not. The six bits of the delayed open in the core engine and the four of the statistics block end are therefore one flop each, and one net still enables about 370 and 172 registers. Copies that are flops of their own survive, but the netlist with them routed worse (run record "Fourth release closure", change 4), so the release keeps the folded form. The crossing check names merged copies under the other name. | accepted |
| Clearing sweep after a core reset | a reset write takes 11.75 us and the sweep 3.84 us, so no top-level case resets the core during the sweep; the clear of a set freed by a flush stands in for it. | not reached by a case |
| CI time on a small machine | `.ci/run` took 12 min 29 s on the 15-core machine beside two place and route runs (fourth release), but `make test` took 21 min 24 s on three cores of a shared one at the third release, and the CI service's machine size is not known. | over twenty minutes on three cores |
