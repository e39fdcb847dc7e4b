Verification plan
=================

We verify the channel buffer at the pins. A self-checking testbench drives
the pilot link, the host port, the frame pulse and the board reset of
``chbuf_top`` and compares every output block with the cases that the
bit-exact model writes. The model itself is checked against examples worked
by hand from the channel buffer specification, so the RTL and the model are
never only compared with each other. Each unit also has its own testbench,
which this note covers only for the statistics unit's quality report sums
(Quality report below), because that testbench is written apart from the
unit.

The checks are written from the specification, the interface document and
the Test vectors section of the unit interfaces document. The testbench
imports nothing from the RTL or the model, and its link packer, deserializer
and CRC are its own.

Top-level testbench
-------------------

The testbench (``tb/top/tb_top.sv``) runs in Verilator with ``--timing``. It
reads ``stimulus.txt`` and ``expected.txt`` of one case and exits with a
non-zero status on any miss.

Pilot link
~~~~~~~~~~

The driver packs each block into groups of five words exactly as the Link
format section of the specification gives them, with SOB on the first group,
DATA on the others and IDLE whenever no block is queued. It drives every
lane bit by bit at 600 Mb/s with a forwarded 300 MHz clock whose edges sit
half way between data transitions.

* The clock frequency is offset from ``ref_clk`` by a fixed amount per run.
  The run script takes it from the case name, between 150 and 300 ppm either
  way, which is beyond the +-100 ppm that the interface document assumes.
* Every clock edge carries random jitter, uniform within +-30 ps by default.
* Every lane, the frame lane included, has its own fixed skew, uniform within
  +-150 ps by default. The interface budget is +-250 ps.
* A ``clock_stop`` finishes the group in flight, sends 0 to 14 bits of an
  IDLE group, holds the clock low and restarts with a fresh group.
* A block that waits for the end of a reset is released in the first
  receive cycle after it. Only the IDLE group that is on the wire at that
  moment is cut, and a release on a group boundary cuts nothing.
* ``cut_idle K`` makes the front end itself stop the next IDLE group after
  K bits, so the groups that follow arrive at another rotation.

Every stimulus block is checked for a good CRC before it is sent, so a
corrupted case is caught as such and not blamed on the design.

Host port and frame pulse
~~~~~~~~~~~~~~~~~~~~~~~~~

SPI frames follow the interface document at 5 MHz. MOSI changes on the
falling edge, and MISO is sampled just before each rising edge. For
``reset core NS update`` the master holds SCK low before the 56th rising edge
of the write that sets ``CTRL.CORE_RESET`` until an update lane starts a
block, for at most 200 us, and then waits 300 ns more. The interface sets no
lower SCK frequency, so the frame stays legal. A frame takes
11.75 us, within the 11.5 to 25 us that the case writer assumes. The
testbench checks that MISO changes only 40 to 80 ns after a rising edge and
drives 0 outside the data bits of a read. A frame pulse is high for 100 ns.

Output link
~~~~~~~~~~~

The receiver samples ``ol_frame`` and ``ol_data`` on both edges of
``ol_clk``. It finds the group phase from the frame lane alone, after 8 valid
symbols 16 bits apart, and loses it after 4 invalid ones. Each block is
collected from its SOB group and the DATA groups that follow, 102 for an
output block and 51 for a quality report, which bit 0 of the header word
marks. Its end time is the sampling edge of its last bit. The expected file
lists a report like an output block, and its length is also taken from its
header word.

Checks
~~~~~~

=========================================  ==================================================
Check                                      Rule
=========================================  ==================================================
Every word of every block                  Equal to the matching entry of ``expected.txt``
                                           or one of its ``or`` alternatives. ``any``
                                           entries compare header bits 31:8 and bit 0 only.
Matching                                   Optional entries of another block are skipped,
                                           a block being named by its sounding, AL and
                                           header bit 0. A non-optional entry that never
                                           arrives is a miss.
CRC and padding                            Residue ``0xDEBB20E3`` over words 0 to 513, word
                                           514 zero, for every output block, and over words
                                           0 to 257 with words 258 and 259 zero for every
                                           report
Header flags                               Bits 1:0 zero, no-estimate only with stale, and a
                                           no-estimate block carries 512 zero words
AL order                                   Within a run that no core or transmit reset
                                           breaks, ALs follow 0 to 255 and the sounding
                                           number changes only after AL 255. Where the case
                                           expects reports, exactly one report of the same
                                           sounding follows AL 255 and AL 0 of a newer
                                           sounding follows the report.
Report fields                              Header bits 15:1 zero. Payload word ``w`` has
                                           bits 31:30 zero and layer, subband and quantity
                                           of ``w - 1 = 32l + 2b + k``, a count of at most
                                           32 that is the same in the 32 words of its
                                           layer, an exponent of at most 6, a mantissa of
                                           at least 2**9 when the exponent is not 0, and a
                                           zero code where the count is 0
Calibration set                            Constant over the blocks of one sounding
Latency                                    Last output of a sounding, and its report,
                                           within 1 ms of its last pilot block, at the pins
Design assertions                          A ``$error`` of the RTL stops the run and fails
                                           the case. The run script also fails a case whose
                                           log holds one, and so does the four-state run.
Relock                                     ``link_up`` within 100 us of the pilot clock
                                           returning after a ``clock_stop``
Output link framing                        No invalid symbol, no DATA outside a block and
                                           no cut block, except during a transmit reset
Training pattern                           Every data lane of every IDLE group carries
                                           ``0xF2A4``, from the first whole group after
                                           each clock stop, the groups before an alignment
                                           included; a group that spans a stop is skipped,
                                           and a case with no group checked fails
SPI reads                                  Value under the mask of the case
Alarm pins                                 ``alarm_fault``, ``alarm_deadline`` and
                                           ``alarm_link`` equal to the value of an
                                           ``alarm_pins`` command
Core reset inside a block                  With ``reset core NS update``, an update lane
                                           is between its first and last tone when
                                           ``rst_core`` rises
Report state at a reset                    With ``reset_at``, the core or transmit reset
                                           finds the report in the state named
                                           (Report state at a reset below)
Set binding                                With ``expect_open``, the next sounding that
                                           opens is the one named and binds the report
                                           set given
Cut in the last group                      With ``reset_in_block``, the transmit reset
                                           stops the output link inside the last group
                                           of the block named
Lost and sent counts                       ``CORE_LOST`` equal to the blocks and reports
                                           assigned since the core reset, which
                                           ``lost_read`` gives, less those received whole
                                           since then, and ``TX_SENT`` (``sent_read``)
                                           equal to those received whole since the
                                           transmit reset
Alarm pins after a core reset              With ``alarm_pins_after_core_reset``, the pins
                                           at the time given after the host port's copy
                                           of ``rst_core`` falls
Time-out                                   20 ms of simulated time, and 3 ms without
                                           progress in an ``expect_drain``
=========================================  ==================================================

A sounding that the front end did not deliver whole cannot resolve before its
ingest window ends. For such a sounding the 1 ms run from the later of its
last pilot block and the end of its window, counted from its first block
with the window that the core holds then, the last ``INGEST_WINDOW`` value
that the register took or the value of ``window_override``. A whole sounding
uses the last pilot block alone.

