SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

PYTHON ?= python3
TRELLIS_DB ?= /usr/local/share/trellis/database
SEED ?= 1
RELEASE_SEEDS ?= 2 3 4
PNR_THREADS ?= 1
PNR_TIMEOUT ?= 10800
EXTRA_RTL ?=

OUT := build/top

# SOURCES
# Compile order: primitive models, generated package, shared code, units, top.
MODEL_LIST ?= sim/models/files.f
FILE_LISTS ?= rtl/gen/files.f $(wildcard rtl/common/files.f) rtl/rx/files.f rtl/tx/files.f \
              rtl/core/files.f rtl/dsp/files.f rtl/host/files.f rtl/top/files.f
SOURCES = $(shell find rtl sim/models -type f | LC_ALL=C sort) $(MODEL_LIST) $(EXTRA_RTL)

# The hash of a stage's inputs is rewritten only when it changes, so a stage
# reruns on new content and never on a new date alone.
define update_hash
@mkdir -p $(@D)
@{ $(1); sha256sum $(2); } > $@.new 2>&1
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE all lint unit sim synth pnr pack pins model cases nmse test release \
        model-test flow-test pack-check sim-full sim-x sim-netlist pnr-release clean \
        nmse-quick cases-check faults
FORCE:

all: test

# The simulation list carries the primitive models, and the synthesis list
# carries black boxes with the parameters of the Yosys ECP5 cells.
# A file named by two lists is compiled once, where it first appears.
# Lint and synthesis write these lists at the same time in make test, so each
# writer uses a scratch file of its own and renames it.
$(OUT)/rtl.f: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { cat $(FILE_LISTS); for file in $(EXTRA_RTL); do echo $$file; done; } | awk 'NF && !seen[$$0]++' > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(OUT)/sim.f: $(OUT)/rtl.f FORCE
	@new=$@.$$$$; cat $(MODEL_LIST) $< > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(OUT)/ecp5_cells.sv: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; $(PYTHON) flow/ecp5_cells.py $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(OUT)/synth.f: $(OUT)/rtl.f $(OUT)/ecp5_cells.sv FORCE
	@new=$@.$$$$; { echo $(OUT)/ecp5_cells.sv; cat $<; } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# LINT
$(OUT)/lint/hash: FORCE $(OUT)/sim.f $(OUT)/synth.f
	$(call update_hash,verilator --version; yosys -V,$(SOURCES) $(OUT)/sim.f $(OUT)/synth.f $(OUT)/ecp5_cells.sv flow/lint.vlt Makefile)

$(OUT)/lint/done: $(OUT)/lint/hash
	verilator --lint-only -Wall --top-module chbuf_top -f $(OUT)/sim.f flow/lint.vlt \
	  2>&1 | tee $(@D)/verilator.log
	yosys -q -l $(@D)/yosys.log -p "read_slang -f $(OUT)/synth.f --top chbuf_top; hierarchy -check -top chbuf_top"
	iverilog -g2012 -s chbuf_top -o $(@D)/chbuf_top.vvp -c $(OUT)/sim.f > $(@D)/iverilog.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(@D)/iverilog.log | head -20; exit 1; }
	touch $@

lint: $(OUT)/lint/done

# TESTBENCHES
# Job counts follow the cores of the machine that runs the suite. The unit
# testbenches, the top-level cases and the planted faults run at the same
# time in make test, so each of them gets a third of the cores, at least two.
CORES := $(shell cores=$$(nproc 2>/dev/null || echo 2); echo $$(( cores < 2 ? 2 : cores > 48 ? 48 : cores )))
STAGE_JOBS := $(shell echo $$(( $(CORES) / 3 < 2 ? 2 : $(CORES) / 3 )))
UNIT_JOBS ?= $(STAGE_JOBS)
TB_JOBS ?= $(STAGE_JOBS)
FAULT_JOBS ?= $(STAGE_JOBS)

# The unit testbenches build into folders of their own, so UNIT_JOBS of
# them run side by side, the longest first. Each log is printed whole, in
# name order.
UNIT_FIRST := core report stats host rx

