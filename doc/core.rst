Core engine
===========

The core engine holds the channel state of every tone and moves each AL
through its sounding. It contains the block dispatcher, the per-AL table, two
update lanes, the 128-bank state memory with its fan-out and read-data trees,
the read-port arbiters, two readout readers and the output sequencer. Every
part runs on ``core_clk`` and is reset by ``rst_core``.

Lane ``p`` owns the ALs with ``al % 2 == p``. Update lane ``p``, readout
reader ``p`` and memory half ``p`` (the banks ``b`` with ``b % 2 == p``) form
one column of the design and share nothing with the other column except the
block FIFO port, the dispatcher and the per-AL table.

State memory
------------

The memory has 128 banks, each one ``PDPW16KD`` in 512 x 36 mode with its
output register. AL ``al`` lives in bank ``al % 128`` at rows
``(al / 128)*256 + tone``. Inside half ``p`` the bank index is ``al[6:1]``
and the row is ``{al[7], tone}``. The instances are named
``u_mem/g_bank[b].u_ebr`` so the floorplan can place them.

Each half has two read requesters (its update lane and its readout reader)
and one writer (its update lane). Every requester presents a registered
request ``(en, bank[5:0], row[8:0])``. The path from that register to the
bank and back is pipelined as below, and the bank number travels with the
request so that each select is a plain registered value at the stage it
steers.

=====  ===============================================================
Cycle  Read path
=====  ===============================================================
0      request register in the requester
1      quadrant copy, one per 16 banks, loaded only when addressed
2      bank register: read enable and row, one per bank, muxed between
       the two requesters
3      EBR read edge
4      EBR output register (``REGMODE = "OUTREG"``)
5      group register, 4:1 mux over 4 banks, 16 per tree
6      quadrant register, 4:1 mux over 4 groups
7      root register, 4:1 mux over 4 quadrants, data valid
=====  ===============================================================

=====  ===============================================================
Cycle  Write path
=====  ===============================================================
0      write register at the end of the update pipeline
1      quadrant copy of row, data and bank
2      group copy of row and data, one per 4 banks, and the write
       enable of each bank
3      EBR write edge
=====  ===============================================================

The read latency is 7 cycles and a write has left the write port 3 cycles
after its write register. The EBR output register is used because the
clock-to-output time of the EBR without it is 4.25 ns in the speed 8 timing
data, against 0.70 ns with it.

Each copy register loads only when its quadrant or group is addressed. This keeps synthesis from merging the copies back into
one register with a fan-out of 64 banks, and the copies that are not
addressed simply hold.

Each half has two read-data trees, one per requester, because the update
lane and the readout reader read different banks in the same cycle. The
trees are the largest LUT consumer of the core.

Update lane
-----------

The dispatcher pushes a block ``(al, slot)`` into a four-entry queue in the
lane. Three pointers walk the queue: fetch, issue and commit.

* Fetch reads the pilots of the block as 128 pairs from the block FIFO into
  an eight-pair pilot FIFO. Lane ``p`` uses the block FIFO port on the cycles
  where the core phase bit equals ``p``, so each lane gets one pair every
  second cycle, which is one tone per cycle. When the last pair has arrived
  the block's slot is marked for release.
* Issue waits two cycles after the queue head changes. The lane registers
  the new head, and the core registers the interlock, the gains and the valid
  bit of that head before the lane looks at them. The lane then waits for the
  interlock and issues one tone per cycle as long as pilots are available and
  the arbiter allows a read. An AL without a valid
  state is not read at all, and its tones need no grant.
* Commit happens in block order once the last write of the block has passed
  the bank write edge and ``sel_valid`` has returned.

Up to two blocks are in the filter pipeline at once, so the lane keeps two
gain sets and a token bit selects one per tone. Blocks are separated by at
least three idle issue cycles, which keeps ``st_start`` apart from the last
``st_valid`` of the previous block.

