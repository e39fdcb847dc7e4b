Interface timing budget
=======================

nextpnr times no path that starts or ends at a pad, so every external
interface gets its budget here by hand. Each term gives its figure and where
it comes from: a device document by title and section, a routed delay of
run 9 of the run record "Timing closure of the whole design" (seed 1, read
from its net delay dump), or ASSUMED. An assumed figure is a requirement on
the board or on the other FPGA until someone replaces it with a measured or
published one.

Device figures
--------------

We could consult only part of the vendor material. The tables of the ECP5
and ECP5-5G Family Data Sheet (External Switching Characteristics, sysCLOCK
PLL Timing) were not available to us, so every device figure below comes
from the worked examples of the ECP5 and ECP5-5G High-Speed I/O Interface
technical note. The note takes those examples from the data sheet for the
interface at its 400 MHz maximum and tells the reader to check the data
sheet for current values. The examples do not name a speed grade. We take
them to hold for speed grade 8 and at our lower rate of 300 MHz, because the
centred figures are given in ns and not in fractions of the unit interval.

==================  =======================  ========  ==========================================
Figure              Interface                Value     Source
==================  =======================  ========  ==========================================
``tSU``, ``tHO``    GDDRX2_RX.ECLK.Centered  0.320 ns  High-Speed I/O Interface technical note,
                                                       timing analysis of the receive interfaces,
                                                       the GDDRX2_RX.ECLK.Centered example
``tDIA``, ``tDIB``  GDDRX2_TX aligned        0.160 ns  High-Speed I/O Interface technical note,
                                                       DDR Clock to Out Constraints for Transmit
                                                       Interfaces, the GDDRX2_TX.Aligned example
==================  =======================  ========  ==========================================

The following were looked for and not found, so the matching terms are
assumed: ``tDVB`` and ``tDVA`` of GDDRX2_TX.ECLK.Centered, the edge clock
skew across an ECLKBRIDGECS, the PLL output jitter and the PLL input jitter
and duty cycle limits, and the LVCMOS33 buffer delays.

Pilot link receive
------------------

The front end sends 600 Mb/s per pair with the forwarded 300 MHz clock
centred in the data eye (interface document, Links at the pins). The unit
interval is 1,667 ps, so each side of the eye is 833 ps wide at the pins.
``pl_clk`` enters on PCLKT7_1 and drives the bank 7 ECLKSYNCB, whose edge
clock reaches every IDDRX2F, and CLKDIVF divides it by 2 into ``rx_clk``.
Every data and frame lane passes a DELAYG with ``DEL_MODE`` set to
``ECLK_CENTERED`` before its IDDRX2F, which is the arrangement of the
GDDRX2_RX.ECLK.Centered interface. The delay matches the data path to the
insertion delay of the clock through the ECLKSYNCB and the edge tree, so the
clock that reaches the IDDRX2F is still centred.

=====================================  ===============  ==========================================
Term, per side of the eye              Figure           Source
=====================================  ===============  ==========================================
half unit interval                     833 ps           600 Mb/s
front-end output skew and jitter       150 ps           ASSUMED
board skew, clock pair to any lane     100 ps           ASSUMED
IDDRX2F setup (clock side)             320 ps           ``tSU`` above
IDDRX2F hold (data side)               320 ps           ``tHO`` above
margin, setup side                     263 ps           833 - 150 - 100 - 320
margin, hold side                      263 ps           833 - 150 - 100 - 320
=====================================  ===============  ==========================================

The two assumed terms add up to the +-250 ps of data and frame skew to clock
that the interface document allows at our pins. We read the setup and hold
figures as valid only with the data delay in its edge-clock-centred mode,
because that is the interface the example names. The data sheet's own note
on this condition was not found and must be confirmed.

Without the delay element there is no budget. The data sheet gives no setup
and hold for a centred X2 receiver whose data bypasses the delay, because
the data then reaches the IDDRX2F ahead of the clock by the whole insertion
delay of the edge clock, which is neither published nor timed by nextpnr.

Output link transmit
--------------------

The 12 pairs leave banks 2 and 3 at 600 Mb/s. ``pll_eclk`` drives the data
edge clock of bank 2, and bank 3 takes the bank 2 edge clock through an
ECLKBRIDGECS, so the CLKDIVF on the bank 2 edge clock gives ``tx_clk`` to
every gearbox. The clock lane has its own ECLKSYNCB on ``pll_eclk90`` and
sends 1, 0, 1, 0, so its edges fall 833 ps (90 degrees at 300 MHz, four
``FPHASE`` steps) after the data transitions. The gearboxes start in a fixed
order: the edge clocks stop, the divider is reset, both are released while
the clocks are stopped, and the clocks then run. Every ODDRX2F therefore
starts on the same edge clock cycle, and no lane leaves our pins shifted by
a whole bit against another.

