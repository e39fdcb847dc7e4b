# NMSE against the Wiener reference

Model, tables and script as committed with this record (parent commit 14bdee6).

We replaced the NMSE reference by a Wiener design of the product's own structure for each class: the single-pole time filter with the pole that minimizes the output error for the true Jakes correlation and 20 dB pilot SNR, followed by 8-tap interpolator taps solved for the true profile and the true noise of the filtered state. The method is in the model notes (Model and numerics, NMSE method). The earlier reference, the product estimator in double precision with the product's own gains and sets, stays as a second column and measures the arithmetic alone.

```
python3 model/nmse.py
```

Each class ran 4 seeds of 64 ALs and 520 soundings, with the first 20 left out (128,000 AL-soundings per class).

```
  spread  Doppler     pole     Wiener      fixed      loss   same set     arith  seed range  sets 0-7
   30 ns    10 Hz   0.2150  -30.02 dB  -29.99 dB  0.035 dB  -29.99 dB -0.000 dB    0.202 dB  56077 5715 0 0 66200 8 0 0
 1000 ns    10 Hz   0.4182  -22.80 dB  -22.68 dB  0.116 dB  -22.68 dB  0.000 dB    0.046 dB  0 0 0 128000 0 0 0 0
                           theory  -22.80 dB
elapsed 1494.2 s
PASS: every class within 0.3 dB of the Wiener reference
```

The figures are those of the model. The RTL has the new statistics rule but not yet the gain selection by spread bin (see below).

## Cause and fix

Against the new reference the old tables lost 0.8 to 8.3 dB. The AR(1) Kalman gains treat the drift of a Jakes channel as fresh noise, so at 10 Hz they averaged far too long (pole 0.64) and left a lag error that is smooth along frequency and passes through the interpolator. They were also designed for the state alone, while the interpolator already averages a narrow channel along frequency. The sets were designed for 15 and 30 dB state SNR, and the real states sit between 20 and 24 dB.

The first fix changed the tables only. `rho` went to its largest code and `g = 1 - pole`, with one pole per Doppler class chosen to keep the worst loss over the four design spreads small (0.298, 0.046 and 0.006). The sets took the state SNR of these filters, and `T_ds` was rounded towards the wider set. The full run of that state (same command and size, on the working tree before the second fix, so not reproducible from this commit) missed two classes:

```
   30 ns    10 Hz   0.2150  -30.02 dB  -29.69 dB  0.334 dB  -29.69 dB -0.000 dB    0.202 dB  51457 5558 0 0 70955 30 0 0  MISS
 1000 ns    10 Hz   0.4182  -22.80 dB  -22.33 dB  0.466 dB  -22.33 dB  0.000 dB    0.046 dB  0 0 131 127869 0 0 0 0  MISS
FAIL: 2 classes lose more than 0.3 dB against the Wiener reference
```

There were two causes, and no table contents could remove either.

- The best pole at 10 Hz runs from 0.215 (30 ns) to 0.418 (1,000 ns), because a narrow channel is already averaged by the interpolator. One pole per Doppler class loses 0.30 dB at both ends with exact taps.
- About 0.1% of 1,000 ns blocks took set 2 (about -11 dB on those blocks). `ds_metric` at 1,000 ns is the difference of two large sums and carries the fluctuation of the channel. On one seed of 32 ALs this rose to 0.7% at 50 Hz, and moving `T_ds2` by two units either way raised the losses of the other spread by 0.1 to 0.2 dB.

The second fix changed the architecture, after a review of the plan:

- The gain is taken from a table indexed by the Doppler class and the spread bin of the AL's last set, with the best pole of each class and design spread.
- The third spread step compares `wide_metric = L(E1) - L(Q)` with `T_ds2`, and counts only when `ds_metric` has passed `T_ds1`. `T_ds2` (-37) sits at the `wide_metric` of the spread where sets 2 and 3 give the same error (446 ns).
- The set SNR points follow the gain entries of each bin (20.20 to 23.86 dB).

| Spread | Doppler | Wiener | Old tables | Tables only | Final | Loss, old | Loss, tables only | Loss, final | Arithmetic, final |
|---|---|---|---|---|---|---|---|---|---|
| 30 ns | 10 Hz | -30.02 dB | -21.76 dB | -29.69 dB | -29.99 dB | 8.26 dB | 0.334 dB | 0.035 dB | 0.000 dB |
| 30 ns | 50 Hz | -28.98 dB | -26.01 dB | -28.80 dB | -28.91 dB | 2.97 dB | 0.184 dB | 0.070 dB | 0.000 dB |
| 30 ns | 150 Hz | -28.88 dB | -28.05 dB | -28.78 dB | -28.81 dB | 0.83 dB | 0.103 dB | 0.075 dB | 0.000 dB |
| 300 ns | 10 Hz | -26.31 dB | -20.89 dB | -26.18 dB | -26.26 dB | 5.42 dB | 0.133 dB | 0.049 dB | 0.000 dB |
| 300 ns | 50 Hz | -24.79 dB | -23.18 dB | -24.64 dB | -24.73 dB | 1.61 dB | 0.143 dB | 0.053 dB | 0.000 dB |
| 300 ns | 150 Hz | -24.61 dB | -23.79 dB | -24.47 dB | -24.54 dB | 0.82 dB | 0.148 dB | 0.069 dB | 0.000 dB |
| 1,000 ns | 10 Hz | -22.80 dB | -19.15 dB | -22.33 dB | -22.68 dB | 3.65 dB | 0.466 dB | 0.116 dB | 0.000 dB |
| 1,000 ns | 50 Hz | -20.90 dB | -19.73 dB | -20.74 dB | -20.90 dB | 1.17 dB | 0.160 dB | 0.004 dB | 0.000 dB |
| 1,000 ns | 150 Hz | -20.57 dB | -19.68 dB | -20.50 dB | -20.56 dB | 0.89 dB | 0.062 dB | 0.009 dB | 0.000 dB |

