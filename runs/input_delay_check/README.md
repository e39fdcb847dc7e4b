# Input delay check and window range on seed 1

Every pilot data and frame lane needs its DELAYG in `ECLK_CENTERED` mode
with `DEL_VALUE("DELAY0")`, and nothing read the delay that nextpnr packs.
Run 1 of the run record "Transmit edge clock bridge and input delays"
routed with a delay code of 0 on every lane and met every clock, so only a
check of the routed design can see the fault. We added
`flow/delay_check.py`, which reads the `DELAY.DEL_VALUE` of the I/O register
behind each of the 11 pilot pads from the timing dump, and wired it into the
seed rule and the seed comparison (build flow, Place and route). The same
tree also limits `INGEST_WINDOW` to 504 to 650 us (specification, Window
range), which adds a range compare and a refusal counter to the host port.

## Run

`make -j1 PNR_THREADS=1 build/top/pnr/seed1/summary.txt` from a clean
`build/`, synthesis included, 34 min 4 s on a shared machine. Synthesis gave
33,118 LUT, 150 EBR and 92 MULT18 (release 1.0: 33,220 LUT). The seed met
every check:

```
seed      core_clk       reg_clk        rx_clk        tx_clk  result
1            111.6          67.4         181.0         197.1  met
```

```
lane         input cell                   mode      delay outdel      result
pl_data[0]   pl_data[0]$tr_io$IOL         IDDRXN       11 DISABLED    met
...
pl_frame     pl_frame$tr_io$IOL           IDDRXN       11 DISABLED    met
delay_check: passed
```

The bitstream configuration of the same run agrees: 11 IOLOGIC words
`DELAY.DEL_VALUE 0001011` and 12 at `0000000` on the output lanes. The
crossing check passed with a least margin of 3.66 ns (command word).

| Figure, seed 1 | Release 1.0 | This run |
|---|---|---|
| `core_clk` | 107.9 MHz | 111.6 MHz |
| `reg_clk` | 74.0 MHz | 67.4 MHz |
| `rx_clk` | 180.0 MHz | 181.0 MHz |
| `tx_clk` | 204.6 MHz | 197.1 MHz |
| Placed LUT | 34,937 | 34,851 |

The worst `reg_clk` path now runs from the command word through the new
window decode into `cfg_dirty`, 14.83 ns of 20 ns, 10.0 ns of it routing in
the congested middle of the die.

## Check on a bad input

The same dump with the code of `pl_data[4]` set to 0 fails:
`delay_check: pl_data[4] (pl_data[4]$tr_io$IOL): delay code 0, ECLK_CENTERED
is 11`. A small design routed with nextpnr on three of the planned pilot
balls, two data lanes with the DELAYG and the frame lane without one, fails
on the frame lane with code 0. The flow tests cover
a missing lane, other codes, an unparsed code or line and a missing dump.

## Not run

Seeds 2 to 4 were not run, so the seed comparison of this tree is open.
