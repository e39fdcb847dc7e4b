Channel buffer specification
============================

The channel buffer sits between the front-end FPGA and the precoder FPGA of a
32-antenna TDD radio unit. It receives least-squares pilot estimates for 8
uplink layers on 256 pilot tones of each of 32 antennas, keeps one filtered
channel state per tone, and sends a calibrated channel estimate on every second
of the 1,024 used subcarriers. After the estimates of each sounding it sends a
quality report with the pilot power and the interpolation residual of every
layer and subband. The device is an LFE5U-85F-8BG381 with a 100 MHz core
clock.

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

The statistics units also add each committed block into the quality report of
its sounding, which follows the output block of AL 255 on the link.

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

Quality report sums
~~~~~~~~~~~~~~~~~~~

Subband ``b`` (0 to 15) holds the pilot tones ``16b`` to ``16b + 15``, that is
64 used subcarriers, 32 outputs and two calibration groups. For each subband
the statistics unit sums the pilot power and the interpolation residual of the
block, with the ``d2`` of the statistics above.

.. code-block:: text

   P_sub[b] = sum_{t=16b..16b+15} yI**2 + yQ**2
   R_sub[b] = sum_{t=16b..16b+15, 1<=t<=254} d2I[t]**2 + d2Q[t]**2

``d2[t]/2`` is the error of predicting the state of tone ``t`` by linear
interpolation between its two neighbours, so ``R`` measures the noise and the
channel structure finer than the pilot spacing that the interpolator has to
deal with. Tones 0 and 255 have no ``d2``, so subbands 0 and 15 sum 15
residual terms and the others 16. Note that ``d2[t]`` needs ``h'[t+1]``, so
in tone order it is formed one tone late, and its term still belongs to the
subband of tone ``t``.

When a block commits, the unit adds its sums into the entries of its layer
``l = al % 8`` in the report set of its sounding, and the layer's antenna
count ``N[l]`` goes up by one.

.. code-block:: text

   P[l][b] += P_sub[b] >> 5
   R[l][b] += R_sub[b] >> 12

The shifts truncate. Entries are 36-bit unsigned, and 32 antennas at full
scale cannot overflow them:

================  ===============  =================  ====================
Sum               One block        After the shift    32 antennas
================  ===============  =================  ====================
``P_sub[b]``      at most 2**35    at most 2**30      at most 2**35
``R_sub[b]``      at most 2**39    at most 2**27      at most 2**32
================  ===============  =================  ====================

``P_sub`` reaches ``2**35`` when every pilot of the subband is ``-32768`` in I
and Q. ``d2`` is saturated to 18 bits, so a residual term is at most
``2 * 2**34``. Without the shifts a layer's sums would need 41 bits for ``P``
and 45 bits for ``R``. A stale AL, an AL without an estimate and a block that
did not commit add nothing.

Each entry ``x`` is sent as a 16-bit floating code ``F(x) = {e[2:0], m[12:0]}``
with the value ``m * 16**e``:

.. code-block:: text

   e = smallest integer 0..6 with x < 2**(13 + 4e)
   m = x >> 4e

``m`` is truncated. For ``e >= 1`` it is at least ``2**9``, so the code keeps
at least 10 significant bits and its value lies below ``x`` by less than
``16**e`` and by less than ``x * 2**-9``. The exponent 7 is not used.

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

Training pattern
~~~~~~~~~~~~~~~~

On the output link every data lane carries the training word ``0xF2A4`` in
each IDLE group, in the bit order above. Beat ``b`` therefore sends nibble
``b`` of the word (``0x4``, ``0xA``, ``0x2``, ``0xF``) on all ten lanes, and
the frame lane sends IDLE as usual. The word lets the receiver centre each
lane in its own eye and find its bit offset, so the static skew between the
lanes and the forwarded clock leaves the receiver's timing budget and only
its drift since the training stays.

The word was chosen for two properties:

* It has 10 transitions per group, including the one into the next group,
  with runs of 1, 2 and 4 bits and 8 ones, so an eye search sees both short
  and long runs.
* Every rotation of it by 1 to 15 bits differs from it in at least 8 of the
  16 bits, so a lane that is off by 1 to 15 bits never matches. Next to a
  block, where one bit of the window comes from the block, a lane one bit
  off still differs in at least 9 of the other 15 bits. A lane off by a whole
  group matches, because every IDLE group carries the same word, so the
  offset of a lane is always taken against the frame lane.

The receiver counts its sample positions modulo 16 and trains the lanes in
IDLE groups as follows:

#. It lets one group pass after the clock starts, because a lane that is
   late by whole bits has not started yet.
