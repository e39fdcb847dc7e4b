Model and numerics
==================

The bit-exact model is a set of integer functions in ``model/chbuf_model``
that follow the arithmetic of the specification step by step. The RTL must
match it word for word. Around it sit a table generator, a channel generator,
two double-precision references and an NMSE measurement.
The behavioural model of the whole buffer and the test-case writer are built
on these functions.

Bit-exact functions
-------------------

Every function works on numpy ``int64`` arrays, with I and Q as separate
arrays. The per-block functions also accept a batch of blocks in leading
dimensions, which the NMSE run uses.

==================================================  ===============================================
Function                                            Step
==================================================  ===============================================
``fixed.rnd(x, k)``, ``fixed.sat(x, n)``            rounding and saturation
``fixed.time_update(h_i, h_q, y_i, y_q, ...)``      time update of 256 tones with ``rho``, ``g`` and
                                                    ``valid``, ``h' = 4y`` when ``valid`` is false
``fixed.stats(y_i, y_q, h_i, h_q)``                 block sums ``(P, E1, E2)``
``fixed.log_metric(x)``                             ``L(x)``
``fixed.wide_metric(P, E1)``                        ``L(E1) - L(Q)``
``fixed.select_set(P, E1, E2, t_snr, ...)``         coefficient set 0 to 7, from the thresholds
                                                    ``t_snr`` and ``t_ds0`` to ``t_ds2``
``fixed.window(j)``                                 window start ``w`` and row ``q`` of output ``j``
``fixed.interpolate(h_i, h_q, coeffs, set)``        512 interpolator outputs
``fixed.calibrate(o_i, o_q, cal_i, cal_q)``         calibration with the 32 group coefficients of
                                                    the antenna, rounding to 16 bits
``fixed.subband_sums(y_i, y_q, h_i, h_q)``          ``P_sub`` and ``R_sub`` of the 16 subbands
``fixed.report_increments(y_i, y_q, h_i, h_q)``     the same after the shifts by 5 and 12
``link.float_code(x)``, ``link.float_value(F)``     floating code of a 36-bit entry and its value
``link.report_block(num, P, R, counts)``            260-word report from the entries and counts
``link.pilot_block``, ``link.output_block``         260-word and 515-word blocks with header and CRC
``link.crc32_words``, ``link.crc_residue_ok``       CRC-32 over little-endian bytes, residue check
``link.groups_from_words``,                         four-beat groups (40 data bits and 4 frame bits
``link.words_from_groups``                          per beat) and back
==================================================  ===============================================

``coeffs`` is the pair ``(c_i, c_q)`` from ``tables.interp_coeffs()``, each
indexed ``[set][row][tap]``. A block payload is passed either as an
``(i, q)`` pair or as packed ``{Q, I}`` words. ``output_block`` sends zeros
when the no-estimate flag is set, whatever the payload.

The widest intermediate is the interpolator accumulator. Eight products of an
18-bit tap and an 18-bit state, summed for I and Q, need 39 bits, so int64 is
exact everywhere.

Quality report
--------------

The buffer model emits a sounding's report right after the output block of
its AL 255, in whichever event resolves that AL, so the report sits in link
order between AL 255 and AL 0 of the next sounding. Every commit records
what it adds to the report of its sounding: one increment for each state
the AL may have, and none if the block may not have reached the core. An
AL that was skipped or went stale records nothing. The report is then formed
from every combination of those choices. Up to 16 combinations are listed as
alternatives of the report entry, and beyond that the report is marked as
open (``any`` in the expected file), as the case ``link_down_in_flight`` does
with its 79 uncertain blocks.

A sounding binds a report set in rotation when it opens, and a core reset
starts the rotation again at set 0 with a fresh report, so a sounding that
reopens reports only the blocks after the reset. The model has no notion of
the time between a report's place in the sequence and its commit, so it
cannot see an opening that waits for its set. The RTL asserts that this
never happens.

A core reset marks as optional the blocks and reports that may have been
sent, and drops from the output list those that certainly had not started on
the link when the reset was asserted, because the reset flushes the output
buffer. The case writer gives that bound from its link estimate.

Meaning of the report
~~~~~~~~~~~~~~~~~~~~~

