Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a concrete failing case worked through by hand. The plan was then fixed,
and the specification carries every fix. A second reading of the plan against
the requirements added the cases S1 to S3.

The state column says where the covering test or run stands at the commit
that the README names.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - The output link needs 12 true LVDS drivers. Bank 2 bonds only 9 A/B
       pairs, so 3 transmit pairs had no driver.
     - Serious
     - The output link takes the 9 A/B pairs of bank 2 and 3 A/B pairs of
       bank 3, both at 2.5 V, one ECLKSYNCB per bank from the same PLL
       outputs. The transmit budget carries the skew between the two edge
       clocks.
     - Pin check with a bad-pin case, routed image
     - closed, pin check passes and rejects its bad copies, and the whole design routed on these pins
   * - R2
     - The pilot clock stops for 2 us at 100 us into a sounding. Closing the
       sounding at the loss of lock made 184 ALs stale where only the 8 on the
       wire were cut.
     - Serious
     - A loss of lock does not close the sounding. Later intact blocks
       commit, and only cut or skipped ALs go stale.
     - Top-level test ``clock_stop`` (stale set and relock time)
     - closed, ``clock_stop`` passes with relock 1.2 us after the clock returns
   * - R3
     - A repeated block of sounding n arrives after sounding n+1 started.
       Opening a sounding on any different number produced false soundings
       and 768 output blocks.
     - Serious
     - Serial-number comparison. Only a newer number, or the first-block
       flag, opens a sounding. Older and duplicate blocks are discarded and
       counted. After any reset the first good block opens a sounding.
     - Top-level tests ``duplicate``, ``older``,
       ``first_after_reset_equal_number``
     - closed, all three tests pass
   * - R4
     - A core reset alone with the block FIFO wrapped cleared one pointer
       only, and the core replayed eight consumed blocks.
     - Serious
     - A reset on either side raises a flush handshake. Both sides refuse
       transfers until it completes and both pointers restart together.
     - Top-level tests of each one-sided reset with a wrapped FIFO
     - closed, the three one-sided reset tests and the link unit tests pass
   * - R5
     - A core reset in the middle of an update left an AL with a mix of two
       soundings, and its stale readout sent windows across the mix.
     - Serious
     - An AL with its valid bit clear is never read. Its block carries zero
       words with the stale and no-estimate flags.
     - Top-level test ``core_reset_mid_update``
     - passes, though the case cannot prove the reset lands inside an update
   * - R6
     - Stale resolutions of sounding n+1 landed on records still pending for
       n during a held-back readout, so readout hung or sent 156 blocks.
     - Serious
     - Every resolution for n+1 waits behind the readout of that AL for n. A
       third sounding opens only once the ingest sounding is fully resolved.
     - Per-AL protocol model, top-level test of overlapping soundings with a
       link loss
     - closed, model and ``overlap_link_loss`` pass
   * - R7
     - 1 + 512 + 1 output words pad to 515, not 520.
     - Minor
     - Figures corrected: 412 beats per block, 703 us per sounding.
     - Specification, Link format
     - closed
   * - R8
     - Without prefetch each AL costs about 536 cycles and readout comes
       within 3% of the link rate.
     - Minor
     - The next AL's window is fetched while the current AL drains. Each
       lane stays at or under 521 cycles per AL.
     - Readout bound monitor in the full-length cases
     - closed, the monitor measures 514 cycles per AL after the fix of A1
   * - R9
     - Active and pending calibration sets per lane needed 8 EBR.
     - Minor
     - Both sets shared by both lanes in 4 EBR of 1K x 18, active set on
       port A for lane 0 and port B for lane 1.
     - Calibration store unit test
     - closed, calibration store unit test passes
   * - R10
     - Writes to the pending set after a commit request overwrote it before
       the swap, so a mixed set went active.
     - Minor
     - Pending-set writes are refused, counted and flagged from the commit
       request until the swap.
     - Top-level test ``calibration_commit``
     - closed, ``calibration_commit`` passes
   * - R11
     - A gray count modulo 12 changes three bits at the wrap.
     - Minor
     - The block FIFO counts blocks in 8 slots with a 4-bit gray pointer.
     - Receive unit test with a wrapped FIFO
     - closed, receive unit test passes
   * - R12
     - The lower memory half has no multiplier row beside it.
     - Minor
     - The floorplan gives DSP rows 10 and 34 to half 0 and row 58 to half
       1, and the interpolator adder trees are registered for an 80-column
       span.
     - Routed image
     - closed for routing, the floorplan places the interpolator multipliers in rows 10 and 58 and the design routed, timing open
   * - R13
     - Reset requests, flush handshakes and the relock controller outputs
       were missing from the crossing list.
     - Minor
     - Added to the clock and reset plan with their delay bounds.
     - Clock and reset plan
     - routed crossings inside their bounds on seed 1
   * - S1
     - The host resets rx alone while update lane 0 is half way through a
       block. The flush discards the rest, and the AL keeps a valid mix of
       two soundings.
     - Serious
     - The core acknowledges a block FIFO flush only after each update lane
       has finished the block it started. The receive side writes nothing
       during the flush, so the block stays intact.
     - Per-AL protocol model, top-level test ``rx_reset_mid_update``
     - closed, ``rx_reset_mid_update`` passes after a hand-off fix
   * - S2
     - The front end restarts and numbers its soundings from 0 while the
       buffer is at 30,000. Every block is older and discarded for 30 s.
     - Serious
     - A good block with the first-block flag opens a new sounding whenever
       its number differs from the ingest sounding.
     - Top-level test ``front_end_restart``
     - closed, ``front_end_restart`` passes
   * - S3
     - The link is reported down while a good block of the waiting AL is
       still in an update lane. The AL is declared stale and read while its
       update writes, so a window mixes two soundings.
     - Serious
     - Link-down stale is declared only with nothing in the FIFO, the
       dispatcher or an update lane. A block for an AL already resolved in
       its sounding is discarded.
     - Per-AL protocol model, top-level test ``link_down_in_flight``, engine
       unit row ``linkdown_land_between`` (a block reaches the count in the
       cycle between the registered link-down condition and the decision)
     - closed, ``link_down_in_flight`` and ``linkdown_land_between`` pass,
       and ``tb/unit/core/mutate`` catches the decision without its second
       ``bf_count`` check

