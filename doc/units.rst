Unit interfaces
===============

These are the boundaries between the RTL units. Every signal below is in the
``core_clk`` domain unless its name or the text says otherwise. Resets are
active high, asserted asynchronously and released on the named clock. A
``{Q, I}`` word carries I in its low half.

Hierarchy
---------

==========================  =====================  ==========================================
Module                      Directory              Content
==========================  =====================  ==========================================
``chbuf_top``               ``rtl/top``            pins, I/O buffers, unit instances
``clock_reset``             ``rtl/top``            EHXPLLL, domain reset synchronizers
``rx_link``                 ``rtl/rx``             pilot link PHY, alignment, CRC, block FIFO
``tx_link``                 ``rtl/tx``             output buffer, framing, PHY
``core_engine``             ``rtl/core``           dispatcher, per-AL table, update lanes,
                                                   state memory, arbiter, readout readers,
                                                   output sequencing
``stats_select``            ``rtl/dsp``            statistics and set selection, one per lane
``readout_dsp``             ``rtl/dsp``            interpolator, calibration multiply,
                                                   block format and CRC, one per lane
``report_writer``           ``rtl/dsp``            quality report words from the report
                                                   entries of both statistics units
``cal_store``               ``rtl/dsp``            two calibration sets, commit and refusal
``host_port``               ``rtl/host``           SPI slave, registers, crossings, alarms
==========================  =====================  ==========================================

Primitive simulation models live in ``sim/models`` with the port lists of the
Yosys ECP5 black boxes. Per-lane and per-entry ports are flattened into packed vectors:
lane ``p`` or table entry ``d`` of width ``n`` sits at bits ``n*p`` up (for
example ``cfg_rho[71:0]`` holds class ``d`` in bits ``18d+17:18d``), and
``core_engine`` names its per-lane ports with the suffixes ``_0`` and ``_1``. Generated tables live in ``rtl/gen``.

Clocks and resets
-----------------

``clock_reset`` drives ``core_clk`` (100 MHz), ``reg_clk`` (50 MHz),
``pll_eclk`` (300 MHz, 0 degrees) and ``pll_eclk90`` (300 MHz, 90 degrees)
from one EHXPLLL on the 100 MHz reference. It produces ``rst_core`` and
``rst_reg`` released on their clocks, and the asynchronous levels
``rst_rx_async`` and ``rst_tx_async``, which ``rx_link`` and ``tx_link``
release on their own ``rx_clk`` and ``tx_clk``. Each domain reset is the OR of
``reset_n`` low, PLL lock low and, except for ``reg``, the host's request.
Every unit that takes ``rst_core`` or ``rst_reg`` makes a registered copy of
it, set with it and released one clock edge later, and resets its logic from
the copy (clock and reset plan, Reset copies). In this document a unit's
core or register reset ends when its copy falls.

Block FIFO, core side (``rx_link``)
-----------------------------------

=====================  ===  ==========================================================
Signal                 Dir  Meaning
=====================  ===  ==========================================================
``bf_count[3:0]``      out  committed blocks not yet released, 0 to 8
``bf_head[2:0]``       out  slot of the oldest unreleased block
``bf_hdr_slot[2:0]``   in   slot whose header is read
``bf_hdr_word[31:0]``  out  header word of ``bf_hdr_slot``, one cycle later
``bf_rd_en``           in   pilot pair read
``bf_rd_slot[2:0]``    in   slot of the read
``bf_rd_pair[6:0]``    in   pair index ``m``
``bf_rd_data[63:0]``   out  ``{pilot 2m+1, pilot 2m}``, two cycles after ``bf_rd_en``
``bf_release``         in   releases the head slot
``bf_ready``           out  transfers allowed
``bf_flush_pending``   out  a flush is waiting, start no new block
``bf_core_idle``       in   no block taken by the dispatcher is still unwritten
``link_up``            out  aligned, CRC state good and pilot clock present
``link_aligned``       out  aligned and pilot clock present, without the CRC state
=====================  ===  ==========================================================

Slots are read in any order among the committed ones. One read per cycle is
allowed, so the two update lanes share the port on alternate cycles. A flush
completes only while ``bf_core_idle`` is high, and after it ``bf_count`` is 0.

