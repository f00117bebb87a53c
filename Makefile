SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# SETTINGS
THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD := build/nsb
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
PYTHON ?= python3
OPENROAD := openroad -no_init -no_splash -exit
RTL_FILES := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export FLOW_DIR := flow
export BUILD_DIR := $(BUILD)
export THREADS
export RTL_FILES
export CLOCK_PERIOD_PS := 1111
export FUNC_SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc
export GPL_TIMING_DRIVEN ?= 1

COMMON := flow/setup.tcl flow/report.tcl
EARLY_DB ?= $(BUILD)/3_1_global.odb
CHECK_DB ?= $(BUILD)/3_1_global.odb

.PHONY: all ci synth floorplan global place cts grt grt-report route final eco vt gds views ci-flow early \
	check-floorplan check-constraints check-cases signoff model clean FORCE \
	ci-signoff ci-model

all: final gds

# INPUT HASHES
# A stage's stamp holds the hash of its inputs and settings. The stamp is
# rewritten only when the hash changes, so a file that is merely touched
# rebuilds nothing.
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Run one OpenROAD stage with its log.
define run_stage
	@mkdir -p $(LOGS)
	$(3) $(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log
endef

# SYNTHESIS
$(STAMPS)/synth: $(RTL_FILES) flow/synth.tcl flow/setup.tcl FORCE
	$(call hash_inputs,$(CLOCK_PERIOD_PS) $(RTL_FILES))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log

synth: $(BUILD)/1_synth.v

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(STAMPS)/floorplan: $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(COMMON) FORCE
	$(call hash_inputs)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

floorplan: $(BUILD)/2_floorplan.odb

# GLOBAL PLACEMENT AND SCAN STITCHING
$(STAMPS)/global: $(BUILD)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(FUNC_SDC) $(COMMON) FORCE
	$(call hash_inputs,$(GPL_TIMING_DRIVEN))

$(BUILD)/3_1_global.odb: $(STAMPS)/global
	$(call run_stage,flow/global_place.tcl,3_1_global)

global: $(BUILD)/3_1_global.odb

# REPAIR AND DETAILED PLACEMENT
$(STAMPS)/place: $(BUILD)/3_1_global.odb flow/place.tcl flow/load_groups.tcl $(FUNC_SDC) $(COMMON) FORCE
	$(call hash_inputs)

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run_stage,flow/place.tcl,3_place)

place: $(BUILD)/3_place.odb

# CLOCK TREE
$(STAMPS)/tree: $(BUILD)/3_place.odb flow/cts.tcl flow/clock_gate_split.tcl flow/clock_trunk.tcl flow/scan_reorder.tcl flow/cts_clocks.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(BUILD)/4_1_tree.odb: $(STAMPS)/tree
	$(call run_stage,flow/cts.tcl,4_1_tree)

# DOMAIN BALANCE AND REPAIR ON THE TREE
# The balance is measured at the slow corner alone. Setup is repaired with
# both corners, hold at the fast corner alone, setup again at the slow
# corner alone (hold_repair.tcl gives the reason), and hold once more at the
# fast corner. In pass-12 the second setup session upsized an SRAM address
# buffer to SLVT and left that input 20 ps short of hold at FF.
$(STAMPS)/cts: $(BUILD)/4_1_tree.odb flow/balance.tcl flow/cts_repair.tcl flow/clock_balance.tcl flow/hold_repair.tcl \
		flow/setup_recheck.tcl flow/corner_report.tcl $(FUNC_SDC) $(COMMON) FORCE
	$(call hash_inputs)

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call run_stage,flow/balance.tcl,4_1_balanced)
	$(call run_stage,flow/cts_repair.tcl,4_2_setup)
	$(call run_stage,flow/hold_repair.tcl,4_3_hold,REPAIR_IN=4_2_setup REPAIR_OUT=4_3_hold)
	$(call run_stage,flow/setup_recheck.tcl,4_4_setup,REPAIR_IN=4_3_hold REPAIR_OUT=4_4_setup)
	$(call run_stage,flow/hold_repair.tcl,4_cts,REPAIR_IN=4_4_setup REPAIR_OUT=4_cts)
	$(call run_stage,flow/corner_report.tcl,4_cts.slow,REPORT_IN=4_cts REPORT_CORNER=slow)

