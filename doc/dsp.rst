DSP units
=========

The core domain has two readout lanes and two statistics units, one of each
beside every update lane, and one calibration store that both readout lanes
share. All three modules live in ``rtl/dsp`` and run on ``core_clk``. Their
ports are those of the unit interfaces document, with the one addition noted
under Calibration store.

Readout lane
------------

``readout_dsp`` turns one AL's 256 states into one output block of 514 words
(header, 512 outputs, CRC) and writes it straight into the output buffer. The
``LANE`` parameter names the lane. It only feeds a simulation check that every
descriptor carries an AL of the lane's parity.

Token stream
~~~~~~~~~~~~

Every AL issues exactly 514 tokens, one per cycle at most. A token carries
the word index it will be written to: 0 for the header, ``j + 1`` for output
``j`` and 513 for the CRC. Only the issue stage can wait, and it waits for one
thing, the state that must slide into the window. Every later stage moves on
each cycle, and a cycle without a token is a bubble that flows down the
pipeline, so there is no stall net across the DSP row. The issue decision is
registered once before it enables the 288 window registers, and the flags it
needs (this token takes a state, this is the CRC token, the next AL is ready,
the state FIFO is not empty) are registered a cycle ahead, so the decision
needs no compare.

=====  ==================================================================
Stage  Content
=====  ==================================================================
0      issue: window shift decision, tap row, calibration read request
1      registered window shift decision, tap store address
2      window and tap row for this token
3      multiplier input registers
4      32 products, 36 bits, in the multiplier output registers
5      8 complex tap sums, 37 bits (``cI*hI - cQ*hQ`` and ``cI*hQ + cQ*hI``)
6      4 sums per component, 38 bits
7      2 sums per component, 39 bits
8      ``acc``, 40 bits
9      ``o = sat(rnd(acc, 15), 18)``
10     calibration multiplier input registers
11     4 calibration products, 36 bits, in the multiplier output registers
12     ``p``, 37 bits
13     ``z = sat(rnd(p, 18), 16)``, or the header, or zero for no-estimate
14     ``ob_we``, ``ob_slot``, ``ob_word``, ``ob_wdata``, CRC register
=====  ==================================================================

A word is written 14 cycles after its token issues. The adder tree is
registered at every level because the 32 multipliers of a lane spread over a
DSP row and the tree must cross up to about 80 columns.

The operand and product registers of every multiplier are the input and
output registers of its own MULT18X18D, so the multiplier row has no fabric
register between the window and the first adder. The window and the tap row
each feed two multipliers per component.

The tap store is read in stage 1 and its output is registered in the fabric in
stage 2. A LUT RAM read straight into the DSP input registers missed 133 MHz,
because the LUT RAM cannot be placed beside every multiplier that it feeds.
Each store has a kept copy of the read address, and each tap a kept copy of
the window shift decision, so no enable or address net crosses the DSP row in
the cycle that uses it. While the read was combinational, all eight stores
took their address from one of the copies in the synthesized netlist, and the
other copies had no load. With the registered read each copy drives its own
store.

Arithmetic
~~~~~~~~~~

Every product is an instantiated MULT18X18D with ``SIGNEDA`` and ``SIGNEDB``
high and its A, B and output registers on ``CLK0``. Yosys maps a plain ``*``
to the same primitive but packs no fabric register into it for ECP5, so the
register-to-register path ran through the fabric into the multiplier and back
out. nextpnr checks setup at the DSP input registers, as the 8.23 ns path in
the table under Resources and timing shows. The C input, the shift chains and
the other clock, enable and reset choices are left open to avoid routing
constant nets into the DSP row, and Slang warns about each open input. The
simulation model in ``sim/models`` carries the registers, and the unit
testbench compiles it.

Sums are formed at their exact width, so nothing wraps before the two rounding
points of the specification's Arithmetic section. Both saturations test the
bits above the result field instead of comparing with the limits, which saves
a second carry chain after the rounding adder.

Window and band edges
~~~~~~~~~~~~~~~~~~~~~

The window holds eight states, ``window[i]`` being tone ``w + i``. Output
``j`` uses tap row ``q`` of the AL's set.

===============  ==================  =====================  ========================
Outputs          Window start ``w``  Row ``q``              Window change at issue
===============  ==================  =====================  ========================
0 to 7           0                   ``j``                  loaded at the AL start
8 to 503         ``j/2 - 3``         6 (even), 7 (odd)      shift in tone ``j/2 + 4``
                                                            at every even ``j`` to 502