``link_up`` feeds ``STATUS.LINK_UP`` through the host port. The core's
link-down rule takes ``link_aligned`` instead, because after a CRC error
``link_up`` stays low until the next block has passed its CRC, while that
block may already be on the wire. ``link_aligned`` is low while the clock is
lost, while the relock sequence runs and while the receiver is not aligned.
A block on the wire at such a time is cut, so none can be in flight.

Output buffer, core side (``tx_link``)
--------------------------------------

=======================  ===  ==========================================================
Signal                   Dir  Meaning
=======================  ===  ==========================================================
``ob_free[7:0]``         out  slot ``s`` may be written
``ob_we[1:0]``           in   write strobe of writer 0 and 1
``ob_slot0/1[2:0]``      in   slot of the write
``ob_word0/1[9:0]``      in   word index: 0 header, 1 to 512 outputs (1 to 256 in a
                              report), 513 CRC
``ob_wdata0/1[31:0]``    in   word
``ob_commit``            in   the next block in sequence is complete
``ob_sent[3:0]``         out  blocks whose last bit has left the pins, modulo 16
``ob_ready``             out  transfers allowed, from the next cycle on
``ob_flush``             out  one-cycle pulse, a flush starts in the next cycle
=======================  ===  ==========================================================

Block ``s`` of the core's sequence uses slot ``s % 8`` and blocks commit in
sequence order. ``ob_ready`` and ``ob_flush`` come straight from the flush
handshake state, and the core registers both once before it uses them, as
the buffer does for its own write gate, so both sides act one cycle after
the port. A word or a commit is taken in a cycle in which ``ob_we`` or
``ob_commit`` is high and ``ob_ready`` was high in the cycle before. Where
these notes give a cycle of ``ob_ready``, they mean that later cycle. Each writer writes each word of its block once,
at most one word per cycle. After ``ob_flush`` the core drops every block that
is not committed and restarts its sequence at zero when ``ob_ready`` returns.
During the flush a writer may keep the header of the first block of the new
sequence at the port with ``ob_we`` high, and the output buffer then takes it
in the first cycle of ``ob_ready``.

Update lane to statistics (``core_engine`` to ``stats_select``)
---------------------------------------------------------------

==========================  ===  =============================================
Signal                      Dir  Meaning
==========================  ===  =============================================
``st_start``                in   a block starts, ``st_al`` valid
``st_al[7:0]``              in   AL of the block
``st_valid``                in   one tone
``st_tone[7:0]``            in   tone index, 0 to 255 in order
``st_y[31:0]``              in   pilot ``{Q, I}``
``st_h[35:0]``              in   new state ``{Q, I}``
``t_snr``, ``t_ds0..2``     in   signed 11-bit thresholds of the ingest sounding
``sel_valid``               out  pulse, at most 40 cycles after tone 255
``sel_set[2:0]``            out  selected set
``sel_p[39:0]``             out  ``P``; the three sums are valid only in the cycle of ``sel_valid``
``sel_e1[43:0]``            out  ``E1``
``sel_e2[43:0]``            out  ``E2``
==========================  ===  =============================================

Tones arrive at most one per cycle with gaps allowed.

Readout stream (``core_engine`` to ``readout_dsp``)
---------------------------------------------------

==========================  ===  =============================================
Signal                      Dir  Meaning
==========================  ===  =============================================
``rd_desc_valid``           in   descriptor of the next AL
``rd_desc_ready``           out  descriptor accepted
``rd_desc_al[7:0]``         in   AL
``rd_desc_num[15:0]``       in   sounding number
``rd_desc_stale``           in   stale flag
``rd_desc_noest``           in   no valid state, no states follow
``rd_desc_set[2:0]``        in   coefficient set
``rd_desc_calset``          in   calibration set of the sounding
``rd_desc_slot[2:0]``       in   output buffer slot
``rd_state_valid``          in   one state
``rd_state_ready``          out  state accepted
``rd_state[35:0]``          in   state ``{Q, I}``, 256 per descriptor in tone order
``rd_block_done``           out  pulse, all 514 words of the block written, or
                                 on lane 1 the CRC word of a report
``hold``                    in   keep the next block's header at the port and issue no
                                 later word, raised only after every earlier block is written
==========================  ===  =============================================

``readout_dsp`` may accept the next descriptor and its first states while the
current AL drains, which is how the window is prefetched. It writes the output
buffer directly through its writer port and reads calibration coefficients
from ``cal_store``.

Quality report
--------------

