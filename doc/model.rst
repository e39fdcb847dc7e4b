Model and numerics
==================

The bit-exact model is a set of integer functions in ``model/chbuf_model``
that follow the arithmetic of the specification step by step. The RTL must
match it word for word. Around it sit a table generator, a channel generator,
a double-precision reference of the same estimator and an NMSE measurement.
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
``fixed.time_update(h_i, h_q, y_i, y_q, rho, g,     time update of 256 tones, ``h' = 4y`` when
valid)``                                            ``valid`` is false
``fixed.stats(y_i, y_q, h_i, h_q)``                 block sums ``(P, E1, E2)``
``fixed.log_metric(x)``                             ``L(x)``
``fixed.select_set(P, E1, E2, t_snr, t_ds0,         coefficient set 0 to 7
t_ds1, t_ds2)``
``fixed.window(j)``                                 window start ``w`` and row ``q`` of output ``j``
``fixed.interpolate(h_i, h_q, coeffs, set)``        512 interpolator outputs
``fixed.calibrate(o_i, o_q, cal_i, cal_q)``         calibration with the 32 group coefficients of
                                                    the antenna, rounding to 16 bits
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

Time gains
~~~~~~~~~~

We model each tone as a unit-power first-order autoregressive process with
``rho = J0(2*pi*fD*T)`` and ``T = 1 ms``, observed with white noise of
variance 0.01 (20 dB pilot SNR). The steady-state prior error variance ``M``
solves ``M**2 + (r - rho**2*r - a)*M - a*r = 0`` with ``a = 1 - rho**2`` and
``r = 0.01``, and the gain on the prediction is ``g = M/(M + r)``. The codes
are ``floor(x * 2**17 + 0.5)``.

=====  =======  ========  ========  =========  =========
Entry  fD       rho       g         rho code   g code
=====  =======  ========  ========  =========  =========
0      10 Hz    0.999013  0.355822  130,943    46,638
1      50 Hz    0.975478  0.849688  127,858    111,370
2      150 Hz   0.789962  0.974492  103,542    127,729
3      none     0         1         0          131,071
=====  =======  ========  ========  =========  =========

Interpolator sets
~~~~~~~~~~~~~~~~~

An exponential power-delay profile with rms delay spread ``tau``, starting at
zero delay, has the frequency correlation
``r(df) = 1/(1 + j*2*pi*df*tau)`` for ``H(f) = sum a_l exp(-j*2*pi*f*tau_l)``.
For row ``q`` the target lies ``2q`` subcarriers above the window start and
tap ``i`` at ``4i``. With ``R[i][k] = r(4(i-k)) + sigma**2*delta[i][k]`` and
``p[i] = r(2q - 4i)``, the taps are ``c = p R**-1``, so the estimate is
``sum c[i]*h[w+i]``. ``sigma**2`` is the state noise of the set (15 dB or
30 dB state SNR).

Taps are quantized to Q3.15 with rounding to nearest and saturation at 18
bits. The largest tap magnitude is 1.33 (set 6, row 15), so nothing
saturates. The noise gain ``sum |c|**2`` of the midpoint row runs from 0.12
(set 0) to 0.88 (set 7), and the extrapolating row 15 of set 7 has 2.56.

Selection thresholds
~~~~~~~~~~~~~~~~~~~~

For a design point we take the state as the channel plus white noise at the
state SNR, with pilots at rms 4096 and 20 dB pilot SNR. The expected sums are

* ``P = 256 * 4096**2 * 1.01``
* ``E1 = 255 * S * (2*n + 2 - 2*Re r(4))``
* ``E2 = 254 * S * (6*n + C)``, with ``C = 6 - 8*Re r(4) + 2*Re r(8)``

where ``S = 16 * 4096**2`` is the state power, ``n`` the relative state noise
and ``C`` the curvature of the channel along the pilots. The metrics of these
sums are computed with the exact ``L()`` of the specification.

==============  =============  =============  ===========  ===========
Delay spread    snr_metric     snr_metric     ds_metric    ds_metric
                at 15 dB       at 30 dB       at 15 dB     at 30 dB
==============  =============  =============  ===========  ===========
30 ns           40             120            -142         -159
100 ns          40             117            -103         -106
300 ns          34             68             -59          -60
1,000 ns        -10            -8             -35          -35
==============  =============  =============  ===========  ===========

Each ``T_ds`` lies halfway between the ``ds_metric`` of neighbouring delay
spreads, averaged over both SNR points. ``T_snr`` lies halfway between the
SNR points, averaged over 30 ns and 100 ns only. At 300 ns and above the
curvature ``C`` (0.050 at 300 ns) exceeds the noise term at 30 dB (0.006),
so ``E2`` no longer measures noise and those points read as low SNR whatever
the state noise.

================  =====
Threshold         Value
================  =====
``T_snr``         79
``T_ds0``         -127
``T_ds1``         -82
``T_ds2``         -47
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

``reference.Reference`` runs the same estimator in double precision: the
float ``rho`` and ``g`` before quantization, the same recursion from the same
16-bit pilots, the unquantized taps and a calibration of exactly 1.0. It uses
the set that the fixed-point model selected for the same AL and sounding, so
the comparison measures the arithmetic alone.

``model/nmse.py`` runs every one of the nine classes with its own Doppler
entry and the default thresholds. The first 20 soundings are left out. The
slowest filter has its pole at 0.64 (10 Hz), so by then the start-up error has
decayed by more than 70 dB in power.
The NMSE is the error energy over every output subcarrier ``2j`` of every AL
and sounding, divided by the energy of the true channel there. Seeds are
pooled, and the range of the per-seed reference figures is printed beside the
result. A class fails when the fixed-point NMSE is more than 0.3 dB from the
reference, and the script then exits with 1.

* ``python3 model/nmse.py`` runs 4 seeds of 64 ALs and 520 soundings per class.
* ``python3 model/nmse.py --quick`` runs one seed of 32 ALs and 60 soundings
  in under 30 s and applies the same limit.

Limits of the estimator
-----------------------

The first-order time filter lags a Jakes channel. A Jakes channel changes
smoothly, so between soundings it drifts in a nearly constant direction, while
the autoregressive model treats the change as fresh noise. At 10 Hz the
resulting lag leaves the state error at about -20.7 dB, close to the raw
pilot error of -20 dB, even though the white noise left in the state is
-26.7 dB. The best gain for this ``rho`` on a Jakes correlation is 0.56 and
would reach -22.9 dB. The lag error is correlated across frequency, so the
interpolator cannot remove it, and the 10 Hz classes end up with a higher
NMSE than the 150 Hz classes. The target is relative to the reference, so it
is not affected, but any gain in absolute NMSE needs a different time gain
design or a higher-order filter.