#. It sweeps the input delays of all 11 lanes together over one unit
   interval, from 0 in equal steps of 40 to 50 ps up to the last setting
   below one unit interval, and stays 4 groups at each setting. A setting
   passes on the frame lane when its 4 groups read IDLE with bit 0 at one
   position, and on a data lane when they read the word with bit 0 at one
   position.
#. For each lane it takes the runs of consecutive passing settings that
   share one position. The sweep is circular. A run that ends on the last
   setting continues the run that starts at delay 0 when its position is one
   higher, because a delay one unit interval longer shows the same eye one
   bit later.
#. It sets each lane's delay to the setting nearest the centre of its widest
   run, counted modulo one unit interval. A centre at or beyond one unit
   interval, or nearer to one unit interval than to the last setting, gives
   delay 0 and the position one lower.
#. At the frame lane's delay it finds the group phase as for the symbols
   above.
#. For each data lane it takes the offset ``r``, its position less the group
   phase modulo 16, as a signed number from -8 to +7. The lane is advanced by
   ``r`` bits when ``r`` is positive and delayed by ``-r`` bits when it is
   negative, so that the word starts at bit 0 of the group. A receiver that
   can only delay gives every lane, the frame lane included, a base delay of
   8 bits and each data lane ``8 - r`` bits.
#. A lane counts as trained once 4 consecutive IDLE groups then carry the
   word exactly.

Four details of the rule are needed for it to work:

* On the frame lane a sample on either side of a transition still reads a
  rotation of IDLE, so without the one position per run the eyes on both
  sides of a transition merge and the centre can fall next to it.
* A linear sweep of one unit interval cuts the eye that contains its two
  ends, and the centre of a cut run can be off by up to half the eye.
* A lane one bit late that is delayed by 15 bits instead of advanced by one
  sits a whole group late. It passes the 4-group check and then fails the
  CRC of every block.
* IDLE has only two transitions per group, so a setting next to an edge of
  the frame lane's eye can pass at random. Four groups per setting make
  this rare enough for the centring term of the budget.

With 50 ps steps the sweep has 34 settings and training takes 149 groups
(4.0 us): 1 group of lead-in, 136 for the sweep, 8 for the group phase and 4
for the check, and at most 2 more for the partial groups before the sweep
and before the check. With 40 ps steps it takes 181 groups, 183 at most.

The interface document gives the precoder's duties around these steps and
the IDLE time that the link guarantees for them.

On the pilot link the front end may send the training word or zero data in
IDLE groups. Our receiver ignores the data of IDLE groups, because each of
its lanes takes a fixed input delay centred on the edge clock and is never
trained, so we do not require the word of a front end that already exists.

Blocks
~~~~~~

===============  ===========================  ===========================  ===========================
Word             Pilot block                  Output block                 Report
                 (260 words, 52 groups)       (515 words, 103 groups)      (260 words, 52 groups)
===============  ===========================  ===========================  ===========================
0                header                       header                       header
1 to 256 / 512   pilot of tone ``w-1``        output ``w-1``               report word ``w-1``
257 / 513        CRC-32 of words 0 to 256     CRC-32 of words 0 to 512     CRC-32 of words 0 to 256
258, 259 / 514   zero padding                 zero padding                 zero padding
===============  ===========================  ===========================  ===========================

=======  ====================  =====================================  =====================
Bits     Pilot header          Output header                          Report header
=======  ====================  =====================================  =====================
31:16    sounding number       sounding number                        sounding number
15:8     AL index              AL index                               0
7        0                     stale                                  0
6        0                     no-estimate                            0
5:3      0                     coefficient set, 0 in a no-estimate    0
                               block
2        0                     calibration set                        0
1        0                     0                                      0
0        first-block flag      0 (block type, output block)           1 (block type, report)
=======  ====================  =====================================  =====================

On the output link bit 0 of the header gives the block type, so the precoder
knows from word 0 whether 515 or 260 words follow.

Report word ``w`` (1 to 256) carries entry ``k`` (0 for ``P``, 1 for ``R``) of
subband ``b`` of layer ``l``, with ``w - 1 = 32*l + 2*b + k``.

=======  ==============================================================
Bits     Report word
=======  ==============================================================
31:30    0
29:27    layer ``l``
26:23    subband ``b``
22       ``k``
21:16    antenna count ``N[l]`` of the layer, 0 to 32
15:0     floating code ``F`` of the entry
=======  ==============================================================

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