``model/report_stats.py`` passes one layer of 32 generated antennas at
50 Hz through the time filter and the set selection of the model, and forms
the entries of soundings 20 to 29 for two seeds. It compares every reported
``P`` with a double-precision sum of the same pilots and prints the mean
ratio of the reported ``R`` to ``P``. The script exits with 1 when an error
exceeds what the floors of the shift and the code's truncation allow.

========  =======  ===========================  ==============  =========
Spread    SNR      ``P`` error / allowed        ``P`` error     ``R/P``
========  =======  ===========================  ==============  =========
30 ns     20 dB    0.995                        0.033 %         -21.47 dB
30 ns     10 dB    0.997                        0.027 %         -11.88 dB
300 ns    20 dB    0.998                        0.030 %         -19.02 dB
300 ns    10 dB    0.994                        0.025 %         -12.09 dB
1,000 ns  20 dB    0.999                        0.026 %         -7.12 dB
1,000 ns  10 dB    0.998                        0.025 %         -6.42 dB
========  =======  ===========================  ==============  =========

The error of ``P`` is the largest over every subband, soundings and seeds, as
a fraction of the allowed ``32 + 16**e`` and of the exact sum. It comes
close to the allowance because the truncation of the code reaches nearly
``16**e`` over many subbands, while it stays far below the ``2**-9`` bound of
the code, since most entries keep more than 10 bits.

``R/P`` rises with the delay spread at 20 dB, by 2.5 dB from 30 ns to 300 ns
and by a further 11.9 dB to 1,000 ns, where the curvature along the pilots
dominates. It rises with the noise from 20 dB to 10 dB at every spread, by
9.6 dB at 30 ns, 6.9 dB at 300 ns and 0.7 dB at 1,000 ns. At 10 dB the
300 ns channel reads 0.2 dB below the 30 ns one. The residual is then mostly
noise, and at that SNR most 300 ns blocks select spread bin 3 while the
30 ns blocks select bins 0 and 1 (Limits of the estimator below), so the
300 ns states are averaged with the 50 Hz pole of 0.097 instead of 0.023 or
0.027 and keep less noise. The model tests check the rise with the spread at
20 dB and the rise with the noise at every spread, and a copy of the model
with the power shift set to 6 makes the script exit with 1.

Generated tables
----------------

``model/gen_tables.py`` writes ``rtl/gen/interp_coeffs.mem`` and
``rtl/gen/chbuf_defaults_pkg.sv`` from ``model/chbuf_model/tables.py``. The
design uses plain Python arithmetic, including an 8 by 8 complex Gaussian
elimination, so the output does not depend on the numpy or LAPACK build.
``python3 model/gen_tables.py --check`` exits with 1 when a committed file
differs from what the generator would write, and the model tests run it.

The memory holds 1,024 words after two comment lines. Word
``set*128 + q*8 + i`` is the tap ``{Q[17:0], I[17:0]}`` as nine hex digits.
It reads back unchanged with ``$readmemh`` in Icarus, Verilator and Yosys.

Filtered state
~~~~~~~~~~~~~~

The time gains and the interpolator sets are designed together, because the
interpolator sees the state that the time filter leaves. We write the filter
in pilot units as ``s[n] = a*s[n-1] + (1 - a)*y[n]`` with the pole
``a = rho*(1 - g)`` and ``y = H + w``. The channel has unit power and the
noise ``w`` has variance ``sigma**2 = 0.01`` (20 dB pilot SNR). Every path of
the channel has the same Jakes spectrum, so the correlation of the channel
splits into ``rho_k = J0(2*pi*fD*k*T)`` in time and ``r(df)`` along
frequency. The state of one tone then has

* ``C = E[H s*] = (1 - a) * sum_k a**k * rho_k``, times ``r(df)`` between
  tones,
* the channel part of power
  ``Sc = (1 - a)**2 / (1 - a**2) * (1 + 2*sum_{k>=1} a**k * rho_k)``,
  correlated along frequency like the channel,
* the noise part of power ``Sn = (1 - a)**2 * sigma**2 / (1 - a**2)``, white.

The part of ``s`` that lags the channel is correlated along frequency like the
channel itself, so no interpolator can remove it. For tap row ``q``, with
``R[i][k] = r(4(i-k))`` and ``p[i] = r(2q - 4i)``, the Wiener taps and their
error are