==========  =========================================================
Stage       Content
==========  =========================================================
issue       pilot taken, read request registered
x0          read data at the root of the tree, 7 cycles after issue
x1          multiplier inputs ``h`` and ``rho``
x2          ``rho * h``, two MULT18X18D
x3          ``t = rnd(rho*h, 17)``
x4          ``e = sat(4y - t, 18)`` and ``g``
x5          ``g * e``, two MULT18X18D
x6          ``u = rnd(g*e, 17)``
x7          ``h' = sat(t + u, 18)``, or ``4y`` without a valid state;
            write register and statistics stream
==========  =========================================================

``st_start`` is asserted for one cycle before tone 0 of each block reaches
``st_valid``. The write register of a tone is loaded 14 cycles after its read
request register, and the write reaches the bank 3 cycles later.

Readout reader
--------------

The sequencer hands reader ``p`` one AL at a time. The reader latches the
descriptor and presents it on ``rd_desc_*``, and at the same time issues the
256 state reads of the AL in tone order, at most one every second cycle on
the phase reserved for readout. The states go into an eight-entry FIFO
toward ``readout_dsp``, and a read is issued only while the FIFO has room for
it counting the reads in flight. The reader takes the next AL once the
descriptor is accepted and every read is issued, so the next window is
fetched while ``readout_dsp`` still drains the current one.

A marker follows the 256th read through the read latency and raises
``read finished`` for the interlock when the read data has arrived. For a
no-estimate AL no state is read and the marker is sent at the assignment,
so finishes are reported in AL order on each reader.

Read-port arbiter
-----------------

The core keeps a phase bit that toggles every cycle. Reader ``p`` issues only
when the phase is 0. The bank of update lane ``p`` is compared with the bank
of reader ``p`` in a register, and while the two are equal and the lane is
running a block, the reader holds its reads. The update lane is never
refused and issues in every cycle. Both requesters carry their bank down the
fan-out with the request, so the per-bank multiplexer in cycle 2 sees at most
one hit. A flag (``read_collision``) reports two hits on one bank and the
testbenches check that it never rises.

The lane has priority because it must keep pace with the pilot link, while
the reader runs up to 8 blocks ahead of the output link. The reader loses at
most one block of the lane, about 260 cycles, each time the two meet. In an
earlier version the reader had priority and the lane dropped to half rate on
a shared bank. At half rate the lane moved through the banks as fast as the
reader, so the two stayed together for about five blocks per lane. In a full
sounding at the raw pilot rate the readout trails the input by 128 ALs
near AL 240, and the block FIFO overflowed there. The top-level case
``full_two_soundings`` lost the block of AL 252 that way.

The comparison is one cycle old. This is safe because the update lane spends
at least three cycles between blocks before it reads and the reader does not
issue in the cycle after it takes a new AL, so neither reads with a stale
comparison.

Soundings and the per-AL table
------------------------------

The core follows the sounding lifecycle of the specification and the rules
recorded with the protocol models. It keeps one record per AL in registers.

===========  ====  ============================================================
Field        Bits  Meaning
===========  ====  ============================================================
``valid``    1     the AL has a state from a committed block since the core reset
``stale``    1     the last resolution was a stale declaration
``set``      3     coefficient set of the last commit
``gen``      1     resolution generation, equal to the sounding's generation
                   when the AL is resolved for it
===========  ====  ============================================================

A commit writes all four fields, and a stale declaration writes ``stale`` and
``gen`` and keeps ``valid`` and ``set``. A stale declaration reaches the table
one cycle after the dispatcher makes it, which keeps the interlock compare
out of the path to the 256 write enables. The readout sees such a resolution
a cycle later, and the dispatcher opens a sounding no earlier than two
cycles after its last declaration. The two lanes commit ALs of different
parity, and a stale declaration never meets a commit of the same AL, so the
three writers need no arbitration.

The ingest sounding ``I`` has its number, generation bit, calibration set,
the latched configuration (Doppler classes, time gains, thresholds and
window) and the time of its last accepted pilot block. The readout sounding
``R`` is ``I`` itself until a newer sounding opens. At the open, ``I``'s
number, generation, calibration set and pilot time are copied to the ``R``
registers and ``split`` is set. ``split`` clears when ``R`` has handed out
AL 255 and both readers have finished their last read, and the readout then
starts at AL 0 of ``I``. The first sounding after a core reset takes
generation 1 and every table entry starts at generation 0.