The front end sends the blocks of a sounding in AL order and leaves the link
time of a block that it does not send free. The dispatcher takes good blocks
from the head of the block FIFO in order.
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
* the ingest window (register ``INGEST_WINDOW``, 504 to 650 us, reset value
  600 us, counted from the block that opened the sounding) expires, which
  resolves every AL from ``in_al`` to 255;
* readout waits at it while the pilot link is down and no block is in the
  FIFO, the dispatcher or an update lane. The link is down for this rule
  while the pilot clock is missing, the relock sequence runs or the receiver
  has lost frame alignment.

The last rule never declares an AL stale while a good block for it may still
be in flight. A CRC error with the alignment held leaves the link up for it,
because the next block may already be on the wire, so the failed AL goes
stale by the first rule or at the window's end. A stale AL keeps its old state and its last selected set and is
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
``k % 2``, as soon as ``k`` is resolved. After AL 255 the report of ``R`` is
handed out as one more block (Quality report). When ``R`` is finished and
``I`` differs, ``I`` becomes the readout sounding. The output link therefore
carries exactly 256 output blocks per sounding, in AL order, and then the
sounding's report.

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
* The next hand-out after AL 255 is the report, on the queue of readout lane
  1. The report writer starts once the report has an output slot and lane 1
  has finished every earlier block. From the hand-out of AL 255 until the
  report's last word is written, no AL is handed out to either lane.
* A block's statistics result, which gates its commit, comes after its last
  subband write. Every block of ``R`` has therefore added into its report set
  before the readout passes AL 255, and the report reads final sums.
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
while the pending set is in use, host writes to it are refused, counted and
flagged. A core reset makes set 0 active and clears a pending commit.

A set is in use while a sounding or an output block holds it.

* A sounding holds the set that it latched from its opening until the
  readout has handed out its AL 255. This is the same for the ingest and the
  readout sounding.
* An output block holds the set of its sounding from its hand-out to a
  readout lane until the lane has written its last word.

The readout hands out AL 255 only when every AL of the sounding is resolved,
so by then its ingest has ended, by its own blocks, skips, the window expiry
or the link-down rule, and ``in_al`` has passed AL 255. A sounding therefore
gives up its set at the end of its own readout, also when no newer sounding
has opened, and the host can load the next set while soundings pause. The
core ends a sounding's hold two core cycles after the hand-out of AL 255.
The block of AL 255 still holds the set then, so the sounding's claim on the
set ends in the core cycle after the output sequence has retired the last of
its blocks, which it does in hand-out order, one block per cycle, from the
cycle after the lane has finished a block.

A block that arrives for a sounding after its hold has ended never uses the
released set.

* While the sounding is still the ingest sounding, the block has its number
  and an AL below ``in_al``, so it is discarded and counted as duplicate or
  late (Block acceptance, rule 4), also when it carries the first-block flag.
* Once a newer sounding has opened, the block is discarded as old (rule 3),
  or, with the first-block flag, opens the sounding again (rule 2). A
  sounding opened again is a new sounding and latches the set that is
  active at its opening, never the pending one.

Quality report
--------------

Every sounding whose readout passes AL 255 gets exactly one report on the
output link, after the output block of its AL 255 and before AL 0 of the next
sounding. The report covers the blocks of the sounding that committed after
it opened and after the last core reset. A sounding closed with stale ALs
still gets its report, with smaller counts, and a layer without a committed
block reports a count of 0 and entries of 0. A sounding whose readout a core
reset interrupts gets none.

Report sets
~~~~~~~~~~~

Each statistics unit keeps three report sets in the rows of its block RAM
that the per-AL records leave free. Lane ``p`` sees the four layers with
``l % 2 == p`` and holds layer ``l`` at the local index ``j = l >> 1``, so a set
takes 4 layers x 16 subbands x 2 entries, 128 rows, in each lane.

===========================================  ==================================================
Rows of the statistics block RAM (512 x 36)  Content
===========================================  ==================================================
0 to 127                                     record of AL ``2*row + p``
``128 + 128*s + 32*j + 2*b + k``             entry ``k`` of subband ``b``, local layer ``j``,
                                             set ``s``
===========================================  ==================================================

The four counts of a set are kept beside the block RAM.

* A sounding binds the next set in rotation when it opens, so after a core
  reset the first sounding binds set 0, then 1, 2, 0 and so on. Each block
  carries its sounding's set to the statistics unit.
* A set is freed when its report is committed to the output buffer, or when
  a transmit flush drops the report, both when the report had a slot and was
  not yet committed and when it was due and had no slot yet.
* A set is cleared as it is freed. Its 128 rows in each lane are written to
  zero on the write port and its counts are reset.
