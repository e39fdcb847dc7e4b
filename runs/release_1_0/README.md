# Release 1.0

Release 1.0 is commit `8914ff3`. Its RTL, constraints and flow scripts are
those of run 10 of the run record "Timing closure of the whole design"
(commit `3127100`), and the commits between the two change documents,
testbench bookkeeping and the order of one Makefile rule.

## Command

From a clean clone of `8914ff3` with `build/` linked to an empty folder and
an empty `HOME`:

```
make release PNR_THREADS=2 PNR_TIMEOUT=3600
```

The run started at 02:21 and ended at 03:20, 58 min 23 s of wall time, on a
machine that also ran the coverage run, the protocol models and a trial
place and route meanwhile. No seed was stopped by hand and none reached the
time-out. A first attempt from `7cfe4ec` stopped after 649 s because the
netlist smoke rule was read before `SYNTH_JSON` was set and so never
synthesized. `8914ff3` moves that rule, and the release was started again
from scratch.

The netlist, the summary of every seed and the crossing table of seed 1 are
identical to those of run 10, so the placement picture of run 10, seed 1
(`runs/timing_closure/placement_run10_seed1.png`) is the released one:

![release 1.0, seed 1](../timing_closure/placement_run10_seed1.png)

## Results

| Stage | Result |
|---|---|
| Full-length cases (`make sim-full`) | `full_sounding`, `full_two_soundings`, `full_spread` and `full_paced` pass word for word; `full_paced_locked` fails with its listed miss only; rates 95 figures, none outside its limit |
| Four-state run (`make sim-x`) | passes |
| Synthesis | 33,220 LUT, 150 EBR, 92 MULT18 |
| Netlist smoke (`make sim-netlist`) | passes, 264 of 264 blocks matched, 226 s |
| Place and route, four seeds | every seed meets every check, table below |
| Seed comparison | committed seed met, 3 of 3 other seeds met |
| Bitstream (`make pack`) | 1,303,989 bytes compressed, not committed |

```
seed      core_clk       reg_clk        rx_clk        tx_clk  result
1            107.9          74.0         180.0         204.6  met
2            113.6          84.3         186.2         180.8  met
3            102.6          82.2         181.8         196.3  met
4            111.0          87.4         207.7         183.6  met
committed seed met, 3 of 3 other seeds met
```

Seed 1 uses 34,937 LUT, 30,799 flip-flops, 150 EBR, 92 MULT18, 34 I/O, 23
IOLOGIC, 3 ECLKSYNCB, 2 CLKDIVF and 6 DCCA. No seed reports a hold
violation. The crossing check of seed 1, the committed seed:

```
crossing                                 kind     paths    delay     skew    bound   margin  result
block FIFO commit pointer                gray         4     1.14     0.22     6.67     5.53  met
block FIFO release pointer               gray         4     1.19     0.19     6.67     5.47  met
output buffer commit pointer             gray         4     1.90     0.62     6.67     4.76  met
output buffer sent pointer               gray         4     1.02     0.10     6.67     5.64  met
block FIFO header words                  held        25     0.30        -    20.00    19.70  met
output buffer header and CRC words       held       512     2.58        -    13.33    10.76  met
FIFO flush handshakes                    level        6     1.35        -     6.67     5.32  met
receive status to core_clk               level        3     1.02        -     6.67     5.64  met
realign hold to rx_clk                   level        1     1.37        -     6.67     5.29  met
receive relock controls                  sequence    13     2.29        -   160.00   157.71  met
transmit start sequence                  sequence    18     2.06        -    20.00    17.94  met
configuration request and acknowledge    level        3     0.94        -    10.00     9.06  met
configuration word                       held       365     2.67        -    10.00     7.33  met
command request and acknowledge          level        2     0.94        -    10.00     9.06  met
command word                             held       168     5.21        -    10.00     4.79  met
command response                         held        27     1.32        -    10.00     8.68  met
snapshot request and acknowledge         level        6     1.41        -     6.67     5.26  met
core snapshot                            held       551     2.76        -    10.00     7.24  met
receive snapshot                         held       161     2.52        -     6.67     4.15  met
transmit snapshot                        held        32     2.65        -     6.67     4.02  met
domain reset status to reg_clk           level        5     6.24        -    10.00     8.33  met
SPI pins to reg_clk                      level        3     2.27        -    20.00    17.73  met
frame_pulse to core_clk                  level        1     1.30        -    10.00     8.70  met
reset_n and PLL lock release             reset       30     8.19        -    20.00    11.81  met
domain reset request release             reset       13     4.54        -    20.00    15.46  met
rst_core global network                  global    4918     1.67        -     9.71     8.04  met
rst_reg global network                   global    1807     1.73        -    19.71    17.99  met
crossing_check: passed
```

The least margin of any crossing over the four seeds is 2.34 ns (command
word, seed 4, 7.66 of 10 ns). The release of `reset_n` and `LOCK` into the
reset synchronizers took up to 9.75 ns (seed 3) of its 20 ns bound.

## Rates

The full-length runs in Verilator against the specification's figures
(section Rates and margins and section Readout bound of the specification):

| Figure | Measured | Specification |
|---|---|---|
| Ingest of a sounding at the raw pilot rate | 357.81 to 357.84 us | within 500 us |
| Update lane busy time per sounding, each lane | 328.96 us (0.919 of the ingest) | about 330 of 355 us |
| Update cycles per block | 257 | 277 at the raw rate |
| Readout cycles per AL, mean and worst, each lane | 514 and 514 | 525.1 mean, 521 worst without a meeting |
| Output link busy time per sounding | 703.147 us | 703.157 us (256 blocks of 412 beats) |
| Last output after the last pilot, raw rate | 359.47 to 359.50 us | within 1 ms |
| Last output after the last pilot, spread over 0.5 ms | 216.73 and 216.76 us | within 1 ms |
| Meetings per lane, even pace | 0 | at most 3 |
| Meetings per lane, `full_paced` | 5 and 5, holds of at most 258 cycles | at most 2 per burst boundary, 32 behind a held-back readout |
| Last output, `full_paced_locked` | 744.1 us | within 1 ms |

The readout figures rest on 16 to 21 ALs per lane and sounding, because the
link paces the readout and the specification counts only the ALs that did
not wait for an output slot. The ingest time counts from the moment the
stimulus queues the first block, which can be up to one pilot group early.

## Coverage and other runs at the same RTL

* `tb/top/run --coverage --ci` at `b8ceddf` (the same RTL): 97.6 % of the
  lines under `rtl/` (2,596 of 2,659) over 28 runs, 26 passing and 2 failing
  only with their listed misses. The least covered file is
  `flush_master.sv` at 92.1 %.
* `make test` from a clean clone of `7cfe4ec`: 12 of 12 stages in 22 min
  27 s, on a machine shared with this release run and three place and route
  runs. The planted faults: 8 caught, 3 dropped, 2 equivalent.
* `make model`: every configuration passes and every variant that must
  fail does, in 6 min 49 s.

## Not checked

* The release comparison needs the committed seed and one other. Every
  seed met, so the comparison never had to decide on a failed seed.
* The transmit budget for the bank 3 lanes is negative under assumed
  figures, and the data sheet tables behind the budgets were not available
  (interface timing budget).
* `full_paced_locked` and `tx_reset_block_waiting` fail with their listed
  misses (release history, Closed known issues).