The word match proves the snapshot rule for every exact block. For an
``any`` block only the order and the flags are checked.

Resets
~~~~~~

A ``reset`` command sets the hold bit in ``CTRL``, waits and clears it. The
testbench adds an access in the first cycle after each reset ends, watching
the domain resets of the unit interfaces inside the design. The core and
register resets are watched at the host port's own copies of ``rst_core``
and ``rst_reg``, which fall one edge after them, when the port's logic
leaves reset:

* After a receive reset, the next pilot block starts on the wire in the
  first ``rx_clk`` cycle after ``rst_rx`` falls. The IDLE group in flight
  is cut short for it.
* After a core reset, a frame pulse rises in the first ``core_clk`` cycle.
  No commit can be pending then, so it must change nothing.
* After a register reset, and after the board reset at power-up, an SPI
  read of ``ID`` starts in the first ``reg_clk`` cycle that the port can
  legally see. At power-up that is the cycle in which the host port's copy
  of ``rst_reg`` falls.
* After a board reset in mid-traffic (``reset board NS``) all three of the
  above happen at once: an ``ID`` read as that copy falls, a frame pulse in
  the first ``core_clk`` cycle and, when the case gives one, a pilot block in
  the first ``rx_clk`` cycle.
* The transmit domain has no input pin. Its port is the output buffer of the
  unit interfaces, and its first access is the core's first write after
  ``ob_ready`` returns. The stimulus cannot place that write, so a bound
  monitor (``tb/top/tb_tx_reset.sv``) watches the port instead, as described
  under Transmit reset below.
* After a receive, core or transmit reset, ``STATUS`` bits 8 to 10 must
  read 0. After a transmit reset the output link must be aligned. The
  transmit gearboxes hold ``ol_clk`` low in the reset, so the receiver sees
  no symbol then, and it keeps its alignment when the link restarts on the
  same group phase.

The domain must enter reset after the write that sets its bit and leave it
within 0.2 us of the write that clears it. When a receive or core reset
asserts, the testbench reports whether an update lane was in the middle of a
block and how many blocks the block FIFO held. ``core_reset_mid_update``
holds the last SCK edge of its reset write until a lane starts a block, and
the run fails unless a lane is inside that block when ``rst_core`` rises.

Transmit reset
~~~~~~~~~~~~~~

The monitor runs in every case and checks each transmit reset against the
Resets section of the specification and the flush handshake of the link
notes. A transfer is a write (``ob_we`` with ``ob_ready``) or a commit.
The monitor takes ``ob_ready`` and ``ob_flush`` from the output sequencer's
registers (``ob_ready_q``, ``ob_flush_q``), in the cycles in which the core
and the buffer act on them.

* No transfer is taken, and the output buffer accepts no word on its own
  side of the port, while ``rst_tx`` is high once the flush request can have
  reached the core. ``rst_tx`` sets the relay and its copies asynchronously,
  so the request rises with ``rst_tx`` and crosses two core flops, the
  handshake state and its registered copies in the output sequencer and in
  the buffer (``ob_running``).
  The port may therefore take transfers up to the fourth core edge after
  ``rst_tx`` rises. The words taken in that time belong to blocks that the
  reset loses, and the monitor counts them. From the fifth edge on,
  ``ob_ready`` and the buffer's own accept enable
  (``ob_running``) must both be low at every core edge, whether or not the
  core offers a transfer.
* While the flush is pending (``ob_flush`` until ``ob_ready`` returns), the
  output buffer accepts no word, ``ob_free`` shows no free slot, the core
  gives no commit, and the output buffer RAM is not written once the flush
  has cleared the core-side pointers.
* ``ob_ready`` returns only after ``rst_tx`` has fallen, after a pointer
  clear and in a flush that saw the reset.
* After ``ob_ready`` returns, no commit comes before the first hand-out of a
  block and no RAM write before the first write taken. The first AL handed
  out is the one after the last AL handed out before the flush, and it is
  the first block on the link after the reset. The blocks after it follow in
  order and are compared word for word with the model, which marks the
  blocks that the reset can lose as optional.

The command ``reset_in_block tx NS NUMBER AL BITS`` runs a transmit reset
like ``reset``, but the SPI master holds the last SCK edge of the asserting
write until the receiver has taken ``BITS`` bits of the output block of
sounding ``NUMBER`` and AL ``AL``, or of its report when ``AL`` is
``report``, for at most 2 ms. Bits count from the first bit of the SOB
group. The port sees the edge in the next ``reg_clk`` cycle, so the link
stops 38 to 47 bits (63 to 78 ns) after the hold ends in the runs so far.
The case writer ends the hold 49 bits before the end of the block, which
puts the stop between bits 5 and 15 of the last group. The testbench notes
where the link stopped and fails the case unless it stopped inside the last
group of that block. The counts ``CORE_LOST`` and ``TX_SENT`` of such a case
are judged at the pins, because a block cut in its last group has not been
sent.

In ``tx_reset_block_waiting`` the monitor also requires that a resolved AL
waits for an output slot when ``ob_ready`` returns, and that the output
buffer takes a write in the first core cycle of ``ob_ready``. It prints the
core cycles from the return to the first hand-out and to the first write
taken.

Report state at a reset
~~~~~~~~~~~~~~~~~~~~~~~

A second bound monitor (``tb/top/tb_report_state.sv``) follows the report
through the states of the report state table in the Resets section of the
specification. It judges them in every core cycle from the output
sequencer, the dispatcher, the statistics units and the testbench's own
receiver. The clear of a set after its free is added as a state of its own,
because it is the one time at which a reset meets a set being cleared while
the link still carries traffic.

=============  ===================================================================
State          Held in a core cycle when
=============  ===================================================================
``filling``    the ingest sounding has ALs left to resolve and its set is bound
``due``        AL 255 is handed out and the report has no slot (``report_due``)
``writing``    the report writer forms the report (``report_writing``)
``committed``  the report is committed, the clear of its set has ended, and its
               first group has not reached the receiver
``clearing``   a statistics unit clears a set (``clear_busy``)
``sending``    the receiver is inside the report block
=============  ===================================================================

The command ``reset_at STATE DOMAIN NS`` runs a core or transmit reset like
``reset``, but the SPI master holds the last SCK edge of the asserting write
until the report enters the state, for at most 1 ms. The hold ends in the
first core cycle in which the state holds after it has not held since the
hold began. For ``filling`` it ends at once, because a sounding fills for
hundreds of microseconds. The reset then asserts 60 to 110 ns later. The
monitor checks the state of the last core cycle before ``rst_core`` rises,
and for a transmit reset the state of the cycle of ``ob_flush``, in which
the output sequencer acts on the report. The case fails when the reset finds
another state, when the state does not come within 1 ms, and when the reset
reaches neither check. Every core and transmit reset of every case prints
the states that it found.

The case writer puts ``expect_open NUMBER SET`` before each block that opens
a sounding in these cases, with the set that the model's rotation gives. The
next opening must be that sounding and bind that set, and an expectation
left at the end fails the case.

Each case starts with one sounding of 8 blocks and a 50 us window, so the
readout runs ahead of the link and the output buffer is full when AL 255 is
handed out. The filling cases use a 300 us window instead, so the sounding
is still in ingest when the reset comes. The expected words follow from the
state and the table, and only the blocks that the output buffer may hold at
the reset are optional.

