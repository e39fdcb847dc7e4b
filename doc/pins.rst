Pin and bank plan
=================

The channel buffer uses 34 ports on 58 of the 205 balls of the CABGA381
package. The board pinout is frozen. The pilot link enters on the left side,
the output link leaves on the right side, and the host port, reference clock,
frame pulse and alarms sit on the top side. Every ball, bank and pin function
below comes from the Project Trellis database of the LFE5U-85F. On every run
the pin check compares the constraint file with that database and with the
Ports table below, ball by ball.

Banks
-----

====  =====  =====  ==================================================
Bank  Side   VCCIO  Content
====  =====  =====  ==================================================
0     top    3.3 V  alarms
1     top    3.3 V  reference clock, SPI, ``reset_n``, frame pulse
2     right  2.5 V  output link clock, frame and data 0 to 6
3     right  2.5 V  output link data 7 to 9
7     left   2.5 V  pilot link, all 12 pairs
====  =====  =====  ==================================================

Banks 6 and 8 are not used. Bank 8 holds the configuration pins.

Counts
------

We derive the pin counts from the link format and the device rules.

* Each link has 10 data pairs, a frame pair and a forwarded clock pair, so
  12 pairs on 24 balls. The two links take 48 balls.
* The host side has 10 single-ended signals: the reference clock, four SPI
  pins, ``reset_n``, the frame pulse and three alarms.
* That is 58 balls, against the limit of 69 (under 70).

The output link is bound by the LVDS drivers. A true LVDS output driver
exists only on the A/B pair of an I/O cell, with the true pin on PIO A. Bank
2 bonds 9 such pairs (C18/D17, D18/E17, F17/G18, H18/H17, K16/K17, C20/D19,
E20/F19, G19/H20, J19/K19) and bank 3 bonds 8, so the output link takes all
of bank 2 and the three pairs of bank 3 next to it (L20/M20, L16/L17,
N16/M17). The forwarded clock is placed on K16/K17, near the middle of the
span, and the frame lane beside it.

LVDS inputs are legal on C/D pairs too, so bank 7 offers 16 input pairs (8
A/B and 8 C/D) for the 12 of the pilot link. The forwarded pilot clock is on
PCLKT7_1 (G3/F3), which reaches the bank's edge clock synchronizer and the
primary clock tree. B2/C2 is left free because it carries VREF1_7.

Free pairs remain for a later link lane: A3/B3, A4/A5 and B5/C5 in bank 7,
and the A/B pairs N19/N20, P20/R20, T19/R18 and U18/U17 in bank 3.

Ports
-----

==================  ====  ==========  ===  ====  =====  ========  ==================
Port                Ball  Complement  PIO  Bank  Side   Standard  Pin function
==================  ====  ==========  ===  ====  =====  ========  ==================
``ref_clk``         A19               A    1     top    LVCMOS33  URC_GPLL1T_IN
``reset_n``         D13               A    1     top    LVCMOS33
``frame_pulse``     E13               B    1     top    LVCMOS33
``spi_sck``         A12               A    1     top    LVCMOS33
``spi_cs_n``        A13               B    1     top    LVCMOS33
``spi_mosi``        B13               A    1     top    LVCMOS33
``spi_miso``        C13               B    1     top    LVCMOS33
``alarm_link``      C9                A    0     top    LVCMOS33
``alarm_deadline``  D10               A    0     top    LVCMOS33
``alarm_fault``     E10               B    0     top    LVCMOS33
``pl_clk``          G3    F3          A    7     left   LVDS      PCLKT7_1
``pl_frame``        F2    E2          C    7     left   LVDS      PCLKT7_0
``pl_data[0]``      H4    G5          A    7     left   LVDS      GR_PCLK7_1
``pl_data[1]``      H5    H3          C    7     left   LVDS      GR_PCLK7_0
``pl_data[2]``      C1    D1          A    7     left   LVDS
``pl_data[3]``      D2    E1          C    7     left   LVDS
``pl_data[4]``      A2    B1          A    7     left   LVDS
``pl_data[5]``      F4    E3          A    7     left   LVDS
``pl_data[6]``      E5    F5          C    7     left   LVDS
``pl_data[7]``      E4    D5          A    7     left   LVDS
``pl_data[8]``      C3    D3          C    7     left   LVDS
``pl_data[9]``      C4    B4          A    7     left   LVDS
``ol_clk``          K16   K17         A    2     right  LVDS
``ol_frame``        C20   D19         A    2     right  LVDS
``ol_data[0]``      C18   D17         A    2     right  LVDS      URC_GPLL0T_IN
``ol_data[1]``      D18   E17         A    2     right  LVDS
``ol_data[2]``      F17   G18         A    2     right  LVDS
``ol_data[3]``      H18   H17         A    2     right  LVDS
``ol_data[4]``      E20   F19         A    2     right  LVDS
``ol_data[5]``      G19   H20         A    2     right  LVDS      GR_PCLK2_1
``ol_data[6]``      J19   K19         A    2     right  LVDS      PCLKT2_1
``ol_data[7]``      L20   M20         A    3     right  LVDS      PCLKT3_1
``ol_data[8]``      L16   L17         A    3     right  LVDS      GR_PCLK3_0
``ol_data[9]``      N16   M17         A    3     right  LVDS
==================  ====  ==========  ===  ====  =====  ========  ==================

