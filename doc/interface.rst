Channel buffer interface
========================

The channel buffer has three interfaces: the pilot link from the front end,
the output link to the precoder and a SPI host port with its frame pulse,
reset and alarm pins. This note gives what is seen at those pins and in the
registers behind the host port. Block contents, the sounding rules and the
arithmetic are in the channel buffer specification, and the balls and banks
are in the pin and bank plan.

Top-level ports
---------------

==================  ====  ============  ======================  ===============================  ========================================
Port                Dir   Standard      Clock                   Function                         In reset
==================  ====  ============  ======================  ===============================  ========================================
``pl_clk``          in    LVDS 2.5 V    own                     forwarded 300 MHz pilot clock    ignored while ``rx`` is in reset
``pl_frame``        in    LVDS 2.5 V    ``pl_clk``, DDR         pilot frame lane                 ignored while ``rx`` is in reset
``pl_data[9:0]``    in    LVDS 2.5 V    ``pl_clk``, DDR         pilot data lanes 0 to 9          ignored while ``rx`` is in reset
``ol_clk``          out   LVDS 2.5 V    ``tx_clk``              forwarded 300 MHz output clock   held low while ``tx`` is in reset
``ol_frame``        out   LVDS 2.5 V    ``ol_clk``, DDR         output frame lane                held low while ``tx`` is in reset
``ol_data[9:0]``    out   LVDS 2.5 V    ``ol_clk``, DDR         output data lanes 0 to 9         held low while ``tx`` is in reset
``ref_clk``         in    LVCMOS33      own                     100 MHz reference of the PLL     must run, the PLL is never reset
``reset_n``         in    LVCMOS33, PU  asynchronous            board reset, active low          asserts the reset of every domain
``frame_pulse``     in    LVCMOS33, PD  ``core_clk`` (sampled)  frame boundary, rising edge      ignored while ``core`` is in reset
``spi_sck``         in    LVCMOS33, PD  ``reg_clk`` (sampled)   SPI clock                        ignored while ``reg`` is in reset
``spi_cs_n``        in    LVCMOS33, PU  ``reg_clk`` (sampled)   SPI select, active low           ignored while ``reg`` is in reset
``spi_mosi``        in    LVCMOS33, PD  ``reg_clk`` (sampled)   SPI data to the device           ignored while ``reg`` is in reset
``spi_miso``        out   LVCMOS33      ``reg_clk``             SPI data from the device, high   high impedance while ``reg`` is in reset
                                                                impedance while ``spi_cs_n`` is
                                                                high
``alarm_link``      out   LVCMOS33      ``reg_clk``             link alarm, active high          low while ``reg`` is in reset
``alarm_deadline``  out   LVCMOS33      ``reg_clk``             deadline alarm, active high      low while ``reg`` is in reset
``alarm_fault``     out   LVCMOS33      ``reg_clk``             fault alarm, active high         low while ``reg`` is in reset
==================  ====  ============  ======================  ===============================  ========================================

PU and PD are the on-chip pull-up and pull-down of the constraint file. The
LVCMOS33 outputs drive 8 mA with slow slew. Every LVDS port is one
differential pair. The pilot link inputs use the on-chip 100 ohm
differential termination, so the board must not terminate them again. The
pilot link is on the left side and the output link on the right side of the
device, both in 2.5 V banks. The other ports are in 3.3 V banks on the top
side. ``rx``, ``core``, ``tx`` and ``reg`` are the four logic domains of the
clock and reset plan.

``reset_n`` acts asynchronously and must stay low for at least 1 us. It
resets the four domains but not the PLL. When ``ref_clk`` stops or the PLL
loses lock for another reason, every domain is held in reset until the PLL
has locked again, the same as with ``reset_n`` low.

``frame_pulse`` must stay high for at least 20 ns and low for at least 20 ns.
Its rising edge reaches the core as a one-cycle pulse 2 to 4 ``core_clk``
cycles later, and only the rising edge acts. Its only effect is the
calibration swap of a pending commit (Calibration window). An edge in the
first ``core_clk`` cycle after a core reset is seen, and does nothing
because no commit can be pending then.

Links at the pins
-----------------

Both links follow the Link format section of the channel buffer
specification. At the pins each lane is a double data rate stream at
600 Mb/s, and the forwarded clock toggles at 300 MHz with its edges at the
centre of the data eyes.

======================================  ==========  ============================================
Parameter                               Value       Notes
======================================  ==========  ============================================
Clock frequency                         300 MHz     ``pl_clk`` from the front end, ``ol_clk`` from our PLL
Unit interval                           1,667 ps    one bit per clock edge
Clock edge to data transition           833 ps      nominal, quarter clock period
Data and frame skew to clock, pilot     +-250 ps    assumed, at our pins
link
Static skew of a lane to the clock,     +-600 ps    assumed, at the precoder's pins, taken out
output link                                         by training
Skew to the clock left after training,  +-190 ps    assumed, at the precoder's pins, jitter,
output link                                         duty cycle and drift since the training
Frequency offset, ``pl_clk``            +-100 ppm   assumed, against ``ref_clk``
======================================  ==========  ============================================

The pilot link figures are the budget that the front end must meet at our
pins and that the pilot link receiver must accept. The output link figures
are what the precoder must accept at its pins once it has trained each lane
on the training pattern. A beat may start on either clock edge, because the
receiver finds bit and beat alignment from the frame lane. The pilot clock
may stop at any time, but a block is stored only if at least 4 IDLE groups
follow it before the stop. The receiver relocks within 100 us of the clock's
return without host action, as the specification requires.

The interface timing budget splits these figures into their terms and gives
the margin left on each link.

Each pilot data and frame input passes an input delay in its edge-clock
centred mode before it is sampled, so the front end centres its clock in the
data eye at our pins and needs to allow for none of our clock insertion.
During a transmit reset the output link's edge clocks are stopped and every
output pair, ``ol_clk`` included, rests low. When the reset ends, the data
and frame lanes restart on the same edge and the link sends IDLE until the
next block. ``ol_clk`` has an edge clock synchronizer of its own and may
start one clock period ahead of them, with the lanes still low, which the
transmit unit testbench shows after a transmit reset. Its constant pattern
hides this while it runs.

The output link carries two kinds of block. For every sounding it sends the
256 output blocks in AL order and then the sounding's quality report. Bit 0
of the header word tells them apart: 0 for an output block of 515 words, 1
for a report of 260 words, whose layout, sums and floating code the
specification's Link format and Quality report sections give. A report is
framed like any block, with SOB on its first group, and takes 208 beats.
Its last group leaves within 3 us of the last group of the sounding's AL 255.

Output link training
~~~~~~~~~~~~~~~~~~~~

