# Verification results of earlier releases

These are the results that the verification plan gave up to the quality
report and the test gap work that followed it, as the plan carried them, one
paragraph per step. The plan's Results section now gives only the current
release. Commits and runs are named where the figures were taken.

On the RTL of release 1.0 (commit `3127100`), `tb/top/run --ci` runs
`registers` and 27 cases. 26 pass and two fail only with their listed
misses (`full_paced_locked` and `tx_reset_block_waiting`), and the line
coverage over the 28 runs is 97.6 % of 2,659 lines under `rtl/`, the least
covered file `flush_master.sv` at 92.1 % (run record "Release 1.0").
With the window range, `TB_JOBS=2 tb/top/run --ci` runs `registers` and
29 cases, `window_range` and `full_window_max` among them. 28 pass and the
same two fail only with their listed misses, in 8 min 11 s of wall time
against 6 min 44 s before. Coverage was not measured again.

With the report checks in place and the RTL of commit `dce377d`, which
sends no report, `tb/top/run --ci` runs `registers`, `loopback` and 27
cases, and again 27 pass and the same two fail only with their listed misses.
`tb/top/run --self-check` catches 39 of its 40 faults. `tx_refuse` is
missed because `tx_reset_wrapped` passes with it at seed 3, which the
testbench of `dce377d` does as well. `tb/top/run --full` passes its five
cases as before, and its rates table fails only on the two report figures of
each of its five soundings.

With the early hand-out after a transmit flush, 27 runs pass and
`full_paced_locked` fails only with its listed miss. The coverage was not
measured again.

At seeds 1 to 5 `tx_refuse` was missed as well, not only at seed 3. The
monitor began its allowance 13.3 ns after `rst_tx`, for a relay that took
two `tx_clk` edges when the monitor was written and is now set
asynchronously. The port closes from the fourth core edge after `rst_tx`,
so the third edge, at which the design may still take a transfer, was the
monitor's first or second and fell inside the planted allowance as well. The
monitor now counts from `rst_tx` and checks `ob_ready` and
`ob_running` at every edge. Every transmit reset of `--ci` (21 resets in
12 cases) closes the port at the fourth edge, `tx_refuse` is caught at
seeds 1 to 6 (`output buffer took a transfer (we 11, commit 0) 3 core
cycles after rst_tx rose`), and `tb/top/run --self-check` catches all of
its faults at seeds 1, 3 and 5. Before the two plants of the report state
cases were added the list held 38 faults, not the 40 that this note gave,
and it now holds 40.

The twelve `report_state` cases pass. Each held reset found its state
after a hold of 16.2 to 16.6 us, and at once for `filling`. The older
aimed cases now print what their resets found. `report_core_reset` found
the first report committed and the third sounding filling, and
`report_tx_reset_writing`, `report_tx_reset_waiting` and their paced
variants all found the report committed, with its set already freed at the
commit. None of them dropped a report, so none showed the free by a flush.
Each new check was seen to fail:

* `reset_state` on `report_state_core_due` gives `core reset found
  writing, expected the report due`. The same plant on
  `report_state_core_sending` waits for a due report that does not come
  and gives `the report did not enter state sending within 1000 us`.
* `open_set` gives `sounding 2100 opened with report set 1, expected
  sounding 2100 with set 0`.
* In a copy of `core_out_seq.sv` whose flush clears `report_live` but
  raises no `free_valid`, `report_state_tx_due` and
  `report_state_tx_writing` stop on the design assertion `sounding 9987
  opens while report set 0 is still bound` at 3.12 ms. With that assertion
  turned into a message as well, `report_state_tx_due` fails with
  `expect_drain 1027: no progress for 3 ms`, 257 entries that never arrive
  and `sounding 2703 never opened with report set 0`.
* A copy of the monitor without its check at `ob_flush` fails
  `report_state_tx_committed` with `the report state was never checked
  at the tx reset held for committed`.
* The model refuses a dropped block that is not a report in flight
  (`output 5 is no report in flight`), tried by hand.

These copies are not kept. No case reaches the clearing sweep after a core
reset, because a reset write takes 11.75 us and the sweep 3.84 us, so the
clear of a freed set stands in for it.

With these cases, `TB_JOBS=3 tb/top/run --ci` runs `registers`,
`loopback` and 51 cases in 367 s of wall time. 50 runs pass, and
`report_three_sets`, `report_tx_reset_waiting` and
`report_tx_reset_writing` fail only with their listed misses. The twelve
new cases take 262 s of case time, the longest `report_state_tx_due` with
43 s for 3.86 ms of simulated time. Coverage was not measured again.