* An opening whose set is still bound waits until the set is free.

The wait never happens, and the RTL asserts so in simulation. Three soundings
can hold a set at once: one whose report waits for a slot or is written, one
in readout and one in ingest. Sounding ``n + 3`` opens only once ``n + 2`` is
the readout sounding, so the readout has passed AL 255 of ``n + 1``. AL 0 of
``n + 1`` was handed out only after the report of ``n`` had been written and
committed, or dropped by a flush, so the set of ``n`` is free by then.

Clearing at the free leaves the whole readout of ``n + 1`` between the 128
clearing writes and the first add of ``n + 3``, so the clear never meets an
add. A clear at the opening would instead race the adds of the opening
block, whose first subbands are written within the first 40 cycles.

After a core reset the unit clears all three sets, 384 rows per lane at one
row per cycle, and signals ``clear_busy`` until it is done. The update lanes
take no block during those 3.84 us, and the block FIFO holds the blocks that
arrive meanwhile (under three at the raw rate).

Statistics memory
~~~~~~~~~~~~~~~~~

The read-modify-write of the entries takes, per subband of a block, two reads
and two writes, one pair for ``P`` and one for ``R``, so the adds use each
port of the block RAM in at most 2 of every 16 tone cycles. The other
requests share the ports in a fixed order.

=========  ============================================================================
Port       Order
=========  ============================================================================
Read       entry reads of the read-modify-write, then a host ``AL_STATS`` read, then the
           report reads
Write      entry writes of the read-modify-write, then the block-end record write, then
           the clearing writes
=========  ============================================================================

A host read waits at most 4 core cycles behind the entry reads, and a report
read or a clearing write waits for the requests ahead of it. Where two
requests meet, the outcome is fixed as follows.

=====================================  ====================================================================
Requests                               Outcome
=====================================  ====================================================================
Entry read and host read               The entry read goes first. The host read returns the record within
                                       a fixed delay that the host port's turnaround covers.
Entry read and report read             The entry read goes first. They never address the same row, because
                                       a report is read only after every block of its sounding has added,
                                       and later blocks add into other sets.
Host read and report read              The host read goes first. The rows differ (records and entries).
Entry write and block-end record       The entry write goes first. The record of a block is written after
write                                  its last subband, in row ``al >> 1``.
Entry write and clearing write         The entry write goes first. They never address the same row: a set
                                       is cleared when it is freed and bound again only after the clear,
                                       and after a core reset the update lanes wait for the sweep.
Record write and clearing write        The record write goes first. The rows differ.
Host read and record write of the      Order free. The host sees the record before or after the block,
same AL                                never a mix.
Report read and clearing write of      Cannot meet while the report can still be sent. A report dropped by
its set                                a flush may read cleared rows, and none of its words reaches the
                                       link.
Entry read and write of one entry      Cannot meet. The next add to the same entry comes from a later
                                       block of the lane, at least 256 tone cycles later.
=====================================  ====================================================================

The precoder therefore always receives the final sums of the blocks that
committed, and the host's ``AL_STATS`` reads are never refused or delayed
beyond the turnaround by the report.

Link loss and relock
--------------------

The core watches a toggle that the receive domain flips every 8 ``rx_clk``
cycles. With no change for 64 core cycles the pilot clock is declared lost and
the link is reported down. A frame error in the receive domain drops the
alignment. A CRC error drops the reported lock until the next good block and
keeps the alignment. When the clock returns, the receiver stops its edge clock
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
           sounding state and its report sets.
``core``   No current sounding. Every valid bit clears, so each AL restarts
           from its pilots. Readout stops, set 0 becomes active. Both FIFOs
           flush, and the block that the transmitter is sending is finished.
           The state memory contents are kept but never read while invalid.
           Every report not yet sent is lost, all three report sets are
           cleared and the set rotation restarts at 0.
``tx``     The output buffer flushes, so the unsent blocks and the blocks
           being written are lost and counted. A report is lost like an
           output block, and also when it is due without a slot. Readout
           goes on with the AL after the last one handed out before the
           flush, whose block is the first on the link after the reset.
           The link sends IDLE once out of reset.
``reg``    The SPI port and every register return to their reset values. The
           configuration that open soundings latched is kept.
=========  ===================================================================

A report can be in one of five states when a reset comes. The receive and
register resets leave it alone in every state, and blocks that a receive
reset drops go stale and add nothing.

=========================  ========================================  ========================================
Report state               Core reset                                Transmit reset
=========================  ========================================  ========================================
Filling (its sounding is   Sounding closed, set cleared. If the      Not affected.
in ingest or readout)      sounding reopens, its report covers only
                           the blocks after the reset.