.. list-table::
   :header-rows: 1
   :widths: 30 10 28 32

   * - Case
     - Reset
     - After the reset
     - Outcome checked
   * - ``report_state_core_filling``
     - core
     - ALs 8 to 15 reopen the sounding
     - set 0 again, report counts ALs 8 to 15 only
   * - ``report_state_core_due``, ``report_state_core_writing``,
       ``report_state_core_committed``, ``report_state_core_clearing``
     - core
     - one sounding 1 ms after the first
     - report lost, the next sounding binds set 0 and reports its own 8 blocks
   * - ``report_state_core_sending``
     - core
     - one sounding 1 ms after the first
     - report sent whole, the next sounding binds set 0
   * - ``report_state_tx_filling``
     - transmit
     - ALs 8 to 15 of the same sounding
     - report covers all 16 blocks in set 0
   * - ``report_state_tx_due``, ``report_state_tx_writing``
     - transmit
     - three soundings 1 ms apart
     - report dropped, the soundings bind sets 1, 2 and 0, the set that the
       flush freed
   * - ``report_state_tx_committed``, ``report_state_tx_clearing``,
       ``report_state_tx_sending``
     - transmit
     - one sounding 1 ms after the first
     - report lost, the next sounding binds set 1

Running
~~~~~~~

==========================================  ====================================================
Command                                     Action
==========================================  ====================================================
``tb/top/run CASE``                         Build once into ``build/tb_top/fast``, run one
                                            case, ``registers`` or ``loopback``
``tb/top/run --ci``                         ``registers``, ``loopback`` and every case, the
                                            full-length ones included
``tb/top/run --full``                       The full-length cases and the rates table
                                            (Rates below)
``tb/top/run --coverage --ci``              Line coverage build, run and report
``tb/top/run --self-check``                 The planted faults below
``tb/top/run_icarus``                       Four-state run in Icarus
``tb/top/run_netlist``                      ``make synth``, then ``smoke`` on the netlist
==========================================  ====================================================

``tb/top/run`` also takes ``--ppm``, ``--jitter``, ``--skew``, ``--seed``,
``--max-us`` and ``--plant``. The options ``+trace`` (link state, block FIFO
count and update starts) and ``+stop_idle_bits=N`` (fixed IDLE bits before a
clock stop) are passed straight to the binary when a failure is analysed.
``+trace_tx`` prints the transmit reset, the flush and every hand-out and
commit.

Register map
~~~~~~~~~~~~

The scenario ``registers`` needs no case files. With the pilot link idle it
reads every register after power-up and compares it with its reset value,
the thresholds and time gains taken from ``chbuf_defaults_pkg``. It then
checks that unlisted addresses, the calibration window and writes to
read-only registers read 0 or keep their value, that each field keeps only
its own bits (``RHO_0`` written with ``0x3FFFF`` reads ``0x1FFFF``, ``T_SNR``
written with all ones reads ``0x7FF``), that ``ALARM.LINK`` is set after
power-up, reaches its pin unless masked and clears on a write of 1, and that
a calibration commit waits for the frame pulse while a write to the pending
set is refused and counted. ``INGEST_WINDOW`` takes 520 with bits 31:16
ignored and both ends of its range, and keeps its value when a write is one
below or one above the range, each such write counted in ``CFG_REFUSED`` and
raising ``ALARM.FAULT``. It also reads ``STATUS.OB_OVERRUN`` and the 16
lane statistics addresses at 0 and checks that a write to a lane register is
ignored.

Alarms
~~~~~~

Every condition that sets an alarm is raised once by a case. The case reads
``ALARM`` and checks the three pins with ``alarm_pins``. Except in
``rx_reset_idle_cut`` it then clears the bit and sees the bit and the pin
return to 0.

==================================================  ============  =====================
Condition                                           Alarm         Case
==================================================  ============  =====================
``LINK_UP`` at 0 after power-up                     ``LINK``      ``registers``
``RX_CRC_ERR`` advanced                             ``LINK``      ``link_alarms``
``RX_FRAME_ERR`` advanced (cut block)               ``LINK``      ``link_alarms``
``RX_RELOCK`` advanced, link down (clock stop)      ``LINK``      ``link_alarms``
IDLE group cut by the front end                     ``LINK``      ``rx_reset_idle_cut``
``LINK_UP`` at 0 after core and receive resets      ``LINK``      ``core_reset_rx_reset_link_alarm``
``CORE_DEADLINE`` advanced                          ``DEADLINE``  ``deadline_alarm``,
                                                                  ``deadline_late_take``
calibration write refused by the port               ``FAULT``     ``fault_alarms``
commit refused with ``CTRL.CORE_RESET``             ``FAULT``     ``fault_alarms``
calibration write refused by the calibration store  ``FAULT``     ``fault_alarms``
configuration write refused (window out of range)   ``FAULT``     ``window_range``
``RX_DROP`` advanced                                ``FAULT``     ``fault_alarms``
``OB_OVERRUN`` set                                  ``FAULT``     ``fault_alarms``
==================================================  ============  =====================

The overrun cannot happen while the readout lanes write in pairs, so
``fault_alarms`` forces both writer ports of ``tx_link`` for 16 core cycles
with single words of new pairs into the empty output buffer, and checks that
``ob_overrun`` rises. Apart from this, the testbench drives a signal inside
the design only for ``window_override`` (unit interfaces document, Cases),
which forces the core copy of the ingest window. A calibration write or
commit that times out in the command crossing also sets ``FAULT``, but it
needs a stopped core clock and is raised only by the host port unit
testbench.

Cases
-----

The cases come from the model's case writer. What each one drives is in the
Cases table of the unit interfaces document. The table below gives what it
checks beyond the words, and the specification rule and the design review
finding that it covers.