The report of a sounding is built from the report entries that each
statistics unit keeps in its own EBR. The engine binds a report set to every
sounding at its open and passes it with each block. After the hand-out of
AL 255 the output sequencer assigns the report the next slot, and once readout
lane 1 has finished its earlier blocks it starts ``report_writer``. The writer
reads the 256 entries in payload order, forms the words, and feeds them to the
block writer of ``readout_dsp`` lane 1, which adds the CRC and writes the
slot as it does for an output block. Its ``rd_block_done`` ends the report.

==========================  ===  ==============================================
Engine and statistics unit  Dir  Meaning (direction seen from ``stats_select``)
==========================  ===  ==============================================
``st_set[1:0]``             in   report set of the block, with ``st_start``
``free_valid``              in   pulse, free and clear ``free_set``
``free_set[1:0]``           in   set of ``free_valid``
``clear_busy``              out  a clearing sweep runs, high from the first
                                 cycle after a core reset until the 384 rows
                                 are clear
``st_rd_req``               in   host read strobe for ``st_rd_al``
==========================  ===  ==============================================

The engine takes no block from the block FIFO while ``clear_busy`` of either
unit is high after a core reset. It ignores ``clear_busy`` at any other time.

==========================  ===  ==============================================
Report read port            Dir  Meaning (direction seen from ``stats_select``)
==========================  ===  ==============================================
``rp_req``                  in   entry request
``rp_set[1:0]``             in   set of the request
``rp_index[6:0]``           in   ``{j[1:0], b[3:0], k}``, local layer ``j``,
                                 subband ``b``, ``k`` 0 for ``P`` and 1 for ``R``
``rp_ack``                  out  the request is taken in this cycle
``rp_valid``                out  entry of a taken request
``rp_data[35:0]``           out  the entry
``rp_count[5:0]``           out  antenna count of layer ``j`` in the set
==========================  ===  ==============================================

A request is taken in a cycle in which ``rp_req`` and ``rp_ack`` are both
high. Answers come in request order, a fixed number of cycles (at least one)
after the take, from a register of the statistics unit. The writer sees
``rp_ack`` a cycle late, so it asks for the next entry before it knows that
the last one was taken. A refused entry is asked for again two cycles later,
and the answer of an entry that was taken out of order meanwhile is dropped.
The writer keeps the order of up to 16 takes and asks for no more while 15
may be in flight, which any latency up to 12 cycles keeps at one entry per
cycle.

A set can be read while it is cleared. This happens when a transmit flush
frees the set of a report that the writer is still reading, because the
writer reads on to the end of the report. The unit must then behave as
follows.

* The read is taken and answered like any other, in request order and with
  the same latency, and the clear keeps its pace.
* Row by row, the entry and the count are those from before the clear or
  zero, order free. An entry read on the edge on which the clear writes its
  row is undefined, because the block RAM leaves that collision undefined.
* Reads of the other sets and host reads are served as usual.

None of these words reaches the link, because the flush has dropped the
report. The same rule holds for a read during the sweep after a core reset,
which the writer never makes, since it is held in the same reset and starts
only after a sounding has been read out. The count words have no reset and
are unknown in a four-state simulation until the sweep after power-up has
cleared them. No report is read before that sweep ends, because the engine
takes no block while ``clear_busy`` is high after a reset.

==========================  ===  ==============================================
Writer ports                Dir  Meaning (direction seen from the writer)
==========================  ===  ==============================================
``start``                   in   pulse from the output sequencer
``start_slot[2:0]``         in   slot of the report
``start_num[15:0]``         in   sounding number
``start_set[1:0]``          in   report set of the sounding
``rw_valid``                out  a report word for readout lane 1
``rw_pos[9:0]``             out  position: 0 header, 1 to 256 payload, 513 CRC
``rw_word[31:0]``           out  the word, ignored at position 513
``rw_slot[2:0]``            out  slot of the report
==========================  ===  ==============================================

Every signal between the statistics units, the writer and ``readout_dsp`` is
registered where it leaves one unit and where it enters the next, because the
units sit in different parts of the die. ``readout_dsp`` merges the report
words into its pipeline in front of the word stage, where its own tokens never
are while a report is written.

Calibration store
-----------------