Every data lane of the output link carries the training word in each IDLE
group, and the precoder trains on it by the steps of the specification (Link
format, Training pattern). The precoder must:

* train the frame lane and every data lane before it accepts a block after
  power-up, and discard blocks until then;
* give every lane an input delay that covers one unit interval in equal
  steps of 40 to 50 ps, and a bit shift that advances a lane by up to 7 bits
  or delays it by up to 8 bits against the frame lane (for example a base
  delay of 8 bits on every lane);
* hold each delay within 25 ps of its trained value until the next training,
  over temperature and supply. A tap line whose delay drifts by more than
  1.5 % does not meet this at the longest settings;
* keep its delays and bit shifts fixed while a block can arrive, because a
  sweep would corrupt a block that starts during it;
* after every stop of ``ol_clk`` find the group phase again and check the
  word on 4 IDLE groups before it accepts a block, and train again from the
  start if any lane fails.

The link guarantees IDLE time for this. Every start of the link, at power-up
and after a board or transmit reset, is followed by at least 192 IDLE groups
(5.12 us). The link sends IDLE from the end of the transmit reset, and
``ob_ready`` returns only after that. The first block after a start is an
output block, never a report, and its writer writes its 514 words (header,
512 outputs and CRC) at most one per core cycle, so it commits at least 513
cycles (5.13 us) after ``ob_ready`` returns. A group lasts 16 unit intervals
(26.7 ns), and 5.13 us holds 192 whole groups. The reset cases of the
top-level testbench measure 206 groups at the least. The training of the
specification takes at most 183 of them, at the finest step it allows.

IDLE groups also come between soundings, because a sounding keeps the link
busy for 704.5 us and soundings come at most once per ms, but blocks may
follow each other without IDLE for longer than a sounding, so this time has
no guaranteed length. A precoder that can measure a lane without moving its
sampling point, for example with a second sampler per lane, may track the
drift on these groups. The budget does not count on it and allows for the
drift since the last training.

Host port
---------

The host port is a SPI slave in mode 0 (SCK idles low, data is sampled on
the rising edge and changes after it). Bits are sent MSB first and a frame is
bounded by ``spi_cs_n``. The port samples all three input pins in
``reg_clk`` at 50 MHz through two-flop synchronizers and finds the SCK edges
from the samples, so SCK is never used as a clock.

Every frame carries one access of 56 bits.

==========  ===========  ====================================================
Bits        Direction    Content
==========  ===========  ====================================================
0 to 15     MOSI         command: bit 15 is 1 for a write, bits 14:0 the word address
16 to 23    none         turnaround, MISO drives 0
24 to 55    MOSI / MISO  32 data bits, MOSI for a write, MISO for a read
==========  ===========  ====================================================

Bit numbers count SCK rising edges from the start of the frame. A read
returns the value that the register holds when the 16th rising edge is seen,
so the turnaround gives the port time to fetch a value from the core domain.
The read acts at that edge: a read of ``LANEp_BLOCK`` takes its copy and a
statistics read is sent to the core, even when the frame ends before its
data bits. A write takes effect when the 56th rising edge is seen. A frame
that ends before the 56th edge performs no write, and edges after the 56th
are ignored. MISO drives 0 outside the data bits of a read while
``spi_cs_n`` is low.

Timing
~~~~~~

=================================================  =======  =======
Parameter                                          Min      Max
=================================================  =======  =======
SCK frequency                                               5 MHz
SCK high, SCK low                                  80 ns
``spi_cs_n`` fall to first SCK rise                100 ns
Last SCK fall to ``spi_cs_n`` rise                 100 ns
``spi_cs_n`` high between frames                   200 ns
MOSI setup to SCK rise                             20 ns
MOSI hold after SCK rise                           40 ns
MISO change after SCK rise                         40 ns    80 ns
``spi_cs_n`` fall to MISO driven                   40 ns    80 ns
``spi_cs_n`` rise to MISO high impedance                    80 ns
Wait after a write that sets ``CTRL.REG_RESET``    2 us
=================================================  =======  =======

MISO changes after the rising edge that ends the previous bit, so a master
in mode 0 sees every MISO bit with at least 120 ns of setup at 5 MHz. The
MISO figures include the pad delays. The same limits hold at any lower SCK
frequency, and there is no lower limit. The interface timing budget derives
the MISO limits from the synchronizer depth and the routed pad delays.

Register map
------------

Addresses are 32-bit word addresses. An address that the map does not list
reads as 0 and ignores writes. A write to a read-only register is ignored.
Reserved bits read as 0 and ignore writes.

Access types are RO (read only), RW (read and write), W1C (write 1 to clear),
W1P (write 1 to start an action, reads 0) and WO (write only, reads 0).

==================  ==================  ======  ================  =========================================
Address             Name                Access  Reset             Content
==================  ==================  ======  ================  =========================================
``0x0000``          ``ID``              RO      ``0x43484246``    product identifier, ASCII ``CHBF``
``0x0001``          ``VERSION``         RO      ``0x00010000``    major version in bits 31:16, minor in 15:0
``0x0002``          ``CTRL``            RW      ``0x00000000``    domain resets and calibration commit
``0x0003``          ``STATUS``          RO      see STATUS        link, calibration, sounding, reset state
``0x0004``          ``ALARM``           W1C     ``0x00000000``    sticky alarms
``0x0005``          ``ALARM_MASK``      RW      ``0x00000000``    1 keeps an alarm off its pin
``0x0006``          ``SOUNDING``        RO      ``0x00000000``    current sounding numbers
``0x0010``          ``DOPPLER_CLASS``   RW      ``0x00005555``    2 bits per layer, layer 0 in bits 1:0
``0x0011``          ``INGEST_WINDOW``   RW      ``0x00000258``    ingest window in us (600), 504 to 650
``0x0012``          ``T_SNR``           RW      ``0x00000048``    signed threshold (72), bits 10:0
``0x0013``          ``T_DS0``           RW      ``0x0000077E``    signed threshold (-130), bits 10:0
``0x0014``          ``T_DS1``           RW      ``0x000007AD``    signed threshold (-83), bits 10:0
``0x0015``          ``T_WIDE``          RW      ``0x000007DB``    signed threshold (-37) of ``wide_metric``
``0x0018``          ``RHO_0``           RW      ``0x0001FFFF``    ``rho`` of class 0, bits 16:0
``0x0019``          ``RHO_1``           RW      ``0x0001FFFF``    ``rho`` of class 1, bits 16:0
``0x001A``          ``RHO_2``           RW      ``0x0001FFFF``    ``rho`` of class 2, bits 16:0
``0x001B``          ``RHO_3``           RW      ``0x00000000``    ``rho`` of class 3, bits 16:0
``0x001C``          ``G_0``             RW      ``0x00019200``    ``g`` of class 0 in bin 0, bits 16:0
``0x001D``          ``G_1``             RW      ``0x0001F400``    ``g`` of class 1 in bin 0, bits 16:0
``0x001E``          ``G_2``             RW      ``0x0001FE80``    ``g`` of class 2 in bin 0, bits 16:0
``0x001F``          ``G_3``             RW      ``0x0001FFFF``    ``g`` of class 3 in every bin, bits 16:0
``0x0020``          ``RX_GOOD``         RO      0                 receive counter
``0x0021``          ``RX_CRC_ERR``      RO      0                 receive counter
``0x0022``          ``RX_FRAME_ERR``    RO      0                 receive counter
``0x0023``          ``RX_DROP``         RO      0                 receive counter
``0x0024``          ``RX_RELOCK``       RO      0                 receive counter
``0x0028``          ``CORE_OPENED``     RO      0                 core counter
``0x0029``          ``CORE_COMMITTED``  RO      0                 core counter
``0x002A``          ``CORE_OLD``        RO      0                 core counter
``0x002B``          ``CORE_DUPLICATE``  RO      0                 core counter
``0x002C``          ``CORE_STALE``      RO      0                 core counter
``0x002D``          ``CORE_LOST``       RO      0                 core counter
``0x002E``          ``CORE_DEADLINE``   RO      0                 core counter
``0x0030``          ``TX_SENT``         RO      0                 transmit counter
``0x0031``          ``CAL_REFUSED``     RO      0                 refused calibration writes, bits 15:0
``0x0032``          ``CFG_REFUSED``     RO      0                 refused configuration writes, bits 15:0
``0x0040``          ``LANE0_BLOCK``     RO      0                 last block measured by lane 0
``0x0041-0x0046``   ``LANE0_P_LOW`` ..  RO      0                 sums of that block
                    ``LANE0_E2_HIGH``