Changes since the review
------------------------

Two changes to the plan came from the top-level testbench.

* The bank read port now gives the update lane priority, and the readout
  lane waits out the block when the two meet (specification, State memory).
  With the readout lane first, a full sounding at the raw rate filled the
  block FIFO and lost a block. This change was read again against the
  requirements and the plan, and the findings A1 to A6 below came from that
  reading. Each was then settled by a test or a model run.
* The receiver needs the pilot clock for 4 IDLE groups after a block before
  a stop (specification, Link format), because its pipeline stops with the
  clock. It has not had a review of its own.

The figures of A1, A2 and A4 are from the readout bound monitor in
``full_sounding``, ``full_two_soundings`` and ``full_spread`` on the RTL of
this commit. Readout cycles are counted per lane from one AL's completion to
the next.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - A1
     - Readout runs slower than the link. The reader takes its next AL only
       after it has issued the last read of the current one, which is about
       60 cycles before the interpolator finishes that AL, and the
       interpolator then needs about 130 cycles to load the next coefficient
       set. Every AL without a meeting takes 592 cycles against the 549.3 that
       the link allows and the 521 of the specification, and a sounding takes
       75,782 cycles on the link instead of 70,040.
     - Serious
     - A second descriptor register in the reader, so that the next AL is
       taken while the current one is still read.
     - Readout bound monitor, per-AL, per-sounding and transmit-time checks
     - closed, 514 cycles per AL in the three full-length cases and the
       engine testbench, 359.5 us worst latency
   * - A2
     - No bound was checked where it matters. The only check of 521 cycles
       covered ALs without a meeting. At the raw rate each lane meets its
       update lane twice per sounding, the first AL held 256 to 258 cycles
       takes 812 to 814 cycles, the second, held 142 to 144, takes 665 to 667,
       and a meeting finds only 1 to 3 blocks ahead of it in the output
       buffer.
     - Serious
     - The specification derives the readout bound per AL, per meeting and
       per sounding, the hold, the meetings per lane and sounding and the
       blocks a meeting needs in the output buffer (Rates and margins,
       Readout bound).
     - Readout bound monitor in ``full_sounding``, ``full_two_soundings`` and
       ``full_spread``
     - closed for ALs without a meeting. No committed top-level case has a
       meeting after the fix of A1, so the meeting checks run empty, and the
       engine testbench measures a meeting AL at 745 cycles
   * - A3
     - The pipeline model checked the readout-first rule and required the
       rule that the RTL uses to fail. Its lane took the next AL in the cycle
       after its last request, so with the RTL's one-cycle-old bank compare
       the lane could read bank 0 in the same cycle as the reader. The RTL was
       safe only because IDLE, WAIT and CHECK keep three cycles before RUN
       and the reader has a settle cycle, and nothing checked either.
     - Serious
     - The model follows the arbiter as built, readout-first is a failing
       variant, and the three-cycle gap and the settle cycle are rules of the
       specification (State memory). ``rmw_quick_lane`` and ``rmw_no_settle``
       show that each is needed.
     - ``make model``, core testbench faults ``reader_settle`` and
       ``lane_block_gap``
     - closed in the model, the core testbench rows ``lane_block_gap`` and
       ``hold_register_entry`` pending
   * - A4
     - The hold ignores the latched valid bit. In the first sounding after
       power-up no AL has a valid state, and each lane is held twice for 144
       to 258 cycles behind update blocks that read nothing.
     - Minor
     - The valid bit in the hold term. The model checks the planned hold
       (``rmw_hold``) and fails the hold as built (``rmw_hold_without_reads``).
     - Monitor check of holds without reads in ``full_sounding`` and
       ``full_two_soundings``
     - closed, the hold has the valid-bit term and the monitor counts no such
       hold
   * - A5
     - The placement estimate of the engine fell from 121.0 to 100.1 MHz with
       the lane-priority term.
     - Minor
     - The hold folded into one register. It must be loaded in the CHECK
       cycle that starts a block, because loaded from RUN alone it is clear
       in the block's first cycle (``rmw_hold_late_run``).
     - ``make model`` (``rmw_hold``, ``rmw_hold_deep``), core testbench
       ``hold_register_entry``, routed timing of the engine
     - closed, the hold is one register (``reader_phase``), and the routed runs
       of the timing run record show no arbiter path among the worst
   * - A6
     - Stale text. The specification said that the readout lane needs the
       port only every second cycle, so the update lane keeps its full rate,
       and a comment in the core testbench says that the update read had to
       give way.
     - Minor
     - Specification, State memory, rewritten for lane priority. The
       testbench comment is to be reworded with the core testbench.
     - Reading of the specification
     - closed