Bank 3 carries ``ol_data[7]`` to ``ol_data[9]`` and takes the bridge term.
The other lanes and the clock are in bank 2.

The precoder trains every lane on the training pattern of the IDLE groups
(specification, Link format, Training pattern) and samples each lane at the
centre of its own eye. Training removes every term that is static between
two trainings:

=====================================  ========  ========  ==========================================
Static term, removed by training       Bank 2    Bank 3    Source
=====================================  ========  ========  ==========================================
ODDRX2F output skew                    160 ps    160 ps    ``tDIA``, ``tDIB`` above
skew of the two bank 2 edge clocks     50 ps     50 ps     ASSUMED
bank 2 to bank 3 edge clock skew       0         150 ps    ASSUMED, not found in the technical note
across the bridge
board skew                             100 ps    100 ps    ASSUMED
static part of the ``CLKOS`` phase     50 ps     50 ps     ASSUMED
error against ``CLKOP``
sum                                    360 ps    510 ps    within the +-600 ps of the interface
                                                           document
=====================================  ========  ========  ==========================================

What training cannot remove is counted per side of the eye. The sampling
point is the centre of the eye that the precoder measured, so the terms are
the same for both banks:

=====================================  ========  ==========================================
Term, per side of the eye              Figure    Source
=====================================  ========  ==========================================
half unit interval                     833 ps    600 Mb/s
PLL jitter between data and clock      50 ps     ASSUMED, both edges come from one VCO a
edges                                            quarter period apart
offset between the bits of the two     50 ps     ASSUMED, 1.5 % of the 3,333 ps clock
clock edges                                      period of duty cycle error, which one delay
                                                 per lane cannot centre for both edges
drift of the static terms since the    90 ps     ASSUMED, 20 % of the 410 ps of on-die
last training                                    terms of bank 3 over the temperature and
                                                 supply range, and 5 % of the board skew
centring error of the precoder's       75 ps     one and a half of the largest step that
training                                         the interface document allows, checked with
                                                 the term above by a model of the rule
drift of the precoder's delay line     25 ps     ASSUMED, the limit that the interface
since the last training                          document sets for the precoder
precoder setup or hold                 320 ps    ASSUMED, the figure of our own receiver
margin                                 223 ps    833 - 50 - 50 - 90 - 75 - 25 - 320
=====================================  ========  ==========================================

Every lane, the frame lane included, keeps 223 ps on each side. Jitter, the
duty cycle offset and the drift add up to the +-190 ps that the interface
document gives as left after training.

The centring error counts one and a half steps. Each edge of the measured
eye is uncertain by about a step, because jitter and the precoder's sampling
aperture make the settings next to an edge pass or fail at random, and the
setting nearest the centre adds up to half a step.

The model test of the alignment rule (``tests/spec/test_precoder_alignment.py``)
trains the frame lane and 10 data lanes by the steps of the specification on
lane models. Its lanes have static skew over the +-600 ps, data lanes up to
3 bits early or late, uniform jitter of +-50 ps on every sample and the
50 ps offset between the bits of the two clock edges. Its sampler reads
either neighbouring bit at random within 0, 100 or 420 ps of a bit boundary,
which stands for the aperture of the precoder's own flip-flops. For each
lane it takes the distance from the sampling points of both clock edges to
the nearest transition that the lane can carry, without jitter, and
subtracts the jitter, drift, delay line and setup or hold terms. The result
must be at least the 223 ps of the table, and every lane must carry a block
word for word after the 4-group check.

The test checks the duty cycle and centring terms together, 125 ps, because
on the frame lane they interact. IDLE, SOB and DATA change only from an odd
to an even bit, and the two ends of a circular run are seen one bit apart,
so the duty cycle offset moves them by different amounts. The model has a
50 ps step only. Its least margins over 360 cases are:

===========  ========================  ========================
Aperture     Least margin, frame lane  Least margin, data lane
===========  ========================  ========================
0 ps         248 ps                    282 ps
100 ps       241 ps                    269 ps
420 ps       234 ps                    267 ps
===========  ========================  ========================

The frame lane comes closest, because IDLE has two transitions per group
against the ten of the word. Longer runs of the same model outside the
test, 3,000 random skews per aperture, kept at least 229 ps with 4 groups
per setting. With 3 groups the frame lane fell to 221 ps at 100 ps of
aperture, which is why the rule stays 4 groups at each setting.