504 to 511       248                 ``j - 496``            none
===============  ==================  =====================  ========================

The division rounds down. States 8 to 255 are therefore taken one per two
outputs, state ``s`` at output ``2s - 8``.

Prefetch
~~~~~~~~

The lane holds two ALs: the current one, which issues, and the next one,
which is being prepared.

* ``rd_desc_ready`` is high while the next slot is empty, so the next
  descriptor is accepted as soon as the previous one has started to issue.
* On acceptance the set's 128 taps are copied from the coefficient ROM, one
  per cycle, into the half of the tap store that the current AL does not use.
  The copy is complete 131 cycles after the descriptor.
* The first 8 states of the next AL go into a prefetch register set. Later
  states go into a 16-entry FIFO behind the current AL's states.
* When the current AL issues its CRC token, and the next AL has had its taps
  and its first 8 states since the cycle before, the prefetch registers are
  copied into the window and the next AL issues its header in the following
  cycle.

The tap store is 8 LUT RAMs of 32 x 36 bits, one per tap, addressed by
``{bank, row}``, so a token reads its 8 taps in one cycle. The bank toggles at
every AL. The header fields, slot and flags of the two ALs in the pipeline
sit in a two-entry table indexed by the same bank bit, which a token carries
to the end of the pipeline.

A no-estimate AL loads no taps and takes no states. It issues the same 514
tokens, so its block of zeros leaves at the same pace.

Held header
~~~~~~~~~~~

After a transmit flush the engine hands the first AL of the new sequence to
the lane before the output buffer takes writes again, and raises ``hold``
until it does. The AL is prepared as usual and issues its header token. The
issue enable (``cur_go``) then stays low until ``hold`` falls, and the port
keeps the header with ``ob_we`` high. ``ob_word``, ``ob_slot`` and
``ob_wdata`` load only with a new word, so the held word does not change.
The output buffer takes the header in the cycle in which ``hold`` falls,
output 0 issues in the next cycle and reaches the port 14 cycles later. The
CRC register sees the header once, so the block is the same as without the
hold.

``hold`` comes only to a lane that has written every earlier block, so the
header is the only token in the pipeline while it is high. The flag enters
only the next state of ``cur_go`` and of ``ob_we``, not the issue decision
itself, which keeps the issue path as it was.

Pace
~~~~

The writer port takes one word per cycle, so a block costs at least 514
cycles. The lane reaches exactly that in steady state: the next AL's header
follows the current AL's CRC token in the next cycle. The specification
allows 521 cycles per AL, so 7 cycles per AL are left for a reader that
delivers late. The reader must supply 256 states per 514 cycles on average,
and the first 8 states of the next AL and 131 cycles for its taps must fit
into the current AL's 514 cycles, which they do with a wide margin when the
descriptor is ready.

Calibration read
~~~~~~~~~~~~~~~~

The coefficient changes every 16 outputs, so the issue stage requests one
read with the first output of each group (``cal_rd_en``, address
``{al[7:3], j[8:4]}``, set from the descriptor). The data returns three
cycles after the request and is held as the next coefficient. The store
registers the request once more before its memories, because it serves both
lanes from one place and one of them is always on the far side of the die. It becomes the current
coefficient when the group's first output enters stage 9. The next read comes
at least 16 cycles later, so the held value is never overwritten too early. A
lane reads 32 times per AL, and a no-estimate AL reads nothing.

Output block and CRC
~~~~~~~~~~~~~~~~~~~~

The header is built from the descriptor as the specification's Link format
gives it, with bits 1 and 0 at zero. The CRC register starts at
``0xFFFFFFFF`` with the header and takes one 32-bit word per cycle, low byte
first, so word 513 is the complement of the register after output 511. The
32-step update is unrolled into one XOR network per bit. Pad word 514 is not
written. ``rd_block_done`` pulses one cycle after the write of word 513.

Coefficient ROM
~~~~~~~~~~~~~~~

The ROM is an inferred 1024 x 36 memory loaded with ``$readmemh`` from
``rtl/gen/interp_coeffs.mem`` (parameter ``COEFF_FILE``, relative to the
repository root). Yosys maps it to 2 DP16KD, one per 18-bit half. The EBR
output is registered once more in the fabric, so a word arrives two cycles
after its address. We chose inference over a generated case ROM because the
file stays the single source that the model also reads, and the mapping
needs no second generator. The unit testbench reads every word of the mapped
netlist back.

Statistics and selection
------------------------

``stats_select`` follows the update lane tone by tone. Each tone passes:

* input registers;
* the raw first and second differences against the two previous states, and
  the subband flags decoded from the tone index;
* saturation to 18 bits, with ``d1`` zeroed at tone 0 and ``d2`` at tones 0
  and 1;
* six squares (``yI``, ``yQ``, ``d1I``, ``d1Q``, ``d2I``, ``d2Q``), one
  MULT18X18D each;
* the sum of each pair of squares;
* the accumulators, 40 bits for ``P`` and 44 bits for ``E1`` and ``E2``,
  restarted by the tone-0 flag that travels with the data, and the two
  subband sums of the quality report.

Because the restart travels with the data, a block can start in the cycle
after the previous block's tone 255. After tone 255 the unit forms ``N3`` and
``D``, the four logarithms in three steps, the three metrics and the set, one
step per cycle. With tone 255 on the ``st_`` inputs in cycle ``k``,
``sel_valid`` is asserted in cycle ``k + 13``, against the limit of 40.

Each logarithm takes three registered steps, so no cycle holds a search over
44 bits:

* the highest nonzero byte of the input, one-hot over 6 bytes;
* the byte index, and a 12-bit window of that byte and the 4 bits below it;
* the leading one in the upper 8 bits of the window and the 4 bits below it.

The exponent is the byte index followed by the position in the byte, so no
adder is needed. A zero input leaves an empty window and gives ``L(0) = 0``.
The block sums stay in their registers until the next block ends, so every
step reads them directly.

The third spread step compares ``wide_metric = L(E1) - L(Q)`` with ``T_ds2``
and counts only when ``ds_metric`` has passed ``T_ds1``. Without that gate a
narrow channel in a deep fade (low ``Q``, unchanged noise in ``E1``) could
jump from bin 1 to bin 2 although ``ds_metric`` supports bin 1.
``wide_metric`` is not stored in the record, because the ``AL_STATS`` layout
has no free 11-bit field.

``wide_metric`` has no noise correction, so at low pilot SNR the noise in
``E1`` lifts 300 ns blocks over ``T_ds2`` and they take the 1,000 ns set. No
target is set below 20 dB, and we accept this. The table gives the quick NMSE
run at 300 ns (``python3 model/nmse.py --quick --snr N``, one seed of 32 ALs)
against the same run with the third step on ``ds_metric`` and ``T_ds2 = -48``
(a modified copy of the model, not committed). The tables stay designed for
20 dB in both.

=========  ========  ==================  ===========  ===========
Pilot SNR  Doppler   300 ns blocks in    NMSE         NMSE, step
                     set 3               (this rule)  on ds_metric
=========  ========  ==================  ===========  ===========
10 dB      10 Hz     347 of 1,280        -16.53 dB    -17.53 dB
10 dB      50 Hz     1,203 of 1,280      -11.89 dB    -15.03 dB
10 dB      150 Hz    1,217 of 1,280      -11.33 dB    -14.81 dB
12 dB      10 Hz     131 of 1,280        -19.05 dB    -19.41 dB
12 dB      50 Hz     646 of 1,280        -15.00 dB    -16.97 dB
12 dB      150 Hz    774 of 1,280        -14.26 dB    -16.77 dB
=========  ========  ==================  ===========  ===========

At 1,000 ns the two rules are within 0.05 dB of each other at 10 and 12 dB.

Block names
~~~~~~~~~~~

The unit takes the block's report set and AL with ``st_start`` and keeps them
as one 9-bit name, the set plus one and ``al >> 1``, which are the top bits of
the block's report rows and its record row. Bit 0 of the AL is the lane's own
parity and is not stored. The update lane raises the next block's
``st_start`` in the cycle of the current block's tone 255, so the name is
copied again when tone 0 reaches the saturation stage. That copy holds until
the next block's tone 0 gets there, which is after the last entry read of the
block, and the record row is taken from it with tone 255. The AL therefore no
longer travels down the pipeline with every tone.

Quality report sums
~~~~~~~~~~~~~~~~~~~

Each unit adds the pilot power and the interpolation residual of every block
that its lane processes into the entries of the block's report set, one pair
of entries per local layer ``j = (al % 8) >> 1`` and subband ``b``. The sums
reuse the tone sums that feed ``P`` and ``E2``, so no multiplier is added.

* ``band_p`` (36 bits) sums ``yI**2 + yQ**2`` of tones ``16b`` to ``16b+15``
  and restarts at tone ``16b``.