Review of the estimator change
------------------------------

The change of the time gains to a table indexed by Doppler class and spread
bin, and of the third spread step to ``wide_metric``, was reviewed before its
RTL by a reviewer who had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - Q1
     - A 30 ns channel in a deep fade at 10 dB pilot SNR reads ``ds_metric``
       -97 and ``wide_metric`` -10, so an ungated third step gives bin 2
       where ``ds_metric`` supports bin 1.
     - Medium
     - The wide step counts only when ``ds_metric >= T_ds1``.
     - DSP unit testbench (gated blocks, mutant without the gate)
     - closed, unit testbench passes and catches the mutant
   * - Q2
     - At 10 dB pilot SNR the noise in ``E1`` sends most 300 ns blocks to
       the 1,000 ns set, up to 3.5 dB worse than the rule on ``ds_metric``.
     - Medium
     - None. No target is set below 20 dB, and the loss is written down as a
       known limit.
     - ``model/nmse.py --quick --snr 10`` and ``--snr 12``
     - accepted
   * - Q3
     - ``T_ds2`` at the midpoint of the 300 ns and 1,000 ns metrics puts the
       boundary near 500 ns, on the narrow side of the 446 ns break-even of
       sets 2 and 3.
     - Medium
     - ``T_ds2`` is the ``wide_metric`` of the break-even spread, rounded
       down (-37).
     - Model test of the threshold, full NMSE run
     - closed, every class within 0.12 dB
   * - Q4
     - Reading the AL's set at the lane head puts a 128:1 select in front of
       the gain select, 8.5 ns in a module alone.
     - Medium
     - The bin is read at dispatch and carried with the block.
     - Core engine and update lane testbenches (bin written from the wrong
       set bits, bin taken from the commit pointer), every top-level case
     - closed, the bin is read from a per-lane RAM at dispatch
   * - Q5
     - The NMSE script and the same-set reference applied one gain per
       class, and the model took one gain per AL where an uncertain block
       leaves two possible records.
     - Low to medium
     - Every model path takes the gain of each record's own set.
     - Model test of the second update, full NMSE run
     - closed
   * - Q6
     - ``T_DS2`` keeps its name and address but compares another metric,
       which the host cannot read.
     - Low
     - Rename the register and report ``wide_metric``. The ``AL_STATS``
       layout has no free 11-bit field.
     - Register map, top-level ``registers`` case
     - partly closed, the register is ``T_WIDE`` at the old address, and
       ``wide_metric`` is not readable because ``AL_STATS`` has no free field
   * - Q7
     - The plan's LUT, flip-flop and latency figures were wrong.
     - Low
     - Corrected. ``stats_select`` grows by 236 COMB and 27 FF out of
       context, and ``sel_valid`` moves to 12 cycles with the three-step logarithm.
     - ``tb/unit/dsp/fit``
     - closed


Reading of the closed image
---------------------------