.. code-block:: text

   c = (C/Sc) * p (R + (Sn/Sc) I)**-1
   e = 1 - (C**2/Sc) * p (R + (Sn/Sc) I)**-1 p^H

These are the taps of a state that is the channel plus white noise at the
state SNR ``Sc/Sn``, scaled by ``C/Sc``. The scale of the filter input cancels,
so the pole is the only free parameter of the time filter. The error of a
pole is the mean of ``e`` over the 512 outputs, in which rows 6 and 7 are used
249 times each and every other row once (``tables.interp_mse``).
``J0`` is evaluated from its integral with 1,024 points, because the power
series loses all its digits beyond an argument of about 30 and the 150 Hz
sums reach 376.

Time gains
~~~~~~~~~~

The best pole depends on the delay spread as much as on the Doppler. A narrow
channel is averaged by the interpolator along frequency and needs little
averaging in time, and a wide channel cannot be averaged along frequency. At
10 Hz one pole for every spread would lose 0.30 dB at 30 ns and at 1,000 ns
even with exact taps. The gain table is therefore indexed by the Doppler
class and by the spread bin of the AL's last set, and each entry takes the
best pole of its Doppler and design spread (30, 100, 300 and 1,000 ns,
exponential profile). The pole is found by golden-section search and rounded
to a multiple of 2**-10, far inside the flat optimum, so a last-bit
difference in the search cannot move a code.

``rho`` is held at its largest code and ``g = 1 - a``, so the filter is a
plain exponential average with unit gain at DC, which is what the unit-gain
interpolator sets expect. The best scale ``C/Sc`` would need ``rho`` slightly
above 1 (``C/Sc`` is 1.0003 to 1.0031). The format cannot hold that, and it is
worth under 0.01 dB.

======  ===================  ===================  ===================  ===================
fD      30 ns                100 ns               300 ns               1,000 ns
======  ===================  ===================  ===================  ===================
10 Hz   0.2148, 102,912      0.2402, 99,584       0.3203, 89,088       0.4180, 76,288
50 Hz   0.0234, 128,000      0.0273, 127,488      0.0518, 124,288      0.0967, 118,400
150 Hz  0.0029, 130,688      0.0029, 130,688      0.0068, 130,176      0.0146, 129,152
======  ===================  ===================  ===================  ===================

Each entry is the pole and the ``g`` code. The ``rho`` codes are 131,071 for
classes 0 to 2. Class 3 passes the pilots through with ``rho = 0`` and
``g = 131,071`` in every bin. ``G_RESET_d`` of ``chbuf_defaults_pkg`` holds
bin 0 and ``G_RESET_d_k`` bins 1 to 3.

Interpolator sets
~~~~~~~~~~~~~~~~~

An exponential power-delay profile with rms delay spread ``tau``, starting at
zero delay, has the frequency correlation
``r(df) = 1/(1 + j*2*pi*df*tau)`` for ``H(f) = sum a_l exp(-j*2*pi*f*tau_l)``.
For row ``q`` the target lies ``2q`` subcarriers above the window start and
tap ``i`` at ``4i``. The taps are ``c = p (R + n I)**-1``, so the estimate is
``sum c[i]*h[w+i]``, with ``n`` the relative state noise of the set.

The state SNR of set ``4*s + k`` is that of a gain entry in bin ``k``, the
50 Hz entry for ``s = 0`` and the 10 Hz entry for ``s = 1``. At 300 ns and
above every block reads the low SNR bin (see below), and the middle entry
keeps the tap loss of the 10 Hz and 150 Hz channels there small.

======  =========  =========  =========  =========
Bit 2   30 ns      100 ns     300 ns     1,000 ns
======  =========  =========  =========  =========
0       20.20 dB   20.23 dB   20.44 dB   20.82 dB
1       21.89 dB   22.12 dB   22.88 dB   23.86 dB
======  =========  =========  =========  =========

Taps are quantized to Q3.15 with rounding to nearest and saturation at 18
bits. The largest tap magnitude is 1.24 (set 7, row 15), so nothing
saturates. The noise gain ``sum |c|**2`` of the midpoint row runs from 0.13
(set 0) to 0.81 (set 7), and the extrapolating row 15 of set 7 has 2.22.