* ``band_r`` (40 bits) sums ``d2I**2 + d2Q**2`` and restarts at tone
  ``16b+1``. The ``d2`` that comes with tone ``t`` is centred on tone
  ``t-1``, so the sum that ends with tone ``16b+16`` covers centres ``16b``
  to ``16b+15``. The ``d2`` of tones 0 and 1 is zero, so subbands 0 and 15
  have 15 terms, and subband 15 ends with tone 255.
* At the end of a subband its P entry gains ``band_p >> 5`` and its R entry
  ``band_r >> 12``, both rounded down, through one shared 36-bit adder.
* Each block counts once in its layer's antenna count, a 6-bit word of a
  16 x 6 LUT RAM indexed by the set plus one and ``j``.

The P entry of subband ``b`` is read when tone ``16b+15`` is in the
saturation stage, and its R entry when tone ``16b+16`` is. The sum is ready
three cycles later, in the cycle after that tone has passed the tone-sum
stage, and it stays in its register for at least that cycle. For subband 15
both sums end with tone 255. ``band_r`` then holds one cycle longer, because
tone 0 of a following block adds a zero ``d2``, so the R entry of subband 15
is read one cycle after the P entry and the two entries never need the adder
in the same cycle. With tone 255 on the ``st_`` inputs in cycle ``k``, the
last entry of the block is written on the edge at the end of cycle ``k + 8``,
five cycles before ``sel_valid``. The commit therefore follows every add of
its block, and a report that starts after AL 255 is resolved reads final sums.
The unit asserts this order in simulation.

One antenna adds at most ``2**30`` to a P entry and ``2**27`` to an R entry,
so 32 antennas reach at most ``2**35`` and ``2**32`` and the 36-bit entries
cannot wrap. A layer's count reaches at most 32.

Memory rows
~~~~~~~~~~~

The unit's EBR is one ``ebr_512x36`` with its output register, a read port
and a write port.

===========================================  ============================================
Row                                          Content
===========================================  ============================================
``al >> 1`` (0 to 127)                       record of AL ``al`` of the lane's parity
``128*(set+1) + 32*j + 2*b + k`` (128-511)   report entry of set 0 to 2, ``k = 0`` P, ``1`` R
===========================================  ============================================

The record keeps the layout of the ``AL_STATS`` register.

=======  ===================================================================
Bits     Content
=======  ===================================================================
10:0     ``snr_metric``, signed
21:11    ``ds_metric``, signed
26:24    selected set
31       a block of this AL was measured since the core reset
=======  ===================================================================

Bit 31 comes from a register, not from the row. The other bits are zero, so
the low 32 bits of ``st_rd_data`` are the ``AL_STATS`` register of the
interface document. The measured flags are 128 registers, one per row,
because a core reset must clear them at once. Release 1.0 kept 256 flags,
and the 128 of the other lane's parity were never set or read. Each flag is
set on the edge that writes its record.

Ports
~~~~~

These ports come in addition to those of the unit interfaces document.

==========================  ===  ==================================================
Signal                      Dir  Meaning
==========================  ===  ==================================================
``st_set[1:0]``             in   report set of the block, with ``st_start``
``free_valid``              in   free and clear set ``free_set``
``free_set[1:0]``           in   set to free
``clear_busy``              out  a set is being cleared
``st_rd_req``               in   one-cycle strobe, read the record of ``st_rd_al``
``st_rd_al[7:0]``           in   AL to read, taken with ``st_rd_req``
``st_rd_data[35:0]``        out  record, held from the seventh cycle after the strobe
``rp_req``                  in   report read request, held until ``rp_ack``
``rp_set[1:0]``             in   set of the report read
``rp_index[6:0]``           in   entry ``{j[1:0], b[3:0], k}``
``rp_ack``                  out  request taken in this cycle
``rp_valid``                out  ``rp_data`` and ``rp_count`` valid, third cycle after ``rp_ack``
``rp_data[35:0]``           out  entry
``rp_count[5:0]``           out  antenna count of the entry's set and layer
==========================  ===  ==================================================

``st_rd_data`` changes only when a host read returns, and ``rp_data`` holds
only in the ``rp_valid`` cycle. ``rp_ack`` is ``rp_req`` through one gate
with a register that the unit sets a cycle ahead when the read port will be
free, so the report writer's request and the acknowledge can cross the die
in one cycle. The register is low while the unit is reset and in the first
cycle after it, so a request in that cycle is taken one cycle later.

Port schedule
~~~~~~~~~~~~~