The figures below are from one run of every script on the RTL of commit
`3fcfa19`, with the default clock offset, jitter and skew of each case.
The latency and coverage figures were taken again at `0a149a8`, after the
readout reader, the gain by spread bin and the timing changes, when all 25
runs passed again.

| Case | Result | Wall time (s) | Simulated (us) |
|---|---|---|---|
| `registers` | pass | 18.5 | 1,106 |
| `board_reset_mid_traffic` | pass | 21.8 | 1,115 |
| `calibration_commit` | pass | 16.7 | 977 |
| `clock_stop` | pass | 17.9 | 884 |
| `core_reset_mid_update` | pass | 26.4 | 1,485 |
| `crc_error` | pass | 16.6 | 891 |
| `cut_block` | pass | 18.0 | 890 |
| `deadline_alarm` | pass | 37.5 | 2,178 |
| `duplicate` | pass | 15.7 | 868 |
| `fault_alarms` | pass | 35.4 | 2,039 |
| `first_after_reset_equal_number` | pass | 18.3 | 968 |
| `front_end_restart` | pass | 16.1 | 888 |
| `full_sounding` | pass | 23.4 | 1,176 |
| `full_two_soundings` | pass | 41.5 | 1,890 |
| `link_alarms` | pass | 16.6 | 890 |
| `link_down_in_flight` | pass | 21.6 | 1,020 |
| `link_down_stale` | pass | 22.8 | 1,240 |
| `older` | pass | 15.3 | 890 |
| `overlap_link_loss` | pass | 35.3 | 2,297 |
| `reg_reset_config` | pass | 17.9 | 1,062 |
| `rx_reset_idle_cut` | pass | 26.9 | 1,604 |
| `rx_reset_mid_update` | pass | 21.7 | 1,454 |
| `smoke` | pass | 16.1 | 877 |
| `tx_reset_wrapped` | pass | 13.9 | 891 |

The build takes about 3 minutes on three cores and the 24 runs 532 s, so
`tb/top/run --ci` takes about 12 minutes. The full-length cases take about
a minute together, so CI runs them as well.

Every case passes. Notes on the reset cases:

* `rx_reset_mid_update` sends the blocks of ALs 209 to 213 straight after
  the first sounding has left the output link, with no IDLE groups added, and
  they commit. The driver used to leave the cut of a held block armed when
  the receive reset ended on a group boundary, and cut an IDLE group long
  after the reset, which made the link realign.
* `rx_reset_idle_cut` keeps such a cut, now made on purpose by the front
  end after a receive reset. The link alarm rises, the receiver realigns on
  the 40 IDLE groups after the cut, and all 8 blocks of the next sounding
  commit.
* In `core_reset_mid_update` the reset write waited 2.99 us for update
  lane 0 to start AL 200, and `rst_core` rose with the lane after tone 36
  and 8 blocks in the block FIFO.
* The board reset of `board_reset_mid_traffic` lands while the last group
  of AL 63 is on the pilot link and the sounding is being read out. The
  `ID` read, the frame pulse and the next pilot block each start in the
  first cycle of their domain.

The link relocks 1.14 us and 1.17 us after the pilot clock returns in
`clock_stop` and `link_down_stale`, and the worst latency is 359.5 us in
both full-length cases (416.8 us before the second descriptor register of the
readout reader). `smoke` and `rx_reset_idle_cut` at +300 ppm and
`clock_stop` and `board_reset_mid_traffic` at -300 ppm, all with 100 ps
of jitter and 250 ps of skew, pass as well.

Every planted fault of `tb/top/run --self-check` is caught, the three new
ones (`alarm_pin`, `mid_block` and `overrun`) included.

`TB_JOBS` (1 unless set, 4 in `make sim`) lets the runner start that
many cases side by side. Each case writes its own log and verdict, and the
runner prints them in case order once all have ended.

A case that fails only with a miss listed in `tb/top/listed_misses` is
reported as `MISS` with the miss itself, and the run does not fail on it.
Any other miss of that case fails the run, and so does a listed case that
passes, so the list always matches what the README reports as open.