A reading of the closed image against the requirements found the cases
below. Each was worked by reading and arithmetic and then settled by the
test or run named in its row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - The three output lanes of bank 3 took their ODDRX2F edge clock from
       their own ECLKSYNCB while ``tx_clk`` came from the divider on the bank
       2 edge clock, and every gearbox left reset on a ``tx_clk`` edge with
       its edge clock running. A bank 3 gearbox that counts its first edge
       one edge later than the divider sends its words 2 UI late, and the
       precoder, which aligns every lane from the frame lane, receives that
       lane rotated.
     - Serious
     - ``pll_eclk`` passes the right-side edge clock bridge, whose own
       ECLKSYNCB drives edge clock 0 of banks 2 and 3, so one stop-gated edge
       clock feeds the divider and the 11 data and frame gearboxes. A
       ``core_clk`` sequence stops the edge clocks, resets the divider,
       releases the divider and the gearboxes while the clocks are stopped
       and then restarts them, at power-up and at every transmit reset.
     - Transmit unit testbench (lane phase against the frame lane on every
       block, with a planted second edge clock that starts one edge late),
       ``tx_reset_wrapped``, routed image (pin and bank plan, run record
       "Transmit edge clock bridge and input delays")
     - closed in simulation and in the routed image
   * - C2
     - The forwarded pilot clock reaches the IDDRX2F through PCLK, ECLKSYNCB
       and the edge tree while the data came straight from the pad, so the
       clock insertion delay moved the sample point off the eye centre. The
       data sheet's centred X2 receive figures assume the data delay in its
       edge-clock-centred mode.
     - Serious
     - DELAYG with ``DEL_MODE`` ``ECLK_CENTERED`` (and ``DEL_VALUE``
       ``DELAY0``, without which nextpnr packs a zero delay) on every pilot
       data and frame lane.
     - Interface timing budget (pilot link receive), routed image;
       ``flow/delay_check.py`` reads the packed delay of every pilot lane
       from each routed seed and fails on any other setting (flow tests, and
       the run record "Input delay check", where it fails on a lane packed
       with a zero delay)
     - closed, the budget rests on figures marked assumed; the delay check
       reads the setting as nextpnr 0.11 writes it
   * - C3
     - The readout bound assumed an evenly paced front end. Bursts inside a
       complete sounding make no meeting, because the readout of a sounding
       that arrived whole ends before the next one starts. A sounding that
       stops early holds its readout back into the next ingest, and a next
       sounding paced to that readout (one block every 3.86 us) gives 31 and
       32 meetings and about 7,800 hold cycles per lane. From the seventh
       meeting only 2 blocks are ahead at a hold, and the link idles 54.8 us
       longer than its blocks need, which the specification's no-starvation
       rule does not allow. The 1 ms still holds (744.1 us).
     - Serious
     - Each readout lane reads ahead into a 512-state block RAM FIFO, so
       the reader keeps 7 blocks ahead of a held AL and every hold finds at
       least 6. The specification derives the bound over every pacing: at
       most 2 meetings per lane at a burst boundary, at most 57 meetings and
       14,706 hold cycles per lane behind a held-back readout (section
       "Held-back readout"), and 7 blocks ahead at every hold (section
       "Output link and latency").
     - ``full_paced`` and ``full_paced_locked``, with their assertions as
       they were when the case failed (no idle link beyond the blocks' own
       time, blocks ahead at each meeting, latency)
     - closed, both cases pass in ``tb/top/run --ci``
   * - C5
     - With the deep reader a front end can lock onto the readout for the
       whole 0.5 ms, so the old figure of 32 full holds and 8,320 hold cycles
       per lane no longer bounded the update lanes' wait.
     - Medium
     - The bound is derived again from the time the front end has: at most
       57 meetings per lane, 14,706 hold cycles (57 x 258), inside the 66
       meetings of the readout bound table.
     - ``full_paced_locked`` (55 meetings, 13,947 and 13,912 hold cycles on
       the two lanes, measured before the report was added); the core
       engine testbench's readout pace runs
     - closed
   * - C4
     - The transmit reset case made no access in the first cycle after the
       reset, because the transmit domain has no input pin. The output
       buffer is its port from the core.
     - Minor
     - ``tx_reset_block_waiting`` resets the transmit domain while a block
       waits for the buffer. Its monitor checks that the buffer takes
       nothing in reset or flush, that ``ob_ready`` returns only after the
       pointers are cleared, the first AL and block after the reset, and
       every word against the model.
     - ``tb/top/run --ci``, planted faults ``tx_*`` of
       ``tb/top/run --self-check``
     - closed in part: the case showed that the core wrote its first word
       151 cycles after ``ob_ready`` returned. The readout now hands out the
       first AL of the restarted sequence while the flush runs and holds its
       header at the output buffer port (early hand-out), so the write is
       taken in the first cycle of ``ob_ready``, and the specification's reset
       table says the readout restarts with that AL.
       ``tx_reset_block_waiting`` passes with its assertions unchanged. A
       transmit reset shorter than the 148-cycle flush is not simulated.
   * - K1
     - The report check bounded only the longest path of each clock pair, so
       a crossing without a synchronizer, or a gray bit with a long route
       under the worst path, passed.
     - Serious
     - ``flow/crossing_check.py`` maps every cross-clock endpoint of the
       routed dump to a row of the crossing table with its own bound, and
       fails the seed on an unlisted endpoint or a bound exceeded.
     - Flow tests of the crossing check, every seed of a release run
     - closed
   * - K2
     - No external interface had a timing budget, and finding R1's transmit
       budget across the two banks was never written.
     - Serious
     - Interface timing budget for the pilot link, the output link, the SPI
       port, the reference clock, the frame pulse, ``reset_n`` and the
       alarms.
     - Interface timing budget
     - open, several device figures are assumed and the bank 3 output lanes
       show a negative margin under them
   * - K3
     - The pin check compared sides, banks and standards but not each port's
       ball, so two swapped lanes passed.
     - Medium
     - The pin check compares ball, complement, PIO, bank and standard with
       the Ports table of the pin and bank plan, both ways.
     - Pin check cases ``lane_moved_in_bank`` and ``lanes_swapped``,
       planted fault F013
     - closed
   * - K4
     - The constraint file began with ``BLOCK RESETPATHS`` and
       ``BLOCK ASYNCPATHS``, which nextpnr parses and ignores.
     - Minor
     - Lines removed, and the pin check rejects them.
     - Flow test of the pin check
     - closed
   * - K5
     - ``INGEST_WINDOW`` took any value. Above about 670 us the block FIFO
       fills at the raw rate behind a held-back readout, and above about
       770 us the next whole sounding misses its 1 ms, so one host write
       broke the latency target.
     - Serious
     - The specification derives the range 504 to 650 us (section "Window
       range": the lower end from the front end's 0.5 ms, an update lane's
       wait and the whole-microsecond count; the upper end from the readout
       that must have passed AL 129 when the next sounding starts). A write
       outside the range is refused, leaves the register and the core copy
       as they were, counts in ``CFG_REFUSED`` and raises the fault alarm.
     - ``window_range`` (writes of 503, 504, 650 and 651 at the top level,
       with the count and the alarm), ``full_window_max`` (the worst case
       at 650 us: largest distance 250, last output 705.5 us after its last
       pilot)
     - closed; the lower end is not run in traffic at its edge

Quality report change
---------------------

