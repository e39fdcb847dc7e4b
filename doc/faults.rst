Planted faults
==============

CI plants faults in copies of the design, the constraints and the flow
settings, and fails unless the check named for each fault fails on its copy.
The faults are drawn by ``flow/faults.py`` and kept in
``tests/faults/table.tsv``, one row per fault. The table is committed before
it is run, and rows are only ever added.

Drawing
-------

``flow/faults.py draw --seed S --count N --kind KIND`` appends ``N`` rows of
one kind. Every line of the eligible files to which at least one operator
applies is a candidate. The seed fixes which line, which operator and which
site on the line are picked, so a draw on the same tree always gives the same
rows. Comments and the contents of strings are never mutated. ``--file``,
``--section`` and ``--operator`` restrict a draw to one file, to the
capitals sections named, or to one operator.

===============  ==============================================  =========================================
Kind             Eligible lines                                  Operators
===============  ==============================================  =========================================
``rtl``          files of ``rtl/common``, ``core``, ``dsp``,     ``invert_condition``, ``swap_equality``,
                 ``host``, ``rx`` and ``tx`` that ``chbuf_top``  ``off_by_one``, ``swap_plus_minus``,
                 reaches                                         ``and_to_or``, ``drop_reset_assignment``,
                                                                 ``swap_comparison``, ``stuck_enable``
