Clock and reset plan
====================

One EHXPLLL in the upper-right corner takes the 100 MHz board reference from
its dedicated input (A19, URC_GPLL1T_IN) and makes the core, register and
transmit clocks. The pilot link brings its own forwarded clock from the front
end, so the receive domain drifts against every other clock. We treat all
four logic domains as asynchronous to each other, including the ones that
share the PLL, because nextpnr does not relate PLL outputs to each other.

Clocks
------

==============  =========  ===================================================  ==================
Clock           Frequency  Source                                               Constraint
==============  =========  ===================================================  ==================
``ref_clk``     100 MHz    board reference on A19                               ``FREQUENCY PORT``
``pll_eclk``    300 MHz    PLL ``CLKOP``, 0 degrees, also the PLL feedback      ``FREQUENCY NET``
``pll_eclk90``  300 MHz    PLL ``CLKOS``, 90 degrees                            ``FREQUENCY NET``
``core_clk``    100 MHz    PLL ``CLKOS2``                                       ``FREQUENCY NET``
``reg_clk``     50 MHz     PLL ``CLKOS3``                                       ``FREQUENCY NET``
``pl_clk``      300 MHz    forwarded pilot clock on G3 (PCLKT7_1)               ``FREQUENCY PORT``
``rx_clk``      150 MHz    ``CLKDIVF`` /2 of the receive edge clock             ``FREQUENCY NET``
``tx_clk``      150 MHz    ``CLKDIVF`` /2 of the transmit edge clock            ``FREQUENCY NET``
==============  =========  ===================================================  ==================

nextpnr also derives the PLL outputs from the PLL parameters and the 100 MHz
input. The constraint file states the same values, and the report check
fails if nextpnr reports a derived value that the file overrides with a
different one.

PLL settings
------------

The VCO runs at 600 MHz, the only multiple of 300 MHz inside the EHXPLLL
range of 400 to 800 MHz. All four outputs are integer divisions of it.

================  =====  =====================================================
Parameter         Value  Result
================  =====  =====================================================
``CLKI_DIV``      1      100 MHz at the phase detector
``CLKFB_DIV``     3      feedback from ``CLKOP``, VCO = 100 x 3 x 2 = 600 MHz
``CLKOP_DIV``     2      300 MHz
``CLKOS_DIV``     2      300 MHz
``CLKOS_FPHASE``  4      90 degrees at 300 MHz
``CLKOS2_DIV``    6      100 MHz
``CLKOS3_DIV``    12     50 MHz
================  =====  =====================================================

Each ``CPHASE`` is ``DIV - 1``, which is zero phase. One ``FPHASE`` step is
an eighth of the VCO period (208 ps), and 90 degrees at 300 MHz is 833 ps,
so ``CLKOS`` takes 4 steps. The ``ecppll`` utility gives the same dividers
but counts ``CPHASE`` of the secondary outputs from the ``CLKOP`` setting.
That changes only the phase of ``core_clk`` and ``reg_clk`` against the edge
clocks, which no path relies on.

Edge clocks
-----------

* Receive. ``pl_clk`` drives the ECLKSYNCB of bank 7, whose output clocks the
  IDDRX2F of every pilot lane and feeds the CLKDIVF that makes ``rx_clk``.
  The relock sequence stops the ECLKSYNCB and resets the CLKDIVF from
  ``core_clk``.
* Transmit. ``pll_eclk`` drives the edge clock bridge of the right side
  (ECLKBRIDGECS), and the bridge's ECLKSYNCB drives edge clock 0 of both
  bank 2 and bank 3. That one edge clock serves every data and frame ODDRX2F
  of the output link and the CLKDIVF that makes ``tx_clk``, so no two edge
  clocks of the data lanes can start on different edges or drift apart.
  ``pll_eclk90`` drives a second ECLKSYNCB on edge clock 1 of bank 2 for the
  ODDRX2F of ``ol_clk``, which puts the forwarded clock at the centre of the
  data eye.
* Both transmit ECLKSYNCB take one ``STOP`` from the transmit start sequence
  in ``core_clk``. A ``tx`` reset request, which power-up and a loss of PLL
  lock also raise, stops them at once. When the request ends, the sequence
  resets and releases the CLKDIVF and every ODDRX2F while they are stopped
  and then restarts them (Pilot and output links, Start sequence).
  ``tx_clk`` is therefore stopped for the length of every ``tx`` reset.

The pilot data and frame inputs pass a DELAYG in ``ECLK_CENTERED`` mode
before their IDDRX2F. nextpnr placed and routed this arrangement on the
planned pins in run 1 of the run record "Transmit edge clock bridge and
input delays" (``runs/tx_edge_clock``): the bridge and its ECLKSYNCB at
ECLKBRIDGECS0 and BRGECLKSYNC0 of the right side, the clock lane's
ECLKSYNCB at ECLKSYNC1 of bank 2, the transmit CLKDIVF at CLKDIV_R0 and the
eleven DELAYG in the IOLOGIC of their pins.

Resets
------

Each of the four logic domains has its own active-high reset, asserted
asynchronously and released through flip-flops on its own clock: two for
the core and register domains, three for the receive and transmit domains,
whose clocks come from an edge clock divider. In the core and register
domains every unit then takes a registered copy of its own (Reset copies,
below), so their logic leaves reset one edge after ``rst_core`` or
``rst_reg`` falls.

==========  ==================  ===========================================  ============  ================
Domain      Reset               Asserted by                                  Released on   Synchronizer in
==========  ==================  ===========================================  ============  ================
register    ``rst_reg``         ``reset_n`` low, PLL unlocked, host pulse    ``reg_clk``   ``clock_reset``
core        ``rst_core``        ``reset_n`` low, PLL unlocked, host request  ``core_clk``  ``clock_reset``
receive     ``rst_rx_async``    ``reset_n`` low, PLL unlocked, host request  ``rx_clk``    ``rx_link``
transmit    ``rst_tx_async``    ``reset_n`` low, PLL unlocked, host request  ``tx_clk``    ``tx_link``
==========  ==================  ===========================================  ============  ================

* The host requests are levels from ``CTRL`` flip-flops in ``reg_clk``. They
  join the asynchronous reset of their domain, so a domain enters reset at
  once. After the request clears, ``rst_core`` falls on the second
  ``core_clk`` edge and the core logic leaves reset on the third, when the
  unit copies fall. The receive and transmit synchronizers release on the
  third edge of their own clocks.
* The register reset request is a one-cycle ``reg_clk`` pulse from a
  register that the register reset clears. It is taken synchronously, so
  ``rst_reg`` lasts two ``reg_clk`` cycles and its copies in the host port
  three. Taken asynchronously it would clear its own source and end after a
  few nanoseconds.
* A register reset clears ``CTRL``, so it also ends any domain reset that
  the host was holding.
* Inside the link units the synchronized reset feeds a few registered copies
  placed beside their loads (Pilot and output links, Reset distribution),
  and the data flops have no reset. In the receive link the copies enter
  reset one or two ``rx_clk`` cycles after the synchronizer, which is safe
  because ``rx_clk`` runs through a receive reset. ``tx_clk`` stops within a
  few edges of a transmit reset request, so the transmit copies are set
  asynchronously with the synchronizer and released two cycles after it,
  and the lane nibbles at the pins are cleared asynchronously.
* The transmit synchronizer is also held by ``start_hold`` from the start
  sequence, so the transmit domain leaves reset only after its clocks have
  restarted. The interface document's 0.2 us from the host write to the
  exit includes the sequence (80.8 ns in the transmit unit testbench).
* ``rst_core`` and ``rst_reg`` reach their flip-flops on fabric routing,
  through one registered copy in each unit. nextpnr times the route from
  the synchronizer to each copy, and from each copy to the ``LSR`` of its
  flip-flops, as register inputs against the capture clock, and the reset
  check bounds both again. No reset uses a global network, because nextpnr
  counts no delay there. In the pack log of the current netlist nextpnr 0.11
  promotes the four logic clocks and no other net.
* The receive domain leaves reset only while the pilot clock runs. A domain
  reset requested while the pilot clock is stopped takes effect at once and
  ends once the clock returns.
* The PLL reset input is tied low. After a loss of lock the PLL relocks by
  itself, and ``LOCK`` low holds all four domains in reset meanwhile.

Crossings
---------

Every signal that leaves its clock domain goes through one of the structures
below, and the owning unit's testbench covers the structure. The row names
are also the rows of the crossing check, which fails when the two lists
differ.

=====================================  ===========================================  =========================================================  ============================================
Crossing                               Clocks                                       Structure                                                  Bound
=====================================  ===========================================  =========================================================  ============================================
block FIFO commit pointer              ``rx_clk`` to ``core_clk``                   gray pointer, two flip-flops                               faster period, skew within the source period
block FIFO release pointer             ``core_clk`` to ``rx_clk``                   gray pointer, two flip-flops                               faster period, skew within the source period
output buffer commit pointer           ``core_clk`` to ``tx_clk``                   gray pointer, two flip-flops                               faster period, skew within the source period
output buffer sent pointer             ``tx_clk`` to ``core_clk``                   gray pointer, two flip-flops                               faster period, skew within the source period
block FIFO header words                ``rx_clk`` to ``core_clk``                   distributed RAM, held by the commit pointer                2 capture periods
output buffer header and CRC words     ``core_clk`` to ``tx_clk``                   registers, held by the commit pointer                      2 capture periods
FIFO flush handshakes                  both sides of each FIFO                      request and acknowledge levels, two flip-flops             faster period
receive status to core_clk             ``rx_clk`` to ``core_clk``                   activity toggle, alignment and CRC levels, two flip-flops  faster period
realign hold to rx_clk                 ``core_clk`` to ``rx_clk``                   level, two flip-flops                                      faster period
receive relock controls                ``core_clk`` to ECLKSYNCB, CLKDIVF, IDDRX2F  timed sequence                                             16 ``core_clk`` cycles
transmit start sequence                ``core_clk`` to ECLKSYNCB, CLKDIVF, ODDRX2F  timed sequence                                             2 ``core_clk`` cycles  
configuration request and acknowledge  ``reg_clk`` and ``core_clk``                 four-phase levels and far-side ready, two flip-flops       faster period
configuration word                     ``reg_clk`` to ``core_clk``                  held by the request                                        faster period (2 capture periods derived)
command request and acknowledge        ``reg_clk`` and ``core_clk``                 four-phase levels and far-side ready, two flip-flops       faster period
command word                           ``reg_clk`` to ``core_clk``                  held by the request                                        faster period (2 capture periods derived)
command response                       ``core_clk`` to ``reg_clk``                  held by the acknowledge                                    faster period (2 capture periods derived)
snapshot request and acknowledge       ``reg_clk`` and each domain                  four-phase levels and far-side ready, two flip-flops       faster period
core snapshot                          ``core_clk`` to ``reg_clk``                  held by the acknowledge                                    faster period (2 capture periods derived)
receive snapshot                       ``rx_clk`` to ``reg_clk``                    held by the acknowledge                                    faster period (2 capture periods derived)
transmit snapshot                      ``tx_clk`` to ``reg_clk``                    held by the acknowledge                                    faster period (2 capture periods derived)
domain reset status to reg_clk         resets to ``reg_clk``                        levels, two flip-flops                                     faster period
SPI pins to reg_clk                    pins to ``reg_clk``                          oversampled through two flip-flops                         capture period
frame_pulse to core_clk                pin to ``core_clk``                          two flip-flops and an edge detector                        capture period
reset_n and PLL lock release           pin and ``LOCK`` to each clock               asynchronous assertion, release through the synchronizer   one ``reg_clk`` period
domain reset request release           ``reg_clk`` to each clock                    asynchronous assertion, release through the synchronizer   one ``reg_clk`` period
=====================================  ===========================================  =========================================================  ============================================

The frame pulse synchronizer can miss a pulse shorter than one ``core_clk``
period, so the board must hold ``frame_pulse`` high for at least 20 ns.
The transmit start sequence also releases the transmit reset synchronizer
(``start_hold``), so its row includes that synchronizer's reset inputs. The per-lane DELAYG of the receive side
lies between a pin and its IDDRX2F and crosses no clock.

Bounds
~~~~~~

A path is timed from the launching edge: 400 ps clock to output for a
flip-flop, 1.0 ns for a block RAM, multiplier or I/O register, 180 ps per
LUT and the routed delay of every net, the figures of ``flow/path_census.py``.
A pin or the PLL ``LOCK`` output starts at zero, because its source is
asynchronous. The global clock networks add nothing on either side.

* Period of the faster clock. The pilot and output links note and the host
  interface already require every pointer bit, handshake level and host
  word to arrive within one period of the faster clock of its pair. The
  check keeps that requirement wherever it is tighter than the bound
  derived below, and the table gives the bound that holds.
* Gray pointer. Consecutive pointer values leave the source one source
  period apart and differ in one bit. The synchronizer samples either the
  old or the new value only while the skew between the bits of one pointer
  stays below a source period, so the skew is checked against the source
  period (6.67 ns from ``rx_clk`` and ``tx_clk``, 10 ns from ``core_clk``)
  and the largest arrival against the faster period. The most significant
  bit of a gray count equals that of the binary count, so synthesis shares
  the flop and the source has another name. The rows therefore match the
  first synchronizer stage alone.
* Word held by a request or a pointer. In ``host_handshake`` the request word
  and the request level change on the same ``reg_clk`` edge, and in the
  other direction the response word is loaded last on the far edge that
  raises the acknowledge. The capture side sees the level after its two
  synchronizer flops and takes the word on the edge after that, or one edge
  later for the answers, the snapshots and the configuration copy, so at
  least two capture periods pass between the last change of the word and its
  capture. No source cycle is added because word and level change together.
  For the host words the faster period is the tighter bound and holds. The
  header and CRC registers of the output buffer and the header words of the
  block FIFO are written no later than the commit that publishes them, and
  the far side reads them only after the commit pointer has passed its two
  flops. For them the two capture periods hold, as the links note states
  (20 ns into ``core_clk``, 13.33 ns into ``tx_clk``).
* Level into a two-flop synchronizer. The protocols count their latency in
  capture cycles, which holds when the level reaches the first stage within
  one capture period. The faster period is tighter wherever the source is a
  clock. A pin or ``LOCK`` has no period, so the capture period holds.
* Reset release. A synchronizer takes an asynchronous release at any time
  and leaves reset two or three of its own edges after the release reaches
  it, so the route only delays the exit. The interface document allows
  0.2 us from the host write to the exit, and no figure depends on the
  release of ``reset_n`` or ``LOCK``. We hold both rows to one ``reg_clk``
  period (20 ns), which keeps the host figure with a wide margin and flags
  a route that has gone astray. The check accepts a release only into the
  synchronizer flops themselves.
* Timed sequence. The relock controller in ``rx_link`` changes ``eclk_stop``
  and ``divider_reset`` at most once per step of ``STEP_CYCLES`` (16)
  ``core_clk`` cycles. The order stop, reset, release, start reaches the
  ECLKSYNCB, the CLKDIVF and the IDDRX2F intact when every control path is
  shorter than one step, 160 ns. A flow test keeps the bound equal to
  ``STEP_CYCLES``.
  The start sequence in ``tx_link`` steps every ``STEP_CYCLES`` (2)
  ``core_clk`` cycles, so its stop, divider reset, gearbox reset and
  ``start_hold`` paths are bounded by 20 ns.

Reset policy
~~~~~~~~~~~~

Only control state takes a reset. In every unit of every domain:

* State machines, valid and busy bits, counters, pointers, flags, alarms,
  handshake levels and toggles, and the host registers that have a reset
  value take the domain reset, through the unit's copy where the unit has
  one.
* Data and pipeline registers, tap stores, products, sums, CRC and framing
  words, and any word that a reset control bit qualifies or that a control
  step clears before use take no reset.
* A word without a reset must never reach a port, an alarm, a host
  register or a control decision before it has been written after the
  reset. Either a bit that the reset clears qualifies it (a valid, a
  state), or the control step that starts its use loads or clears it (an
  accumulator cleared at a block start). Its old value may sit in the flop
  through a reset, because nothing reads it.
* Where one ``always_ff`` block holds both kinds, it is split in two, the
  control part with the reset and the data part without.

A data flop after configuration holds its initial value, and in a four-state
simulation it is unknown until written. The four-state run checks that no
unknown reaches a control output, an alarm, MISO or an output link pin after
reset, and the top-level cases reset each domain alone in mid-traffic and
then match the model word for word, which holds only if no old word leaks.

Reset copies
~~~~~~~~~~~~

Each copy is a flip-flop in its unit, set asynchronously by the domain
reset and cleared on the next edge of the domain clock. Every flip-flop of
the unit that has a reset takes it from the copy. The state memory halves,
update lanes and readout readers have one each, because the halves sit in
the upper and the lower part of the die with their lane and reader, and no
copy drives more than 1,500 flip-flops. The copies carry ``keep``, because
synthesis would otherwise merge them into one flop, as they all have the
same next value.

Note that a copy's loads sit wherever the placer puts its unit. The bank
enables of a state memory half sit beside their banks along the whole width
of the half's two EBR rows. With one copy per half that release was the
longest ``core_clk`` path of seed 1 in the run record "Reset copies"
(9.91 ns, second table below), so the enables of each quadrant, which sit
in one half of one row, now take a copy of their own. The core engine's
single copy reached 9.16 ns on the same seed and is split in three by
function.

====================================================  ============  =========  =======================================
Copy                                                  Clock         LSR loads  Flip-flops of
====================================================  ============  =========  =======================================
``u_core_engine.rst_local``                           ``core_clk``  260        dispatcher, report sets, block release
``u_core_engine.rst_table``                           ``core_clk``  62         per-AL table, lane parameters, arbiters
``u_core_engine.rst_readout``                         ``core_clk``  45         readout sequence, calibration holds
``u_core_engine.u_out.rst_local``                     ``core_clk``  149        output sequencer
``u_core_engine.u_lane_0.rst_local``                  ``core_clk``  100        update lane 0
``u_core_engine.u_lane_1.rst_local``                  ``core_clk``  100        update lane 1
``u_core_engine.u_reader_0.rst_local``                ``core_clk``  74         readout reader 0
``u_core_engine.u_reader_1.rst_local``                ``core_clk``  74         readout reader 1
``u_core_engine.u_mem.g_half[0].u_half.rst_local``    ``core_clk``  19         state memory, half 0, addresses
``u_core_engine.u_mem.g_half[0].u_half.rst_quad[0]``  ``core_clk``  32         bank enables of quadrant 0
``u_core_engine.u_mem.g_half[0].u_half.rst_quad[1]``  ``core_clk``  32         bank enables of quadrant 1
``u_core_engine.u_mem.g_half[0].u_half.rst_quad[2]``  ``core_clk``  32         bank enables of quadrant 2
``u_core_engine.u_mem.g_half[0].u_half.rst_quad[3]``  ``core_clk``  32         bank enables of quadrant 3
``u_core_engine.u_mem.g_half[1].u_half.rst_local``    ``core_clk``  19         state memory, half 1, addresses
``u_core_engine.u_mem.g_half[1].u_half.rst_quad[0]``  ``core_clk``  32         bank enables of quadrant 0
``u_core_engine.u_mem.g_half[1].u_half.rst_quad[1]``  ``core_clk``  32         bank enables of quadrant 1
``u_core_engine.u_mem.g_half[1].u_half.rst_quad[2]``  ``core_clk``  32         bank enables of quadrant 2
``u_core_engine.u_mem.g_half[1].u_half.rst_quad[3]``  ``core_clk``  32         bank enables of quadrant 3
``g_lane[0].u_stats_select.rst_local``                ``core_clk``  171        statistics, lane 0
``g_lane[1].u_stats_select.rst_local``                ``core_clk``  171        statistics, lane 1
``g_lane[0].u_readout_dsp.rst_local``                 ``core_clk``  121        interpolator, lane 0
``g_lane[1].u_readout_dsp.rst_local``                 ``core_clk``  122        interpolator, lane 1
``u_report_writer.rst_local``                         ``core_clk``  55         report writer
``u_cal_store.rst_local``                             ``core_clk``  25         calibration store
``u_rx_link.rst_core_local``                          ``core_clk``  62         block FIFO, relock controller
``u_tx_link.rst_core_local``                          ``core_clk``  93         output buffer, core side
``u_host_port.rst_core_local``                        ``core_clk``  860        host port, core side
``u_host_port.rst_reg_local``                         ``reg_clk``   667        registers, SPI slave
``u_host_port.rst_reg_handshake``                     ``reg_clk``   961        handshakes, snapshots
====================================================  ============  =========  =======================================

The load counts are those of the synthesized netlist of the current RTL,
2,838 for the core reset and 1,628 for the register reset, against 3,497
and 1,958 before the reset policy (``flow/reset_census.py``).

The release of a copy must meet the recovery time of every flip-flop that
it drives before the next edge of its clock, and so must the release of the
synchronizer at every copy:

    margin = period - (clock to output + route to the LSR + recovery)

