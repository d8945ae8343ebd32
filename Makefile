SHELL       := /bin/bash
NUM_CORES   ?= 8
SIGNOFF_J   ?= 8
FLOW        := NUM_CORES=$(NUM_CORES) flow/orfs.sh
# A level's stages rerun when the content of their inputs changes (flow/stamps.sh).
STAGES      = flow/stamps.sh $(1) && NUM_CORES=$(NUM_CORES) flow/orfs.sh $(1) $(2) && flow/stamps.sh $(1) --record
RESULTS     := build/flow/results/asap7
PART        := $(RESULTS)/attn_partition/base
# The partition's final database is the threshold ECO's (make partition-vt, the flow's vt
# variant), which swaps cells of the routed base variant to a faster flavour (record P12).
PART_FINAL  := $(RESULTS)/attn_partition/vt
SLICE       := $(RESULTS)/attn_slice/base
# The top's final database is the timing ECO's (make slice-eco, the flow's eco variant),
# which takes the rebuild's global route database and routes it again (record E1).
SLICE_ECO   := $(RESULTS)/attn_slice/eco
SLICE_FINAL := $(SLICE_ECO)
# ORFS merges the GDS again on every call (its klayout check is a phony prerequisite),
# and a merged GDS carries the time it was written, so sign-off would see a new GDS
# after each make. The flow stops at the final report, and the GDS is merged only when
# the final DEF is newer.
FINISH      = $(CURDIR)/build/flow/logs/asap7/$(1)/base/6_report.log $(CURDIR)/$(RESULTS)/$(1)/base/6_final.v $(CURDIR)/$(RESULTS)/$(1)/base/6_final.sdc
RTL         := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
MODELS      := tb/macro_fault_pkg.sv $(wildcard models/*.v)

.PHONY: early-partition early-slice test bench units xcheck fp-tests cases \
        partition-place partition partition-vt partition-views slice-synth slice-place slice slice-grt slice-eco \
        early floorplan-check flat-timing flat-verdicts flat-timing-selftest flat-ir ir-maps scan-sim-placed scan-sim-partition scan-sim-slice scan-sim-selftest \
        xcheck-partition xcheck-slice xcheck-selftest \
        gate-bist gate-bist-selftest vt-partition vt-slice vt-placed vt-selftest slice-views handoff partition-handoff slice-handoff handoff-selftest \
        track-budget \
        signoff signoff-partition signoff-slice mutant-proofs clean

# CI
test: bench units xcheck partition-place early floorplan-check scan-sim-placed vt-placed

# FUNCTION
bench:
	signoff run signoff/attn_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_J) --out build/so/bench

cases:
	python3 model/gen_cases.py

units: fp-tests
	bash tests/partition/run.sh

fp-tests:
	bash tests/fp/run.sh

xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -gno-assertions -s xcheck_tb -o build/xcheck/xcheck.vvp $(RTL) $(MODELS) tb/xcheck_tb.sv
	vvp -n build/xcheck/xcheck.vvp | tee build/xcheck/xcheck.log
	grep -q "BENCH PASS" build/xcheck/xcheck.log
	iverilog -g2012 -gno-assertions -s xcheck_partition_tb -o build/xcheck/xcheck_partition.vvp $(RTL) $(MODELS) \
	  tb/xcheck_partition_tb.sv
	vvp -n build/xcheck/xcheck_partition.vvp | tee build/xcheck/xcheck_partition.log
	grep -q "BENCH PASS" build/xcheck/xcheck_partition.log

# FOUR-STATE RUN ON THE NETLISTS
# The same check on a level's final netlist, with the kit's Liberty functions for the cells
# and models/ for the macros. A database (.odb) or a netlist can be given for each level.
XCHECK_DIR       ?= build/xcheck
XCHECK_PARTITION ?= $(PART_FINAL)/6_final.odb
XCHECK_SLICE     ?= $(SLICE_FINAL)/6_final.odb

xcheck-partition:
	bash tests/xcheck/run.sh --out $(XCHECK_DIR)/partition --top attn_partition --netlist $(XCHECK_PARTITION)

xcheck-slice:
	bash tests/xcheck/run.sh --out $(XCHECK_DIR)/slice --top attn_slice --netlist $(XCHECK_SLICE) \
	  --partition $(XCHECK_PARTITION)

# The selftest must see the check fail on a partition whose partial emitter has lost a
# reset, on a top whose query slot flags have lost theirs, on a missing netlist and on a
# macro without a model.
xcheck-selftest:
	bash tests/xcheck/selftest.sh $(XCHECK_DIR)/selftest $(XCHECK_PARTITION) $(XCHECK_SLICE)

# MUTANT PROOFS
# Each surviving partition mutant against the RTL, in its smallest enclosing module, and
# for each module a mutant that the bench catches, which must give a trace.
MUTANT_JOBS ?= 1
mutant-proofs:
	bash tests/mutants/run.sh $(MUTANT_JOBS)

# PARTITION
partition-place:
	$(call STAGES,attn_partition,$(CURDIR)/$(PART)/3_place.odb)

partition:
	$(call STAGES,attn_partition,$(call FINISH,attn_partition))
	$(MAKE) --no-print-directory $(PART)/6_final.gds

# The threshold ECO on the routed base variant, timed on sign-off's extraction of it.
partition-vt: partition
	NUM_CORES=$(NUM_CORES) flow/vt_eco.sh attn_partition build/so/attn_partition_rc $(SIGNOFF_J)

partition-views: partition-vt
	FLOW_VARIANT=vt bash flow/views.sh attn_partition

# TOP
slice-synth:
	$(call STAGES,attn_slice,$(CURDIR)/$(SLICE)/1_2_yosys.v)

slice-place: partition-views
	$(call STAGES,attn_slice,$(CURDIR)/$(SLICE)/3_place.odb)

slice: partition-views
	$(call STAGES,attn_slice,$(call FINISH,attn_slice))
	$(MAKE) --no-print-directory $(SLICE)/6_final.gds

# The rebuild up to its global route, which the timing ECO takes.
slice-grt: partition-views
	$(call STAGES,attn_slice,$(CURDIR)/$(SLICE)/5_1_grt.odb)

# The timing ECO stage on the top's global route database (flow/eco.sh), into the eco
# variant: the top's final database. The base variant's own detailed route (make slice)
# is not needed for it.
slice-eco: slice-grt
	NUM_CORES=$(NUM_CORES) flow/eco.sh attn_slice

$(RESULTS)/%/base/6_final.gds: $(RESULTS)/%/base/6_final.def
	NUM_CORES=$(NUM_CORES) flow/orfs.sh $* do-gds

slice-views: slice-eco
	FLOW_VARIANT=eco bash flow/views.sh attn_slice

# HAND-OFF
# Each level's views in build/handoff/LEVEL, then signoff's lef check and our own checks.
# signoff cannot judge an abstract on this kit (signoff/pending), so our own abstract
# check stands in for it.
handoff: partition-handoff slice-handoff

partition-handoff: partition-views
	FLOW_VARIANT=vt NUM_CORES=$(NUM_CORES) bash flow/handoff.sh attn_partition
	signoff run signoff/attn_partition_abstract.toml --only lef -j $(SIGNOFF_J) --out build/so/abstract_partition
	bash flow/check_handoff.sh attn_partition build/handoff/attn_partition $(PART_FINAL)/6_final.gds

slice-handoff: slice-views
	FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) bash flow/handoff.sh attn_slice
	signoff run signoff/attn_slice_abstract.toml --only lef -j $(SIGNOFF_J) --out build/so/abstract_slice
	bash flow/check_handoff.sh attn_slice build/handoff/attn_slice $(PART_FINAL)/6_final.gds

# The selftest must see the hand-off checks fail on a missing SPEF, two equal mode SDC,
# a netlist without scan, an abstract that is too small, has two pins swapped or leaves
# M2 bare, and a top GDS whose partition is empty or changed.
handoff-selftest:
	bash tests/handoff/selftest.sh build/handoff-selftest

# EARLY CHECKS
early: early-partition early-slice

early-partition: partition-place
	signoff run signoff/attn_partition.toml --early $(PART)/3_place.odb -j $(SIGNOFF_J) --out build/so/early_partition

early-slice: slice-synth
	signoff run signoff/attn_slice.toml --early $(SLICE)/1_2_yosys.v -j $(SIGNOFF_J) --out build/so/early_slice

floorplan-check: partition-place
	$(FLOW) attn_partition run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl CHECK_ODB=$(CURDIR)/$(PART)/3_place.odb

# SCAN SHIFT SIMULATION
# Each level's final database by default. Any database with stitched chains can be given.
# SCAN_FLAGS=--full simulates every cell instead of the shift cone alone.
SCAN_DIR         ?= build/scan
SCAN_FLAGS       ?=
PARTITION_ODB    ?= $(PART_FINAL)/6_final.odb
PARTITION_CHAINS ?= $(PART_FINAL)/scan_chains.txt
SLICE_ODB        ?= $(SLICE_FINAL)/6_final.odb
SLICE_CHAINS     ?= $(SLICE_FINAL)/scan_chains.txt

scan-sim-partition:
	bash tests/scan/run.sh --out $(SCAN_DIR)/partition --top attn_partition \
	  --odb $(PARTITION_ODB) --chains $(PARTITION_CHAINS) --reset core_rst_n $(SCAN_FLAGS)

scan-sim-slice:
	bash tests/scan/run.sh --out $(SCAN_DIR)/slice --top attn_slice \
	  --odb $(SLICE_ODB) --chains $(SLICE_CHAINS) \
	  --partition-odb $(PARTITION_ODB) --partition-chains $(PARTITION_CHAINS) \
	  --reset core_rst_n --reset ahb_hresetn --reset trst_n $(SCAN_FLAGS)

# CI shifts through the placed partition's chains.
scan-sim-placed: partition-place
	$(MAKE) scan-sim-partition PARTITION_ODB=$(PART)/3_place.odb PARTITION_CHAINS=$(PART)/scan_chains.txt

scan-sim-selftest:
	bash tests/scan/selftest.sh $(SCAN_DIR)/selftest $(PARTITION_ODB) $(PARTITION_CHAINS)

# FLAT GATE-LEVEL BIST
# A database (.odb) or a netlist can be given for each level. GATE_ARGS go to the bench as
# plusargs, for example +verilator+rand+reset+2 for a random start.
GATE_DIR       ?= build/gates
GATE_SLICE     ?= $(SLICE_FINAL)/6_final.odb
GATE_PARTITION ?= $(PART_FINAL)/6_final.odb
GATE_ARGS      ?=

gate-bist:
	bash tests/gates/run.sh --out $(GATE_DIR)/bist --slice $(GATE_SLICE) --partition $(GATE_PARTITION) \
	  $(foreach arg,$(GATE_ARGS),--plusarg $(arg))

gate-bist-selftest:
	bash tests/gates/selftest.sh $(GATE_DIR)/selftest $(GATE_SLICE) $(GATE_PARTITION)

# THRESHOLD VOLTAGE SHARE
# SLVT cells against 28% of the logic cells, on each level's final database (VT_PARTITION,
# VT_SLICE). vt-selftest shows the check failing on the partition with every cell swapped
# to its SLVT twin.
VT_DIR       ?= build/vt
VT_PARTITION ?= $(PART_FINAL)/6_final.odb
VT_SLICE     ?= $(SLICE_FINAL)/6_final.odb
VT_CHECK      = VT_ODB=$(2) VT_REPORT=$(VT_DIR)/$(1).rpt $(3) \
                openroad -no_splash -threads 1 -exit flow/check_vt.tcl > $(VT_DIR)/$(1).log 2>&1

vt-partition:
	mkdir -p $(VT_DIR) && rm -f $(VT_DIR)/attn_partition.rpt
	$(call VT_CHECK,attn_partition,$(VT_PARTITION)) || { cat $(VT_DIR)/attn_partition.log; exit 1; }
	cat $(VT_DIR)/attn_partition.rpt

vt-slice:
	mkdir -p $(VT_DIR) && rm -f $(VT_DIR)/attn_slice.rpt
	$(call VT_CHECK,attn_slice,$(VT_SLICE)) || { cat $(VT_DIR)/attn_slice.log; exit 1; }
	cat $(VT_DIR)/attn_slice.rpt

# CI counts the placed partition and sees the check fail.
vt-placed: partition-place
	$(MAKE) vt-partition vt-selftest VT_PARTITION=$(PART)/3_place.odb

vt-selftest:
	mkdir -p $(VT_DIR) && rm -f $(VT_DIR)/selftest.rpt
	! $(call VT_CHECK,selftest,$(VT_PARTITION),VT_BREAK=1)
	grep -q "^note VT_BREAK: [1-9]" $(VT_DIR)/selftest.rpt
	grep -q "^vt FAIL" $(VT_DIR)/selftest.rpt
	@echo "vt-selftest PASS: the check fails with every cell swapped to SLVT"

# TRACK BUDGET
# Nets that cross each cut of the bands and the control end's passage, against the
# horizontal tracks left there after the power grid. BUDGET_SOURCE is guides, wires or
# pins; by default the detailed route if the database has one, else the guides, else
# the pins.
BUDGET_ODB    ?= $(SLICE)/5_1_grt.odb
BUDGET_REPORT ?= build/budget/track_budget.rpt
BUDGET_SOURCE ?= auto

track-budget:
	mkdir -p $(dir $(BUDGET_REPORT)) && rm -f $(BUDGET_REPORT)
	BUDGET_ODB=$(BUDGET_ODB) BUDGET_REPORT=$(BUDGET_REPORT) BUDGET_SOURCE=$(BUDGET_SOURCE) \
	  openroad -no_splash -threads 1 -exit flow/track_budget.tcl > $(BUDGET_REPORT).log 2>&1 \
	  || { tail -5 $(BUDGET_REPORT).log; exit 1; }
	sed -n '/^NORTH BAND/,/^CELLS IN/p' $(BUDGET_REPORT) | head -60

# SIGN-OFF
# The sign-off command at both levels, then the project's own checks that it does not make.
# The top's run reads the partition's report (its power check), which the partition's
# run empties while it runs, and each top run needs up to about 15 GB, so the two levels
# run one after the other even under make -j (release 1.0's first run, record T26).
signoff:
	$(MAKE) signoff-partition
	$(MAKE) signoff-slice
	$(MAKE) flat-timing flat-ir ir-maps scan-sim-partition scan-sim-slice gate-bist xcheck-partition xcheck-slice \
	  vt-partition vt-slice

# FLAT TIMING
# The top with the partition's netlist in each instance, from both levels' sign-off output,
# one corner and mode a session. Sessions run in parallel under make -j. Only a report
# with the line "verdict PASS" passes, so a missing report or one without a verdict fails.
FLAT_CORNERS   ?= slow fast
FLAT_MODES     ?= func shift capture bist
FLAT_DIR       ?= build/flat
FLAT_SDC       ?= constraints/attn_slice.sdc
PARTITION_SO   ?= build/so/attn_partition
SLICE_SO       ?= build/so/attn_slice
FLAT_SESSIONS   = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner).$(mode)))

flat-timing:
	mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.txt
	$(MAKE) $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.rpt)
	$(MAKE) flat-verdicts

$(FLAT_DIR)/%.rpt:
	mkdir -p $(@D)
	FLAT_CORNER=$(basename $*) FLAT_MODE=$(subst .,,$(suffix $*)) FLAT_PARTITION=$(CURDIR)/$(PARTITION_SO) \
	  FLAT_SLICE=$(CURDIR)/$(SLICE_SO) FLAT_SDC=$(CURDIR)/$(FLAT_SDC) FLAT_REPORT=$(CURDIR)/$@ \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  sta -no_splash -exit flow/flat_sta.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLAT_DIR)/$*.log; exit 1; }
	sed -n '1,/^verdict/p' $@

flat-verdicts:
	@status=0; for session in $(FLAT_SESSIONS); do \
	  verdict=$$(grep '^verdict ' $(FLAT_DIR)/$$session.rpt 2>/dev/null); \
	  echo "$$session $${verdict:-no verdict}"; \
	  [ "$$verdict" = "verdict PASS" ] || status=1; \
	done; exit $$status

# The selftest must see flat timing fail on a missing SPEF, on an SDC that leaves the port
# result_valid unconstrained, on one that ends a path at the port's driver and then cuts
# it, so that a pin with a load is left unconstrained, and on a report that is missing or
# has no verdict line.
FLAT_SELFTEST  ?= build/flat-selftest
flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)/slice/layout $(FLAT_SELFTEST)/missing
	ln -s $(CURDIR)/$(SLICE_SO)/layout/final.v $(FLAT_SELFTEST)/slice/layout/final.v
	! $(MAKE) $(FLAT_SELFTEST)/missing/slow.func.rpt FLAT_DIR=$(FLAT_SELFTEST)/missing SLICE_SO=$(FLAT_SELFTEST)/slice
	test ! -e $(FLAT_SELFTEST)/missing/slow.func.rpt
	grep -q "^Error" $(FLAT_SELFTEST)/missing/slow.func.log
	printf 'source $(CURDIR)/$(FLAT_SDC)\nset_false_path -to [get_ports result_valid]\n' > $(FLAT_SELFTEST)/open_port.sdc
	$(MAKE) $(FLAT_SELFTEST)/open/slow.func.rpt FLAT_DIR=$(FLAT_SELFTEST)/open FLAT_SDC=$(FLAT_SELFTEST)/open_port.sdc
	grep -qx "result_valid" $(FLAT_SELFTEST)/open/slow.func.unconstrained.txt
	grep -q "^verdict FAIL.*unconstrained" $(FLAT_SELFTEST)/open/slow.func.rpt
	printf '%s\n' 'source $(CURDIR)/$(FLAT_SDC)' \
	  'set driver [get_pins -of_objects [get_nets result_valid] -filter "direction == output"]' \
	  'set_max_delay 1 -to $$driver' 'set_false_path -to $$driver' \
	  'set file [open $(CURDIR)/$(FLAT_SELFTEST)/cut_driver.txt w]' 'puts $$file [get_full_name $$driver]' 'close $$file' \
	  > $(FLAT_SELFTEST)/cut_port.sdc
	$(MAKE) $(FLAT_SELFTEST)/cut/slow.func.rpt FLAT_DIR=$(FLAT_SELFTEST)/cut FLAT_SDC=$(FLAT_SELFTEST)/cut_port.sdc
	grep -qxf $(FLAT_SELFTEST)/cut_driver.txt $(FLAT_SELFTEST)/cut/slow.func.unconstrained.txt
	! grep -qxf $(FLAT_SELFTEST)/cut_driver.txt $(FLAT_SELFTEST)/cut/slow.func.unloaded.txt
	grep -q "^verdict FAIL.*unconstrained" $(FLAT_SELFTEST)/cut/slow.func.rpt
	mkdir -p $(FLAT_SELFTEST)/gate
	printf 'verdict PASS\n' > $(FLAT_SELFTEST)/gate/slow.func.rpt
	$(MAKE) flat-verdicts FLAT_DIR=$(FLAT_SELFTEST)/gate FLAT_CORNERS=slow FLAT_MODES=func
	: > $(FLAT_SELFTEST)/gate/slow.shift.rpt
	! $(MAKE) flat-verdicts FLAT_DIR=$(FLAT_SELFTEST)/gate FLAT_CORNERS=slow FLAT_MODES="func shift"
	! $(MAKE) flat-verdicts FLAT_DIR=$(FLAT_SELFTEST)/gate FLAT_CORNERS=slow FLAT_MODES="func bist"
	@echo "flat-timing-selftest PASS"

# FLAT IR
# The top's drop over each partition plus the partition's own, from both levels' sign-off
# IR runs (0.7 V at TT), against 2.4% at the power virus.
FLAT_IR_LIMIT ?= 2.4
flat-ir:
	python3 flow/flat_ir.py $(PARTITION_SO) $(SLICE_SO) $(SLICE_FINAL)/6_final.def 0.7 $(FLAT_IR_LIMIT)

# IR MAPS
# A map of each rail for the partition, the top and the flat slice from both levels' sign-off
# IR runs, and the peaks against 3% at 1.25 times the power virus in ir_peaks.txt.
# IR_LEVELS can name fewer levels. Every input of a named level must be there, and the top
# and flat levels also read the partition's run.
IR_DIR    ?= build/ir
IR_LEVELS ?= partition slice flat
ir-maps:
	python3 flow/ir_maps.py --partition $(PARTITION_SO) --slice $(SLICE_SO) --levels "$(IR_LEVELS)" --out $(IR_DIR)

signoff-partition: partition-vt
	signoff run signoff/attn_partition.toml -D variant=vt -j $(SIGNOFF_J) --out build/so/attn_partition

signoff-slice: slice-eco
	signoff run signoff/attn_slice.toml -D variant=eco -j $(SIGNOFF_J) --out build/so/attn_slice

clean:
	rm -rf build/*