.. list-table::
   :header-rows: 1
   :widths: 28 36 24 12

   * - Case
     - Checks beyond the words
     - Specification
     - Review
   * - ``smoke``
     - counters, status and the statistics window
     - Block acceptance, Stale reasons (next sounding)
     -
   * - ``crc_error``
     - ``RX_CRC_ERR``, ``CORE_STALE``
     - Stale reasons
     -
   * - ``cut_block``
     - ``RX_FRAME_ERR``, ``CORE_STALE``
     - Stale reasons
     -
   * - ``duplicate``
     - ``CORE_DUPLICATE``
     - Block acceptance, rule 4
     - R3
   * - ``older``
     - ``CORE_OLD``, ``CORE_OPENED``
     - Block acceptance, rule 3
     - R3
   * - ``first_after_reset_equal_number``
     - ``CORE_OPENED`` after a core reset
     - Block acceptance, rule 1
     - R3
   * - ``front_end_restart``
     - ``CORE_OLD``, ``CORE_OPENED``
     - Block acceptance, rule 2
     - S2
   * - ``calibration_commit``
     - ``CAL_REFUSED``, ``STATUS.CAL_ACTIVE``
     - Calibration sets
     - R10
   * - ``calibration_reload_idle``
     - ``CAL_REFUSED`` and ``ALARM.FAULT`` after each of two loads made with no
       sounding open, the second into the set of the last sounding after its
       window and readout, ``STATUS.CAL_ACTIVE`` after each swap
     - Calibration sets
     - S3-4
   * - ``calibration_late_block``
     - writes to the set of the last sounding refused while its window is open
       and while its readout runs, with ``CAL_REFUSED`` and the fault alarm;
       late blocks of that sounding, one with the first-block flag, between the
       writes of its released set, ``CORE_DUPLICATE`` and ``CORE_OPENED``
     - Calibration sets, Block acceptance, rule 4
     - S3-4
   * - ``calibration_reload_opening``
     - ``CAL_REFUSED`` and ``ALARM.FAULT`` after each half of a load of the
       released set, one half written before the next sounding opens and one
       while it is in ingest
     - Calibration sets
     - S3-4
   * - ``rx_reset_mid_update``
     - block in the first cycle after the reset, ``STATUS.LINK_UP``
     - Resets (rx)
     - S1, R4
   * - ``core_reset_mid_update``
     - reset inside an update block, no-estimate blocks after the reset, frame pulse in
       the first cycle after it
     - Resets (core)
     - R5, R4
   * - ``tx_reset_wrapped``
     - cut blocks allowed, link aligned after the reset, transmit reset monitor
     - Resets (tx)
     - R4
   * - ``tx_reset_block_waiting``
     - transmit reset in mid-ingest ending with a block waiting, the transmit reset
       monitor with the first-cycle write, first block after the reset
     - Resets (tx)
     - C4, R4
   * - ``reg_reset_config``
     - register values, ``ID`` after the reset
     - Resets (reg)
     -
   * - ``clock_stop``
     - ``RX_RELOCK``, ``STATUS.LINK_UP``
     - Link loss and relock
     - R2
   * - ``link_down_stale``
     - ``CORE_DUPLICATE`` for the late blocks
     - Stale reasons (link down)
     - R2
   * - ``link_down_in_flight``
     - AL 21 committed although the link goes down
     - Stale reasons (link down)
     - S3
   * - ``overlap_link_loss``
     - two soundings of 256 blocks in order
     - Snapshot rule
     - R6
   * - ``full_sounding``
     - latency at the raw rate
     - Rates and margins
     - R8
   * - ``full_two_soundings``
     - latency and order over two soundings
     - Rates and margins
     - R8
   * - ``full_paced``
     - meetings of a held-back readout with quarter-sounding bursts of the next
       sounding, and a paced sounding whose readout follows its ingest
     - Readout bound
     - C3
   * - ``full_paced_locked``
     - a pacing matched to a held-back readout, which gives the most meetings,
       each with 7 blocks ahead, and fails on the hold cycles per lane
     - Readout bound
     - C3
   * - ``full_window_max``
     - no block lost and the 1 ms held behind a readout held back by the
       largest window. The readout bound monitor prints the largest distance
       of the updates (250), which no check bounds
     - Window range
     -
   * - ``deadline_alarm``
     - ``CORE_DEADLINE``, deadline alarm and pin, lane statistics, ``SOUNDING``,
       ``TX_SENT``, ``CORE_LOST``
     - Rates and margins, Statistics and set selection
     -
   * - ``fault_alarms``
     - every fault alarm condition and its pin, ``RX_DROP``, ``CAL_REFUSED``,
       ``STATUS.OB_OVERRUN`` until a core reset
     - Calibration sets, Resets (core)
     -
   * - ``link_alarms``
     - link alarm and pin after a CRC error, a cut block and a clock stop, lane
       statistics
     - Link loss and relock
     - R2
   * - ``rx_reset_idle_cut``
     - IDLE group cut by the front end after a receive reset, ``RX_GOOD``,
       ``STATUS.LINK_UP``
     - Resets (rx), Link format
     -
   * - ``board_reset_mid_traffic``
     - ``ID``, ``CTRL`` and ``STATUS`` after the board reset, a block and a frame pulse
       in the first cycle after it, ``CORE_OPENED``, lane statistics
     - Resets
     -
   * - ``core_reset_mid_readout``
     - core reset with both readout lanes inside blocks of ALs with states and
       the output buffer full, then AL 0 without an estimate and ALs 1 and 2
       as the first blocks of the lanes, ``MEASURED`` clear for an AL read out
       before the reset, ``SOUNDING``, ``CORE_OPENED``, ``CORE_COMMITTED`` and
       ``CORE_STALE``
     - Resets (core), Stale reasons
     -
   * - ``core_reset_mid_statistics``
     - core reset inside a statistics block, then the lane sums and
       ``AL_STATS`` of the first block of each lane, ``MEASURED`` clear for an
       AL measured only before the reset
     - Resets (core), Statistics and set selection
     -
   * - ``calibration_reset_pending``
     - core reset with a commit pending, ``STATUS.COMMIT_PENDING`` and
       ``STATUS.CAL_ACTIVE`` after it and after a later frame pulse, the loaded
       set 0 in the next sounding and set 1 after a new commit
     - Calibration sets, Resets (core)
     -
   * - ``reg_reset_readback``
     - every configuration register read back before and after a register
       reset in mid-sounding, ``ALARM``, ``ALARM_MASK``, the alarm pins,
       ``CFG_REFUSED``, the twelve lane sum registers at 0 without a new
       ``LANEp_BLOCK`` read, the open sounding on its latched configuration
       and the next one on the same ALs with the reset configuration
     - Resets (reg)
     -
   * - ``window_range``
     - ``INGEST_WINDOW`` read back, ``CFG_REFUSED``, fault alarm and pin, and
       ``CORE_STALE`` 40 us before and after the end of a 504 us and a 650 us
       window, each after a refused write
     - Window range, Stale reasons (window)
     -
   * - ``crc_error_next_block``
     - only the AL with the bad CRC stale and the seven after it committed,
       ``RX_CRC_ERR``, ``CORE_DUPLICATE`` at 0 after the blocks and after the
       window, ``CORE_STALE`` and ``CORE_COMMITTED``
     - Stale reasons (link down), Link loss and relock
     -
   * - ``deadline_late_take``
     - ``CORE_DEADLINE`` 1 once the first sounding has left and 2 after the
       second, whose AL 255 waited in the dispatcher, and the deadline alarm
       and pin after each
     - Rates and margins, interface Counters
     -
   * - ``deadline_tx_reset``
     - ``CORE_DEADLINE`` 0, no deadline alarm and a low pin after a transmit
       reset that delays AL 255 beyond 1 ms
     - Resets (tx), interface Counters
     -
   * - ``core_reset_rx_reset_link_alarm``
     - ``alarm_link`` high 1.2 us after the core reset ends, then
       ``ALARM.LINK`` set and cleared with its pin
     - Resets (core), interface Resets seen from the host and Counters
     -
   * - ``tx_reset_last_group``
     - each reset stops the link in the last group of its block,
       ``CORE_LOST`` and ``TX_SENT`` against the blocks received whole
     - Resets (tx), interface Concurrent requests
     -
   * - ``report_state_core_*`` and ``report_state_tx_*``, twelve cases
     - the report state that each held reset finds and the set that every
       opening binds (Report state at a reset above)
     - Resets (report states), Report sets
     - Q-R1, Q-R2

Every case also runs every check of the Checks table.