The plan of the quality report was reviewed before its RTL by a reviewer who
had only the requirements and the plan. The reviewer's arithmetic held: 384
report rows and 128 record rows fill the 512 rows of each statistics block
RAM, ``P`` over 32 antennas needs at most 41 bits and ``R`` at most 48, so
the fixed shifts fit 36-bit entries, and the report adds 1.39 us to the link
time of a sounding. The detailed design keeps the plan's subband of 16 pilot
tones and its three sets in the free rows of the statistics block RAM, so it
needed no further review. The three findings below each came with a failing
case worked by hand.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - Q-R1
     - Sounding ``n`` is read out to AL 100 and taken in to AL 180 when the
       core is reset, with the report of ``n - 1`` committed and unsent. The
       next good block, AL 183 of ``n``, reopens ``n``, so ALs 0 to 182 go out
       without an estimate and a report of ``n`` follows with about 9
       antennas per layer, while the plan said that no report follows a
       sounding whose readout the reset stopped. The model and the RTL had
       no single rule.
     - Serious
     - A core reset drops every report not yet committed, clears all three
       sets and restarts the rotation at set 0. A sounding that opens after
       it, a reopened one too, binds a cleared set and reports only the
       blocks committed after the reset, which its counts show
       (specification, Resets, report state table).
     - ``report_state_core_filling``, ``report_state_core_due``,
       ``report_state_core_writing``, ``report_state_core_committed``,
       ``report_state_core_clearing`` and ``report_state_core_sending``: the
       core reset is held until the report is in that state, and the case
       fails unless the reset finds it; the reopened or next sounding must
       bind set 0 and report only its own blocks. ``report_core_reset``: the core reset
       falls about 7 us before the first sounding's report would start on
       the link, while the second sounding is read out; the third sounding
       reopens with AL 24 and its report counts ALs 24 to 39 only.
       ``report_reset_sweep`` and ``core_reset_mid_update`` carry their
       reports word for word.
     - closed; the reset is aimed from an estimate of the link, so the case
       does not assert in which report state it landed, and its expected
       output allows each outcome
   * - Q-R2
     - A transmit reset while the report writer is 100 words into the
       report of ``n``, in set A, drops the block. Sets were freed only at
       commit, so set A stayed bound, sounding ``n + 3`` waited for it
       forever, the block FIFO filled within 11 us and every later block was
       dropped.
     - Serious
     - A set is freed when its report is committed or dropped by a flush,
       both when the report had a slot and was not committed and when it
       was due without a slot. The RTL asserts in simulation that no opening
       finds its set bound.
     - ``report_state_tx_due`` and ``report_state_tx_writing``: the
       transmit reset is held until the report is due without a slot or
       being written, the case fails unless the flush finds that state, and
       three soundings 1 ms apart follow, which must bind sets 1, 2 and then
       the freed set 0, each with its report word for word. With the flush
       not freeing the set in a copy of the RTL, both cases fail when the
       third sounding cannot open. ``report_tx_reset_writing``,
       ``report_tx_reset_waiting`` and their paced variants aim the reset
       from an estimate and were found to land with the report already
       committed, so they do not show this fix.
       The statistics unit testbench frees a set after 24 reads of its
       report and reads on through the clear, each read returning the entry
       from before the clear or zero.
     - closed; the paced variants pass, and the first two cases stay listed
       misses on the 1 ms latency alone, because their soundings open 60 to
       100 us apart, faster than the one per ms that the specification
       allows
   * - Q-R3
     - AL 0 of ``n + 1`` fails its CRC, so AL 2 opens ``n + 1`` and lane 0
       starts the 128 clearing writes of its set at the opening. The layer 2
       rows are cleared from about cycle 34, after the adds of subbands 0
       and 1 at cycles 17 and 33, so those adds are lost or an old sum
       survives, and the report differs from the model.
     - Serious
     - A set is cleared as it is freed, which leaves at least an AL readout
       and a block update before it is bound again. After a core reset the
       statistics units clear all three sets (384 rows per lane, 3.84 us)
       and the update lanes take no block until they are done.
     - ``report_tx_reset_waiting`` (the fourth sounding's first block fails
       its CRC, so AL 1 opens it in a set freed by the flush),
       ``report_reset_sweep`` (blocks reach the core while the sets are
       cleared after a core reset), the statistics unit testbench (a block
       that starts in a set being cleared, and a report read just after
       ``sel_valid``, each seen to fail with a planted fault, and reads
       through the sweep after a core reset), and the four-state run of the
       unit from power-up in Icarus
     - closed

Output link training change
---------------------------

