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

The memory has 128 banks, each one block RAM in 512 x 36 mode with its
output register. The wrapper ``ebr_512x36`` instantiates it as ``DP16KD`` in
the 36-bit form that Yosys itself uses, with port A writing and port B
reading. Bits 17:0 of the read word leave on ``DOA`` through the port A
output register, so both ``REGMODE_A`` and ``REGMODE_B`` are ``OUTREG``. AL ``al`` lives in bank ``al % 128`` at rows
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
after its write register. The EBR output register is used because nextpnr
times the EBR output at 4.10 ns after the clock without it, against 0.74 ns
with it. With ``REGMODE_A`` left at ``NOREG`` only bits 35:18 were
registered, and nextpnr timed ``DOA`` at 4.10 ns.

Each copy register loads only when its quadrant or group is addressed. This keeps synthesis from merging the copies back into
one register with a fan-out of 64 banks, and the copies that are not
addressed simply hold.

Each half has two read-data trees, one per requester, because the update
lane and the readout reader read different banks in the same cycle. The
trees are the largest LUT consumer of the core.

Update lane
-----------

The dispatcher pushes a block ``(al, bin, slot)`` into a four-entry queue in
the lane. Three pointers walk the queue: fetch, issue and commit.

* Fetch reads the pilots of the block as 128 pairs from the block FIFO into
  an eight-pair pilot FIFO. Lane ``p`` uses the block FIFO port on the cycles
  where the core phase bit equals ``p``, so each lane gets one pair every
  second cycle, which is one tone per cycle. When the last pair has arrived
  the block's slot is marked for release.
* Issue waits two cycles after the queue head changes. The lane registers
  the new head and its bin in the same cycle as its issue pointer, and the
  core registers the interlock, the gains and the valid bit of that head
  before the lane looks at them. The valid bit takes both cycles: the core
  copies the head AL first and then reads its bit from the lane's own copy
  of the valid bits in the per-AL table. The lane
  then waits for the interlock and issues one tone per cycle as long as
  pilots are available. The arbiter never refuses it. An AL without a valid
  state is not read at all.
* Commit happens in block order once the last write of the block has passed
  the bank write edge and ``sel_valid`` has returned. The lane registers
  ``sel_valid`` and ``sel_set`` on arrival, and the busy and room flags that
  it gives the dispatcher are flops loaded from the next pointer values.

The gains of a block are ``rho`` of its class and ``g`` of its class in its
bin. The core selects them in the two cycles after the lane loads its head.
In the first it registers, for each lane, the ``g`` of every class in the
head's bin (``G_d`` for bin 0 and class 3, ``G_d_k`` otherwise), selected by
the lane's own ``head_bin`` register, next to the class lookup from
``head_al``. In the second it registers the gain of the head's class in
``lane_g``. Each step is one 4:1 select, so a detour of the route from the
lane to the gain registers still fits the cycle. In run 9 of the timing
closure record, seed 2 missed ``core_clk`` on the earlier form, which made
both selects in the second cycle (10.80 ns, 9.68 ns of it routing).

``lane_g`` is loaded in the same cycle and from the same head as before, so
each block still gets the gain of its own class and bin. The only change is
that ``latched_g`` is sampled one cycle earlier, together with the class of
the head. The configuration
is latched two cycles after an open, the first head of a sounding is loaded
four cycles after the open at the earliest, and an open waits until both
lanes are empty, so the gains of a block never change in the extra cycle.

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

The sequencer hands reader ``p`` the ALs of its lane in AL order. The reader
holds up to two of them, one in its descriptor register and one in its read
stage, and an AL may sit in both at once.

* The descriptor register presents the AL on ``rd_desc_*`` until
  ``readout_dsp`` takes it. It frees in the cycle of the take, while the reads
  of that AL go on.
* The read stage issues the 256 state reads of one AL in tone order. An AL
  that arrives while the reads of the one before are still being issued waits
  in the next-read register and starts in the cycle after the last read of
  the one before.
* ``hand_ready`` is a register, computed one cycle ahead. It is high when
  the descriptor register and the next-read register are both empty, and low
  in the cycle after every hand-out.

``readout_dsp`` takes a descriptor when the AL before it becomes its current
AL, and then loads the 128 taps of the new AL, which takes about 130 cycles.
With the descriptor register free as soon as the descriptor is taken, the
next AL of the lane is handed out while the reader still reads the current
one, so its taps are loaded long before they are needed. Its reads start
about 60 cycles before the current AL takes its last state, and its first
eight states are waiting when ``readout_dsp`` issues the last word of the
current AL. A lane then takes 514 cycles per AL, the length of the output
block (see Readout pace below).

The earlier reader took a new AL only when its descriptor had been taken and
every read had been issued. The descriptor then reached ``readout_dsp`` only
about 60 cycles before the end of the current AL, the tap load ran past it
and ``readout_dsp`` idled for about 76 cycles per AL. The engine testbench
did not show this because its stand-in accepts descriptors at once.

Reads go into a state FIFO toward ``readout_dsp``, and a read is issued only
while the FIFO has room for it counting the reads in flight (``room``, a
register). The FIFO holds 512 states in one block RAM (``ebr_512x36`` with
its output register), followed by four registers that present the head state
to ``readout_dsp``. The block RAM answers two cycles after a fetch, and each
fetch reserves one of the four registers, so the FIFO can pass one state per
cycle. A state written in one cycle can be fetched from the next. After an
AL starts, the reader waits one cycle (``settle``) before its first read, so
the arbiter compare has seen the new bank. Reads are issued in every cycle
that the arbiter gives the reader, described below.

The reader reads one state per cycle and ``readout_dsp`` takes one every
second cycle, so a reader that is not held runs ahead of the interpolator by
up to 512 states, two whole ALs. When the arbiter holds it for an update
block of 258 cycles, ``readout_dsp`` takes 129 states from that lead and
does not wait. The earlier reader issued on every second cycle into an
eight-entry FIFO, the same rate at which ``readout_dsp`` takes states, so it
was only about 24 states ahead and every hold delayed the AL by about 200
cycles.

A marker follows the 256th read through the read latency and raises
``read_finished`` for the interlock when the read data has arrived. For a
no-estimate AL no state is read, and the marker is sent when the AL starts,
which is after the last read of the AL before, so finishes are reported in AL
order on each reader.

Read-port arbiter
-----------------

Each half has one read port per bank and two requesters, update lane ``p``
and reader ``p``. The lane has priority and is never refused. The reader may
issue in any cycle and waits while the lane reads the bank of the reader's
AL. Both requesters carry their bank down the fan-out
with the request, so the per-bank multiplexer in cycle 2 of the read path
sees at most one hit. A flag (``read_collision``) reports two hits on one bank
and the testbenches check that it never rises.

The rule is stated here per cycle ``t``.