Dispatcher
~~~~~~~~~~

The dispatcher reads the header of the oldest block that it has not taken
yet (slot ``bf_head + taken``), which arrives one cycle after the slot. It
then applies the acceptance rules in order.

* A new sounding first sweeps ``in_al`` to 255 stale, then waits until both
  lanes have committed their blocks and ``split`` is clear, and then opens.
* A skipped AL is swept stale before the block goes to its lane.
* Old and duplicate blocks are counted and their slots marked for release.

Every sweep declares one AL per cycle in AL order, and each declaration waits
for its own interlock. The window timer counts microseconds of ``core_clk``
from the open and raises a request that the dispatcher serves between
blocks. The link-down declaration is served the same way, and only with
``bf_count``, the taken count and both lanes at zero, when the AL at which the
readout waits is exactly ``in_al``.

Slots are released in FIFO order. A slot becomes releasable when its block is
discarded or when its lane has read the last pilot pair, so a block held up by
the interlock keeps its slot. ``bf_count`` and ``bf_head`` are not sampled
in the cycle in which ``bf_release`` is high, because ``rx_link`` updates
them in the following cycle.

Interlock
~~~~~~~~~

Reader ``p`` counts the ALs of ``R`` whose 256th read has returned. Reads
finish in AL order on each reader, so AL ``k`` of ``R`` is finished when
``k >> 1`` is below the count of reader ``k % 2``. A resolution of AL ``k``
for ``I``, a commit or a stale declaration, may go ahead when ``split`` is
clear or AL ``k`` is finished. The lane checks it before the first state read
of a block, the dispatcher before each stale declaration. The counts clear at
the hand-over.

This point is later than the grant of the last read, which the protocol
models accept, and it costs only the read latency per AL at a conflict.

Readout sequencer
~~~~~~~~~~~~~~~~~

The sequencer holds the readout pointer ``ro_al``. It looks up the record of
``ro_al`` in two registered steps of 16 entries and hands the AL to reader
``ro_al % 2`` when the generation matches ``R``, the reader is free and the
output sequencer has a slot. ``ro_al`` moves only on a hand-out or the
hand-over, so the lookup is valid after two cycles without either and no
address compare is needed. The offer to the reader and the output
sequencer's slot check are registered as well, so the hand-out combines only
registers of the sequencer, the output sequencer and the reader. The descriptor carries the stale flag,
``noest = !valid``, the set, the calibration set of ``R`` and the slot. A
hand-out takes at least four cycles, far below the 512 cycles that an AL
spends in the interpolator.

Output sequencing
~~~~~~~~~~~~~~~~~

Block ``s`` uses slot ``s % 8`` and is assigned when its AL is handed out,
only if ``ob_free`` shows the slot free and fewer than 8 blocks are
assigned and not sent. A queue in sequence order holds the lane of each
assigned block. ``ob_commit`` is pulsed for the head once its lane has
reported ``rd_block_done``, which arrives in order per lane.

``ob_flush`` counts every assigned block that has not been sent as lost.
Blocks that the readers had handed out before the flush still finish in
``readout_dsp`` and their completions are dropped. The sequence restarts at
zero when ``ob_ready`` is high and those blocks have drained, so that no late
write of a dropped block can land in a slot of the new sequence.

The deadline watch records the sequence number of AL 255 of each sounding
that accepted at least one pilot block, with the time of its last accepted
block. When ``ob_sent`` shows that block sent more than 1,000 us later,
``deadline_miss`` pulses and the counter advances. A transmit flush cancels
the watch.

Resets and flushes
------------------

A core reset clears every register of the engine: no sounding, the valid,
stale, set and generation fields of every AL, the lane queues, the readers,
the output sequence and the counters. The state memory keeps its contents but
no AL is read until it has committed again.