cts: $(BUILD)/4_cts.odb

# GLOBAL ROUTING AND REPAIR
# Setup is repaired on the global routes with both corners loaded. Hold is
# then repaired on the global routes' parasitics (flow/grt_hold.tcl): on
# placement estimates pass-12's hold at FF read -20 ps and on its routed
# wires -138.6 ps. Hold within each clock is repaired with both corners
# loaded, so that setup at SS guards each buffer, hold on the crossings at
# the fast corner alone, hold on the inputs in the shift mode at the fast
# corner alone, then setup and slew at the slow corner alone, where
# each data net still over the slew margin is split by the positions of its
# loads (flow/load_groups.tcl).
$(STAMPS)/grt: $(BUILD)/4_cts.odb flow/route.tcl flow/clock_routes.tcl $(FUNC_SDC) $(COMMON) FORCE
	$(call hash_inputs)

$(BUILD)/5_1_repaired.odb: $(STAMPS)/grt
	$(call run_stage,flow/route.tcl,5_1_grt)

$(STAMPS)/grt_hold: $(BUILD)/5_1_repaired.odb flow/grt_hold.tcl flow/net_names.tcl flow/load_groups.tcl flow/clock_balance.tcl flow/clock_routes.tcl $(FUNC_SDC) $(SHIFT_SDC) $(COMMON) FORCE
	$(call hash_inputs)

$(BUILD)/5_2_repaired.odb: $(STAMPS)/grt_hold
	$(call run_stage,flow/grt_hold.tcl,5_2_1_hold,GRT_STEP=both GRT_IN=5_1_repaired GRT_OUT=5_2_1_hold)
	$(call run_stage,flow/grt_hold.tcl,5_2_2_cross,GRT_STEP=fast GRT_IN=5_2_1_hold GRT_OUT=5_2_2_cross)
	$(call run_stage,flow/grt_hold.tcl,5_2_3_shift,GRT_STEP=shift GRT_IN=5_2_2_cross GRT_OUT=5_2_3_shift)
	$(call run_stage,flow/grt_hold.tcl,5_2_repaired,GRT_STEP=slow GRT_IN=5_2_3_shift GRT_OUT=5_2_repaired)

grt: $(BUILD)/5_2_repaired.odb

# Hold at the fast corner on the global routes of the repaired database, a
# report alone. It stays off the way to the detailed route, which it would
# hold up by about ten minutes.
grt-report: $(BUILD)/5_2_repaired.odb
	$(call run_stage,flow/grt_hold.tcl,5_2_repaired.fast,GRT_STEP=report GRT_IN=5_2_repaired)

# DETAILED ROUTING
$(STAMPS)/route: $(BUILD)/5_2_repaired.odb flow/detail_route.tcl flow/route_steps.tcl flow/sized_free.c flow/memory_watch.sh $(FUNC_SDC) $(COMMON) FORCE
	$(call hash_inputs,$(ROUTE_THREADS) $(ROUTE_MALLOC))

# The router's memory does not depend on its thread count (runs/route-3.rst),
# so it takes the machine, at a fixed count so that the stage repeats
# exactly. It runs under jemalloc (Debian's libjemalloc2), which hands each
# batch of workers' memory back when the batch ends. Under glibc the second
# iteration outgrew the first and passed 45 GB (pass-12). Pass-11's end step
# met a corrupted instance name under jemalloc (DRT-0297). A probe found
# sized deletes with a wrong size while the session read the libraries, so
# flow/sized_free.c frees every block by jemalloc's own record of it. The
# watch stops the router before the machine's memory runs out.
ROUTE_THREADS := 14
ROUTE_MEMORY_GB ?= 45
ROUTE_MALLOC := jemalloc sized_free
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

$(BUILD)/sized_free.so: flow/sized_free.c
	@mkdir -p $(BUILD)
	gcc -O2 -Wall -shared -fPIC -o $@ $<