Due, no slot yet           Lost, set cleared.                        Dropped, counted in ``CORE_LOST``, set
                                                                     freed and cleared.
Being written              Lost, set cleared.                        Dropped, counted, set freed and cleared.
Committed, not yet sent    Lost with the output buffer (its set was  Lost and counted like an output block.
                           already freed).
Being sent                 Sent to its end.                          Cut and counted.
=========================  ========================================  ========================================

A report is never sent twice. A sounding that opens after a core reset, also
one that reopens with the number it had before, binds a freshly cleared set
and reports only the blocks committed after the reset, which its counts show.

A crossing FIFO flush is a request and acknowledge in both directions. While
it is pending both sides refuse transfers. Both pointers then restart at zero,
and no gray pointer changes while the other side may sample a clear. On the
output buffer the core and the buffer's own write gate see the start and the
end of a flush one core cycle after the handshake state changes, in the same
cycle, because all three take registered copies of that state. In the first
cycle of a flush the buffer therefore still takes a word or a commit, which
the clear of its pointers drops with the other unsent blocks, and the core
counts that block as lost.

The first block after a transmit flush is prepared while the flush runs.
Once both readout lanes have finished the blocks that the flush lost, the
next AL, when it is resolved, is handed to its reader for slot 0, and its
lane keeps the block's header at the output buffer port. The AL is assigned
slot 0 in the first core cycle of ``ob_ready``, and the output buffer takes
the header in that cycle. From the hand-out the lane needs 148 core cycles to
bring the header to the port (131 of them for the tap load), more if a
meeting with its update lane delays the first 8 states. The header is
therefore taken in the first cycle of ``ob_ready`` whenever the hand-out
takes place at least 148 cycles before ``ob_ready`` returns. Otherwise it is
taken as soon as it reaches the port.

Rates and margins
-----------------

==========================  ========================================  ===========
Step                        Work                                      Time
==========================  ========================================  ===========
Receive at the raw rate     256 blocks x 208 beats at 150 MHz         355 us
Update, two lanes           128 blocks x (256 + overhead) cycles      about 330 us
Readout, two lanes          128 ALs x (512 + overhead) cycles         about 660 us
Report writer               260 words at one per cycle                under 3 us
Transmit at the raw rate    256 blocks x 412 beats and a report of    704.5 us
                            208 beats, at 150 MHz
==========================  ========================================  ===========

The last output of a sounding must leave within 1 ms of the last pilot. When
readout starts with the first resolved AL, output trails input and the last
block leaves about 355 us plus pipeline after the last pilot. When readout is
held back until the last pilot, the 703 us of the output blocks leave 297 us
for framing, fill and meetings. Both cases meet the 1 ms only while the
transmit link, not the readout, sets the pace, and the readout bound below
keeps it so.

The report's last group must leave within 3 us of the last group of its
sounding's AL 255. The writer starts when lane 1 has finished AL 255, which
is when that block is committed, and needs under 3 us for its 260 words, so
it is committed before or about when AL 255 has left the link, and its 208
beats follow. At the raw rate the report therefore leaves about 361 us after
the last pilot, and it is not counted against the 1 ms, which the
requirements set for the outputs.

Readout bound
~~~~~~~~~~~~~

A block takes 412 beats on the transmit link, which is 274.7 core cycles, so
the link needs 70,315 cycles for the output blocks of a sounding and 138.7
more for its report, 70,453 cycles in all. Each readout lane must deliver one
AL per 549.3 cycles on average, and we keep every lane 5% under that. The
readout cycles of an AL are counted on its lane from the completion of the
lane's previous AL to its own completion. The first AL of each lane in a
sounding includes the hand-over from the sounding before, and an AL that the
lane had to wait for because it was not resolved includes pipeline fill, so
neither is bounded. Cycles in which the lane waited for an output slot are
added to the AL's bound.

The report falls in the hand-over. No AL is handed out from the hand-out of
AL 255 until the report's last word is written, which is at most 300 cycles
after lane 1 has finished AL 255, and the link meanwhile sends the blocks
that the output buffer holds. Per sounding the lanes need at most
``128 * 521 + 300 = 66,988`` cycles against the link's 70,453, which leaves
3,465 cycles, where the output blocks alone left 3,627.