Each port serves its requesters in a fixed order. A read is granted in cycle
``c``, its row is registered, the block RAM reads it at the end of ``c + 1``
and its output register holds the word in cycle ``c + 3``. The write port
takes its row and word from registers, so a write granted in cycle ``w`` is
made at the end of cycle ``w + 1``.

=====  ================  ==========================================  ===============================
Port   Requester         Served                                      Latency
=====  ================  ==========================================  ===============================
read   entry read        first, with tone ``16b+15`` (P) or          word in ``c + 3``
                         ``16b+16`` (R) in the saturation stage,
                         and R of subband 15 a cycle after tone 255
read   host record read  second, from the cycle after                waits at most 2 cycles,
                         ``st_rd_req``                               ``st_rd_data`` from ``c + 4``
read   report read       third, in the cycles left over              ``rp_valid`` in ``c + 3``
write  entry write       first, in cycle ``c + 3`` of its read       written at the end of ``c + 4``
write  record            second, from the cycle of ``sel_valid``     see below
write  clearing          third, in the cycles left over              see Clearing
=====  ================  ==========================================  ===============================

Entry reads come at most two cycles in a row, and at least 14 free cycles
follow them, so a host read strobed in cycle ``h`` is granted by ``h + 3``
and ``st_rd_data`` holds its record from ``h + 7``, or from ``h + 5`` when no
entry read is in the way. The host port takes the word in cycle ``h + 7``.
The record write waits behind an entry write. The block RAM leaves a read
and a write of one row on the same edge undefined, and only a record write
can meet a host read of its row, so the record write then waits a cycle. A
report read of a set that is being cleared happens only after a transmit
flush has dropped that report, and its words are discarded.

Clearing
~~~~~~~~

A set is cleared by writing zero into its 128 rows and its four count words
(with rows 0, 32, 64 and 96 of the set). A free marks the set, and the sweep
takes the write port's free cycles, one row per cycle. The set to clear is
chosen at its row 0 and held for its 128 rows, so a free that comes during a
sweep waits for it. ``clear_busy`` is high while any set is marked.

* A free of an idle unit keeps ``clear_busy`` high for 128 cycles. During a
  block the entry writes take 2 of every 16 cycles.
* A core reset marks all three sets, and the sweep takes 384 cycles (3.84 us)
  from the first edge after the reset. The core engine holds the update lanes
  until ``clear_busy`` falls.
* The records and their rows are kept over a core reset, and only the
  measured flags are cleared, as the interface document requires.
* ``clear_busy`` falls when the last row is registered for writing, which is
  one cycle before it is written. A read granted after the fall samples the
  row after the write.

The simulation checks of the unit flag a ``sel_valid`` before its block's
last entry write, a block that starts in a set that waits for clearing
outside the sweep after a reset, a free of a set that already waits, and set
3 on any port.

Calibration store
-----------------

``cal_store`` holds both calibration sets in 4 EBR. Each component (I and Q)
is one 2K x 18 true dual-port memory addressed by ``{set, antenna, group}``,
which Yosys splits into two 2K x 9 EBR, and every entry starts at 1.0 + 0j.
Port A serves lane 0 and the host write, port B serves lane 1. A lane's read
returns the set that it names, three cycles after the address, because
each lane's request is registered once more on its way in.

We first built one 1K x 18 EBR per set and component, with a set multiplexer
behind them. The two EBR of a component then had identical connections, and
the static placer never separated them (its RAM overlap stayed at 50% with
seeds 1 and 2). The split by bits has no multiplexer, uses fewer LUTs and
places at once.

=============================  ===  ===========================================
Signal                         Dir  Meaning
=============================  ===  ===========================================
``cal_rd_en[1:0]``             in   lane ``p`` requests a read in this cycle
``cal_rd_set[1:0]``            in   set read by lane ``p``
``cal_rd_addr[19:0]``          in   lane ``p`` in bits ``10p+9:10p``
``cal_rd_data[71:0]``          out  lane ``p`` in bits ``36p+35:36p``
=============================  ===  ===========================================

``cal_rd_en`` is not in the unit interfaces document. The store needs it to
find the free cycles of port A, and the readout lane drives it.

Writes and commits follow the specification's Calibration sets section.

* ``cal_wr_valid`` is a one-cycle request. Another must not come before
  ``cal_wr_done``.
* A request is refused when a commit is pending or when ``cal_in_use`` marks
  the pending set. The refusal is answered in the next cycle and counted in
  ``cal_refused_count``, which stops at 65,535.