The drift term is large because the budget assumes that the precoder trains
only when the link starts and after a clock stop, since the link guarantees
no IDLE time between blocks in traffic. A precoder that tracks the drift on
the IDLE groups between soundings without moving its sampling point can
drop most of it. The eye search sees the runs of 1, 2 and 4 bits of the
training word, while a block can hold longer runs (a no-estimate block is
all zeros). On a short board trace at 600 Mb/s we take their extra
intersymbol interference to be inside the jitter term, which is not
measured.

Without training the precoder sampled every lane at the phase found on the
frame lane, so the static terms stayed in the budget. With the same assumed
figures it left 103 ps in bank 2 and -47 ps in bank 3.

SPI host port
-------------

The SPI pins are sampled in ``reg_clk`` (50 MHz, 20 ns) through two
flip-flops, and a rising edge of SCK is seen when the second and third stage
differ. MISO is a fabric flip-flop that loads in the cycle after that, so a
SCK edge at the pin moves MISO after the input delay, a wait of 0 to 20 ns
for the first ``reg_clk`` edge, two more ``reg_clk`` periods and the output
delay. The ``reg_clk`` insertion delay is common to both ends and cancels.

=================================  ========  ========  ==========================================
Term                               Min       Max       Source
=================================  ========  ========  ==========================================
LVCMOS33 input buffer              0         1.5 ns    ASSUMED
``spi_sck`` pad to first stage     1.34 ns   1.34 ns   routed, run 9
wait for the first ``reg_clk``     0         20 ns     sampling
edge
second stage and MISO register     40 ns     40 ns     two ``reg_clk`` periods
flip-flop clock to output          0.40 ns   0.40 ns   nextpnr, speed 8
MISO register to pad               2.25 ns   2.25 ns   routed, run 9
LVCMOS33 output buffer, 8 mA,      0         6.0 ns    ASSUMED
slow slew
SCK rise to MISO change            43.99 ns  71.49 ns
limit of the interface document    40 ns     80 ns
margin                             3.99 ns   8.51 ns
=================================  ========  ========  ==========================================

The minimum counts the buffers as zero, so its margin only grows with them.
MOSI is sampled by the same ``reg_clk`` edge that first sees SCK high, so it
must be stable from SCK rise to at most 20.2 ns after it (20 ns of sampling
and 0.23 ns more routing on ``spi_sck`` than on ``spi_mosi``). The 20 ns
setup and 40 ns hold of the interface document leave about 20 ns on each
side. SCK high and low each need one ``reg_clk`` sample, 20 ns against the
80 ns allowed. ``spi_cs_n`` passes one more stage than SCK, so the first SCK
rise must come at least 40 ns after its fall, against the 100 ns allowed.

Reference clock
---------------

``ref_clk`` (100 MHz, LVCMOS33) enters the EHXPLLL through its dedicated
input on A19. The PLL runs its VCO at 600 MHz with 100 MHz at the phase
detector (clock and reset plan, PLL settings). The jitter and duty cycle
that the EHXPLLL accepts at its input come from the sysCLOCK PLL Timing
table of the data sheet, which we could not consult. Until they are checked
we require the board oscillator to have at most 100 ps peak-to-peak period
jitter and a duty cycle between 45 and 55 % (ASSUMED). The PLL output jitter
in the transmit budget above depends on both.

Frame pulse, reset and alarms
-----------------------------

* ``frame_pulse`` is asynchronous. Two ``core_clk`` flip-flops sample it
  (10 ns), so a high or low level of at least one period plus the flip-flop
  aperture is always seen. The 20 ns minimum width leaves about 10 ns for the
  aperture and the duty distortion of the input buffer (ASSUMED under 1 ns).
  The routed delay from the pad to the first stage is 1.47 ns (run 9), the
  same for both edges. The rising edge acts in the core 20 to 40 ns after it
  reaches the first stage. The pulse only selects the calibration set, so a
  sounding that opens in the core more than about 43 ns after the edge at
  the pin uses the new set, and one that opens earlier uses the old one. No
  tighter relation to the frame is needed.
* ``reset_n`` is asynchronous and static. It asserts every domain reset at
  once, and each domain leaves reset on its own clock (clock and reset plan,
  Resets). It must stay low for at least 1 us and needs no timing relation
  to any clock.
* The alarms are static levels registered in ``reg_clk`` (routed flip-flop to
  pad 1.19 to 1.89 ns, run 9). The host reads them at any time, and they
  have no timing relation to any other pin.