=====================  ==========================================================
Term                   Value in cycle ``t``
=====================  ==========================================================
``head_al(t)``         the lane's current AL of cycle ``t-1`` (a register)
``L(t)``               the lane is in RUN and its block has a valid state, so
                       every tone it takes is read
``hold(t)``            ``reading(t-1)`` and ``L(t)`` and
                       ``reading_al(t-1)[6:1] == head_al(t-1)[6:1]``
``reader_phase(t)``    ``!hold(t)``, one register
reader issue           ``reading(t) && !settle(t) && reader_phase(t)`` and room
                       in the state FIFO
lane issue             RUN and a pilot waiting, read only with ``L(t)``
=====================  ==========================================================

``reader_phase`` is loaded in cycle ``t-1`` from the bank compare of cycle
``t-1`` and the lane's next-cycle read state
(``reads_next``), so the reader's issue enable starts from one flop and no
compare logic. The lane computes ``reads_next`` from its own registers: it is
high in CHECK when ``head_go`` and the valid bit are both high, and in RUN
while the block has a valid state and tone 255 is not being taken.

A lane block runs through these cycles. ``s`` is the first cycle in IDLE with
a block at the queue head.

=====  =======  ================================================================
Cycle  State    Effect on the reader
=====  =======  ================================================================
s      IDLE     ``head_al`` holds the new AL
s+1    WAIT     the core's copy of ``head_al`` holds the new AL
s+2    CHECK    ``lane_go`` and the valid bit of the new AL are registers; with
                ``head_go``, ``reads_next`` is the valid bit
s+3    RUN      first tone taken; ``hold`` is set if the reader reads the bank
e      RUN      tone 255 taken, ``reads_next`` low
e+1    IDLE     ``hold`` clear, the reader may issue
=====  =======  ================================================================

CHECK repeats while the interlock keeps ``head_go`` low, and RUN stretches
while no pilot is waiting. ``hold`` stays set for the whole block either way.
A reader AL starts in cycle ``a``, spends cycle ``a+1`` in ``settle`` and
issues its first read in cycle ``a+2`` at the earliest, where ``hold`` comes
from the compare of cycle ``a+1`` on the new AL.

The one-cycle-old compare is never acted on with a stale bank. The reader's
AL has not changed since cycle ``t-1`` when it issues in ``t``, because of
the settle cycle. The lane's AL is fixed from ``s`` until ``e``, so
``head_al(t-1)`` is the lane's current AL throughout RUN. A lane read in
cycle ``t`` therefore always has ``L(t)`` and the right compare behind it, and
the reader cannot issue to that bank in the same cycle. The lane's last read
request is registered in ``e+1`` and the reader's first one in ``e+2`` at the
earliest.

A block whose AL has no valid state reads nothing, so ``L`` is low for it and
the reader is not held. The earlier rule held the reader on ``running``
alone, and a no-estimate block, which is every block of the first sounding
after a core reset, stopped its reader for about 257 cycles without any read
to protect. The earlier rule also formed the hold as an AND of the compare
register and the lane's RUN state in the issue enable. The rule above gives
the same cycles for every block with a valid state.

The lane has priority because it must keep pace with the pilot link, while
the reader runs up to 8 blocks ahead of the output link. The reader loses at
most one block of the lane, about 260 cycles, each time the two meet, and
the states that it has read ahead cover that time. In an
earlier version the reader had priority and the lane dropped to half rate on
a shared bank. At half rate the lane moved through the banks as fast as the
reader, so the two stayed together for about five blocks per lane. In a full
sounding at the raw pilot rate the readout trails the input by 128 ALs near
AL 240, and the block FIFO overflowed there. The top-level case
``full_two_soundings`` lost the block of AL 252 that way.

Soundings and the per-AL table
------------------------------

The core follows the sounding lifecycle of the specification and the rules
recorded with the protocol models. It keeps one record per AL in
distributed RAM.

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
``gen`` and keeps ``valid`` and ``set``. A commit reaches the table one cycle
after the lane makes it and a stale declaration two cycles after the
dispatcher makes it, each with the generation of the cycle in which it was
made. The readout sees a resolution a cycle after the write. A lane never
looks up the valid bit of an AL whose last commit is still in these
registers, because its interlock holds it until the readout has read that
AL, which needs the resolution first.

The table is split into 16 blocks of 16 entries, one per lane and group of
32 ALs (block ``(p, g)`` holds the ALs with ``al[0] = p`` and
``al[7:5] = g``). Lane ``p`` commits only ALs of parity ``p``, so each block
has one commit writer, taken from the commit copies of its group. Each block
has three RAMs of 16 entries:

================  =====  ============================  ============================
RAM               Bits   Written by                    Read by
================  =====  ============================  ============================
``valid_set``     4      commits                       the readout lookup
``gen_stale``     2      commits, stale declarations   the readout lookup
``valid_copy``    1      commits                       lane ``p``'s valid lookup
================  =====  ============================  ============================

Keeping ``valid`` and ``set`` apart from ``gen`` and ``stale`` means that no
write has to read the entry first. A stale declaration and a commit of the
same parity can meet in one cycle. On the same AL the commit wins, as the
order of the writers requires, and on another AL the declaration waits one
cycle in ``stale_wait``. Declarations come at most every second cycle and a
lane commits once per block, so the waiting write always lands in the next
cycle, and a simulation check fails if a second declaration or a second
commit ever meets it. The wait only delays the readout's resolution of that
AL by a cycle.

The RAMs cannot be reset. For 16 cycles after a core reset the blocks write
zeros to every entry, and ``take`` waits for that sweep as it waits for the
statistics units' clearing, which lasts longer.

The ingest sounding ``I`` has its number, generation bit, calibration set,
the latched configuration (Doppler classes, time gains, thresholds and
window), the take time of its last accepted pilot block and its deadline
watch flag. The readout sounding ``R`` is ``I`` itself until a newer
sounding opens. At the open, ``I``'s number, generation, calibration set,
pilot time and watch flag are copied to the ``R`` registers and ``split``
is set. The window is latched at the open and the
rest of the configuration one cycle later. ``split`` clears when ``R`` has handed out
AL 255 and both readers have finished their last read, and the readout then
starts at AL 0 of ``I``. The first sounding after a core reset takes
generation 1 and every table entry starts at generation 0.

Report sets
~~~~~~~~~~~

Each sounding binds one of the three report sets of the statistics units when
it opens, in rotation from set 0 after a core reset. ``I`` and ``R`` each keep
their set, and ``R`` takes ``I``'s at the open like the other fields. Every
block that a lane updates belongs to ``I``, because a sounding opens only with
both lanes idle, so ``st_set`` is ``I``'s set for both lanes. The output
sequencer takes ``R``'s set and number with the assignment of AL 255.

