# First place and route of the whole design

Every run below placed the whole design at full size on the
LFE5U-85F-8BG381 with the real pins (`--85k --package CABGA381 --speed 8
--lpf constraints/chbuf.lpf`, no allow-fail or allow-unconstrained option).
The netlist of runs 3 to 5 was synthesized from sources whose content is
that of commit `0115b83` (the hash of every RTL file matches). It uses
31,825 LUTs, 150 EBR and 92 MULT18.

## Runs

| Run | Netlist | Placement | Estimate after placement (core, rx, tx) | Router2 |
|---|---|---|---|---|
| 1 | bank output register in the fabric | heap, banks packed into 32 neighbouring sites | 62.6, 105.5, 123.0 MHz | 13,933 overused wires at pass 12, stalled |
| 2 | output register inside the EBR | heap, banks packed | 88.1, 121.6, 66.7 MHz | 11,077 at pass 10, stalled |
| 3 | as 2 | heap, banks spread over their rows | 76.1, 96.2, 109.9 MHz | 1,160 at pass 30, then rose to 4,308 at pass 48 |
| 4 | as 2 | heap, banks spread, interpolator multipliers in DSP rows 10 and 58, seed 1 | 80.3, 89.1, 93.9 MHz | routed, 0 overused after about 100 passes |
| 5 | as 2 | as 4, seed 2 | 74.8, 80.7, 101.6 MHz | started |

Runs 1 and 2 also showed that the static placer never legalizes the block
RAMs (its RAM overlap stayed at 27% for 900 iterations) and that the default
router does not converge (110,000 overused wires after 30 minutes), so the
flow uses the heap placer and router2.

## Cause and fix

The first runs left the block RAMs to the placer, which scattered them, and
the routed wire count rose to more than a million. Fixing the 128 state banks
in EBR rows 22 and 46 (even banks) and 70 and 82 (odd banks) removed the
scatter. Packing them into 32 neighbouring sites of each row still left the
router short of wires around them, and spreading them over all 52 sites
brought the overuse down by a factor of ten. The remaining hot spot was DSP
row 34, where the placer had put the multipliers of both interpolators:

```
rows with most congestion (router2 pass 9, run 3): y = 33, 34, 35, 36, 32
nets: g_lane[0].u_readout_dsp 2,119, u_core_engine.u_mem 1,827, g_lane[1].u_readout_dsp 1,333
```

Run 4 places lane 0's 36 multipliers in DSP row 10, beside memory half 0,
and lane 1's in row 58, beside half 1. Its overuse fell to 140 by pass 20.
The bank output register was also moved from the fabric into the EBR
(`REGMODE_B = "OUTREG"`), which removed 4,608 flip-flops beside the EBR rows
and raised the placement estimate of `core_clk` from 62.6 to 88.1 MHz.

Run 4 routed completely with the flow's floorplan and seed 1, in about 18
minutes of placement and 25 of routing:

```
nextpnr-ecp5 --threads 6 --85k --package CABGA381 --speed 8 --lpf constraints/chbuf.lpf \
  --json chbuf_top.json --placer heap --pre-place flow/floorplan.py --router router2 --seed 1 \
  --report report.json --textcfg chbuf.config
```

The report check (`flow/pnr_report.py`) gives:

```
LUT            33510      83640  40.1%
EBR              150        208  72.1%
MULT18            92        156  59.0%
I/O               34        365   9.3%
clock                      target  achieved  result
core_clk                    100.0      88.3  MISSED
reg_clk                      50.0      75.4  met
rx_clk                      150.0     102.5  MISSED
tx_clk                      150.0      95.7  MISSED
core_clk -> tx_clk                          3.96    6.67  met
reg_clk -> core_clk                         4.74   10.00  met
```

No hold violation was reported, and every routed crossing is inside the
period of its faster clock. The longest paths are control paths, not the
memory trees:

* `core_clk`: 11 LUT levels from the output sequencer through the readout
  reader and `link_up` to the block release (`release_go`), 11.3 ns.
* `tx_clk`: an output buffer EBR read at 4.10 ns clock-to-output, then four
  LUT levels of the word landing multiplexer, 10.4 ns. nextpnr times the
  EBR output the same with or without the output register.
* `rx_clk`: the frame-alignment offset logic into the relock counter enable,
  7.9 ns of it routing, 9.8 ns.

The picture shows the placement of run 4: core engine and memory in red and
orange, interpolator lane 0 in blue and lane 1 in cyan, the pilot receiver
in green, the transmitter in purple and the host port in yellow.

![placement](placement_seed1.png)

## Not met, not checked

`core_clk`, `rx_clk` and `tx_clk` miss their constraints. Closure is the next
step, starting with the three control paths above. The bitstream was not
packed, because the flow packs only a run that meets every check, and the
other seeds of a release have not been run.