``constraints``  ``constraints/*.lpf``                           ``move_locate``, ``swap_locate``,
                                                                 ``change_io_type``, ``drop_frequency``,
                                                                 ``halve_frequency``
``flow``         nextpnr and report check lines of the           ``change_speed``, ``change_device``,
                 Makefile                                        ``change_package``, ``drop_lpf``,
                                                                 ``set_freq``, ``allow_fail``
===============  ==============================================  =========================================

Some operators need a word of explanation:

* ``off_by_one`` adds one to a literal outside a bit select, or subtracts one
  where the sum would not fit the literal's width. A 1-bit literal is
  therefore inverted.
* ``drop_reset_assignment`` replaces an assignment in the branch of a reset
  condition (``if (rst)`` or ``if (!reset_n)``) by an empty statement.
* ``stuck_enable`` ties a use of an enable (``*_en``, ``*_we``, ``*_ce``) to
  ``1'b0`` or ``1'b1``.
* ``move_locate`` moves a port to a free ball of the same bank, taken from
  the Trellis database. This is the subtle case, because the side and the
  bank stay right.
* ``swap_locate`` gives a port the ball of another located port, taken from
  the same bank where there is one, and gives that port the first ball. The
  row records the first line only. The harness finds the second line as the
  one other ``LOCATE`` that holds the new ball, so it follows a moved or
  rewritten line, and a partner found other than once is an error.
* ``change_io_type`` swaps LVCMOS33 and LVCMOS25 and turns LVDS into LVDS25E.
* ``set_freq`` and ``allow_fail`` add ``--freq 50`` or
  ``--timing-allow-fail`` to a nextpnr command.

Modules that the top level never instantiates are not drawn from, because no
check can see a fault in them. The top level itself is left out, because only
the top-level build reaches it. A draw skips any line that it could not find
again on the same tree.

Each row also names the check that is expected to catch the fault:

* an RTL fault gets the first unit testbench that compiles the file and uses
  what it defines (``tb/unit/dsp``, ``host``, ``core``, then ``rx``), and
  otherwise ``tb/top/run smoke``;
* a constraint fault gets ``make pins``;
* a flow fault gets ``tests/faults/flow_settings.py``.

Following a line
----------------

A row keeps the file, the line with its whitespace collapsed, the nearest
code line above and below it, and the original and faulty fragments. The
fragment is grown a token at a time until it occurs once on the line. To
apply a row the harness looks for the line in this order:

1. the same text in the recorded file, where several copies are told apart
   by their neighbours;
2. the same text in another eligible file of the kind, which follows a
   renamed or moved file;
3. the most similar line that still contains the original fragment, scored
   0.6 on the line and 0.2 on each neighbour. The best score must reach 0.75
   and lead the next by 0.05.

A row whose line is not found, or whose fragment does not occur exactly once
on the line found, is an error and fails the run. If the logic was deleted,
the row is marked ``dropped`` with the reason. A row that does not compile is
also marked ``dropped``. A dropped row stays in the file but is neither
applied nor counted.

Judging
-------

``flow/faults.py run --jobs J`` takes one snapshot of the files that git
lists, tracked and untracked but not ignored, under ``build/mutation/``.
Each row gets its own copy of the snapshot in ``build/mutation/<row>/``, where
the fault is applied and the row's check runs with a time limit
(``--timeout``, 600 s by default, 1,200 s in ``make faults``, because the
three top-level cases of F011 and F012 took 658 s on a loaded machine while
the others ran beside them). Every distinct check also runs once on an
unmodified copy, unless ``make test`` has run it on the same tree (build
flow, Test suite). Copies are taken from the snapshot because other work may
change the tree during a run, and a file edited between two copies would
otherwise pass for a caught fault. Rows and clean runs start longest first,
the top-level checks ahead of the unit checks.

An RTL row gets two more steps, because CI would stop such a fault before the
testbench:

* ``make lint`` runs on the copy. It counts only while it passes on the clean
  copy.
* A build probe elaborates ``chbuf_top`` in Verilator with warnings off and
  reads it with Yosys ``read_slang``. Slang rejects some faults that Verilator
  only warns about, such as a constant index past the end of a packed array.
  The probe runs only when lint fails on the faulty copy, because lint runs
  the same two front ends with more warnings.

==============  ==============================================================
Verdict         Condition
==============  ==============================================================
caught          the check, or lint, passes on the clean copy and fails on the
                faulty one
unbuildable     the build probe passes on the clean copy and fails on the
                faulty one
missed          the check passes on the faulty copy
error           the row cannot be applied, the check fails on the clean copy,
                or a run times out
equivalent      marked by hand with the reason, not run
dropped         marked by hand with the reason, not run
==============  ==============================================================

The run exits non-zero when any row is missed or in error, and when no row
is caught at all. An unbuildable row counts as caught, because the build
stops it, and is then marked ``dropped``.

A fault that is shown to be equivalent is marked with
``flow/faults.py mark ROW equivalent --reason TEXT`` and stays listed, and
another row of the same kind is drawn with a new seed.
``flow/faults.py show ROW`` applies one row to a copy and prints the diff.

The harness tests (``pytest tests/faults``) plant faults in a small scratch
tree. They show a check that always passes reported as missed, a check that
fails on the clean copy, a time-out and a lost line each reported as errors,
and the settings check failing on each bad Makefile. They also show a clean
run taken from a stage only when that stage ran the same check, passed and
saw the same tree, and a stage that never reports waited for only until its
limit.

Settings check
--------------

``tests/faults/flow_settings.py`` runs ``make -n -B`` on the ``pnr``,
``pack-check`` and ``pnr-release`` targets and reads the commands that make
would run. It fails when:

* a nextpnr command lacks ``--85k``, ``--package CABGA381``, ``--speed 8`` or
  ``--lpf constraints/chbuf.lpf``;
* a nextpnr command carries ``--timing-allow-fail``,
  ``--lpf-allow-unconstrained``, ``--freq``, ``--ignore-loops`` or
  ``--ignore-rel-clk``;
* a report check runs without ``--lpf constraints/chbuf.lpf``, or without the
  nextpnr log outside the seed comparison;
* a target runs no nextpnr or no report check, or ``pnr-release`` places
  fewer than four seeds;
* a placed seed runs without the crossing check or the input delay check;
* make fails or a command line cannot be parsed.

It needs no netlist and finishes in under a second. Constraint values in the
LPF are left to the pin check.

Current table
-------------

The first table was drawn with seed 1 (three RTL rows, one constraint row
and one flow row) and written before any run. Later draws added rows with
seeds 2 to 5 as rows were marked.

====  ===========  =============================  ===============================  ==================  ==========
Row   Kind         File                           Fault                            Check               Outcome
====  ===========  =============================  ===============================  ==================  ==========
F001  rtl          ``rtl/core/core_engine.sv``    ``pilot_seen_r`` resets to 1     ``tb/unit/core``    equivalent
F002  rtl          ``rtl/common/pulse_sync.sv``   reset condition inverted         ``tb/top`` smoke    dropped   
F003  rtl          ``rtl/host/host_port.sv``      ``cfg_loaded_sync`` resets to 1  ``tb/unit/host``    dropped
F004  constraints  ``constraints/chbuf.lpf``      ``alarm_fault`` at LVCMOS25      ``make pins``       caught
F005  flow         ``Makefile``                   pack check on CABGA756           settings check      caught
F006  rtl          ``rtl/host/host_regs_pkg.sv``  ``ADDR_STATUS`` is 4, not 3      ``tb/unit/host``    caught
F007  rtl          ``rtl/dsp/readout_dsp.sv``     reset of ``cur_pos`` dropped     ``tb/unit/dsp``     equivalent
F008  rtl          ``rtl/rx/rx_link.sv``          frame error count steps by 2     ``tb/unit/rx``      caught
F009  rtl          ``rtl/dsp/readout_dsp.sv``     tap store loop bound 9           ``tb/unit/dsp``     dropped
F010  rtl          ``rtl/tx/tx_link.sv``          ``fetch_active`` set to 0        ``tb/unit/rx``      caught
F011  rtl          ``rtl/core/core_engine.sv``    duplicate slot never released    ``tb/top``          caught
F012  rtl          ``rtl/core/core_engine.sv``    reader hold on lane OR bank      ``tb/top``          caught
F013  constraints  ``constraints/chbuf.lpf``      ``ol_data[0]`` and ``ol_clk``    ``make pins``       caught
                                                  swapped (C18 and K16)
F014  rtl          ``rtl/dsp/stats_select.sv``    ``clear_held`` resets to 2       ``tb/unit/stats``   equivalent
F015  rtl          ``rtl/dsp/stats_select.sv``    reset of ``clear_ptr`` dropped   ``tb/unit/stats``   caught
F016  rtl          ``rtl/dsp/report_writer.sv``   CRC due after 255 entries        ``tb/unit/report``   caught
F017  rtl          ``rtl/core/core_out_seq.sv``   ``report_hold`` kept after the   ``tb/unit/core``    caught
                                                  report is written
F018  rtl          ``rtl/tx/tx_link.sv``          reset condition of the training  ``tb/top`` smoke    dropped
                                                  nibble inverted
F019  rtl          ``rtl/tx/tx_link.sv``          reset of the training nibble     ``tb/top`` smoke    caught
                                                  dropped
====  ===========  =============================  ===============================  ==================  ==========

The reasons for the marked rows are kept in the table:

* F001 and F007 were run and reported missed. Both change the reset value of
  a register that is reloaded in the same cycle in which it first becomes
  visible, so we marked them equivalent. This was shown by reading the code,
  not with a formal tool.
* F002 lay in ``pulse_sync``, which nothing instantiated. The draw was then
  restricted to modules that ``chbuf_top`` reaches, and the module was later
  removed, so the row is dropped.
* The line of F003 was removed when ``cfg_loaded_sync`` became a
  ``sync_bits`` instance, so its logic no longer exists.
* F009 is rejected by slang and does not build.

F011 and F012 were drawn with seed 6 from the block release, interlock and
read-port arbiter sections of the core engine alone (``--file``,
``--section``), with the top-level cases ``smoke``, ``overlap_link_loss`` and
``full_two_soundings`` as their check. F012 stalls the readout and is caught
by the transmit drain check. F011 was missed on its first run, because none
of the three cases sent a duplicate block, and the faulty line only runs for
a duplicate. The ``smoke`` case now sends a duplicate of AL 3 in the middle of
its first sounding and a second sounding of 8 blocks, so a slot that is never
released stops the block FIFO, and F011 is caught (482 s, two jobs).

F006 was caught by the lint step inside the host testbench script.

F014 to F017 were drawn over the lines of the quality report: seed 8 from
the subband sum, antenna count, report read and clearing sections of the
statistics unit, seed 9 from the report writer and seed 10 from the report
sequence of the output sequencer. The statistics and report writer
testbenches were added to the checks ahead of the others, so they check the
files that they use. ``flow/faults.py run F014 F015 F016 F017 --jobs 2``
reported F016 and F017 caught and F014 and F015 missed (1,510 s).

* F014 changes the reset value of ``clear_held``, which is read only while
  ``clear_ptr`` is not 0. ``clear_ptr`` resets to 0 and the first clearing
  write loads ``clear_held``, so we marked it equivalent, by reading the code.
* F015 leaves ``clear_ptr`` where a reset found it. The reset sweep then
  starts part way through set 0 and never clears its first rows. The
  statistics testbench read set 0 only through the report of the sounding
  that binds it, and its reset in a clearing hit set 0 or found it clean. It
  now cuts the clearing of set 1 or 2 while set 0 holds sums, and after that
  reset and the one in a report it reads all three sets before the first
  block of the epoch. ``flow/faults.py run F015`` then reported it caught
  (83 s), and the testbench passes on the unchanged unit.

F013 was drawn with seed 7 and ``--operator swap_locate`` after the pin check
began to compare every ball with the Ports table of the pin and bank plan.
Both balls are PIO A of bank 2 and ``ol_clk`` has no pin function of its own,
so the side, bank and LVDS rules all pass the swapped file, and the pin check
of the earlier flow passed it as well. The comparison with the table catches
it (``ol_clk: ball C18, planned K16``). ``flow/faults.py run F013 F004 F005
--jobs 2`` reported all three caught in 2 s.

F018 and F019 were drawn with seeds 11 and 12 from the training pattern
section of the transmitter alone, with the top-level case ``smoke`` as their
check, because the unit testbench that the harness picks for ``tx_link``
(``tb/unit/report``) ignores the data of IDLE groups. ``flow/faults.py run
F018`` reported F018 unbuildable: slang rejects an asynchronously reset flop
whose reset branch tests the inverted reset, although ``smoke`` failed on it
with every lane sending ``444a``. It is dropped. ``flow/faults.py run F018
F019 --jobs 2`` then reported F019 caught by the training pattern check (lane
0 sends ``f2a0`` in the first IDLE groups after power-up) in 180 s.

Known weaknesses:

* The pin check catches a moved or swapped ball only through the Ports
  table, so a fault planted in the LPF and the table together, or an error
  typed into both, is not caught. The table itself is checked against the
  database, which limits such an error to another legal ball.
* Reset faults on registers that are reloaded before use are often
  equivalent, and the testbenches start from zeroed registers, so a reset
  fault on a live register shows only in the reset cases.
* A check that hangs is reported as an error, not as caught, so every
  testbench needs its own time-out.