The route includes 180 ps for each LUT between a copy and an ``LSR``. The
clock to output is 400 ps, the figure of the other checks, against the
395 ps that nextpnr uses. The recovery time is 287 ps, the ``LSR`` setup of
``SLOGICB`` at speed 8, slowest corner, in the Project Trellis timing
database. nextpnr uses the same setup and reports such a path as clock to
output, routing and an ``LSR`` setup of 0.29 ns, so the check repeats a
bound that nextpnr already times, on the routed delays of the dump. The
global clock networks add nothing on either side, as in the crossing check.

``flow/reset_check.py`` reads the routed timing dump and the synthesized
netlist. The place and route target runs it on every seed after the
crossing check and writes ``resets.txt`` beside the summary, and the seed
fails with it. It prints, for each domain's synchronizer and for each copy,
the number of loads, the longest route, the release, the margin, the tiles
that the loads cover and the latest load. It fails when:

* a release is longer than the period;
* a listed copy is missing from the netlist, two listed copies are one
  flop, or a copy is not listed;
* a copy drives more than 1,500 ``LSR`` inputs;
* a copy is set synchronously (``SRMODE`` other than ``ASYNC``), so that it
  would not assert while its clock is stopped;
* a load of a copy resets other flip-flops of its clock asynchronously,
  which would make it a copy of a copy, released a cycle later and not
  bounded by the check (synchronous sets and clears also use the ``LSR``
  pin and are ordinary timed paths);
* a flip-flop takes ``rst_core`` or ``rst_reg`` at its ``LSR``, directly or
  through logic, instead of through a copy;
* a load that the netlist gives a copy has no routed path from that copy in
  the dump;
* a DCCA carries anything other than a PLL clock, in the netlist or in the
  dump;
* a dump line cannot be read.

Seed 1 of the release run (run record "Fourth release") passes the check.
Its longest releases are:
====================================  =====  =========  ===========  ==========
Release from                          Loads  Route, ns  Release, ns  Margin, ns
====================================  =====  =========  ===========  ==========
``rst_core`` to its copies            27     5.54       6.22         3.78
``u_core_engine.u_lane_0.rst_local``  110    7.22       7.90         2.10
``u_core_engine.u_lane_1.rst_local``  110    7.00       7.69         2.31
``u_core_engine.rst_local``           733    6.86       7.55         2.45
``u_host_port.rst_core_local``        859    6.33       7.01         2.99
``rst_reg`` to its copies             2      0.72       1.41         18.59
====================================  =====  =========  ===========  ==========

With one copy per state memory half, seed 1 of the run record "Reset
copies" released half 0's bank enables in 9.91 ns, which the quadrant
copies removed.

Routed bound
~~~~~~~~~~~~

``flow/timing_dump.py`` writes every routed net arc, every cell and the
register settings of the clocked cells after routing. ``flow/crossing_check.py``
traces every clock port through its buffers to a root (``core_clk``,
``reg_clk``, the pilot clock pin for ``rx_clk`` and its edge clock, the PLL
edge clock outputs for ``tx_clk``). It then traces every input of a flip-flop,
block RAM, multiplier, I/O register, distributed RAM write port, ECLKSYNCB
``STOP``, CLKDIVF ``RST`` and clock DCCA back through the LUTs to the
registers, distributed RAMs, pins and PLL ``LOCK`` output that launch it. A
flip-flop is named by its output net, because the cell names that synthesis
gives flip-flops come from any net of their slice. nextpnr keeps only one
name of a net, and after logic mapping that can be a name that the LUT mapper
made up, so a source also matches by its cell name when the cell is named
``<register>_TRELLIS_FF_Q`` (with an optional count), which synthesis gives a
flop after the net on its output. A cell named after its input net
(``_TRELLIS_FF_DI``) names another signal and is not used. In the 36-bit form of a
block RAM, port A writes all data bits and port B reads them, so the data
pins follow the width that the dump gives. A dump without widths is read as
the 36-bit form, which the output notes.

Each endpoint launched from another clock must match exactly one row, by its
clocks, pin and endpoint name, and for the held words by the name of the
holding register. A row prints its number of paths and largest delay, and the
bound and margin of its path with the least margin. The check fails on an
endpoint that matches no row, a row without paths that expects them, a path
over its bound, a clock with an unknown root, a cell type it does not know and
a dump line it cannot read. It writes ``crossings.txt`` beside each seed's
summary, the seed fails with it, and the seed comparison counts a seed as met
only with a passed crossing check.

