Pilot and output links
======================

The two link units sit at the left and right edges of the die. ``rx_link``
turns the pilot link into whole, CRC-checked blocks in an 8-slot block FIFO
that the core reads at its own pace. ``tx_link`` takes output blocks from the
two readout lanes into an 8-slot output buffer and sends them in sequence.
Both cross between their own link clock and ``core_clk`` only through the
FIFOs and the small set of synchronized signals listed under Crossings.

The link format and the reset effects are those of the specification (Link
format, Resets), and the ports are those of the unit interfaces document with
the additions listed under Interface additions.

Receive path
------------

Clocking and input stage
~~~~~~~~~~~~~~~~~~~~~~~~

The forwarded clock ``pl_clk`` arrives on a PCLK pair of the left side and
drives one ECLKSYNCB. Its output ``rx_eclk`` (300 MHz) clocks the eleven
IDDRX2F of the frame and data lanes, and CLKDIVF divides it by 2 into
``rx_clk`` (150 MHz). Each IDDRX2F delivers four bits per ``rx_clk`` cycle
with Q0 first in time. We call one ``rx_clk`` cycle a beat.

The clock reaches the gearboxes through the PCLK input, the ECLKSYNCB and the
edge clock tree, so it arrives later than data taken straight from the pad.
Each frame and data lane therefore passes a DELAYG with ``DEL_MODE``
``ECLK_CENTERED`` between its input buffer and the IDDRX2F. The figures for a
centred X2 receive in the ECP5 and ECP5-5G Family Data Sheet (External
Switching Characteristics) are given for this delay setting, so the receive
budget can use them. nextpnr packs each delay into the IOLOGIC of its pin and
sets the fixed delay value of the mode, 11 for ``ECLK_CENTERED``. The DELAYG
carries ``DEL_VALUE("DELAY0")``, because the synthesis netlist always holds
``DEL_VALUE`` and nextpnr lets a numeric value replace the code of the mode,
which left every lane at 0 in run 1 of the run record "Transmit edge clock
bridge and input delays". ``flow/delay_check.py`` reads the code of every
lane from the routed design of each seed and fails the seed on any other
value (build flow, Place and route).

ECLKSYNCB ``STOP``, CLKDIVF ``RST`` and the IDDRX2F resets are driven only by
the relock controller in ``core_clk``. ``rst_rx_async`` is released on
``rx_clk`` by a three-flop reset synchronizer inside the unit, and ``rx_clk``
keeps running through an ``rx`` reset.

Alignment
~~~~~~~~~

Each lane keeps its last two beats, so a nibble can be taken at any bit
offset ``k`` from 0 to 3. For the frame lane all four offsets are kept over
four beats, which gives four 16-bit windows per beat. A window is valid when
it equals IDLE, SOB or DATA.

Each window is decoded from its next value and the result is registered
with it, so the offset choice and the alignment counters start from flops.

The lane beats have no reset, but the four frame windows are cleared by
``rst_rx``. The aligner acts on the decode two cycles after the release,
before a window has taken four new nibbles, and a cleared window is never
valid because every symbol has a one at bit 0. No window is therefore
decoded from nibbles that arrived before the reset.

All three symbols are a single run of ones starting at bit 0 followed by
zeros. A window that starts inside a symbol other than at its bit 0 either
starts with a zero or contains the start of the next symbol's run, so it is
never valid, whatever symbols follow each other. The first valid window
therefore fixes both the bit offset and the beat phase, which together are
the 16 rotations.

=========  ==========================================================
State      Behaviour
=========  ==========================================================
HUNT       Takes the lowest offset with a valid window as candidate,
           with the group ending on this beat.
CHECK      Checks the candidate every 4 beats. 8 consecutive valid
           symbols declare alignment, one invalid one returns to HUNT.
ALIGNED    Counts consecutive invalid symbols. The 4th returns to HUNT.
=========  ==========================================================

The data lanes use the same offset as the frame lane. A captured group is the
frame symbol and the 160 data bits of the same four beats, in step with each
other.

Block parser and CRC
~~~~~~~~~~~~~~~~~~~~

A group captured in ALIGNED is worked on during the four beats that follow.
Its symbol is acted on in beat 0:

* SOB starts a block. If the FIFO has a free slot and no flush is pending the
  block is stored, otherwise it is dropped and counted.
* DATA continues the current block. A DATA group outside a block is ignored.
* IDLE, SOB or an invalid symbol inside a block cuts the block. So does a
  missing group after a loss of alignment and the relock hold.

Words leave the group at 2, 1, 1 and 1 per beat. Word 0 of group 0 is the
header and goes to the header store. Words 1 to 256 are pilots, and the CRC
word and the padding are not stored. A block's words arrive without gaps, so
the pilot index of the first word of a beat is a running count that restarts
at SOB, and the write path holds no adder. The captured group shifts down by
the words taken in each beat, so the first word of a beat is always at its
bottom and the second one above it. The bank of the first word takes it and
the other bank takes the second word, which exists only in beat 0.

The CRC takes in 40 bits per beat from its own copy of the group, so the
whole group including the two zero padding words passes through it. A good
block leaves ``0x842A3990``, which is the residue ``0xDEBB20E3`` advanced over
64 zero bits. Because the CRC step is linear, the data part of each beat is
computed ahead, outside the loop, in two cycles with registered partial
parities. The state advances two beats at a
time, on beats 1 and 3: its partial parities over the 80-bit state matrix are
registered on beats 0 and 2, and the data part of the even beat is carried
over the odd beat through the 40-bit state matrix. Both halves of the loop are
then single-cycle paths of one and two LUT levels. The register is loaded
with the initial value at the end of every group whose first 12 symbol bits
are ones, which only SOB has, so the loop holds no block start logic. At the
end of each group the register is compared with the residue nibble by
nibble, and the check is completed from the eight results in beat 0 of the
next group. A block that passes is committed in that beat. The good and CRC
counters and the CRC status follow one beat later. The FIFO write runs one beat behind the parser, so a
block starting in the same beat sees the new count when its slot is chosen.
The EBR port takes the write a cycle later again from its own registers, and
the last pilots of a block are still written two cycles before its commit.
For the free-slot test at SOB a block under check counts as stored, which can
drop a block one slot early beside a block that then fails its CRC. The test
is made in beat 3 and registered, so a slot released in that cycle is seen
one cycle later.

