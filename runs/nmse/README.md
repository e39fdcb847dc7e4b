# NMSE of the fixed-point model against the double-precision reference

Commit: 212fa48 (model, tables and measurement script as committed there)

We measured the NMSE of the bit-exact model and of the double-precision reference against the true channel at every output subcarrier, at 20 dB pilot SNR, for the nine channel classes. The reference uses the set that the fixed-point model selected for each AL and sounding, so the difference is due to the arithmetic alone. The method is described in the model notes (Model and numerics, NMSE method).

```
python3 model/nmse.py
```

Each class ran 4 seeds of 64 ALs and 520 soundings, with the first 20 soundings left out, which gives 128,000 AL-soundings and 65.5 million output samples per class. The run took 23 minutes on two threads.

```
64 ALs x 520 soundings (first 20 left out) x 4 seeds per class, pilot SNR 20 dB
  spread  Doppler  reference      fixed     diff    seed spread  sets 0-7
   30 ns    10 Hz  -21.76 dB  -21.76 dB -0.000 dB       0.073 dB  12545 703 0 0 114693 59 0 0
 1000 ns    10 Hz  -19.15 dB  -19.15 dB -0.000 dB       0.053 dB  0 0 323 127677 0 0 0 0
elapsed 1402.8 s
PASS: every class within 0.3 dB of the reference
```

## Results

| Delay spread | Doppler | Reference | Fixed point | Difference | Seed range |
|---|---|---|---|---|---|
| 30 ns | 10 Hz | -21.76 dB | -21.76 dB | 0.000 dB | 0.073 dB |
| 30 ns | 50 Hz | -26.01 dB | -26.01 dB | -0.001 dB | 0.046 dB |
| 30 ns | 150 Hz | -28.05 dB | -28.05 dB | -0.001 dB | 0.090 dB |
| 300 ns | 10 Hz | -20.89 dB | -20.89 dB | 0.000 dB | 0.029 dB |
| 300 ns | 50 Hz | -23.18 dB | -23.18 dB | 0.000 dB | 0.046 dB |
| 300 ns | 150 Hz | -23.79 dB | -23.79 dB | 0.001 dB | 0.017 dB |
| 1,000 ns | 10 Hz | -19.15 dB | -19.15 dB | 0.000 dB | 0.053 dB |
| 1,000 ns | 50 Hz | -19.73 dB | -19.73 dB | 0.000 dB | 0.038 dB |
| 1,000 ns | 150 Hz | -19.68 dB | -19.68 dB | 0.000 dB | 0.024 dB |

The seed range is the spread of the four per-seed reference figures. Taking it as about two standard deviations of one seed, the pooled figure of four seeds is stable to about 0.02 dB, inside the 0.05 dB we aimed for. The difference between the two estimators is far more stable than either figure, because both see the same pilots.

Verdict: the fixed-point NMSE is within 0.001 dB of the reference in every class, against a limit of 0.3 dB. The target is met.

The CI run `python3 model/nmse.py --quick` (one seed of 32 ALs and 60 soundings) took 21 s and gave the same verdict, with absolute figures within 0.35 dB of the table above.

## Checks of the check

A copy of the model with the time-update gain halved (`rnd(g*e, 18)` in place of `rnd(g*e, 17)`) was run with `--quick`. Every class missed, by 4.6 to 20.7 dB, and the script exited with 1.

## Observations

The absolute NMSE is limited by the estimator design and not by the arithmetic.

- At 10 Hz the first-order time filter lags the smoothly drifting Jakes channel. The states end up only about 0.6 dB better than the raw pilots, and the 10 Hz classes are worse than the 150 Hz classes.
- Forcing each set in turn on one seed of 32 ALs showed the cost of the selection rule. At 1,000 ns and 50 Hz set 7 reached -20.47 dB against -19.78 dB for the chosen set 3, because the SNR metric cannot see a high SNR through the channel curvature. At 300 ns and 10 Hz set 6 was 0.4 dB better than the chosen set 2.
- Choosing a set designed for a smaller delay spread costs far more than choosing a larger one (set 2 gave -9.6 dB at 1,000 ns). About 0.3% of the 1,000 ns blocks fell below `T_ds2`, which costs roughly 0.1 dB there. Thresholds biased towards the larger delay spread would lower this cost.

Not checked: pilot SNRs other than 20 dB, Doppler entries applied to channels of another Doppler class, and calibration coefficients other than 1.0.