``0x0048``          ``LANE1_BLOCK``     RO      0                 last block measured by lane 1
``0x0049-0x004E``   ``LANE1_P_LOW`` ..  RO      0                 sums of that block
                    ``LANE1_E2_HIGH``
``0x0051-0x0053``   ``G_0_1`` ..        RW      see below         ``g`` of class 0, bins 1 to 3
                    ``G_0_3``
``0x0055-0x0057``   ``G_1_1`` ..        RW      see below         ``g`` of class 1, bins 1 to 3
                    ``G_1_3``
``0x0059-0x005B``   ``G_2_1`` ..        RW      see below         ``g`` of class 2, bins 1 to 3
                    ``G_2_3``
``0x1000-0x13FF``   ``CAL_I``           WO      see below         pending calibration set, I
``0x1400-0x17FF``   ``CAL_Q``           WO      see below         pending calibration set, Q
``0x2000-0x20FF``   ``AL_STATS``        RO      see below         statistics of AL ``address - 0x2000``
==================  ==================  ======  ================  =========================================

The reset values of the configuration registers are the localparams of the
package ``chbuf_defaults_pkg`` (``DOPPLER_CLASS_RESET``,
``INGEST_WINDOW_US_RESET``, ``T_SNR_RESET``, ``T_DS0_RESET``,
``T_DS1_RESET``, ``T_DS2_RESET``, ``RHO_RESET_d``, ``G_RESET_d`` and
``G_RESET_d_k``), which ``model/gen_tables.py`` generates, so the registers,
the model and the core copy share one source. The values above are those of
the committed package, and they change with it. The gains of spread bins 1
to 3 reset to:

=========  ==============  ==============  ==============
Class      ``G_d_1``       ``G_d_2``       ``G_d_3``
=========  ==============  ==============  ==============
0          ``0x00018500``  ``0x00015C00``  ``0x00012A00``
1          ``0x0001F200``  ``0x0001E580``  ``0x0001CE80``
2          ``0x0001FE80``  ``0x0001FC80``  ``0x0001F880``
=========  ==============  ==============  ==============

CTRL
~~~~

=====  ==============  ======  =====================================================
Bit    Name            Access  Meaning
=====  ==============  ======  =====================================================
0      ``RX_RESET``    RW      hold the receive domain in reset while 1
1      ``CORE_RESET``  RW      hold the core domain in reset while 1
2      ``TX_RESET``    RW      hold the transmit domain in reset while 1
3      ``REG_RESET``   W1P     pulse a reset of the register domain
8      ``CAL_COMMIT``  W1P     request a calibration commit
=====  ==============  ======  =====================================================

Every write to ``CTRL`` loads the three hold bits from its bits 2:0, also a
write that only sets ``REG_RESET`` or ``CAL_COMMIT``. A host that holds a
domain in reset must therefore repeat its hold bit in those writes, or the
write releases the domain.

The hold bits drive the domain reset requests as levels. The domain enters
reset within 0.2 us of the write and leaves it within 0.2 us of the write
that clears the bit. The receive domain leaves reset only while the pilot
clock runs. A write of 1 to ``REG_RESET`` resets the host port and every
register, the hold bits included, so domains held in reset are released. A
write of 1 to ``CAL_COMMIT`` sends one commit request to the core. It is
refused, and sets the fault alarm, while ``CORE_RESET`` is set (by this write
too), while the core domain is in reset, or while a calibration write,
commit or statistics read of an earlier frame is still in progress, which
cannot happen within the SPI timing above.

STATUS
~~~~~~

=====  ====================  =====================================================
Bit    Name                  Meaning
=====  ====================  =====================================================
0      ``LINK_UP``           pilot clock present, relock sequence finished, frame
                             alignment held and the last checked block passed
1      ``RX_LOCKED``         frame alignment held and the last checked block passed,
                             as seen in the receive domain
2      ``COMMIT_PENDING``    a calibration commit waits for the frame pulse
3      ``CAL_ACTIVE``        active calibration set, 0 or 1
4      ``INGEST_VALID``      a sounding has opened since the core reset
5      ``OB_OVERRUN``        a write queue of the output buffer overflowed since the core reset
8      ``RX_IN_RESET``       receive domain reset requested (board, PLL or ``CTRL``)
9      ``CORE_IN_RESET``     core domain reset is asserted
10     ``TX_IN_RESET``       transmit domain reset requested (board, PLL or ``CTRL``)
12     ``RX_OLD``            receive snapshot is old
13     ``CORE_OLD``          core snapshot is old
14     ``TX_OLD``            transmit snapshot is old
=====  ====================  =====================================================

Bits 0 and 2 to 5 come from the core snapshot and bit 1 from the receive
snapshot. ``SOUNDING`` holds the ingest sounding number in bits 15:0 and the
readout sounding number in bits 31:16, from the same core snapshot, and is
valid while ``INGEST_VALID`` is 1. The readout number equals the ingest
number except while the previous sounding is still being read out.

