# Kirkbean-CORR build

THREADS ?= 4
BUILD ?= build/flow
DESIGN ?= design.json
SDC ?= constraints/kirkbean_corr.sdc
export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(BUILD)
export QT_QPA_PLATFORM := offscreen
export SDC_FILE := $(SDC)

LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
TIMED = /usr/bin/time -a -o $(LOGS)/times.txt -f '$@ %e s'

.PHONY: synth floorplan pdn scan global_place place flow-ci check-floorplan clean-flow
.DELETE_ON_ERROR:

# Input stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a
# fresh checkout of the same sources does not rerun a stage whose outputs are already built.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["inc"] or []))' 2>/dev/null)

define input_stamp
$(shell mkdir -p $(STAMPS) && \
  hash=$$( { echo '$(2)'; cat $(1) /dev/null; } | sha256sum | cut -c1-64 ) && \
  { [ "$$hash" = "$$(cat $(STAMPS)/$(3) 2>/dev/null)" ] || echo $$hash > $(STAMPS)/$(3); } && \
  echo $(STAMPS)/$(3))
endef

SYNTH_STAMP := $(call input_stamp,flow/synth.tcl flow/platform.tcl $(RTL_FILES),$(RTL_FILES) $(RTL_INCLUDES),synth)
FLOORPLAN_STAMP := $(call input_stamp,flow/floorplan.tcl flow/platform.tcl,,floorplan)
PDN_STAMP := $(call input_stamp,flow/pdn.tcl flow/platform.tcl,,pdn)
SCAN_STAMP := $(call input_stamp,flow/scan.tcl flow/platform.tcl,,scan)
GLOBAL_PLACE_STAMP := $(call input_stamp,flow/global_place.tcl flow/scan_stitch.tcl flow/platform.tcl $(SDC),,global_place)
PLACE_STAMP := $(call input_stamp,flow/place.tcl flow/platform.tcl $(SDC),,place)
CHECK_STAMP := $(call input_stamp,flow/ci_checks.tcl scripts/check_floorplan.tcl flow/platform.tcl $(SDC),,check)

# Stages
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb

$(BUILD)/synth.v: $(SYNTH_STAMP)
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN)"; exit 1; }
	mkdir -p $(LOGS) $(BUILD)/reports
	printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl.f
	printf '%s\n' $(RTL_INCLUDES) > $(BUILD)/rtl.inc
	$(TIMED) yosys -c flow/synth.tcl -l $(LOGS)/synth.log > /dev/null

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(FLOORPLAN_STAMP)
	$(TIMED) $(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(PDN_STAMP)
	$(TIMED) $(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl > /dev/null

$(BUILD)/scan.odb: $(BUILD)/pdn.odb $(SCAN_STAMP)
	$(TIMED) $(OPENROAD) -log $(LOGS)/scan.log flow/scan.tcl > /dev/null

$(BUILD)/global_place.odb: $(BUILD)/scan.odb $(GLOBAL_PLACE_STAMP)
	$(TIMED) $(OPENROAD) -log $(LOGS)/global_place.log flow/global_place.tcl > /dev/null

$(BUILD)/place.odb: $(BUILD)/global_place.odb $(PLACE_STAMP)
	$(TIMED) $(OPENROAD) -log $(LOGS)/place.log flow/place.tcl > /dev/null

# CI: the flow through global placement, then the constraint, macro and supply checks in
# both modes and the floorplan check
flow-ci: $(BUILD)/global_place.odb $(CHECK_STAMP)
	SIGNOFF_MODE=func $(OPENROAD) -log $(LOGS)/ci_func.log flow/ci_checks.tcl
	SIGNOFF_MODE=shift $(OPENROAD) -log $(LOGS)/ci_shift.log flow/ci_checks.tcl
	CHECK_DB=$(BUILD)/global_place.odb $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/place.odb
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)

# Clock tree, routing and finish
PYTHON_EXE ?= python3
CTS_STAMP := $(call input_stamp,flow/cts.tcl flow/clock_slew.tcl flow/eco_split.tcl flow/scan_reorder.tcl flow/modes.tcl flow/platform.tcl $(SDC),,cts)
ROUTE_STAMP := $(call input_stamp,flow/route.tcl flow/eco_split.tcl flow/clock_slew.tcl flow/modes.tcl flow/platform.tcl $(SDC),,route)
SWAP_STAMP := $(call input_stamp,flow/eco_swap.tcl flow/clock_slew.tcl flow/modes.tcl flow/platform.tcl $(SDC),,eco_swap)
ECO_STAMP := $(call input_stamp,flow/eco.tcl flow/eco_route.tcl flow/eco_split.tcl flow/eco_swap.tcl flow/clock_slew.tcl flow/modes.tcl flow/platform.tcl $(SDC),,eco)
FINISH_STAMP := $(call input_stamp,flow/finish.tcl flow/platform.tcl $(SDC),,finish)
GDS_STAMP := $(call input_stamp,flow/stream_gds.py,,gds)

.PHONY: cts route eco-swap eco finish

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco-swap: $(BUILD)/eco_swap.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb $(BUILD)/final.gds

$(BUILD)/cts.odb: $(BUILD)/place.odb $(CTS_STAMP)
	$(TIMED) $(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl > /dev/null

$(BUILD)/route.odb: $(BUILD)/cts.odb $(ROUTE_STAMP)
	$(TIMED) $(OPENROAD) -log $(LOGS)/route.log flow/route.tcl > /dev/null

$(BUILD)/eco_swap.odb: $(BUILD)/route.odb $(SWAP_STAMP)
	SWAP_INPUT=route SWAP_OUTPUT=eco_swap $(TIMED) $(OPENROAD) -log $(LOGS)/eco_swap.log flow/eco_swap.tcl > /dev/null

# The wire ECO runs only when the swaps leave a miss; otherwise the swapped block passes
# through. After the ECO's whole-block route the swaps run once more.
$(BUILD)/eco.odb: $(BUILD)/eco_swap.odb $(ECO_STAMP)
	if grep -qx 'Misses left after swaps: 0' $(BUILD)/reports/eco_swap.txt; then \
	  echo 'No wire ECO: the swap stage left no miss' > $(BUILD)/reports/eco.txt && \
	  cp $(BUILD)/eco_swap.odb $@; \
	else \
	  $(TIMED) $(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl > /dev/null && \
	  $(TIMED) $(OPENROAD) -log $(LOGS)/eco_route.log flow/eco_route.tcl > /dev/null && \
	  SWAP_INPUT=eco_routed SWAP_OUTPUT=eco $(TIMED) $(OPENROAD) -log $(LOGS)/eco_swap_after_eco.log flow/eco_swap.tcl > /dev/null; \
	fi

$(BUILD)/final.odb: $(BUILD)/eco.odb $(FINISH_STAMP)
	$(TIMED) $(OPENROAD) -log $(LOGS)/finish.log flow/finish.tcl > /dev/null

$(BUILD)/final.gds: $(BUILD)/final.odb $(GDS_STAMP)
	$(TIMED) $(PYTHON_EXE) flow/stream_gds.py $(BUILD)/final.def $@ > $(LOGS)/gds.log

# Hand-off views of the finished block: Liberty at SS, TT and FF with the derates, late and
# early (a session per corner), the LEF abstract, the netlist, the constraints of both modes
# as timed, copies of the GDS and SPEF and a manifest
VIEWS ?= build/views
.PHONY: views check-views
views: $(BUILD)/final.odb $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	for corner in ss tt ff; do \
	  VIEW_KIND=liberty VIEW_CORNER=$$corner VIEW_MODE=func VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(VIEWS)/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done
	for mode in func shift; do \
	  VIEW_KIND=constraints VIEW_CORNER=tt VIEW_MODE=$$mode VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(VIEWS)/views_$$mode.log flow/views.tcl > /dev/null || exit 1; \
	done

# The views read back against the finished layout and its own timing at SS and FF; it
# builds nothing, so the views and the finished block must be there
check-views:
	VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(VIEWS)/check_views.log scripts/check_views.tcl

# Standard-cell power at TT from gate-level runs of the bench, with the extraction when SPEF
# names one and wire estimates from placement otherwise
NETLIST ?= $(BUILD)/place.odb
SPEF ?=
POWER ?= build/power
.PHONY: power
power: $(NETLIST) $(SPEF)
	scripts/power_sim.sh $(NETLIST) $(POWER)
	NETLIST=$(NETLIST) SPEF=$(SPEF) POWER_DIR=$(POWER) $(OPENROAD) -log $(POWER)/power.log scripts/power.tcl

# Reference model and its test cases
.PHONY: model-check cases
model-check:
	PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py
	for name in workload16 four idle; do PYTHONDONTWRITEBYTECODE=1 python3 model/kirkbean_model.py tests/cases/$$name --check || exit 1; done

cases:
	PYTHONDONTWRITEBYTECODE=1 python3 model/make_cases.py

# Sign-off checks; each run gets its own folder because a run empties it
SIGNOFF := signoff run signoff/kirkbean_corr.toml -j $(THREADS)
.PHONY: bench function early signoff ci
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

early: $(BUILD)/global_place.odb
	$(SIGNOFF) --early $(BUILD)/global_place.odb

# The whole sign-off run, which renews runs/signoff.csv, then the project's own checks on the
# finished layout; every step runs, and the target fails if any of them failed
signoff: $(BUILD)/final.odb $(BUILD)/final.gds
	status=0; \
	$(SIGNOFF) --out build/signoff/full --record || status=1; \
	$(MAKE) scan-sim NETLIST_DB=$(BUILD)/final.odb SCAN_SIM=build/scan_sim_final || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) power NETLIST=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef POWER=build/power_final || status=1; \
	CHECK_DB=$(BUILD)/final.odb $(OPENROAD) -log $(LOGS)/check_floorplan_final.log scripts/check_floorplan.tcl || status=1; \
	$(MAKE) clock-arrival || status=1; \
	exit $$status

# Clock arrival at every register and macro clock pin of the finished block, at SS and FF; it
# builds nothing, so the finished block must be there
.PHONY: clock-arrival
clock-arrival:
	mkdir -p build/clock_arrival
	CLOCK_DIR=build/clock_arrival $(OPENROAD) -log build/clock_arrival/clock_arrival.log scripts/clock_arrival.tcl > /dev/null

# The continuous-integration test: model, reset and gating checks, function checks, the
# flow through global placement with its checks, and the early sign-off run on the placed
# database. The function checks and the flow run side by side.
ci: model-check xcheck gating
	$(MAKE) -j2 function flow-ci
	$(MAKE) early

# Scan shift simulation on a netlist from a placed or finished database
NETLIST_DB ?= $(BUILD)/place.odb
SCAN_SIM ?= build/scan_sim
.PHONY: scan-sim xcheck gating
scan-sim: $(NETLIST_DB)
	scripts/scan_flush.sh $(NETLIST_DB) $(SCAN_SIM)

# Four-state reset check of the RTL
xcheck:
	scripts/xcheck.sh rtl build/xcheck

# Lockstep check of the clock gates against the release 1.1 units
gating:
	tests/gating/run.sh build/gating
