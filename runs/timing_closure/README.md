# Timing closure of the whole design

Every run placed and routed the whole design at full size on the
LFE5U-85F-8BG381 with the real pins, through `make pnr` (`--placer heap
--pre-place flow/floorplan.py --router router2`, no allow-fail or
allow-unconstrained option). The starting point is the first routed run of
the whole design (run record "First place and route of the whole design"),
whose netlist had the RTL content of commit `0115b83`.

## Routed runs

| Run | Netlist | Seed | `core_clk` (100) | `rx_clk` (150) | `tx_clk` (150) | `reg_clk` (50) |
|---|---|---|---|---|---|---|
| 0 | `0115b83` | 1 | 88.3 | 102.5 | 95.7 | 75.4 |
| 1 | as 0, link buffers placed at the row ends | 1 | 85.0 | 108.7 | 110.3 | 90.3 |
| 2 | reader, links and statistics changes (`a787ea5` and the core merge) | 1 | 83.7 | 142.0 | 129.7 | 81.6 |
| 3 | local link resets, DSP registers, stale sweep (`b555545` + DSP) | 1 | 77.9 | 174.7 | 194.5 | 87.8 |
| 3 | as above | 2 | 85.6 | 184.1 | 160.4 | 82.6 |
| 4 | gain by spread bin, statistics read and host port inputs registered (`fa7c843`) | 1 | 98.2 | 144.3 | 151.6 | 75.6 |
| 4 | as above | 2 | 94.3 | 175.1 | 159.5 | 97.0 |
| 5 | last link paths, interpolator descriptor and word selects (`3aaabd4`) | 2 | 92.1 | 163.6 | 181.3 | 81.3 |
| 5 | as above | 3 | 97.7 | 184.4 | 146.1 | 68.2 |
| 5 | as above | 4 | 99.0 | 197.5 | 169.8 | 84.8 |
| 5 | as above | 1 | not routed | not routed | not routed | not routed |

No run reported a hold violation, and every clock crossing stayed inside
the period of its faster clock in every run.

## Cause and fix

Run 1 placed the receiver's and the transmitter's block RAMs at the ends of
EBR rows 22 and 46 nearest their pins. In run 0 the placer had put the
transmitter's output buffer beside banks 2 and 3, at the far side of the die.
The link clocks gained 6 and 15 MHz, and the paths that remained were logic:

```
tx_clk  4.10 ns EBR DOA clock-to-output, then four LUT levels of the word landing multiplexer, 9.07 ns
rx_clk  frame window compare into the relock counter enable, 7.54 ns of 9.20 ns routing
core_clk  lane 1 wr_ptr through link_up and release_go into the dispatcher, 11.77 ns (9.39 ns routing)
```

Before run 2 each unit was timed alone out of context with
`tb/unit/timing` and `tb/unit/core/timing`, a third above its clock, and
pipelined at the cause (see the out-of-context table below). The readout
reader took its next AL only after its last read, so every AL took 592
cycles against the 549 that the link allows; a second descriptor register
brought it to 514. The block RAM wrapper now sets `REGMODE_A` with
`REGMODE_B`: with `REGMODE_A` at NOREG, nextpnr timed bits 17:0 as
unregistered, 4.10 ns after the clock, and those bits left the EBR a cycle
before the simulation model's, a mismatch that only silicon would have
shown. Run 2 then showed three paths that the units alone could not show:

```
tx_clk    synchronized tx reset at x=44 into the output flops at x=119, 7.03 ns of routing
rx_clk    checking_next and write_start logic stretched from row 35 to row 16 along the left edge, 7.04 ns
core_clk  the 44-bit leading-one search of the statistics unit's logarithm, 11.95 ns over 14 cells
```

The link units now feed kept reset copies near their loads and leave the
data flops without reset, the receiver registers its decisions before they
fan out, the logarithm takes three registered steps (proved equal to L() by
a Yosys SAT run), and the 36 interpolator multipliers use the MULT18X18D's
own input and output registers. In run 3 both link clocks met on two seeds.
The core clock was then limited by a path between units:

```
core_clk  u_host_port.st_rd_al (46,29) across the die to lane 1's statistics unit (112,59),
          7.55 ns of routing, then six LUT levels of the 256-way measured-flag select, 12.84 ns
```