A set is busy from its binding until the output sequencer frees it, and the
opening waits while the next set is busy. A simulation check reports an
opening that finds its set busy, which the sequence of soundings rules out:
the fourth sounding opens only after the third's updates, which waited for
the readout of the second, whose blocks follow the first sounding's report.
The readiness of the next set is registered, so an opening uses a flag one
cycle old. No opening comes within a cycle of another opening or of a free.

After a core reset the statistics units clear all three sets, which takes
384 cycles, and ``clear_busy`` is high meanwhile. ``take`` waits for a
registered copy of it, so the update lanes receive no block until the sweep
is done. The engine ignores ``clear_busy`` after that, because a set freed in
normal operation is cleared long before it is bound again.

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
``link_aligned`` low, ``bf_count``, the taken count and both lanes at zero,
when the AL at which the readout waits is exactly ``in_al``. The rule does
not use ``link_up``, which also falls on a CRC error while the receiver
stays aligned and stays low until the next block has passed its CRC. That
block can already be on the wire, and a declaration then would cost it and
the blocks behind it.

That condition is registered in ``D_IDLE`` and acted on in the next cycle,
in which ``bf_count`` is checked again, and the declaration is made a cycle
later in ``D_LINK`` as before. Unregistered, the condition ran from the
readout pointer through the lookup, the reader select and the AL compare into
the dispatcher state, the slowest ``core_clk`` path of seed 1 in run 9 of the
timing closure record (9.32 ns). The registered decision is the one that the
unregistered rule makes in the cycle in which it is acted on, because every
term but the link itself holds in between.

* ``taken``, ``in_al`` and ``split`` change and a lane receives a block only
  through a dispatcher action. Every action in ``D_IDLE`` leaves it, so the
  dispatcher has not acted in the cycle in which the condition was
  registered. A block pushed just before stays in ``taken`` until its lane
  has read its pilots.
* ``ro_al`` and ``hand_ready`` change only with a hand-out, and none is
  offered while the record of ``ro_al`` has another generation. Only a
  commit or a declaration of ``ro_al`` can change that record, and with
  ``in_al`` at ``ro_al`` and ``split`` clear neither is pending.
* A lane that is not busy stays so without a push.
* ``link_aligned`` can rise again, but a block takes microseconds to
  arrive, and the earlier rule also declared a cycle after it sampled the
  link.
* ``bf_count`` can rise when a block that was finished before the loss
  passes the pointer synchronizer. The second check covers it, and that
  block is then taken instead.

The condition is not registered outside ``D_IDLE``, so a declaration is not
repeated in the cycle after ``D_LINK``, before ``in_al`` has moved past
``ro_al``.

