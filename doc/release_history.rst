Release history
===============

We keep here the text and figures of every release that is no longer current,
and the known issues that were closed at an earlier commit. The current
release and the open issues are in the README.

Fifth release, first run (not met)
----------------------------------

The fifth release's RTL was ``865705e`` plus the command answer fix of
``8967b3d``. Its first release run from a clean clone of ``865705e`` (run
record "Fifth release") did not meet the release: two seeds rose in overuse,
every routed seed failed the crossing check on the command answer, and seeds
1 and 4 missed the 105 MHz bar. The closure rounds and the routability
diagnosis are in the run record "Fifth release closure". The fourth release
stayed the current one until the second run of the fifth release.

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 14 10

   * - Target
     - Figure
     - Commit
     - Source
     - State
   * - All eight seeds route on the release netlist
     - seeds 1, 2, 4, 6, 7 and 8 route; 3 and 5 rise in overuse and were
       stopped
     - ``865705e``
     - run record "Fifth release"
     - not met
   * - ``core_clk`` 105 MHz or better on seeds 1 to 4
     - 104.5 / 112.9 / not routed / 104.2 MHz
     - ``865705e``
     - run record "Fifth release"
     - not met
   * - ``reg_clk``, ``rx_clk``, ``tx_clk`` and hold on the routed seeds
     - every routed seed meets them
     - ``865705e``
     - run record "Fifth release"
     - met
   * - Crossing, reset and pilot delay checks
     - reset and delay checks pass on every routed seed; the crossing check
       fails on 58 LSR endpoints of the command answer, fixed in ``8967b3d``,
       not routed
     - ``865705e``, ``8967b3d``
     - run records "Fifth release", "Fifth release closure"
     - crossing not met
   * - At least three of seeds 5 to 8 meet, ``make release`` exits 0
     - seeds 6, 7 and 8 route and meet every clock, but fail the crossing
       check; the run was stopped
     - ``865705e``
     - run record "Fifth release"
     - not met
   * - Cause of the rising overuse found
     - not the reset copies: merged onto one DCCA, seeds 5 and 7 route and
       seeds 2 and 3 fail; the overuse sits where the state memory's half 0,
       both statistics units, readout lane 1 and the host port meet
     - netlist of ``0088e25``
     - run record "Fifth release closure"
     - found in part, not removed
   * - Only control state takes reset
     - 183 of 313 ``always_ff`` blocks reset, against 188 of 300; LSR loads
       2,812 core and 1,622 register, against 3,497 and 1,958
     - ``865705e``
     - ``flow/reset_census.py``, clock and reset plan
     - met
   * - Flush status registered at its consumer
     - ``ob_ready``, ``ob_flush`` registered in the output sequencer, no
       latency change, top-level cases word for word; no flush path among the
       worst paths
     - ``865705e``
     - run record "Fifth release closure"
     - met
   * - Readout lane 1 spread
     - calibration multipliers moved to the right end of each DSP row; no lane
       1 enable among the worst paths
     - ``2f62f5d``
     - run record "Fifth release closure"
     - met
   * - Rates, latency, four-state run, netlist smoke
     - ``rates: 105 figures, 0 failures``, 359.50 us, 15,354 alarm checks, 265
       of 265 blocks
     - ``865705e``
     - run record "Fifth release"
     - met
   * - Statistics unit and framer under a tenth of growth
     - +4.3 % / -1.2 % and +8.6 % / +8.1 %, no new EBR or multiplier
     - ``865705e``
     - run record "Fifth release"
     - met
   * - Pins and clocks as release 1.0
     - constraint file unchanged
     - ``865705e``
     - ``make pins``
     - met
   * - CI
     - 12 of 12 stages in 11 min 1 s on a fresh clone with an empty ``HOME``
     - ``be5043b``
     - ``.ci/run``
     - met on this machine
   * - Design review
     - rows S4-1 to S4-3
     - ``8967b3d``
     - design review
     - written

Fourth release
--------------