Block FIFO
~~~~~~~~~~

The FIFO holds 8 slots of 256 pilots in 4 EBR (PDPW16KD, 512 x 36, no output
register). Pilot ``p`` of slot ``s`` is in bank ``p[0]`` at row
``{s[1:0], p[7:1]}``, and ``s[2]`` selects one of the two EBR of the bank
through ``CSW`` and ``CSR``. Consecutive pilots are in different banks, so two
words can be written per beat, and one read returns the pair
``{pilot 2m+1, pilot 2m}``. The 8 headers are kept in LUT RAM written in
``rx_clk``.

================================  ===========================================
Core-side access                  Timing
================================  ===========================================
``bf_rd_en``, slot, pair          EBR read at the next edge, registered 2:1
                                  select, ``bf_rd_data`` two cycles later
``bf_hdr_slot``                   registered, ``bf_hdr_word`` one cycle later
``bf_release``                    releases the head when ``bf_count`` is not 0
================================  ===========================================

The committed-block count is a 4-bit binary counter in ``rx_clk`` with a
registered gray copy, so every commit is one gray step, and the released-block
count is the same in ``core_clk``. Each side reads the other's gray count
through two flops. ``bf_count`` is the difference, 0 to 8, and a block may
start only while fewer than 8 are committed and unreleased.

Activity, watchdog and link status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_clk`` flips an activity toggle every 8 cycles. The core synchronizes it
together with the alignment and CRC status bits. A CRC error clears the CRC
status until the next good block, and a new alignment sets it again.
``link_up`` is high while the relock controller runs, the receiver is aligned
and the CRC status is good. ``link_aligned`` is the same without the CRC
status and goes to the core's link-down rule, so a CRC error with the
alignment held never makes the core give up the blocks behind it.
``link_up`` goes to the host port for ``STATUS.LINK_UP`` and the link alarm.

Relock sequence
~~~~~~~~~~~~~~~

The relock controller runs in ``core_clk`` and needs no reset of any domain.

============  ==============  ==================================================
Step          Length          Action
============  ==============  ==================================================
RUNNING       until loss      64 cycles without a toggle edge declare the clock
                              lost, 2,000 cycles without alignment retry the
                              sequence
WAIT_CLOCK    until return    holds the aligner, counts toggle edges, 4 edges
                              without a 64-cycle gap show the clock is back
STOPPING      16 cycles       ECLKSYNCB ``STOP`` high, the edge clock stops low
RESETTING     16 cycles       CLKDIVF and IDDRX2F in reset
RELEASING     16 cycles       resets released with the edge clock still stopped
STARTING      16 cycles       ``STOP`` low, clocks run, aligner still held
============  ==============  ==================================================

The aligner hold crosses to ``rx_clk`` through two flops and lasts the whole
STARTING step with the clock running, so the receive side always sees it and
``link_up`` never rises on an alignment from before the loss.

From the clock's return the sequence takes about 4 toggle periods (0.22 us),
64 core cycles (0.64 us) and the alignment of up to 9 groups (0.24 us). The
testbench measures 1.14 us from the clock's return to ``link_up``, against the
100 us that the specification allows. A power-up or core reset runs the same
sequence once the clock is seen.

Counters
~~~~~~~~

All counters are 32-bit, wrap, clear on an ``rx`` reset and live in
``rx_clk``. Each one counts a cycle after its event, from a flop. The
counters are cleared by a kept copy of ``rst_rx`` that is asserted with it
and released a cycle later, so their 160 flops are not loads of the
synchronizer. No event can occur in the first cycle after a reset.

======================  ========================================================
Port                    Counts
======================  ========================================================
``rx_cnt_good``         blocks whose CRC passed and that were committed
``rx_cnt_crc``          stored blocks whose CRC failed
``rx_cnt_frame``        invalid symbols while aligned, and blocks cut short,
                        once per group
``rx_cnt_drop``         blocks that found no free slot or a pending flush at SOB
``rx_cnt_relock``       alignments after the first one since the ``rx`` reset
``rx_cnt_locked``       level, aligned and CRC status good
======================  ========================================================

Transmit path
-------------

Write side
~~~~~~~~~~

The output buffer holds 8 slots of 512 outputs in 8 EBR. Output ``j`` of slot
``s`` is in bank ``j[0]`` at row ``{s[0], j[8:1]}``, and ``s[2:1]`` selects one
of the four EBR of the bank through ``CSW`` and ``CSR``. The header (word 0)
and the CRC word (word 513) of each slot are core-domain registers.

Every word is registered on entry, one core cycle, and the header and CRC
registers are written from there. Each writer collects the two outputs of a
pair ``(2m, 2m+1)``, in either order, into one queue entry. An entry is written to both banks in one cycle.
The two writers share the write port through a round-robin arbiter, and an
entry waits until its pair is complete, its writer has started another pair,
or it is two cycles old. An entry that is alone in its queue and two cycles
old may be granted in any cycle, so it takes no more words, and a word for
its other half opens a new entry with the same slot and pair. Both entries
are then written with their own masks. Each queue has 4 entries. A writer that writes its
words in pairs produces at most one entry every two cycles, so the two
writers together never exceed the one write per cycle of the port and no
word is lost. A writer that scatters single words faster than that can fill
its queue. A word that finds its queue full is lost and sets ``ob_overrun``,
even when the head entry leaves in the same cycle.