A block FIFO flush (``bf_flush_pending``) stops the dispatcher from taking
blocks. Lanes go on reading the pairs of the blocks they hold. ``bf_core_idle``
is high once the flush has been seen for a cycle, the dispatcher is idle, no
push to a lane is pending and neither lane holds a block. The taken count and
release marks clear while it is high, because the flush drops every slot.

A block that the dispatcher holds counts as started, so the flush also waits
for a block whose stale sweep waits for the interlock. That can take most of
a sounding's readout, and the receiver refuses blocks for as long, so every
block that arrives meanwhile is lost. The push to a lane is registered, and
``bf_core_idle`` must include it. Without it ``bf_core_idle`` rose for one
cycle after the hand-off of such a block to an empty lane, and the lane then
read the pilots of a flushed slot.

A transmit flush is handled by the output sequencer as above. Readout goes on
with the next AL.

Interfaces
----------

The ports follow the unit interfaces, with the lane ports of the statistics
and readout units split into ``_0`` and ``_1`` copies. The engine adds these
decisions.

* ``st_t_snr`` and ``st_t_ds`` (``T_DS0`` in bits 10:0) are one set for both
  statistics units, latched at the open.
* ``cfg_rho`` and ``cfg_g`` carry class ``d`` in bits ``18d+17:18d``. Bit 17 of
  each gain must be zero, as the host stores it.
* ``st_start`` comes one cycle before tone 0 and never with ``st_valid``. A
  new block may start while ``stats_select`` is still forming the result of
  the previous one, and ``sel_valid`` must return in block order.
* ``bf_rd_en`` may be high while ``bf_flush_pending`` is high, for blocks the
  lanes already hold. Headers are read and slots released only with
  ``bf_ready`` high and no flush pending.
* ``rd_block_done`` must follow every accepted descriptor, also after
  ``ob_flush``, and ``ob_free`` must not depend on writes.
* The counters are 32 bits and wrap. ``cnt_sent`` counts ``ob_sent`` steps
  while ``ob_ready`` is high and no transmit flush is being handled. In the
  first cycle after a core reset and while ``ob_ready`` is low, ``ob_sent`` is
  followed without counting, because its count restarts at zero then.
* ``cal_in_use`` marks the set of ``I``, the set of ``R`` and the set of every
  assigned block that has not completed in ``readout_dsp``.

Verification
------------

``tb/unit/core/run`` lints the unit with Verilator ``-Wall``, compiles it
with Icarus, and runs three testbenches. It exits non-zero when a build fails,
a testbench prints an error or the pass line is missing. The block RAM model
is ``sim/models/PDPW16KD.v``.

* ``tb_core_x`` (Icarus, four-state) holds the engine idle after reset and
  checks that no control output or counter is unknown.
* ``tb_core_datapath`` connects the state memory, both update lanes and both
  readers with a stub arbiter. It checks every ``h'`` on the statistics
  stream against the time update of the specification, every state read back,
  and the commit sets. AL 130 is updated while AL 2 is read from the same
  bank, and the ALs reach every quadrant of both halves, with back-to-back
  blocks and reads across quadrants.
* ``tb_core_engine`` drives the whole engine with stand-ins of the block FIFO,
  ``stats_select``, ``readout_dsp`` and the output buffer. A reference follows
  every commit of the engine. Each AL handed to a reader is compared with the
  reference at that moment (stale flag, no-estimate flag, set, all 256
  states), and the checks below run in every cycle.

The cycle checks of ``tb_core_engine`` are:

* no AL is committed twice in one sounding, while a reader reads it, or after
  the readout has taken it;
* ``bf_core_idle`` is never high while a lane holds a block or a block that
  the dispatcher took is neither committed nor discarded;
* no pilot pair is read from a slot after its release or a flush;
* the update lane never waits for a read, a reader is refused for fewer than
  160 readout cycles in a row, and no bank port sees two reads in one cycle;
* descriptors come in AL order per lane, slots are free when used and commits
  name a written slot;
* ``st_start`` never meets ``st_valid``, tones come in order and the
  thresholds match the configuration.