`tx_reset_block_waiting` was added later and fails on the RTL of commit
`c079e13` with a single miss. AL 56 waits for an output slot when
`ob_ready` returns, 177 ns after `rst_tx` falls, but the output buffer
takes no write in that first cycle. The output sequencer restarts its
sequence a cycle after `ob_ready` returns and hands AL 56 out in the third
cycle, and the readout lane writes its first word in cycle 151. A lane
writes only once it has a slot, so the core cannot offer a write in the
first cycle. Every other check of the reset holds. The port took 8 words
(four core cycles of both lanes) between `rst_tx` rising and the flush
request reaching the core, all of them in blocks that the reset lost. AL 56,
the AL after the last one handed out before the flush, is the first block
on the link after the reset, and all 248 blocks that left match the model.
The output receiver kept its alignment through this reset, because the link
restarted on the same group phase. The earlier check, which required a new
alignment after every transmit reset, failed on that and was changed to
require only that the link is aligned.

The case passes since the first AL after a transmit flush is handed to its
reader while the flush runs (specification, section Resets). `ob_ready`
returns 180 ns after `rst_tx` falls, AL 56 is assigned and its header
written in the first core cycle of `ob_ready`, and its block, the first on
the link after the reset, ends at 283.08 us instead of 284.44 us. The
`tx_reset_wrapped` reset is served the same way.

Line coverage over the 25 runs at `0a149a8` is 97.6 % of 2,510 lines under
`rtl/` (97.5 % of 2,127 at `3fcfa19`, where the least covered files were
`readout_dsp.sv` at 93.2 %, `cal_store.sv` at 95.4 % and
`stats_select.sv` at 95.9 %). The lines missed in
`readout_dsp.sv` lie inside its rounding and CRC table functions, where
Verilator records no hit even for the path that every output takes, so the
figure does not show whether the cases saturate a rounding step.
`host_port.sv` reaches 96.8 %. Its missed lines are the writes of
`T_DS0`, `T_DS1`, `RHO_1` to `RHO_3` and `G_0` to `G_2`, which no
case writes.

The four-state run passes. No alarm pin is unknown from 100 ns on in 15,308
checks, and the frame lane carries IDLE after power-up and after a second
board reset.

The host port unit testbench passes with 563 checks on the registered
decode and read select, and `tb/unit/host/mutate` catches 23 of its 24
mutants. Among them `cfg_slice_late` loads one 32-bit slice of the core
copy a cycle after the others, and the testbench reports the mixed copy as a
configuration that was never written. `edge_after_reset` survives, which
the script marks as expected for that mutant.

`tb/unit/core/run` ends with `tb/unit/core/mutate`, which plants the
pipeline model variants `rmw_no_settle`, `rmw_quick_lane` and
`rmw_hold_late_run` in copies of the core RTL. Each was caught by its own
row of the engine testbench with two reads on one bank port, and the script
took 159 s of the 323 s of that run. The script also plants
`linkdown_no_recheck`, the registered link-down decision without its
second `bf_count` check. The row `linkdown_land_between` lands a block
in the one cycle between that condition and the decision and catches it (AL
2 not committed, 254 ALs declared stale instead of 253, one block left in
the block FIFO). With the four variants the script took 120 s of a 211 s
run.

`tb/unit/tx/run` decodes every output lane against the frame lane on
every block and requires the same bit phase on all of them. It also checks
that the divider and the gearboxes leave reset only while both transmit edge
clocks are stopped and that the pins stay low through a transmit reset. The
script then builds a planted variant in which the bank 3 lanes run on a
second ECLKSYNCB whose stop ends one edge later, and requires the lane phase
check to catch it (159 failures, the first `lane 7 is 2 UI late`). The
stopped-clock release check was not shown failing on a bad variant.

The 287 model and specification tests pass. `tests/spec/mutate.py` was not
rerun. The smoke case last passed on the netlist of `make synth` before the
lane statistics registers were added (synthesis 318 s, netlist build 1,105 s
on three cores, run 215 s), and the netlist test runs outside CI.

## Third release

The verification plan gave these results for the third release, whose RTL
is that of commit `02351f8`.