=============================  ===  ===========================================
Signal                         Dir  Meaning
=============================  ===  ===========================================
``cal_rd_set[p]``              in   set read by lane ``p``
``cal_rd_en[p]``               in   read strobe of lane ``p``
``cal_rd_addr[p][9:0]``        in   ``{antenna[4:0], group[4:0]}``
``cal_rd_data[p][35:0]``       out  coefficient ``{Q, I}``, three cycles later
``cal_in_use[1:0]``            in   sets held by a sounding or an output block
``frame_pulse``                in   one-cycle pulse, synchronized
``cal_active``                 out  set that a sounding latches when it opens
``cal_wr_valid``               in   host write request
``cal_wr_addr[10:0]``          in   ``{q_not_i, antenna[4:0], group[4:0]}``
``cal_wr_data[17:0]``          in   coefficient component
``cal_wr_done``                out  pulse, request finished
``cal_wr_refused``             out  with ``cal_wr_done``, the write was refused
``cal_commit_req``             in   pulse, commit the pending set
``cal_commit_pending``         out  a commit waits for the frame pulse
``cal_refused_count[15:0]``    out  refused writes since reset
=============================  ===  ===========================================

Host writes always go to the pending set, the one that is not active.

Host port to core
-----------------

``host_port`` holds the configuration in ``reg_clk`` and keeps a copy in the
core domain through a request and acknowledge handshake that carries the whole
configuration at once. The core copy is what a sounding latches when it
opens. The dispatcher takes no block while ``cfg_valid`` is low, so a
sounding never latches the reset values that the core copy holds for a few
microseconds after a core reset.

==============================  ===================================================
Core-domain configuration       Meaning
==============================  ===================================================
``cfg_doppler_class[15:0]``     2 bits per layer, layer 0 in bits 1:0
``cfg_rho[4][17:0]``            time gain table
``cfg_g[4][17:0]``              time gain table
``cfg_t_snr[10:0]``             selection threshold, signed
``cfg_t_ds[3][10:0]``           selection thresholds, signed
``cfg_window_us[15:0]``         ingest window
``cfg_valid``                   the core copy has been loaded since the last reset
==============================  ===================================================

Counters and status cross to ``reg_clk`` as snapshots. Each unit exports its
counters in its own domain and the register map in the interface document
lists them.

Every crossing of the port is a ``host_handshake``. Its far side answers only
a request that it has seen rise after its own reset, and it drives a
``ready`` level that is low while it is in reset. The register side
synchronizes ``ready``, withdraws a request while it is low and raises the
next one as soon as it is high again. The first snapshot of a domain and the
core copy of the configuration therefore follow the end of the domain's
reset within about 0.35 us (331 ns at most in ``tb_host_port``), and do not
wait for the 64-cycle time-out. A core reset restarts the receiver's relock
sequence, which keeps ``link_up`` low for at least its four 16-cycle steps
(0.64 us). The first core snapshot after a core reset thus always shows
``LINK_UP`` at 0 and sets the link alarm, also when no ``RX_RELOCK`` count
follows because a receive reset ended while the core was held.

Test vectors
------------

``model/make_cases.py`` runs the buffer model on a scripted scenario and
writes each test case into ``tests/cases/<name>/``. The scenarios are seeded,
so every run writes the same files. ``make_cases.py --check`` exits non-zero
when a committed case differs from what it would write, and ``--case NAME``
writes or checks one case.

``stimulus.txt`` is read by the top-level testbench, one command per line.
Each command starts when the previous one has finished, so ``clock_stop``
returns with the clock running again. The pilot link carries IDLE groups
whenever no block is being sent, and blocks on consecutive lines go back to
back.

==================================  =============================================
Command                             Action
==================================  =============================================
``spi_write ADDR DATA``             SPI write, hex
``spi_read ADDR DATA [MASK]``       SPI read, compared under the mask
``idle N``                          N IDLE groups on the pilot link
``block`` + 260 words + ``end``     one pilot block, one hex word per line
``cut K``                           the next block stops after K groups
``corrupt W``                       the next block has bit 0 of word W inverted
``clock_stop NS``                   forwarded clock stops for NS nanoseconds
``frame_pulse``                     one frame pulse
``reset DOMAIN NS``                 reset of ``rx``, ``core``, ``tx``, ``reg`` or ``board``
``reset core NS update``            core reset whose write lands inside an update block
``cut_idle K``                      the next IDLE group stops after K bits
``alarm_pins VALUE``                pins ``{alarm_fault, alarm_deadline, alarm_link}``, hex
``overrun``                         forced overflow of the output buffer write queues
``wait_us N``                       wait
``expect_drain N``                  wait until the first N entries of
                                    ``expected.txt`` have been seen