==============================  ================================================================
Scenario                        What is checked
==============================  ================================================================
sounding 100                    7 ALs with exact states, the rest stale by the window
sounding 101                    AL 1 skipped keeps its old state with the stale flag
sounding 102, interlock         update of AL 0 waits while the readout of 101 is held at AL 0,
                                AL 1 goes ahead
sounding 102, conflict          update of AL 2 while the readout reads AL 130 of 101
soundings 103, 104              next-sounding stale, an old and a duplicate block
sounding 105                    link-down stale with nothing in flight, later block discarded
sounding 106                    block FIFO flush while lane 0 updates, queued blocks finish,
                                unread blocks are dropped
sounding 107                    output buffer flush during readout, blocks counted lost
soundings 108, 109              next sounding while lane 0 still holds the only block
sounding 110                    link down while the waiting AL is in a lane
sounding 111                    link down while a block waits in a lane queue
soundings 1000, 0, 2000, 1      restart with the first-block flag, a restart whose flagged
                                block is lost
sounding 114                    readout held back 1.1 ms, one deadline miss
sounding 117                    56 blocks back to back in all quadrants and a full-rate
                                readout, update time per block and readout time per AL
soundings 115, 116              core reset during an update, no-estimate restart
sounding 119                    second core reset with every generation bit at 1
soundings 120, 121              a reader takes AL 130 while lane 0 updates AL 2
soundings 122, 123              block FIFO flush while AL 200 waits in the dispatcher behind
                                the readout, AL 200 committed before the acknowledge,
                                the queued blocks dropped
==============================  ================================================================

The longest wait of a reader behind its update lane is 129 readout cycles
(258 cycles), and the testbench fails if no reader ever waits.
Sounding 117 measures 260 cycles per block and lane for the update, against
the 277 that the pilot link allows at its raw rate, and at most 514 cycles
per AL for a reader, against the 521 of the specification.

The scenarios cover the tests that the protocol models derive from their
counterexamples, except the ones that need the pilot link (corrupted blocks
and a stopped clock), which belong to the top-level testbench. Here a lost
block is simply not pushed into the stand-in FIFO.

Timing and resources
--------------------

We time ``core_engine`` alone, out of context, at 133 MHz, a third above the
100 MHz core clock, because the full device takes that margin back.
``tb/unit/core/timing`` runs Yosys (``read_slang`` and ``synth_ecp5``) and
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static --freq 133``. The black-box file of the Yosys ECP5 library is read as
a library so that ``read_slang`` knows the ``PDPW16KD`` parameters. The
placement is unconstrained, so the EBRs go wherever the placer puts them.
The runs below used the default seed, and a run takes 20 to 25 minutes, most
of it in the router.

====  ================================================  ======  ======  ======  ==================================================
Run   Change                                            fmax    LUT4    FF      Critical path
====  ================================================  ======  ======  ======  ==================================================
1     first complete engine                             109.9   16,513  12,325  output sequencer count subtract, slot check, hand-out
                                                                                to the reader, reader load enables
2     slot check registered, stale write registered,    119.8   16,869  12,356  ``ro_al`` through the 256:1 record lookup
      lane head registered
3     record lookup in two steps of 16, no address      151.3   16,335  12,449  dispatcher stale step into ``in_al`` and the
      compare on the lookup, parity-specific valid                              registered stale address
      lookup
4     ``ob_sent`` followed after reset, two threads     129.1   16,304  12,450  hand-out from the sequencer through the reader
                                                                                and back into ``ro_al``
5     offer to the reader registered                    161.1   16,365  12,451  hand-out into the deadline watch of the output
                                                                                sequencer
====  ================================================  ======  ======  ======  ==================================================

fmax is in MHz after routing. Runs 1 to 3 used one thread of the placer and
router, runs 4 and 5 two, as ``tb/unit/core/timing`` does. Run 4 changed one
register in the output sequencer against run 3 and still lost 22 MHz, so the
figure moves by that much with the placement alone. Every run uses 128
DP16KD (the packed ``PDPW16KD``), 8 MULT18X18D and 82 distributed-RAM slices
(the pilot and state FIFOs). Before run 1 the state memory alone placed at 107 MHz without
the EBR output register, limited by the EBR output to the group multiplexer,
and routed at 134 MHz with it.