# The library is an order-only prerequisite: its source is among the
# stamp's inputs, so a fresh checkout's new file dates redo no route.
$(BUILD)/5_route.odb: $(STAMPS)/route | $(BUILD)/sized_free.so
	@test -f $(JEMALLOC) || { echo "detailed routing needs $(JEMALLOC) (Debian package libjemalloc2)"; exit 1; }
	@mkdir -p $(LOGS)
	@rm -f $(BUILD)/5_route.written.odb
	THREADS=$(ROUTE_THREADS) flow/memory_watch.sh $(LOGS)/5_route.memory $(ROUTE_MEMORY_GB) \
	  env LD_PRELOAD="$(abspath $(BUILD)/sized_free.so) $(JEMALLOC)" $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_route.log; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^detail route: database written' $(LOGS)/5_route.log; then \
	  echo "route: the router exited with status $$status after writing the database, which is kept"; status=0; \
	fi; \
	[ $$status -eq 0 ] && mv $(BUILD)/5_route.written.odb $@

route: $(BUILD)/5_route.odb

# TIMING ECO ON THE ROUTED DATABASE
# Hold is repaired at the fast corner alone, then setup at the slow corner
# alone, each on parasitics extracted from the routed wires. A session with
# nothing to repair passes its database on unchanged. One that changes cells
# routes the whole block again, since the router does not start from the
# kept wires (runs/eco-1.rst), so it runs as the route stage does.
$(STAMPS)/eco: $(BUILD)/5_route.odb flow/eco.tcl flow/route_steps.tcl flow/sized_free.c flow/memory_watch.sh $(FUNC_SDC) $(COMMON) FORCE
	$(call hash_inputs,$(ROUTE_THREADS) $(ROUTE_MALLOC))

define run_eco
	ECO_CORNER=$(1) ECO_IN=$(2) ECO_OUT=$(3) THREADS=$(ROUTE_THREADS) \
	  flow/memory_watch.sh $(LOGS)/$(3).memory $(ROUTE_MEMORY_GB) \
	  env LD_PRELOAD="$(abspath $(BUILD)/sized_free.so) $(JEMALLOC)" $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/$(3).log
endef

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco | $(BUILD)/sized_free.so
	@mkdir -p $(LOGS)
	$(call run_eco,fast,5_route,5_3_1_hold)
	$(call run_eco,slow,5_3_1_hold,5_3_eco)

eco: $(BUILD)/5_3_eco.odb

# FILL AND FINAL DATABASE
# The final stage takes the routed database as it stands (ECO = 0, the
# default) or after the ECO stage (ECO = 1). Each ECO session that changes
# a cell routes the whole block again, about 70 minutes and 39 GB, so two
# of them would take a whole make signoff past the time of one session
# on this machine; hold is repaired on the global routes instead.
ECO ?= 0
ifeq ($(ECO),1)
VT_IN := 5_3_eco
else
VT_IN := 5_route
endif

# THRESHOLD-VOLTAGE ECO
# The kit's flavours of a cell share outline, pins and obstructions, so a
# routed cell is swapped for its twin without placement or routing: faster
# twins on the paths that miss setup at SS, then slower ones on the paths
# that miss hold at FF, then at TT and SS, where setup at SS allows. Hold
# is listed in func and in shift, each mode with its own constraints. Each
# session has its corner alone; the last two report hold at FF in each
# mode (flow/vt_eco.tcl, runs/eco-2.rst, runs/hold-1.rst).
$(STAMPS)/vt: $(BUILD)/$(VT_IN).odb flow/vt_eco.tcl $(FUNC_SDC) $(SHIFT_SDC) $(COMMON) FORCE
	$(call hash_inputs,$(VT_IN))

define run_vt
	VT_STEP=$(1) VT_CORNER=$(2) VT_IN=$(3) VT_OUT=$(4) VT_MODE=$(5) VT_SPEF=5_4_vt $(OPENROAD) flow/vt_eco.tcl 2>&1 | tee $(LOGS)/$(4).log

endef

$(BUILD)/5_4_vt.odb: $(STAMPS)/vt
	@mkdir -p $(LOGS)
	$(call run_vt,extract,slow,$(VT_IN),5_4_0_extract,func)
	$(call run_vt,setup,slow,$(VT_IN),5_4_1_setup,func)
	$(call run_vt,hold,fast,5_4_1_setup,5_4_1_setup.fast,func)
	$(call run_vt,hold,fast,5_4_1_setup,5_4_1_setup.fast.shift,shift)
	$(call run_vt,guard,slow,5_4_1_setup,5_4_2_hold,func)
	$(call run_vt,hold,typical,5_4_2_hold,5_4_2_hold.typical,func)
	$(call run_vt,hold,typical,5_4_2_hold,5_4_2_hold.typical.shift,shift)
	$(call run_vt,guard,slow,5_4_2_hold,5_4_vt,func)
	$(call run_vt,report,fast,5_4_vt,5_4_vt.fast,func)
	$(call run_vt,report,fast,5_4_vt,5_4_vt.fast.shift,shift)