* An accepted write goes to the set that was pending when it was accepted. It
  waits while lane 0 reads and lands in the first free cycle of port A, so
  ``cal_wr_done`` follows after 2 cycles, or later by the cycles that lane 0
  reads. Lane 0 reads at most once in 16 cycles.
* ``cal_commit_req`` sets ``cal_commit_pending``. The next frame pulse swaps
  the sets and clears it. A request in the same cycle as a pulse waits for
  the next pulse, and a repeated request has no further effect.
* A pulse that finds an accepted write still waiting for port A is held, and
  the swap happens in the cycle after the write has landed, so no write ever
  reaches a set that is already active.
* A core reset makes set 0 active and clears the pending commit and the
  count. A write still waiting for port A is dropped without
  ``cal_wr_done``, so the requester must count a core reset as a refusal.
  The memory keeps its contents. No request is taken while the reset is
  asserted.

Because a write can only reach a set that no sounding uses, a lane never
reads a row that is being written. The memories carry ``no_rw_check`` for
that reason. Without it Yosys duplicates each EBR to give the other port the
old data on a collision.

Resources and timing
--------------------

Each unit is synthesized alone with the settings of the whole-design flow and
placed and routed out of context for the LFE5U-85F-8BG381 by
``tb/unit/timing UNIT SEED``, which fails when ``clk`` misses 133.33 MHz. The
target is a third above the core clock because the full device takes about
that much back.

=================  ==========  =====  =====  =====  ===  ======  ======  ======
Unit               LUT budget  COMB   FF     RAMW   EBR  MULT18  Seed 1  Seed 2
=================  ==========  =====  =====  =====  ===  ======  ======  ======
``stats_select``   2,500       1,964  1,511  2      1    6       160.6   165.1
``readout_dsp``    6,500       3,628  2,710  153    2    36      135.2   148.3
``cal_store``      shared      55     124    0      4    0       188.8   not run
=================  ==========  =====  =====  =====  ===  ======  ======  ======

The seed columns give fmax in MHz. COMB counts LUT4 cells and carry halves as
nextpnr reports them, including the LUT RAM of the tap store and the state
FIFO. The readout budget is the sum of the interpolator row and the
calibration and output format row of the specification's Device budget. Both
lanes, both statistics units and the store together take 10 EBR and 84
multipliers.

With the held header of the transmit flush, ``readout_dsp`` takes 3,669
COMB, 2,927 FF and 153 RAMW and reaches 149.0 MHz on seed 1 and 151.1 MHz on
seed 2. The RTL just before that change gave 3,670 COMB, 2,926 FF, 155.7 and
160.2 MHz with the same script. The worst path of each of these four runs
is in a rounding stage (``acc`` to ``o``, or ``p_i`` to the word register),
which the change does not touch.

Before the last four changes in the table below, the same script gave 101.7
MHz (seed 1) and 102.7 MHz (seed 2) with 2,210 COMB and 1,669 FF for
``stats_select``, and 126.5 and 125.6 MHz with 3,637 COMB and 5,014 FF for
``readout_dsp``. The 2,592 operand and product flip-flops of the readout lane
moved into the DSPs, and 288 tap row flip-flops were added. The earlier
figures of 153.4 and 145.1 MHz came from ``tb/unit/dsp/fit``, which uses the
static placer and wide LUTs, so they cannot be compared.

The first runs missed 133 MHz, and each fix moved the long path somewhere
else. The first six rows are from ``tb/unit/dsp/fit`` and the last four from
``tb/unit/timing`` on seed 1.

==================  =================================================  ==============
Unit                Long path and fix                                  fmax (MHz)
==================  =================================================  ==============
``stats_select``    ``d2`` sum and saturation in one cycle, split      125.9
                    into a difference stage and a saturation stage
``readout_dsp``     CRC written as a 32-step loop behind the word-0    117.1
                    select, rewritten as parity rows of a constant
                    matrix with the restart flag registered
``readout_dsp``     operand register driving two DSPs, 3.0 ns route    122.1
                    to the multiplier, one register pair per
                    multiplier
``readout_dsp``     CRC-word compare into the window enables (seed     134.3 (seed 2)
                    2), issue flags registered a cycle ahead
``readout_dsp``     EBR clock to output (4.1 ns) and a 3.1 ns route    138.6
                    into the tap store, ROM output registered again
``cal_store``       per-set EBR pairs, the static placer did not       no placement
                    finish, width split
``stats_select``    44-bit leading-one search in one cycle (9.83 ns,   159.7
                    6.92 ns routing), three registered steps
``readout_dsp``     multiplier between fabric operand and product      121.5
                    registers (7.90 ns, 4.44 ns routing), MULT18X18D
                    instantiated with its own registers