``expect_meetings N``               the readout bound monitor needs at least N
                                    meetings on each readout lane
``window_override US``              SPI write of US to ``INGEST_WINDOW``, then the core
                                    copy of the window forced to US for the rest of
                                    the case
==================================  =============================================

``reset rx``, ``reset core`` and ``reset tx`` set the domain's hold bit in
``CTRL``, wait NS and clear it again. ``reset reg`` writes ``CTRL.REG_RESET``
and waits NS. ``reset board`` holds ``reset_n`` low for NS, and a ``block`` on
the next line is sent in the first receive cycle after it, as after
``reset rx`` and ``reset core``. ``expect_drain`` without N waits for every
entry of ``expected.txt``. Every case starts with ``wait_us 100`` so that the
pilot link can lock after power-up.

Most cases end a short sounding with a window of 50 to 500 us, and some keep
a sounding open through an outage with a window of 1 or 2 ms. The register
refuses both, so these cases set the window with ``window_override``. It
writes the value to ``INGEST_WINDOW`` like ``spi_write``, so a value outside
the range is refused, counted and raises the fault alarm, and it then forces
``cfg_window_us`` between the host port and the core to the value. The register and its range are covered through the host port by
``window_range`` and the ``registers`` run. The override acts inside the
design, so ``smoke``, which also runs on the synthesized netlist, does not
use it.

``expected.txt`` lists the blocks of the output link in link order, one hex
word per line, with a line ``block`` before each. An output block has 515
words and a report 260, and bit 0 of the first word tells which. An entry is
such a block, and the block line may carry flags.

* ``or`` adds another allowed content to the entry before it. A reset or a
  link loss can leave it open whether a block reached the core, and the entry
  then lists each outcome, for example the committed block and the stale one.
  The received block must equal one of them.
* ``any`` marks a block whose content is open beyond what ``or`` lists. The
  testbench checks only the sounding number and the AL in header bits 31:8.
* ``optional`` marks a block that a core or transmit reset may have lost. The
  words are exact if the block is sent.

When a block arrives, the testbench skips the optional entries whose sounding
number and AL differ from the block's header and compares the block with the
first entry that matches. An entry without ``optional`` must match. The writer
never lets header bits 31:8 repeat within a run of optional entries and the
entry that follows it, so the match is unique. A report has the bits 31:8 of
AL 0 of its sounding, so the writer counts it as that header. The alternatives
of one entry share the sounding number and the AL. A block that the output
link cuts short at a transmit reset is not counted. The run ends after the
last command, and blocks after the last expected one are not checked. These
are typically the stale ALs of a sounding whose ingest window expires during
the final drain.

Timing in the cases
~~~~~~~~~~~~~~~~~~~

The expected blocks must not depend on timing that the specification leaves
free, except where a flag says so. The writer therefore tracks the time of
every command between a lower and an upper bound. It takes an SPI frame as
11.5 to 25 us, so the testbench must keep every frame within that range, a
pilot block as 208 beats and an output block as 412 beats at 150 MHz. It also
assumes that an AL's output block starts on the link within 8 us of the AL
being resolved when the link is free. With these figures the writer:

* refuses a scenario in which a block of the ingest sounding could meet the
  end of the ingest window within 10 us;
* refuses a block that could wait for the readout of the previous sounding
  where the scenario does not plan the wait, because a full block FIFO would
  drop blocks at a time the model cannot tell;
* tracks both outcomes of a block that may or may not reach the core (one in
  the block FIFO at a receive reset, or one that arrives while the link may
  still be down), and lists every content of an output block that differs
  between them with ``or``, or marks it ``any`` beyond three alternatives;
* marks ``optional`` every block that may not have left the link at a core
  reset, with a margin of 20 us, and at a transmit reset every block that may
  have been buffered or written while the reset was held;
* leaves out every block that certainly had not started on the link when a
  core reset was asserted, with the same margin, because the reset flushes
  the output buffer;
* takes a report as written 3 us after the readout of its AL 255, holds the
  readout of the next AL until then, and lets an opening block wait until the
  stale sweep of the sounding before and the readout of the one before that
  have passed, which delays the start of its ingest window.