Selection thresholds
~~~~~~~~~~~~~~~~~~~~

For a design point we take the state as the channel plus white noise at the
set's state SNR, with pilots at rms 4096 and 20 dB pilot SNR. The expected
sums are

* ``P = 256 * 4096**2 * 1.01``
* ``E1 = 255 * S * (2*n + 2 - 2*Re r(4))``
* ``E2 = 254 * S * (6*n + C)``, with ``C = 6 - 8*Re r(4) + 2*Re r(8)``

where ``S = 16 * 4096**2`` is the state power, ``n`` the relative state noise
and ``C`` the curvature of the channel along the pilots. The metrics of these
sums are computed with the exact ``L()`` of the specification.

==============  ==========  ==========  =========  =========  ===========  ===========
Delay spread    snr_metric  snr_metric  ds_metric  ds_metric  wide_metric  wide_metric
                s = 0       s = 1       s = 0      s = 1      s = 0        s = 1
==============  ==========  ==========  =========  =========  ===========  ===========
30 ns           67          77          -154       -156       -92          -100
100 ns          67          77          -105       -105       -82          -88
300 ns          54          60          -60        -60        -51          -53
1,000 ns        -8          -8          -35        -35        -9           -9
==============  ==========  ==========  =========  =========  ===========  ===========

* ``T_snr`` lies halfway between the SNR points, averaged over 30 ns and
  100 ns only. At 300 ns and above the curvature ``C`` (0.050 at 300 ns)
  exceeds the noise term at the higher SNR (0.031), so ``E2`` no longer
  measures noise and those points read as low SNR whatever the state noise.
* ``T_ds0`` and ``T_ds1`` lie halfway between the ``ds_metric`` of
  neighbouring spreads, averaged over both SNR points and rounded down,
  towards the wider set.
* ``T_ds2`` is the ``wide_metric`` of the spread at which sets 2 and 3 give
  the same error (446 ns), averaged over both SNR points and rounded down. A
  set that is too narrow costs far more than one that is too wide (set 2 on a
  1,000 ns channel reaches -11.1 dB, set 3 on a 300 ns channel -21.7 dB), so
  the boundary must not fall on the narrow side of the break-even spread. The
  midpoint of the 300 ns and 1,000 ns metrics would put it near 500 ns.

At 1,000 ns ``ds_metric`` is the difference of two large sums (``E1`` about
0.74 and ``N3`` about 0.49 of the state power), and it carries the
fluctuation of the channel itself. On the model it let about 0.1% of the
1,000 ns blocks fall to set 2. ``wide_metric`` needs no noise correction
there, because ``E1`` is dominated by the channel from 300 ns up.

================  =====
Threshold         Value
================  =====
``T_snr``         72
``T_ds0``         -130
``T_ds1``         -83
``T_ds2``         -37
================  =====

With these values the expected sums select set ``4*s + k`` at 30 ns and
100 ns, set 2 at 300 ns and set 3 at 1,000 ns.

Channel generator
-----------------

``channel.Channel(delay_spread_ns, doppler_hz, num_links, seed, snr_db,
subcarriers)`` draws independent channels for a batch of ALs and returns the
truth and the pilots of any sounding ``n``. The classes are 30, 300 and
1,000 ns of rms delay spread and 10, 50 and 150 Hz of Doppler, on 1,024 used
subcarriers at 30 kHz.

* The profile is cut into 16 bins per rms delay spread, out to 8 spreads (128
  paths). Each path takes its bin's share of the exponential power and a
  delay drawn inside the bin from the exponential density. The ensemble
  frequency correlation is then that of the continuous profile, and the
  response is not periodic across the band as it would be on a fixed grid.
* Each path fades as a sum of 16 sinusoids with random arrival angles and
  phases, sampled at ``n * 1 ms``.
* The channel has unit mean power and is scaled by 4096, so the rms pilot
  magnitude without noise is 4096 pilot units. Complex Gaussian noise at the
  pilot SNR is added, and I and Q are rounded to nearest and saturated to 16
  bits. Saturation needs an I or Q value 11 standard deviations out.
* The paths depend only on ``seed`` and the noise of sounding ``n`` only on
  ``(seed, n)``, so any sounding can be regenerated on its own.