T1 came from the transmit timing budget, not from a review. The change to
the link format that fixes it was then reviewed by a reviewer who had no
part in it, working the alignment rule through concrete lane cases with a
sampled model of its own. The reviewer's checks of the training word, the
training nibble of the framer, the clock lane's start, the IDLE time after
every start, the budget arithmetic and the resources held. Rows T2 to T7 are
the findings, each with its failing case. The precoder is not ours to
build, so its rows are closed in a model of the written rule
(``tests/spec/test_precoder_alignment.py``), which trains 11 lanes by the
steps of the specification on lane models and also runs each earlier fault
as a variant of the rule.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - T1
     - The precoder found the group phase on the frame lane and sampled every
       lane with it, so the static skew of each lane to the clock stayed in
       its budget. With the assumed figures the bank 3 lanes kept -47 ps per
       side and the bank 2 lanes 103 ps, and the device terms alone (310 ps
       in bank 2, 460 ps in bank 3) exceeded the +-250 ps that the interface
       document allowed at the precoder's pins.
     - Serious
     - Every data lane carries the training word ``0xF2A4`` in each IDLE
       group (specification, Link format, Training pattern). The precoder
       centres and shifts each lane on its own, so only jitter, the duty
       cycle offset, the drift since the training, its centring error, the
       drift of its delay line and its setup or hold remain, 223 ps per side
       on every lane under assumed figures (interface timing budget, Output
       link transmit).
     - The transmit unit testbench and the top-level output link decoder
       check the word on every IDLE group from the first whole group after
       each start, and each failed with one bit of lane 4 wrong. Planted
       fault F019, the specification tests of the word. The model test of
       the rule: least margin 234 ps against the 223 ps of the budget over
       360 cases.
     - closed in the model test; the precoder itself is not built, and the
       budget rests on assumed figures
   * - T2
     - A frame lane with no skew and a sampler that errs within 0 or 20 ps
       of a transition. Samples on either side of a transition read as IDLE
       at one rotation or the next, so every setting passed, the widest run
       was the whole sweep and the delay was set 17 ps from the transition,
       -493 ps of margin (-43 ps with 100 ps of aperture).
     - Serious
     - A frame lane setting passes only when its groups read IDLE with bit 0
       at one position, and a run shares that position, as on the data
       lanes.
     - Model test, variant without the condition: the frame lane keeps
       -76 ps at 0 ps aperture and -15 ps at 100 ps, and the margin check
       fails.
     - closed in the model test
   * - T3
     - A sweep of exactly one unit interval cuts the eye that contains its
       ends, and the centre of a run that touches either end is off by up
       to half the measured eye. A lane with no skew and 420 ps of aperture
       had runs of 0 to 400 ps and 1,300 to 1,700 ps, was set at 200 ps and
       kept 123 ps. Trained with a small aperture, lanes over +-600 ps of
       skew kept down to -103 ps.
     - Serious
     - The sweep is circular. A run that ends on the last setting continues
       the run from delay 0 when its position is one higher, and the centre
       is taken modulo one unit interval. A two unit interval sweep would
       also work but does not fit the 192 IDLE groups.
     - Model test, variant with a linear sweep of 0 to 1,700 ps: data lanes
       keep -45 ps and the frame lane -76 ps at 0 ps aperture, and the
       margin check fails.
     - closed in the model test
   * - T4
     - The rule allowed a bit shift of up to 15 bits, which a delay-only
       shifter meets. A lane one bit late then got 15 bits of delay and sat
       a whole group late. Every IDLE group carries the word, so the 4-group
       check passed and every block then failed its CRC, in 12 of 25 lane
       skews with 420 ps of aperture.
     - Serious
     - The offset ``r`` is signed, -8 to +7 against the frame lane's group
       phase, and the precoder advances a lane as well as delaying it (for
       example with a base delay of 8 bits on every lane). The
       specification now says that a lane off by a whole group matches the
       word. Inverting the word in alternate IDLE groups would make a group
       slip fail the check, but changes the RTL and was not done.
     - Model test, variant with a delay-only shift: 93 of the 120 cases at
       0 ps aperture pass the 4-group check and then lose the block, and
       ``test_group_slip_passes_the_word_check`` requires this.
     - closed in the model test
   * - T5
     - The documents overstated the result. Even with the fixes of T2 to T4
       a model gave 240 to 260 ps, not 273 ps, because each eye edge is
       uncertain by about a step and the centring error is nearer 75 ps than
       50 ps. T1 was marked closed in simulation while nothing ran the
       precoder's rule.
     - Medium
     - The budget counts 75 ps for the centring error, and the model test
       runs the written rule against lane models and checks the budget's
       margin on every lane. Four groups per setting keep the frame lane
       inside it.
     - Model test: least margin 248, 241 and 234 ps on the frame lane and
       282, 269 and 267 ps on the data lanes at 0, 100 and 420 ps of
       aperture.
     - closed in the model test; the precoder is not built
   * - T6
     - The budget had no term for drift of the precoder's own delay line. At
       the 1,450 ps delays that the rule picks, a drift of 6 % in the taps
       alone used the whole 90 ps drift term.
     - Minor
     - The interface document requires the precoder to hold each delay
       within 25 ps of its trained value until the next training, and the
       budget counts the 25 ps.
     - None, it is a requirement on the precoder.
     - open, requirement only
   * - T7
     - The training time was undercounted. The frame lane needs two groups
       per setting to see a repeat, so training took about 114 groups, not
       about 80.
     - Minor
     - The rule sweeps all lanes together with 4 groups per setting and
       takes 149 groups with 50 ps steps and at most 183 with 40 ps steps.
       The interface document derives the 192 IDLE groups after every start
       from the 514 writes of the first block.
     - Model test: every case ends training within 151 groups and then
       receives the block that starts at group 192 word for word.
     - closed in the model test

Congestion and timing changes of the third release
--------------------------------------------------

