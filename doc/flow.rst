Build flow
==========

The flow is a Makefile at the top of the repository. Every target runs from
the repository root with the tools on ``PATH`` (Yosys with ``read_slang``,
nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, Python 3 with numpy and
pytest) and writes only under ``build/``. ``make test`` is what CI runs, and
``make release`` adds the full-size runs that a release needs.

Sources
-------

Each unit keeps its file list in ``rtl/<unit>/files.f``. The flow joins them
in compile order (generated package, shared code, ``rx``, ``tx``, ``core``,
``dsp``, ``host``, ``top``) and compiles a file named by two lists once.

* Simulation and Verilator lint add the primitive models of ``sim/models``.
* Synthesis adds black boxes for the ECP5 primitives instead. They are
  written at build time from the cell library that Yosys installs, because
  ``read_slang`` sees the parameters of a primitive only when the module is
  declared in SystemVerilog.

Targets
-------

=================  ===========================================================================
Target             What it does
=================  ===========================================================================
``lint``           Verilator ``--lint-only -Wall`` over ``chbuf_top``, Yosys ``read_slang``
                   with a hierarchy check, and an Icarus ``-g2012`` compile
``unit``           every ``tb/unit/*/run``, failing if any fails or none exists
``sim``            the top-level testbench on the short cases (``tb/top/run``)
``sim-full``       the top-level testbench on the full-length cases
``sim-x``          the four-state Icarus run of ``chbuf_top`` after reset
``sim-netlist``    the smoke case on the synthesized netlist (``tb/top/run_netlist``)
``model-test``     pytest on the bit-exact model and the specification tests
``flow-test``      pytest on the flow scripts, each shown failing on bad input
``pins``           the pin check on the constraint file and on each bad copy
``synth``          ``synth_ecp5`` of ``chbuf_top``, netlist and utilization report
``pack-check``     nextpnr ``--pack-only`` with the constraint file, checked against the device
``pnr``            place and route on the committed seed, with the report check
``pnr-release``    place and route on the committed seed, three others and four spread seeds
``pack``           ecppack of the committed seed to ``build/top/pack/chbuf.bit``
``model``          the Murphi protocol models, passing runs and the variants that must fail
``cases``          regenerates the test cases from the model
``nmse``           the NMSE measurement on the model
``cases-check``    regenerates every case in memory and compares it with the committed one
``nmse-quick``     the short NMSE check, failing when a class misses by more than 0.3 dB
``faults``         the planted-fault check of the fault table
``test``           ``sim``, ``unit``, ``lint``, ``faults``, ``synth``, ``model-test``,
                   ``sim-x``, ``nmse-quick``, ``cases-check``, ``flow-test``, ``pins`` and
                   ``pack-check``, side by side, each run even when another one fails
``release``        ``sim-full``, ``sim-x``, ``sim-netlist``, ``pnr-release`` and ``pack``
=================  ===========================================================================

``make test`` ends with a line such as ``test: 12 passed, 0 failed`` and exits
non-zero when any stage fails. Each stage writes its log to
``build/top/test/<stage>.log``.

Stages and hashes
-----------------

Lint, synthesis, packing and place and route are stages with a hash file.
The hash covers the content of every input file, the tool version and the
flow script of the stage, and it is rewritten only when it changes. A stage
therefore reruns when its inputs change and never because a checkout gave
the files new dates. Place and route hashes the netlist, so a synthesis run
that gives the same netlist does not trigger it. The testbenches run every
time.

A failed stage leaves no target behind, so the next ``make`` retries it.

Test suite
----------

``make test`` starts all twelve stages at once, each as a ``make`` run of
its own, and writes ``build/top/test/<stage>.status`` with the verdict, the
wall time and the CPU time of the stage (``passed 312 s, cpu 540 s``). On a
shared machine the wall time mostly shows the load, so we compare stages by
their CPU time.

``pack-check`` starts when ``synth`` has ended and reuses its netlist,
because the two would otherwise synthesize the design into the same folder
at the same time. ``lint``, ``unit`` and ``sim`` are listed before
``faults``, which waits for them (below), so a smaller ``TEST_JOBS`` still
starts them first.

The unit testbenches, the top-level cases and the planted faults hold most
of the work. Each of them gets a third of the cores that ``nproc`` reports,
at least two (``UNIT_JOBS``, ``TB_JOBS``, ``FAULT_JOBS``), and starts its
longest jobs first:

* the unit stage starts ``core``, ``report``, ``stats``, ``host`` and ``rx``
  ahead of the others;
* ``tb/top/run`` starts the full-length cases and ``registers``, then the
  other cases by the size of their expected output;
* ``flow/faults.py`` starts the top-level checks, then the unit checks in
  the same order as the unit stage.

The top-level model is built with up to eight jobs. The job count is not
part of its hash, so a machine of another size does not rebuild it.

Every planted fault needs its check to pass on the clean tree. In ``make
test`` the ``lint``, ``unit`` and ``sim`` stages run those checks already,
so ``faults`` waits for them and takes the clean result from the stage
instead of running it again. It does so only when the stage passed and its
key matches the snapshot of the fault run. The key is a hash of every file
that git lists, and the status rule keeps it only when the tree was the same
at the end of the stage as at its start. In any other case, and always in
``make faults``, the clean copy runs as before. The fault log names the
stage that stood for each clean run, or the reason why none did. An edit to
the tree during ``make test`` therefore costs the clean runs again, about a
quarter of the CPU time of the suite, but never changes a verdict.

Synthesis
---------

``flow/synth.ys`` runs ``synth_ecp5 -nowidelut``. In this Yosys version
``synth_ecp5`` always maps with ABC9, so there is no ``-abc9`` choice left to
make. The stage writes
``build/top/synth/summary.txt`` with the cell counts against the device and
the budget, and the run time and peak memory to ``time.txt``. It fails when
any count exceeds the device.

Place and route
---------------

nextpnr runs with ``--85k --package CABGA381 --speed 8``, the constraint file,
``--placer heap``, ``--router router2 --tmg-ripup`` and the seed (``SEED``,
default 1). The default router did not converge on the whole design, and
timing-driven ripup reroutes the arcs of failing paths, without which one
seed missed ``rx_clk`` on detours (run record "Fourth release closure"). The static placer
legalized the current design but left router2 with about 1,900 overused
wires after 34 passes and a placement estimate of 71 MHz for ``core_clk``,
so the heap placer stays. ``flow/floorplan.py`` runs before
placement and fixes the 128 state banks to EBR sites: the even banks to rows
22 and 46 and the odd banks to rows 70 and 82, 32 banks a row spread evenly
over its 52 sites, in tree order so that each quadrant of a read-data tree
covers half a row. Packing the banks into 32 neighbouring sites left
the router with about 11,000 overused wires after nine passes, where the
spread rows fell to about 1,200 by pass 29. The two interpolators' 36
multipliers each take the middle of DSP rows 10 and 58, beside their memory
halves, and the 4 receiver and 8 transmitter block RAMs take the free sites
at the ends of rows 22 and 46 nearest their pins (left and right edge).
The other 10 block RAMs are left to the placer.
Before routing, ``flow/placement_dump.py`` lists every placed cell and
``flow/placement_png.py`` draws the placement into ``placement.png`` beside
the report, also when a clock is missed. The old report and log of a seed are
removed before its run, so a run that dies is never judged by them. Neither
``--timing-allow-fail`` nor ``--lpf-allow-unconstrained`` is used, so an
unplaced port stops the run. The report check reads the JSON report and the
log and fails when:

* the report has no utilization or fmax section;
* a clock misses its constraint, or one of ``core_clk``, ``reg_clk``,
  ``rx_clk`` and ``tx_clk`` is missing from the report;
* a clock has no constraint of its own, or a ``FREQUENCY`` line of the
  constraint file was applied to no net;
* a derived PLL frequency differs from the constraint file;
* the PLL is placed outside the upper-right corner (nextpnr takes its site
  from the dedicated reference input and ignores a ``LOCATE`` on it);
* nextpnr reports an error or a hold violation;
* the longest path between two clocks exceeds the bound of the clock and
  reset plan;
* a resource exceeds the device.

nextpnr prints only the worst path of each clock. After routing,
``flow/timing_dump.py`` writes the routed delay of every net arc and the
settings of every multiplier, flip-flop, block RAM and I/O register, and
``flow/path_census.py`` walks the netlist again with them into ``census.txt``:
every endpoint of ``core_clk`` ranked by its arrival time, grouped by start
and end register, with the slowest paths in full. It uses the cell delays that
nextpnr prints for the speed 8 part (LUT 0.18 ns, flip-flop clock to output
0.40 ns, a multiply without registers 3.07 ns) and an estimate of 1.0 ns for
block RAM and multiplier register outputs. Its worst arrival was within 0.01
ns of nextpnr's figure on seeds 3 and 4 of run 6 and seed 2 of run 8 (run
record "Timing closure of the whole design"). In run 7 it did not yet model a
multiplier without registers and missed the worst path, which ran through one.
With ``--netlist`` the census also prints the source line of the start and
end register of each group and path, read from the synthesized netlist,
because the register names that survive logic mapping are often names the
LUT mapper made up. A census that finds a loop, no cell or no flop of the
clock, or a netlist without cells, fails the seed.

The census names each flip-flop by its output net, which the dump carries
on every arc that the flop drives, and a group joins the bits of one
register. Synthesis names a flip-flop cell after its output
(``<register>_TRELLIS_FF_Q``) or after its data input
(``<net>_TRELLIS_FF_DI``), so a cell name can point at the flop before it.
The second stage of the transmit flush synchronizer is the cell
``u_tx_link.core_side.sync.meta_TRELLIS_FF_DI_1``, which by its cell name
would read as the first stage ``meta``. Where the output net also has a name
that the LUT mapper made up, the census takes the register from a
``_TRELLIS_FF_Q`` cell name and otherwise prints the output net as it is.

``flow/crossing_check.py`` then reads the same dump into ``crossings.txt``,
together with the synthesized netlist. It traces every endpoint back to the
clocks that launch it and fails the seed when a cross-clock endpoint matches
no row of the crossings table, a row misses its bound, a row that expects
paths has none, or a clock, cell type or dump line is unknown (clock and
reset plan, Routed bound). It also fails the seed when the first stage of a
synchronizer drives anything but its second stage (clock and reset plan,
First stages). In the netlist it fails the seed when a handshake
word can be taken while its synchronized request or acknowledge is low, or
when such a capture cannot be traced (clock and reset plan, Capture enables).
With ``--netlist`` alone it checks the netlist without a dump. The flow tests
run it on ``tests/cases/crossing_check``, a small netlist of the host
handshakes and a copy of it with one command capture enabled from the
configuration request, both written by ``generate.py`` in that folder. The
same folder holds ``synchronizers.tsv``, a dump with a path for every row and
both stages of every synchronizer, and ``first_stage_load.tsv``, a copy in
which one first stage also drives report logic, both written by
``generate_dump.py``.

``flow/reset_check.py`` reads the dump and the netlist into ``resets.txt``.
It bounds the release of every copy of ``rst_core`` and ``rst_reg`` at each
``LSR`` that the copy reaches, and fails the seed on a release longer than
the period, a copy that is missing, merged or not listed, a load without a
routed path, a reset through a DCCA or a dump line that does not parse
(clock and reset plan, Reset copies). Its flow tests write their own
netlists and dumps.

``flow/delay_check.py`` reads the dump once more into ``delays.txt``. For
each of the 11 pilot lanes (``pl_data[0]`` to ``pl_data[9]`` and
``pl_frame``) it finds the I/O register whose ``PADDI`` comes from that
lane's pad and fails the seed unless there is exactly one, in ``IDDRXN``
mode, with the output delay off and the delay code of ``ECLK_CENTERED``.
nextpnr does not carry the DELAYG mode into the routed design. It writes
the code of the mode into the ``DELAY.DEL_VALUE`` of the I/O register, 11
for ``ECLK_CENTERED`` in nextpnr-ecp5 0.11, and a numeric ``DEL_VALUE`` of
the DELAYG replaces that code. The synthesis netlist always carries
``DEL_VALUE``, so without ``DEL_VALUE("DELAY0")`` in the RTL every lane gets
code 0, the delay of no mode at all. A lane that is missing, a code of any
other value and a dump line or a setting that does not parse all fail the
check.

The constraint file has no ``BLOCK`` lines. The LPF parser of nextpnr-ecp5
accepts ``BLOCK RESETPATHS`` and ``BLOCK ASYNCPATHS`` without a message and
does nothing with them, and warns only on other ``BLOCK`` forms. The log of
run 9 of the run record "Timing closure of the whole design", made with both
lines in the file, has no message about them, so removing them leaves
nextpnr's input as it was. The crossings are bounded by the routed bound of
the clock and reset plan, and the release of the global resets is checked by
hand as that note says. The parser also skips any command it does not know without a message, which is
why the pin check fails on every line it cannot parse and on ``BLOCK``.

Every seed also writes router2's congestion heatmaps (``heatmap/``, one
pair of files per routing pass), and ``flow/congestion.py`` reduces the last
pass to ``congestion.txt``: the hottest tiles and the units whose nets are
overused there. A seed that stops routing is diagnosed from that file
without a second run.

``make pnr-release`` runs the committed seed, the release seeds and the
spread seeds (``SPREAD_SEEDS``), ``PNR_JOBS`` at a time, and prints one line
per seed. A seed that misses fails its own target but not the loop, and the
comparison of the fresh reports decides: it passes when the committed seed
and at least one release seed meet every check, the crossing, reset and
input delay checks included, and when ``SPREAD_NEEDED`` of the spread seeds
do. It also prints on how many of the committed and release seeds
``core_clk`` reaches ``CORE_BAR``, which does not decide. ``make release``
stops there when it fails. A flow test runs both targets with a stand-in for nextpnr and
shows that they fail when the committed seed misses or when every other seed
misses.

Variables
---------

=================  ======================================  ===========================================
Variable           Default                                 Meaning
=================  ======================================  ===========================================
``SEED``           1                                       committed place and route seed
``RELEASE_SEEDS``  2 3 4                                   the other seeds of a release
``PNR_THREADS``    1                                       nextpnr threads per run
``PNR_JOBS``       4                                       place and route runs side by side in a release
``SPREAD_SEEDS``   5 6 7 8                                 seeds that show how far closure depends on the seed
``SPREAD_NEEDED``  3                                       spread seeds that must meet every check
``CORE_BAR``       105                                     ``core_clk`` figure reported for the release seeds
``PNR_TIMEOUT``    10800                                   seconds before a place and route run fails
``UNIT_JOBS``      a third of the cores, at least 2        unit testbenches run side by side
``TB_JOBS``        a third of the cores, at least 2        top-level cases run side by side by ``make sim``
``FAULT_JOBS``     a third of the cores, at least 2        planted-fault checks run side by side
``TEST_JOBS``      12                                      stages of ``make test`` run side by side
``TRELLIS_DB``     ``/usr/local/share/trellis/database``   Trellis database for the pin check
``PYTHON``         ``python3``                             interpreter for the flow scripts
=================  ======================================  ===========================================