``LINK_UP`` falls when no pilot clock edge has reached the core for 0.64 us,
when the receiver loses frame alignment, or when a stored block fails its
CRC. After a CRC error it stays 0 until the next block passes its CRC or the
receiver aligns again. After the clock returns it rises once the relock
sequence has run and the receiver has seen 8 valid frame symbols in a row.
A fall with the frame alignment held, as after a CRC error, declares no AL
stale. The specification's link-down stale rule acts only while the clock is
missing, the relock sequence runs or the alignment is lost.
``RX_LOCKED`` has the same meaning without the clock watch and the relock
sequence.

``OB_OVERRUN`` is sticky in the core domain and only a core reset clears it.
The readout lanes write their outputs in pairs, which cannot overflow the
write queues, so a 1 means a fault in the design.

Bits 8 to 10 are sampled directly and follow their source within 0.1 us.
``CORE_IN_RESET`` shows the core reset itself. ``RX_IN_RESET`` and
``TX_IN_RESET`` show the request, because the receive and transmit resets
are released on their own clocks a few cycles after the request ends. While
the pilot clock is stopped the receive domain stays in reset after
``RX_IN_RESET`` has cleared, until the clock returns.

A register reset clears every snapshot, so bits 0 to 5, ``SOUNDING``, every
counter and the lane registers read 0 until the first snapshot of their
domain after it, which normally takes under 1 us. The ``_OLD`` bits restart
at 0 and are set 5.12 us later if no snapshot of their domain arrives.

Configuration
~~~~~~~~~~~~~

The configuration registers are ``DOPPLER_CLASS``, ``INGEST_WINDOW``,
``T_SNR``, ``T_DS0``, ``T_DS1``, ``T_WIDE``, ``RHO_0`` to ``RHO_3``, ``G_0``
to ``G_3`` and the nine ``G_d_k``. A sounding latches them when it opens, as
the specification describes.

* ``DOPPLER_CLASS`` bits ``2l+1:2l`` give the Doppler class of layer ``l``
  (``l = al % 8``).
* ``INGEST_WINDOW`` is the ingest window in microseconds, bits 15:0. The
  core counts it in whole microseconds of ``core_clk`` from the moment it
  takes the sounding's first block from the block FIFO, so the window ends
  between ``INGEST_WINDOW - 1`` and ``INGEST_WINDOW`` us after that. The
  register takes values from 504 to 650 (``INGEST_WINDOW_US_MIN`` and
  ``INGEST_WINDOW_US_MAX`` of ``chbuf_defaults_pkg``), whose ends the
  specification derives in its Window range section. Bits 31:16 are
  ignored. A write whose bits 15:0 lie outside the range is refused: the
  register and the core copy keep their value, ``CFG_REFUSED`` counts the
  write and ``ALARM.FAULT`` is set.
* The thresholds are signed 11-bit values in bits 10:0. A read returns bits
  10:0 as written with bits 31:11 at 0, so -1 reads ``0x000007FF``.
* ``T_SNR``, ``T_DS0``, ``T_DS1`` and ``T_WIDE`` hold the specification's
  ``T_snr``, ``T_ds0``, ``T_ds1`` and ``T_ds2``. ``T_WIDE`` is compared with
  ``wide_metric``, not with ``ds_metric``, so its scale differs from that of
  ``T_DS0`` and ``T_DS1``.
* ``RHO_d`` is the ``rho`` of Doppler class ``d``. ``G_d`` is the ``g`` of
  class ``d`` in spread bin 0, and ``G_3`` serves class 3 in every bin.
  ``G_d_k`` at ``0x0050 + 4d + k`` is the ``g`` of class ``d`` (0 to 2) in
  bin ``k`` (1 to 3). The addresses ``0x0050``, ``0x0054``, ``0x0058`` and
  ``0x005C`` to ``0x005F`` are not used.
* The gains are Q0.17 fractions in bits 16:0. Bit 17 is stored cleared, so a
  write of ``0x3FFFF`` reads ``0x1FFFF``.

Each register is written by its own frame, so a sounding that opens while
the host reloads the gain table can latch some old and some new entries.
Every entry is then still a complete gain. A host that needs one table for
every AL of a sounding writes the table between soundings.

Every configuration write sends the whole configuration to the core copy,
which the core latches at each open. The ingest window is latched in the
cycle of the open and the other registers one core cycle later. A sounding
that opens in the very core cycle in which a new copy lands therefore takes
the old ingest window with the new values of everything else.

Counters
~~~~~~~~

Every counter is 32 bits and wraps, except ``CAL_REFUSED`` and
``CFG_REFUSED``, which are 16 bits and stop at 65,535. A counter is cleared
by the reset of the domain that counts it. A register reset does not clear
the counters of the other domains, but they read 0 until their first
snapshot after the register reset.

====================  =======  ===========================================================
Register              Domain   Counts
====================  =======  ===========================================================
``RX_GOOD``           rx       stored blocks that passed the CRC check and entered the block FIFO
``RX_CRC_ERR``        rx       stored blocks that failed the CRC check
``RX_FRAME_ERR``      rx       invalid frame symbols while aligned, and cut blocks, once per group
``RX_DROP``           rx       blocks that started while the block FIFO had no free slot or was
                               being flushed, counted at the block start before any CRC check
``RX_RELOCK``         rx       frame alignments after the first one since the receive reset.
                               How many a stop of the pilot clock adds is free.
``CORE_OPENED``       core     soundings opened
``CORE_COMMITTED``    core     blocks committed by an update lane
``CORE_OLD``          core     blocks discarded as old
``CORE_DUPLICATE``    core     blocks discarded as duplicate or late
``CORE_STALE``        core     ALs declared stale, for any reason
``CORE_LOST``         core     output blocks and reports assigned but not sent when the output
                               buffer was flushed by a transmit reset, and reports that such a
                               flush dropped before they had a slot
``CORE_DEADLINE``     core     soundings whose last output block was sent more than 1,000 us
                               after the core took their last pilot block, see below
``TX_SENT``           tx       output blocks and reports whose last group has left the pins
``CAL_REFUSED``       core     calibration writes refused by the calibration store
``CFG_REFUSED``       reg      configuration writes refused for a value outside the range,
                               counted as the write takes effect, with no snapshot
====================  =======  ===========================================================