On 64 ALs and 100 soundings the measured lag-one time correlation was within
0.001 of ``J0(2*pi*fD*T)``, the correlation eight subcarriers apart matched
the profile to 0.002 and the pilot noise power was 0.0100.

NMSE method
-----------

The quality target compares the fixed-point model with the best estimator
of the same structure for each class, at 20 dB pilot SNR. The model runs the
product as specified, with the default tables, its own set selection from
the measured sums and a calibration of 1.0.

Wiener reference
~~~~~~~~~~~~~~~~

``reference.WienerReference`` is built for one class from its true
statistics. It uses the single-pole filter of the Filtered state section with
the pole that minimizes the mean output error for the true Jakes correlation
at 1 ms and the true pilot noise (``tables.best_pole``), and for every row the
taps ``(C/Sc) * p (R + (Sn/Sc) I)**-1`` for the profile of the channel
generator. That profile is the exponential cut at 8 rms spreads,

.. code-block:: text

   r(df) = (1 - exp(-8*(1 + j*x))) / ((1 + j*x) * (1 - exp(-8))),  x = 2*pi*df*tau

Nothing is quantized and nothing is selected. The filter starts from the
first pilots like the model. The error that the derivation predicts is
printed beside the measured figure as a check of the reference.

===========  ===============  ===============  ===============
Spread       10 Hz            50 Hz            150 Hz
===========  ===============  ===============  ===============
30 ns        0.215, -30.01    0.023, -28.94    0.003, -28.85
300 ns       0.316, -26.32    0.050, -24.80    0.007, -24.61
1,000 ns     0.418, -22.80    0.096, -20.90    0.015, -20.56
===========  ===============  ===============  ===============

Each entry is the pole and the predicted NMSE in dB. The pilot rounding to
16 bits adds 1e-8 of noise power, which is left out.

Same-set reference
~~~~~~~~~~~~~~~~~~

``reference.Reference`` runs the product estimator in double precision: the
float ``rho`` and ``g`` before quantization, the same recursion from the same
16-bit pilots, the unquantized taps and the set that the fixed-point model
selected for the same AL and sounding. The difference to the model is the
loss of the arithmetic alone.

Measurement
~~~~~~~~~~~

``model/nmse.py`` runs every one of the nine classes with its own Doppler
class, each AL taking the gain of the spread bin of its previous set. The NMSE is the error energy over every output subcarrier ``2j`` of
every AL and sounding, divided by the energy of the true channel there. The
first 20 soundings are left out. The slowest filter has its pole at 0.42, so
by then the start-up error has decayed by more than 150 dB in power. Seeds
are pooled, and the range of the per-seed Wiener figures is printed beside
the result.

A class fails when the model is more than 0.3 dB from the Wiener reference,
and the script then exits with 1. The same-set difference is printed as a
second column and has no limit of its own.

* ``python3 model/nmse.py`` runs 4 seeds of 64 ALs and 520 soundings per
  class, in about 24 minutes on two threads.
* ``python3 model/nmse.py --quick`` runs one seed of 32 ALs and 60 soundings
  in under a minute and applies the same limit.
* ``--snr`` runs the channels and the Wiener reference at another pilot SNR
  while the tables stay designed for 20 dB. The limit is then applied as
  well, but the target holds at 20 dB only.

Limits of the estimator
-----------------------

In the full run (run record "NMSE against the Wiener reference") every class
is within 0.12 dB of the reference, and the arithmetic costs under 0.001 dB.
The model is ahead of the RTL there, because the gain selection by spread bin
is not yet built in the core.

* The largest loss, 0.12 dB at 1,000 ns and 10 Hz, is the set SNR. Every
  1,000 ns block reads the low SNR bin, whose set is designed for 20.82 dB,
  while the 10 Hz filter leaves 23.86 dB in the state.
* At 300 ns and above ``E2`` is dominated by curvature, so the SNR bin
  carries no information there.
* ``wide_metric`` has no noise correction. Below about 14 dB pilot SNR the
  noise in ``E1`` lifts 300 ns blocks over ``T_ds2`` (see the DSP units note,
  Statistics and selection).
* The tables are designed at 20 dB pilot SNR and for the exponential profile
  only.