The spread bin of the block (bits 1:0 of the AL's stored set) is read while
the dispatcher holds the block and goes into the lane queue with it. Every
commit writes bits 1:0 of its set to a 128 x 2 distributed RAM of its lane as
well as to the table, and ``held_bin`` is registered from the RAM of
``held_al``. It is read from the first cycle of ``D_SKIP`` on, and the push
comes two cycles later at the earliest. The set of the held AL cannot change
in that time. It is only written when a block of that AL commits, the block
of the sounding before committed before this sounding opened, and a second
block of the AL in this sounding is discarded.

The RAM is not cleared by a core reset, so after a reset it can hold a bin
other than 0 for an AL whose set reads 0 in the table. That AL has no valid
state, its first block takes ``h' = 4y`` whatever the gain, and its commit
writes the RAM again. A lookup in the table itself, in two registered steps
of 16 entries like the readout lookup, used about 400 LUT4 more (15,581
against 15,195 after synthesis of the engine alone).

The set is not read at the lane head, because a 128:1 select of the set in
front of the gain select does not fit the one cycle from ``head_al`` to
``lane_g``. The estimator change item Q4 of the design review measured
8.5 ns for the two selects in a module alone.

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
``ro_al`` in two registered steps (16 RAM blocks, then one of them) and hands the AL to reader
``ro_al % 2`` when the generation matches ``R``, the reader shows
``hand_ready`` and the output sequencer has a slot. ``ro_al`` moves only on a hand-out or the
hand-over, so the lookup is valid after two cycles without either and no
address compare is needed. The offer to the reader and the output
sequencer's slot check are registered as well, so the hand-out combines only
registers of the sequencer, the output sequencer and the reader. The
descriptor carries the stale flag, ``noest = !valid``, the set, the
calibration set of ``R`` and the slot. A hand-out takes at least four
cycles, far below the 514 cycles that an AL spends in the interpolator.

Two parts of ``ro_al`` have kept copies of their own, each a register that
follows ``ro_al`` at the hand-outs and returns to AL 0 at the hand-over.

* ``table_read_al`` is ``ro_al[4:1]``, so it steps at the hand-outs of odd
  ALs. It addresses the 32 readout RAMs of the 16 table blocks in the first lookup
  step, so their read addresses are not loads of ``ro_al``.
* ``ro_lane`` is ``ro_al[0]`` and selects the reader at the hand-out, so the
  hand-out starts from a flop that can be placed beside the readers. The
  dispatcher keeps using ``ro_al`` itself.

In run 9 of the timing closure record the hand-out from ``ro_al[0]`` was the
slowest ``core_clk`` path of seed 3 (9.66 ns, 8.54 ns of it routing). A
simulation check compares both copies with ``ro_al`` in every cycle.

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
zero once those blocks have drained, and assignments resume when ``ob_ready``
is high, so that no late write of a dropped block can land in a slot of the
new sequence.

The first block of the new sequence is started before ``ob_ready`` returns,
so that its header is at the port in the first cycle of ``ob_ready``.

* Once the assigned blocks have drained, the output sequencer restarts its
  sequence at zero and raises ``can_start`` (a register, gated by
  ``ob_ready`` low).
* The readout sequencer then hands ``ro_al`` to its reader as usual but
  does not assign it, and sets ``ro_early``. ``rd_hold`` of that lane is
  ``ro_early`` with ``ob_ready`` low.
* ``readout_dsp`` loads the taps and the first states, issues the header
  and keeps it at the port with ``ob_we`` high.
* In the first cycle of ``ob_ready`` the early AL is assigned slot 0 without
  a second hand-out, and the output buffer takes the header. The assignment
  and the end of the hold fall in the same cycle, so a later flush finds the
  block assigned and counts it lost like any other.

The first write is in the first cycle of ``ob_ready`` only when this
hand-out comes early enough for the lane to bring the header to the port,
as the specification's section Resets gives it. Otherwise the header is taken
when it arrives, which is still earlier than a hand-out after the flush.

The quality report is block 257 of each sounding whose readout passes
AL 255. The assignment of AL 255 makes it due and latches the sounding's
number and report set, and from the next cycle ``can_assign`` is low for
every AL until the report is written. The report takes the next slot under
the same slot and count check as an AL, and its queue entry is on lane 1 with
no calibration set. A count of the lane 1 blocks that are assigned and not
done starts ``report_start`` once it reaches zero, so the writer follows
lane 1's ``rd_block_done`` of AL 255. The next ``rd_block_done`` of lane 1
is the report's own. It ends the hold, and the report then commits in
sequence like any block. ``free_valid`` frees its set in the cycle of its
``ob_commit``.

===============================================  ======================================
Event                                            Cycle
===============================================  ======================================
assignment of AL 255                             ``A``
report due, ``can_assign`` low                   ``A + 1``
report takes its slot                            ``A + 2``, or later while the slot
                                                 is not free
lane 1 ``rd_block_done`` of AL 255               ``D``
``report_start`` (``S``)                         ``D + 2``, at the earliest ``A + 4``
first report word at the output buffer port      ``S + 7``
lane 1 ``rd_block_done`` of the report           ``S + 267 + L`` with free statistics
                                                 ports, ``L`` the read latency
``can_assign`` high again                        the cycle after
===============================================  ======================================

The writer reads one entry a cycle while the statistics ports are free. A
read that a port refuses costs two cycles, so ports that refuse 35 % of the
cycles stretch the report to 520 to 555 cycles (unit testbench of the report
path, latencies 2 and 5).

The deadline watch records the sequence number of AL 255 of each sounding
that accepted at least one pilot block, with the time at which the
dispatcher took its last accepted block from the block FIFO. The dispatcher
notes the time of every take in ``held_us`` and copies it to the sounding
when it hands the block to its lane, so a wait in the dispatcher (behind a
skip sweep and its interlocks, for example) counts against the sounding.
When ``ob_sent`` shows AL 255 sent more than 1,000 us after the take,
``deadline_miss`` pulses and the counter advances. The watch is armed a
cycle after the assignment and its decision is registered, so the pulse
comes two cycles after the send is seen. A watch still pending when the
next sounding's AL 255 is assigned is checked once more before the new one
replaces it.

A transmit flush cancels the watch of every sounding whose clock runs at
the flush, including one whose AL 255 is still to be handed out. The output
sequencer holds ``flush_hold`` from the flush until the blocks assigned
before it have drained and ``ob_ready`` has returned. While it is high the
armed watch clears, and so do the watch flags of ``I`` and ``R``
(``watch_i``, ``watch_r``), which the assignment of AL 255 passes on. A
block taken before ``flush_hold`` falls and handed to its lane after that
carries ``held_cancel`` and leaves its sounding's flag clear. A block taken
later starts a new watch, so a sounding that accepts blocks after the flush
is watched from its last one as usual. The counter still advances at most
once per sounding.

Resets and flushes
------------------

A core reset clears the control state of the engine: no sounding, the valid,
stale, set and generation fields of every AL, the lane queues, the readers,
the output sequence and the counters. The state memory keeps its contents but
no AL is read until it has committed again.

The data words of the engine take no reset. Among them are the held block's
number, AL and take time, the number and pilot times of the soundings, the
ingest window, the latched configuration, the AL and generation of a stale
declaration, the looked-up record of ``ro_al`` and the lane heads. Each is
loaded by the step that starts its use and is read only behind a state or
flag that the reset clears, so an old value can sit in it through a reset.
The block FIFO slot and pair addresses (``bf_hdr_slot``, ``bf_rd_slot``,
``bf_rd_pair``) keep their reset, because the four-state testbenches require
every engine port to be known from the reset on. ``held_slot`` keeps it as
well, because synthesis shares its flops with ``bf_hdr_slot``.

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
with the AL after the last one handed out, which is started while the flush
runs.

A transmit flush drops the report that is due or assigned and not yet
committed, frees its set in the cycle after ``ob_flush`` and ends the hold
of a report that had no slot yet. A due report without a slot is counted
lost with the assigned blocks. A report that already has a slot still runs
through the writer and lane 1, as an AL handed out before the flush does,
because its queue entry drains on its ``rd_block_done``. A core reset drops
every report that is not committed, and the statistics units clear all sets.

Interfaces
----------

The ports follow the unit interfaces, with the lane ports of the statistics
and readout units split into ``_0`` and ``_1`` copies. The engine adds these
decisions.

* ``st_t_snr`` and ``st_t_ds`` (``T_DS0`` in bits 10:0) are one set for both
  statistics units, latched one cycle after the open with the gains and
  Doppler classes.
* ``cfg_rho`` carries class ``d`` in bits ``18d+17:18d``. ``cfg_g`` carries 13
  entries of 18 bits, entry ``e`` in bits ``18e+17:18e``: ``G_d`` in entry
  ``d`` and ``G_d_k`` in entry ``3d + k + 3``. Bit 17 of each gain must be
  zero, as the host stores it.
* ``st_start`` comes one cycle before tone 0 and never with ``st_valid``. A
  new block may start while ``stats_select`` is still forming the result of
  the previous one, and ``sel_valid`` must return in block order.
* ``bf_rd_en`` may be high while ``bf_flush_pending`` is high, for blocks the
  lanes already hold. Headers are read and slots released only with
  ``bf_ready`` high and no flush pending.
* ``rd_block_done`` must follow every accepted descriptor, also after
  ``ob_flush``, and ``ob_free`` must not depend on writes.
* ``ob_ready`` and ``ob_flush`` are the transmitter's flush handshake state,
  and the output sequencer registers both at its input (``ob_ready_q``,
  ``ob_flush_q``), so the wire from the transmitter has a whole cycle. Every
  load in the core takes these copies, the readout hand-out through
  ``out_ready``. The output buffer's own write gate takes its copy on the
  same edge. ``ob_ready`` is low whenever ``ob_flush`` is high, so the
  assignment looks at ``ob_ready_q`` alone. ``ob_ready_q`` carries ``keep``,
  because synthesis otherwise names its flop after the data input, the
  transmitter's ``running``.
* ``rd_hold_0`` and ``rd_hold_1`` are combinational from ``ro_early``,
  ``ro_lane`` and ``out_ready``. ``readout_dsp`` uses them only in the next
  state of its issue enable and of ``ob_we``.
* The counters are 32 bits and wrap. ``cnt_sent`` counts ``ob_sent`` steps
  while ``ob_ready`` is high and no transmit flush is being handled. In the
  first cycle after a core reset and while ``ob_ready`` is low, ``ob_sent`` is
  followed without counting, because its count restarts at zero then.
* ``cal_in_use`` marks the set of ``I`` and the set of ``R`` while each is
  held, and the set of every assigned block that has not completed in
  ``readout_dsp``. A sounding's hold is a register (``hold_i``, ``hold_r``)
  set at its open and cleared two cycles after the hand-out of its AL 255,
  so the outputs stay as shallow as before. ``R`` takes ``I``'s hold at the
  open as it stands, because a sounding released while soundings paused
  would otherwise be held again until the hand-over. The report has no
  calibration set.
* ``report_start``, ``report_slot``, ``report_num`` and ``report_set`` go to
  ``report_writer``. ``report_num`` and ``report_set`` are registers loaded at
  the assignment of AL 255 and ``report_slot`` one loaded when the report
  takes its slot, and each holds until the next report.
* ``free_valid`` and ``free_set`` go to both statistics units, and
  ``clear_busy_0`` and ``clear_busy_1`` come from them.

Verification
------------

``tb/unit/core/run`` lints the unit with Verilator ``-Wall``, compiles it
with Icarus, and runs the testbenches below. It exits non-zero when a build fails,
a testbench prints an error or the pass line is missing. The block RAM model
is ``sim/models/DP16KD.v`` behind ``ebr_512x36``.

* ``tb_core_x`` (Icarus, four-state) holds the engine idle after reset and
  checks that no control output or counter is unknown.
* ``tb_core_datapath`` connects the state memory, both update lanes and both
  readers with a stub arbiter. It checks every ``h'`` on the statistics
  stream against the time update of the specification, every state read back,
  and the commit sets. Each block gets a bin other than that of the lane's
  block before it, and the stub takes the gain from the ``head_bin`` that
  the lane returns, so a bin that does not travel with its block shows in
  ``h'``. AL 130 is updated while AL 2 is read from the same bank, and the
  ALs reach every quadrant of both halves, with back-to-back blocks and
  reads across quadrants.
* ``tb_core_engine`` drives the whole engine with stand-ins of the block FIFO,
  ``stats_select``, ``readout_dsp`` and the output buffer. A reference follows
  every commit of the engine. Each AL handed to a reader is compared with the
  reference at that moment (stale flag, no-estimate flag, set, all 256
  states), and the checks below run in every cycle. The reference takes
  ``g`` from the class of the AL and the bin of the set that the AL's last
  commit carried, and the stand-in of ``stats_select`` returns sets that
  vary from block to block. The testbench moves ``G_2_1`` off ``G_2``, the
  one pair of equal reset gains, so all 13 ``g`` entries differ. Its
  ``readout_dsp`` stand-in has a paced mode that takes descriptors and states as
  ``readout_dsp`` does: one descriptor behind the current AL, 130 cycles of
  tap load, eight states before an AL starts and 514 words per AL.
* ``tb_core_link`` puts ``rx_link`` and its primitive models in front of the
  engine, wired as in ``chbuf_top``, with plain stand-ins for the other
  neighbours. A front end model sends pilot blocks at the raw rate. In row
  ``crc_error_next_block`` ALs 0 to 2 are each followed by 300 IDLE groups,
  so that the readout waits for the next AL, AL 3 fails its CRC, and ALs 4
  to 10 follow back to back from the next group on. ``link_up`` must fall
  and ``link_aligned`` stay high, ALs 4 to 10 must commit, AL 3 must be the
  only stale AL, and no block may be discarded or declared stale by the
  link-down rule. In row ``clock_stop_waiting`` the pilot clock then stops
  for 1,200 UI while the readout waits at AL 11. The link-down rule must
  declare AL 11 stale, and its block, sent after the relock, is discarded.
  With ``link_up`` in place of ``link_aligned`` the first row fails with 9
  link-down declarations, 3 commits and 7 discarded blocks.

The cycle checks of ``tb_core_engine`` are:

* no AL is committed twice in one sounding, while a reader reads it, or after
  the readout has taken it;
* ``bf_core_idle`` is never high while a lane holds a block or a block that
  the dispatcher took is neither committed nor discarded;
* no pilot pair is read from a slot after its release or a flush;
* the update lane never waits for a read, a reader is refused for fewer than
  320 cycles in a row and never while its lane block reads no state, and no
  bank port sees two reads in one cycle;
* ``reader_phase`` equals the arbitration rule of the read-port arbiter in
  every cycle after a reset;
* descriptors come in AL order per lane, slots are free when used and commits
  name a written slot;
* ``rd_hold`` comes only to a lane that holds no earlier block, and the
  stand-in finishes no block while it is high;
* ``st_start`` never meets ``st_valid``, tones come in order and the
  thresholds match the configuration;
* every block carries the report set of its sounding, and the sets are bound
  in rotation from set 0 after each core reset;
* the report starts only after AL 255 of its sounding is handed out and lane 1
  has finished its blocks, with the number and set of that sounding and a free
  slot, no AL is handed out until its ``rd_block_done``, and every set is
  freed once, in report order (the hold is not checked after a transmit
  flush);
* no block is taken while ``clear_busy`` is high after a core reset;
* ``cal_in_use`` equals, in every cycle, the sets that the soundings and the
  AL blocks hold. A sounding holds the set that ``cal_active`` shows in its
  open cycle from the next cycle to the cycle after the hand-out of its AL
  255. An AL block holds its sounding's set from the cycle after its
  hand-out until the output sequence retires it, in hand-out order and one a
  cycle, from the cycle after its ``rd_block_done``. Every descriptor carries
  the set of its sounding.

The report writer stand-in writes the report's slot and pulses lane 1's
``rd_block_done`` 270 cycles after ``report_start``. The run writes 33
reports, and the engine's own check that no opening finds its set busy never
fires. Each report check was seen to fail once on a variant planted by hand:
the hold left out of ``can_assign``, ``st_set_1`` taken from the next set,
``take`` without the sweep hold, no drop of a due report at a flush and no
free at a flush.

==============================  ================================================================
Scenario                        What is checked
==============================  ================================================================
sounding 100                    7 ALs with exact states, the rest stale by the window
sounding 101                    AL 1 skipped keeps its old state with the stale flag
sounding 102, interlock         update of AL 0 waits while the readout of 101 is held at AL 0
                                with its state FIFO forced full, AL 1 goes ahead
sounding 102, conflict          update of AL 2 while the readout reads AL 130 of 101
soundings 103, 104              next-sounding stale, an old and a duplicate block
sounding 105                    link-down stale with nothing in flight, 254 declarations,
                                later block discarded
sounding 106                    block FIFO flush while lane 0 updates, queued blocks finish,
                                unread blocks are dropped
sounding 107                    output buffer flush during readout, blocks counted lost
soundings 108, 109              next sounding while lane 0 still holds the only block
sounding 110                    link down while the waiting AL is in a lane, 255 declarations
sounding 111                    link down while a block waits in a lane queue
soundings 1000, 0, 2000, 1      restart with the first-block flag, a restart whose flagged
                                block is lost
sounding 114                    readout held back 1.1 ms, one deadline miss
sounding 117                    56 blocks back to back in all quadrants and a paced
                                readout, update time per block and readout time per AL
soundings 115, 116              core reset during an update, no-estimate restart
sounding 119                    second core reset with every generation bit at 1
soundings 120, 121              a reader takes AL 130 while lane 0 updates AL 2
soundings 122, 123              block FIFO flush while AL 200 waits in the dispatcher behind
                                the readout (state FIFO forced full), AL 200 committed
                                before the acknowledge, the queued blocks dropped
soundings 118, 126              both readers meet their lanes near AL 128 in a paced
                                readout, each held for at least 200 cycles, readout time
                                per AL at a meeting
soundings 124, 125              a no-estimate block of AL 6 while reader 0 reads AL 134
                                in the same bank, no wait for the reader
soundings 140 to 144            a transmit flush while the report of 140 waits for a slot
                                and one while the report of 141 is written, each set freed
                                once and no report of 140 written, then three soundings with
                                their reports
soundings 130 to 132            rows ``reader_settle``, ``lane_block_gap`` and
                                ``hold_register_entry``: a reader and a lane meet on one
                                bank in the cycle each row names
sounding 133                    output buffer flush of 5,000 cycles: the AL after the last
                                one handed out goes to its reader with slot 0 while
                                ``ob_ready`` is low, its lane is held until ``ob_ready``
                                returns, and it is assigned in that first cycle
sounding 145                    row ``linkdown_land_between``: the link drops while the
                                readout waits at AL 2, and the block of AL 2 reaches
                                ``bf_count`` in the cycle between the registered link-down
                                condition and the decision. AL 2 is committed, 253 ALs are
                                declared stale and the block FIFO ends empty
soundings 150, 151              row ``calset_pause``: ``cal_active`` changes while 150
                                holds set 0, and no sounding follows 150. Set 0 is free
                                once its readout has ended, with 150 still the ingest
                                sounding. Two late blocks of 150, one with the first-block
                                flag, are discarded and take no set, then 151 opens with
                                set 1
sounding 152                    row ``calset_gap``: the output link slows once the ingest of
                                152 has ended, and the set stays in use for at least 1,000
                                cycles with no block out
soundings 160 to 169            row ``calset_open_release``: AL 255 of each sounding is kept
                                at its reader and the next sounding's block is stored 6
                                cycles before to 2 cycles after the reader is let go, with
                                ``cal_active`` toggled in each open cycle. The opens fall 0,
                                1, 2 and 3 cycles after the hand-out of AL 255
soundings 170, 171              row ``deadline_take``: 170 has only AL 0. AL 255 of 171 is
                                taken at once and waits in the dispatcher for 1,141 us behind
                                the skip sweep while the readout of 170 is held. It leaves
                                1,189 us after the take and 48 us after the hand-out to its
                                lane, and both soundings are counted late
sounding 172                    row ``deadline_flush``: a transmit flush of 1.1 ms while 172 is
                                read out, before AL 255 is assigned. AL 255 leaves 1,145 us
                                after its take and the counter does not move
soundings 173, 174              row ``deadline_flush_held``: as 170 and 171, with a transmit
                                flush while AL 255 of 174 waits in the dispatcher. The block
                                reaches its lane after the flush, and neither sounding is
                                counted
sounding 175                    row ``deadline_after_flush``: a flush after AL 0, then AL 1
                                and AL 255 with the readout held for 1.1 ms. The watch starts
                                after the flush and counts the sounding once
==============================  ================================================================

Each deadline row checks that its case arose (the take, flush, hand-out and
readout times it needs) and fails otherwise. The rows were seen to fail on
variants: the watch started at the hand-out fails ``deadline_take``, a
watch flag set at the hand-out whatever the flush fails
``deadline_flush_held``, and a cancel that never clears fails
``deadline_take`` and ``deadline_after_flush``.

The longest wait of a reader behind its update lane is 257 cycles, and the
testbench fails if no reader ever waits. Sounding 117 measures 253 cycles
per block and lane for the update, against the 277 that the pilot link
allows at its raw rate. It fails when a paced AL takes more than 521
cycles, and soundings 118 and 126 fail when an AL at a meeting does.

A stalled stand-in takes no descriptor, so each reader holds one AL, and
the 512-state FIFO takes that AL whole. The two interlock scenarios force
the reader's ``room`` register low instead, which is what 512 states waiting
for a stalled interpolator would do, so that the reader stops before it has
read its AL.

Readout pace
~~~~~~~~~~~~

``tb/unit/core/pace`` builds the top-level testbench with a probe bound into
``readout_dsp`` and the engine, runs ``full_sounding`` and
``full_two_soundings`` with the offsets that ``tb/top/run`` uses, and
measures each AL from its start in ``readout_dsp`` to the start of the next
AL of its lane. An AL counts as met when its reader was held by the arbiter
in it or in the AL before, and as limited by the link when the sequencer
waited for an output slot during it. The script fails when a plain or met AL
takes more than 521 cycles, or when a case fails. It runs outside CI and
takes about 4 minutes.

The figures below are cycles per AL, the largest over both lanes. The
earlier reader is the RTL before the second descriptor register and the
valid-bit term, and the eight-entry FIFO is the reader that issued on every
second cycle, both measured with the same testbenches.

==========================================  ==============  ================  ===========
Measurement                                 Earlier reader  Eight-entry FIFO  As built
==========================================  ==============  ================  ===========
``tb_core_engine``, sounding 117, paced     592             514               514
``tb_core_engine``, meeting, paced          808             745               514
``pace``, ``full_sounding``, plain AL       593             514               514
``pace``, ``full_sounding``, met AL         889             none met          none met
``pace``, AL limited by the link            none            550               550
==========================================  ==============  ================  ===========

The met ALs of the earlier reader in ``full_sounding`` were held by
no-estimate blocks, which no longer hold a reader. A readout that follows its
own ingest never meets a lane block with state reads (Readout bound in the
specification), so ``pace`` has no met AL. In the engine testbench each
reader is held for about 370 cycles at the meeting and every AL still takes
514 cycles, because the reader is far enough ahead of ``readout_dsp``. With
the eight-entry FIFO the reader was 24 to 32 states ahead, which covered
about 60 of the 258 cycles of a hold, and the AL took 745 cycles. At the top
level a readout that is held back into the next sounding's ingest meets its
lane in ``full_paced`` and ``full_paced_locked``. It waits for output slots
there, and every AL stays inside its bound of 521 cycles plus its hold and
its wait for a slot.

With the readout at 514 cycles per AL the output link sets the pace, and the
worst latency from the last pilot to the last output fell from 416.8 us to
359.4 us in both full-length cases (``tb/top/run --full`` and the same cases
on the earlier reader).

The scenarios cover the tests that the protocol models derive from their
counterexamples, except the ones that need the pilot link (corrupted blocks
and a stopped clock), which belong to the top-level testbench. Here a lost
block is simply not pushed into the stand-in FIFO.

Timing and resources
--------------------

We time ``core_engine`` alone, out of context, at 133 MHz, a third above the
100 MHz core clock, because the full device takes that margin back.
``tb/unit/core/timing`` builds the same source list as the synthesis of the
whole design: the ECP5 black boxes that ``flow/ecp5_cells.py`` writes (with
the ``DP16KD`` parameters), then ``rtl/common`` and ``rtl/core``. It runs
``read_slang``, ``hierarchy -check`` and ``synth_ecp5 -nowidelut``, and then
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --router
router2 --freq 133``. The placer is ``heap`` unless ``PLACER`` names another,
and ``SEED`` and ``PNR_THREADS`` set the seed and the threads. The script
fails when a tool fails, when the cell counts or the frequency line are
missing, and when the clock misses 133 MHz. It still prints the frequency
line in that last case. It runs outside CI, and a run takes 13 to 15 minutes
on one thread.

The placement is unconstrained, so the EBRs go wherever the placer puts
them. The static placer legalizes the 128 EBRs of the engine alone, and
places them better than heap does, so the runs below use it.

=====  ==========================================  ===========  ======  ==================================================
Run    Change                                      Placer,      fmax    Critical path
                                                   seed
=====  ==========================================  ===========  ======  ==================================================
6      earlier reader and arbiter                  heap, 1      74.3    lane 1 ``wr_ptr`` to ``lane_busy``, ``open_now``
                                                                        and the enables of the latched configuration,
                                                                        12.16 ns of routing
7      earlier reader and arbiter                  static, 1    111.0   EBR ``DOA`` (4.10 ns) into the group multiplexer
8      second descriptor register, registered      static, 1    118.0   EBR ``DOA`` (4.10 ns) into the group multiplexer
       ``hand_ready``, hold folded into
       ``reader_phase``, configuration latched
       after the open, ``take`` without the
       link-down term
9      ``REGMODE_A`` at ``OUTREG``                 static, 1    107.9   lane 1 ``t + u`` carry chain, the two range
                                                                        compares of ``sat18`` and ``h_new``,
                                                                        6.92 ns of routing
10     ``sat18`` from the three top bits           static, 1    131.2   ``finished`` count through the interlock compare of
                                                                        the stale sweep, ``stale_we`` and the next
                                                                        ``in_al``, 2.21 ns logic and 5.41 ns routing
11     same RTL as run 10                          static, 2    none    placement estimate 120.5 MHz, routing stopped
                                                                        unfinished after 5 iterations of router2
12     RTL before the spread bin                   static, 1    131.2   same path as run 10
13     spread bin, set looked up in the table in   static, 1    none    placement estimate 104.9 MHz, stopped with 2,982
       two registered steps                                             overused wires after 11 iterations of router2
14     spread bin read from a distributed RAM      static, 1    120.5   one net of ``group_sel4`` in the read tree of
       per lane                                                         half 0, 7.06 ns of routing for a 4-tile hop,
                                                                        0.75 ns logic, placement estimate 131.4 MHz
15     same RTL as run 14                          static, 2    none    placement estimate 126.2 MHz, routing stopped
                                                                        with 7,695 overused wires after 7 iterations
=====  ==========================================  ===========  ======  ==================================================

fmax is in MHz after routing. Run 9 used two threads of the placer and
router, the others one. Run 11 was stopped because router2 needed about
2.5 minutes per iteration on that placement with one thread. Every run uses
128 DP16KD and 8 MULT18X18D. Runs 6 to 12 use 82 distributed-RAM slices,
run 13 uses 84 and runs 14 and 15 use 100.

==========  ======  =====  ============  ==========
Runs        LUT4    CCU2C  TRELLIS_COMB  TRELLIS_FF
==========  ======  =====  ============  ==========
6 and 7     14,830  546    16,680        12,451
8 and 9     14,870  556    16,744        12,486
10 and 11   14,825  490    16,539        12,486
12          14,825  490    16,539        12,486
13          15,460  490    17,186        12,686
14 and 15   15,195  490    17,017        12,654
==========  ======  =====  ============  ==========

LUT4 and CCU2C are the counts of Yosys, and ``TRELLIS_COMB`` and
``TRELLIS_FF`` those of nextpnr after packing.

The read-ahead reader was timed with ``tb/unit/timing``, which uses the heap
placer, against the RTL with the eight-entry FIFO, so these figures cannot
be compared with the runs above. The counts are those of nextpnr after
packing, and the frequencies are in MHz.

====================================  ======  ======  ====  ===  =========  =========
Unit and RTL                          COMB    FF      RAMW  EBR  Seed 1     Seed 2
====================================  ======  ======  ====  ===  =========  =========
``core_readout_reader``, eight-entry  122     101     9     0    245.6      288.4
``core_readout_reader``, read-ahead   204     139     9     1    177.1      197.4
``core_engine``, eight-entry          16,787  12,742  98    128  75.4 (p)   78.0 (p)
``core_engine``, read-ahead           16,950  12,818  98    130  122.5 (p)  120.5 (p)
====================================  ======  ======  ====  ===  =========  =========

The reader meets 133 MHz on both seeds. Its worst path runs from the
consumer's take (``state_pop``) through the reservation count to the issue
enable. The engine figures are placement estimates, marked (p). Routing was
tried once (read-ahead, seed 1) and stopped, because router2 needed about six
minutes per iteration on the engine alone and still had 20,236 overused wires
after four iterations, as the engine does not route without the bank
floorplan. The read-ahead version places about 45 MHz
better than the earlier one on both seeds, and the cause was not traced.

Earlier runs, made with ``PDPW16KD`` in the netlist, showed that the figure
moves by about 20 MHz with the placement alone, and runs 8 and 9 agree. Run 9
removed the worst path of run 8 and lost 10 MHz on a path that run 8 did not
report. Only the worst path of each run is known, so a change that removes
it can still leave the figure where it was.

Runs 12 to 15 cover the time gain by spread bin. Run 12 is the RTL just
before it and gives exactly the figure and path of run 10. In run 13 the
dispatcher looked the set up in the table in two registered steps. Its
placement estimate fell from 136.9 MHz (run 12) to 104.9 MHz and router2
still had 2,982 overused wires after 11 iterations, where run 12 had 214, so
we stopped it and moved the bin into a distributed RAM. Run 14 routes at
120.5 MHz, 10.7 MHz below run 12. Its worst path is a read-tree select that
the change does not touch, with one net routed 7.06 ns over four tiles,
which points at congestion rather than logic depth. Run 15 was stopped
because router2 needed about 2.5 minutes per iteration. No run shows a path
through the bin RAM or the gain select, but only the worst path is reported,
so their margin is not known.

The changes of runs 8 to 10 keep the output words and their order. The
reader hands out ALs earlier, as described above, and the wide
configuration is latched one cycle after the open. ``reader_phase`` takes
the same values as the AND it replaces, apart from the valid-bit term, and
``sat18`` is the same function, shown by a Yosys SAT proof of the two forms.
``take`` lost a term that is never true when the rest of it is, because the
link-down declaration needs an empty block FIFO.

The timing-critical structures are these.

* The EBR output. Both halves of the read word leave through the EBR output
  registers, and the trees start from them.
* The read-data trees. They are registered after every 4:1 stage, and each
  select is carried with its request, so the trees never decode a select.
* The per-AL table. It is 16 blocks of distributed RAM, read by the
  sequencer in two registered steps (entry ``ro_al[4:1]`` of every block,
  then the block) and by each lane for the valid bit of its head only, from
  a copy of its own. As 256 entries of registers with 16-way lookups its
  nets were, after the lanes, the most overused of the unrouted seeds of the
  second release. The dispatcher reads the bin from its own distributed RAM,
  not from the table.
* The hand-out from the sequencer to a reader. It loads the descriptor and
  read registers of the reader and the slot queue and deadline watch of the
  output sequencer, so every term of its condition comes from a register,
  ``hand_ready`` included.
* The open of a sounding. It drives the enables of about 150 registers of the
  sounding state. The wide configuration (Doppler classes, gains,
  thresholds, 366 bits) is latched from a register one cycle later. The
  first lane head, from which the gains are selected, is loaded at least
  four cycles after the open.
* The update arithmetic. Each stage holds one multiply, one rounding add or
  one add with saturation.

The engine uses about 16,700 LUT4 and carry cells against the 15,000 of the
budget for two update lanes and the banked memory. The four read-data trees
take about 6,000 of them (four trees of 36 bits with 21 4:1 stages each)
and the per-bank address multiplexers about 1,200. We record the overrun and
do not trim logic for it.

Planted faults
~~~~~~~~~~~~~~

Each check was seen to fail on a copy of the RTL with one planted fault. The
runs were made by hand, except the six variants that
``tb/unit/core/mutate`` plants at the end of every ``tb/unit/core/run``
(no settle cycle, no gap between blocks, ``reads_next`` without its CHECK
term, link-down without the second ``bf_count`` check, the set of ``I``
held until the next open and released at the end of the ingest). The first four rows
were run on the reader and arbiter as described above. The row for ``bf_core_idle`` was run after the
update lane took priority in the arbiter, and the others before that change,
and they were not repeated.

============================================  ================  =============================================
Fault                                         Testbench         Result
============================================  ================  =============================================
reader ignores the arbiter                    engine            fails, two reads on one bank port, wrong states
reader issues in the cycle an AL starts       engine            fails, two reads on one bank port
``reads_next`` without its CHECK term         engine            fails, reader turn differs from the rule,
                                                                and two reads on one bank port in row
                                                                ``hold_register_entry``
earlier reader and hold                       engine            fails, 592 cycles per paced AL, 808 at a
                                                                meeting, reader held by a block without reads
interlock always free                         engine            fails, commit during the readout of the AL
no rounding of ``rho * h``                    datapath          fails, ``h'`` off by one
``bf_core_idle`` without the pending push     engine            fails, ``bf_core_idle`` high with a started
                                                                block, wrong ``h'`` of AL 200 in sounding 123
generation bits kept at core reset            engine            fails, AL handed out before it was resolved
root tree select taken at request time        datapath          fails, wrong states across quadrants
open without waiting for the lanes            engine            fails, a block of the old sounding is updated
                                                                under the new one
bin RAM of lane 0 written with set bits 2:1   engine            fails, wrong ``h'`` from the second block of
                                                                AL 0 on
``head_bin`` from the commit pointer          datapath          fails, wrong ``h'``
``head_bin`` from the fetch pointer           engine, datapath  passes, see below
link-down condition registered in any state   engine            fails, every AL declared twice in
                                                                soundings 105 and 110 (508 and 510)
link-down without the second ``bf_count``     engine            fails in row ``linkdown_land_between``, AL 2
                                                                declared stale and its block left in the
                                                                block FIFO
copies of ``ro_al`` moved on the offer        engine            fails, the copy check stops the
                                                                simulation
link-down stale without the in-flight terms   engine            passes, see below
commit before the last write has retired      engine            passes, see below
set of ``I`` held until the next open         engine            fails in rows ``calset_pause``, ``calset_gap``
                                                                and ``calset_open_release``, 14,319 cycles
                                                                of ``cal_in_use`` wrong
set of ``I`` released at the end of ingest    engine            fails in rows ``calset_gap`` and
                                                                ``calset_open_release``, 17,438 cycles wrong
``hold_r`` set at every open                  engine            fails in row ``calset_pause``, set 0 held
                                                                for one cycle after 151 opens
hold of a new sounding set a cycle late       engine            fails in all three ``calset`` rows, 39 cycles
                                                                wrong
``calset_i`` latched as 0 at every open       engine            fails, 1,792 descriptors with the wrong set
                                                                and 55,758 cycles of ``cal_in_use`` wrong
============================================  ================  =============================================

The last two faults are not visible at full size. The link-down declaration
also needs ``in_al`` to equal the waiting AL and the dispatcher to be idle,
and with a block in a lane or held by the dispatcher ``in_al`` is already
past it, so the removed terms are redundant. A commit that precedes the
retirement of the last write by up to 3 cycles cannot be seen either,
because the readout reads tone 0 first and tone 255 about 500 cycles later.
Both terms stay in the RTL because the protocol models require them.

The second ``bf_count`` check matters only when a block finished before the
loss reaches the count in the one cycle between the registered condition and
the decision. Sounding 145 times a block into exactly that cycle. Without the
check the dispatcher declares AL 2 stale, and the block that ``take``
counted in the same cycle is never read or released, so the block FIFO holds
it until a flush. A block that lands one cycle later meets a dispatcher that
has already acted, and the row then reports no meeting.

The fetch pointer fault is equivalent. The pilot FIFO holds 8 pairs, so the
fetch reaches the next block only in the last tones of the current one, and
it points at the same entry as the issue pointer whenever the lane takes a
new head.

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
* The engine alone does not reach 133 MHz out of context. Run 10 misses by
  0.10 ns on the stale sweep of the dispatcher, and its interlock compare is
  the next path to pipeline. A registered form must keep one declaration per
  cycle in AL order, each behind its own interlock. With the spread bin,
  run 14 misses by 0.78 ns on a read-tree select whose routing detours, a
  path that the change did not touch.
* A front end paced to a held-back readout at the pace of the output link
  meets it with every lane block, up to 57 times per lane. The holds then
  add up to close to the specification's bound of 14,706 cycles per lane
  (13,947 in ``full_paced_locked`` before the report was added). The deep
  reader covers each hold, so the link does not idle; the margin to the
  bound is small because the pacing is the worst that the bound allows.
* The whole design has not been routed with these changes.