The last four reset cases were each seen to fail on a copy of the RTL in
which one data word survives a reset. None of the copies is kept.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Copy of the RTL
     - Cases that fail
     - First miss
   * - ``stats_select.sv`` clears the block sums after the record write, not
       at tone 0
     - ``core_reset_mid_statistics``
     - ``LANE0_P_LOW`` read ``0x1EC3DCB7``, expected ``0x047ACA09``
   * - ``readout_dsp.sv`` seeds the CRC after a block's last word, not before
       its first
     - ``core_reset_mid_readout``, ``calibration_reset_pending``
     - AL 0 after the reset fails its CRC
   * - ``cal_store.sv`` keeps a pending commit through a core reset
     - ``calibration_reset_pending``
     - ``STATUS`` read ``0x0000000B``, so the frame pulse after the reset
       swapped the sets
   * - ``host_port.sv`` keeps the lane copies through a register reset
     - ``reg_reset_readback``
     - ``LANE0_P_LOW`` read ``0xAADC5D12``, expected 0

On the same copies ``core_reset_mid_update`` passes with the block sums
planted, ``calibration_commit``, ``calibration_reload_idle`` and
``fault_alarms`` pass with the commit kept, and ``reg_reset_config`` and
``report_rx_reg_reset`` pass with the lane copies kept. The CRC seed also
fails ``core_reset_mid_update``, ``board_reset_mid_traffic`` and
``report_core_reset``, and ``smoke`` passes on it.

Planted faults
--------------

Every check must be seen to fail. ``tb/top/run --self-check`` plants one
fault per run into what the testbench sees, never into the design, and
passes only when the case then fails with the expected kind of miss. Every
fault runs on ``smoke`` except ``relock`` (``clock_stop``), ``alarm``
(``registers``), ``alarm_pin`` (``deadline_alarm``), ``mid_block``
(``core_reset_mid_update``), ``overrun`` (``fault_alarms``), ``lost``,
``sent`` and ``cut`` (``tx_reset_last_group``), ``mix`` and
``own_ingest`` (``full_paced``), ``reset_state`` and ``open_set``
(``report_state_core_due``), and the ``report_`` faults, which run on
``loopback`` (Quality report below). ``rtl_error`` forces one input of the
design instead, so that a ``$error`` of the RTL itself must fail the case.

====================  ===============================================  =============================
Fault                 What is changed                                  Check that fires
====================  ===============================================  =============================
``word``              bit 5 of word 100 of block 3                     word compare
``crc``               bit 31 of the CRC word of block 3                CRC
``header``            AL of block 5 plus 2                             AL order
``noest``             no-estimate flag set in block 2                  header flags
``padding``           padding word of block 4                          padding
``drop``              block 7 never reaches the checker                matching
``symbol``            one frame lane bit at bit 200,000                output link framing
``spi``               bit 0 of the third SPI read                      SPI reads
``pilot_crc``         a pilot word of block 2 before it is sent        stimulus CRC
``latency``           1 ms limit lowered to 100 us                     latency
``miso``              measured MISO delay plus 40 ns                   MISO timing
``relock``            relock limit lowered to 100 ns                   relock
``alarm``             ``alarm_link`` forced low                        alarm pin
``alarm_pin``         ``alarm_deadline`` forced low in ``alarm_pins``  alarm pins
``mid_block``         core reset write not held for an update lane     core reset inside a block
``overrun``           2 forced write cycles instead of 16              overrun flagged
``tx_refuse``         port may take transfers one core edge less       port open or transfer with
                                                                       ``rst_tx`` high
``tx_late``           ``ob_ready`` seen 1,000 core cycles late         ``ob_free``, commit and RAM
                                                                       write during the flush
``tx_stretch``        ``rst_tx`` seen 300 core cycles longer           ``ob_ready`` back in reset
``tx_noreset``        ``rst_tx`` never seen                            flush without the reset
``tx_noclear``        flush pointer clear never seen                   return without a clear
``tx_nofire``         first hand-out after the flush not seen          commit before a hand-out
``tx_nowrite``        first write after the flush not seen             RAM write before a write
``tx_order``          first AL after the flush plus 1                  first AL and first block
``tx_nowait``         no AL seen waiting at the return                 block waiting
``reset_state``       the hold waits for the state after the one       report state at a reset
                      named
``open_set``          the set seen at each opening plus 1              set binding
``mix``               the row half of the snapshot compare inverted    snapshot, writes under readout
``own_ingest``        no update block seen behind an older readout     meeting behind its own ingest
``rtl_error``         ``ob_flush`` of the output sequencer forced      design assertion
                      high for one cycle with ``ob_ready`` high
``report_word``       bit 3 of word 100 of the report                  word compare
``report_crc``        bit 31 of the report's CRC word                  CRC
``report_padding``    report word 259 set to 1                         padding
``report_field``      subband field of payload word 37 plus 1          report fields
``report_count``      count of payload word 40 changed                 report fields
``report_code``       exponent of payload word 41 set to 7             report fields
``report_order``      AL 255 not sent before the report                order
``report_missing``    report not sent                                  order
``report_long``       report sent as 103 groups                        output link framing
``report_latency``    1 ms limit lowered to 1 us                       report latency
``lost``              one more block seen whole at ``lost_read``       lost count
``sent``              one more block seen whole at ``sent_read``       sent count
``cut``               the stop seen one group earlier                  cut in the last group
====================  ===============================================  =============================