The merge decision compares the word with a copy of the last entry's slot,
pair and mask, and it does not depend on the grant. The data flops are
written before that decision and the arbiter's, in every cycle and whether
or not a word is valid. The entry register is copied into every free entry
and into the empty half of the last entry. A half whose mask bit stays clear
is never written to the EBR, and a free entry is rewritten in the cycle it
is opened, so these writes are harmless where no word lands.

``ob_commit`` is counted, and a commit is passed to the transmit side only
when no word in the entry registers, the queues or the write stage targets
the slot of the next block in sequence. The test is registered: it is made
a cycle ahead over the words at the port, in the entry registers and in the
queues, against the commit count of the next cycle. ``ob_free`` marks a slot busy from its block's ``ob_commit`` until
the block has been sent.

Read side and framing
~~~~~~~~~~~~~~~~~~~~~

The fetch engine reads a block group by group, two words a cycle in steps of
2, 2 and 1 words, into a ring of four group buffers. Word sources are the
header register, the EBR, the CRC register and zero for the padding. The kind
of each word of the next step and the next row of each bank are kept in
flops, so the read port is driven by the issue decision alone. The fetch of a
block starts one cycle after its commit is seen, and it copies the block's
header and CRC word at its start.

A block whose header has bit 0 set is a quality report, which has the pilot
block layout: the header, outputs 0 to 255 of its slot, the CRC register at
word 257 and zero padding at words 258 and 259, 52 groups in all. The fetch
takes the kind from the header that it selects for the block, in the cycle
of its start, into ``fetch_report``. That flag picks the constants of the
word kind compares and the last group, so the rest of the fetch and the
framing are those of an output block. The write side needs no change,
because the report's words arrive at the output block positions with the CRC
word at 513. With ``OUTPUTS`` at 256 both layouts are the same.

The read address is registered and the EBR output register is used, and
the EBR words are copied once into fabric flops. The next cycle selects the
EBR of each bank and the one after that the bank or the constant, and the
word is registered on landing. A word thus reaches the ring six cycles after
its step.

At every group boundary the framer takes a full group buffer if there is one,
with SOB for group 0 and DATA after it, and sends IDLE with the training word
otherwise (specification, Link format). The decision is made on beat 2 from
the next state of the full flags and registered. The outgoing group register
is loaded in every beat 3 and shifts down by one beat of 40 bits a cycle. The
lane nibbles are taken from its bottom, or from ``training_nibble`` when no
group is sent. ``training_nibble`` holds nibble ``b`` of the word in beat
``b``. It is loaded a beat ahead from a 4:1 choice on the beat count and is
reset with the lane nibbles to nibble 0, so the first group after a reset
carries the whole word. It costs 4 flip-flops, and synthesis of ``tx_link``
gives the same 3,374 LUT4 with and without it. Fetching takes 3 cycles per
group against 4 for sending, so once the first group of a block is full the
rest arrive in time and a block's groups are always back to back. The next
block's fetch starts right after the previous block's last step, so blocks
may follow each other with no IDLE between.

``ob_sent`` and ``tx_cnt_blocks`` advance once the last bit of a block has
left the pins. The block's last beat spends a cycle in the lane nibbles and
one in the gearbox load register, and its last bit leaves half a cycle into
the next. Its sent event passes three flops beside them (``sent_stage``),
reset with the lane nibbles, and the count moves on the first ``tx_clk``
edge after that bit, three cycles after the beat has left the framing. A
``tx`` reset that cuts the last group therefore drops the event, and the
flush counts the block in ``CORE_LOST``. A reset that falls between the
last bit and that edge, in the simulation models about 1.3 ns, also drops
the event, so a block that has left whole is then counted lost. The flush
clear waits until ``sent_stage`` is empty, so the clear never meets a
pending count.

Output stage
~~~~~~~~~~~~

Each lane nibble is registered and fed to an ODDRX2F with D0 first. The
data and frame lanes sit in banks 2 and 3, and one edge clock serves all of
them. ``pll_eclk`` enters the edge clock bridge of the right side
(ECLKBRIDGECS, ``CLK0``), and the bridge's own ECLKSYNCB (``edge_data``)
drives edge clock 0 of both banks. CLKDIVF divides the same edge clock into
``tx_clk``. The clock pair (``ol_clk``, bank 2) has its own ECLKSYNCB
(``edge_clock_lane``) on ``pll_eclk90``, on edge clock 1 of bank 2, and sends
the constant pattern 1, 0, 1, 0, so its edges fall in the middle of every
data bit.

An ODDRX2F counts edge clock edges from the release of its reset and starts
a 4-bit word on every second one. It expects ``SCLK`` to be the divided clock
of its own edge clock in that phase. The receiver aligns every lane from the
frame lane, so a lane whose gearbox starts its words on another edge than
the frame lane's is received rotated. Two ECLKSYNCB can release one ``STOP``
on different edges, and nothing bounds the skew between their outputs, so
the data lanes must not be split over two of them. With the bridge there is
a single stopped and restarted edge clock for every data gearbox, and the
start sequence below releases the divider and every gearbox while it is
stopped. They all count from the same first edge.

Start sequence
~~~~~~~~~~~~~~

``tx_clk`` stops during the start, so the start sequencer runs in
``core_clk``. It runs on every ``tx`` reset request, which includes power-up
and every loss of PLL lock because ``rst_tx_async`` carries both.
``rst_tx_async`` reaches it through a three-flop reset synchronizer in
``core_clk`` (``start_reset``), which holds it in STOPPED for the length of
the request. A core reset does not reach the sequencer, so the transmitter
keeps sending through a core reset.

===========  ==============  ===================================================
Step         Length          Action
===========  ==============  ===================================================
STOPPED      the request,    ``STOP`` high on both ECLKSYNCB, so the edge clocks
             then 1 cycle    and ``tx_clk`` stop low within two edges. Every
                             ODDRX2F in reset, so the pins go low at once.