``CORE_DEADLINE`` watches each sounding that accepted at least one pilot
block. Its clock starts when the core takes the sounding's last accepted
block from the block FIFO and stops when the transmitter reports AL 255 of
the sounding sent, in whole microseconds of ``core_clk``. The start trails
the block's last pilot at the pins by the receive latency and by any wait in
the block FIFO, so the counter can miss a sounding that is late at the pins
by less than that wait. A transmit reset cancels the watch of every sounding
whose clock runs at the reset or starts before the output buffer takes
writes again after it, whether or not its AL 255 has reached the output
buffer. A sounding without an accepted block (every AL stale) is not
watched.

The counters and the core status reach the register domain as snapshots.
Each domain copies all of its counters and status bits in one of its own
cycles, and the host port takes a new copy about every 0.5 us. A read
returns the latest complete copy, so it is never torn and the counters of one
domain agree with each other. An event in the cycle of the copy is in this
copy or the next. While a domain clock runs and its domain is out of reset,
a read is at most 1 us old.

When no copy from a domain has completed for 256 ``reg_clk`` cycles (5.12 us),
because its clock has stopped or its domain is in reset, the last copy is
kept and the domain's ``_OLD`` bit in ``STATUS`` is set. The bit clears at
the next complete copy. This is how the receive counters read while the pilot
clock is stopped.

Calibration window
~~~~~~~~~~~~~~~~~~

A write to ``0x1000 + antenna*32 + group`` sets the I component, and a write
to ``0x1400 + antenna*32 + group`` the Q component, of the pending set's
coefficient for that antenna (0 to 31) and group (0 to 31). The value is
signed Q2.16 in bits 17:0, and bits 31:18 are ignored. The window is write
only and reads as 0. The pending set is the one that ``STATUS.CAL_ACTIVE``
does not show, and the address carries no set number.

After configuration both sets hold 1.0 (I = ``0x10000``, Q = 0) for every
antenna and group. No reset changes the contents of either set. A core reset
makes set 0 active and drops a pending commit, so after a core reset the
active set is whatever set 0 last held, which may be the older of the two.
A host that reset the core loads and commits its set again.

A write is refused by the calibration store while a commit is pending, and
while the pending set is in use. A set is in use while a sounding that
latched it has not yet been read out, that is, until the readout has handed
out its AL 255, and while an output block of that sounding has been handed
to a readout lane and not yet been retired by the output sequence, which
retires blocks in hand-out order from the cycle after the lane has finished
one (specification, Calibration sets). The ingest sounding gives up its set
in the same way as the readout sounding, so after a swap the new pending
set becomes free once the soundings that latched it have been read out and
their last output blocks have left the readout lanes, whether or not a
newer sounding has opened. It is free at the latest when the output block of
AL 255 of the last of them has left the output link, which the report of
that sounding follows. A write refused before then changes nothing, sets
the fault alarm and counts in ``CAL_REFUSED``, and it can be repeated.

The host port also refuses a write while the core domain is in reset or
while ``CTRL.CORE_RESET`` is set, and while the previous calibration write,
commit or statistics read is still in progress, which cannot happen within
the SPI timing above. A refused write changes nothing and sets the fault
alarm, and a refusal by the calibration store also counts in
``CAL_REFUSED``. When the port itself refuses, the fault alarm is set within
0.2 us of the frame's last bit. A write completes within 2 us of the frame's
last bit. A write or commit that the core does not answer within 64
``reg_clk`` cycles (1.28 us) is abandoned and sets the fault alarm. That
needs a stopped core clock with the core out of reset, which the device
cannot produce, because the core clock stops only when the PLL loses lock.

The host loads a new set by checking that ``STATUS.COMMIT_PENDING`` is 0,
writing the 2,048 components, reading ``ALARM`` to check that ``FAULT``
stayed clear, and setting ``CTRL.CAL_COMMIT``. ``STATUS.CAL_ACTIVE`` changes
at the next frame pulse and ``STATUS.COMMIT_PENDING`` then clears.
Soundings that open after the pulse use the new set. A sounding that opens
in the core cycle of the swap still uses the old one.

Statistics window
~~~~~~~~~~~~~~~~~

A read of ``0x2000 + al`` returns the statistics of the last measured block
of AL ``al`` (0 to 255).

=======  ================  ===================================================
Bits     Name              Meaning
=======  ================  ===================================================
10:0     ``SNR_METRIC``    ``snr_metric``, signed
21:11    ``DS_METRIC``     ``ds_metric``, signed
26:24    ``SET``           selected coefficient set
31       ``MEASURED``      a block of this AL was measured since the core reset
=======  ================  ===================================================

The other bits read 0. The word is fetched from the core domain during the
turnaround. The read returns 0, without an alarm, while the core domain is in
reset or ``CTRL.CORE_RESET`` is set. A core reset clears ``MEASURED`` but not
the other fields, so while ``MEASURED`` is 0 they hold the values of the
last block measured before the reset (0 after configuration) and mean
nothing. ``wide_metric`` is not readable, because the word has no free field
for it.

Lane statistics
~~~~~~~~~~~~~~~

Each update lane ``p`` keeps the three block sums of the last block that its
statistics unit measured, with the AL of that block. Lane 0 measures the even
ALs and lane 1 the odd ones. The sums are the ``P``, ``E1`` and ``E2`` of the
specification's Statistics and set selection section, unsigned.

=========================  ======================  =========================================
Address (lane ``p``)       Name                    Content
=========================  ======================  =========================================
``0x0040 + 8p``            ``LANEp_BLOCK``         AL in bits 7:0, ``MEASURED`` in bit 31
``0x0041 + 8p``            ``LANEp_P_LOW``         ``P`` bits 31:0
``0x0042 + 8p``            ``LANEp_P_HIGH``        ``P`` bits 39:32 in bits 7:0
``0x0043 + 8p``            ``LANEp_E1_LOW``        ``E1`` bits 31:0
``0x0044 + 8p``            ``LANEp_E1_HIGH``       ``E1`` bits 43:32 in bits 11:0
``0x0045 + 8p``            ``LANEp_E2_LOW``        ``E2`` bits 31:0
``0x0046 + 8p``            ``LANEp_E2_HIGH``       ``E2`` bits 43:32 in bits 11:0
=========================  ======================  =========================================

``MEASURED`` is 1 once the lane has measured a block since the core reset.
``LANEp_BLOCK`` reads the latest core snapshot like the counters. The read
also copies the lane's three sums from the same snapshot into a holding
register, and the six sum registers return that copy. The host therefore
reads ``LANEp_BLOCK`` first and the sum registers after it, and all seven
words then describe one block even when the lane measures further blocks
in between. The copy keeps its value until the next read of
``LANEp_BLOCK``, and a register reset clears it. Unused bits and the
addresses ``0x0047`` and ``0x004F`` read 0.

A lane measures a block of an AL whose update it runs. A stale AL is not
measured. At the full pilot rate a lane finishes a block about every
2.8 us, so consecutive reads of ``LANEp_BLOCK`` will usually show different
ALs.