Cases
~~~~~

==================================  ===========================================================
Case                                Content
==================================  ===========================================================
``smoke``                           ALs 0 to 7 of one sounding with a duplicate of AL 3,
                                    then ALs 0 to 7 of the next, which makes the rest of
                                    the first stale, with counter, status and statistics
                                    reads
``crc_error``                       AL 7 of the second sounding fails its CRC and goes stale
                                    with its old state
``cut_block``                       as ``crc_error`` with AL 7 cut after 20 groups
``duplicate``                       a repeated AL and a late AL, discarded and counted
``older``                           an older block in mid-sounding and a late block of the
                                    previous sounding, discarded and counted
``first_after_reset_equal_number``  sounding 0 at power-up, and again after a core reset,
                                    where every AL restarts from its pilots
``front_end_restart``               numbers restart at 0, without and then with the
                                    first-block flag
``calibration_commit``              load, commit and swap at a frame pulse, refused writes
                                    while the commit is pending and while the old set is read
``calibration_reload_idle``         16 ALs read out, then both sets loaded, committed and
                                    swapped with no sounding open, and 16 ALs after the second
                                    swap and after a third swap
``calibration_late_block``          writes to the set of an open sounding of 8 ALs during its
                                    window and its readout, then a load with late blocks of
                                    AL 0, with the first-block flag, and AL 100 between the
                                    writes
``calibration_reload_opening``      16 ALs read out, then a load split across the opening of
                                    the next sounding, and 16 ALs after the swap
``rx_reset_mid_update``             receive reset with the block FIFO full behind an
                                    interlock stall, and a block in the first cycle after it
``core_reset_mid_update``           core reset while the stalled updates of ALs 200 to 207
                                    are released, then a sounding with AL 9 missing
``tx_reset_wrapped``                transmit reset after about 40 output blocks
``tx_reset_block_waiting``          transmit reset after AL 95 of a sounding at the raw rate,
                                    with readout ahead of the link, then ALs 96 to 255
``clock_stop``                      pilot clock stops for 2 us in AL 160, relock, and the
                                    rest of the sounding commits
``link_down_stale``                 pilot clock stops for 700 us in AL 160, so readout
                                    declares ALs 160 to 255 stale, and late blocks are
                                    discarded
``link_down_in_flight``             paced blocks with readout waiting, pilot clock stops
                                    right after AL 21, which must still commit
``overlap_link_loss``               held-back readout of a sounding with ALs 10 to 255 lost,
                                    and the next sounding loses its link after AL 7
``reg_reset_config``                register reset while a sounding is open, which keeps the
                                    configuration it latched, a window of 520 us among it
``full_sounding``                   full-length: 256 blocks at the raw rate from the channel
                                    generator at 20 dB, and 16 blocks of the next sounding
                                    1 ms later
``full_two_soundings``              full-length: two complete soundings 1 ms apart
``full_paced``                      full-length: a sounding that stops after 8 blocks,
                                    so its readout runs into the next one, which
                                    arrives in 4 bursts of 64 blocks with 48 us
                                    pauses, and a last sounding with the same bursts
``full_paced_locked``               as ``full_paced`` with the second sounding paced
                                    at one block per 2.75 us from AL 60 to 165, the
                                    pace of the output link, so every block meets the
                                    held-back readout
``full_window_max``                 full-length: a whole sounding, then one of a single
                                    block under a 650 us window, then a whole sounding
                                    at the raw rate 1 ms after it
``deadline_alarm``                  ALs 0 to 7 and a 500 us window, so AL 255 leaves late, with
                                    lane, sounding and transmit counter reads
``fault_alarms``                    every fault alarm condition: port and store refusals, a
                                    refused commit, a block dropped at a full block FIFO and an
                                    output buffer overrun cleared by a core reset
``link_alarms``                     CRC error, cut block and clock stop, each seen on the link
                                    alarm and its pin
``rx_reset_idle_cut``               receive reset after a sounding's first blocks, then the
                                    front end cuts an IDLE group and the rest commit
``board_reset_mid_traffic``         board reset while 64 ALs are read out, a block in the first
                                    receive cycle after it, then a new sounding
``core_reset_mid_readout``          core reset 30 us after ALs 0 to 63 at the raw rate, while
                                    their readout runs, then a sounding opened by AL 1 with
                                    ALs 1 to 15