RESETTING    2 cycles        CLKDIVF in reset
RELEASING    2 cycles        CLKDIVF and every ODDRX2F leave reset with the
                             edge clocks stopped
RUNNING      until the next  ``STOP`` and ``start_hold`` low, the clocks start
             request         on one edge and ``rst_tx`` releases on the third
                             ``tx_clk`` edge
===========  ==============  ===================================================

``start_hold`` joins ``rst_tx_async`` at the transmit reset synchronizer, so
the domain stays in reset from the request until the clocks run again. The
interface document allows 0.2 us from the write that clears ``TX_RESET`` to
the end of the reset, so the steps after the request are short. ``tx_tb``
measures 80.8 ns from the end of the request to the release of ``rst_tx``.
The lane nibbles are cleared in reset, so the pins stay low from the restart
until the domain leaves reset, and the link then sends IDLE.

Reset distribution
~~~~~~~~~~~~~~~~~~

The transmit logic reaches from the output buffer EBR to the pins, so the
synchronized ``rst_tx`` drives a single relay flop and nothing else. The
relay feeds four kept copies, and each copy resets one region and can be
placed beside it:

================  ==============================================================
Copy              Loads
================  ==============================================================
``rst_fetch``     fetch state, tag valid bits, read enables, commit pointer
                  synchronizer, flush handshake
``rst_land``      landing targets, group buffer flags, group allocation count
``rst_frame``     beat counter, drain decision, outgoing symbol and block flags,
                  ``tx_cnt_blocks``
``rst_lanes``     the 12 lane nibbles and the training nibble of the output
                  stage
================  ==============================================================

The relay and the copies are set asynchronously, because ``tx_clk`` stops
within a few edges of a ``tx`` reset request, and the control flops enter
reset with ``rst_tx``. They leave reset two ``tx_clk`` cycles after
``rst_tx``, all on the same edge, so the release keeps its timed paths from
the relay and the copies. The ODDRX2F resets come from the start sequencer,
not from these copies.

Data flops have no reset: the outgoing group, the group buffers, the bank
rows and the header and CRC word of the block being fetched. The bank rows
are loaded in every cycle in which no block is fetched.

Flush handshakes
----------------

Both FIFOs flush with the same two cells. The core side runs
``flush_master`` and the link side ``flush_slave``.

#. A reset of the link side raises its ``want`` level. A reset of the core
   side leaves the master frozen with ``flush`` high.
#. On ``want`` the master stops new work. For the block FIFO it waits for
   ``bf_core_idle`` with ``bf_flush_pending`` high, for the output buffer it
   pulses ``ob_flush``. It then raises ``flush`` and refuses transfers.
#. The slave, once it can (the transmitter first finishes the block it is
   sending), clears its own pointer, waits 4 cycles, raises ``ack`` and drops
   ``want``.
#. The master clears its pointer, waits 4 cycles and drops ``flush``.
#. The slave drops ``ack`` and resumes. The master resumes when it sees
   ``ack`` low.

On the output buffer, ``running`` and ``start`` of the master leave as
``ob_ready`` and ``ob_flush``, and every load sees them through one more
register. ``running_near`` gates the buffer's own writes and commits, and the
output sequencer in the core registers both at its input. The wire across the
die therefore runs from flop to flop with a whole cycle, and the loads sit
beside their register. Both copies change in the same cycle, one cycle after
the state, so every word or commit that the core issues while it sees
``ob_ready`` is taken by the buffer.

The gray pointers have no reset. Each one changes only at a commit or release,
or while the other side is frozen in the handshake and ignores it, so a reset
on one side never moves a pointer under the other side's synchronizer. The
4-cycle guards let the synchronized copies settle before the other side uses
them again. After power-up the pointers are unknown in simulation until the
first flush clears them, and every output that depends on them is gated by
the ready state until then.

=========  ================================================================
Reset      Block FIFO and output buffer
=========  ================================================================
``rx``     Committed blocks stay readable until ``bf_core_idle``, then the
           unread ones are dropped. Blocks arriving before the flush ends
           are dropped and counted.
``core``   Both FIFOs flush. The transmitter finishes its current block.
``tx``     Committed and unsent blocks are lost, ``ob_flush`` pulses and the
           core restarts its sequence at zero when ``ob_ready`` returns.
=========  ================================================================

Crossings
---------

Every crossing of the two units is in this table. The gray pointers and the
handshake levels come straight from flops and need a routed delay below the
period of the faster clock. The EBR data and the header and CRC registers are
stable for at least two destination cycles before the pointer that
publishes them can be seen, so their routed delay must stay below two
destination periods.

==========================  =================  ==========================================
Signal                      From, to           Structure
==========================  =================  ==========================================
committed blocks            rx, core           4-bit gray, two flops
released blocks             core, rx           4-bit gray, two flops
pilot data, headers         rx, core           EBR and LUT RAM, ordered by the gray count
``want``, ``ack``           rx, core           level, two flops
``flush``                   core, rx           level, two flops
activity, aligned, CRC      rx, core           toggle and levels, two flops
aligner hold                core, rx           level, two flops
``STOP``                    core, edge clock   synchronized inside ECLKSYNCB
CLKDIVF and IDDRX2F reset   core, rx           asynchronous, changed only with the
                                               edge clock stopped
``rst_rx_async``            any, rx            reset synchronizer, three flops
committed blocks            core, tx           4-bit gray, two flops
sent blocks                 tx, core           4-bit gray, two flops
output data, header, CRC    core, tx           EBR and registers, ordered by the gray count
``want``, ``ack``           tx, core           level, two flops
``flush``                   core, tx           level, two flops
``rst_tx_async``            any, tx            reset synchronizer, three flops
``rst_tx_async``            any, core          reset synchronizer ``start_reset``, three flops
transmit ``STOP``           core, edge clock   synchronized inside ECLKSYNCB
                                               (``edge_data``, ``edge_clock_lane``)
