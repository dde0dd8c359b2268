# FLOW SETTINGS
BLOCK ?= wpc
DESIGN_JSON ?= design.json
BUILD ?= build/$(BLOCK)
NUM ?= 8
PYTHON ?= $(or $(PYTHON_EXE),python3)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

design_field = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); print(" ".join(str(x) for x in (d.get("$(1)") or [])))' 2>/dev/null)

export FLOW_BLOCK := $(BLOCK)
export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(NUM)
export FLOW_RTL_FILES := $(call design_field,files)
export FLOW_RTL_INCLUDES := $(call design_field,inc)
export FLOW_RTL_DEFINES := $(call design_field,defines)

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads $(NUM) -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
KLAYOUT := klayout

# D0 takes A0's settings, grid and clock scripts and reads B0's constraints (flow/wpc_d0/setup.tcl).
BLOCK_BASE_wpc_d0 := flow/wpc/setup.tcl flow/wpc/grid.tcl flow/wpc/clock.tcl
# The flow reads the functional constraints only. Sign-off, the ECO reports and the views read every mode.
BLOCK_SDC_wpc := constraints/wpc_func.sdc constraints/wpc_interface.sdc
BLOCK_SDC_wpc_d0 := $(BLOCK_SDC_wpc) constraints/b0/wpc_func.sdc
MODE_SDC := $(wildcard constraints/*.sdc constraints/b0/*.sdc)
FLOW_LIB := flow/lib.tcl flow/$(BLOCK)/setup.tcl $(BLOCK_BASE_$(BLOCK))
ROUTING := flow/routing_layers.tcl $(wildcard flow/$(BLOCK)/routing.tcl)
SDC := $(BLOCK_SDC_$(BLOCK))

# CONTENT STAMPS
# A stage reruns only when the hash of its inputs changes, whatever their dates. Of the block settings,
# a stage hashes the common sections and its own, named in its stamp call.
SETUP := flow/$(BLOCK)/setup.tcl
settings_sections = awk -v wanted='^\# (DESIGN|CELL USE|$(1))$$' '/^\# [A-Z ]+$$/ {keep = ($$0 ~ wanted)} keep' $(SETUP)

define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(SETUP),$^) <($(call settings_sections,$(1))) <(echo "$(FLOW_RTL_DEFINES) $(FLOW_RTL_INCLUDES)") \
		| sed 's| /dev/fd/[0-9]*$$| settings|' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

define run_stage
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(BUILD)/logs/$(2).log; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/runtimes.txt
endef

.PHONY: FORCE flow synth floorplan macros pins scan grid gplace spares place congestion stitch cts groute route close trim fill gds image \
	check-floorplan check-floorplan-bad clean-flow

flow: place congestion

# SYNTHESIS
$(BUILD)/synth.hash: $(FLOW_RTL_FILES) flow/synth.tcl flow/$(BLOCK)/setup.tcl $(BLOCK_BASE_$(BLOCK)) FORCE
	$(call stamp,SYNTHESIS)
$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,synth)
synth: $(BUILD)/synth.v

# FLOORPLAN, MACROS, PINS, SCAN, GRID
$(BUILD)/floorplan.hash: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_LIB) FORCE
	$(call stamp,FLOORPLAN|MACROS)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,floorplan)
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/macros.hash: $(BUILD)/floorplan.odb flow/macros.tcl flow/$(BLOCK)/floorplan.tcl $(FLOW_LIB) FORCE
	$(call stamp,FLOORPLAN|MACROS)
$(BUILD)/macros.odb: $(BUILD)/macros.hash
	$(call run_stage,$(OPENROAD) flow/macros.tcl,macros)
macros: $(BUILD)/macros.odb

$(BUILD)/pins.hash: $(BUILD)/macros.odb flow/pins.tcl flow/$(BLOCK)/pins.tcl $(FLOW_LIB) FORCE
	$(call stamp,MACROS|PINS)
$(BUILD)/pins.odb: $(BUILD)/pins.hash
	$(call run_stage,$(OPENROAD) flow/pins.tcl,pins)
pins: $(BUILD)/pins.odb

$(BUILD)/scan.hash: $(BUILD)/pins.odb flow/scan.tcl $(FLOW_LIB) FORCE
	$(call stamp,SCAN)
$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(call run_stage,$(OPENROAD) flow/scan.tcl,scan)
scan: $(BUILD)/scan.odb

$(BUILD)/grid.hash: $(BUILD)/scan.odb flow/grid.tcl flow/supplies.tcl flow/$(BLOCK)/grid.tcl $(FLOW_LIB) FORCE
	$(call stamp,GRID)
$(BUILD)/grid.odb: $(BUILD)/grid.hash
	$(call run_stage,$(OPENROAD) flow/grid.tcl,grid)
grid: $(BUILD)/grid.odb

# PLACEMENT
$(BUILD)/gplace.hash: $(BUILD)/grid.odb flow/gplace.tcl flow/$(BLOCK)/regions.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,REGIONS|PLACEMENT)
$(BUILD)/gplace.odb: $(BUILD)/gplace.hash
	$(call run_stage,$(OPENROAD) flow/gplace.tcl,gplace)
gplace: $(BUILD)/gplace.odb

# Spare cells go in after global placement, among the logic of each tile (doc/plan.rst, Spare cells).
$(BUILD)/spares.hash: $(BUILD)/gplace.odb flow/spares.tcl flow/supplies.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,SPARES)
$(BUILD)/spares.odb: $(BUILD)/spares.hash
	$(call run_stage,$(OPENROAD) flow/spares.tcl,spares)
spares: $(BUILD)/spares.odb

$(BUILD)/place.hash: $(BUILD)/spares.odb flow/place.tcl flow/stitch.tcl flow/supplies.tcl flow/repair_lib.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,PLACEMENT|SCAN)
$(BUILD)/place.odb: $(BUILD)/place.hash
	$(call run_stage,$(OPENROAD) flow/place.tcl,place)
place: $(BUILD)/place.odb

# The landing checks' stitched placement (flow/stitch_only.tcl): the place stage's first step alone.
$(BUILD)/stitch.hash: $(BUILD)/spares.odb flow/stitch_only.tcl flow/stitch.tcl flow/supplies.tcl $(FLOW_LIB) FORCE
	$(call stamp,SCAN)
$(BUILD)/stitch.odb: $(BUILD)/stitch.hash
	$(call run_stage,$(OPENROAD) flow/stitch_only.tcl,stitch)
stitch: $(BUILD)/stitch.odb

$(BUILD)/congestion.hash: $(BUILD)/place.odb flow/congestion.tcl $(ROUTING) $(FLOW_LIB) FORCE
	$(call stamp,FLOORPLAN|ROUTING)
$(BUILD)/reports/congestion.rpt: $(BUILD)/congestion.hash
	$(call run_stage,$(OPENROAD) flow/congestion.tcl,congestion)
congestion: $(BUILD)/reports/congestion.rpt

# CLOCK TREE AND ROUTING
$(BUILD)/cts.hash: $(BUILD)/place.odb flow/cts.tcl flow/repair_lib.tcl flow/supplies.tcl flow/$(BLOCK)/clock.tcl $(ROUTING) $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,CLOCK TREE|ROUTING)
# The tree is judged where it is built, at three corners in both modes on the placement estimate.
$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call run_stage,$(OPENROAD) flow/cts.tcl,cts)
	$(PYTHON) scripts/check_clock.py --db $@ --corners slow typ fast --work $(BUILD)/checks/clock_cts | tee $(BUILD)/reports/clock_cts.rpt
cts: $(BUILD)/cts.odb

$(BUILD)/groute.hash: $(BUILD)/cts.odb flow/groute.tcl flow/supplies.tcl flow/diodes.tcl flow/area.tcl $(ROUTING) $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,ROUTING)
$(BUILD)/groute.odb: $(BUILD)/groute.hash
	$(call run_stage,$(OPENROAD) flow/groute.tcl,groute)
groute: $(BUILD)/groute.odb

$(BUILD)/route.hash: $(BUILD)/groute.odb flow/route.tcl $(ROUTING) $(FLOW_LIB) FORCE
	$(call stamp,ROUTING)
$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call run_stage,$(OPENROAD) flow/route.tcl,route)
route: $(BUILD)/route.odb

# CLOSING ROUND
# One round of antenna, electrical, setup and hold repair against the routed database's own extraction,
# with the tree frozen, for what detailed routing changed.
ECO_LIB := flow/eco_lib.tcl flow/views_lib.tcl flow/views_spef.tcl flow/diodes.tcl flow/area.tcl
$(BUILD)/close.hash: $(BUILD)/route.odb flow/close.tcl flow/repair_lib.tcl flow/supplies.tcl $(ECO_LIB) $(ROUTING) $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,ROUTING|CLOSING)
$(BUILD)/close.odb: $(BUILD)/close.hash
	$(call run_stage,{ FLOW_DB=$(BUILD)/route.odb FLOW_SPEF=$(BUILD)/parasitics/route $(OPENROAD) flow/views_spef.tcl \
		&& $(OPENROAD) flow/close.tcl; },close)
close: $(BUILD)/close.odb

# Routing what the closing round changed can lengthen those nets, so the round is trimmed on its own
# extraction: slew, SRAM outputs, setup on the failing paths and hold (run 17).
$(BUILD)/trim.hash: $(BUILD)/close.odb flow/trim.tcl flow/repair_lib.tcl flow/supplies.tcl $(ECO_LIB) $(ROUTING) $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,ROUTING|CLOSING)
$(BUILD)/trim.odb: $(BUILD)/trim.hash
	$(call run_stage,{ FLOW_DB=$(BUILD)/close.odb FLOW_SPEF=$(BUILD)/parasitics/close $(OPENROAD) flow/views_spef.tcl \
		&& FLOW_TRIM_FROM=close FLOW_TRIM_TO=trim $(OPENROAD) flow/trim.tcl; },trim)
trim: $(BUILD)/trim.odb

# D0 trims a second time on the first round's extraction, keeping the wires of the failing paths' nets that
# it leaves as they were, as B0's second round does: its first round repaired to +0.026 ns and its own
# routing left -0.030 ns at sign-off (run 29).
LAST_TRIM := $(if $(filter wpc_d0,$(BLOCK)),retrim,trim)
$(BUILD)/retrim.hash: $(BUILD)/trim.odb flow/trim.tcl flow/repair_lib.tcl flow/supplies.tcl $(ECO_LIB) $(ROUTING) $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,ROUTING|CLOSING)
$(BUILD)/retrim.odb: $(BUILD)/retrim.hash
	$(call run_stage,{ FLOW_DB=$(BUILD)/trim.odb FLOW_SPEF=$(BUILD)/parasitics/trim $(OPENROAD) flow/views_spef.tcl \
		&& FLOW_TRIM_FROM=trim FLOW_TRIM_TO=retrim FLOW_REVISION=b0 $(OPENROAD) flow/trim.tcl; },retrim)

$(BUILD)/fill.hash: $(BUILD)/$(LAST_TRIM).odb flow/fill.tcl flow/supplies.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,ROUTING)
$(BUILD)/final.odb: $(BUILD)/fill.hash
	$(call run_stage,FLOW_FILL_FROM=$(LAST_TRIM) $(OPENROAD) flow/fill.tcl,fill)
fill: $(BUILD)/final.odb

$(BUILD)/gds.hash: $(BUILD)/final.odb flow/def.tcl flow/gds.py $(FLOW_LIB) FORCE
	$(call stamp,GDS)
$(BUILD)/final.gds: $(BUILD)/gds.hash
	$(call run_stage,FLOW_STAGE=final $(OPENROAD) flow/def.tcl && $(KLAYOUT) -zz -r flow/gds.py,gds)
gds: $(BUILD)/final.gds

# PICTURE
STAGE ?= place
image: $(BUILD)/$(STAGE).odb
	$(call run_stage,FLOW_STAGE=$(STAGE) $(OPENROAD) flow/def.tcl && $(PYTHON) flow/image.py $(BUILD)/$(STAGE).def $(BUILD)/$(STAGE).png,image)

# FLOORPLAN CHECK
FLOORPLAN_STAGE ?= place
check-floorplan: $(BUILD)/$(FLOORPLAN_STAGE).odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(BUILD)/$(FLOORPLAN_STAGE).odb --settings flow/$(BLOCK)/setup.tcl

check-floorplan-bad: $(BUILD)/$(FLOORPLAN_STAGE).odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(BUILD)/$(FLOORPLAN_STAGE).odb \
		--settings flow/$(BLOCK)/setup.tcl tests/cases/floorplan/bad_settings.tcl; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan failed as expected"; fi

clean-flow:
	rm -rf $(BUILD)

# CHECKS AND SIGN-OFF
CHECK_STAGE ?= final
CHECK_DB := $(BUILD)/$(CHECK_STAGE).odb
CHECKS := build/checks
CLOCK_SPEF ?=
OPEN_SUPPLY_CELL ?= spare_*_nand2_1_0
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
# The layout that sign-off reads is the build folder. SIGNOFF_FLAGS=--record writes runs/signoff.csv, and
# SIGNOFF_FLAGS=--release applies the release bars against it.
SIGNOFF_LAYOUT := -D layout=$(notdir $(BUILD))
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(NUM)

.PHONY: check-fourstate check-fourstate-bad check-scan check-scan-bad check-clock check-clock-bad \
	check-hold check-hold-bad check-tm2 check-tm2-bad check-antenna check-antenna-bad check-macro-resets check-macro-resets-bad check-supplies check-supplies-bad check-fourstate-netlist cases test-model signoff-function signoff-early signoff signoff-revisions ci

cases:
	$(PYTHON) model/gen_cases.py

test-model:
	python3 -m unittest discover -s tests/model

check-fourstate:
	scripts/check_fourstate.sh

check-fourstate-netlist: $(BUILD)/synth.v
	scripts/check_fourstate.sh --netlist $(BUILD)/synth.v

check-fourstate-bad:
	@if scripts/check_fourstate.sh --patch tests/cases/fourstate/reg_err_without_reset.patch; then \
		echo "check_fourstate passed a flop without reset"; exit 1; \
	else echo "check_fourstate failed as expected"; fi

check-scan: $(CHECK_DB)
	$(PYTHON) scripts/check_scan.py --db $(CHECK_DB) --report $(BUILD)/reports/scan_chains.rpt

check-scan-bad: $(CHECK_DB)
	@if $(PYTHON) scripts/check_scan.py --db $(CHECK_DB) --report $(BUILD)/reports/scan_chains.rpt --break-chain 3; then \
		echo "check_scan passed a broken chain"; exit 1; \
	else echo "check_scan failed as expected"; fi

check-clock: $(CHECK_DB)
	$(PYTHON) scripts/check_clock.py --db $(CHECK_DB) $(if $(CLOCK_SPEF),--spef '$(CLOCK_SPEF)' --corners slow typ fast)

check-clock-bad: $(CHECK_DB)
	@if $(PYTHON) scripts/check_clock.py --db $(CHECK_DB) --max-latency 0.1 --max-skew 0.01 --work $(CHECKS)/clock_bad; then \
		echo "check_clock passed a tighter limit"; exit 1; \
	else echo "check_clock failed as expected"; fi

check-hold: $(CHECK_DB)
	$(OPENROAD_PYTHON) scripts/check_hold_cells.py --db $(CHECK_DB)

check-hold-bad:
	@if $(OPENROAD_PYTHON) scripts/check_hold_cells.py --def tests/cases/hold_cells/hold_heavy.def; then \
		echo "check_hold_cells passed a hold-heavy design"; exit 1; \
	else echo "check_hold_cells failed as expected"; fi

check-tm2: $(CHECK_DB) $(BUILD)/final.gds
	$(OPENROAD_PYTHON) scripts/check_topmetal2.py --db $(CHECK_DB) --gds $(BUILD)/final.gds

check-tm2-bad:
	@mkdir -p $(CHECKS)/topmetal2
	$(PYTHON) tests/cases/topmetal2/two_wide_lines.py $(CHECKS)/topmetal2/two_wide_lines.gds
	@if $(PYTHON) scripts/check_topmetal2.py --gds $(CHECKS)/topmetal2/two_wide_lines.gds --allow-shapes; then \
		echo "check_topmetal2 passed lines 3 um apart"; exit 1; \
	else echo "check_topmetal2 failed as expected on the GDS"; fi
	@if $(OPENROAD_PYTHON) scripts/check_topmetal2.py --def tests/cases/topmetal2/close_straps.def --allow-shapes; then \
		echo "check_topmetal2 passed straps 3 um apart"; exit 1; \
	else echo "check_topmetal2 failed as expected on the database"; fi

# Antenna ratios of a layout's GDS, macros included, with a driver or diode counted only from the metal that
# joins it (scripts/check_antenna_strict.py): sign-off's antenna check reads only the LEF views of the macros.
# A gate over the limit of 200 is printed, and fails the check over 220, which may stand against the copy's
# count. The bad input is a gate on a long Metal1 wire, with a ratio of 462.
ANTENNA_GDS ?= $(BUILD)/final.gds
ANTENNA_WORK ?= $(CHECKS)/antenna_$(notdir $(BUILD))
ANTENNA_THREADS ?= 4
check-antenna: $(ANTENNA_GDS)
	$(PYTHON) scripts/check_antenna_strict.py --gds $(ANTENNA_GDS) --work $(ANTENNA_WORK) --threads $(ANTENNA_THREADS)

check-antenna-bad:
	@mkdir -p $(CHECKS)/antenna_bad
	$(PYTHON) tests/cases/antenna/long_wire.py $(CHECKS)/antenna_bad/long_wire.gds
	@if $(PYTHON) scripts/check_antenna_strict.py --gds $(CHECKS)/antenna_bad/long_wire.gds --work $(CHECKS)/antenna_bad \
		> $(CHECKS)/antenna_bad/check.log; then \
		echo "check_antenna_strict passed a gate on a long wire"; exit 1; \
	elif ! grep -q "cumulative ratio 462 on Metal1" $(CHECKS)/antenna_bad/check.log; then \
		cat $(CHECKS)/antenna_bad/check.log; echo "check_antenna_strict failed, but not on the long wire"; exit 1; \
	else echo "check_antenna_strict failed as expected"; fi

# Every supply pin of every cell on a net. The stitch, place and fill stages make the same check; the bad
# input is the database with one spare gate's supply pins disconnected.
check-supplies: $(CHECK_DB)
	FLOW_DB=$(CHECK_DB) $(OPENROAD) flow/check_supplies.tcl

check-supplies-bad: $(CHECK_DB)
	@if FLOW_DB=$(CHECK_DB) FLOW_OPEN_SUPPLY=$(OPEN_SUPPLY_CELL) $(OPENROAD) flow/check_supplies.tcl; then \
		echo "check_supplies passed a cell with its supply pins on no net"; exit 1; \
	else echo "check_supplies failed as expected"; fi

check-macro-resets: $(CHECK_DB)
	$(OPENROAD_PYTHON) scripts/check_macro_resets.py $(CHECK_DB)

# The asynchronously asserted copy as the expected source must fail.
check-macro-resets-bad: $(CHECK_DB)
	@if $(OPENROAD_PYTHON) scripts/check_macro_resets.py $(CHECK_DB) --source u_reset.released --avoid u_reset.released_late; then \
		echo "check_macro_resets passed the wrong reset"; exit 1; \
	else echo "check_macro_resets failed as expected"; fi

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

EARLY_STAGE ?= place
signoff-early: $(BUILD)/$(EARLY_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(EARLY_STAGE).odb -j $(SIGNOFF_JOBS)

# The whole sign-off: every stage from a clean checkout to GDS, the three revisions and D0, the command and
# the own checks. D0 is built and signed off beside the revisions, at $(D0_NUM) threads beside their $(NUM).
D0_NUM ?= 6
signoff:
	@mkdir -p $(CHECKS)
	@$(MAKE) signoff-d0 > $(CHECKS)/d0.log 2>&1 & d0=$$!; \
	revisions=0; $(MAKE) signoff-revisions || revisions=$$?; \
	d0_status=0; wait $$d0 || d0_status=$$?; \
	echo "== D0 build, sign-off, own checks and views:"; tail -n 60 $(CHECKS)/d0.log; \
	verdict() { [ $$1 -eq 0 ] && echo passed || echo FAILED; }; \
	echo "signoff: A0, B0 and B1 $$(verdict $$revisions), D0 $$(verdict $$d0_status)"; \
	[ $$revisions -eq 0 ] && [ $$d0_status -eq 0 ]

# The three revisions: A0's sign-off and own checks run beside the B0 build ($(SIGNOFF_SIDE_JOBS) sign-off jobs beside the
# ECO's $(NUM) threads), B0's sign-off beside the B1 build, and B1's beside the B0 and B1 own checks. Each run
# compares with its own row of runs/signoff.csv, or with --record writes it. The shell stops at the first
# failing command (-e), so each status is caught with || and the recipe waits for every run before it reports.
SIGNOFF_SIDE_JOBS ?= 6
CLOCK_SPEF_A0 = $(B0)/parasitics/start_{corner}.spef
signoff-revisions: $(BUILD)/final.gds
	@mkdir -p $(CHECKS)
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_LAYOUT) $(SIGNOFF_FLAGS) -j $(SIGNOFF_SIDE_JOBS) \
		> $(CHECKS)/signoff_a0.log 2>&1 & a0=$$!; \
	scripts/run_checks.sh "A0 own checks" \
		"$(MAKE) check-fourstate check-fourstate-netlist" \
		"$(MAKE) check-macro-resets" \
		"$(MAKE) check-scan" \
		"$(MAKE) check-hold" \
		"$(MAKE) check-tm2" \
		"$(MAKE) check-antenna" \
		"$(MAKE) check-antenna-bad" \
		"$(MAKE) views-a0" > $(CHECKS)/own_a0.log 2>&1 & own_a0=$$!; \
	b0_build=0; scripts/run_checks.sh "B0 build" "$(MAKE) -j 2 b0 b1-src b1-synth" || b0_build=$$?; \
	b1_build=1; \
	if [ $$b0_build -eq 0 ]; then \
		signoff run signoff/wpc_b0.toml $(SIGNOFF_LAYOUT) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(CHECKS)/signoff_b0.log 2>&1 & b0=$$!; \
		b1_build=0; scripts/run_checks.sh "B1 build" "$(MAKE) b1" || b1_build=$$?; \
	fi; \
	if [ $$b1_build -eq 0 ]; then \
		signoff run signoff/wpc_b1.toml $(SIGNOFF_LAYOUT) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(CHECKS)/signoff_b1.log 2>&1 & b1=$$!; \
	fi; \
	own=0; scripts/run_checks.sh "B0 and B1 own checks" \
		"$(MAKE) check-clock CLOCK_SPEF='$(CLOCK_SPEF_A0)'" \
		"$(MAKE) check-b0" \
		"$(MAKE) views-b0" \
		"$(MAKE) check-b1" \
		"$(MAKE) views-b1" || own=$$?; \
	own_a0_status=0; wait $$own_a0 || own_a0_status=$$?; \
	a0_status=0; wait $$a0 || a0_status=$$?; \
	b0_status=1; if [ $$b0_build -eq 0 ]; then b0_status=0; wait $$b0 || b0_status=$$?; fi; \
	b1_status=1; if [ $$b1_build -eq 0 ]; then b1_status=0; wait $$b1 || b1_status=$$?; fi; \
	cat $(CHECKS)/own_a0.log; \
	echo "== A0 sign-off:"; tail -n 40 $(CHECKS)/signoff_a0.log; \
	echo "== B0 sign-off:"; tail -n 40 $(CHECKS)/signoff_b0.log 2>/dev/null || echo "not run: the B0 build failed"; \
	echo "== B1 sign-off:"; tail -n 40 $(CHECKS)/signoff_b1.log 2>/dev/null || echo "not run: the B1 build failed"; \
	verdict() { [ $$1 -eq 0 ] && echo passed || echo FAILED; }; \
	echo "signoff: A0 $$(verdict $$a0_status), B0 build $$(verdict $$b0_build), B0 $$(verdict $$b0_status), B1 build $$(verdict $$b1_build), B1 $$(verdict $$b1_status), A0 own checks $$(verdict $$own_a0_status), B0 and B1 own checks and views $$(verdict $$own)"; \
	[ $$a0_status -eq 0 ] && [ $$b0_status -eq 0 ] && [ $$b1_status -eq 0 ] && [ $$own_a0_status -eq 0 ] && [ $$own -eq 0 ]

# Landing checks: bench and mutants, and B1's bench on its patched copy, beside the flow through global
# placement with its spares and chains (the stitch stage, without the place stage's repair), floorplan,
# macro-pin resets and early sign-off, of A0 and then of D0.
# The two groups run side by side (6 sign-off jobs beside the flow's $(NUM) threads).
CI_FUNCTION_JOBS ?= 6
ci:
	@mkdir -p $(CHECKS)
	@scripts/run_checks.sh "ci function" \
		"$(MAKE) test-model" \
		"$(MAKE) signoff-function SIGNOFF_JOBS=$(CI_FUNCTION_JOBS)" \
		"$(MAKE) check-fourstate" \
		"$(MAKE) check-fourstate-bad" \
		"$(MAKE) check-antenna-bad" \
		"$(MAKE) b1-src" \
		"signoff run signoff/wpc_b1.toml --only design,bench -j $(CI_FUNCTION_JOBS) --out build/signoff/b1_function" > $(CHECKS)/ci_function.log 2>&1 & function=$$!; \
	flow=0; scripts/run_checks.sh "ci flow" \
		"$(MAKE) stitch" \
		"$(MAKE) check-floorplan FLOORPLAN_STAGE=stitch" \
		"$(MAKE) check-floorplan-bad FLOORPLAN_STAGE=stitch" \
		"$(MAKE) check-macro-resets check-macro-resets-bad CHECK_STAGE=stitch" \
		"$(MAKE) check-supplies-bad CHECK_STAGE=stitch" \
		"$(MAKE) signoff-early EARLY_STAGE=stitch" \
		"$(MAKE) BLOCK=wpc_d0 stitch" \
		"$(MAKE) BLOCK=wpc_d0 check-macro-resets CHECK_STAGE=stitch" \
		"$(MAKE) BLOCK=wpc_d0 signoff-early EARLY_STAGE=stitch" || flow=$$?; \
	function_status=0; wait $$function || function_status=$$?; \
	cat $(CHECKS)/ci_function.log; \
	echo "ci: flow group $$([ $$flow -eq 0 ] && echo passed || echo FAILED), function group $$([ $$function_status -eq 0 ] && echo passed || echo FAILED)"; \
	[ $$flow -eq 0 ] && [ $$function_status -eq 0 ]

# B0 ECO
# B0 is a script on the routed A0 database. Its start is a copy of that database, kept beside the result,
# so that [frozen] compares with what the ECO actually read.
B0 ?= build/b0
ECO_STAGES := start final
ECO_MODES := func shift
ECO_CORNERS := slow typ fast
ECO_FIGURES := $(foreach stage,$(ECO_STAGES),$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(B0)/reports/eco_$(stage)_$(mode)_$(corner).txt)))

# $(1) build folder for the log, $(2) command, $(3) log name
define run_in
	@mkdir -p $(1)/logs
	@start=$$(date +%s); \
	{ $(2); } 2>&1 | tee $(1)/logs/$(3).log; \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(1)/logs/runtimes.txt
endef

.PHONY: b0 eco-report eco-report-bad signoff-b0 views views-a0 views-b0

b0: $(B0)/final.gds eco-report

$(B0)/start.hash: $(BUILD)/final.odb flow/views_spef.tcl $(FLOW_LIB) FORCE
	$(call stamp,ROUTING)
$(B0)/start.odb $(B0)/parasitics/start_slow.spef $(B0)/parasitics/start_typ.spef $(B0)/parasitics/start_fast.spef &: $(B0)/start.hash
	cp $(BUILD)/final.odb $(B0)/start.odb
	$(call run_in,$(B0),FLOW_BUILD=$(B0) FLOW_DB=$(B0)/start.odb FLOW_SPEF=$(B0)/parasitics/start $(OPENROAD) flow/views_spef.tcl,start_spef)

$(B0)/eco.hash: $(B0)/start.odb flow/wpc/eco.tcl flow/repair_lib.tcl $(ECO_LIB) $(ROUTING) $(FLOW_LIB) $(SDC) constraints/b0/wpc_func.sdc FORCE
	$(call stamp,ROUTING)
$(B0)/eco.odb: $(B0)/eco.hash
	$(call run_in,$(B0),FLOW_BUILD=$(B0) $(OPENROAD) flow/wpc/eco.tcl,eco)

# The ECO's routed result is trimmed like A0's: setup that its transition repair cost on long nets, seen
# only once they are routed (run 12), is repaired on its own extraction. The round's own routing moves
# setup again on the nets it changed (run 19: +0.022 ns repaired, -0.018 ns routed, on two endpoints), so
# a second round trims the first on the first's extraction (run 21). FLOW_REVISION=b0 keeps the wires of
# the failing paths' nets that a round does not change. Each round writes its reports over the last.
B0_TRIM_DEPS := flow/trim.tcl flow/repair_lib.tcl flow/supplies.tcl $(ECO_LIB) $(ROUTING) $(FLOW_LIB) $(SDC) constraints/b0/wpc_func.sdc
# $(1) the round's input stage, $(2) its output stage, $(3) its stamp and log
define b0_trim_round
$(B0)/$(3).hash: $(B0)/$(1).odb $(B0_TRIM_DEPS) FORCE
	$$(call stamp,ROUTING|CLOSING)
$(B0)/$(2).odb: $(B0)/$(3).hash
	$$(call run_in,$(B0),FLOW_BUILD=$(B0) FLOW_DB=$(B0)/$(1).odb FLOW_SPEF=$(B0)/parasitics/$(1) $$(OPENROAD) flow/views_spef.tcl \
		&& FLOW_BUILD=$(B0) FLOW_TRIM_FROM=$(1) FLOW_TRIM_TO=$(2) FLOW_TRIM_FILL=1 FLOW_REVISION=b0 \
		FLOW_SDC_FUNC=constraints/b0/wpc_func.sdc $$(OPENROAD) flow/trim.tcl,$(3))
endef
$(eval $(call b0_trim_round,eco,trim,trim))
$(eval $(call b0_trim_round,trim,final,retrim))

$(B0)/parasitics/final_slow.spef $(B0)/parasitics/final_typ.spef $(B0)/parasitics/final_fast.spef &: $(B0)/final.odb flow/views_spef.tcl
	$(call run_in,$(B0),FLOW_BUILD=$(B0) FLOW_DB=$(B0)/final.odb FLOW_SPEF=$(B0)/parasitics/final $(OPENROAD) flow/views_spef.tcl,final_spef)

# $(1) stage, $(2) mode, $(3) corner
define eco_figures
$(B0)/reports/eco_$(1)_$(2)_$(3).txt: $(B0)/$(1).odb $(B0)/parasitics/$(1)_$(3).spef flow/eco.tcl $(MODE_SDC)
	$$(call run_in,$(B0),FLOW_BUILD=$(B0) FLOW_STAGE=$(1) FLOW_MODE=$(2) FLOW_CORNER=$(3) FLOW_SDC=constraints/b0/wpc_$(2).sdc $$(OPENROAD) flow/eco.tcl,eco_$(1)_$(2)_$(3))
endef
$(foreach stage,$(ECO_STAGES),$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_figures,$(stage),$(mode),$(corner))))))

$(B0)/final.gds: $(B0)/final.odb flow/def.tcl flow/gds.py
	$(call run_in,$(B0),FLOW_BUILD=$(B0) FLOW_STAGE=final $(OPENROAD) flow/def.tcl && FLOW_BUILD=$(B0) $(KLAYOUT) -zz -r flow/gds.py,gds)

eco-report: $(B0)/final.odb $(ECO_FIGURES)
	$(OPENROAD_PYTHON) scripts/eco_report.py --start $(B0)/start.odb --final $(B0)/final.odb \
		--figures $(B0)/reports --corners $(ECO_CORNERS) --report $(B0)/reports/eco.rpt

eco-report-bad: $(B0)/final.odb $(ECO_FIGURES)
	@mkdir -p $(CHECKS)
	@if $(OPENROAD_PYTHON) scripts/eco_report.py --start $(B0)/start.odb --final $(B0)/final.odb \
		--figures $(B0)/reports --corners $(ECO_CORNERS) --added-pct 0 --moved-pct 0 --report $(CHECKS)/eco_bad.rpt; then \
		echo "eco_report passed an ECO with no cells allowed"; exit 1; \
	else echo "eco_report failed as expected"; fi

# B0 SIGN-OFF
# The own checks read the B0 database directly: with BUILD=build/b0, make would take it for an A0 stage.
.PHONY: check-b0
signoff-b0: $(B0)/final.gds
	scripts/run_checks.sh "B0 sign-off" \
		"signoff run signoff/wpc_b0.toml $(SIGNOFF_LAYOUT) -j $(SIGNOFF_JOBS)" \
		"$(MAKE) check-b0"

check-b0: $(B0)/final.gds
	scripts/run_checks.sh "B0 own checks" \
		"$(MAKE) eco-report" \
		"$(MAKE) eco-report-bad" \
		"$(OPENROAD_PYTHON) scripts/check_hold_cells.py --db $(B0)/final.odb" \
		"$(PYTHON) scripts/check_clock.py --db $(B0)/final.odb --spef '$(B0)/parasitics/final_{corner}.spef' --corners slow typ fast --mode func=constraints/b0/wpc_func.sdc --mode shift=constraints/b0/wpc_shift.sdc --work $(CHECKS)/clock_b0" \
		"$(PYTHON) scripts/check_scan.py --db $(B0)/final.odb --report $(BUILD)/reports/scan_chains.rpt --work $(CHECKS)/scan_b0" \
		"$(OPENROAD_PYTHON) scripts/check_topmetal2.py --db $(B0)/final.odb --gds $(B0)/final.gds" \
		"$(MAKE) check-antenna ANTENNA_GDS=$(B0)/final.gds ANTENNA_WORK=$(CHECKS)/antenna_b0"

# HAND-OFF VIEWS
VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

# $(1) revision, $(2) its build folder, $(3) its constraints folder
define views_of
$(VIEWS)/$(1)/wpc.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/interface.rst: doc/interface.rst
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/wpc.lef $(VIEWS)/$(1)/wpc.v &: $(2)/final.odb flow/views_abstract.tcl
	$$(call run_in,$(VIEWS)/$(1),FLOW_BUILD=$(VIEWS)/$(1) FLOW_DB=$(2)/final.odb FLOW_VIEWS=$(VIEWS)/$(1) $$(OPENROAD) flow/views_abstract.tcl,abstract)

$(VIEWS)/$(1)/wpc_slow.spef $(VIEWS)/$(1)/wpc_typ.spef $(VIEWS)/$(1)/wpc_fast.spef &: $(2)/final.odb flow/views_spef.tcl
	$$(call run_in,$(VIEWS)/$(1),FLOW_BUILD=$(VIEWS)/$(1) FLOW_DB=$(2)/final.odb FLOW_SPEF=$(VIEWS)/$(1)/wpc $$(OPENROAD) flow/views_spef.tcl,spef)

$(VIEWS)/$(1)/wpc_%.lib: $(VIEWS)/$(1)/wpc_%.spef $(2)/final.odb flow/views.tcl flow/views_lib.tcl $(MODE_SDC)
	$$(call run_in,$(VIEWS)/$(1),FLOW_BUILD=$(VIEWS)/$(1) FLOW_DB=$(2)/final.odb FLOW_SPEF=$(VIEWS)/$(1)/wpc FLOW_CORNER=$$* FLOW_SDC=$(3)/wpc_func.sdc FLOW_VIEWS=$(VIEWS)/$(1) $$(OPENROAD) flow/views.tcl,liberty_$$*)

$(VIEWS)/$(1)/wpc_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/wpc_$(corner).spef) $(2)/final.odb flow/views_sdc.tcl $(MODE_SDC)
	$$(call run_in,$(VIEWS)/$(1),FLOW_BUILD=$(VIEWS)/$(1) FLOW_DB=$(2)/final.odb FLOW_SPEF=$(VIEWS)/$(1)/wpc FLOW_MODE=$$* FLOW_SDC=$(3)/wpc_$$*.sdc FLOW_VIEWS=$(VIEWS)/$(1) $$(OPENROAD) flow/views_sdc.tcl,sdc_$$*)

# The window in which scan_en may change, against the clk edge at the block's pin, in the shift mode
$(VIEWS)/$(1)/scan_enable_%.rpt: $(VIEWS)/$(1)/wpc_%.spef $(2)/final.odb flow/scan_enable.tcl flow/views_lib.tcl $(MODE_SDC)
	$$(call run_in,$(VIEWS)/$(1),FLOW_BUILD=$(VIEWS)/$(1) FLOW_DB=$(2)/final.odb FLOW_SPEF=$(VIEWS)/$(1)/wpc FLOW_CORNER=$$* FLOW_SDC=$(3)/wpc_shift.sdc FLOW_REPORT=$$@ $$(OPENROAD) flow/scan_enable.tcl,scan_enable_$$*)

views-$(1): $(VIEWS)/$(1)/wpc.gds $(VIEWS)/$(1)/wpc.lef $(VIEWS)/$(1)/wpc.v $(VIEWS)/$(1)/interface.rst \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/wpc_$(corner).lib $(VIEWS)/$(1)/wpc_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/wpc_$(mode).sdc) \
	$(foreach corner,slow fast,$(VIEWS)/$(1)/scan_enable_$(corner).rpt)
endef
$(eval $(call views_of,a0,$(BUILD),constraints))
$(eval $(call views_of,b0,$(B0),constraints/b0))

views: views-a0 views-b0 views-b1

# B1 METAL ECO
# B1 adds coefficient freeze on spare cells of the routed B0 database, with every cell where B0 placed it
# (doc/eco.rst, B1). Its RTL, model and bench changes are patches applied to a copy, and that copy
# synthesized as A0 is gives the netlist that equivalence compares with.
B1 ?= build/b1
B1_SRC := $(B1)/src
B1_PATCHES := eco/b1/rtl.patch eco/b1/model.patch eco/b1/bench.patch
B1_DESIGN := eco/b1/design.json
B1_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
b1_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(B1_DESIGN)"))["$(1)"]))' 2>/dev/null)

.PHONY: b1 b1-src b1-synth b1-report b1-report-bad check-b1 signoff-b1 views-b1

# A hunk must apply exactly, or the copy is not made.
B1_SOURCES = $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*') design.json
$(B1)/src.hash: $(B1_PATCHES) $(B1_DESIGN) $(B1_SOURCES) FORCE
	$(call stamp,DESIGN)
$(B1_SRC)/patched: $(B1)/src.hash
	rm -rf $(B1_SRC)
	mkdir -p $(B1_SRC)
	cp -r rtl model tb tests design.json $(B1_SRC)/
	for patch in $(B1_PATCHES); do patch -d $(B1_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	cp $(B1)/src.hash $@
b1-src: $(B1_SRC)/patched

$(B1)/synth.hash: $(B1_SRC)/patched flow/synth.tcl flow/$(BLOCK)/setup.tcl FORCE
	$(call stamp,SYNTHESIS)
$(B1)/synth.v: $(B1)/synth.hash
	$(call run_in,$(B1),FLOW_BUILD=$(B1) FLOW_RTL_FILES="$(call b1_field,files)" $(YOSYS) -c flow/synth.tcl,synth)
b1-synth: $(B1)/synth.v

$(B1)/eco.hash: $(B0)/final.odb flow/wpc/b1_eco.py FORCE
	$(call stamp,ROUTING)
$(B1)/eco.odb $(B1)/eco_nets.txt &: $(B1)/eco.hash
	@mkdir -p $(B1)/reports
	$(call run_in,$(B1),$(OPENROAD_PYTHON) flow/wpc/b1_eco.py --db $(B0)/final.odb --liberty $(B1_LIBERTY) \
		--out $(B1)/eco.odb --nets $(B1)/eco_nets.txt --report $(B1)/reports/b1_eco.rpt,eco)

$(B1)/route.hash: $(B1)/eco.odb $(B1)/eco_nets.txt flow/wpc/b1_route.py $(ECO_LIB) $(ROUTING) $(FLOW_LIB) FORCE
	$(call stamp,ROUTING)
$(B1)/final.odb: $(B1)/route.hash
	$(call run_in,$(B1),FLOW_BUILD=$(B1) $(OPENROAD_PYTHON) flow/wpc/b1_route.py,route)

$(B1)/parasitics/final_slow.spef $(B1)/parasitics/final_typ.spef $(B1)/parasitics/final_fast.spef &: $(B1)/final.odb flow/views_spef.tcl
	$(call run_in,$(B1),FLOW_BUILD=$(B1) FLOW_DB=$(B1)/final.odb FLOW_SPEF=$(B1)/parasitics/final $(OPENROAD) flow/views_spef.tcl,final_spef)

$(B1)/final.gds: $(B1)/final.odb flow/def.tcl flow/gds.py
	$(call run_in,$(B1),FLOW_BUILD=$(B1) FLOW_STAGE=final $(OPENROAD) flow/def.tcl && FLOW_BUILD=$(B1) $(KLAYOUT) -zz -r flow/gds.py,gds)

# Timing and electrical figures of the B1 database, beside B0's final figures for the record.
# $(1) mode, $(2) corner
define b1_figures
$(B1)/reports/eco_final_$(1)_$(2).txt: $(B1)/final.odb $(B1)/parasitics/final_$(2).spef flow/eco.tcl $(MODE_SDC)
	$$(call run_in,$(B1),FLOW_BUILD=$(B1) FLOW_STAGE=final FLOW_MODE=$(1) FLOW_CORNER=$(2) FLOW_SDC=constraints/b0/wpc_$(1).sdc $$(OPENROAD) flow/eco.tcl,eco_final_$(1)_$(2))
endef
$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(eval $(call b1_figures,$(mode),$(corner)))))
B1_FIGURES := $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(B1)/reports/eco_final_$(mode)_$(corner).txt))

b1: $(B1)/final.gds $(B1)/synth.v $(B1_SRC)/patched

# B1 REPORT
# Spares used, nets changed and masks changed against B0, from both databases and both GDS files.
b1-report: $(B0)/final.odb $(B0)/final.gds $(B1)/final.odb $(B1)/final.gds $(B1_FIGURES)
	$(OPENROAD_PYTHON) scripts/b1_report.py --base $(B0)/final.odb --eco $(B1)/final.odb \
		--base-gds $(B0)/final.gds --eco-gds $(B1)/final.gds --report $(B1)/reports/b1.rpt

b1-report-bad: $(B0)/final.odb $(B0)/final.gds
	@mkdir -p $(CHECKS)/b1_report
	$(OPENROAD_PYTHON) tests/cases/b1_report/bad_inputs.py --db $(B0)/final.odb --gds $(B0)/final.gds --out $(CHECKS)/b1_report
	@if $(OPENROAD_PYTHON) scripts/b1_report.py --base $(B0)/final.odb --eco $(CHECKS)/b1_report/moved.odb \
		--base-gds $(B0)/final.gds --eco-gds $(B0)/final.gds --report $(CHECKS)/b1_report/moved.rpt; then \
		echo "b1_report passed a moved cell"; exit 1; \
	elif ! grep -q "FAIL: instances moved: 1 (" $(CHECKS)/b1_report/moved.rpt; then \
		echo "b1_report failed, but not on the moved cell"; exit 1; \
	else echo "b1_report failed as expected on the database"; fi
	@if $(OPENROAD_PYTHON) scripts/b1_report.py --base $(B0)/final.odb --eco $(B0)/final.odb \
		--base-gds $(B0)/final.gds --eco-gds $(CHECKS)/b1_report/activ.gds --report $(CHECKS)/b1_report/activ.rpt; then \
		echo "b1_report passed an added Activ shape"; exit 1; \
	elif ! grep -q "FAIL: layer Activ.drawing (1/0) changed" $(CHECKS)/b1_report/activ.rpt; then \
		echo "b1_report failed, but not on the Activ shape"; exit 1; \
	else echo "b1_report failed as expected on the GDS"; fi

# B1 SIGN-OFF
# B1 runs B0's own checks on its own database, and on its patched RTL and netlist the four-state check.
check-b1: $(B1)/final.gds $(B1)/synth.v $(B1)/parasitics/final_slow.spef
	scripts/run_checks.sh "B1 own checks" \
		"$(MAKE) b1-report" \
		"$(MAKE) b1-report-bad" \
		"scripts/check_fourstate.sh --patch eco/b1/rtl.patch" \
		"scripts/check_fourstate.sh --netlist $(B1)/synth.v" \
		"$(OPENROAD_PYTHON) scripts/check_macro_resets.py $(B1)/final.odb" \
		"$(OPENROAD_PYTHON) scripts/check_hold_cells.py --db $(B1)/final.odb" \
		"$(PYTHON) scripts/check_clock.py --db $(B1)/final.odb --spef '$(B1)/parasitics/final_{corner}.spef' --corners slow typ fast --mode func=constraints/b0/wpc_func.sdc --mode shift=constraints/b0/wpc_shift.sdc --work $(CHECKS)/clock_b1" \
		"$(PYTHON) scripts/check_scan.py --db $(B1)/final.odb --report $(BUILD)/reports/scan_chains.rpt --work $(CHECKS)/scan_b1" \
		"$(OPENROAD_PYTHON) scripts/check_topmetal2.py --db $(B1)/final.odb --gds $(B1)/final.gds" \
		"$(MAKE) check-antenna ANTENNA_GDS=$(B1)/final.gds ANTENNA_WORK=$(CHECKS)/antenna_b1"

signoff-b1: $(B1)/final.gds $(B1)/synth.v $(B1_SRC)/patched
	scripts/run_checks.sh "B1 sign-off" \
		"signoff run signoff/wpc_b1.toml $(SIGNOFF_LAYOUT) -j $(SIGNOFF_JOBS)" \
		"$(MAKE) check-b1"

$(eval $(call views_of,b1,$(B1),constraints/b0))

# DERIVATIVE D0
# D0 is A0's design in the square outline of a second SoC, built afresh by the same stages at the B0
# margins (doc/plan.rst, Derivative D0). Its build folder is build/wpc_d0, and its own checks read the
# database directly, as B0's do.
D0 ?= build/wpc_d0
D0_SDC := constraints/b0/wpc_func.sdc constraints/b0/wpc_shift.sdc

.PHONY: d0 check-d0 signoff-d0 views-d0
d0:
	$(MAKE) BLOCK=wpc_d0 NUM=$(D0_NUM) gds

$(D0)/parasitics/final_slow.spef $(D0)/parasitics/final_typ.spef $(D0)/parasitics/final_fast.spef &: $(D0)/final.odb flow/views_spef.tcl
	$(call run_in,$(D0),FLOW_BLOCK=wpc_d0 FLOW_BUILD=$(D0) FLOW_DB=$(D0)/final.odb FLOW_SPEF=$(D0)/parasitics/final $(OPENROAD) flow/views_spef.tcl,final_spef)

check-d0: $(D0)/final.gds $(D0)/parasitics/final_slow.spef
	scripts/run_checks.sh "D0 own checks" \
		"scripts/check_fourstate.sh --netlist $(D0)/synth.v" \
		"$(OPENROAD_PYTHON) scripts/check_macro_resets.py $(D0)/final.odb" \
		"$(OPENROAD_PYTHON) scripts/check_hold_cells.py --db $(D0)/final.odb" \
		"$(PYTHON) scripts/check_clock.py --db $(D0)/final.odb --spef '$(D0)/parasitics/final_{corner}.spef' --corners slow typ fast --mode func=constraints/b0/wpc_func.sdc --mode shift=constraints/b0/wpc_shift.sdc --work $(CHECKS)/clock_d0" \
		"$(PYTHON) scripts/check_scan.py --db $(D0)/final.odb --report $(D0)/reports/scan_chains.rpt --work $(CHECKS)/scan_d0" \
		"$(OPENROAD_PYTHON) scripts/check_topmetal2.py --db $(D0)/final.odb --gds $(D0)/final.gds" \
		"$(OPENROAD_PYTHON) scripts/area_by_class.py --db $(D0)/final.odb" \
		"$(MAKE) check-antenna ANTENNA_GDS=$(D0)/final.gds ANTENNA_WORK=$(CHECKS)/antenna_d0"

# The sign-off runs beside the own checks and the views, as the revisions' do.
signoff-d0: d0
	@mkdir -p $(CHECKS)
	@signoff run signoff/wpc_d0.toml -D layout=$(notdir $(D0)) $(SIGNOFF_FLAGS) -j $(D0_NUM) > $(CHECKS)/signoff_d0.log 2>&1 & run=$$!; \
	own=0; scripts/run_checks.sh "D0 own checks and views" "$(MAKE) check-d0" "$(MAKE) views-d0" || own=$$?; \
	status=0; wait $$run || status=$$?; \
	echo "== D0 sign-off:"; tail -n 40 $(CHECKS)/signoff_d0.log; \
	verdict() { [ $$1 -eq 0 ] && echo passed || echo FAILED; }; \
	echo "signoff-d0: sign-off $$(verdict $$status), own checks and views $$(verdict $$own)"; \
	[ $$status -eq 0 ] && [ $$own -eq 0 ]

$(eval $(call views_of,d0,$(D0),constraints/b0))
