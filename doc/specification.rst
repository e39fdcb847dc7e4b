Channel buffer specification
============================

The channel buffer sits between the front-end FPGA and the precoder FPGA of a
32-antenna TDD radio unit. It receives least-squares pilot estimates for 8
uplink layers on 256 pilot tones of each of 32 antennas, keeps one filtered
channel state per tone, and sends a calibrated channel estimate on every second
of the 1,024 used subcarriers. The device is an LFE5U-85F-8BG381 with a 100 MHz
core clock.

This document is the one source that the RTL, the bit-exact model and the
testbenches follow. The register map, the pins and what the host sees are in
the interface document (``interface.rst``).

Terms
-----

* An antenna-layer (AL) is one antenna and one uplink layer. There are 256,
  numbered ``al = antenna*8 + layer``.
* A sounding delivers one pilot block per AL, 256 pilot words each. Pilot tone
  ``t`` (0 to 255) is used subcarrier ``4t``.
* Output ``j`` (0 to 511) of an AL is the estimate at used subcarrier ``2j``.
* A calibration group is 32 subcarriers, so output ``j`` belongs to group
  ``j >> 4``.

Data path
---------

Every AL passes through four steps.

1. The pilot link receiver deserializes the link, checks each block's CRC and
   stores whole blocks in an 8-slot block FIFO. Only a block whose CRC has
   passed becomes visible to the core.
2. Update lane ``p`` (``p = al % 2``) reads the stored state of every tone,
   applies the recursive time filter and writes the new state back in place.
   The statistics unit beside the lane measures the block and selects the AL's
   interpolator coefficient set.
3. Readout lane ``p`` streams the 256 states of an AL in tone order through an
   8-tap complex Wiener interpolator and produces 512 outputs.
4. Each output is multiplied by the antenna's reciprocity coefficient for its
   group, rounded to 16-bit I and Q and written to the output buffer. The
   output link transmitter sends one output block per AL, in AL order.

Arithmetic
----------

All arithmetic is two's complement integer. Two helper functions fix every
rounding and saturation point.

* ``rnd(x, k) = (x + 2**(k-1)) >> k``, an arithmetic right shift, so halves
  round towards plus infinity.
* ``sat(x, n)`` clamps ``x`` to ``[-2**(n-1), 2**(n-1) - 1]``.

Complex values are processed as separate I and Q components. Where a rule is
given for one component it applies to both.

Word formats
~~~~~~~~~~~~

============================  ======================================================
Item                          Format
============================  ======================================================
Pilot ``y``                   16-bit I and Q, pilot units
State ``h``                   18-bit I and Q, 4 LSB per pilot unit (``h = 4y`` at unit gain)
Time gain ``rho``, ``g``      18-bit unsigned fraction Q0.17, code 0 to 131,071, value code/2**17
Interpolator tap ``c``        18-bit I and Q, Q3.15, value code/2**15
Calibration coefficient       18-bit I and Q, Q2.16, value code/2**16
Output ``z``                  16-bit I and Q, pilot units
Link data word                ``{Q[15:0], I[15:0]}``, I in bits 15:0
State memory row              ``{Q[17:0], I[17:0]}``, I in bits 17:0
============================  ======================================================

Bit 17 of ``rho`` and ``g`` is always zero, so both fit the signed 18-bit
multiplier input. A register write with bit 17 set is stored with bit 17
cleared.

Time update
~~~~~~~~~~~

The layer's Doppler class ``d = class[al % 8]`` (0 to 3) and the spread bin
``k`` (bits 1:0 of the set that the AL's previous block selected, 0 after a
core reset) select ``rho[d]`` and ``g[d][k]``. Class 3 has one ``g`` for every
bin. The host holds them in the registers ``RHO_d``, ``G_d`` (bin 0, and class
3 in every bin) and ``G_d_k`` (bins 1 to 3 of classes 0 to 2). The set of an
AL is only written when its block commits, and a sounding opens only after
every block of the sounding before has committed, so the bin of a block is
fixed from its acceptance to its update. For each tone:

.. code-block:: text

   t  = rnd(rho * h, 17)
   e  = sat(4*y - t, 18)
   u  = rnd(g * e, 17)
   h' = sat(t + u, 18)

An AL whose valid bit is clear takes ``h' = 4*y`` for every tone and becomes
valid. Classes 0 to 2 are single-pole filters designed for the three Doppler
classes and the four design spreads on a Jakes channel at 20 dB pilot SNR,
together with the interpolation that follows them, and class 3 passes the
pilots through (``rho = 0``, ``g = 131,071``). The reset values are generated
by ``model/gen_tables.py``.