CLKDIVF and ODDRX2F reset   core, tx           asynchronous, ``divider_reset`` and
                                               ``gearbox_reset``, released only with
                                               the edge clocks stopped
``start_hold``              core, tx           joins ``rst_tx_async`` at the reset
                                               synchronizer
``rx_cnt_*``, ``tx_cnt_*``  rx, tx             plain vectors, for a snapshot crossing
                                               in ``host_port``
==========================  =================  ==========================================

Interface additions
-------------------

======================  ===  =========================================================
Signal                  Dir  Meaning
======================  ===  =========================================================
``rx_clk``, ``rst_rx``  out  receive clock and its released reset, for the counters
``tx_clk``, ``rst_tx``  out  transmit clock and its released reset, for the counter
``ob_overrun``          out  sticky in ``core_clk``, a write queue overflowed
``OUTPUTS``             par  outputs per block, 512, set to 256 for loopback tests
======================  ===  =========================================================

Verification
------------

``tb/unit/rx/run`` drives the pilot link pins from a model front end whose
UI is 180 ppm long and whose clock edges carry up to 0.12 ns of jitter. A
core-side reader checks every pilot of every block it reads. The run covers:

* alignment from each of the 16 rotations, by slipping the data one UI
  against the clock 15 times;
* ten blocks with 0 to 2 IDLE groups between them;
* a block cut after 30 groups, and a block with one flipped bit;
* a full FIFO, where 8 blocks are kept and 2 dropped;
* a clock stop of 2 us inside a block, over an odd number of UIs so that the
  data comes back one bit later against the clock, with relock timed and the
  frame errors around it counted;
* an ``rx`` reset with the FIFO wrapped and 4 blocks stored, the head block
  half read, and the held read resumed in the first core cycle after the
  reset ends;
* a ``core`` reset with 3 blocks stored and a read and release in the first
  cycle after it;
* a loopback from ``tx_link`` (256 outputs per block, so the blocks have the
  pilot layout) through the pins, with the transmit edge clock 250 ppm fast
  and jittered, checking 12 blocks end to end and their CRC. The IDLE groups
  between them carry the training word, which the receiver ignores.

``tb/unit/tx/run`` writes blocks from two writers at once in three word
orders (in order, pairs reversed, header last), decodes the pins with a
receiver of its own and compares every word. It checks ``ob_sent``,
``ob_free`` and ``ob_overrun``, then a ``tx`` reset and a ``core`` reset, each
in mid-traffic with the pointers wrapped, one block half sent and another
committed behind it, and a write and commit in the first core cycle after the
reset ends. A second ``tx`` reset comes 11 bits into the last group of a
block. At every ``tx`` reset ``ob_sent`` must show, in the cycle of
``ob_flush``, exactly the blocks that left the pins whole. For every block it measures the bit phase of each data lane
against the frame lane and requires zero on every lane. It checks that the
divider and every gearbox leave reset with both edge clocks stopped, that
the pins stay low through the ``tx`` reset, that ``tx_clk`` stops during it,
and that only power-up and the ``tx`` reset run the start sequence. Every
data lane of every IDLE group must carry the training word. Groups before
the monitor locks are checked from its history once the group boundary is
known, a group that spans a clock stop is skipped, and the run fails unless
the first group after each start was among those checked (10,457 groups in
all). The run then builds two planted variants and fails unless each is
caught with its own message. In the first the bank 3 lanes (7 to 9) take a
second ECLKSYNCB whose ``STOP`` is released one edge later, and the lane
phase check must report lane 7 two UI late. In the second bit 9 of the
training word is inverted on lane 4, and the pattern check must report lane
4 sending ``f0a4``.

``tb/unit/report/run`` checks the report path from the statistics ports to
the pins: ``report_writer`` with two stand-ins of the statistics report port,
``readout_dsp`` lane 1 and ``tx_link``. A writer on port 0 sends output
blocks between and beside the reports. ``gen_report.py`` draws the entries
and counts of three sets per lane, with every exponent boundary of the
floating code among them, and writes the expected report blocks from the
definitions of the specification, with the CRC from the model's link module.
The receiver on the pins assembles blocks of any length, from SOB to the next
SOB or IDLE, and compares every word and the group count. Each report must
write positions 0 to 256 and 513 of its slot exactly once. The run covers a
free statistics port, a port that refuses 35 % of the cycles at random, and a
writer and lane reset halfway through a report that is then started again,
each at a read latency of 2 and of 5 cycles. It then builds four planted
variants, each of which must fail with its own message: every answer kept
(a report position written twice), bit 33 left out of the exponent (a payload
word differs), a report fetched as an output block (103 groups) and the
report CRC not seeded (word 257 differs).

``tb/unit/models/run`` checks the primitive models in Verilator and Icarus.

Primitive models
----------------

The models in ``sim/models`` have the port lists and parameters of the Yosys
ECP5 black boxes (DP16KD those of the Yosys simulation library, which has no
black box for it) and model the settings that this design uses. A setting that
is not modelled stops the simulation with an error.

=============  ===============================================================
Model          Behaviour
=============  ===============================================================
EHXPLLL        VCO = CLKI x CLKFB_DIV x (feedback divider) / CLKI_DIV. Output
               phase in VCO cycles is CPHASE + FPHASE / 8 - (DIV - 1), so
               CPHASE = DIV - 1 is zero phase. Outputs restart from every
               CLKI_DIV-th reference edge and run once two equal reference
               periods are seen. LOCK rises 5 us later (``EHXPLLL_LOCK_NS``)
               and falls on RST or after 4 missing reference periods.
ECLKBRIDGECS   ECSOUT is CLK0, or CLK1 with SEL high. A change of SEL while
               running is not modelled.