vt: $(BUILD)/5_4_vt.odb

FINAL_IN := 5_4_vt

$(STAMPS)/final: $(BUILD)/$(FINAL_IN).odb flow/finish.tcl flow/net_names.tcl $(FUNC_SDC) $(COMMON) FORCE
	$(call hash_inputs,$(FINAL_IN))

$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run_stage,flow/finish.tcl,6_final,FINAL_IN=$(FINAL_IN))

final: $(BUILD)/6_final.odb

# GDS
# KLayout streams the final DEF with the kit's cell GDS. The fakeram
# macros have no layout, so their cells stay empty in the stream.
$(STAMPS)/gds: $(BUILD)/6_final.odb FORCE
	$(call hash_inputs)

$(BUILD)/final.gds: $(STAMPS)/gds
	@mkdir -p $(LOGS) $(BUILD)/klayout
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(BUILD)/klayout/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout/nsb.lyt \
	  --lef-files $(BUILD)/klayout/tech.lef \
	    $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	  --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=nsb -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd layer_map= \
	  -rd out_file=$(BUILD)/final.gds -rd tech_file=$(BUILD)/klayout/nsb.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/final_gds.log

gds: $(BUILD)/final.gds

# HAND-OFF VIEWS
# One session a corner writes that corner's SPEF and timing model, since a
# model written with several corners loaded takes the slow clock-to-output.
# The slow session also writes the netlists and the abstract. One session a
# mode then writes the mode's constraints as they stand on the routed tree.
export MODEL_SDC := constraints/model.sdc
VIEWS_DB ?= $(BUILD)/6_final.odb
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_THREADS := 4
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/nsb_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/nsb_$(mode).sdc)
VIEW_SESSION = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEW_THREADS)

.PHONY: view-files check-views check-views-cases

views: $(VIEWS_DIR)/nsb.gds view-files

view-files: $(VIEW_FILES)

$(VIEWS_DIR)/nsb.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(STAMPS)/views: $(VIEWS_DB) flow/views.tcl flow/views_sdc.tcl $(MODEL_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(COMMON) FORCE
	$(call hash_inputs,$(VIEWS_DB) $(VIEWS_DIR))

$(VIEWS_DIR)/nsb_%.lib: $(STAMPS)/views
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	VIEW_CORNER=$* $(VIEW_SESSION) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(VIEWS_DIR)/nsb_%.sdc: $(VIEWS_DIR)/nsb_slow.lib
	VIEW_MODE=$* $(VIEW_SESSION) $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_$*.log

# The abstract against the netlist and the pin map, then each corner's
# model against the block's own timing from the netlist and SPEF.
check-views: $(VIEW_FILES)
	@failed=0; \
	for part in abstract $(VIEW_CORNERS); do \
	  VIEWS_CHECK=$$part $(VIEW_SESSION) $(OPENROAD) checks/views_check.tcl > $(VIEWS_DIR)/check_$$part.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL) |^note:|^views_check:' $(VIEWS_DIR)/check_$$part.log; \
	done; \
	[ $$failed -eq 0 ]

# Each case damages a copy of the views in one way, and the check must fail
# on it with the line that the case names.
check-views-cases: $(VIEW_FILES)
	@failed=0; \
	for case in tests/cases/views_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  work=$(VIEWS_DIR)/cases/$$name; \
	  part=$$(sed -n 's/^# part: //p' $$case); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$work; mkdir -p $$work; \
	  if ! CASE_IN=$(VIEWS_DIR) CASE_OUT=$$work tclsh $$case > $$work.log 2>&1; then \
	    echo "$$name: could not build the bad input"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if VIEWS_CHECK=$$part VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$$work THREADS=$(VIEW_THREADS) \
	      $(OPENROAD) checks/views_check.tcl >> $$work.log 2>&1; then \
	    echo "$$name: the check passed a bad input"; failed=$$((failed + 1)); \
	  elif ! grep -q -- "$$expected" $$work.log; then \
	    echo "$$name: failed without '$$expected' (see $$work.log)"; failed=$$((failed + 1)); \
	  else \
	    echo "$$name: rejected as expected"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# CHECKS