```
The table gives the results of the third release. The top-level figures
are from commit ``acb38d0``, whose RTL is that of the release commit
``02351f8``. The release runs are from the release run (run record "Third
release") and the suite figures from ``.ci/run`` on a fresh clone of
``cfb1d9a``. Results of earlier commits are in the run record
"Verification results before the third release".

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Result
     - Source
   * - Top-level cases, ``tb/top/run --ci``
     - 53 runs (``registers``, ``loopback`` and 51 cases): 50 pass, and
       ``report_three_sets``, ``report_tx_reset_waiting`` and
       ``report_tx_reset_writing`` fail only with their listed misses
     - ``--ci --coverage`` at ``acb38d0``
   * - Line coverage
     - 98.2 %, 3,137 of 3,196 lines of ``rtl/``; least
       ``flush_master.sv`` 93.6 %, ``readout_dsp.sv`` 95.7 %,
       ``rx_link.sv`` 95.8 %
     - same run
   * - Planted top-level faults, ``tb/top/run --self-check``
     - 40 of 40 caught, ``tx_refuse`` among them
     - ``acb38d0``, default seed
   * - Full-length cases, ``tb/top/run --full``
     - 6 of 6 pass, ``rates: 105 figures, 0 failures``, last output 359.50
       us and report 360.88 us after the last pilot
     - release run
   * - Four-state run, ``tb/top/run_icarus``
     - passes, 15,354 alarm checks, no unknown control output
     - release run
   * - Netlist smoke test, ``tb/top/run_netlist``
     - 265 of 265 output blocks match, 1 of them a report
     - release run
   * - Unit testbenches, ``make unit``
     - 9 of 9 unit testbench runs pass, ``tb/unit/core/mutate`` 4 of 4
     - ``.ci/run``
   * - Planted faults, ``make faults``
     - 12 caught, 4 dropped, 3 equivalent, none missed
     - ``.ci/run``
   * - Model and specification tests, ``make model-test``
     - 363 passed
     - ``.ci/run``
   * - Flow tests, ``make flow-test``
     - 137 passed
     - ``.ci/run``
   * - Precoder alignment model, ``tests/spec/test_precoder_alignment.py``
     - 11 tests pass; least margin 234 ps against the 223 ps of the budget
       over 360 cases; each of the three faults of the earlier rule caught
     - ``acb38d0``
   * - Core engine variants, ``tb/unit/core/mutate``
     - 4 of 4 caught, each by its own row
     - ``acb38d0``
   * - DSP mutants, ``tb/unit/dsp/mutate``
     - 16 of 16 caught
     - ``acb38d0``
```

## Fourth release

The verification plan gave these results for the fourth release, whose RTL
is that of commit `0088e25`.

```
The table gives the results of the fourth release, whose RTL is that of
the release commit ``0088e25``. The top-level figures are from runs at that
commit, the release runs from the release run (run record "Fourth
release") and the suite figures from ``.ci/run`` on a fresh clone of
``d3b30e7``, the same RTL. Results of earlier releases are in the run record
"Verification results of earlier releases".

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Result
     - Source
   * - Top-level cases, ``tb/top/run --ci``
     - 56 runs (``registers``, ``loopback`` and 54 cases): 53 pass, and
       ``report_three_sets``, ``report_tx_reset_waiting`` and
       ``report_tx_reset_writing`` fail only with their listed misses
     - ``--ci --coverage`` at ``0088e25``
   * - Line coverage
     - 98.2 %, 3,218 of 3,277 lines of ``rtl/``; least
       ``flush_master.sv`` 93.6 %, ``readout_dsp.sv`` 95.7 %,
       ``rx_link.sv`` 95.9 %
     - same run
   * - Planted top-level faults, ``tb/top/run --self-check``
     - 40 of 40 caught, ``tx_refuse`` among them
     - ``0088e25``, default seed
   * - Full-length cases, ``tb/top/run --full``
     - 6 of 6 pass, ``rates: 105 figures, 0 failures``, last output 359.50
       us and report 360.88 us after the last pilot
     - release run
   * - Four-state run, ``tb/top/run_icarus``
     - passes, 15,354 alarm checks, no unknown control output
     - release run
   * - Netlist smoke test, ``tb/top/run_netlist``
     - 265 of 265 output blocks match, 1 of them a report
     - release run
   * - Unit testbenches, ``make unit``
     - 9 of 9 unit testbench runs pass, ``tb/unit/core/mutate`` 6 of 6
     - ``.ci/run``
   * - Planted faults, ``make faults``
     - 12 caught, 4 dropped, 3 equivalent, none missed
     - ``.ci/run``
   * - Model and specification tests, ``make model-test``
     - 366 passed; ``tests/spec/mutate.py`` 19 of 19 faults caught
     - ``.ci/run``; the mutants at ``0088e25``
   * - Flow tests, ``make flow-test``
     - 169 passed
     - ``.ci/run``
   * - Reset check, ``flow/reset_check.py``
     - passes on seeds 1 to 4, 6 and 8, least release margin 1.71 ns
       (seed 8); fails on each planted case of its flow tests
     - release run
   * - DSP mutants, ``tb/unit/dsp/mutate``
     - 16 of 16 caught
     - ``0088e25``
```