==================================================  ==============  ==============
Item                                                Bound           Derivation
==================================================  ==============  ==============
AL without a meeting                                521 cycles      5% under 549.3
Hold of one meeting                                 260 cycles      see below
AL with a meeting                                   521 + its hold  at most 781
Meetings per lane, readout behind its own ingest    0               see below
Meetings per lane at one burst boundary             2               see below
Hold cycles per lane from one sounding's updates    14,706          57 x 258
Meetings per lane from one sounding's updates       66              see below
Blocks ahead of a held AL in the output buffer      at least 4      see below
Transmit time of a sounding, first to last block    70,040 cycles   255 x 274.67
Readout pause for the report                        300 cycles      see above
Transmit time of a sounding with its report         70,453 cycles   256 x 274.67 + 138.67
==================================================  ==============  ==============

The interpolator needs 514 cycles per AL, one for each of words 0 to 513, so
the 521 can only be met if the next AL's window and coefficient set are
fetched while the current AL drains. The reader issues one state read per
cycle into a FIFO of 512 states (one block RAM) in front of the interpolator,
which takes one state every second cycle. A hold therefore stops the
interpolator only when fewer than 130 states wait for it when the hold
begins. The measured figures below come from the readout bound monitor in
the full-length cases of ``tb/top/run --ci``, each named with its case. Figures taken before the report was added are
said so; the report changes only the hand-over between soundings.

Meetings
^^^^^^^^

Update lane ``p`` at AL ``a`` of the ingest sounding and readout lane ``p``
at AL ``x`` share a bank when ``a`` and ``x`` differ by 128. We count the
distance ``d = a - x`` in readout order, adding 256 when ``x`` belongs to an
older readout sounding, so the bank is shared at ``d = 128``. The readout
reads only resolved ALs and the interlock keeps an update behind the readout
of its AL, so ``d`` lies between 0 and 255.

A meeting is an update block with state reads that runs on the bank while
the reader still has reads of its AL to issue there. The reader waits until
the block ends. A block takes 256 tone cycles on the bank, and 258 as
measured, because the lane's pilot FIFO can run empty for a cycle at the
start of a block. The 260 leave two more cycles for the hold register, which
releases a cycle after the block ends.

Let ``o`` be the time from the reader's first read of AL ``x`` to the start
of the update block on the same bank, and ``R = 256`` the time that the
reader takes for the 256 reads of an AL. The AL meets that block when
``-258 < o < R``. The hold is 258 cycles for ``o >= 0`` and ``258 + o``
below that. From one update block of the lane to the next, ``o`` changes by
``U - P``, where ``U`` is the time between the two blocks (277.3 cycles at
the raw pilot rate, two pilot blocks of 138.67) and ``P`` the time between
the reader's first reads of two consecutive ALs of its lane. At every
meeting the readout waits for output slots (Held-back readout below), so
``P`` is the 549.3 cycles that the link takes for two blocks.

At a burst boundary the update lane resumes at the raw rate and ``d`` rises
towards 128, so ``o`` falls by 272 cycles per block. The block before the
first meeting did not meet, so ``o >= 256`` there and the first meeting has
``o >= -16`` and a hold of at least 242 cycles. The second has ``o`` between
-288 and -16 and holds for at most 242 cycles, and the third has
``o <= -288`` and does not meet. A burst boundary therefore gives at most 2
meetings and 500 hold cycles per lane.

Readout behind its own ingest
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A whole sounding finds the readout of the sounding before already finished.
That readout, with its report written, ended at most about 365 us after its
last pilot, which came at most 500 us after its first, and the next sounding
starts 1 ms after that first pilot, so there is at least 135 us to spare. The
readout then follows its own ingest and ``d`` starts at 0.

Before any meeting the readout lanes are never held, so each completes an AL
in 514 cycles or waits for the output link. The distance grows only while
pilot blocks arrive faster than the readout takes ALs, by at most
``1 - 138.67/257 = 0.46`` per block while the readout runs freely and
``1 - 138.67/274.67 = 0.495`` once it waits for output slots. It waits for
slots only after it has gained 8 blocks on the link, at 17.7 cycles per AL.
A pause lets the readout catch up, so the blocks after it start again from a
small distance with an emptier output buffer and fewer blocks left. The
largest distance is therefore reached with every block at the raw rate, at
the last block. The update of AL 255 starts at least 35,360 cycles after
the first block, when the link has sent about 124 blocks and the readers
hold the 8 assigned ahead of it, so the readout of lane 1 is at AL 131 and
``d = 124``. The top-level case ``full_two_soundings`` measures exactly 124
in its second sounding, ``full_spread`` measures 72 and the quarter-sounding
bursts of ``full_paced`` measure 82. No pacing that the front end may use
brings a readout behind its own ingest to a meeting.