The statistics unit now registers the AL before the select, which uses the
last of the four cycles that the host port waits, and the host port
registers the statistics outputs before its queue and enables. Run 4 raised
`core_clk` to 98.2 MHz on seed 1 and showed the interpolator's control
spread between its token pipeline and the products:

```
core_clk  lane 1 promote decision (110,59) into the enables of the AL descriptor entries (59,41), 10.19 ns
core_clk  token pipeline (110,36) through word_last and act_noest into the word register (16,62), 10.60 ns
rx_clk    phase and block start logic stretched along the left edge, 144.3 MHz on seed 1
```

The descriptor now lands a cycle after the promote from flops, and the word
selects are decided from stage 11 of the token pipeline. The link units got
their last out-of-context fixes (rx_link 223.1 MHz alone, tx_link 199.2 MHz
on `tx_clk` and 142.1 MHz on `core_clk`). In run 5 every routed seed met `rx_clk`,
two of three met `tx_clk`, and `core_clk` reached 92.1 to 99.0 MHz. Seed 1
did not route: router2 fell to 839 overused wires by pass 20, then rose to
3,969 by pass 43, and the run was stopped there. Its placement estimate was
76.9 MHz for `core_clk`, the lowest of the four. Its
worst paths are now different on every seed, each a long route across the
die followed by three to five LUT levels, about 10.1 to 10.9 ns:

```
seed 4  lane 0 current_al (69,37) across to the state-valid lookup (5,49), then head_state_valid, 10.10 ns
seed 3  interpolator word_first (82,44) across to the CRC of lane 1 (11,67), 10.24 ns
seed 2  ro_al through the table lookup and ro_fire into the deadline counter enable, 10.85 ns
tx_clk, seed 3  kept reset copy rst_frame (78,29) to the output gearbox at the pin (126,50), 6.84 ns
```

## Not met, not checked

`core_clk` is not met on any seed. The best figure is 99.0 MHz (run 5,
seed 4). What limits it is no longer one deep path but many control paths
of the core domain whose ends the placer puts far apart: the engine, the
two interpolators and the output sequencer each span a large part of the
die, because their block RAMs and multipliers are fixed to rows and their
control follows both. Each of the paths above can take one more register
(a kept copy of `word_first` beside the CRC, the state-valid lookup a cycle
earlier, the deadline compare registered, a second reset copy beside the
output pins). Because every seed shows another path of about the same
length, closing the clock most likely needs either a floorplan region for
the core control or a pass over every inter-unit and high-fanout control
signal of the core domain, not one more register. How many paths lie close
to the worst is not known, because nextpnr reports only the worst path of
each clock. That work is open.

No bitstream was packed, because the flow packs only a run that meets every
check. No run reported a hold violation, and every crossing stayed inside
its bound.

## Units out of context

| Unit | Clock (target) | Before | After |
|---|---|---|---|
| `rx_link` | `rx_clk` (200) | 150.4 | 196.6 |
| `tx_link` | `tx_clk` (200) | 110.1 | 183.5 |
| `tx_link` | `core_clk` (133) | 110.8 | 131.8 |
| `core_engine` | `core_clk` (133) | 111.0 | 131.2 |
| `readout_dsp` | `core_clk` (133) | 111.6 | 135.2 |
| `stats_select` | `core_clk` (133) | 101.7 | 159.7 |
| `cal_store` | `core_clk` (133) | 188.8 | 188.8 |
| `host_port` | `reg_clk` (67) | 102.9 | 122.0 |

Figures are from seed 1 of each script. A figure alone moves by 10 to 20 MHz
with placement, and `core_engine` alone read 121.4 MHz after the stale-sweep
change on the same seed, with an unfloorplanned bank read as its worst path.

## Pictures

Placement of runs 1, 2 and 3 (seed 1), core engine and memory in red and
orange, interpolator lanes in blue and cyan, receiver green, transmitter
purple, host port yellow:

![run 1](placement_run1.png) ![run 2](placement_run2.png) ![run 3](placement_run3.png)
![run 5, seed 4](placement_run5_seed4.png)