``readout_dsp``     LUT RAM read into the DSP input registers (8.23    131.9
                    ns, 7.43 ns routing), tap row registered
``readout_dsp``     one tap address register for all eight stores      135.2
                    (7.58 ns, 6.83 ns routing), a kept copy per store
==================  =================================================  ==============

The worst readout path is now in the issue control, from the issue flags
through ``fifo_pop`` and the state FIFO count to the FIFO flags (7.40 ns,
5.63 ns of it routing, on seed 1), and
on seed 2 it is the output rounding from ``p_q`` to the word register
(6.74 ns). In the statistics unit it is the ``D`` subtraction on seed 1
(6.23 ns), the measured-flag select of a host read on seed 2 (6.06 ns, 4.58
ns of it routing) and the last logarithm step of ``E1`` on seed 3 (6.32 ns).
The runs are out of context, so no input or output path and no clock skew is
timed.

The quality report grew the statistics unit as the table shows, against the
unit at release 1.0 on the same three seeds. The report's budget allows under
a tenth more COMB and FF, with no new EBR and no new multiplier.

==========================  =====  =====  ====  ===  ======  ===================
``stats_select``            COMB   FF     RAMW  EBR  MULT18  fmax, seeds 1/2/3
==========================  =====  =====  ====  ===  ======  ===================
Release 1.0                 1,885  1,530  0     1    6       138.9 / 139.4 / 135.4
With the quality report     1,964  1,511  2     1    6       160.6 / 165.1 / 158.3
Change                      +4.2%  -1.2%  +2    0    0
==========================  =====  =====  ====  ===  ======  ===================

The report added the two subband sums (76 FF), the entry adder with its
operand select, the write-data select, the row registers of both ports and
their control. Two changes pay for most of it. The 128 measured flags of the
other parity went away with half of the decode and select, and the AL no
longer rides along five pipeline stages (40 FF). The counts sit in two
DPR16X4 LUT RAMs (2 RAMW), which need no 12-way select as 72 flip-flops
would.

Verification
------------

``tb/unit/dsp/run`` generates vectors with ``tb/unit/dsp/gen_vectors.py``
from the bit-exact model (``stats``, ``metrics``, ``select_set``,
``log_metric``, ``window``, ``interpolate``, ``calibrate`` and
``output_block``), builds the Verilator testbench ``tb/unit/dsp/tb_dsp.sv``
and compares every result word for word. The generator stops with an error
when its vectors miss a set, a tap row, a no-estimate AL, a saturation at
either limit or a block whose wide step the gate holds back.

* Statistics: 49 blocks of channels at three noise levels and four delay spreads,
  full-scale noise and alternating limits (``d1`` and ``d2`` saturate at both
  ends), all-zero and near-zero blocks (``L(0)`` and the short mantissa),
  thresholds placed exactly on the metrics, a ``wide_metric`` above ``T_ds2``
  with ``ds_metric`` below and at ``T_ds1``, and every set 0 to 7. Tones come
  with and without gaps and blocks back to back. The record of every block is
  read back with ``st_rd_req``, one read at a time, in the seventh cycle
  after the strobe. A reset cuts a block, the first block is then sent again
  from the first cycle after the reset, and the measured flags of the other
  ALs must read clear.
* Report sums (``tb/unit/dsp/tb_subband_sums.sv``): random, smooth,
  full-scale and zero blocks in all three sets, started with tone 0 or one
  cycle ahead as the update lane does, back to back and with tone gaps. A
  reference in the testbench forms every entry and count from the rules of
  the report. Each set is read through the report port in payload order and
  every word is compared with its count, exactly three cycles after its
  ``rp_ack``. Host reads are strobed where they must wait two cycles behind
  the entry reads and must match the same record read idle. The run also
  covers report reads held off by entry and host reads, a free while idle
  (128 cycles) and during blocks, layer 0 of all 32 antennas at full scale
  (P entry ``2**35``, count 32), and a core reset in the middle of a block
  with a host read and a report read in the first cycle after it (384 cycles
  of clearing, every entry and count zero, no measured flag).
* Readout: 32 ALs per lane, every set, all 16 rows, calibration tables with
  distinct values in every group and both output limits, interpolator
  saturation at both limits, stale and no-estimate ALs, back-to-back
  descriptors at full state rate (at most 514 cycles per AL), descriptor delays up
  to 700 cycles and state gaps up to 35%, and a lane reset in the middle of a
  block followed by a descriptor in the first cycle after the reset. Blocks
  12 and 21 of each lane are held at their header for 40 cycles, during
  which the header must stay at the port and no other word may appear. Each
  word must be written exactly once to the right slot, a held word counting
  as written when ``hold`` falls.