Held-back readout
^^^^^^^^^^^^^^^^^

A sounding that the front end did not deliver whole resolves its missing ALs
when its ingest window ends (``INGEST_WINDOW``, 600 us after its first block
at reset) or when the next sounding opens. Its readout then runs at the link
pace into the ingest of the next sounding, and ``d = 256 + a - x`` starts at
``256 - x`` and rises with every burst of the new sounding. In
``full_paced`` the held-back sounding stops after 8 blocks, its readout is at
about AL 155 when the next sounding starts 1 ms later, and the first meeting
is AL 188 of the old sounding with AL 60 of the new one.

The held-back readout waits for output slots at every meeting, with 7 blocks
ahead of each AL that it hands out.

* It resumes at most 600 us after the first block of its sounding, and the
  next sounding starts at least 1 ms after that block, so it runs for at
  least 400 us before its first meeting without waiting for a resolution.
  Two lanes at 514 cycles per AL gain one block on the link every 3,995
  cycles, so all 8 output slots are taken within 320 us. From then on each
  hand-out waits for the slot that the last block sent has freed, which
  leaves the 7 blocks assigned before it ahead of it.
* The reader keeps that pace through its holds. It needs at most
  ``1 + 1 + 256 + 260 = 518`` cycles for an AL from its hand-out, settle
  cycle and hold included, against the 549.3 between two hand-outs of its
  lane, so it is free when the next AL arrives.
* The interpolator keeps it as well. It starts an AL at most about 290
  cycles after the hand-out (a hold of 260 at the first read, then the read
  latency of the first 8 states) and writes its last word about 530 cycles
  later, about 820 cycles after the hand-out. The link reaches that block no
  earlier than six block times (1,648 cycles) after the hand-out, so the
  blocks ahead never run out and the next hand-out again waits for a slot.
  The AL before on the lane was done 549.3 cycles earlier by the same
  argument, so it never delays the start.
* The sounding after it continues the readout without a wait, because its
  first ALs were resolved long before. A later wait for a resolution sets
  ``d`` back to 0, after which the readout follows its own ingest and meets
  nothing.

The pacing of the new sounding then decides how often ``d`` passes 128.
Bursts and pauses give up to 2 meetings per lane at every burst boundary.
A pacing that matches the held readout, one block per 274.67 cycles, keeps
``o`` where it is and gives a meeting with every block of the lane. The
bound comes from the time that the front end has. Take the lane blocks from
the first meeting to the last, ``M`` block steps apart. ``o`` lies between
-258 and 256 at both ends, so the ``M`` steps take more than
``549.3*M - 514`` cycles. The other ``127 - M`` steps of the lane take at
least 277.3 cycles each, and all 128 blocks arrive within 0.5 ms (50,000
cycles). Hence

.. code-block:: text

   272.0*M <= 50,000 - 127*277.3 + 514 = 15,297

so ``M <= 56`` and a lane meets at most 57 update blocks of one sounding,
inside the 66 of the table. Each can hold for 258 cycles, which gives up to
14,706 hold cycles per lane, the figure of the table. With a reader that
each hold delayed by a whole block, at most 32 full holds (8,320 cycles)
fitted into the 0.5 ms, but the deep reader covers every hold, so a
front end can now lock onto the readout for longer, at no cost to the link.
``full_paced_locked`` paces 106 blocks at one per 274.67 cycles, the most
that the 0.5 ms leaves room for, and measures 55 meetings and 13,947 and
13,912 hold cycles on the two lanes (before the report was added).

Output link and latency
^^^^^^^^^^^^^^^^^^^^^^^

A meeting must not starve the link, so at the first cycle of a hold at least
4 blocks must be assigned ahead of the held AL. Up to 781 cycles can then
pass before the held AL is complete, and 3 blocks on the link (the fourth
may be almost sent) take 824.

The held AL is the last one handed out, with 7 blocks ahead of it (Held-back
readout above). Its first hold cycle comes while the reader still has reads
of it to issue, at most 258 cycles after the hand-out, and the link sends at
most one block in that time. Every hold therefore finds at least 6 blocks
ahead. The next block to leave started only when the held AL's slot was
freed, so in practice it finds 7. ``full_paced`` and
``full_paced_locked`` measure 7 at every one of their 11 and 110 meetings.
The holds cost the link nothing, and every sounding leaves in 70,040 cycles
from the first block after its last wait for a resolution.

With any window of the range below the 1 ms holds at every pacing.

* A whole sounding whose readout follows its ingest has no meeting, and the
  link sets the pace. Its last output leaves at most
  ``256 * (274.67 - 138.67)`` cycles (348 us) plus fill after its last
  pilot, 359.5 us in ``full_two_soundings``.
