# CI time of make test

`.ci/run` passed at 27 min 37 s on a machine shared with a release run,
over the twenty minutes aimed at, and new cases were being added. We timed
every stage of `make test` by wall and CPU time to find where the work went.
Both runs below were made from an empty `build/` in one working tree,
limited to three cores with `taskset -c 12-14` on a 15-core machine that
place and route runs shared, so the wall times are inflated and the CPU
times are the figures to compare.

## Cause

Of the 5,363 s of CPU time, the planted faults took 2,704 s. About 1,100 s
of that repeated work that other stages did on the same tree:

- the clean runs of the unit checks `core`, `report`, `stats`, `host` and
  `rx` (the unit stage ran each of them as well);
- the clean run of the top-level check, with its own build of the
  top-level model and three cases that the sim stage also ran;
- the clean `make lint`.

`pack-check` synthesized the design a second time, at the same time as
`synth` and into the same folder (142 s). The build probe ran on every RTL
row, although a row that passes lint always passes it. The report unit
testbench built its four planted variants even after the testbench itself
had failed, which it does under fault F016.

Job counts were fixed (four stages at a time, three unit testbenches, four
cases, five faults), so long stages queued behind short ones.

Running lint and synthesis side by side also showed a race. Both stages
write `build/top/rtl.f`, `sim.f`, `synth.f` and `ecp5_cells.sv` through
one scratch name each. Six parallel `make build/top/synth.f build/top/sim.f`
failed ten times in each of five rounds (`cannot remove
'build/top/rtl.f.new'`), and none failed after each writer got a scratch
file of its own.

## Fix

- The `faults` stage takes the clean run of a lint, unit or top-level check
  from its stage of `make test` when that stage passed and the hash of the
  tree was the same at its start, its end and the snapshot of the fault run
  (build flow, Test suite). The tests in `tests/faults` give it a stage on
  another tree, a failed stage and a stage that never reports, and in each
  case the clean copy runs.
- `pack-check` waits for `synth`.
- The build probe runs only on rows that fail lint.
- Job counts follow `nproc`, a third of the cores each for the unit
  testbenches, the top-level cases and the faults, at least two. All
  stages start at once and each stage starts its longest jobs first.
- The top-level model builds with up to eight jobs, kept out of its hash.

## Result

| Stage | Before, wall | Before, CPU | After, wall | After, CPU |
|---|---|---|---|---|
| `faults` | 1,202 s | 2,704 s | 1,282 s | 1,136 s |
| `unit` | 1,631 s | 996 s | 1,052 s | 886 s |
| `sim` | 1,710 s | 984 s | 1,282 s | 909 s |
| `model-test` | 175 s | 162 s | 785 s | 227 s |
| `synth` | 491 s | 134 s | 812 s | 125 s |
| `pack-check` | 353 s | 142 s | 29 s | 8 s |
| `nmse-quick` | 123 s | 79 s | 743 s | 157 s |
| `sim-x` | 627 s | 72 s | 595 s | 62 s |
| `cases-check` | 86 s | 39 s | 403 s | 40 s |
| `lint` | 34 s | 23 s | 234 s | 26 s |
| `flow-test` | 32 s | 27 s | 93 s | 25 s |
| `pins` | 2 s | 1 s | 5 s | 1 s |
| `make test` | 29 min 58 s | 5,363 s | 21 min 24 s | 3,609 s |

Before is commit `88d9354`, which only adds the timing to the status lines,
and after is `7a566fa`. Both runs passed 12 of 12 stages, and the faults
gave the same verdicts (11 caught, 3 dropped, 3 equivalent):

```
clean copy: tb/top/run smoke overlap_link_loss full_two_soundings: passed in the sim stage on the same tree
clean copy: tb/unit/core/run: passed in the unit stage on the same tree
faults: 11 caught, 3 dropped, 3 equivalent, 1281 s
```

The short stages show longer wall times after, because they now share the
three cores with every other stage from the start instead of running first.
The CPU time of the same work also varies by up to a factor of two between
runs on the loaded machine (`nmse-quick` 79 s and 157 s). With three cores
the run is bound by its CPU time (3,609 s over 3 cores is 1,203 s, against
1,284 s of wall time), and the sim stage ended last.

In a run between the two, documents were edited while `make test` ran. The
keys did not match, every clean copy ran again, and the faults took 2,217 s
of CPU time with the same verdicts, as intended.

## Not checked

- No run used more than three cores. On the full machine we expect the sim
  stage to set the end: a top-level build of about 90 s on three cores, then
  707 s of cases (three at a time, the longest 44.5 s). Synthesis alone
  takes 96 s on one quiet core.
- The CI service's own machine was not measured.
- The 41 top-level runs keep their stimulus. The ten longest take 22 to
  45 s each with three running on three cores, because they simulate 1.8 to
  4.0 ms of traffic (`full_paced` 3,818 us in 44.5 s, the paced transmit
  reset report cases 3,868 and 3,969 us in 37 and 40 s).

## Alone on the whole machine

`.ci/run` on a fresh clone of `cfb1d9a` with an empty `HOME`, nothing else
running on the 15-core machine, passed 12 of 12 stages in 8 min 14 s of
wall time, the apt and pip steps included:

```
== unit: passed in 450 s, cpu 1114 s
== sim: passed in 486 s, cpu 1385 s
== faults: passed in 491 s, cpu 1616 s
test: 12 passed, 0 failed
```

The faults reused the clean lint, unit and top-level runs of their stages
and gave 12 caught, 4 dropped and 3 equivalent. The longest unit testbench,
`tb/unit/core/run` with its variants, took 450 s and is now the tail of the
unit stage.