Alarms
------

``ALARM`` holds three sticky bits, and each drives its pin while its bit in
``ALARM_MASK`` is 0. The mask acts on the pins only. A write of 1 clears a
bit, and a bit whose cause persists is set again by the next snapshot that
shows it. Only a write of 1 and a register reset clear a bit. The domain
resets do not.

=====  ============  ==================  ================================================
Bit    Name          Pin                 Set when
=====  ============  ==================  ================================================
0      ``LINK``      ``alarm_link``      a core snapshot shows ``LINK_UP`` at 0, or
                                         ``RX_CRC_ERR``, ``RX_FRAME_ERR`` or ``RX_RELOCK``
                                         has advanced
1      ``DEADLINE``  ``alarm_deadline``  ``CORE_DEADLINE`` has advanced
2      ``FAULT``     ``alarm_fault``     a calibration write or commit is refused or not
                                         answered, a configuration write is refused,
                                         ``RX_DROP`` has advanced, or a core snapshot
                                         shows ``OB_OVERRUN`` at 1
=====  ============  ==================  ================================================

A counter has advanced when a new snapshot holds a value that differs from
the previous snapshot and is not 0. The first snapshot after a register
reset is only recorded. The link alarm is therefore set shortly after power
up, until the link is up and the host clears it. ``LINK`` and ``FAULT`` are
set again by every core snapshot while ``LINK_UP`` stays 0 or
``OB_OVERRUN`` stays 1, so a clear holds only once the cause has gone.

A snapshot shows a change at most about 1 us after it happened in its
domain. The bit is set in the ``reg_clk`` cycle in which that snapshot
arrives, and its pin follows one ``reg_clk`` cycle later. The pins are
registered in ``reg_clk`` and low while the register domain is in reset.
Measured from the cause at the pins:

* A stopped pilot clock sets ``LINK`` within about 2 us: 0.64 us for the
  clock watch in the core and at most about 1 us for the snapshot.
* A block that fails its CRC, a cut block or an invalid frame symbol sets
  ``LINK`` within about 1 us of the group in which it is seen.
* A port refusal, a refused configuration write included, sets ``FAULT``
  within 0.2 us of the frame's last bit, a refusal by the calibration store
  within 2 us and an unanswered write or commit within 2 us.
* A late sounding sets ``DEADLINE`` within about 1 us of the time its
  AL 255 has been sent.

Resets seen from the host
-------------------------

The effects inside each domain are listed in the specification's Resets
section. At the host port and the links:

* The board reset (``reset_n`` low, or the PLL out of lock) resets all four
  domains at once. The SPI port serves a frame that starts in the first
  ``reg_clk`` cycle after its logic leaves reset, one edge after ``rst_reg``
  falls, and the pilot link receiver
  must align again before it accepts a block. With the PLL locked, a frame
  whose ``spi_cs_n`` falls 200 ns or more after ``reset_n`` rises is served.
* A reset of the register domain, by ``reset_n`` or ``CTRL.REG_RESET``,
  returns every register to its reset value and ends any frame in progress.
  The port then waits until it sees ``spi_cs_n`` high, so a frame that was cut
  is never taken for a new one. A frame that starts in the first cycle after
  the reset ends is served normally. The alarms and the mask clear, and the
  counters read 0 until the first snapshot of their domain.
* After a register reset the port sends the whole configuration to the core
  again, so the core copy returns to the reset values. Soundings that are open
  keep what they latched.
* A core reset ends every sounding. Output restarts with the first sounding
  that opens after it, and the blocks of the interrupted sounding that had not
  been written to the output buffer are never sent. The same holds for the
  reports: only a block or report being sent when the reset comes is finished,
  and a sounding whose readout the reset interrupted gets no report. A
  sounding that reopens after the reset, with its old number or a new one,
  reports only the blocks committed after the reset. Set 0 becomes the active
  calibration set and a pending commit is dropped. The port sends the whole
  configuration again, and the core takes no pilot block before that copy has
  arrived. The core counters, ``CAL_REFUSED``, ``SOUNDING``, ``LANEp_BLOCK``
  and ``OB_OVERRUN`` read 0 from the first core snapshot after the reset, and
  the ``MEASURED`` bits of ``AL_STATS`` at once.
* A core reset also restarts the relock sequence of the pilot link, so
  ``LINK_UP`` is 0 for a few microseconds after the reset ends,
  ``RX_RELOCK`` advances unless a receive reset ended during the core reset,
  and the link alarm is set. A block on the wire when
  the receiver realigns is cut and counted in ``RX_FRAME_ERR``.
* A receive reset loses the block on the wire. The core finishes the blocks
  that its update lanes have started and then drops the unread blocks of the
  block FIFO. Their ALs go stale by the rules of the specification. A block
  that starts after the reset but before that flush has finished is dropped
  and counted in ``RX_DROP``, which sets the fault alarm.
* A transmit reset cuts the block on the wire, and ``ol_clk``, ``ol_frame``
  and ``ol_data`` stay low while it lasts. The blocks that were assigned to
  the output buffer and not yet sent are lost and counted in ``CORE_LOST``.
  A report is lost in the same way, and also when it is due without a slot
  yet. The link sends IDLE groups once the domain is out of reset. The first
  block after the reset is that of the AL after the last one handed out
  before it. Its header is written in the first core cycle in which the
  output buffer takes writes again, under the condition that the
  specification gives in its section Resets. The soundings after it report
  as usual.
* While the receive, core or transmit domain is held in reset, its counters
  read the last snapshot with its ``_OLD`` bit set after 5.12 us. After the
  reset they read from 0.

Concurrent requests
-------------------

==============================================================  ================================================================
Requests                                                        Outcome
==============================================================  ================================================================
Calibration write and a readout lane reading the same           No interaction. Writes go only to the pending set and lanes read
coefficient                                                     the active set. A write waits at most one core cycle for lane 0,
                                                                which shares its memory port.
Calibration write while a commit is pending                     Refused, counted, fault alarm.
Calibration write to a set in use                               Refused, counted, fault alarm.
Calibration write in the core cycle in which its set is         The write is decided on the state of the core cycle in which it
released                                                        reaches the calibration store. It is accepted from the first
                                                                cycle in which the set is free and refused in the cycle before.
                                                                Seen from the pins the order is free, and a refused write can be
                                                                repeated.
Calibration write and the frame pulse swap                      Cannot meet. While a write is in flight no commit is pending,
                                                                because writes are refused while one is and commit requests
                                                                share the write's channel. The store would hold a swap until a
                                                                write in flight had landed.