The per-AL table moved into distributed RAM, and three core clock paths were
re-timed, to route and close the design on seeds 1 to 4 (run record "Third
release closure"). Each change was read against the specification by a
reviewer who had no part in it, who worked the cases below through it and
ran the unit and top-level testbenches with probes of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C6
     - The second release's per-AL table was 1,536 flip-flops read one
       entry at a time through 16-way lookups. Its nets carried the largest
       overuse of the unrouted seeds (1,009 of 3,230 overused wires on seed
       1 at pass 20), and router2 did not converge on seeds 1 to 4.
     - Serious
     - The table is 16 blocks of 16 entries in distributed RAM, one per lane
       and group of 32 ALs, with a 16-cycle zeroing sweep after a core reset
       and a one-cycle wait for a stale declaration that meets a commit of
       the same parity on another AL (core engine note, Soundings and the
       per-AL table). The reviewer compared a copy of the old register
       table with the RAMs in every cycle: no difference in 835,000
       lookups and 1.74 million lane reads of the unit testbench and 5.4
       million lookups of 38 top-level cases.
     - ``tb/unit/core/run`` (the waiting write seen in soundings 108 and
       109), ``tb_core_x_traffic`` (four-state, blocks taken as early as the
       core allows after power-up and after a core reset, fails with 38,643
       errors without the sweep), the simulation checks of the read address
       copy and of the waiting write, each seen to fail on a planted copy,
       and the four seeds of the run record
     - closed
   * - C6a
     - After the change the README's second release section still gave the
       RTL of ``9952ad3`` and its synthesis figures.
     - Minor
     - The release history gives the third release's RTL and figures.
     - Reading
     - closed
   * - C6b
     - The RAM table of the core engine note did not parse (text in the
       column margin), and four places still spoke of the 256-entry write
       decode, ``table_set`` and 96 read multiplexers, and said that
       ``table_read_al`` moves at every hand-out.
     - Minor
     - Table widened and the four places reworded.
     - docutils parse of the note
     - closed
   * - C6c
     - No top-level case reaches the waiting stale write. None of 13,377
       stale writes of the top-level cases met a commit of the same parity.
     - Minor
     - None. The unit testbench reaches it, and its checks fail with the
       wait removed.
     - ``tb/unit/core/run``
     - open
   * - C7
     - With the table in RAM every seed routed, but seed 4 missed
       ``core_clk`` at 93.2 MHz on lane 1's calibration read address (10.40
       ns, 9.82 ns of routing), because the store serves both lanes from one
       place. With the store fixed in the middle of row 46, seed 3 missed at
       84.2 MHz on lane 1's coefficient, descriptor and entry enables (10.0
       to 11.35 ns) and on one enable copy of the core snapshot (10.58 ns).
     - Serious
     - The store registers each lane's read once more, the readout lane
       takes the coefficient a cycle later, its descriptor, entry and
       coefficient registers load from kept flops beside them, and each 8
       bits of a held handshake word have their own enable copy (``87de778``).
       The reviewer swept a host write against lane reads at offsets -4 to
       +5, frame pulses around reads of both sets and a store reset between
       request and read, and found every read and write exact.
     - The release run, all four seeds met. The simulation checks of the
       three re-timed enables, each seen to fail on a planted copy. The DSP
       testbench check of the three-cycle read latency, which fails on the
       two-cycle store. ``crossing_check --netlist`` on all 1,213 captures.
     - closed
   * - C7a
     - The check of ``nx_empty`` against ``!nx_valid`` fired at the first
       clock edge, before the first reset, because Verilator starts every
       flop at 0 and ``nx_empty`` resets to 1. The DSP and report unit
       testbenches stopped at 5 ns, and every DSP mutant was counted as
       caught there.
     - Medium
     - The check waits for the first reset.
     - ``tb/unit/dsp/run`` and ``tb/unit/report/run`` pass, and
       ``tb/unit/dsp/mutate`` catches 16 of 16, each by its own failure
     - closed
   * - C7b
     - The coefficient-take mutant of ``tb/unit/dsp/mutate`` matched only
       the new stage-8 check, so it planted its fault in the check and not
       in the design. The CRC seed mutant had matched no text since an
       earlier change.
     - Medium
     - The mutants now name the stage-7 decision and the renamed CRC seed
       line.
     - ``tb/unit/dsp/mutate``: the first caught by the stage-8 check, the
       second by the CRC of word 513
     - closed
   * - C7c
     - The unit interfaces document and the DSP note still gave a two-cycle
       calibration read, the store's port table said that ``cal_rd_en``
       reads in its own cycle, and the clock plan and interface document
       still gave one enable copy per 32 bits of a handshake word. The DSP
       testbench never pinned the read latency, so a two-cycle and a
       three-cycle store both passed it.
     - Medium
     - Documents corrected. The testbench reads two addresses back to back
       and requires each word in exactly the third cycle.
     - ``tb/unit/dsp/run``, which fails on the two-cycle store
     - closed
   * - C7d
     - The calibration store fixed in the middle of row 46 moved the long
       path to lane 0 (36 rows from its multipliers) and into the congested
       box of the second release, and took gaps between banks that the
       floorplan note credits for routing.
     - Medium
     - Dropped. The store stays where the placer puts it and registers the
       reads instead.
     - Run record "Third release closure"
     - closed
   * - S3-1
     - The third release met 105.9 and 104.3 MHz on seeds 3 and 4 with
       8.1 to 8.3 ns of routing from the transmitter's flush state to the
       output sequencer's report registers. The flop that leaves as
       ``ob_ready`` was packed with its next-state LUT beside the
       synchronizer at x 102, and its loads sat at x 14. In the next run
       one enable net to about 370 configuration registers routed in
       9.9 ns over 16 tiles (seed 1), and the statistics unit's block end
       reached 172 registers in 11 ns (seed 3).
     - Serious
     - ``flush_master`` gives registered copies of its state with only a
       wire in front, one for the buffer's own gate and one each for
       ``ob_ready`` and ``ob_flush``, all a cycle later and in the same
       cycle, and the transmit reset monitor allows one more core edge.
       The wide enables were split into kept bits, which synthesis folds
       into one flop, so they still have one net each (known issues).
       router2 runs with timing-driven ripup. The copies for ``ob_ready``
       and ``ob_flush`` were later replaced by registers in the output
       sequencer (S4-2).
     - Run record "Fourth release closure", ``tb/top/tb_tx_reset.sv``
     - closed
   * - S3-2
     - The path census cut every cell name at ``_TRELLIS_FF``, so a flop
       that synthesis named after its data input (``meta_TRELLIS_FF_DI``)
       read as that input. The worst path of seeds 3 and 4 read as the
       first synchronizer stage driving four LUTs. Nothing checked that a
       first stage drives its second stage alone.
     - Medium
     - The census names every flop by its output net. The crossing check
       fails where a first stage drives anything but one flop of its
       clock.
     - Flow tests of both scripts, ``tests/cases/crossing_check/first_stage_load.tsv``
     - closed
   * - S3-3
     - ``rst_core`` and ``rst_reg`` reached their flops on global networks
       whose delay nextpnr does not count, and no published figure was
       compared with the 7.64 ns that the period leaves.
     - Medium
     - No reset uses a global network. Every unit takes a registered copy,
       the state memory halves one per quadrant, and ``flow/reset_check.py``
       bounds every routed release on every seed.
     - ``flow/reset_check.py`` on seeds 1 to 8, its flow tests
     - closed
   * - S3-4
     - After a swap the ingest sounding kept the old set until the next
       sounding opened, so a second load waited while soundings paused.
     - Medium
     - A sounding gives up its set once its readout has handed out AL 255
       and its blocks have been retired, which needs its ingest to have
       ended. A late block of it is discarded as duplicate, or as old
       once a newer sounding is open.
     - ``calibration_reload_idle``, ``calibration_late_block``,
       ``calibration_reload_opening``, core unit rows ``calset_*``
     - closed
   * - S3-5
     - An engineer who had no part in the reset copies added a copy set by
       another copy, driving one flop through a 15 ns route, and the reset
       check passed, because it followed each copy only to its own loads.
       It also never read a copy's set mode, so a synchronous copy, which
       does not assert while the clock is stopped, would have passed.
     - Medium
     - The check fails on an asynchronous reset of a copy's clock driven by
       one of its loads, and on a copy that is not set asynchronously.
     - Flow tests ``test_reset_check_fails_a_copy_of_a_copy`` and
       ``test_reset_check_fails_a_synchronous_copy``
     - closed
   * - S3-6
     - The same reading worked the first cycle of a transmit flush: the
       buffer's gate is still open then and takes a word or a commit, so
       the specification's "while it is pending both sides refuse
       transfers" was false for that cycle. The interface document said
       that a block holds its calibration set while it is in a readout
       lane, where the RTL holds it until the output sequence retires it.
       No fault was found in the logic of the flush copies, the reset
       copies or the calibration release.
     - Low
     - Both documents corrected. The clear drops the word, and the core
       counts the block as lost.
     - ``tx_reset_wrapped``, ``tx_reset_block_waiting``
     - closed
   * - S4-1
     - On the fourth release's netlist router2's overuse fell to about 420
       wires by pass 30 on seed 5 and to about 1,950 by pass 17 on seed 7,
       then rose with every pass to 8,898 and 10,477, so two of the four
       spread seeds did not route and the release failed. The 27 reset
       copies on fabric routing were blamed but not shown.
     - Serious
     - At the turning passes the reset nets carry 1 to 2 % of the overuse,
       and with the copies merged onto one DCCA two other seeds (2 and 3)
       fail the same way, so the copies are not the cause. The overuse sits
       in the crowded left half of rows 36 to 59, where the state memory's
       half 0, both statistics units, readout lane 1's output end and the
       host port meet. Only control state takes reset now (clock and reset
       plan, Reset policy), which takes 685 core and 336 register LSR loads
       off the fabric, and each interpolator's calibration multipliers moved
       to the right end of its DSP row, which draws lane 1's output end out
       of that area.
     - Run record "Fifth release closure", ``flow/congestion.py --netlist``,
       ``flow/merge_reset_copies.py``
     - open; all eight seeds route in the second run of the fifth release,
       and seed 8 rose in the run of the command answer fix
   * - S4-2
     - ``ob_ready`` copy at the transmitter, 8.72 ns to the output
       sequencer on seed 2 of the fourth release. The copy had only a wire
       in front of it, but the placer kept it beside its source at the right
       edge, and its net crossed the die to the ``report_slot`` enable with
       7.24 ns of routing.
     - Medium
     - ``flush_master`` sends ``running`` and ``start`` themselves as
       ``ob_ready`` and ``ob_flush``, and the output sequencer registers
       both at its input. The readout hand-out takes the output sequencer's
       copy, and the buffer's own gate keeps its copy, so every load still
       acts one core edge after the handshake state and nothing changes at
       a pin or a host register. At the unit port the two signals now lead
       the transfers by a cycle (unit interfaces, output buffer). The die
       crossing is a flop-to-flop net with a whole cycle. The netlist holds
       the register as a flop of its own, named ``u_core_engine.u_out.ob_ready_q`` and reset by the output
       sequencer's copy.
     - Top-level cases word for word, ``tb/top/tb_tx_reset.sv`` with four
       crossing edges, ``tb/unit/core/run``
     - open; the registered copy still drives readout lane 1's enables
       across the die, the worst path of seed 4 in the second run of the
       fifth release (9.33 ns, met) and of seeds 4 and 5 in the run of the
       command answer fix (10.18 and 10.04 ns, missed)
   * - S4-3
     - The README carried four release sections, the release 1.0 status
       table and about thirty known-issue rows, several fixed at an older
       commit, so the current figures and the open issues were hard to
       find.
     - Low
     - The README puts the current release first as one table of every
       target with its figure, commit, source and state, then the open
       known issues. The earlier sections and the closed rows are in the
       release history note with their commits and figures unchanged.
     - README, release history
     - closed
