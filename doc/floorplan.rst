Floorplan
=========

The placer decides almost everything. Before placement, ``flow/floorplan.py``
(the ``--pre-place`` script of nextpnr) fixes the site of three groups of
cells: the 128 state banks, the 72 interpolator multipliers and the 12 block
RAMs of the two links. Every other cell, including the remaining 10 block
RAMs and 20 multipliers, is placed by the heap placer. We write no region
constraints.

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
products. The script sorts them by name and places them on the middle 36 of
the 52 sites of the lane's DSP row, from column 22 to 101, so neighbouring
taps sit side by side and the four calibration products come first. Lane 0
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

Checks in the script
~~~~~~~~~~~~~~~~~~~~

The script finds its cells by name and stops the run with an error when it
places other than 128 state banks, when a lane has no multipliers or more
than its row holds, or when a link has no block RAM. A renamed instance
therefore fails the run instead of leaving the cells to the placer.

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

* The update lanes and readout lanes are not bound to regions. The placer's
  own choice closed timing on all four seeds of release 1.0 and of the third
  release. Regions for each lane's units, rows 2 to 45 for lane 0 and 58 to
  93 for lane 1, stopped the heap placer in legalization on every seed and
  were dropped (run record "Third release closure").
* The calibration store is not fixed. Fixed to the middle of row 46 it met
  every clock on three seeds and lost the fourth on lane 1's coefficient
  enables, so the store registers each lane's read once more instead.
* The host port is not pulled towards its pins. A hard region for it near
  the pins left the heap placer without progress for 20 minutes and was
  dropped (run record, run 10).
* The unit positions in the list above were read from the picture. Only the
  block RAM and multiplier rows were counted from the placement dump.