Commit request while a commit is pending                        No effect, the first request stands.
Commit request and the frame pulse                              A request that reaches the core in the same core cycle as the
                                                                pulse, or later, swaps at the next pulse. Seen from the pins, a
                                                                commit whose 56th SCK rise comes more than 0.2 us before the
                                                                pulse's rising edge swaps at this pulse, one after the edge at
                                                                the next pulse, and one in between at either, order free.
Frame pulse swap and a sounding opening in the same core        The sounding takes the old active set.
cycle
Frame pulse swap in the core cycle in which a set is released   The swap takes place, because it does not depend on either set
                                                                being in use. Later writes go to the set that is then pending
                                                                and are refused while that set is in use.
Sounding opening 0 to 3 core cycles after the hand-out of AL    The new sounding holds the set that is active in its opening
255 of the sounding before, which ends that sounding's hold     cycle from the next cycle on. The sounding before ends its hold
two cycles after the hand-out                                   two cycles after the hand-out, as it would without the opening,
                                                                and is not held again as the readout sounding.
Block of a sounding after the sounding has released its set     Never uses the released set. While the sounding is still the
                                                                ingest sounding the block is discarded and counted in
                                                                ``CORE_DUPLICATE``, also with the first-block flag. After a
                                                                newer sounding has opened it is discarded as old, or with the
                                                                first-block flag opens the sounding again, which then latches
                                                                the active set.
Readout that has read every AL received so far before the       The readout waits at the first unresolved AL and the sounding
ingest window expires                                           keeps its set. The expiry resolves the rest, which are read out
                                                                stale, and the set is released at the end of that readout.
Readout that ends before the ingest window would expire         The set is released at the end of the readout. Every AL has been
                                                                resolved by then, so the window no longer acts.
Core reset while a set is in use or in the cycle of its         The reset ends every hold. No set is in use after it, set 0 is
release                                                         active and a pending commit is dropped. A write during the reset
                                                                is refused by the host port and not counted.
Core reset while a commit is pending                            The commit is dropped, set 0 becomes active.
``CTRL`` write that sets ``CAL_COMMIT`` and ``CORE_RESET``      The commit is refused and sets the fault alarm.
``CTRL`` write that sets ``CAL_COMMIT`` and ``REG_RESET``       The commit request may or may not reach the core, order free.
``CTRL`` write that sets ``REG_RESET`` and hold bits            The hold bits are set for one ``reg_clk`` cycle until the
                                                                register reset clears them, so those domains see a reset of
                                                                that length, released on their own clocks.
``CTRL`` write that sets only ``CAL_COMMIT`` or ``REG_RESET``   The hold bits are loaded with 0, which releases a domain held
                                                                in reset.
Configuration write while a sounding is open                    The open sounding keeps what it latched. The new value reaches
                                                                the core copy within 2 us of the frame's last bit and is used
                                                                by soundings that open later. A sounding that opens within
                                                                those 2 us takes the old or the new configuration, order free.
                                                                In the one core cycle in which the copy lands, it takes the old
                                                                ingest window and the new rest.
Several configuration writes in a row                           The core copy ends with the last values. Intermediate values
                                                                may never reach it.
Configuration write while the core is in reset                  Kept in the registers and sent when the core leaves reset.
Counter read while the counter counts                           Latest snapshot, never torn, at most 1 us old. A count in the
                                                                cycle of the copy is in this copy or the next.
``STATUS``, ``SOUNDING`` or ``LANEp_BLOCK`` read while the      Latest snapshot, at most 1 us old. Every field that comes from
core changes them                                               one domain comes from the same copy.
Receive counter read while the pilot clock is stopped           Last snapshot, ``STATUS.RX_OLD`` set after 5.12 us.
Receive or transmit reset while counters are read               Last snapshot, old flag as above, counters restart at 0.
Statistics read while the AL's block is measured                Order free. The value before or after the block, never a mix.
Statistics read while the lane adds a subband into a report     The adds go first and the read waits at most 4 core cycles,
set, or while a report is read from the same unit               which the turnaround covers. The read returns the record as
                                                                above and the report is not changed.
Statistics read while the report sets are cleared after a core  Served as usual. The clearing uses only the write port and the
reset                                                           rows of the report sets.
Calibration write or statistics read while the core is in       Write refused with the fault alarm and not counted, read
reset or ``CTRL.CORE_RESET`` is set                             returns 0.
A frame whose write or read reaches the port while the command  Cannot happen within the SPI timing. A calibration write or
of the previous frame is in progress                            commit is refused with the fault alarm, a statistics read
                                                                returns 0.
Core reset while a calibration write is in progress             Cannot happen within the SPI timing, because only a later
                                                                frame can request a core reset alone (``reset_n`` and the PLL
                                                                reset the register domain too). Had it happened, the write
                                                                would be abandoned with the fault alarm, landed or not.
Read of a register written by the previous frame                The new value.
Alarm set and write-1-to-clear in the same cycle                The bit stays set.
``OB_OVERRUN`` set and ``ALARM.FAULT`` cleared in one cycle     The bit stays set, and the next core snapshot sets it again.
Register reset during a frame                                   The frame ends and nothing of it takes effect unless its
                                                                write had completed. The next frame is served.
Lane measures a block while ``LANEp_BLOCK`` is read             Order free. The read returns the AL before or after the block,
                                                                with the sums of the same block.
Lane measures a block between ``LANEp_BLOCK`` and a sum read    The sum read returns the copy taken with ``LANEp_BLOCK``.
Sum register read without an earlier ``LANEp_BLOCK`` read       The copy of the last such read, or 0 after a register reset.
Write to a lane register                                        Ignored, and no copy is taken.
Pilot block arriving while the core is in reset                 Not received, because the receiver is held unaligned until the
                                                                relock sequence after the reset has run.
Pilot block arriving while the block FIFO is flushed            Dropped and counted in ``RX_DROP``, fault alarm.
Receive and core resets overlapping, or transmit and core       Order free. The FIFO between the two domains restarts empty once
resets                                                          both are out of reset.
Output block being sent at a core reset                         Sent to its end. Later blocks of the output buffer are dropped.
Output block being sent at a transmit reset                     Cut, and counted in ``CORE_LOST`` with the other unsent blocks.
Report being sent at a core or transmit reset                   As an output block: sent to its end, or cut and counted.
Report being written or due at a transmit reset                 Dropped and counted once in ``CORE_LOST``. The readout goes on
                                                                with AL 0 of the next sounding, whose report the precoder
                                                                receives as usual.
Blocks of a sounding that commit while its report is read       Cannot happen. The report is read only after the readout has
                                                                passed AL 255, when every block of the sounding has added its
                                                                sums, so the precoder always receives final sums.
==============================================================  ================================================================

Host port implementation
------------------------