``core_reset_mid_statistics``       core reset inside the update that the readout releases, as
                                    in ``core_reset_mid_update``, then ALs 0 and 1 with lane
                                    reads after them and ALs 2 to 15 without AL 5
``calibration_reset_pending``       set 1 loaded and swapped in, set 0 loaded and its commit
                                    requested, a core reset in the readout of 64 ALs on set 1,
                                    then 16 ALs on set 0 and, after a swap, 16 ALs on set 1
``reg_reset_readback``              16 ALs, then every configuration register, the alarm mask
                                    and both lane copies loaded, a sounding whose ALs 0 to 7
                                    come before a register reset and ALs 8 to 15 after it, and
                                    16 ALs 1 ms later
``report_three_sets``               two short soundings and a third that opens while the first's
                                    report waits or is written, so three report sets are bound
``report_core_reset``               as ``report_three_sets`` with a core reset while the first
                                    report waits in the output buffer, then the third sounding
                                    reopened by AL 24
``report_tx_reset_writing``         transmit reset aimed at the report writer, then three short
                                    soundings, the last binding the dropped report's set
``report_tx_reset_waiting``         as ``report_tx_reset_writing`` with the reset aimed at the
                                    report's wait for a slot, and the last sounding opened by
                                    AL 1 after its AL 0 fails the CRC
``report_tx_reset_writing_paced``   as ``report_tx_reset_writing`` with the four soundings 1 ms
                                    apart, as the specification paces them
``report_tx_reset_waiting_paced``   as ``report_tx_reset_waiting`` with the four soundings 1 ms
                                    apart
``report_reset_sweep``              core reset after a sounding's ingest and blocks right after
                                    it, while the report sets are cleared
``report_link_loss``                a layer without blocks, a clock stop that cuts AL 64 and a
                                    window that ends the sounding after AL 127
``report_full_scale``               full-scale pilots on layer 0 and rail-to-rail pilots on
                                    layer 1 of all 32 antennas, the largest report sums
``report_rx_reg_reset``             register reset while a report waits in the output buffer,
                                    then a receive reset in mid-sounding with a block in the
                                    first receive cycle after it
``window_range``                    ``INGEST_WINDOW`` written just inside and just outside each
                                    end of its range, with the read back, ``CFG_REFUSED`` and
                                    the fault alarm, and after each end a sounding of 8 ALs
                                    whose ``CORE_STALE`` is read 40 us before and after the
                                    window ends
``crc_error_next_block``            ALs 0 to k-1 of a sounding, each followed by 300 to 400
                                    IDLE groups, AL k with a bad CRC and ALs k+1 to k+7 from
                                    the next group on, k from 2 to 12
``deadline_late_take``              AL 0 of a sounding under a 650 us window and, 1,000 to
                                    1,010 us later, ALs 0 to m-1 and AL 255 of the next, m
                                    from 2 to 6
``deadline_tx_reset``               8 to 30 ALs and AL 255 at the raw rate, and a transmit
                                    reset from 500 to 650 us after the first block until
                                    1,100 to 1,200 us after it
``core_reset_rx_reset_link_alarm``  with the link up and the alarms clear, ``CTRL`` written
                                    with ``CORE_RESET``, with ``CORE_RESET`` and ``RX_RESET``,
                                    with ``CORE_RESET`` and with 0, each held 0 to 25 us
``tx_reset_last_group``             a whole sounding at the raw rate, a transmit reset held
                                    0.4 to 30 us in the last group of one of ALs 150 to 230
                                    and one held 11.6 us in the last group of the report
==================================  ===========================================================

The reset in ``report_core_reset``, ``report_tx_reset_writing``,
``report_tx_reset_waiting``, their paced variants and ``report_rx_reg_reset`` is aimed from the
writer's link estimate, with the SPI frame at its shortest (11.5 us). The
stimulus has no handle on the report state, so each expected file allows
every state that the timing bounds leave open, and the testbench should
report which one it hit. Every report case runs in the short set, the longest
(``report_tx_reset_writing`` and ``report_tx_reset_waiting``) with about
3.1 ms of link time.

The pilots come from the channel generator with 300 ns delay spread and 50 Hz
Doppler at 20 dB pilot SNR. The reset cases do not guarantee where in an
update a reset lands, because the stimulus has no handle on the core's
internal timing, so the testbench should report when a reset meets an update
lane in mid-block.