The fourth release gives the flush state and every unit's reset registered
copies of their own, takes both domain resets off the global networks so that
every release is timed, names each flip-flop of the path census by its output
and requires every first synchronizer stage to drive its second stage alone,
and frees a sounding's calibration set at the end of its readout. Figures come
from the release run of ``0088e25`` from a clean clone, ``make release
PNR_THREADS=2 PNR_JOBS=8 PNR_TIMEOUT=2400`` (run record "Fourth release",
``runs/release_4``), unless a row of the table below names
another run. The closure rounds are in the run record "Fourth release
closure" (``runs/release_4_closure``).

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 14 10

   * - Target
     - Figure
     - Commit
     - Source
     - State
   * - ``core_clk`` 100 MHz on the committed seed 1 and the release seeds 2, 3
       and 4
     - 115.5 / 114.7 / 118.8 / 106.0 MHz
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - ``reg_clk`` 50 MHz on seeds 1 to 4
     - 92.6 / 89.5 / 87.9 / 81.0 MHz
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - ``rx_clk`` 150 MHz on seeds 1 to 4
     - 177.2 / 192.1 / 183.6 / 185.2 MHz
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - ``tx_clk`` 150 MHz on seeds 1 to 4
     - 171.2 / 170.8 / 181.4 / 163.1 MHz
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - Hold on seeds 1 to 4
     - no hold violation
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - Committed seed 1 and release seeds 2, 3 and 4 fixed before the first
       run
     - unchanged since ``5e65840``
     - ``5e65840``
     - run record "Fourth release closure"
     - met
   * - Committed seed and at least one of three others, all four reported
     - ``committed seed met, 3 of 3 other seeds met``
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - Core clock bar, ``core_clk`` at 105 MHz or better on seeds 1 to 4 with
       the constraint at 100 MHz
     - ``bar core_clk 105.0 MHz: reached on 4 of 4 seeds (1, 2, 3, 4)``
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - Spread seeds 5 to 8 on the same netlist, at least three meeting every
       clock and hold
     - seeds 6 and 8 meet (core 102.5 and 102.2, reg 88.1 and 91.8, rx 180.0
       and 193.6, tx 193.2 and 184.0 MHz); seeds 5 and 7 do not route,
       router2's overuse rising after pass 30, and the 2,400 s time-out stops
       them at pass 68 and 40
     - ``0088e25``
     - run record "Fourth release"
     - not met, 2 of 4 (known issues)
   * - Rates, full length
     - ``rates: 105 figures, 0 failures``; link 703.147 us for the 256 output
       blocks (limit 703.157 us), the report 1.387 us later
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - Latency after the last pilot, limit 1 ms
     - last output 359.50 us and report 360.88 us worst
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - Fixed-point NMSE within 0.3 dB of a double-precision Wiener reference
       at 20 dB pilot SNR
     - worst loss 0.116 dB (1,000 ns, 10 Hz), arithmetic alone under 0.001 dB
       in every class; ``make nmse`` not run again since, ``nmse-quick``
       passes in ``make test``
     - model of ``10d5a17``
     - run record "NMSE against the Wiener reference"
     - met at ``10d5a17``
   * - Top-level cases word for word
     - 56 runs, 53 pass and 3 listed misses on the 1 ms latency alone
     - ``0088e25``
     - ``tb/top/run --ci --coverage``
     - met except the listed misses (known issues)
   * - 90 % line coverage
     - 98.2 %, 3,218 of 3,277 lines of ``rtl/``, least ``flush_master.sv``
       93.6 %
     - ``0088e25``
     - ``tb/top/run --ci --coverage``
     - met
   * - Four-state run after reset
     - ``sim-x`` passes, 15,354 alarm checks, no unknown control output
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - Smoke test on the synthesized netlist
     - 265 of 265 output blocks, 1 of them a report
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - Every port with its pin and I/O standard, same pins and clocks as
       release 1.0
     - 34 ports on 58 balls, each ball, complement, bank and standard checked
       against the pin and bank plan and the Trellis database; ``git diff
       8914ff3 -- constraints/`` is empty; pin check passes; no region
       constraint is used
     - ``8914ff3``, ``0088e25``
     - run record "Release 1.0", ``make pins``
     - met
   * - Every clock crossing listed, synchronized and bounded in the routed
       delays
     - ``flow/crossing_check.py`` passes on seeds 1 to 4, 6 and 8, least
       margin 3.71 ns (command word, seeds 2 and 3); 55 first stages of the
       crossing rows and 44 ``async_reg`` flops pass, each first stage driving
       its second stage alone; the netlist check of the held handshake words
       passes on every routed seed
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - Crossing check fails where a first stage drives more than its second
       stage
     - fails on ``tests/cases/crossing_check/first_stage_load.tsv`` and on
       real dumps with one arc added
     - ``0088e25``
     - ``make flow-test``
     - met
   * - Reset release bounded
     - no reset on a global network; 29 registered copies on fabric routing,
       each release bounded by ``flow/reset_check.py`` on every seed; least
       margin 2.10, 2.67, 2.57 and 2.27 ns on seeds 1 to 4, 2.48 ns on seed 6
       and 1.71 ns on seed 8
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - Pilot input delay
     - ``flow/delay_check.py`` passes on seeds 1 to 4, 6 and 8
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - Timing budget of every external interface, assumed figures marked
     - pilot link 263 ps per side; output link 223 ps per side on every lane
       with the training word ``0xF2A4``, and the model test of the alignment
       rule finds at least 234 ps over 360 cases; SPI MISO 43.99 to 71.49 ns
       against 40 and 80 ns
     - ``8914ff3``, ``02351f8``
     - interface timing budget, ``tests/spec/test_precoder_alignment.py``
     - open, positive under assumed figures (known issues)
   * - Resources against the specification's estimates of 43,500 LUT, 154 EBR
       and 96 multipliers
     - after synthesis 31,860 LUT (24,376 LUT4 and 2,814 carry pairs), 30,176
       flip-flops, 464 distributed RAM write cells, 152 EBR and 92 MULT18;
       seed 1 places 33,803 LUT, 30,176 FF, 152 EBR, 92 MULT18, 34 I/O and 4
       DCCA
     - ``0088e25``
     - run record "Fourth release"
     - under every estimate
   * - Statistics unit and framer under a tenth of growth against release 1.0,
       no new EBR or multiplier
     - ``stats_select`` +4.5 % COMB, -1.2 % FF; framer +8.6 % COMB, +8.1 % FF
       (56 COMB and 73 FF left); EBR and MULT18 unchanged
     - ``18db57b``, whose RTL differs from the release only in two comments
     - run record "Growth of the statistics unit and the framer after the
       reset copies"
     - met
   * - Margin at its cause
     - flush state copies with a wire in front; enable copies, which synthesis
       folds; reset copies per unit and per bank quadrant; every round with
       its fmax and worst path per seed
     - ``d5302f7`` to ``66affc0``
     - run record "Fourth release closure"
     - done; the flush copy stays beside the transmitter and the enable copies
       fold into one flop (known issues)
   * - Units bound to regions, or shown why not
     - the lane regions failed on 11 packer clusters that join a LUT of one
       lane with a flip-flop of the other; bound by whole clusters they
       legalize but route worse, and the output group helps two seeds and
       costs two
     - netlist of ``02351f8``
     - run record "Floorplan regions"
     - shown by runs, regions off
   * - Census names each flop by its output
     - the worst path of seeds 3 and 4 of the third release starts at the
       flush state copy that leaves as ``ob_ready``, not at the first
       synchronizer stage
     - ``02351f8``
     - run record "Third release closure"
     - met
   * - Calibration load without traffic
     - a sounding frees its set at the end of its readout;
       ``calibration_reload_idle``, ``calibration_late_block`` and
       ``calibration_reload_opening`` pass, with the outcome of each meeting
       in the interface document
     - ``0088e25``
     - ``tb/top/run --ci --coverage``
     - met
   * - Planted faults
     - ``tb/top/run --self-check`` catches 40 of 40, ``tx_refuse`` among them;
       ``make faults`` catches 12, with 4 dropped, 3 equivalent and none
       missed
     - ``0088e25``, ``d3b30e7``
     - ``tb/top/run --self-check``, ``.ci/run`` (verification plan, Results)
     - met
   * - Bitstream
     - seed 1 packs to 1,303,273 bytes with ``make pack`` after the release
       run (not committed)
     - ``0088e25``
     - run record "Fourth release"
     - met
   * - Release from a clean checkout
     - every simulation and seeds 1 to 4 pass, and ``make release`` exits with
       status 2 after 57 min 43 s because the spread seeds fail; every seed
       figure equals change 3 of the closure record
     - ``0088e25``
     - run record "Fourth release"
     - not met, on the spread seeds alone
   * - CI near twenty minutes
     - ``.ci/run`` on a fresh clone with an empty ``HOME``, beside the release
       run's last two seeds: 12 of 12 stages of ``make test`` in 12 min 29 s
       (unit 738 s, faults 742 s, sim 574 s)
     - ``d3b30e7``, RTL of ``0088e25``
     - ``.ci/run``
     - met on this machine, open on three cores (known issues)
   * - Design review
     - rows S3-1 to S3-6, the last two from an engineer who had no part in the
       changes and read the specification first
     - ``f3f9fbb``
     - design review
     - written