# The placed design against the floorplan and scan targets, and each mode's
# SDC for names that match nothing and endpoints left unconstrained.
check-floorplan: $(CHECK_DB)
	@mkdir -p $(LOGS)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-constraints: $(CHECK_DB)
	@mkdir -p $(LOGS)
	CHECK_DB=$(CHECK_DB) CHECK_SDC=$(FUNC_SDC) $(OPENROAD) flow/check_constraints.tcl 2>&1 | tee $(LOGS)/check_constraints_func.log
	CHECK_DB=$(CHECK_DB) CHECK_SDC=$(SHIFT_SDC) $(OPENROAD) flow/check_constraints.tcl 2>&1 | tee $(LOGS)/check_constraints_shift.log

# Each case damages a copy of the placed database, or the SDC, in one way,
# and the check must fail on it with the message that the case names.
check-cases: $(BUILD)/3_1_global.odb
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/floorplan_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  bad=$(BUILD)/cases/$$name.odb; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  CASE_IN=$(BUILD)/3_1_global.odb CASE_OUT=$$bad $(OPENROAD) $$case > $(BUILD)/cases/$$name.make.log 2>&1 \
	    || { echo "$$name: could not build the bad input"; exit 1; }; \
	  if CHECK_DB=$$bad $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad floorplan"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $(BUILD)/cases/$$name.log || { echo "$$name: failed without '$$expected'"; exit 1; }; \
	  echo "$$name: rejected as expected"; \
	done
	@for case in tests/cases/constraints_*.sdc; do \
	  name=$$(basename $$case .sdc); \
	  if CHECK_DB=$(BUILD)/3_1_global.odb CHECK_SDC=$$case $(OPENROAD) flow/check_constraints.tcl > $(BUILD)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad SDC"; exit 1; \
	  fi; \
	  echo "$$name: rejected as expected"; \
	done

early: $(EARLY_DB)
	signoff run signoff/nsb.toml --early $(EARLY_DB)

# CI places for routability alone to stay well inside its time. The SDC
# checks of the early run (names, endpoints, budgets) cover what
# check-constraints does, which takes minutes a mode at this size.
ci-flow:
	$(MAKE) check-floorplan early GPL_TIMING_DRIVEN=0 CHECK_DB=$(BUILD)/3_1_global.odb EARLY_DB=$(BUILD)/3_1_global.odb

# CI on every landing: the lock, the design, the bench, its coverage and mutants, the reference
# model's tests, then the flow through global placement with its checks.
# The three steps share nothing, so they run side by side: the flow's
# synthesis and placement take about as long as the sign-off checks, and
# in turn they took 13 to 19 minutes. Each step's log is printed whole
# when all have ended.
CI_STEPS := ci-signoff ci-model ci-flow
CI_LOGS := build/ci

ci:
	@mkdir -p $(CI_LOGS)
	@for step in $(CI_STEPS); do \
	  rm -f $(CI_LOGS)/$$step.status; \
	  { $(MAKE) $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status; } & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; cat $(CI_LOGS)/$$step.log; \
	  status=$$(cat $(CI_LOGS)/$$step.status 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$step failed ($$status)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-signoff:
	signoff run signoff/nsb.toml --only lock,design,bench,coverage,mutants

ci-model:
	cd model && $(PYTHON) -m unittest -v

# SIGN-OFF
# The sign-off command first, then the project's own checks of what it does
# not measure, then the hand-off views and their check. Every part runs even
# when an earlier one fails.
# The sign-off run records its figures in runs/signoff.csv. The project's
# own checks and the views run beside it, since the sign-off run's routing
# and rtl checks take most of its 2 h 21 min (pass-12).
signoff: final gds
	@status=0; \
	signoff run signoff/nsb.toml --record > $(LOGS)/signoff.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) checks || status=1; \
	$(MAKE) check-clock CLOCK_SPEF=$(BUILD)/6_final.spef || status=1; \
	$(MAKE) views check-views || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(LOGS)/signoff.log; \
	exit $$status

model:
	$(MAKE) -C model

# OWN CHECKS
include checks/clock.mk
include checks/checks.mk

clean:
	rm -rf $(BUILD)

FORCE:
