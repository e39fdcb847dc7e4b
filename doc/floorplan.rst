Floorplan
=========

The placer decides almost everything. Before placement, ``flow/floorplan.py``
(the ``--pre-place`` script of nextpnr) fixes the site of three groups of
cells: the 128 state banks, the 72 interpolator multipliers and the 12 block
RAMs of the two links. Every other cell, including the remaining 10 block
RAMs and 20 multipliers, is placed by the heap placer. The script can also
bind units to regions, but the released flow binds none (Regions below).

Device rows
-----------

The LFE5U-85F fabric is a grid of 127 columns by 96 rows of tiles, with row 0
at the top edge, where the host pins are. The Project Trellis tile grid of
the device has its EBR tiles in rows 22, 46, 70 and 82 and its DSP tiles in
rows 10, 34 and 58. The nextpnr chip database, which is built from it, gives
these sites, counted with the same ``ctx.getBels()`` calls that the script
makes:

==========  ==============  =====  ========  ==============
Site        Rows            Sites  Columns   Total
==========  ==============  =====  ========  ==============
DP16KD      22, 46, 70, 82  52     4 to 120  4 x 52 = 208
MULT18X18D  10, 34, 58      52     4 to 119  3 x 52 = 156
==========  ==============  =====  ========  ==============

The totals are the device's 208 EBR and 156 multipliers. The design uses 152
and 92 of them, so 56 EBR and 64 multiplier sites stay free.

Units and regions
-----------------

===================================  ======  ===================================  ==========
Unit                                 Cells   Region                               Set by
===================================  ======  ===================================  ==========
State banks of half 0 (even banks)   64 EBR  rows 22 and 46, 32 banks a row       script
State banks of half 1 (odd banks)    64 EBR  rows 70 and 82, 32 banks a row       script
Interpolator of readout lane 0       36      DSP row 10, sites 8 to 43            script
                                     MULT18  (columns 22 to 101)
Interpolator of readout lane 1       36      DSP row 58, sites 8 to 43            script
                                     MULT18  (columns 22 to 101)
Block FIFO of the pilot link         4 EBR   rows 22 and 46, columns 6 and 13     script
Output buffer of the output link     8 EBR   rows 22 and 46, columns 100, 107,    script
                                             111 and 118
Calibration store, tap ROMs,         10 EBR  free sites (rows 22, 46 and 70 in    placer
statistics records                           release 1.0)
State FIFOs of the readout readers   2 EBR   free sites                           placer
Update lanes, statistics units       20      free sites (19 in DSP row 34 and     placer
                                     MULT18  one in row 58 in release 1.0)
Logic and flip-flops                 all     anywhere                             placer
===================================  ======  ===================================  ==========

State banks
~~~~~~~~~~~

Bank ``b`` belongs to half ``b % 2`` and sits at position ``i = b // 2`` of
its half, which is the bank index ``al[6:1]`` that the fan-out and the
read-data tree decode. Positions 0 to 31 take the first row of the half and
32 to 63 the second. Within a row, position ``i % 32`` takes site
``round((i % 32) * 51 / 31)`` of the 52, so the 32 banks run from column 4 to
column 120 with one or two sites between neighbours. Each quadrant of a tree
(16 banks) therefore covers half a row, columns 4 to 60 or 62 to 120, and the
four quadrants of a half sit in the four half-rows of its two EBR rows.

* The banks are fixed because the placer, left alone, scattered them, and
  the routed wire count of the first runs rose above a million (run record
  "First place and route of the whole design"). The fan-out and the trees
  are registered at every level for the spans that this placement gives
  (core engine note, State memory).
* The halves are split top and bottom, so each half's update lane, readout
  reader and trees can stay in their own part of the die.
* Spreading the 32 banks of a row over all 52 sites leaves 20 free sites
  between them. Packed into 32 neighbouring sites, the banks left router2
  with 11,077 overused wires at pass 10, where it stalled. Spread, the same
  netlist came down to 1,160 by pass 30 (same run record, runs 2 and 3).

Interpolator multipliers
~~~~~~~~~~~~~~~~~~~~~~~~

Each readout lane has 36 multipliers: 32 tap products and 4 calibration
products. The script places them on the middle 36 of the 52 sites of the
lane's DSP row, from column 22 to 101, taps 0 to 7 from the left so that
neighbouring taps sit side by side, and the four calibration products last,
at the right end. That end is where the window enters and where the reader,
the issue logic and the transmitter sit. With the calibration products
first, at the left end, they pulled the lane's output writer and header
registers 80 columns away from the enables that load them, and those
enables were the longest paths of three seeds of the fourth release. Lane 0
takes row 10 and lane 1 row 58, each 12 rows above the first EBR row of its
half. The interpolator's adder tree is
registered at every level because the row spans these 80 columns (DSP units
note, Token stream).

Left to the placer, both interpolators crowded DSP row 34, and rows 32 to 36
became the most congested area of the die. Moving them to rows 10 and 58
brought router2 from 1,160 overused wires at pass 30 to 140 at pass 20, and
the design routed for the first time (same run record, runs 3 and 4). Each
of rows 10 and 58 now holds 36 of 52 multipliers, with 16 sites free. Row 34
is left to the 8 update-lane and 12 statistics multipliers.

The design review (finding R12) planned DSP rows 10 and 34 for half 0 and row
58 for half 1, with row 58 nearly full. The script binds only the
interpolators, and the update lanes and statistics units use fewer
multipliers than planned (4 and 6 per lane), so no row is above 70%.

Link buffers
~~~~~~~~~~~~