The top-level port of an LVDS pair is its true pin. The complement is
assigned by the tools and never appears in the RTL.

The pin check reads this table, so its layout is part of the check. Every row
must fill the columns as above (the complement and the pin function may be
empty), and a row that does not parse fails the check.

I/O settings
------------

* The pilot link inputs use the on-chip 100 ohm differential termination
  (``DIFFRESISTOR=100``). This assumes that the board has no termination of
  its own at the receiver, which must be confirmed against the board
  schematic.
* Every pilot data and frame input passes a DELAYG in ``ECLK_CENTERED``
  mode before its IDDRX2F, which matches the data path to the insertion
  delay of the forwarded clock (Interface timing budget). The DELAYG also
  sets ``DEL_VALUE`` to ``DELAY0``, because nextpnr lets a numeric value
  replace the delay of the mode. Every place and route seed checks the delay
  code of all 11 lanes in the routed design (build flow, Place and route).
* The output lanes of banks 2 and 3 run on one edge clock, which the right
  side's edge clock bridge carries into both banks (Clock and reset plan,
  Edge clocks). The clock lane on K16 runs on the second edge clock of
  bank 2.
* ``reset_n`` and ``spi_cs_n`` have pull-ups, so a missing driver neither
  holds the device in reset nor selects the SPI port. ``spi_sck``,
  ``spi_mosi`` and ``frame_pulse`` have pull-downs.
* The SPI output and the alarms drive 8 mA with slow slew. ``spi_miso`` is
  driven only while the host port enables it and floats otherwise, so the
  line can be shared with other SPI devices.

Pin check
---------

``make pins`` runs the pin check on the constraint file and fails on any of
these violations:

* a planned port without a ``LOCATE`` or an ``IO_TYPE``, a constraint on a
  port outside the plan, or a ``chbuf_top`` port list that differs from the
  plan;
* a port whose ball, complement, PIO, bank, side, pin function or standard
  differs from its row of the Ports table, a port that the table lists and
  the check's port groups do not (or the reverse), or a table row that
  disagrees with the database or does not parse;
* a ball that is not bonded in CABGA381, or a bank or side other than
  planned;
* an LVDS port whose ball is not the true pin of a pair, whose complement is
  not bonded or already used, or an output link port off PIO A;
* ``ref_clk`` off URC_GPLL1T_IN, or ``pl_clk`` off a PCLKT pin;
* two voltages in one bank, or a bank voltage other than the table above;
* more than 69 balls;
* a clock of the clock and reset plan without its ``FREQUENCY``, an LPF
  line that the check cannot parse, or a ``BLOCK`` line.

nextpnr catches none of the LVDS or bank rules. It places an LVDS output on
a PIO C without a message, and it takes any legal ball of the right type, so
the check is the only guard for the frozen pinout. A ``BLOCK RESETPATHS`` or
``BLOCK ASYNCPATHS`` line is accepted by nextpnr-ecp5 and has no effect, and
the check rejects it so that the file never claims a timing exception that
no tool applies (see the build flow note).

The check must also reject the bad constraint files kept with the test cases.
Each is a copy of the constraint file with one fault, and each lists the
violations that the check must report. The test passes only when exactly
those are reported.

======================  ===========================================================
Case                    Fault
======================  ===========================================================
``tx_pair_on_c``        ``ol_data[9]`` moved to N18, a PIO C with no LVDS driver
``mixed_bank_voltage``  ``alarm_fault`` at LVCMOS25 in the 3.3 V bank 0
``ref_clk_off_pll``     ``ref_clk`` moved to B12, away from the PLL input
``lane_moved_in_bank``  ``pl_data[3]`` moved from D2 to A3, a free C/D pair of the
                        same bank
``lanes_swapped``       ``ol_data[1]`` and ``ol_data[2]`` swapped (D18 and F17,
                        both PIO A of bank 2)
======================  ===========================================================

The last two pass every rule except the comparison with the Ports table. The
flow tests add a Ports table with an unparsed row, with a row removed or
added, with a complement that the database contradicts and with its end cut
off, a missing plan and a ``BLOCK`` line, and each must fail.