Listed misses: ``report_three_sets``, ``report_tx_reset_waiting`` and
``report_tx_reset_writing`` fail only on the 1 ms latency, because their
soundings open 60 to 100 us apart, faster than the one per ms that the
specification allows. Every word matches.

Third release
-------------

The third release removes the routing congestion of the second at its cause,
closes every clock on seeds 1 to 4 again, closes the output link's timing
budget with a per-lane training pattern and adds the tests that the second
release lacked. Its RTL is that of the release commit ``02351f8``. Later
commits change only tests, test scripts, the suite's job handling, documents
and run records. Figures come from the release run of ``02351f8`` from a clean
clone, ``make release PNR_THREADS=2 PNR_TIMEOUT=3600`` in 22 min 21 s (run
record "Third release", ``runs/release_3``), unless a row names another run.
The closure work is in the run record "Third release closure"
(``runs/release_3_closure``).

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Target
     - Figure
     - State
   * - Committed seed 1 and release seeds 2, 3 and 4, fixed before the first
       run
     - set at ``5e65840``, before any routing of this work, and not changed
       since
     - met
   * - Every seed of 1 to 4 routes and meets ``core_clk`` 100, ``rx_clk`` and
       ``tx_clk`` 150, ``reg_clk`` 50 MHz and hold
     - core 117.7 / 112.0 / 105.9 / 104.3, reg 96.2 / 94.7 / 92.0 / 100.3, rx
       175.7 / 162.7 / 162.2 / 169.1, tx 186.1 / 188.1 / 167.5 / 204.8 MHz; no
       hold violation
     - met on all four
   * - Crossing check, capture enables traced in the netlist, and pilot delay
       check on every seed
     - 27 crossings and reset networks, least margin 3.87 ns (command word,
       seed 4); 1,213 captures; 11 pilot lanes at delay 11
     - met on all four
   * - Congestion removed at its cause
     - per-AL table in distributed RAM; router2 overuse at pass 20 from 1,618
       / 668 / 2,668 / 849 to 6 / 55 / 137 / 70 wires on seeds 1 to 4;
       convergence at pass 45 to 92
     - met
   * - Same pins and clocks
     - ``git diff 8914ff3 -- constraints/`` is empty; pin check passes
     - met
   * - Output link budget positive on every lane, assumed figures marked
     - 223 ps per side on every lane with the training word ``0xF2A4`` and the
       per-lane alignment rule; the model test of the written rule finds at
       least 234 ps over 360 cases (``tests/spec/test_precoder_alignment.py``)
     - met under assumed figures; the precoder is not built
   * - Statistics unit and framer grow under a tenth against release 1.0, no
       new EBR or multiplier
     - ``stats_select`` +4.4 % COMB, -1.2 % FF; framer +8.9 % COMB, +8.0 % FF;
       EBR and MULT18 unchanged
     - met
   * - Rates, full length
     - ``rates: 105 figures, 0 failures``; link 703.147 us (limit 703.157 us)
       and the report 1.387 us later; last output 359.50 us and report 360.88
       us after the last pilot (limit 1 ms)
     - met
   * - Utilization
     - 31,912 LUT (43,500), 152 EBR (154), 92 MULT18 (96) after synthesis;
       33,855 LUT and 30,137 FF placed on seed 1
     - under every estimate
   * - Top-level cases word for word
     - ``tb/top/run --ci --coverage`` at ``acb38d0``: 53 runs, 50 pass and 3
       listed misses on the 1 ms latency alone
     - met except the listed misses
   * - Report state at each reset asserted
     - twelve ``report_state`` cases, each failing unless the reset finds its
       state
     - met
   * - Planted top-level faults
     - ``tb/top/run --self-check`` catches 40 of 40
     - met
   * - 90 % line coverage
     - 98.2 %, 3,137 of 3,196 lines of ``rtl/``, least ``flush_master.sv``
       93.6 %
     - met
   * - Four-state run after reset
     - ``make sim-x`` passes, 15,354 alarm checks
     - met
   * - Smoke test on the synthesized netlist
     - 265 of 265 blocks, 1 of them a report
     - met
   * - Bitstream
     - seed 1 packs to 1,295,701 bytes (not committed)
     - met
   * - CI near twenty minutes
     - ``.ci/run`` alone on a fresh clone of ``cfb1d9a`` with an empty
       ``HOME``, on the 15-core machine: 12 of 12 stages of ``make test``
       passed in 8 min 14 s (faults 491 s, sim 486 s, unit 450 s); on three
       cores of a shared machine the suite took 21 min 24 s (run record "CI
       time of make test")
     - met on this machine

Listed misses: ``report_three_sets``, ``report_tx_reset_waiting`` and
``report_tx_reset_writing`` fail only on the 1 ms latency, because their
soundings open 60 to 100 us apart, faster than the one per ms that the
specification allows. Every word matches.

Second release (quality report)
-------------------------------

This section gives the second release as it was released. The third release
changed its RTL: the per-AL table is in distributed RAM, the calibration read,
three readout enables and the handshake enable copies are re-timed, and the
output link sends a training pattern.

The second release adds, after the 256 output blocks of each sounding, a
per-layer, per-subband quality report with pilot power ``P`` and interpolation
residual ``R`` (specification, Quality report). It also carries the fixes of
release 1.0's misses: the deep readout reader, the early hand-out after a
transmit flush, the ingest window range and the pilot input delay check. Its
RTL is that of commit ``9952ad3``; the release commit is ``4b5cd3c``; later
commits change only documents and run records and add two paced top-level
cases, with the RTL unchanged. Figures come from the release run of
``4b5cd3c`` from a clean clone, ``make release PNR_THREADS=2
PNR_TIMEOUT=2700`` in 86 min 9 s (run record "Second release",
``runs/release_2``), unless a row names another run. The bitstream of seed 5
packs to 1,337,304 bytes (not committed).

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Target of the specification
     - Figure
     - State
   * - Report specified bit for bit, modelled and built
     - specification Quality report, interface document, model,
       ``stats_select``, ``report_writer``, ``tx_link`` framing of 260-word
       blocks
     - done
   * - Every top-level case word for word with its reports
     - ``tb/top/run --ci`` at ``9952ad3``: 36 runs pass (``registers`` and 35
       cases), 3 listed misses (below); the paced variants
       ``report_tx_reset_writing_paced`` and
       ``report_tx_reset_waiting_paced``, added after the release commit with
       the same RTL, pass
     - met except the listed misses
   * - Q-R1 to Q-R3 cases
     - ``report_core_reset``, ``report_tx_reset_writing``,
       ``report_tx_reset_waiting`` and their paced variants,
       ``report_reset_sweep``, each word for word; review rows in the design
       review
     - met; the two unpaced transmit reset cases are listed misses on latency
   * - Statistics unit testbench from the specification
     - ``tb/unit/stats/run``, both lanes, with planted faults
     - passes
   * - Growth of the statistics unit and the framer under a tenth, no new EBR
       or multiplier
     - ``stats_select`` +4.4 % COMB, -1.2 % FF; framer +8.9 % COMB, +7.9 % FF
       (run record "Quality report closure, second try")
     - met
   * - Same pins and clocks
     - constraint file identical to release 1.0 (``git diff 8914ff3 --
       constraints/`` is empty), pin check passes
     - met
   * - Committed seed and one of three others meet every clock and hold, all
       four reported
     - seed 5: core 106.0, reg 94.8, rx 163.3, tx 182.1 MHz; seed 6: 104.8,
       88.9, 165.5, 205.2 MHz; seeds 1 and 2 do not route
     - met, 1 of 3 others
   * - Crossing and delay checks on every routed seed
     - passed on seeds 5 and 6, least crossing margin 4.41 ns
     - met
   * - Link busy per sounding with the report
     - 703.147 us for the 256 output blocks (limit 703.157 us) and the report
       1.387 us after them, 704.53 us in all, the 704.5 us of the
       specification's Rates and margins
     - met
   * - Report latency after the last pilot
     - 360.88 us worst at the raw rate (limit 1 ms)
     - met
   * - Last output latency
     - 359.50 us worst at the raw rate (limit 1 ms)
     - met
   * - Utilization
     - 33,897 LUT (43,500), 152 EBR (154), 92 MULT18 (96) after synthesis
     - under every estimate
   * - 90 % line coverage
     - 98.1 %, 3,089 of 3,149 lines of ``rtl/``, ``tb/top/run --ci
       --coverage`` at ``9952ad3`` over 39 runs (36 pass, the 3 listed misses)
     - met
   * - CI near twenty minutes
     - ``.ci/run`` on a fresh clone of ``4b5cd3c`` with an empty ``HOME``: 12
       of 12 stages of ``make test`` passed in 27 min 37 s, while the release
       run shared the machine
     - passes; slower than the twenty minutes aimed at

The quality report adds no new crossing: its path from the statistics block
RAMs to the output buffer is in ``core_clk`` and is registered at each region
boundary.

Listed misses: ``report_three_sets``, ``report_tx_reset_waiting`` and
``report_tx_reset_writing`` fail only on the 1 ms latency, because their
stimulus opens soundings 60 to 100 us apart, faster than the one per ms that
the specification allows. Every word matches. The two transmit reset cases
have variants with their soundings 1 ms apart, which pass; a paced variant of
``report_three_sets`` was not written, because with a 50 us window no sounding
one ms after another finds three sets bound.

Status at release 1.0
---------------------

This section keeps the state of the design at release 1.0. Its figures come
from the release run of commit ``8914ff3``, recorded in
``runs/release_1_0``, unless a row names another run or commit. The RTL of
that commit is the RTL of run 10 of the run record "Timing closure of the
whole design" (``runs/timing_closure``, commit ``3127100``). ``.ci/run`` on a
fresh clone of ``fd475f0`` (the same RTL, with the unit testbenches, top-level
cases and planted faults run side by side) passed all 12 stages of ``make
test`` in 15 min 2 s with an empty ``HOME``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Item
     - State
     - Figure and source
   * - Specification, interface document, review table
     - written
     - ``doc/``, review table with the arbiter cases A1 to A6, the estimator
       cases Q1 to Q7 and the closed-image cases C1 to C4 and K1 to K4
   * - Bit-exact model, channel generator, Wiener reference
     - written
     - 296 model and specification tests
   * - Fixed-point NMSE within 0.3 dB of a double-precision Wiener reference
     - met
     - worst loss 0.116 dB (1,000 ns, 10 Hz), arithmetic alone under 0.001 dB
       in every class, run record "NMSE against the Wiener reference"
       (``runs/nmse_wiener``, model of commit ``10d5a17``, which the RTL
       matches word for word in every top-level case)
   * - Protocol models
     - pass
     - 9 configurations pass and 14 variants that must fail do, including
       readout-first, ``make model`` in 6 min 49 s at ``b8ceddf``; the engine
       testbench checks the arbiter rows ``reader_settle``, ``lane_block_gap``
       and ``hold_register_entry``, and ``tb/unit/core/mutate`` shows each
       caught with its variant planted
   * - Whole design in RTL at full size
     - done
     - every unit, 128 banks, 2 lanes, 10-lane links, time gain by Doppler
       class and spread bin
   * - Top-level testbench, word for word
     - 26 of 28 runs pass, 2 listed misses
     - ``tb/top/run --ci``: ``registers`` and 27 cases, among them one
       complete sounding, two complete soundings 1 ms apart, two soundings
       spread over 0.5 ms each and two paced front ends; ``full_paced_locked``
       and ``tx_reset_block_waiting`` fail only with their listed misses
       (closed known issues)
   * - Latency, last output after last pilot
     - 359.5 us worst at the raw rate, 744.1 us worst in any case (limit 1 ms)
     - ``full_sounding``, ``full_two_soundings``; ``full_paced_locked`` behind
       a held-back readout
   * - Measured rates
     - every figure inside its limit
     - 95 figures of the full-length cases, ``tb/top/run --full`` (Release 1.0
       below)
   * - Readout bound
     - met except behind a held-back readout
     - every AL of the even-paced cases at 514 cycles (bound 521);
       ``full_paced``: 5 meetings per lane, met ALs at 514 plus the hold, 5 to
       6 blocks ahead; ``full_paced_locked`` leaves 2 blocks ahead (closed
       known issues)
   * - Line coverage
     - 97.6 % (target 90 %)
     - ``tb/top/run --coverage --ci`` at ``b8ceddf`` (same RTL), 2,596 of
       2,659 lines, 26 runs passing and 2 with their listed misses only
   * - Four-state run after reset
     - passes
     - ``make sim-x``
   * - Smoke test on the synthesized netlist
     - passes
     - 264 of 264 blocks, ``make sim-netlist`` in the release run
   * - Planted faults
     - 8 caught, none missed
     - ``make faults``, 2 equivalent and 3 dropped rows as the table says;
       F013 swaps two output balls and is caught by the pin check
   * - Utilization after synthesis
     - 33,220 LUT (budget 43,500), 150 EBR (154), 92 MULT18 (96)
     - ``make synth``
   * - Pins
     - 34 ports on 58 balls, each ball, complement, bank and standard checked
       against the pin and bank plan and the Trellis database
     - ``make pins``
   * - Interface timing budgets
     - written, several terms assumed
     - ``doc/timing_budget.rst``; pilot link 263 ps per side, output link bank
       2 lanes 103 ps, bank 3 lanes -47 ps under assumed figures (README,
       Known issues), SPI MISO 43.99 to 71.49 ns against 40 and 80 ns
   * - Place and route
     - all four seeds meet every check; seed 1 uses 34,937 LUT, 30,799 FF, 150
       EBR, 92 MULT18, 34 I/O
     - run 10 and the release run
   * - ``core_clk`` 100 MHz
     - met on seeds 1 to 4
     - 107.9, 113.6, 102.6 and 111.0 MHz
   * - ``rx_clk`` 150 MHz
     - met on seeds 1 to 4
     - 180.0 to 207.7 MHz
   * - ``tx_clk`` 150 MHz
     - met on seeds 1 to 4
     - 180.8 to 204.6 MHz
   * - ``reg_clk`` 50 MHz
     - met on seeds 1 to 4
     - 74.0 to 87.4 MHz
   * - Hold
     - met
     - no hold violation on any seed
   * - Clock crossings, each bounded on its own
     - met
     - ``flow/crossing_check.py`` on every seed, 25 crossings and 2 reset
       networks, least margin 2.34 ns (command word, seed 4)
   * - Release comparison of the four seeds
     - passes
     - committed seed met, 3 of 3 other seeds met
   * - Bitstream
     - packs
     - ``make pack`` from seed 1, 1,303,989 bytes compressed (not committed)
   * - Release from a clean checkout
     - passes
     - ``make release PNR_THREADS=2 PNR_TIMEOUT=3600`` from a clean clone of
       ``8914ff3`` in 58 min 23 s, the netlist and every seed figure identical
       to run 10

Release 1.0
-----------

Release 1.0 is commit ``8914ff3``, built from a clean clone by ``make release
PNR_THREADS=2 PNR_TIMEOUT=3600`` in 58 min 23 s (run record "Release 1.0",
``runs/release_1_0``). Every figure below comes from that run unless it names
another.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Target of the specification
     - Figure
     - State
   * - LFE5U-85F-8BG381, frozen pinout, under 70 I/O
     - 34 ports on 58 balls, every ball as planned
     - met
   * - About 43,500 LUT, 154 EBR, 96 multipliers (estimates)
     - 33,220 LUT after synthesis, 34,937 placed; 150 EBR; 92 MULT18
     - under every estimate
   * - ``core_clk`` 100 MHz, ``rx_clk`` and ``tx_clk`` 150 MHz, ``reg_clk`` 50
       MHz, hold
     - every clock and hold met on all four seeds, committed seed 107.9,
       180.0, 204.6 and 74.0 MHz
     - met
   * - Committed seed and one of three others, all four reported
     - committed seed and 3 of 3 others
     - met
   * - Every clock crossing listed, synchronized and bounded in the routed
       delays
     - 25 crossings and 2 reset networks on every seed, least margin 2.34 ns
     - met, reset networks as a budget only
   * - Timing budget for every external interface
     - written, assumed figures marked
     - open for the bank 3 output lanes (-47 ps under assumed figures)
   * - 65,536 words per sounding within 0.5 ms
     - ingest 357.8 us at the raw rate
     - met
   * - Last output within 1 ms of the last pilot
     - 359.5 us at the raw rate, 744.1 us worst in any case
     - met
   * - No output window mixes two soundings
     - word for word in every case, snapshot and write-under-readout checks
     - met
   * - Relock within 100 us without a reset
     - 1.14 us (``clock_stop``)
     - met
   * - Calibration set takes effect at a frame boundary
     - ``calibration_commit``
     - met
   * - No starvation of the output link at a meeting (specification, Readout
       bound)
     - 2 blocks ahead behind a held-back readout
     - open (``full_paced_locked``)
   * - Each reset alone, in mid-traffic, and an access in the first cycle
       after it
     - receive, core, register and transmit cases
     - open for the transmit reset's first-cycle write
       (``tx_reset_block_waiting``)
   * - Fixed-point NMSE within 0.3 dB of the Wiener reference at 20 dB
     - 0.116 dB worst
     - met (``runs/nmse_wiener``)
   * - RTL word for word with the bit-exact model
     - every case and the full-length runs
     - met
   * - 90 % line coverage
     - 97.6 %
     - met
   * - Smoke test on the synthesized netlist
     - 264 of 264 blocks
     - met
   * - No unknown control output after reset in four-state simulation
     - ``make sim-x``
     - met
   * - Bitstream packs
     - 1,303,989 bytes compressed
     - met
   * - CI near twenty minutes
     - ``.ci/run`` 15 min 2 s at ``fd475f0``
     - met

Closed known issues
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Issue
     - Cause
     - State
   * - Starved link behind a held-back readout
     - a 512-state block RAM FIFO per lane lets the reader run ahead during a
       hold; ``full_paced_locked`` passes with its assertions unchanged, and
       the specification re-derives the hold bound (14,706 cycles per lane).
     - fixed at ``73d8db9``
   * - First write after a transmit reset
     - the first AL after a flush is handed out early and its header held at
       the output buffer port; ``tx_reset_block_waiting`` passes with its
       assertions unchanged. The early hand-out needs the flush to last at
       least 148 cycles; a shorter transmit reset is not simulated.
     - fixed at ``1887e88``
   * - Reset release
     - ``rst_core`` and ``rst_reg`` use no global network. They reach their
       flops on fabric routing through 29 registered copies, one per unit and
       per large part of a unit (each state memory half one per bank
       quadrant), which nextpnr times and ``flow/reset_check.py`` bounds on
       every seed; it also fails on a copy of a copy and on a copy that is not
       set asynchronously. Every copy adds one edge to the release of its
       domain. The least release margin of the release seeds is 2.10 ns (seed
       1). The copies cost routing (README, Known issues, rising router
       overuse).
     - timed on every seed
   * - Congestion in the middle of the die
     - the per-AL table, 1,536 flip-flops with 16-way lookups in the middle of
       the die, is now distributed RAM. Router2 overuse at pass 20 fell from
       1,618, 668, 2,668 and 849 wires on seeds 1 to 4 to between 6 and 137,
       and every seed routes in about two minutes of router2 (run record
       "Third release closure"). The second release's RTL already carried the
       registered host decode of release 1.0's run 11; the run record of its
       second closure try said otherwise and was corrected. No unit is bound
       to a region. The lane regions stopped the heap placer because 11 packer
       clusters joined a LUT bound to lane 0 with a flip-flop of lane 1. Bound
       by whole clusters they legalize, but seed 1 no longer routes and seeds
       2 and 3 lose 3.8 and 5.9 MHz, so they stay off (run record "Floorplan
       regions").
     - fixed at ``5c20db5``
   * - Calibration preload
     - a sounding gives up its calibration set once the readout has handed out
       its AL 255 and its blocks have left the readout lanes, also when no
       sounding follows, so the next set can be loaded while soundings pause
       (specification, Calibration sets). The core unit testbench compares
       ``cal_in_use`` in every cycle and has the rows ``calset_pause``,
       ``calset_gap`` and ``calset_open_release``, and the top-level cases
       ``calibration_reload_idle``, ``calibration_late_block`` and
       ``calibration_reload_opening`` load sets between soundings.
     - fixed
   * - Quality report
     - the fourth release meets every clock and hold on seeds 1 to 4 with the
       crossing, reset and delay checks passing (run record "Fourth release").
     - closed on four seeds
   * - Report state at a reset
     - the twelve ``report_state`` cases hold a core or a transmit reset until
       the report is filling, due, being written, committed, its set being
       cleared or being sent, fail unless the reset finds that state, and
       check the set that each opening binds and every word after the reset.
       The older cases still aim from an estimate of the link, and their
       resets were found to land with the report committed
       (``report_tx_reset_writing``, ``report_tx_reset_waiting`` and their
       paced variants) or committed while the next sounding fills
       (``report_core_reset``), so they never dropped a report. The clearing
       sweep after a core reset is not reached by a reset, because a reset
       write takes 11.75 us and the sweep 3.84 us; the clear of a freed set
       stands for it.
     - asserted in the ``report_state`` cases
   * - Planted top-level fault ``tx_refuse``
     - the transmit reset monitor began its allowance 13.3 ns after
       ``rst_tx``, two ``tx_clk`` cycles for a relay that is now set
       asynchronously, so the transfer on the third core edge after ``rst_tx``
       always fell inside the planted allowance. The monitor now counts from
       ``rst_tx`` and checks the port at every core edge. ``tb/top/run
       --self-check`` catches 40 of its 40 faults at seeds 1, 3 and 5, and
       ``tx_refuse`` is caught at seeds 1 to 6.
     - caught on every seed tried
