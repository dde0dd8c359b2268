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

FLOW_LIB := flow/lib.tcl flow/$(BLOCK)/setup.tcl
ROUTING := flow/routing_layers.tcl $(wildcard flow/$(BLOCK)/routing.tcl)
SDC := $(wildcard constraints/$(BLOCK)_*.sdc)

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

.PHONY: FORCE flow synth floorplan macros pins scan grid gplace place congestion cts groute route antenna fill gds image \
	check-floorplan check-floorplan-bad clean-flow

flow: place congestion

# SYNTHESIS
$(BUILD)/synth.hash: $(FLOW_RTL_FILES) flow/synth.tcl flow/$(BLOCK)/setup.tcl FORCE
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

$(BUILD)/grid.hash: $(BUILD)/scan.odb flow/grid.tcl flow/$(BLOCK)/grid.tcl $(FLOW_LIB) FORCE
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

$(BUILD)/place.hash: $(BUILD)/gplace.odb flow/place.tcl flow/stitch.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,PLACEMENT|SCAN)
$(BUILD)/place.odb: $(BUILD)/place.hash
	$(call run_stage,$(OPENROAD) flow/place.tcl,place)
place: $(BUILD)/place.odb

$(BUILD)/congestion.hash: $(BUILD)/place.odb flow/congestion.tcl $(ROUTING) $(FLOW_LIB) FORCE
	$(call stamp,FLOORPLAN|ROUTING)
$(BUILD)/reports/congestion.rpt: $(BUILD)/congestion.hash
	$(call run_stage,$(OPENROAD) flow/congestion.tcl,congestion)
congestion: $(BUILD)/reports/congestion.rpt

# CLOCK TREE AND ROUTING
$(BUILD)/cts.hash: $(BUILD)/place.odb flow/cts.tcl flow/$(BLOCK)/clock.tcl $(ROUTING) $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,CLOCK TREE|ROUTING)
$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call run_stage,$(OPENROAD) flow/cts.tcl,cts)
cts: $(BUILD)/cts.odb

$(BUILD)/groute.hash: $(BUILD)/cts.odb flow/groute.tcl $(ROUTING) $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,ROUTING)
$(BUILD)/groute.odb: $(BUILD)/groute.hash
	$(call run_stage,$(OPENROAD) flow/groute.tcl,groute)
groute: $(BUILD)/groute.odb

$(BUILD)/route.hash: $(BUILD)/groute.odb flow/route.tcl $(ROUTING) $(FLOW_LIB) FORCE
	$(call stamp,ROUTING)
$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call run_stage,$(OPENROAD) flow/route.tcl,route)
route: $(BUILD)/route.odb

$(BUILD)/antenna.hash: $(BUILD)/route.odb flow/antenna.tcl $(ROUTING) $(FLOW_LIB) FORCE
	$(call stamp,ROUTING)
$(BUILD)/antenna.odb: $(BUILD)/antenna.hash
	$(call run_stage,$(OPENROAD) flow/antenna.tcl,antenna)
antenna: $(BUILD)/antenna.odb

$(BUILD)/fill.hash: $(BUILD)/antenna.odb flow/fill.tcl $(FLOW_LIB) $(SDC) FORCE
	$(call stamp,ROUTING)
$(BUILD)/final.odb: $(BUILD)/fill.hash
	$(call run_stage,$(OPENROAD) flow/fill.tcl,fill)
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
check-floorplan: $(BUILD)/place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(BUILD)/place.odb --settings flow/$(BLOCK)/setup.tcl

check-floorplan-bad: $(BUILD)/place.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(BUILD)/place.odb \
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
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
SIGNOFF_JOBS ?= $(NUM)

.PHONY: check-fourstate check-fourstate-bad check-scan check-scan-bad check-clock check-clock-bad \
	check-hold check-hold-bad check-tm2 check-tm2-bad check-macro-resets check-macro-resets-bad check-fourstate-netlist cases test-model signoff-function signoff-early signoff ci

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
	$(PYTHON) scripts/check_clock.py --db $(CHECK_DB) $(if $(CLOCK_SPEF),--spef '$(CLOCK_SPEF)')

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

signoff-early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb -j $(SIGNOFF_JOBS)

# The whole sign-off: every stage from a clean checkout to GDS, the command and the own checks.
signoff: $(BUILD)/final.gds
	scripts/run_checks.sh "sign-off" \
		"signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)" \
		"$(MAKE) check-fourstate check-fourstate-netlist" \
		"$(MAKE) check-macro-resets" \
		"$(MAKE) check-scan" \
		"$(MAKE) check-clock" \
		"$(MAKE) check-hold" \
		"$(MAKE) check-tm2"

# Landing checks: bench and mutants, the flow through global placement, floorplan and early sign-off.
ci:
	scripts/run_checks.sh "ci" \
		"$(MAKE) test-model" \
		"$(MAKE) signoff-function" \
		"$(MAKE) check-fourstate" \
		"$(MAKE) check-fourstate-bad" \
		"$(MAKE) place" \
		"$(MAKE) check-floorplan" \
		"$(MAKE) check-floorplan-bad" \
		"$(MAKE) check-macro-resets check-macro-resets-bad CHECK_STAGE=place" \
		"$(MAKE) signoff-early"
