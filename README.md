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

## Current release: fifth

The fifth release registers the flush status at the output sequencer, gives
only control state a reset, restores the command answer's reset and mends the
defects seen at the pins: a CRC error no longer makes the readout declare the
following ALs stale, the deadline watch starts at the take from the block
FIFO and a transmit reset cancels it, the link alarm follows a core reset in
which a receive reset ended, `CORE_LOST` counts a block cut in its last
group, and the unused toggle handshake is gone. Its RTL is that of `adf5721`.
Figures come from the second release run from a clean clone of `adf5721`,
`make release PNR_THREADS=1 PNR_JOBS=8 PNR_TIMEOUT=4800` (run record "Fifth
release, second run", `runs/release_5_second_run`), unless a row names
another run. Later commits change only documents, run records and test scripts. The first
run of the fifth release, the fourth release and the earlier ones are in the
release history (`doc/release_history.rst`).

| Target | Figure | Commit | Source | State |
|---|---|---|---|---|
| `core_clk` 100 MHz on the committed seed 1 and the release seeds 2, 3 and 4 | 118.1 / 112.7 / 109.6 / 105.8 MHz | `adf5721` | run record "Fifth release, second run" | met |
| `reg_clk` 50 MHz on seeds 1 to 4 | 79.7 / 84.7 / 72.2 / 76.8 MHz | `adf5721` | run record "Fifth release, second run" | met |
| `rx_clk` 150 MHz on seeds 1 to 4 | 175.0 / 167.2 / 151.0 / 176.0 MHz | `adf5721` | run record "Fifth release, second run" | met |
| `tx_clk` 150 MHz on seeds 1 to 4 | 194.2 / 177.7 / 196.7 / 179.3 MHz | `adf5721` | run record "Fifth release, second run" | met |
| Hold on seeds 1 to 4 | no hold violation | `adf5721` | run record "Fifth release, second run" | met |
| Committed seed 1 and release seeds 2, 3 and 4 fixed before the first run | unchanged since `5e65840` | `5e65840` | run record "Fourth release closure" | met |
| Committed seed and at least one of three others, all four reported | `committed seed met, 3 of 3 other seeds met` | `adf5721` | run record "Fifth release, second run" | met |
| Core clock bar, `core_clk` at 105 MHz or better on seeds 1 to 4 with the constraint at 100 MHz | `bar core_clk 105.0 MHz: reached on 4 of 4 seeds (1, 2, 3, 4)` | `adf5721` | run record "Fifth release, second run" | met |
| Spread seeds 5 to 8 on the same netlist, at least three meeting every clock, hold and check | `spread seeds met: 3 of 4 met, 3 needed`; seed 7 reaches 99.8 MHz on `core_clk`, 0.17 ns short on a statistics multiplier of lane 1 | `adf5721` | run record "Fifth release, second run" | met |
| All eight seeds route on the release netlist | all eight route; seed 5 in 115 passes and seed 7 in 366, neither rising after pass 23 | `adf5721` | run record "Fifth release, second run" | met in this run (rising overuse in the known issues) |
| Rates, full length | `rates: 105 figures, 0 failures`; link 703.147 us for the 256 output blocks (limit 703.157 us), the report 1.387 us later | `adf5721` | run record "Fifth release, second run" | met |
| Latency after the last pilot, limit 1 ms | last output 359.50 us and report 360.88 us worst | `adf5721` | run record "Fifth release, second run" | met |
| Fixed-point NMSE within 0.3 dB of a double-precision Wiener reference at 20 dB pilot SNR | worst loss 0.116 dB (1,000 ns, 10 Hz), arithmetic alone under 0.001 dB in every class; `make nmse` not run again since, `nmse-quick` passes in `make test` | model of `10d5a17` | run record "NMSE against the Wiener reference" | met at `10d5a17` |
| Top-level cases word for word | 65 runs, 62 pass and 3 listed misses on the 1 ms latency alone | `9b997bb`, RTL of `adf5721` | `tb/top/run --ci --coverage` | met except the listed misses (known issues) |
| Defects seen at the pins mended, each with a case that fails before the mend | `crc_error_next_block`, `deadline_late_take`, `deadline_tx_reset`, `core_reset_rx_reset_link_alarm` and `tx_reset_last_group` fail on `04fbdfe` with their defects and pass; the unused handshake is found by a flow test that failed before its removal; the seed comparison reads each seed's reset check, and two flow tests fail without it | `adf5721`, `8d06267`, `c227811` | `tb/top/run`, `make flow-test` | met |
| 90 % line coverage | 98.5 %, 3,213 of 3,261 lines of `rtl/`, least `flush_master.sv` 92.7 % | `9b997bb`, RTL of `adf5721` | `tb/top/run --ci --coverage` | met |
| Four-state run after reset | `sim-x` passes, 15,354 alarm checks, no unknown control output | `adf5721` | run record "Fifth release, second run" | met |
| Smoke test on the synthesized netlist | 265 of 265 output blocks, 1 of them a report | `adf5721` | run record "Fifth release, second run" | met |
| Every port with its pin and I/O standard, same pins and clocks as release 1.0 | 34 ports on 58 balls, each checked against the pin and bank plan and the Trellis database; `git diff 8914ff3 -- constraints/` is empty; pin check passes; no region constraint is used | `8914ff3`, `adf5721` | run record "Release 1.0", `make pins` | met |
| Every clock crossing listed, synchronized and bounded in the routed delays | `flow/crossing_check.py` passes on all eight seeds, the ready synchronizers of the host handshakes included; least margin 3.12 ns on seeds 1 to 4 (receive snapshot, seed 3) and 2.78 ns on all eight (transmit snapshot, seed 7); the netlist check of the held handshake words passes on every seed | `adf5721` | run record "Fifth release, second run" | met |
| Crossing check fails where a first stage drives more than its second stage | fails on `tests/cases/crossing_check/first_stage_load.tsv` and on real dumps with one arc added | `adf5721` | `make flow-test` | met |
| Reset release bounded | no reset on a global network; 29 registered copies on fabric routing, each release bounded by `flow/reset_check.py` on every seed; least margin 3.15, 2.66, 2.65 and 2.49 ns on seeds 1 to 4 and 2.67, 3.90, 3.51 and 3.08 ns on seeds 5 to 8 | `adf5721` | run record "Fifth release, second run" | met |
| Only control state takes reset | 185 of 314 `always_ff` blocks reset; LSR loads 2,838 core and 1,628 register | `adf5721` | `flow/reset_census.py`, clock and reset plan | met |
| Pilot input delay | `flow/delay_check.py` passes on all eight seeds | `adf5721` | run record "Fifth release, second run" | met |
| Timing budget of every external interface, assumed figures marked | pilot link 263 ps per side; output link 223 ps per side on every lane with the training word `0xF2A4`, and the model test of the alignment rule finds at least 234 ps over 360 cases; SPI MISO 43.99 to 71.49 ns against 40 and 80 ns | `8914ff3`, `02351f8` | interface timing budget, `tests/spec/test_precoder_alignment.py` | open, positive under assumed figures (known issues) |
| Resources against the specification's estimates of 43,500 LUT, 154 EBR and 96 multipliers | after synthesis 31,855 LUT (24,371 LUT4 and 2,814 carry pairs), 30,206 flip-flops, 464 distributed RAM write cells, 152 EBR and 92 MULT18; seed 1 places 33,798 LUT, 30,206 FF, 152 EBR, 92 MULT18, 34 I/O and 4 DCCA | `adf5721` | run record "Fifth release, second run" | under every estimate |
| Statistics unit and framer under a tenth of growth against release 1.0, no new EBR or multiplier | `stats_select` +4.3 % COMB, -1.2 % FF; framer +8.1 % COMB, +8.2 % FF (74 COMB and 70 FF left); EBR and MULT18 unchanged | `9b997bb`, RTL of `adf5721` | `tb/unit/timing UNIT 1`, run record "Fifth release, second run" | met |
| Planted faults | `tb/top/run --self-check` catches 43 of 43, `lost`, `sent` and `cut` among them; `make faults` catches 12, with 4 dropped, 3 equivalent and none missed | `9b997bb`, RTL of `adf5721` | `tb/top/run --self-check`, `make test` | met |
| Bitstream | seed 1 packs to 1,298,552 bytes with `make pack` after the release run (not committed) | `adf5721` | run record "Fifth release, second run" | met |
| Release from a clean checkout | `make release` exits 0 after 27 min 35 s | `adf5721` | run record "Fifth release, second run" | met |
| CI near twenty minutes | `.ci/run` on a fresh clone with an empty `HOME`: 12 of 12 stages of `make test` in 13 min 1 s (faults 776 s, unit 771 s, sim 640 s) | `21f11ab`, RTL of `adf5721` | `.ci/run` | met on this machine, open on three cores (known issues) |
| Design review | rows S4-1 to S4-3, states after the second run | `8967b3d`, later states | design review | written |

The diagnostic script `flow/merge_reset_copies.py` of the run record "Fifth
release closure" stays in the tree outside the build and CI. It runs on the
synthesized netlist of `0088e25`.

## Known issues

The table lists the issues that are still open. Closed issues are kept in
the release history, worded as they were when they left this list.

| Issue | Cause | State or best figure |
|---|---|---|
| Output link timing budget | every data lane sends the training word `0xF2A4` in each IDLE group, and the precoder centres and shifts each lane on its own by the alignment rule of the specification (Link format, Training pattern), so the static skew of the lanes, the bridge included, leaves the budget. Every lane keeps 223 ps per side with the jitter, duty cycle offset, drift since the training, the precoder's centring error (75 ps), the drift of its delay line (25 ps, a requirement in the interface document) and its setup or hold assumed. `tests/spec/test_precoder_alignment.py` runs the written rule against lane models and finds at least 234 ps on every lane over 360 cases, and it catches each of the three faults of the earlier rule. The precoder itself is not built, the model's jitter, aperture and duty cycle offset are assumed, and the figures still need the data sheet tables, which were not available to us. | positive under assumed figures |
| Device figures of the budgets | the receive setup and hold (0.320 ns) and the transmit output skew (0.160 ns) come from worked examples of the ECP5 and ECP5-5G High-Speed I/O Interface technical note, with no speed grade named. The skew between the bridge edge clock and the clock lane's edge clock is not reported by nextpnr and not in the budget. | assumed where marked |
| Rising router overuse | router2's overuse falls to a few hundred wires and then rises with every pass on about one seed in four. It is not the reset copies: with them merged onto one DCCA seeds 5 and 7 route and seeds 2 and 3 fail the same way, and the reset nets carry 1 to 2 % of the overuse at the turning passes. It sits in the left half of rows 36 to 59, where the state memory's half 0, both statistics units, readout lane 1's output end and the host port meet (run record "Fifth release closure"). On the release netlist all eight seeds route (run record "Fifth release, second run"), but on the netlist of `04fbdfe`, which differs only by the mends of the defects at the pins, seed 8 rose from 899 to 8,196 overused wires between passes 25 and 55 in the same area (run record "Command answer fix on eight seeds"). The cause is not removed, so a new netlist can lose a seed again. | open |
| Held words of the handshakes | `flow/crossing_check.py --netlist` finds every register that takes one of the six handshake words and requires, by truth table, that the synchronized request or acknowledge is high wherever the word can load it. All 1,213 captures of the current netlist pass. The header and CRC words held by the commit pointers load on every edge from a read address, which the check does not trace, so they are left to the unit testbenches. The place and route target passes it the netlist, and every seed of the second run of the fifth release passed it. | checked in the netlist, pointer words not traced |
| Path census | `flow/path_census.py` uses an estimate of 1.0 ns for block RAM and multiplier register outputs, which was not compared with nextpnr, and ranks `core_clk` only. | estimates |
| Link-down decision | the registered decision checks the block FIFO count again when it acts. The engine row `linkdown_land_between` lands the block of the waiting AL in the one cycle between the two: it is committed and only the ALs after it are declared stale. `tb/unit/core/mutate` plants the decision without the second check, which the row catches (the AL declared stale and its block left in the block FIFO). The race is tested in the unit testbench only. | tested |
| Units out of context | `core_engine` alone does not route without the bank floorplan; with the deadline watch and link-down mends its seed 1 fell from 127.0 to 81.6 MHz on a detour of the memory write data, and seed 2 was stopped unrouted, which is not shown to be independent of the mends. `tx_link` alone misses its `tx_clk` target of 200 MHz on two of three seeds: with the sent event at the pins seeds 1 to 3 reach 175.1, 211.2 and 189.8 MHz against 202.8, 191.2 and 200.2 MHz before (`04fbdfe`), the worst on seed 1 from `fetch_active` through the idle test, which now also waits for the sent stages. Both units meet every clock on every routed seed of the whole design. | partly |
| Core engine LUT count | with the per-AL table in distributed RAM the whole design fell from 33,897 to 31,912 LUT after synthesis. The core engine's share was not measured on its own again; at the second release it was about 15,200 LUT4 against the 15,000 estimated for the two update lanes and the memory, mostly the four read-data trees. Nothing was trimmed. | about its estimate |
| Multiplier split | the time update uses 4 multipliers per lane and the statistics 6, against 8 and 4 in the estimate. The total of 92 is inside the 96 budgeted. | differs from the estimate |
| Spread metric at low pilot SNR | `wide_metric` has no noise correction, so below about 14 dB pilot SNR 300 ns blocks read as 1,000 ns, up to 3.5 dB worse at 10 dB. No target is set below 20 dB. | accepted |
| `wide_metric` | the `AL_STATS` register has no free field for it. | not readable |
| Ingest window range | `INGEST_WINDOW` takes 504 to 650 us, and a write outside is refused and counted; `window_range` writes each end and one step outside. The lower end is not simulated at its edge in traffic. | bounded |
| `CORE_DEADLINE` | the deadline clock starts when the core takes the last block from the block FIFO, so a sounding late at the pins by less than the FIFO wait is not counted. A transmit reset cancels every watch that runs at it or starts before the output buffer takes writes again, and a flush within about two core cycles after AL 255 has been reported sent still cancels that sounding's watch. | measured from the core |
| Command time-out alarm | raising it needs a stopped core clock, which the top-level testbench does not model. | unit testbench only |
| Pin check | the same wrong ball in both the constraint file and the Ports table of the pin and bank plan is not caught. | one blind spot |
| Pilot input delay setting | `flow/delay_check.py` reads the packed delay of every pilot lane and fails on any other (run record "Input delay check"); it depends on how nextpnr 0.11 writes the setting. | checked on every seed |
| Pilot link termination | the LVDS inputs use the on-chip 100 ohm termination, which assumes that the board has none. | assumed |
| Late duplicate of a first block | a repeated first block of an older sounding reopens that sounding, the price of following a front end that restarts its numbering. | accepted |
| Sent event at the pins | a block counts as sent three `tx_clk` cycles after its last beat leaves the framing stage, on the first edge after its last bit has left the pins. A transmit reset in the about 1.3 ns between that bit and the edge counts a whole block lost, and a cut block would still count as sent if `rst_lanes` were released more than about 1.3 ns after the gearbox reset, a skew that no check bounds. A sent event within about one core cycle before a flush can be counted lost. | known races |
| Link alarm after a core reset | the far side of each host handshake reports ready on its first cycle after its reset, and the first core snapshot then arrives at most about 0.35 us after the reset (331 ns in `tb/unit/host/run`), before the relock sequence, at least 0.64 us, can raise `LINK_UP`; so the link alarm is set by construction. That bound rests on the unit testbench's model of the relock. At the top level `core_reset_rx_reset_link_alarm` checks one reset sequence, and the 1 us age of core fields after a core reset is checked in the unit testbench only, because no SPI read can follow a core reset that soon. | tested |
| Cut position of `tx_reset_last_group` | the case times its transmit reset to cut the block in its last group. The reset takes effect on a `reg_clk` edge, so the cut lands between bits 5 and 15 of that group, and a change of the reset path by one cycle fails the case's own cut check until `CUT_LEAD_BITS` of the case writer is measured again. `lost_read` assumes no core reset and that every readout ends. | fragile by design |
| Range probe of the mends at the pins | `tb/top/probe_ranges.py` (outside CI) ran the five new cases at 64 points of their input ranges: all pass except one cut aimed 2 bits before a block's end, because the link stops only 2, 6, 10 or 14 bits before it and the 37 to 48 bit lead of the held write overshoots; `tx_reset_last_group` has 3 bits of lead to spare. A block taken in the first cycle after the output buffer takes writes again has its deadline watch cancelled (10 ns), and `reset_in_block` waits out its time-out for a bit past a block's end instead of refusing it. | listed |
| Listed misses of the report cases | `report_three_sets`, `report_tx_reset_waiting` and `report_tx_reset_writing` match word for word but miss the 1 ms latency, because their soundings open 60 to 100 us apart, faster than the specification allows. The transmit reset cases have variants paced at one sounding per ms, which pass (`report_tx_reset_writing_paced`, `report_tx_reset_waiting_paced`); `report_three_sets` has none. | open |
| Statistics set read while cleared | the unit interfaces document gives the rule: each read returns the entry and count from before the clear or zero, and an entry read on the edge of its row's clearing write is undefined. `tb/unit/stats/run` reads a set through its clear after a free and all sets through the sweep after a core reset, and runs the unit from power-up in Icarus (`tb_stats_x`), where no control output is unknown and no answer, result or record is unknown when valid. The count LUT RAM has no reset, so a report read in the sweep after power-up returns an unknown count; none is made because no sounding opens before that sweep ends, which the four-state run does not cover for the whole design. | tested |
| `R/P` at 10 dB | at 10 dB pilot SNR a 300 ns channel reads 0.2 dB below a 30 ns one, because the residual is mostly noise and the two spreads select different spread bins (model document, quality report measurement). | weak |
| Framer growth | the framer grew by 326 of the 400 COMB and 326 of the 396 flip-flops that a tenth allows, and the statistics unit by 81 of 188 COMB with 18 fewer flip-flops (`tb/unit/timing UNIT 1` at `9b997bb`); the sent event at the pins added three flops to `tx_link`. | close to its limit |
| Placement from one netlist | each change of the logic gives every seed a new placement. On the netlist of `04fbdfe` seeds 4 and 5 missed `core_clk` (98.3 and 99.7 MHz) on the output sequencer's registered flush status and room flag driving readout lane 1's enables across the die (run record "Command answer fix on eight seeds"); on the release netlist the same path is the worst of seed 4 and meets, and the worst paths of the other seeds are the update lanes' `bin_gain` loads, the sounding state enables and statistics multipliers of lane 1 (run record "Fifth release, second run"). Binding the output sequencer beside the transmitter helps two seeds and costs two (run record "Floorplan regions"), so it is off. | seed-bound |
| Waiting stale write | a stale declaration that meets a commit of the same parity waits one cycle. None of 13,377 stale writes of the top-level cases met a commit; the core unit testbench and `tb_core_x_traffic` reach it. | unit testbench only |
| Kept copies merged | synthesis merges the first `taking` copy of each handshake with `take` and the first configuration `load` with `cfg_landing`, in spite of `keep`, because they have the same next value, and it folds the equal bits of one register into a single flop, keep or not. The six bits of the delayed open in the core engine and the four of the statistics block end are therefore one flop each, and one net still enables about 370 and 172 registers. Copies that are flops of their own survive, but the netlist with them routed worse (run record "Fourth release closure", change 4), so the release keeps the folded form. The crossing check names merged copies under the other name. | accepted |
| Clearing sweep after a core reset | a reset write takes 11.75 us and the sweep 3.84 us, so no top-level case resets the core during the sweep; the clear of a set freed by a flush stands in for it. | not reached by a case |
| CI time on a small machine | `.ci/run` took 13 min 1 s on the 15-core machine (fifth release), but `make test` took 21 min 24 s on three cores of a shared one at the third release, and the CI service's machine size is not known. | over twenty minutes on three cores |