The SPI pins pass through two-flop synchronizers in ``reg_clk`` and the frame
pulse through one in ``core_clk``. Every other crossing is a four-phase
request and acknowledge channel. Its data word is held in a register of the
sending side while the request is up, so the receiving side samples it only
after it has been stable for at least one of its own cycles.

=========================  ======================  ============  =====================================
Crossing                   From                    To            Structure
=========================  ======================  ============  =====================================
SPI pins                   pins                    ``reg_clk``   two-flop synchronizers without reset
Frame pulse                pin                     ``core_clk``  two-flop synchronizer, rising edge
Configuration              ``reg_clk``             ``core_clk``  handshake, 365-bit word
Commands                   ``reg_clk``             ``core_clk``  handshake, 31-bit request, 33-bit answer
Core snapshot              ``core_clk``            ``reg_clk``   handshake, 551-bit word
Receive snapshot           ``rx_clk``              ``reg_clk``   handshake, 161-bit word
Transmit snapshot          ``tx_clk``              ``reg_clk``   handshake, 32-bit word
Domain reset status        domain resets           ``reg_clk``   two-flop synchronizers
Receive and transmit       ``rst_rx_async``,       ``rx_clk``,   reset synchronizers, asserted
reset release              ``rst_tx_async``        ``tx_clk``    asynchronously
=========================  ======================  ============  =====================================

The commands are calibration writes, commit requests and statistics reads.
They share one channel because the SPI frames already serialize them.

The request and answer words have no reset, so a reset of one side never
changes them while the other side may sample them. The far side answers only
a request that it has seen rise after its own reset. Each far side also
sends a ready level, low in its reset and set on its first cycle after it,
through a two-flop synchronizer. The register side withdraws a request while
the far side is not ready and sends the next one once it is, so the first
snapshot after a domain reset arrives within about 0.4 us. The configuration
channel and the snapshots withdraw a request that has no answer after 64
``reg_clk`` cycles and send it again, which covers a stopped far clock. A
command without an
answer is withdrawn and not repeated: a calibration write or commit then sets
the fault alarm and a statistics read returns 0. The routed delay of every
data bit of these crossings must stay below one period of the faster clock of
its pair, which is the routed bound of the clock and reset plan.

The register logic is registered at every step, because in the whole
design it sits in the middle of the die and its decode and select cones were
the last congested routes (run record "Timing closure of the whole design",
run 11).

* The command address is decoded into registered one-hot selects: one per
  writable register, one per read group and one per window. A write uses
  its select 40 SCK edges after the address.
* A read has four groups (control and status, configuration, counters, lane
  statistics). Each group's word is loaded from the low address bits in the
  cycle after the command, so a read takes the register values at the same
  moment as a single wide select would. The registered group select picks
  one word a cycle later. The word is ready two ``reg_clk`` cycles after the
  command, against the 8 turnaround bits (at least 1.6 us) before MISO needs
  it.
* A statistics read leaves for the core one cycle after the command, and the
  register side takes every answer and snapshot one ``reg_clk`` cycle after
  it sees the acknowledge. The core copy of the configuration lands one
  ``core_clk`` cycle after the request is seen. Each 8 bits of the answers
  and snapshots and each 32 bits of the configuration load from a kept copy
  of their enable beside them, so no enable net spans the die. Both steps happen while the request is still up, so the far side
  still holds the word that they take.

We placed and routed the host port alone, out of context, on the
LFE5U-85F-8BG381 with Yosys 0.69, nextpnr-ecp5 0.11, the static placer,
seed 1 and every clock a third faster than in the design
(``tb/unit/host/timing``), before and after the register logic was
registered.

==============  ========  ===========  ==========  ==========
Clock           Design    Constraint   Before      After
==============  ========  ===========  ==========  ==========
``reg_clk``     50 MHz    66.7 MHz     124.0 MHz   159.9 MHz
``core_clk``    100 MHz   133.3 MHz    178.3 MHz   220.3 MHz
``rx_clk``      150 MHz   200 MHz      475.1 MHz   528.8 MHz
``tx_clk``      150 MHz   200 MHz      470.6 MHz   497.5 MHz
==============  ========  ===========  ==========  ==========

The port uses 1,808 LUT4 and 4,265 flip-flops, 3,210 and 4,079 before,
with no EBR and no multipliers, against the budget of 3,000 LUT and 2 EBR.
The 186 added flip-flops are the selects, the group words and the enable
copies. Most of the LUT saving is the wide multiplexer of the old read
select, which Yosys built from 1,033 PFUMX and 566 L6MUX21 cells (106 and 4
after). The nine gain registers take 459 flip-flops, because each of their
153 bits is held in the register, in the crossing's request word and in the
core copy. Small edits of the RTL have moved the LUT count by a few hundred
between runs, because the logic mapping changes with them. The longest
routed crossing path was 4.34 ns (``reg_clk`` to ``core_clk``, the command
word into the far-side state), 5.76 ns before. This run has no pads, so it
covers neither the SPI pin timing nor the placement next to the other units,
and nextpnr only reports the crossing delays without constraining them.

With the heap placer and router2 of ``tb/unit/timing`` the port reached the
figures below. The worst ``reg_clk`` path is now the address into the
configuration group word (9.78 ns on seed 1, 8.20 ns of it routing). Before,
it ran from the command word through the read select (10.18 ns). On seed 2
the worst ``core_clk`` path before was the configuration request into the
core copy enable (5.61 ns). After the change both seeds end on the command
answer into the far-side state, which the change leaves as it was.

======  ===============  ===============  ===============  ===============
Seed    ``reg_clk``      ``reg_clk``      ``core_clk``     ``core_clk``
        before           after            before           after
======  ===============  ===============  ===============  ===============
1       98.3 MHz         102.2 MHz        154.3 MHz        169.1 MHz
2       96.1 MHz         120.1 MHz        178.2 MHz        157.3 MHz
======  ===============  ===============  ===============  ===============

This script synthesizes with ``-nowidelut`` and counts 1,965 and 1,833 LUT4
before and after. A figure of one seed moves by 10 to 20 MHz with placement,
so the fall of ``core_clk`` on seed 2 is within that spread. The registered
port has not yet been placed in the whole design.

In the whole design (run 9, seed 1, of the run record "Timing closure of the
whole design") ``reg_clk`` reached 85.7 MHz against 50 MHz, the longest
crossings were 6.36 ns from ``reg_clk`` to ``core_clk`` and 2.72 ns from
``core_clk`` to ``reg_clk``, and the worst ``reg_clk`` path ran from the
command word through the read select to ``spi_miso`` (11.67 ns of 20 ns).
The port alone at commit ``716aa50`` reached 98.3 MHz on ``reg_clk`` against
the 66.7 MHz target of the script (same run record, Units out of context).
