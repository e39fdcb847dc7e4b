# Channel buffer

The channel buffer sits between the front-end FPGA and the precoder FPGA of a
32-antenna TDD radio unit. It receives least-squares pilot estimates for 8
uplink layers on 256 pilot tones of each antenna, keeps a time-filtered
channel state per tone, interpolates it to every second subcarrier,
applies the antenna's reciprocity calibration and sends the result to the
precoder. The target is an LFE5U-85F-8BG381 (Lattice ECP5, speed grade 8,
CABGA381) with a 100 MHz core clock, on a board whose pinout is frozen.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, unit interfaces, host interface, pin and bank plan, clock and reset plan, build flow |
| `rtl/` | SystemVerilog RTL, one folder per unit, each with its `files.f` |
| `constraints/` | the LPF with pins, I/O standards and clock constraints |
| `flow/` | Yosys script, pin check, report checks |
| `model/` | bit-exact Python model, table generator, test case writer, NMSE measurement |
| `murphi/` | protocol models |
| `sim/models/` | simulation models of the ECP5 primitives |
| `tb/` | unit testbenches and the top-level testbench |
| `tests/cases/` | test inputs that the project writes itself |
| `runs/` | tool figures and records of the runs that decided something |

## Running

The flow needs Yosys with `read_slang`, nextpnr-ecp5 and ecppack with the
Project Trellis database, Verilator, Icarus Verilog and Python 3 with numpy
and pytest. Everything runs from the repository root and writes under
`build/`.

```
make test       # what CI runs: lint, model and flow tests, pin check, short testbench, synthesis, pack check
make release    # full-length simulations, four place-and-route seeds, bitstream
```

`.ci/run` installs the Python packages and runs `make test`. The build flow
document lists every target, and `make pnr SEED=N` places and routes one seed.

## Status

The RTL of every unit is in. The whole design lints (Verilator, Yosys
`read_slang`, Icarus), synthesizes in about 5 minutes on one core and packs
for the device. The table gives the latest figures of `chbuf_top`.

| Resource | Used | Device | Budget |
|---|---|---|---|
| LUT (nextpnr count after packing) | 33,380 | 83,640 | 43,500 |
| Flip-flops | 31,043 | 83,640 | |
| EBR | 150 | 208 | 154 |
| MULT18X18D | 92 | 156 | 92 |
| I/O | 34 ports on 58 balls | 205 balls | under 70 balls |

The pin check passes and rejects each of its bad constraint files. The run
record "First build of the whole design" gives the synthesis settings and the
first place and route attempt.

## Known issues

| Item | State | Reason |
|---|---|---|
| Place and route | not routed | the default router did not converge in 45 minutes, and router2 still had 9,388 overused wires after 33 minutes, gaining about 5% a pass |
| Timing closure | not met | the first unconstrained placement estimates `core_clk` at 44 MHz and `rx_clk` at 62 MHz, and there is no floorplan yet |
| Top-level testbench | 4 of the 18 cases of `make sim` fail | `full_two_soundings`, `link_down_in_flight`, `overlap_link_loss` and `rx_reset_mid_update`, cause not yet analysed |
| Output buffer overrun | not reported | `tx_link` flags a lost output word on `ob_overrun`, but no register or alarm carries it |
| Pilot link termination | assumed | the LVDS inputs use the on-chip 100 ohm termination, which assumes that the board has none |
| Routed bound of each crossing | partial | the report check bounds the longest path between each pair of clocks, not each crossing on its own |