Statistics and set selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The statistics unit sees each tone's pilot ``y`` and new state ``h'``, in tone
order, and accumulates three sums over the block.

.. code-block:: text

   P  = sum_{t=0..255} yI**2 + yQ**2
   d1 = sat(h'[t] - h'[t-1], 18)                       t = 1..255
   d2 = sat(h'[t+1] - 2*h'[t] + h'[t-1], 18)           t = 1..254
   E1 = sum d1I**2 + d1Q**2
   E2 = sum d2I**2 + d2Q**2

``P`` needs 40 bits and ``E1`` and ``E2`` 44 bits. The second difference
``d2`` cancels a smooth channel, so ``E2`` measures the noise left in the
states, while ``E1`` grows with delay spread. At the end of the block the unit
forms

.. code-block:: text

   Q  = 16 * P
   N3 = (E2 >> 2) + (E2 >> 4) + (E2 >> 6)
   D  = E1 - N3 if E1 > N3 else 0
   snr_metric  = L(Q) - L(E2)
   ds_metric   = L(D) - L(Q)
   wide_metric = L(E1) - L(Q)

where ``L(x)`` is a 4-bit-mantissa logarithm: ``L(0) = 0`` and otherwise, with
``e = floor(log2(x))``, ``L(x) = 16*e + f`` and ``f`` the four bits below the
leading one (``f = (x >> (e-4)) & 15`` for ``e >= 4``, else
``(x << (4-e)) & 15``). The metrics are signed 11-bit values. With the signed
thresholds of the sounding's configuration:

.. code-block:: text

   snr_bin = 1 if snr_metric >= T_snr else 0
   ds_bin  = (ds_metric >= T_ds0) + (ds_metric >= T_ds1)
             + (ds_metric >= T_ds1 and wide_metric >= T_ds2)
   set     = 4*snr_bin + ds_bin

``T_ds2`` is compared with ``wide_metric``, which has no noise correction and
separates 300 ns from 1,000 ns where ``D`` does not. Its register is
``T_WIDE``, and the other thresholds are ``T_SNR``, ``T_DS0`` and ``T_DS1``.
The reset thresholds are generated with the coefficient sets.

Frequency interpolation
~~~~~~~~~~~~~~~~~~~~~~~

Output ``j`` uses the window of eight states starting at tone
``w = clamp(floor(j/2) - 3, 0, 248)`` and the tap row ``q = j - 2*w`` (0 to
15), which is the target position in half-tone steps from the window start.
Interior outputs use ``q = 6`` (pilot position) and ``q = 7`` (midpoint). The
low edge uses rows 0 to 7 and the high edge rows 8 to 15, row 15 being an
extrapolation half a tone past the last pilot.

.. code-block:: text

   acc = sum_{i=0..7} c[set][q][i] * h[w+i]          complex, exact
   o   = sat(rnd(acc, 15), 18)

There are 8 sets of 16 rows of 8 complex taps, generated by
``model/gen_tables.py`` as Wiener interpolators for an exponential
power-delay profile. Set ``4*s + k`` is designed for the rms delay spread
``k`` (0: 30 ns, 1: 100 ns, 2: 300 ns, 3: 1,000 ns) at 30 kHz subcarrier
spacing and for the state SNR that the filter of Doppler class 1 (``s = 0``)
or class 0 (``s = 1``) leaves in bin ``k``.

Calibration and output rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``k`` the active calibration coefficient of antenna ``al >> 3`` and group
``j >> 4``:

.. code-block:: text

   p = o * k                                           complex, exact
   z = sat(rnd(p, 18), 16)

An AL without a valid state (no-estimate) outputs ``z = 0`` for every ``j``.
After configuration both calibration sets hold ``1.0`` (I = 65,536, Q = 0) for
every antenna and group.

Link format
-----------

Both links use the same electrical format: 10 data pairs, a frame pair and a
forwarded clock pair, LVDS at 2.5 V, 300 MHz DDR (600 Mb/s per pair), with the
clock centre-aligned to the data. After 1:4 gearing a beat at 150 MHz carries
four bits per pair.

Bit order
~~~~~~~~~

Five 32-bit words form a group of 160 bits that spans four beats. Group bit
``n`` is bit ``n % 32`` of word ``n / 32``. Beat ``b`` (0 to 3) carries group
bits ``40b`` to ``40b + 39``, and within a beat lane ``L`` carries bits
``40b + 4L + k`` for ``k = 0..3``, with ``k = 0`` first on the wire. The frame
lane carries a 16-bit symbol per group, bit ``4b + k`` in beat ``b`` at time
``k``.

Frame symbols
~~~~~~~~~~~~~

=========  ==========  ===============================================
Symbol     Value       Meaning
=========  ==========  ===============================================
IDLE       ``0x00FF``  no block, sent between blocks
SOB        ``0x0FFF``  first group of a block
DATA       ``0x000F``  every later group of a block
=========  ==========  ===============================================

Each symbol differs from every rotation of the others, and from its own
rotations, so the receiver finds bit and beat alignment from the frame lane
alone, whether the link is idle or carrying blocks. The receiver declares
alignment after 8 consecutive groups that decode as valid symbols at the same
rotation, and loses it after 4 consecutive invalid symbols.

Blocks
~~~~~~

=================  =====================================  =====================================
Word               Pilot block (260 words, 52 groups)     Output block (515 words, 103 groups)
=================  =====================================  =====================================
0                  header                                 header
1 to 256 / 512     pilot of tone ``w-1``                  output ``w-1``
257 / 513          CRC-32 of words 0 to 256               CRC-32 of words 0 to 512
258, 259 / 514     zero padding                           zero padding
=================  =====================================  =====================================

=======  ==============================  ==========================================
Bits     Pilot header                    Output header
=======  ==============================  ==========================================
31:16    sounding number                 sounding number
15:8     AL index                        AL index
7        0                               stale
6        0                               no-estimate
5:3      0                               coefficient set
2        0                               calibration set
1        0                               0
0        first-block flag                0 (block type, channel block)
=======  ==============================  ==========================================

The CRC is CRC-32 as used by Ethernet and zlib (polynomial ``0x04C11DB7``,
reflected, initial value and final XOR ``0xFFFFFFFF``) over the bytes of each
word, low byte first. The CRC word carries the CRC with its low byte in bits
7:0, so the CRC over the header, the payload and the CRC word leaves the
constant residue ``0xDEBB20E3`` in the register before the final XOR. The
receiver checks that residue.

The front end sets the first-block flag on the first block it sends of each
sounding. A block's groups are back to back. Between blocks the link carries
IDLE groups, possibly none. The receiver needs the forwarded clock for a few
more groups to move a block into the block FIFO, so the front end must send at
least 4 IDLE groups after a block before it stops its clock. A block followed
sooner by a clock stop may be lost, and its AL then goes stale.

Sounding lifecycle
------------------

Sounding numbers are 16-bit. Number ``a`` is newer than ``b`` when
``(a - b) mod 2**16`` lies in 1 to 32,767.

The core keeps at most two soundings: the ingest sounding ``I``, whose ALs are
being resolved, and the readout sounding ``R``, whose ALs are being read out.
They are the same sounding until a newer one opens. An AL is resolved for a
sounding when its block is committed or when it is declared stale. The
ingest pointer ``in_al`` is the next AL of ``I`` that can be resolved, so
every AL below it has been resolved or scheduled.

Block acceptance
~~~~~~~~~~~~~~~~

The dispatcher takes good blocks from the head of the block FIFO in order.
For a block with number ``n``, AL ``a`` and first-block flag ``f``:

1. With no current sounding (after any core reset), the block opens sounding
   ``n``.
2. If ``n`` differs from ``I`` and either ``f`` is set or ``n`` is newer than
   ``I``, the block opens sounding ``n``. The ALs of ``I`` from ``in_al`` to
   255 are declared stale first (reason: next sounding).
3. If ``n`` differs from ``I`` otherwise, the block is discarded and counted
   (old).
4. If ``n`` equals ``I`` and ``a < in_al``, the block is discarded and counted
   (duplicate or late). This covers an AL already declared stale.
5. Otherwise ALs ``in_al`` to ``a-1`` are declared stale (reason: skipped),
   the block goes to update lane ``a % 2`` and ``in_al = a + 1``.

Opening a sounding latches the Doppler classes, the time-gain table, the
selection thresholds, the ingest window and the active calibration set for
that sounding. None of them changes within the sounding.

The first-block rule lets the buffer follow a front end that restarts its
numbering, at the price that a late duplicate of an old sounding's first block
reopens that sounding. We accept that price because the alternative leaves the
precoder without output for up to half the number range.

Stale reasons
~~~~~~~~~~~~~

An AL of ``I`` is declared stale when:

* a later AL of the same sounding is accepted first (its own block failed
  CRC, was cut, was dropped at a full FIFO or was lost);
* the next sounding opens;
* the ingest window (register ``INGEST_WINDOW``, reset value 600 us, counted
  from the block that opened the sounding) expires, which resolves every AL
  from ``in_al`` to 255;
* readout waits at it while the pilot link is reported down and no block is
  in the FIFO, the dispatcher or an update lane.

The last rule never declares an AL stale while a good block for it may still
be in flight. A stale AL keeps its old state and its last selected set and is
read out with the stale flag set. Without a valid state it is also
no-estimate.

Snapshot rule
~~~~~~~~~~~~~

No output block may mix two soundings of one AL.

* A resolution of AL ``k`` for ``I``, stale or committed, waits until the
  readout of AL ``k`` for ``R`` has read its last state, when ``I`` and ``R``
  differ. The update lane stalls before its first state read, and the block
  FIFO absorbs the stall.
* A readout of AL ``k`` starts only after the last state write of its update
  has left the write port.
* The coefficient set and the flags that a readout uses were written at the
  same commit as the states.
* A newer sounding can open only after every AL of ``I`` is resolved, so a
  third sounding waits until ``R`` has been read out and ``I`` has become the
  readout sounding.

Because a resolution of AL ``k`` for ``I`` happens only after ``R`` has
finished with AL ``k``, one record per AL is enough: the valid bit, the stale
flag, the selected set and a resolution generation bit. AL ``k`` is resolved
for a sounding when its generation bit equals that sounding's.

Readout order
~~~~~~~~~~~~~

Readout of ``R`` visits ALs 0 to 255 in order, AL ``k`` on readout lane
``k % 2``, as soon as ``k`` is resolved. When ``R`` is finished and ``I``
differs, ``I`` becomes the readout sounding. The output link therefore carries
exactly 256 blocks per sounding, in AL order.

Ordering details
~~~~~~~~~~~~~~~~

The rules above leave some ordering open. The protocol models fix it as
follows, and the RTL follows them.

* Each update lane holds one block at a time. The dispatcher keeps the next
  block until its lane is idle, and the block FIFO absorbs the wait.
* A block is started once the dispatcher takes it from the FIFO.
  ``bf_core_idle`` is low from then until its lane has written the last state.
  The dispatcher takes no block while ``bf_flush_pending`` is high.
* Stale sweeps run one AL at a time in AL order. Each declaration waits for
  its own interlock, and no block is taken during a sweep. A window expiry is
  served between blocks.
* A newer sounding opens only after both update lanes have committed the
  blocks they hold and ``R`` equals ``I``.
* The AL record (valid bit, stale flag, set and generation) is written in the
  cycle of the block's last state write.
* The readout of AL ``k`` has finished with it once the arbiter has granted
  its last read request. The update that waits on the interlock writes its
  first state a full update pipeline later, which is longer than the read
  fan-out.
* ``I`` becomes the readout sounding when the readout has passed AL 255 and
  both readout lanes have read their last state.
* A core reset clears every generation bit with the valid bits. Output
  restarts with the first sounding that opens after the reset, and blocks of
  the interrupted sounding that were not committed to the output buffer are
  never sent.
* Each read request carries its own bank select through the fan-out and the
  read-data tree, and the update and readout fan-outs have the same depth.

Three consequences are accepted. The link-down rule can declare an AL stale
whose block has not been sent yet, when the front end pauses between blocks
during an outage, and that block is discarded as late after relock. A front
end that restarts at the number of the ingest sounding merges into it, so
the precoder receives one sounding assembled from two, though no block mixes
soundings. A restarted sounding whose first block is lost and whose number is
not newer is discarded, and the next one opens by its own first-block flag.

State memory
------------

The 65,536 states live in 128 banks of one 512 x 36 block RAM each. AL ``al``
uses bank ``al % 128`` at rows ``(al / 128)*256 + tone``, so even ALs live in
even banks and odd ALs in odd banks, and each half of 64 banks serves one
update lane and one readout lane. The write port of a bank belongs to its
half's update lane. The read port is shared by that update lane and that
readout lane, and the two meet on one bank only when their ALs differ by
exactly 128.

When they meet, the update lane has priority. It reads in every cycle of its
block, and the readout lane holds its reads until the update lane has left
the bank at the end of that block. An update block that reads nothing (an AL
without a valid state) must not hold the readout lane. The update lane is
never refused, so it keeps pace with the pilot link and the block FIFO does
not fill behind it. The cost falls on the readout lane, and the readout bound
under Rates and margins includes it. A readout-first rule was tried first. It
halved the update rate for every block of a meeting, which kept the two lanes
on one bank for about five blocks, filled the block FIFO and lost a block at
the raw link rate.

The bank compare that decides a hold is registered, so neither requester may
read in the first cycle after its AL changes. The update lane leaves at least
three cycles between the last read request of one block and the first of the
next, and the readout lane waits one cycle after it takes an AL before its
first read. A hold kept in a single register must already be set in the first
cycle of the update block, so it is loaded in the cycle that starts the
block and not from the running block alone.

Calibration sets
----------------

There are two calibration sets. One is active: every sounding latches the
active set when it opens. The host writes the other, pending set and then
requests a commit. At the next frame pulse the pending set becomes active, and
soundings that open after the pulse use it. While a commit is pending, and
while any sounding in the core still uses a set, host writes to that set are
refused, counted and flagged. A core reset makes set 0 active and clears a
pending commit.

Link loss and relock
--------------------

The core watches a toggle that the receive domain flips every 8 ``rx_clk``
cycles. With no change for 64 core cycles the pilot clock is declared lost and
the link is reported down. Frame and CRC errors in the receive domain also
drop lock. When the clock returns, the receiver stops its edge clock
(ECLKSYNCB ``STOP``), resets the divider (CLKDIVF ``RST``), restarts them in a
timed sequence driven from ``core_clk``, realigns on the frame lane and
reports lock. Relock must complete within 100 us of the clock returning,
without host action or a domain reset.

A loss of lock does not close the sounding. Blocks that arrive intact after
relock are accepted, and only the ALs that were cut or skipped become stale.

Resets
------

Each of the four logic domains has its own reset, asserted asynchronously and
released synchronously. ``reset_n`` and loss of PLL lock reset all four. The
host can hold ``rx``, ``core`` and ``tx`` in reset alone through ``CTRL`` and
can pulse a reset of the register domain. No port accepts a transfer while
the logic behind it is in reset.

=========  ===================================================================
Reset      Effect
=========  ===================================================================
``rx``     Alignment, CRC state and receive counters clear. The block FIFO
           flushes: the core first finishes every block that an update lane
           has started, then drops the unread blocks. The core side keeps its
           sounding state.
``core``   No current sounding. Every valid bit clears, so each AL restarts
           from its pilots. Readout stops, set 0 becomes active. Both FIFOs
           flush, and the block that the transmitter is sending is finished.
           The state memory contents are kept but never read while invalid.
``tx``     The output buffer flushes, so the unsent blocks and the blocks
           being written are lost and counted. Readout continues with the
           next AL. The link sends IDLE once out of reset.
``reg``    The SPI port and every register return to their reset values. The
           configuration that open soundings latched is kept.
=========  ===================================================================

A crossing FIFO flush is a request and acknowledge in both directions. While
it is pending both sides refuse transfers. Both pointers then restart at zero,
and no gray pointer changes while the other side may sample a clear.

Rates and margins
-----------------

==========================  ========================================  ===========
Step                        Work                                      Time
==========================  ========================================  ===========
Receive at the raw rate     256 blocks x 208 beats at 150 MHz         355 us
Update, two lanes           128 blocks x (256 + overhead) cycles      about 330 us
Readout, two lanes          128 ALs x (512 + overhead) cycles         about 660 us
Transmit at the raw rate    256 blocks x 412 beats at 150 MHz         703 us
==========================  ========================================  ===========

The last output of a sounding must leave within 1 ms of the last pilot. When
readout starts with the first resolved AL, output trails input and the last
block leaves about 355 us plus pipeline after the last pilot. When readout is
held back until the last pilot, the transmit time of 703 us leaves 297 us for
framing, fill and meetings. Both cases meet the 1 ms only while the transmit
link, not the readout, sets the pace, and the readout bound below keeps it so.

Readout bound
~~~~~~~~~~~~~

A block takes 412 beats on the transmit link, which is 274.7 core cycles, so
the link needs 70,315 cycles for a sounding and each readout lane must
deliver one AL per 549.3 cycles on average. We keep every lane 5% under that.
The readout cycles of an AL are counted on its lane from the completion of the
lane's previous AL to its own completion. The first AL of a lane, and an AL
that the lane had to wait for because it was not resolved or had no output
slot, include pipeline fill and are not bounded.

==================================================  ==============  ==============
Item                                                Bound           Derivation
==================================================  ==============  ==============
AL without a meeting                                521 cycles      5% under 549.3
Hold of one meeting                                 260 cycles      see below
AL with a meeting                                   521 + its hold  at most 781
Meetings per lane and sounding                      3               see below
Hold cycles per lane and sounding                   530             2 x 260 + 10
Readout per lane and sounding                       67,218 cycles   128 x 521 + 530
Blocks ahead of a held AL in the output buffer      at least 4      see below
Transmit time of a sounding, first to last block    70,040 cycles   255 x 274.67
==================================================  ==============  ==============

The interpolator needs 514 cycles per AL, one for each of words 0 to 513, so
the 521 can only be met if the next AL's window and coefficient set are
fetched while the current AL drains.

A hold lasts while the update lane runs its block on the bank: 256 tone
cycles, and 258 as measured, because the lane's pilot FIFO can run empty for
a cycle at the start of a block. The 260 allow one more readout request for a
hold register that releases a cycle after the block ends.

The update lane needs U = 277 cycles per AL at the raw pilot rate and 391
with a sounding spread evenly over 0.5 ms. The readout lane needs D = 514 to
521. Because U < D at every pace, the update lane gains on the readout lane
during the ingest and passes the point 128 ALs ahead of it (the same bank)
at most once per sounding. Between soundings the update lane is idle and
meets nothing. The meetings of one pass form a short run. Let o be the time from the
start of the readout lane's reads of an AL to the start of the update block on
the same bank. The AL meets that block when -258 < o < D, a full hold (o >= 0)
makes the AL D + 258 long, and o falls by D + 258 - U from one AL to the next.
The AL before the run did not meet, so the first meeting has o >= U and a full
hold. At U = 391 and D = 514 the second meeting starts with 10 <= o < 133 and
is a full hold too, and the third has -258 < o < -248 and holds for at most
10 cycles. After a partial hold o falls below -258, which ends the run. At the
raw rate the run has at most two meetings. Hence at most 3 meetings and 530
hold cycles per lane and sounding.

The readout of a lane then takes at most 67,218 cycles (672.2 us) per
sounding, 4.4% under the 70,315 cycles that the link needs for the whole
sounding, so the link keeps the pace and sends the 256 blocks back to back,
255 block times (70,040 cycles) from the end of the first block to the end of
the last. A meeting must not starve the link, so at the first cycle of a hold
at least 4 blocks must be assigned ahead of the held AL. Up to 781 cycles
can then pass before the held AL is complete, and 3 blocks on the link (the
fourth may be almost sent) take 824. With the held AL and the other lane's AL
a meeting needs 6 of the 8 output slots. At this bound the readout gains about
one block on the link every 5,000 cycles and has 4 blocks ahead after about
200 us. A meeting comes later than that, because the update lane can only get
128 ALs ahead of a readout lane that has already run for about 330 us.

The figure of 521 cycles per AL and the figure of about 770 cycles for the AL
at a meeting therefore do not contradict each other. The first holds for ALs
without a meeting and the second, as 521 plus a hold of up to 260, for at most
3 ALs per lane and sounding. The 1 ms is the external figure and is kept. With the link setting
the pace, the last output of a held-back sounding leaves about 713 us after
the last pilot (703 us of transmit time and about 10 us of fill), 287 us
inside the 1 ms.

The bound assumes that the front end sends the blocks of a sounding at an
even pace and that the readout of a sounding ends before the update lane of
the next one is 128 ALs ahead of it. A front end that pauses inside a sounding
can let the readout lane fall back and meet the update lane in a second run,
and the bound does not cover that.

Device budget
-------------

=====================================  ======  =======  =====  ======
Unit                                   Copies  LUT      EBR    MULT18
=====================================  ======  =======  =====  ======
Pilot link receiver                    1       4,000    6      0
Time-update lane                       2       3,500    0      4
Banked state memory, arbiter           1       8,000    128    0
Statistics and selection               2       2,500    1      6
Frequency interpolator                 2       5,000    2      32
Calibration and output format          2       1,500    2      4
Output link transmitter                1       3,500    8      0
Host port, registers, alarms           1       3,000    2      0
=====================================  ======  =======  =====  ======

The LFE5U-85F has 83,640 LUTs, 208 EBR and 156 multipliers. The time update
uses 4 multipliers per lane and the statistics 6, where the product table of
the requirements has 8 and 4, so the total stays at 92 of the 96 budgeted.
The LUT and EBR counts are estimates, and we neither pad nor trim logic to
meet them.