ECLKSYNCB      STOP passes two flops on the falling edge, so the output stops
               and restarts only while low, two edges after STOP changes.
CLKDIVF        DIV "2.0". RST clears the output at once, and the first rising
               edge after RST falls raises it, so a divider released with the
               edge clock stopped rises on its first edge. A rising ALIGNWD
               skips one edge.
DELAYG         Z follows A after ``DELAYG_NS``, zero unless a testbench sets
               it. DEL_MODE ``ECLK_CENTERED`` and ``USER_DEFINED`` only, the
               silicon delay of the mode is not modelled.
IDDRX2F        Bits are taken on both ECLK edges and handed over on SCLK, Q0
               first in time. SCLK must rise with ECLK, as it does from CLKDIVF.
ODDRX2F        D0 to D3 are loaded on SCLK. A word starts on every second
               ECLK rising edge counted from the RST release (the 2nd, 4th
               and so on) and takes the word of the last SCLK edge before it,
               D0 first. Released with its CLKDIVF, a word leaves one edge
               clock period after its load. A gearbox that counts from
               another edge sends every word two bits later.
PDPW16KD       36-bit write with nine-bit byte enables, 36-bit read at
               ADR[13:5], CSW and CSR compared with CSDECODE_W and _R, NOREG
               one cycle and OUTREG two cycles. A read of the row written on
               the same edge returns the old word.
DP16KD         Widths 9 and 18 per port, AD1 and AD0 as byte enables at width
               18, the three write modes, and the 36-bit form that Yosys emits
               for a 512 x 36 memory.
MULT18X18D     Signed or unsigned 18 x 18 by SIGNEDA and SIGNEDB, with the
               input, pipeline and output registers selectable per parameter.
=============  ===============================================================

Lattice does not define a read of a row that the other port writes on the same
edge, so no unit may rely on the old-word result of the models.

The read halves of a 36-bit EBR are an open risk. nextpnr converts PDPW16KD
with ``DO[35:18]`` on DOA, while Yosys maps its own 512 x 36 memories onto
DP16KD with bits 17:0 on DOA. The two cannot both match the silicon, and the
models follow the Lattice port names with ``DO[17:0]`` equal to ``DI[17:0]``.
The link buffers use PDPW16KD through ``ebr_512x36``, so a board test must
settle the order before the wrapper is trusted in hardware.

Implementation
--------------

Each unit is timed alone with ``tb/unit/timing UNIT``. The script synthesizes
the unit from the same file lists and block RAM black boxes as the whole
design (``synth_ecp5 -nowidelut``) and places and routes it with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context``, the heap
placer, router2 and seed 1. Every clock is constrained a third above its
design frequency, which leaves that much for the full device to take back:

==============  ==========
Clock           Constraint
==============  ==========
``rx_clk``      200 MHz
``tx_clk``      200 MHz
``core_clk``    133.3 MHz
``reg_clk``     66.7 MHz
==============  ==========

The script prints the achieved frequency, the worst path and the cell
counts, and it fails when a tool fails, when a clock input of the unit has no
figure in the report or when a clock misses its constraint. nextpnr places
IDDRX2F and ODDRX2F only beside a pad, which an out-of-context run does not
have, so the gearboxes, ECLKSYNCB and CLKDIVF are cut off the netlist and
their outputs become ports. The edge clock paths into the gearboxes and the
pin side are therefore not timed here. The check was seen to fail on a unit
with no clock of the table (``ebr_512x36``), on a unit name that does not
exist and on a report from which one clock figure had been removed.

===========  ============  ==========  =========  =====  =====  ===
Unit         Clock         Before      After      LUT    FF     EBR
===========  ============  ==========  =========  =====  =====  ===
``rx_link``  ``rx_clk``    150.4 MHz   211.6 MHz  1,624  1,189  4
``rx_link``  ``core_clk``  171.4 MHz   175.6 MHz
``tx_link``  ``tx_clk``    110.1 MHz   157.2 MHz  3,498  3,935  8
``tx_link``  ``core_clk``  110.8 MHz   143.8 MHz
===========  ============  ==========  =========  =====  =====  ===

Before is the RTL on which this work started, timed with the same script,
where the units had 1,354 and 3,176 LUT and 1,052 and 2,543 FF. The LUT
figure is nextpnr's TRELLIS_COMB count and includes carry cells, and
``rx_link`` also uses 8 LUT RAM write slices for the headers. ``rx_link``
meets both targets. ``tx_link`` meets 133 MHz on ``core_clk`` and misses
200 MHz on ``tx_clk``. Most of the 1,400 added flops of ``tx_link`` are the
two fabric copies of the EBR output (512) and the longer tag pipeline.

The changes, in the order in which the runs asked for them:

* ``tx_clk``, EBR read into the landing multiplexer, 9.1 ns. The EBR words
  are copied into fabric flops and the select is split over two cycles.
* ``rx_clk``, frame window compares through the offset choice into the
  relock counter enable, 6.7 ns. The symbol decode is registered beside the
  window.
* ``rx_clk``, the beat counter with a fanout of 60 into the FIFO write
  steering, 6.0 ns. A one-hot copy of the beat drives the CRC and the write
  port.
* ``rx_clk``, CRC compare into the 64 counter enables, 5.8 ns. The counters
  take the result a beat later.
* ``rx_clk``, the one-beat CRC loop of four LUT levels, 5.9 ns. The state
  advances two beats at a time with registered partial parities.
* ``tx_clk``, step word arithmetic into the read address, 7.7 ns. The word
  kinds and bank rows of the next step are kept in flops.
* ``tx_clk``, gray decode and compare of the commit count into the fetch
  start, 7.8 ns. The compare is registered.
* ``tx_clk``, drain decision into the 180 flops of the outgoing group,
  6.3 ns. It is taken on beat 2 and registered, and the group register is
  loaded in every beat 3 and shifted.