* Calibration store: contents after configuration, writes to the pending set
  only, refusal for a set in use and during a pending commit, the swap at the
  pulse, a request in the pulse's own cycle, a write delayed by lane 0, a
  pulse held by a write in flight, the core reset, a request in the first
  cycle after it, no request taken in reset, a write in the first cycle
  after its set is released (taken) and in the last cycle before (refused),
  a swap in the cycle of a release, and the count saturating. Deciding the
  write on ``cal_in_use`` a cycle late, and a swap that waits for the
  pending set to be free, were each planted by hand and fail the release
  checks.

The same script proves the logarithm steps and checks the tap ROM.
``tb/unit/dsp/prove_log.py`` takes the three step functions from
``stats_select`` and proves with a Yosys SAT run that together they equal
``L()`` as the specification defines it, for every 44-bit input. With the
fraction taken one bit too high, the proof fails and prints a counterexample.
The tap ROM is synthesized alone, must map to 2 DP16KD, and all 1,024 words
of its netlist are read through the block RAM model of ``sim/models``.

``tb/unit/dsp/mutate`` plants 16 known bugs in copies of the three units and
checks that the testbench fails on each. Mutant 14 takes the logarithm's
fraction one bit too high, and mutant 15 swaps the coefficient halves of the
cross products ``oI*kQ`` and ``oQ*kI``. The last full run caught 15. Mutant
6 no longer finds its text, because the CRC seed of ``readout_dsp`` has moved
to ``crc_base``.

The current run reports:

.. code-block:: text

   lane 0: 32 blocks, 514 to 514 cycles per AL in steady state, 2 held
   lane 1: 32 blocks, 514 to 514 cycles per AL in steady state, 2 held
   statistics: 50 blocks, 49 records, sel_valid at most 12 cycles after tone 255
   PASS tb_dsp
   sweep after the first reset: clear_busy for 384 cycles
   host reads during traffic: 115, longest wait for the port 2 cycles
   free of set 0: clear_busy for 128 cycles
   free of set 1 during blocks: clear_busy for 145 cycles
   sweep after a core reset: clear_busy for 384 cycles
   report words checked: 1152, 20 cycles of a request waiting
   PASS tb_subband_sums
   PASS prove_log: three-step L() equals the reference for every 44-bit input
   PASS tb_rom_netlist

The report testbench was seen to fail on seven faults planted by hand in
copies of ``stats_select``: the R shift one bit short, R added to the next
subband, the block name copied a stage early (wrong set and layer for R of
subband 15 when blocks come back to back), count words left out of the
clearing, ``sel_valid`` five cycles early and the report grant decided
without the host strobe (both stopped by the unit's own assertions), and a
host read that does not wait for the entry reads. The last returns the right
record because the read is repeated when the port frees, and only the
testbench's wait check catches it.

Open points
-----------

* The readout lane has no abort input. After a transmit flush it finishes
  the block it is writing and the one it has prefetched, writes them to
  their old slots and pulses ``rd_block_done`` for both. Output sequencing
  must drop these blocks and must not give their slots to a new block before
  their ``rd_block_done``, or two writers can interleave in one slot.
* ``cal_wr_valid`` is a one-cycle request, and a second request before
  ``cal_wr_done`` is ignored. The host port sends one write at a time.
* The unit testbench resets one readout lane and the statistics unit in the
  middle of a block, but not the calibration store while lanes read.
* The tap ROM contents are checked on the synthesized netlist. The initial
  1.0 + 0j of the calibration store is checked in RTL simulation only.
* The state intake enables (``rd_state_valid`` to the prefetch registers and
  the FIFO) are combinational from the port. Out of context this path is not
  timed, so it must be checked in the full device.
* The report port's input paths (``rp_req`` to ``rp_ack``, ``rp_set`` and
  ``rp_index`` to the row register) and the host strobe are not timed out of
  context either.
* The count LUT RAM has no reset. It reads unknown in a four-state
  simulation until the sweep after power-up has cleared it, so a report read
  in that sweep can return an unknown count. None is made, because no
  sounding opens before the sweep ends. The unit testbench reads sets while
  they are cleared, after a free and in the sweep after a core reset, and
  the unit runs from power-up in Icarus (``tb/unit/stats/tb_stats_x.sv``).