unit:
	@rm -rf $(OUT)/unit_logs; mkdir -p $(OUT)/unit_logs; \
	runs=$$(ls tb/unit/*/run 2>/dev/null); \
	if [ -z "$$runs" ]; then echo "no unit testbench found"; exit 1; fi; \
	order=$$(for name in $(UNIT_FIRST); do printf '%s\n' $$runs | grep -x "tb/unit/$$name/run"; done; \
	  printf '%s\n' $$runs | grep -v -x -F "$$(printf 'tb/unit/%s/run\n' $(UNIT_FIRST))"); \
	printf '%s\n' $$order | xargs -P $(UNIT_JOBS) -I{} sh -c \
	  'name=$$(basename $$(dirname {})); if /usr/bin/time -f "%e %U %S" -o $(OUT)/unit_logs/$$name.time {} > $(OUT)/unit_logs/$$name.log 2>&1; then echo passed; else echo failed; fi > $(OUT)/unit_logs/$$name.status'; \
	status=0; \
	for run in $$runs; do \
	  name=$$(basename $$(dirname $$run)); \
	  echo "== $$run ($$(tail -n 1 $(OUT)/unit_logs/$$name.time | awk '{ printf "%.0f s, cpu %.0f s", $$1, $$2 + $$3 }'))"; \
	  cat $(OUT)/unit_logs/$$name.log; \
	  if [ "$$(cat $(OUT)/unit_logs/$$name.status 2>/dev/null)" != passed ]; then echo "FAILED: $$run"; status=1; fi; \
	done; \
	exit $$status

sim:
	TB_JOBS=$(TB_JOBS) tb/top/run

sim-full:
	tb/top/run --full

sim-x:
	tb/top/run_icarus

model-test:
	$(PYTHON) -m pytest -q tests/model tests/spec

flow-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider flow tests/faults tb/top/test_rates.py

# PINS
pins:
	$(PYTHON) flow/pin_check.py constraints/chbuf.lpf --top rtl/top/chbuf_top.sv --plan doc/pins.rst --database $(TRELLIS_DB)
	@status=0; count=0; \
	for lpf in tests/cases/pin_check/*.lpf; do \
	  count=$$((count + 1)); \
	  $(PYTHON) flow/pin_check.py $$lpf --expect $${lpf%.lpf}.expect --plan doc/pins.rst --database $(TRELLIS_DB) \
	    || status=1; \
	done; \
	[ $$count -gt 0 ] || { echo "no bad constraint cases found"; status=1; }; \
	exit $$status

# SYNTHESIS
SYNTH_JSON := $(OUT)/synth/chbuf_top.json

$(OUT)/synth/hash: FORCE $(OUT)/synth.f
	$(call update_hash,yosys -V,$(SOURCES) $(OUT)/synth.f $(OUT)/ecp5_cells.sv flow/synth.ys)

$(SYNTH_JSON): $(OUT)/synth/hash
	/usr/bin/time -f "synthesis time %e s, peak memory %M kB" -o $(@D)/time.txt \
	  yosys -q -l $(@D)/yosys.log -s flow/synth.ys
	cat $(@D)/time.txt
	$(PYTHON) flow/synth_report.py $(@D)/utilization.json | tee $(@D)/summary.txt

synth: $(SYNTH_JSON)

# The smoke case on the synthesized netlist. The rule follows SYNTH_JSON,
# because a prerequisite is expanded where the rule is read.
sim-netlist: $(SYNTH_JSON)
	tb/top/run_netlist --no-synth

# PLACE AND ROUTE
# Each seed has its own folder. The summary is the target, so a failed
# timing check leaves no target behind and reruns next time. router2 is used
# because the default router did not converge on the whole design, and the
# heap placer because the static placer never legalized the block RAMs.
# Timing-driven ripup lets router2 reroute the arcs of failing paths once the
# congestion is gone. Without it a one-tile hop of the receive CRC took
# 2.57 ns on one seed and rx_clk missed. On some seeds the overuse rises
# again late in routing, with or without it (known issues).
PNR_JSON ?= $(SYNTH_JSON)
PNR_FLAGS := --placer heap --router router2 --tmg-ripup

$(OUT)/pnr/seed%/hash: FORCE | $(PNR_JSON)
	$(call update_hash,nextpnr-ecp5 --version; echo seed $* $(PNR_FLAGS) regions $(FLOORPLAN_REGIONS),$(PNR_JSON) constraints/chbuf.lpf flow/floorplan.py flow/pnr_report.py flow/timing_dump.py flow/path_census.py flow/crossing_check.py flow/reset_check.py flow/delay_check.py)

# The old report is removed first, so a run that dies is never judged by it.
$(OUT)/pnr/seed%/summary.txt: $(OUT)/pnr/seed%/hash
	rm -rf $@ $(@D)/report.json $(@D)/nextpnr.log $(@D)/chbuf.config $(@D)/placement.csv $(@D)/placement.png $(@D)/timing_dump.tsv.gz $(@D)/census.txt \
	  $(@D)/crossings.txt $(@D)/resets.txt $(@D)/delays.txt $(@D)/heatmap $(@D)/congestion.txt
	mkdir -p $(@D)/heatmap
	status=0; \
	PLACEMENT_CSV=$(@D)/placement.csv TIMING_DUMP=$(@D)/timing_dump.tsv.gz timeout $(PNR_TIMEOUT) nextpnr-ecp5 --threads $(PNR_THREADS) --85k --package CABGA381 --speed 8 --lpf constraints/chbuf.lpf --json $(PNR_JSON) \
	  $(PNR_FLAGS) --pre-place flow/floorplan.py --seed $* --report $(@D)/report.json --textcfg $(@D)/chbuf.config \
	  --pre-route flow/placement_dump.py --post-route flow/timing_dump.py --router2-heatmap $(@D)/heatmap/router2 \
	  --log $(@D)/nextpnr.log -q || status=$$?; \
	if ls $(@D)/heatmap/router2_congestion_by_coordinate_*.csv > /dev/null 2>&1; then \
	  $(PYTHON) flow/congestion.py $(@D)/heatmap/router2 > $(@D)/congestion.txt || status=1; fi; \
	if [ -f $(@D)/placement.csv ]; then $(PYTHON) flow/placement_png.py $(@D)/placement.csv $(@D)/placement.png; fi; \
	$(PYTHON) flow/pnr_report.py --lpf constraints/chbuf.lpf --log $(@D)/nextpnr.log $(@D)/report.json > $(@D)/check.txt || status=1; \
	cat $(@D)/check.txt; \
	$(PYTHON) flow/path_census.py $(@D)/timing_dump.tsv.gz --netlist $(PNR_JSON) --top 40 --paths 5 > $(@D)/census.txt || status=1; \
	head -n 12 $(@D)/census.txt; \
	$(PYTHON) flow/crossing_check.py $(@D)/timing_dump.tsv.gz --netlist $(PNR_JSON) > $(@D)/crossings.txt 2>&1 || status=1; \
	cat $(@D)/crossings.txt; \
	$(PYTHON) flow/reset_check.py $(@D)/timing_dump.tsv.gz --netlist $(PNR_JSON) > $(@D)/resets.txt 2>&1 || status=1; \
	cat $(@D)/resets.txt; \
	$(PYTHON) flow/delay_check.py $(@D)/timing_dump.tsv.gz > $(@D)/delays.txt 2>&1 || status=1; \
	cat $(@D)/delays.txt; \
	if [ $$status -ne 0 ]; then echo "place and route of seed $* FAILED"; exit 1; fi; \
	mv $(@D)/check.txt $@

pnr: $(OUT)/pnr/seed$(SEED)/summary.txt

# A seed that misses fails its own target but not the loop, because a release
# needs the committed seed and only one of the others. The comparison decides.
# The spread seeds run on the same netlist to show how far closure depends on
# the seed, and SPREAD_NEEDED of them must meet. CORE_BAR is the core clock
# figure that a release aims at on its four seeds, reported beside them.
SPREAD_SEEDS ?= 5 6 7 8
SPREAD_NEEDED ?= 3
CORE_BAR ?= 105
PNR_JOBS ?= 4
RELEASE_PNR_SEEDS := $(SEED) $(RELEASE_SEEDS) $(SPREAD_SEEDS)

pnr-release:
	-$(MAKE) -j$(PNR_JOBS) -k $(foreach seed,$(RELEASE_PNR_SEEDS),$(OUT)/pnr/seed$(seed)/summary.txt)
	$(PYTHON) flow/pnr_report.py --lpf constraints/chbuf.lpf --compare $(foreach seed,$(SEED) $(RELEASE_SEEDS),$(OUT)/pnr/seed$(seed)) \
	  $(if $(strip $(SPREAD_SEEDS)),--spread $(foreach seed,$(SPREAD_SEEDS),$(OUT)/pnr/seed$(seed)) --spread-needed $(SPREAD_NEEDED)) \
	  --bar core_clk=$(CORE_BAR) | tee $(OUT)/pnr/seeds.txt

# Packing alone shows that the netlist fits the device and its pins.
$(OUT)/pack_check/hash: FORCE | $(SYNTH_JSON)
	$(call update_hash,nextpnr-ecp5 --version,$(SYNTH_JSON) constraints/chbuf.lpf flow/pnr_report.py)

$(OUT)/pack_check/summary.txt: $(OUT)/pack_check/hash
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/chbuf.lpf --json $(SYNTH_JSON) \
	  --pack-only --report $(@D)/report.json --log $(@D)/nextpnr.log -q
	$(PYTHON) flow/pnr_report.py --pack-only --lpf constraints/chbuf.lpf --log $(@D)/nextpnr.log \
	  $(@D)/report.json > $@.new
	mv $@.new $@
	cat $@

pack-check: $(OUT)/pack_check/summary.txt

# BITSTREAM
$(OUT)/pack/hash: FORCE | $(OUT)/pnr/seed$(SEED)/summary.txt
	$(call update_hash,ecppack --version,$(OUT)/pnr/seed$(SEED)/chbuf.config)

$(OUT)/pack/chbuf.bit: $(OUT)/pack/hash
	ecppack --compress --input $(OUT)/pnr/seed$(SEED)/chbuf.config --bit $@

pack: $(OUT)/pack/chbuf.bit

# MODEL
# The protocol models bring their own rules for the target model.
-include murphi/model.mk

model:
	@test -f murphi/model.mk || { echo "murphi/model.mk is missing"; exit 1; }

cases:
	$(PYTHON) model/make_cases.py

nmse:
	$(PYTHON) model/nmse.py

nmse-quick:
	$(PYTHON) model/nmse.py --quick

cases-check:
	$(PYTHON) model/make_cases.py --check

FAULT_FLAGS ?=

faults:
	TB_JOBS=$(TB_JOBS) $(PYTHON) flow/faults.py run --jobs $(FAULT_JOBS) --timeout 1200 $(FAULT_FLAGS)

# SUITES
# The stages run side by side, each into its own log, and every stage runs
# even after another one fails. All of them start at once, the longest first.
# lint, unit and sim come before faults, which waits for them, so a smaller
# TEST_JOBS never leaves faults waiting for a stage that has not started.
# pack-check waits for synth, because it would otherwise synthesize the
# design a second time into the same folder.
TEST_STAGES := sim unit lint faults synth model-test sim-x nmse-quick cases-check flow-test pins pack-check
TEST_JOBS ?= $(words $(TEST_STAGES))

$(OUT)/test/pack-check.status: $(OUT)/test/synth.status

# The planted faults take the clean run of a lint, unit or top-level check
# from its stage, when that stage passed on the same tree.
TEST_FLAGS = FAULT_FLAGS="--stage-dir $(OUT)/test $(patsubst %,--reuse %,$(filter lint unit sim,$(TEST_STAGES)))"

# The status line gives the wall and the CPU time of the stage, so that a
# stage slowed by a shared machine can be told from one that does more work.
# The key names the content of the tree, and it is kept only when the tree
# was the same at the end of the stage as at its start.
$(OUT)/test/%.status: FORCE
	@mkdir -p $(@D); rm -f $(@D)/$*.key
	@key=$$($(PYTHON) flow/faults.py key); \
	if /usr/bin/time -f "%e %U %S" -o $(@D)/$*.time $(MAKE) --no-print-directory $* > $(@D)/$*.log 2>&1; \
	then result=passed; else result=failed; fi; \
	if [ -n "$$key" ] && [ "$$($(PYTHON) flow/faults.py key)" = "$$key" ]; then echo "$$key" > $(@D)/$*.key; fi; \
	read wall user system < <(tail -n 1 $(@D)/$*.time); \
	cpu=$$(echo "$$user + $$system" | bc); \
	printf '%s %.0f s, cpu %.0f s\n' $$result $$wall $$cpu > $@.new; \
	mv $@.new $@; \
	echo "== $*: $$result in $$(printf '%.0f' $$wall) s, cpu $$(printf '%.0f' $$cpu) s"

test:
	@rm -f $(OUT)/test/*.status $(OUT)/test/*.key
	@$(MAKE) --no-print-directory -k -j$(TEST_JOBS) $(TEST_FLAGS) $(TEST_STAGES:%=$(OUT)/test/%.status) || true
	@passed=0; failed=0; \
	for stage in $(TEST_STAGES); do \
	  if grep -q '^passed' $(OUT)/test/$$stage.status 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$stage, last lines of its log:"; \
	    tail -n 30 $(OUT)/test/$$stage.log 2>/dev/null || echo "no log"; fi; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

RELEASE_SIMS ?= sim-full sim-x sim-netlist

# pack reads the committed seed that pnr-release routes, so it waits for it.
release: $(RELEASE_SIMS) pnr-release .WAIT pack

clean:
	rm -rf $(OUT)