Every plant runs at seed 3, or at the seed that ``--seed`` gives. The
transmit reset plants run on ``tx_reset_wrapped``, except ``tx_nowait``
(``tx_reset_block_waiting``). The check that the output buffer accepts no
word while it refuses transfers was also seen to fail on a copy of
``tx_link.sv`` whose buffer accepted writes whatever ``ob_ready``, which is
not kept. ``tx_nofire`` hides every hand-out from the return of ``ob_ready``
on, one in its first cycle included. The first-cycle write of
``tx_reset_block_waiting`` has no plant. It failed on the RTL before the
early hand-out (run record "Verification results before the third
release"), and the held header that now serves it is checked in the
``readout_dsp`` and ``core_engine`` unit testbenches.

Four-state run
--------------

``tb/top/run_icarus`` builds the RTL with the same primitive models in Icarus
(``-g2012``) and runs ``tb/top/tb_top_x.sv``. The pilot link sends IDLE.
After the board reset the testbench checks:

* the alarm pins are never X or Z from 100 ns on;
* ``ol_clk``, ``ol_frame`` and ``ol_data`` are never X or Z once every
  domain is out of reset;
* ``spi_miso`` is Z while ``spi_cs_n`` is high and 0 or 1 during a read,
  and ``ID`` reads ``0x43484246``;
* the frame lane repeats the IDLE symbol after 2 us.

Netlist smoke test
------------------

``tb/top/run_netlist`` converts the JSON netlist of ``make synth`` to Verilog
with Yosys and runs the smoke case on it with the same testbench. The generic
cells are simulated from the Yosys installation where they lie
(``share/ecp5/common_sim.vh``, ``share/ecp5/ccu2c_sim.vh`` and, for the
tristate of ``spi_miso``, ``share/simcells.v``). The hard blocks use our own
models in ``sim/models``. The netlist keeps no internal names, so the
testbench there times the domain resets from the pins and runs none of the
first-cycle accesses.

Line coverage
-------------

``tb/top/run --coverage --ci`` builds with ``--coverage-line``, runs the
cases, merges their data with ``verilator_coverage`` and reports the lines
under ``rtl/``. A line counts as covered when every coverage point that
includes it was hit. Failed cases are merged too, because their lines ran.
The target is 90 %. The merged data and an annotated copy of the sources are
left in ``build/tb_top/coverage``.

Rates
-----

A second bound monitor (``tb/top/tb_rates.sv``) is armed in the full-length
cases. For every sounding that the front end sent whole and that left the
output link whole, it prints one ``RATE`` line per figure at the end of the
run, and ``tb/top/rates.py`` collects the lines of the three logs into a
table. The script fails when a log, a sounding or a figure is missing, when
a ``RATE`` line does not parse, or when a figure breaks its limit.
``tb/top/run --full`` runs it after the cases, so ``make sim-full`` and
``make release`` print the table. ``tb/top/test_rates.py`` (part of
``make flow-test``) shows the script failing on each kind of bad log.

=================================  =============================================================
Figure                             Measured as
=================================  =============================================================
``ingest_us``                      from the stimulus queuing the sounding's first pilot block,
                                   within one group of its SOB, to the last state write of the
                                   sounding
``updateP_busy_us``                core cycles of lane P from a block start to its tone 255,
                                   summed over the sounding
``updateP_busy_fraction``          the same over the ingest time
``updateP_cycles_per_block``       the same per block
``readoutP_mean_cycles``           cycles per AL as the Readout bound section counts them, from
                                   the lane's previous completion, and the worst of them
                                   (``readoutP_worst_cycles``). ALs whose hand-out waited for a
                                   resolved AL or an output slot while the interpolator held no
                                   next AL are left out, and the count of the others is
                                   ``readoutP_als_bounded``
``readoutP_meetings``              ALs in which the update lane held the reader
``link_busy_us``                   start of AL 0 to the end of AL 255 at the pins
``latency_us``                     end of the last pilot block to the end of AL 255 at the pins
``report_latency_us``              end of the last pilot block to the end of the sounding's
                                   report at the pins
``report_after_last_us``           end of AL 255 to the end of the report, 1.39 us when the
                                   report follows back to back
=================================  =============================================================

The limits are the specification's. The busy fraction and the report's
distance from AL 255 have no limit, and the ingest limit applies only to the
two cases at the raw pilot rate. A sounding without its report lacks the two
report figures, so the table fails. The first AL of each lane in a sounding
follows the hand-over and the report of the sounding before, so the monitor
leaves AL 0 and AL 1 out of the readout figures, as the readout bound
monitor does.

=============================  ==================  ===================  =================  ==================  ======================================
Figure                         ``full_sounding``   ``full_two_``        ``full_spread``    Limit               Specification
                                                   ``soundings``
=============================  ==================  ===================  =================  ==================  ======================================
Ingest time                    357.81 us           357.83, 357.84 us    500.57, 500.58 us  500 us at the raw   Rates and margins
                                                                                           rate
Update lane busy, each lane    328.96 us           328.96 us            328.96 us          355 us              Rates and margins
Update lane busy fraction      0.919               0.919                0.657              none (330 of 355    Rates and margins
                                                                                           us nominal)
Update cycles per block        257                 257                  257                277                 Readout bound (U)
Readout cycles per AL, mean    514                 514                  514                525.1               Readout bound (67,218 per 128 ALs)
Readout cycles per AL, worst   514                 514                  514                521                 Readout bound
ALs bounded per lane           20, 17              20 to 21, 16 to 17   19, 17             at least 1          Readout bound
Meetings per lane              0                   0                    0                  3                   Readout bound
Link busy per sounding         703.147 us          703.147 us           703.147 us         703.157 us          Rates and margins (256 x 412 beats)
Last output latency            359.48 us           359.48, 359.50 us    216.71, 216.74 us  1,000 us            Rates and margins
=============================  ==================  ===================  =================  ==================  ======================================

These figures come from ``tb/top/run --full`` on the RTL of commit
``c079e13``, where every figure met its limit. The link sends the 256 blocks
of every sounding back to back, 256 block times of 412 beats. The readout
lanes are paced by the link, so in each sounding only 16 to 21 ALs per lane
follow their previous AL without waiting for an output slot, and the
readout figures rest on those ALs. No full-length case makes a readout lane
meet its update lane.

With the quality report, the release run of the second release (run record
"Second release") ran ``tb/top/run --full`` on the RTL of commit ``9952ad3``:
105 figures, each within its limit. The output blocks of every sounding
still take 703.147 us of link, and the report follows the last of them
1.387 us later, so a sounding takes 704.53 us. The report leaves at most
360.88 us after the last pilot (``full_sounding``, ``full_two_soundings``)
and 218.15 us in ``full_spread``, and the last output block at most
359.50 us and 216.76 us.

Quality report
--------------

Top level
~~~~~~~~~

A report block is compared word for word with its entry in
``expected.txt`` like an output block, and the Checks table gives what is
checked without expected content. The readout bound monitor accepts on lane
1 one completion without a block of its own after AL 255, which is the
report, and misses any AL that is handed out between AL 255 and that
completion.

The scenario ``loopback`` runs the receiver and these checks on blocks of
known content before the design sends any. It switches the receiver from
the output link pins to a transmitter of the testbench, which sends AL 254
and AL 255 of one sounding, its report, and AL 0 and AL 1 of the next
sounding at the link rate, with random CRC-sealed content. Layer 3 of the
report has no antenna and layer 5 has 32. The scenario writes its expected
list to a file in the log folder and reads it back with the parser of the
cases. The list gives the report a wrong first ``or`` alternative, then an
optional report of another sounding that never comes, and an optional report
of the next sounding just before its AL 0, whose header has the same
sounding and AL fields. The ``report_`` faults of the Planted faults table
run on this scenario.

Statistics unit
~~~~~~~~~~~~~~~

``tb/unit/stats/run`` builds ``tb/unit/stats/tb_stats.sv`` around
``stats_select`` in Verilator and runs it once for each lane, with a seed of
its own. The reference in the testbench is written from the Statistics and
set selection and the Quality report sections of the specification, not from
the RTL. For each block it forms ``P``, ``E1``, ``E2``, the metrics, the set
and the ``AL_STATS`` record, and the subband sums ``P_sub`` and ``R_sub``.
It keeps the entries and antenna counts of the three report sets and the
recent versions of each record. The stimulus takes the place of an update
lane, a report writer, the output sequencer and the host port:

* blocks of the lane's ALs in tone order, ``st_start`` one cycle before
  tone 0, at least three idle cycles between blocks and random gaps between
  tones, with random, smooth, full-scale, zero, small and extreme pilots and
  states;
* soundings that bind the sets in rotation, from set 0 after each reset. A
  sounding binds a set only once it has been freed and cleared and 770 cycles
  have passed since its free, an AL readout and a block update;
* reports read in payload order, a burst of 32 entries per layer with a
  pause for the other lane's burst, then freed, and some dropped before or
  during their reads as a transmit flush does;
* a read of subband 15 of a block's set and layer in the cycle after its
  ``sel_valid``;
* host strobes at random ALs of both lanes, some aimed at the record that a
  block is about to write;
* core resets inside a block, during report reads, during a clear and during
  the sweep of an earlier reset, each followed by a block as soon as the
  sweep ends;
* after the random soundings, reads of a set while it is cleared: a report
  freed after 24 of its reads while the rest go on, as after a transmit
  flush, reads aimed at the row that the clear writes on the edge on which
  they sample it, and a core reset in the next report followed by reads
  through the sweep, aimed first and then from the last row of the cut
  report's set down, so that they cross the sweep.

==========================  ==============================================================
Check                       Rule
==========================  ==============================================================
Block result                ``sel_set``, ``sel_p``, ``sel_e1`` and ``sel_e2`` in block
                            order, at most 40 cycles after the cycle of tone 255
Report entries              ``rp_data`` and ``rp_count`` equal to the reference for every
                            read of a closed or cleared set and for the read after
                            ``sel_valid``. A read still in flight at a free is not compared.
Read latency                ``rp_valid`` the same number of cycles after ``rp_ack`` for
                            every read
Last subband write          At ``sel_valid`` both rows of subband 15 of the block's set and
                            layer were written after its tone 255, seen at the write port
                            of the unit's ``ebr_512x36``
Host read                   ``st_rd_data`` in the 7th cycle after ``st_rd_req`` equal to a
                            version of the record that held at some time from 8 cycles
                            before the strobe. Without a measured block only bit 31 and
                            the zero fields are compared.
Read while cleared          ``rp_data`` and ``rp_count`` of a read taken while its set is
                            cleared, after a free or in a reset sweep, equal to the entry
                            and count from before the clear or zero. An entry read on the
                            edge on which its row is written is not compared.
Clear after a free          ``clear_busy`` high within 4 cycles of ``free_valid`` and low
                            again within 770 cycles
Reset sweep                 ``clear_busy`` high in the first cycle after the reset and low
                            within 416 cycles, three pilot blocks at the raw rate. It is
                            never high without a free or a reset, and every set reads zero
                            after the sweep.
==========================  ==============================================================

The run also fails unless it has bound three sets at once, freed a set while
a block added into another, read back a full-scale ``P`` entry of 2**35 and a
count of 32, saturated a second difference, read a report entry after a
``sel_valid``, and met a subband end and a record write with host reads.
Reads while a set is cleared must, after a free and in a reset sweep each,
have returned an entry from before the clear, a zero where the entry was not
zero, and met the clearing write of their row. The script then shows three
checks failing. With ``+plant=stale_write`` every write is seen 300 cycles
early, and the last subband check must fire. A copy of ``stats_select.sv``
that takes the ``R`` entry from bits 38:11 of the subband sum instead of
39:12 must fail on the report entries. A copy whose clearing writes keep the
last word written instead of zero must fail the read while cleared check.
The random part of that run fails first, so it prints every error.

The read while cleared check was also seen to fail by hand on a copy that
writes the count plus one into each count word at the clear (a count of 8
where 4 or 0 was expected), and the coverage check failed on the first
version of the stimulus, whose reads in the sweep found only zero sets.

On the ``stats_select`` that adds the report rows, both lanes pass and both
planted faults are caught (the first errors: ``sel_valid before the write of
row 222`` and an ``R`` entry of 251,656,320 against 125,828,160). Thirty
further seeds of each lane also pass. A read 6 cycles after the strobe
instead of 7 fails where the host read waits behind two subband reads.

With the reads while cleared, both lanes pass again, seeds 11 to 42 of each
lane pass, and the third planted fault is caught (first error: an ``R``
entry of 406,510,910 read while its set is cleared, against 312,839,840 or
0). The figures below come from that run. The reads taken while their set
was cleared are counted with what they returned where the entry was not
zero: the entry from before the clear (old) or zero, and apart from those
the reads that met the clearing write of their row (edge).

======================================  ==================  ==================
Figure                                  Lane 0 (seed 11)    Lane 1 (seed 12)
======================================  ==================  ==================
Blocks, soundings, core resets          1,222, 17, 6        993, 17, 6
Report reads checked, after sel_valid   3,503, 442          3,231, 334
Host reads checked, at a record write   23,957, 430         22,620, 345
Frees, during a block of another set    11, 5               9, 4
Longest clear after a free              147 cycles          144 cycles
Longest reset sweep                     384 cycles          384 cycles
sel_valid after tone 255, worst         13 cycles           13 cycles
sel_valid after the last subband write  at least 5 cycles   at least 5 cycles
Report read latency                     3 cycles            3 cycles
Largest ``P`` entry                     2**35               2**35
Largest ``R`` entry                     4,294,934,528       4,294,934,528
Reads after a free (old, zero, edge)    100 (7, 36, 57)     101 (7, 34, 60)
Reads in a sweep (old, zero, edge)      147 (62, 66, 17)    148 (41, 86, 21)
======================================  ==================  ==================

Four-state run of the statistics unit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``tb/unit/stats/run`` also builds ``tb/unit/stats/tb_stats_x.sv`` with the
same unit and primitive models in Icarus (``-g2012``) and runs it once per
lane. The reset rises after time 0, so the unit starts from unknown state.
The testbench reads records during the sweep after power-up, fills set 0
with two blocks per local layer, reads all three sets, frees set 0 after 20
of the reads of its report while the rest go on, cuts the report of set 1
with a core reset and reads all three sets through the sweep, and ends with
one block after the sweep. No report is read during the sweep after
power-up, as in the design, where the engine takes no block before that
sweep ends.

=========================  =================================================================
Check                      Rule
=========================  =================================================================
Control outputs            ``sel_valid``, ``clear_busy``, ``rp_ack`` and ``rp_valid`` never
                           unknown, from the first falling edge of the power-up reset on
Block result               ``sel_set``, ``sel_p``, ``sel_e1`` and ``sel_e2`` known with
                           ``sel_valid``, and one result per block
Report answer              ``rp_data`` and ``rp_count`` known with ``rp_valid``, exactly 3
                           cycles after the take, in order
Counts and cleared sets    the counts of the blocks sent, and zero entries and counts in a
                           set read after its clear or a sweep
Host record                ``st_rd_data`` known in the 7th cycle after ``st_rd_req``
Clears                     the sweeps end within 388 cycles and a clear after a free within
                           200, and reads were taken while a set was cleared after a free
                           and in a reset sweep
=========================  =================================================================

The script then builds a copy of ``stats_select.sv`` whose clearing leaves
the count words alone, and the run must show an unknown count. It does at
the first report read after the sweep (``count xxxxxx``), because the count
words hold their power-up state and each block adds one to it. Every other
check was seen to fail once by hand: a reset that rises after the first
falling edge (control outputs unknown), thresholds connected straight from
the package constants, which Icarus connected one bit wide (``sel_set``
unknown), the host record checked two cycles early, counts and entries
expected wrong, a run without the free (no read taken during a clear after a
free), a result count one too high, and copies whose ``rp_ack`` is stuck low
(reads not answered) or ignores ``rp_req``.

A report read during the sweep after power-up does return an unknown count
for the count words that the sweep has not yet reached, as a variant of the
testbench showed. That no such read is made rests on the engine, which is
checked in its own testbench to take no block during a sweep, and on the
report writer and output sequencer, which share the core reset and start a
report only after AL 255 of a sounding. No four-state run covers the whole
chain.

Model specification tests
-------------------------

The tests in ``tests/spec`` call the model's arithmetic, link and buffer
functions on inputs worked by hand from the specification.

=========================  ============================================================
Group                      Cases
=========================  ============================================================
Rounding and saturation    ``rnd`` halves towards plus infinity, ``sat`` at both ends
Time update                invalid AL, pass-through entry, rho of 0.5, innovation
                           saturation both ways, separate I and Q, reset table entry 3
Statistics                 ramp, curve, saturated first and second differences,
                           full-scale pilot power
Logarithm and metrics      ``L()`` at powers of two and mantissa edges up to 44 bits,
                           floors of ``N3``, ``D`` at and above ``N3``, signed metrics
Selection                  equality at every threshold, extreme thresholds
Window                     ``w`` and ``q`` for every output, both band edges, interior
                           rows 6 and 7
Interpolation              tap picking, set choice, halves, complex product, saturation
Calibration                rounding to pilot units, saturation, complex product, group
Link format                CRC check value and residue, header layouts, block layouts,
                           group bit order, frame lane bits, symbol rotations
Precoder alignment         the written training rule on 11 lane models over +-600 ps
                           of skew, whole-bit slips, jitter and three apertures: margin
                           of every lane, the block after the check, training time, and
                           each fault of the earlier rule caught as a variant
Sounding rules             serial numbers, every acceptance rule, every stale reason,
                           stale AL keeps its state and set, latched configuration,
                           stored register values
Calibration sets           swap at the pulse, latch at opening, refusal while pending
                           and while in use, release at the end of the readout of the
                           ingest and of the readout sounding, late block after the
                           release, one swap per commit, core reset
Quality report             floating code at its edges, report header and word layout,
                           CRC, entries of a sounding from its pilots, report after
                           AL 255, a closed sounding, a sounding reopened after a
                           core reset
=========================  ============================================================

``tests/spec/mutate.py`` plants nineteen faults in a copy of the model, one at
a time, and fails unless the tests catch each of them. One keeps the set of
the ingest sounding until the next sounding opens. Seven of them are in
the quality report: the power shift, the tone of the residual, the header
marker, the code mantissa, the count field, the place of the report and a
skipped AL that is counted.

Results
-------

``TB_JOBS`` (1 unless set, a third of the cores in ``make sim``) lets the
runner start that many cases side by side. It starts the full-length cases
and ``registers`` first, then the others by the size of their expected
output, so a long case does not start last. Each case writes its own log and
verdict, and the runner prints them in case order once all have ended.

A case that fails only with a miss listed in ``tb/top/listed_misses`` is
reported as ``MISS`` with the miss itself, and the run does not fail on it.
Any other miss of that case fails the run, and so does a listed case that
passes, so the list always matches what the README reports as open.

The table gives the results of the fifth release, whose RTL is that of
``adf5721``. The top-level figures are from runs at ``9b997bb``, which
changes only documents, the release runs from the second release run (run
record "Fifth release, second run") and the suite figures from ``.ci/run``
on a fresh clone of ``21f11ab``, the same RTL. Results of earlier releases are in the run record
"Verification results of earlier releases".

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Result
     - Source
   * - Top-level cases, ``tb/top/run --ci``
     - 65 runs (``registers``, ``loopback`` and 63 cases): 62 pass, and
       ``report_three_sets``, ``report_tx_reset_waiting`` and
       ``report_tx_reset_writing`` fail only with their listed misses
     - ``--ci --coverage`` at ``9b997bb``
   * - Line coverage
     - 98.5 %, 3,213 of 3,261 lines of ``rtl/``; least
       ``flush_master.sv`` 92.7 %, ``readout_dsp.sv`` 95.7 %,
       ``rx_link.sv`` 95.9 %
     - same run
   * - Planted top-level faults, ``tb/top/run --self-check``
     - 43 of 43 caught, ``tx_refuse``, ``lost``, ``sent`` and ``cut`` among
       them
     - ``9b997bb``, default seed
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
     - 199 passed
     - ``.ci/run``
   * - Reset check, ``flow/reset_check.py``
     - passes on all eight seeds, least release margin 2.49 ns (seed 4);
       fails on each planted case of its flow tests, and the seed comparison
       fails a seed whose reset check failed or is missing
     - release run
   * - DSP mutants, ``tb/unit/dsp/mutate``
     - 16 of 16 caught
     - ``0088e25``

Not covered
-----------

* A calibration write or commit that times out in the command crossing
  sets the fault alarm only in the host port unit testbench, because the
  core clock never stops at the top level.
* ``OB_OVERRUN`` is raised by forcing the writer ports of ``tx_link``, not by
  a readout lane.
* ``SOUNDING``, ``TX_SENT``, ``CORE_LOST`` and ``CORE_DEADLINE`` are checked
  at their reset value and where a case reads them, and ``RX_RELOCK`` only
  where a case reads it. The lane statistics are read where the model gives a
  single state for the AL, never while a lane is busy.
* The transmit reset has no access in its first cycle, because the transmit
  domain has no input pin.
* The SPI port runs at 5 MHz only, and no frame is cut or violates the
  timing of the interface document.
* The pilot link never exceeds its skew budget, never stops inside a block
  and never sends a frame error other than a cut.
* Blocks that arrive after the last expected entry are checked for CRC,
  flags and order but not for content.
* The first-cycle accesses and the relock time are not checked on the
  netlist, because both need signals inside the design.
* Relock is measured on ``link_up`` inside the design, not at a pin.
* The four-state run covers power-up and a board reset, not the domain
  resets.
* The review findings R1, R9, R11, R12 and R13 are left to the pin check,
  the unit testbenches, the floorplan and the clock and reset plan.
* The statistics unit testbench never frees a set while another set is
  still being cleared, because a set is freed at most once per sounding and
  its clear takes about 150 cycles.
* No calibration write lands in the core cycle in which the last sounding
  releases its set. The release follows the readout lanes, which the case
  writer knows only from its link estimate, so the calibration cases write
  well before the readout ends, where the write is refused, and after the
  link has drained, where it is taken.
* The two conditions of that release, a closed window and an ended readout,
  are not told apart. Without a transmit reset the readout hands out AL 255
  only once 248 output blocks have left the link, at least 681 us after the
  opening block, and the longest window closes at 650 us. Only a window
  forced beyond its range would show when a sounding delivered whole counts
  as closed.
* The register resets come from ``CTRL`` writes between frames, so no
  register reset cuts a frame in progress, and the first read after one
  comes 11.75 us later, when the snapshots have arrived again. The zero that
  the snapshot registers return before that is not seen.
* ``core_reset_mid_readout`` and ``calibration_reset_pending`` aim their
  core reset from the link estimate. The testbench does not check that both
  readout lanes are inside a block when it lands. A trace at the default
  seed shows ALs 49 and 50 in the lanes in both cases.
* A store that drops the hold of the sounding when its window closes, and
  keeps only the hold of the blocks in the readout lanes, passes the three
  calibration load cases. While the readout keeps pace with the link, each
  lane is busy for 514 of every 549 cycles and the two lanes are about half
  of that apart, so a write during the readout always finds a block of the
  set in a lane. In a transmit reset the next AL is handed out during the
  flush, which holds the set as well.