* A held-back sounding counts its 1 ms from the end of its window. Its
  readout takes at most 703 us at the link pace plus fill, because its holds
  leave the link no idle time. ``full_paced_locked`` measures 689.3 us
  (before the report was added).
* The sounding after it starts its readout when the held-back readout ends
  and its report has been written. Its last pilot comes at least 1,355 us
  after the first block of the held-back sounding, and its readout ends at
  most ``W + 704.5 + 703`` us plus fill after that block, with ``W`` the
  window. That leaves ``W + 63`` us, 663 us at the reset window of 600 us
  and 713 us at the largest window of 650 us. ``full_paced`` measures
  493.4 us and ``full_paced_locked`` 493.1 us (before the report was added).

Window range
^^^^^^^^^^^^

The window must outlast every sounding that the front end delivers in time,
and it must end early enough that a held-back readout neither blocks the
next sounding's updates nor delays its last output past 1 ms.
``INGEST_WINDOW`` therefore takes only values from 504 to 650 us. A write
outside that range is refused and counted, raises the fault alarm and leaves
the register as it was (interface document, Configuration).

The lower end follows from the 0.5 ms in which the front end delivers a
sounding, from its first pilot to its last.

* The window runs from the moment the core takes the opening block, which
  is at least one block (1.39 us) after the sounding's first pilot. We take
  no credit for that.
* The last block may wait for its update lane, which holds one block for at
  most 257 cycles (2.57 us). The update lanes are never held at a meeting,
  and inside the range they never wait at the interlock (below), so no
  other wait applies.
* The window counts whole microseconds and may end up to 1 us early.

That gives ``500 + 2.57 + 1 = 503.6`` us, so the lower end is 504 us.

The upper end follows from the held-back readout. The worst case is a
sounding of which only the opening block arrives, so that ALs 1 to 255 are
all read after its window ends.

* From the window end the two readout lanes complete one AL per 257 cycles
  between them while the output buffer has room. The link takes 274.67
  cycles per block, so the readout gains 17.7 cycles per AL and fills the 8
  output slots after about 124 ALs. With 1 us for the stale sweep and the
  first window fill, AL 124 completes about ``W + 319.7`` us after the
  opening block, and every later AL 2.747 us after the one before.
* The next sounding's first block is taken at least 1 ms after the opening
  block less one update block, at 997 us.
* From then on ``d = 256 + a - x`` grows by at most 0.495 per pilot block,
  126.3 over the 255 blocks after the first. The 2 meetings of a burst
  boundary hold each lane for up to 516 cycles, 1.9 blocks of link time.
  An update waits at the interlock once ``d`` reaches 256, so ``d`` must
  start below ``256 - 126.3 - 1.9 = 127.8``. The readout must therefore
  have completed AL 129 when the next sounding's first block is taken.
* AL 129 completes at ``W + 319.7 + 5 * 2.747 = W + 333.4`` us, which must
  not be later than 997 us, so ``W <= 663.6`` us.

A pacing that first holds ``d`` at 128, with any number of meetings, leaves
fewer blocks for the rise after it, so it does not reach 256 either.

We set the upper end to 650 us, which leaves 13.6 us, five blocks of link
time, for the pipeline fill and the hand-over that the count leaves out. The
8 blocks of the block FIFO are a further margin before a block is dropped.
The 1 ms of the sounding after a held-back one gives a weaker bound, 773 us
(``1000 - 61 - 166``), and is met with 123 us to spare at 650 us. In
``full_paced`` the window of 600 us leaves the held-back readout at about
AL 155 when the next sounding starts, where the count above gives 153.
``full_window_max`` runs the worst case at 650 us: a sounding of one block,
then a whole sounding at the raw rate 1 ms later. Its updates reach a
largest distance of 250 with 2 meetings per lane, where the count gives
about 249, and its last output leaves 705.5 us after its last pilot.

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
The two readout readers take one EBR each for their state FIFOs, which
brings the EBR total to 152 of the 154 estimated. The LUT and EBR counts are
estimates, and we neither pad nor trim logic to meet them.

The quality report needs no new block RAM and no new multiplier. Its entries
fill the 384 rows of each statistics block RAM that the per-AL records leave
free, and its squares are those of ``P`` and ``E2``. It may grow the
statistics unit and the output framer (the output sequencer, the report
writer, the block writer of readout lane 1 and the transmitter's framing) by
under a tenth each in LUT and in flip-flops, measured out of context against
release 1.0.