* ``core_clk``, write queue merge compare and arbiter into the 512 data
  enables, 9.0 ns. Words are registered on entry, the last entry is kept as
  a copy and the data flops are written ahead of both decisions.
* ``rx_clk``, word index adder in the FIFO write path, 6.3 ns. The pilot
  index is a running count.
* ``rx_clk``, free-slot test at SOB into the FIFO write enables, 6.2 ns. The
  test is made in beat 3 and registered.
* ``core_clk``, queue scan of the commit check, 10.3 ns. The check is
  registered and made a cycle ahead.
* ``tx_clk``, landing index into the group buffer enables, 6.2 ns. The
  target word is decoded before landing.
* ``core_clk``, arbiter into the write stage, 7.6 ns. Both head entries are
  copied every cycle and the grant picks one a cycle later.
* ``rx_clk``, group word steering, 5.5 ns, and the residue compare into the
  commit, 5.3 ns. The group shifts down by the words of each beat, and the
  compare is made nibble by nibble at the end of the group.
* ``tx_clk``, header and CRC select into the step constants, 6.9 ns. Both
  words are selected over three cycles and copied at the block start.

Paths of the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole design, placed and routed on seed 1 with the floorplan at the RTL
before the changes below, reached 142.0 MHz on ``rx_clk`` and 129.7 MHz on
``tx_clk``. Both worst paths were ones that the unit runs did not show:

* ``tx_clk``, 7.71 ns. The synchronized reset fanned out from its
  synchronizer at x=44 to the reset inputs of the lane nibbles at x=119,
  with 7.03 ns of routing.
* ``rx_clk``, 7.04 ns with 5.75 ns of routing. The receive logic spans rows
  16 to 35 beside its pins, and a frame alignment flop reached the pilot
  count adder through the block start decision and the FIFO write steering,
  crossing that distance twice.

The changes:

* ``tx_clk``, reset. The control flops take the reset from a relay and three
  kept copies (Reset distribution), and the data flops have no reset.
* ``rx_clk``, block start and write steering. The block start is a flop of
  its own, set with the captured symbol. The group count compares are kept
  as flags beside the count. The pilot count adds constants to flops and the
  block start selects afterwards, so no carry chain follows a decision. The
  free-slot test takes the count difference from flops, and the block under
  check only selects the limit.
* ``rx_clk``, slot select into the EBR address, 5.66 ns alone. The write
  port is registered once more, so it can be placed beside the EBR.
* ``rx_clk``, shift select of the 160-bit captured group, 5.69 ns alone.
  Four kept copies of the beat phase each steer 40 flops.
* ``rx_clk``, the counters. Their events are registered, and they are reset
  from their own copy, which takes 160 loads off the synchronizer. The lane
  windows, the beat history and the captured group lost their reset, so
  ``rst_rx`` now reaches 147 cell inputs of the unit instead of 680, and
  ``rst_tx`` reaches only the relay instead of 430.
* ``tx_clk``, landing target into the group buffer words, 5.47 ns alone.
  Each target bit is kept twice, one per half word.
* ``tx_clk``, load of the outgoing group on ``last_beat`` and
  ``drain_index``, 160 multiplexers, 5.49 ns alone. Four kept copies of both
  each steer 40 bits.
* ``tx_clk``, bank select ahead of the row adder, 5.49 ns alone. Each bank
  row is incremented under its own enable.

The unit figures, before with the RTL on which this work started and the
registered block RAM wrapper, after with all of the changes above, seed 1:

===========  ============  ==========  =========  =====  =====
Unit         Clock         Before      After      LUT    FF
===========  ============  ==========  =========  =====  =====
``rx_link``  ``rx_clk``    211.6 MHz   196.6 MHz  1,636  1,265
``rx_link``  ``core_clk``  175.6 MHz   151.8 MHz
``tx_link``  ``tx_clk``    160.0 MHz   183.5 MHz  3,437  3,969
``tx_link``  ``core_clk``  135.4 MHz   131.8 MHz
===========  ============  ==========  =========  =====  =====

Before, the units had 1,624 and 3,498 LUT and 1,189 and 3,935 FF. Neither
``core_clk`` side was changed, and both moved with the placement of a
changed netlist. The worst ``core_clk`` path of ``rx_link`` is the
unregistered block FIFO EBR into ``bf_rd_data``. The ``rx_clk`` figure of
the unit fell although no path is deeper than before, because its longest
paths are now routes of about 4 ns. The whole design has not been placed and
routed again with these changes, so the routed figures of the two paths
above are not yet known.

The worst paths left after these changes were:

* ``rx_clk`` (5.09 ns): the block start through the bank select into the
  write row and data steering of 78 flops, two LUT levels and 4.15 ns of
  routing.
* ``tx_clk`` (5.45 ns): the fetch issue decision into the bank row enables,
  4.33 ns of routing.
* ``core_clk`` of ``tx_link`` (7.59 ns): the write queue control, from the
  merge compare and the grant into the queue entries. It has up to seven LUT
  levels and reached 131.8, 131.0 and 125.7 MHz on seed 1 with successive
  netlists that left it unchanged, and it missed 133.3 MHz.

Margin for the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed design took back 30 to 40 percent of a link unit's speed alone
(``rx_link`` went from 211.6 MHz alone to 142.0 MHz routed), which is more
than the third that the script constraints leave. We therefore aim at about
215 MHz on ``rx_clk``, 210 MHz on ``tx_clk`` and 140 MHz on the ``core_clk``
of ``tx_link`` for the units alone. The script constraints are unchanged.
The changes:

* ``rx_clk``, block start into the write steering, 5.09 ns. Four kept copies
  of the block start each steer the row or the data of one bank. A block
  start always falls on beat 0, so the bank of the first word is the copy
  or the parity of the pilot count. The same logic with each copy in a
  generate block of its own gave 187.8 and 197.5 MHz, and with no copies
  210.5 and 190.2 MHz, on seeds 1 and 2, which shows how far placement
  alone moves this clock.
* ``rx_clk``, CRC slice into the data part of the next step, 4.86 ns. The
  partial parities are registered, and the slice is taken a cycle earlier
  from bits 119:80 of the beat history, so the data part is ready in the
  same cycle as before.
* ``rx_clk``, flush clear through the block under check into ``slot_free``,
  5.03 ns on seed 2. The limit is chosen without ``realign`` and
  ``rx_clear``, because either one rules out a block start on the next beat.
* ``tx_clk``, fetch issue into the bank row enables, 5.45 ns. The group
  buffer count is compared a cycle ahead into a flop (``room``), so
  ``issue`` is one LUT from flops.
* ``tx_clk``, flush and start control into the bank rows, 5.20 ns on seed 2.
  The rows lost their reset and are loaded in every cycle without a block,
  so only ``fetch_active`` and ``issue`` reach their enables. A flush clear
  never meets an active fetch, because the transmit side acknowledges a
  flush only when it is idle.
* ``tx_clk``, copies of ``last_beat`` and ``drain_index`` into the outgoing
  group, 5.15 ns on seed 1. Eight kept copies each steer 20 bits.
* ``tx_clk``, landing. The second fabric copy of the EBR output is removed,
  which takes a cycle and 256 flops off the read path.
* ``core_clk``, merge compare and grant into the queue entries, 7.59 ns. The
  merge no longer depends on the grant (Write side), and the index of
  the last entry is a register instead of ``queue_tail - 1``.
* ``core_clk``, entry register into the queue data enables, 8.56 ns with
  7.44 ns of routing on seed 1 after the previous change. Every free entry
  and the empty half of the last entry take the entry register in every
  cycle, so the data enables come from ``queue_used``, ``queue_last`` and
  ``tail_mask`` through one LUT.

Two of these changes rest on an invariant, and each is checked in its unit
testbench. ``rx_tb`` fails when a block start is accepted in the cycle after
``realign`` or ``rx_clear``, and ``tx_tb`` fails on a flush clear while a
block is fetched. Both checks were seen to fail on a copy of the RTL with a
planted fault (a block start raised by ``realign``, and ``tx_idle`` tied
high).

The unit figures, before with the RTL on which this round started and after
with all of its changes, from ``tb/unit/timing UNIT SEED``. The seed 1 figures
before are the after column of the previous table:

===========  ============  =========  =========  =========  =========
Unit         Clock         Before 1   Before 2   After 1    After 2
===========  ============  =========  =========  =========  =========
``rx_link``  ``rx_clk``    196.6 MHz  174.6 MHz  223.1 MHz  216.0 MHz
``rx_link``  ``core_clk``  151.8 MHz  151.2 MHz  148.5 MHz  173.7 MHz
``tx_link``  ``tx_clk``    183.5 MHz  173.0 MHz  199.2 MHz  198.1 MHz
``tx_link``  ``core_clk``  131.8 MHz  147.6 MHz  142.1 MHz  156.0 MHz
===========  ============  =========  =========  =========  =========

After the changes ``rx_link`` has 1,612 LUT and 1,361 FF, against 1,636 and
1,265 before, and ``tx_link`` has 3,439 LUT and 3,652 FF, against 3,437 and
3,969. The registered CRC partial parities account for most of the added
flops of ``rx_link``, and the removed EBR copy for the flops saved in
``tx_link``.

``rx_link`` reaches the 215 MHz aim on both seeds, and the ``core_clk`` of
``tx_link`` reaches 140 MHz on both. ``tx_clk`` misses 210 MHz on both seeds
by about 0.25 ns. Its worst paths are now single nets with no logic or one
LUT, with 4.3 to 4.6 ns of routing: a landing target bit into the enables of
its 16 group buffer flops, and a copy of ``drain_index`` into its 20 load
multiplexers. The worst ``core_clk`` path of ``tx_link`` runs from the
queue state through the arbiter into the queue pointers, five or six LUT
levels with over 5 ns of routing. Keeping each landing target four times,
one per byte, gave 188.8 and 205.5 MHz on ``tx_clk`` and 145.0 and
138.2 MHz on ``core_clk`` on seeds 1 and 2, so it was not kept. The whole
design has not been placed and routed with these changes.

The added stages cost a few cycles of latency, which the top-level testbench
does not see at its resolution. ``tb/top/run --ci`` reported 359.5 us from
the last pilot to the last output of ``full_two_soundings`` both with and
without the last four rows, and 359.5 us again with the changes of the previous
section. With those changes every verdict, miss and word count of
``tb/top/run --ci`` is the same as before, and the output blocks leave
26 to 27 ns earlier, which is one group of four ``tx_clk`` cycles. The table
gives the stages added to the original design, with the
removed EBR copy taken off the read step:

==================================================  =========================
Path                                                Added
==================================================  =========================
output word at the port to the output buffer write  2 ``core_clk`` cycles
output word at the port to the header or CRC word   1 ``core_clk`` cycle
last word written to the commit passed on           up to 1 ``core_clk`` cycle
commit seen in ``tx_clk`` to the first read         1 ``tx_clk`` cycle
output buffer read step to the group buffer         2 ``tx_clk`` cycles
CRC result to the good and CRC counters and status  1 ``rx_clk`` cycle
frame, drop and relock events to their counters     1 ``rx_clk`` cycle
pilot write stage to the block FIFO EBR             1 ``rx_clk`` cycle
``rst_tx`` to the transmit control flops            2 ``tx_clk`` cycles, both
                                                    edges
``rst_rx`` release to the receive counters          1 ``rx_clk`` cycle
==================================================  =========================

Neither unit uses a multiplier.