The last run, on the RTL as it stands, reports this path:

.. code-block:: text

   Info: Max frequency for clock 'clk': 161.13 MHz (PASS at 133.00 MHz)
   Info:   clk-to-q  0.40  0.40 Source ob_ready.Q
   ...
   Info:      setup  0.00  6.21 Source cnt_deadline.CE
   Info: 1.49 ns logic, 4.72 ns routing

Runs 3 and 4 show that the figure moves by about 20 MHz with the placement,
so the margin over 133 MHz is smaller than the last figure suggests. Only one
seed was run for each change. The lane priority in the read-port arbiter came
after run 5 and has not been timed after routing. It adds an AND of two
registers to the reader's issue enable. With the block RAMs instantiated as
``DP16KD``, placement estimated 100.1 MHz for the engine with the lane
priority and 121.0 MHz without it. Without it the engine routed at
136.4 MHz, limited by the EBR output into the group multiplexer (4.10 ns
clock to output). The routed figure with the lane priority is still to be
taken, so the change may cost timing margin.

The timing-critical structures are these.

* The EBR output. Without the output register the EBR alone takes 4.25 ns,
  so the output register is used and the trees start from it.
* The read-data trees. They are registered after every 4:1 stage, and each
  select is carried with its request, so the trees never decode a select.
* The per-AL table. It is 256 entries of registers, read by the sequencer in
  two registered steps and by each lane for the valid bit of its head only,
  and written by three writers whose decode starts from registers.
* The hand-out from the sequencer to a reader. It loads about 70 registers in
  the reader, so every term of its condition comes from a register.

The engine uses about 16,400 LUT4 against the 15,000 of the budget for two
update lanes and the banked memory. The four read-data trees take about
6,000 of them (four trees of 36 bits with 21 4:1 stages each) and the
per-bank address multiplexers about 1,200. We record the overrun and do not
trim logic for it.

Planted faults
~~~~~~~~~~~~~~

Each check was seen to fail on a copy of the RTL with one planted fault. The
runs were made by hand. The rows for the reader ignoring the arbiter and for
``bf_core_idle`` were run after the update lane took priority in the arbiter.
The other rows were run before that change and were not repeated.

============================================  ================  =============================================
Fault                                         Testbench         Result
============================================  ================  =============================================
interlock always free                         engine            fails, commit during the readout of the AL
no rounding of ``rho * h``                    datapath          fails, ``h'`` off by one
reader ignores the arbiter                    engine            fails, two reads on one bank port
``bf_core_idle`` without the pending push     engine            fails, ``bf_core_idle`` high with a started
                                                                block, wrong ``h'`` of AL 200 in sounding 123
generation bits kept at core reset            engine            fails, AL handed out before it was resolved
root tree select taken at request time        datapath          fails, wrong states across quadrants
open without waiting for the lanes            engine            fails, a block of the old sounding is updated
                                                                under the new one
reader issues in the cycle it takes an AL     engine            fails, two reads on one bank port
link-down stale without the in-flight terms   engine            passes, see below
commit before the last write has retired      engine            passes, see below
============================================  ================  =============================================

The last two faults are not visible at full size. The link-down declaration
also needs ``in_al`` to equal the waiting AL and the dispatcher to be idle,
and with a block in a lane or held by the dispatcher ``in_al`` is already
past it, so the removed terms are redundant. A commit that precedes the
retirement of the last write by up to 3 cycles cannot be seen either,
because the readout reads tone 0 first and tone 255 about 500 cycles later.
Both terms stay in the RTL because the protocol models require them.

Open points
-----------

* The tests that need the pilot link (corrupted blocks, a stopped clock and
  the relock time) and the full-length rates belong to the top-level
  testbench.
* ``stats_select`` must accept a new block while it forms the result of the
  previous one. A unit that cannot would cost up to 40 cycles per block and
  the update lanes would then fall behind the pilot link at its raw rate.
* The deadline watch covers one sounding at a time. A second watch would be
  needed only if the readout ran more than 248 blocks ahead of the link.