Both links enter the upper half of the die, the pilot link on the left side
and the output link on the right. Their block RAMs take the free sites of
EBR rows 22 and 46 that are nearest their pins: the receiver's 4 from the
left end and the transmitter's 8 from the right end, alternating between
the two rows. In the first routed run the placer had put the transmitter's
output buffer beside state banks 2 and 3 at the left end of the rows, the
far side of the die from its pins. Placing the buffers at the row ends
raised ``rx_clk`` from 102.5 to 108.7 MHz and ``tx_clk`` from 95.7 to
110.3 MHz (runs 0 and 1 of the run record "Timing closure of the whole
design").

Regions
~~~~~~~

Two groups of units can be bound to regions. A group is bound only when the
environment variable ``FLOORPLAN_REGIONS`` names it. Neither group is named
in the released flow. The hash of a place and route stage does not cover
the variable, so a run with regions must write to a build folder of its own
to avoid being taken for a run without them::

   FLOORPLAN_REGIONS=lanes make OUT=build/lanes build/lanes/pnr/seed1/summary.txt

======  ==================================================  ==========  ==========
Group   Units                                               Rows        Columns
======  ==================================================  ==========  ==========
lanes   lane 0's readout lane, statistics unit, update      2 to 45     all
        lane and readout reader
\       the same units of lane 1                            58 to 93    all
output  output sequencer (``u_core_engine.u_out``) and the   28 to 52    76 to 104
        core side of the transmit flush handshake
        (``u_tx_link.core_side``)
======  ==================================================  ==========  ==========

A unit's cells are found by the prefix of their names. Yosys names a
flattened cell after one of its nets, so some cells carry the name of a
neighbouring unit and are bound with it. For example, nine LUTs of lane 1's
statistics unit are named in lane 0's scope after the report set net that
both lanes share.

The packer of nextpnr-ecp5 joins a flip-flop with the LUT on its D input,
the cells of a carry chain and a LUT RAM with its write-port slice into one
cluster. The heap placer legalizes a cluster at the site of its root and
tests every member against its own region, so a cluster whose members want
two regions has no legal site. Such clusters stopped the first lane regions
in legalization. The Python API does not expose clusters, so the script
rebuilds them from those slice connections and then binds whole clusters:

* A cluster takes the one region that its members want. Members outside the
  bound units, such as the packer's carry feed-in cells, are pulled in with
  it (802 cells for the lanes, 86 for the output group).
* A cluster whose members want two regions stays free. With the lanes these
  are 11 clusters of 22 cells, each a LUT named in lane 0's statistics unit
  and a flip-flop of lane 1's.

With whole clusters both groups legalize on all four seeds. We measured
them against the release placement (run record "Floorplan regions"):

====  =============  ============  ============
Seed  No regions     lanes         output
====  =============  ============  ============
1     117.7          not routed    106.6
2     112.0          108.2         109.0
3     105.9          100.0         110.1
4     104.3          110.0         115.2
====  =============  ============  ============

The figures are ``core_clk`` in MHz. Every routed run meets every clock and
hold.

* The lane regions hold lane 1 against row 58 and into the rows of the
  read-data trees of half 1. On seed 1 router2 did not converge, with the
  overuse on lane 1's readout lane and statistics unit. Seeds 2 and 3 lose
  3.8 and 5.9 MHz and seed 4 gains 5.7 MHz. The heap placer also takes about
  1,000 s instead of about 70 s.
* The output group keeps the output sequencer beside the transmitter, and
  the flush path to its registers falls from 9.45 and 9.60 ns on seeds 3
  and 4 to no more than 8.69 ns on any seed. The least seed rises from
  104.3 to 106.6 MHz, but the committed seed falls from 117.7 to 106.6 MHz
  on the core engine's lane gain lookup, which the group does not bind.

Both groups stay off, because the lanes are worse and the output group
trades the committed seed's margin for that of the two slowest seeds while
every seed meets ``core_clk`` without it. The output group is the first
step to take if a later netlist pushes the flush path below 100 MHz. Note
that the flush logic also enables registers in both readout readers, which
the group leaves with their lanes (8.93 ns to lane 1's reader on seed 2
without regions).

Checks in the script
~~~~~~~~~~~~~~~~~~~~

The script finds its cells by name and stops the run with an error when it
places other than 128 state banks, when a lane has no multipliers or more
than its row holds, or when a link has no block RAM. A renamed instance
therefore fails the run instead of leaving the cells to the placer. It also
stops on a group name that it does not know and on a cluster whose members
are still bound to two regions.

Released placement
------------------

.. figure:: ../runs/release_3_closure/placement_seed1.png

   Placement of seed 1 of the third release (run record "Third release
   closure", RTL of commit ``87de778``). State memory red, rest of the core
   engine orange, lane 0 (interpolator and statistics) blue, lane 1 cyan,
   pilot link receiver green, output link transmitter purple, host port
   yellow, calibration store and other cells grey. One pixel block per
   tile, in the colour of the unit with most cells in it.

Read from it and from the placement dumps of the release run:

* The receiver sits along the left edge and the transmitter in the upper
  right, both beside their pins.
* Lane 0's interpolator logic lies around DSP row 10, lane 1's around row
  58. The trees of half 1 fill the rows around 70 and 82 across the die.
  The dispatcher, update lanes, readout readers and per-AL table lie between
  the bank rows.
* The host port lies mostly in the middle, not at the top edge near its
  pins.
* The 10 free block RAMs go to free sites chosen by the placer. On seed 1
  three of the calibration store's four sit at the left end of row 22 and
  the fourth at the left end of row 70, and each lane's tap ROMs and
  statistics record sit in the bank rows of its own half.
* The rows below 84 hold no logic.

In the second release the per-AL table sat in the middle of the die as 1,536
flip-flops with 16-way lookups, and router2 did not converge on seeds 1 to
4. With the table in distributed RAM every seed routes in about two minutes
of router2 (run record "Third release closure").

Not done
--------

* No unit is bound to a region in the released flow. The lane regions and
  the output group legalize but were not better on all four seeds (Regions
  above). Other boxes and the two groups together were not tried.
* The calibration store is not fixed. Fixed to the middle of row 46 it met
  every clock on three seeds and lost the fourth on lane 1's coefficient
  enables, so the store registers each lane's read once more instead.
* The host port is not pulled towards its pins. A hard region for it near
  the pins left the heap placer without progress for 20 minutes and was
  dropped (run record, run 10).
* The unit positions in the list above were read from the picture. Only the
  block RAM and multiplier rows were counted from the placement dump.