The held-word rows take any endpoint in the capture clock, because the
registers that take a word can carry synthesized names. What those
registers wait for is checked in the netlist (Capture enables, below).

The report check still bounds the longest path nextpnr reports between
every pair of clocks by the period of the faster clock of the pair.

===========================  =======
Clock pair                   Bound
===========================  =======
``rx_clk``, ``core_clk``     6.67 ns
``tx_clk``, ``core_clk``     6.67 ns
``rx_clk``, ``reg_clk``      6.67 ns
``tx_clk``, ``reg_clk``      6.67 ns
``core_clk``, ``reg_clk``    10 ns
===========================  =======

First stages
~~~~~~~~~~~~

The first flop of a synchronizer can go metastable, so only its second stage
may sample it. Logic on its output would see a value that is still settling,
and two flops after it could resolve it differently. The crossing check
applies this rule to the routed dump, which lists every net arc. It takes as
first stages:

* the endpoints of the gray and level rows;
* in the chains of the two reset rows, the flop whose data input comes from
  no other flop of the chains (``chain[0]``, ``core_sync[0]``,
  ``reg_sync[0]``);
* with the netlist, every flop marked ``async_reg`` whose data input comes
  from no other marked flop, matched in the dump by its cell name.

Every load of a first stage must be the data input (``DI`` or ``M``) of one
flip-flop of the same clock. A LUT may lie between the two stages when that
data input is its only load, because synthesis maps the synchronous set of
``reg_sync[1]`` in ``clock_reset`` that way, and the check lists each such
LUT. The check fails, naming the stage and the extra load, when a first stage
drives any other pin or more than one flip-flop, and when a marked flop is
missing from the dump. A first stage without loads passes.

On seeds 5 to 8 of the netlist of the third release, the 50 first stages of
the rows and the 44 flops marked ``async_reg`` drive their second stage
alone, and only ``reg_sync[0]`` reaches it through a LUT.

Capture enables
~~~~~~~~~~~~~~~

A word held by a handshake may be taken only while the synchronized request
or acknowledge that holds it is high. The routed delays cannot show this, so
``flow/crossing_check.py --netlist`` reads the synthesized netlist, and the
place and route target passes it the netlist that it routes. For each of the
six handshake words the check:

* takes the registers of the holding word as sources and follows them
  through LUTs, carry cells and distributed RAM reads to every flip-flop of
  another clock;
* finds the second stage of the row's synchronizer as the flip-flop whose
  data input is the first stage, because synthesis can drop the RTL name of
  the second stage while it keeps that of the first (``meta``);
* builds the truth table of each such flip-flop's next value, from its data,
  clock enable, reset and own output, over the flip-flops, RAM outputs and
  pins that feed it;
* requires that wherever a bit of the word can change that next value, the
  second stage is high, or a flip-flop of the capture clock whose next value
  is one only where the second stage is high (``load`` of the configuration
  copy, ``taking`` of a response copy).

A flip-flop that the word reaches but can never change is not a capture.
The check fails when a capture can take the word while the level is low,
when a row has no source, synchronizer or capture, when the word reaches a
block RAM, multiplier or I/O register of another clock, and when an enable
cannot be evaluated (an open or undefined input, more than 20 inputs, more
than 4,000 nets of logic).

On the netlist of the current RTL every capture passes. The largest truth
table has 15 inputs.

==================  =======  ========  ==================================================
Held word           Sources  Captures  Enable from
==================  =======  ========  ==================================================
configuration word  365      365       ``g_cfg_slice[*].load``, 12 copies
command word        31       75        second stage of ``u_cmd_xfer.u_req_sync``
command response    29       29        ``g_hold[*].taking``, 5 copies
core snapshot       551      551       ``g_hold[*].taking``, 69 copies
receive snapshot    161      161       ``g_hold[*].taking``, 21 copies
transmit snapshot   32       32        ``g_hold[*].taking``, 4 copies
==================  =======  ========  ==================================================

Synthesis merges the first ``taking`` copy of each handshake with ``take``
and the first ``load`` with ``cfg_landing``, which have the same next value,
so the check prints those under the other name.

The block FIFO header words and the output buffer header and CRC words have
no enable. Their capture registers load on every edge, and the read address
keeps them on slots that the commit pointer has already published. The check
lists these two rows as not traced, and their unit testbenches cover them.