"Old tables" is the fixed-point figure of the run record "NMSE of the fixed-point model" (`runs/nmse`), on the same channels and seeds. The arithmetic loss is under 0.001 dB in every class. The measured Wiener figures are within 0.04 dB of the derivation in every class, and the seed range of the Wiener figure is 0.011 to 0.202 dB. The final run took 1,494 s on two threads.

| Spread | Doppler | Sets chosen, final (blocks of 128,000) |
|---|---|---|
| 30 ns | 10 Hz | 0: 56,077, 1: 5,715, 4: 66,200, 5: 8 |
| 30 ns | 50 Hz | 0: 84,215, 1: 9,708, 4: 34,074, 5: 3 |
| 30 ns | 150 Hz | 0: 87,087, 1: 10,306, 4: 30,606, 5: 1 |
| 300 ns | 10 Hz | 2: 126,667, 3: 108, 6: 1,225 |
| 300 ns | 50 Hz | 2: 127,437, 3: 501, 6: 62 |
| 300 ns | 150 Hz | 2: 127,286, 3: 685, 6: 29 |
| 1,000 ns | 10 Hz | 3: 128,000 |
| 1,000 ns | 50 Hz | 3: 128,000 |
| 1,000 ns | 150 Hz | 3: 128,000 |

No 1,000 ns block takes set 2 any more. At 30 ns the SNR bin splits by the block's own power, which fades as a whole across the band at this spread. Sets 0 and 4 differ there by about 0.01 dB in the analytic figures, so the split costs nothing.

## RTL

The statistics unit has the new rule (`rtl/dsp/stats_select.sv`), and the DSP unit testbench passes on it. The gain selection by spread bin lives in the core and the register map and is not built. The top-level cases are written by the final model, so the cases in which an AL is updated a second time with a spread bin other than 0 cannot pass on the present RTL. To check everything else, we wrote the cases once more from a copy of the model whose gain ignores the spread bin, as the present core does, and ran `tb/top/run --ci` on them.

## Check of the check

A copy of the final model with every time-gain code scaled by 0.9 (`gain_code(0.9 * k)` in `time_gain_codes`) was run with `--quick`. Seven of the nine classes missed, by up to 6.96 dB, and the script exited with 1.

```
   30 ns   150 Hz   0.0027  -29.00 dB  -22.04 dB  6.961 dB  -28.95 dB  6.907 dB    one seed  698 71 0 0 511 0 0 0  MISS
  300 ns    10 Hz   0.3158  -26.30 dB  -26.03 dB  0.266 dB  -26.26 dB  0.227 dB    one seed  0 0 1241 0 0 0 39 0
FAIL: 7 classes lose more than 0.3 dB against the Wiener reference
```

The two classes that passed are 300 ns and 1,000 ns at 10 Hz (0.266 and 0.262 dB), where a 10% lower gain moves the pole least in relative terms. The same plant on the tables-only design also failed seven classes. The test `test_simulation_matches_theory` failed when the reference taps were scaled by 1.1.

## Other runs

| Command | Result |
|---|---|
| `python3 model/nmse.py --quick` | PASS, largest loss 0.110 dB (1,000 ns, 10 Hz) |
| `python3 -m pytest -q tests/model tests/spec` | 296 passed |
| `python3 model/gen_tables.py --check` | passes |
| `python3 model/make_cases.py --check` | 18 cases match |
| `tb/unit/dsp/run` | PASS tb_dsp, PASS tb_rom_netlist |
| `tb/unit/dsp/mutate 2 3 4` | 3 of 3 selection mutants caught |
| `tb/top/run --ci`, cases from the model without the spread-bin gain | 19 of 19 pass |
| `tb/top/run --full`, same cases | 2 of 2 pass |
| `tb/top/run --ci`, committed cases | 7 of 19 pass, the 12 cases that update an AL twice fail because the core has no gain by spread bin |

## Not checked

Pilot SNRs other than 20 dB apart from the quick runs in the DSP units note, a Doppler class applied to channels of another class, the 100 ns design spread and spreads between the design points as channel classes, profiles other than exponential, and calibration coefficients other than 1.0. No top-level run includes the gain by spread bin, because the core does not have it yet.
