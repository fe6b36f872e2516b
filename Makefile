TOP = coconut_ine
FLOW_DIR ?= build/flow/main
SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FUNC_SDC = constraints/$(TOP)_func.sdc
SHIFT_SDC = constraints/$(TOP)_shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) constraints/$(TOP)_ports.sdc

export PLATFORM_DIR SRAM_DIR FLOW_DIR
export FLOW_TOP = $(TOP)
export FLOW_NETLIST = $(FLOW_DIR)/synth.v
export FLOW_SDC = $(FUNC_SDC)
export FLOW_SHIFT_SDC = $(SHIFT_SDC)

.DEFAULT_GOAL := all

include tools/tools.mk

.PHONY: all synth place cts route gds views handoff signoff cases picture power-sources check-floorplan check-floorplan-bad clock-report clean-flow FORCE
.DELETE_ON_ERROR:

all: handoff

$(FLOW_DIR):
	mkdir -p $@

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: its
# .inputs file holds their hashes and is rewritten only when one differs.
define stamp
$(FLOW_DIR)/$(1).inputs: $(2) FORCE | $(FLOW_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

COMMON = flow/settings.tcl flow/session.tcl $(SDC_FILES)

# SYNTHESIS
$(eval $(call stamp,synth,$(SOURCES) tools/synth.tcl $(SDC_FILES)))
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	@test -n "$(SOURCES)" || { echo "no RTL sources (design.json)"; exit 1; }
	mkdir -p $(FLOW_DIR)/stages
	$(call synthesize,$(FLOW_DIR),$(TOP),$(FUNC_SDC),$(SOURCES))

synth: $(FLOW_DIR)/synth.v

# LAYOUT STAGES
# stage NAME, SCRIPT, PREVIOUS OUTPUT
define stage
$(eval $(call stamp,$(1),$(3) $(2) $(COMMON) $(4)))
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	$$(call run_stage,$(2),$(FLOW_DIR)/$(1).log)
endef

$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,$(FLOW_DIR)/synth.v))
$(eval $(call stage,2_2_scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_power_grid,flow/power_grid.tcl,$(FLOW_DIR)/2_2_scan_swap.odb))
$(eval $(call stage,2_4_pins,flow/pins.tcl,$(FLOW_DIR)/2_3_power_grid.odb))
$(eval $(call stage,3_1_global_place,flow/global_place.tcl,$(FLOW_DIR)/2_4_pins.odb))
$(eval $(call stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/3_1_global_place.odb))

# Placement ends with the checks that CI holds it to: every endpoint
# constrained, every constraint matching, macros legal and supplies joined.
$(eval $(call stamp,3_3_place,$(FLOW_DIR)/3_2_scan_stitch.odb flow/place.tcl flow/place_checks.tcl $(COMMON)))
$(FLOW_DIR)/3_3_place.odb: $(FLOW_DIR)/3_3_place.inputs
	$(call run_stage,flow/place.tcl,$(FLOW_DIR)/3_3_place.log)
	$(call run_stage,flow/place_checks.tcl,$(FLOW_DIR)/3_3_place_checks.log)
	@grep -E "^(CHECK|PASS)" $(FLOW_DIR)/3_3_place_checks.log
$(eval $(call stage,4_1_cts,flow/cts.tcl,$(FLOW_DIR)/3_3_place.odb,scripts/clock_report.tcl))
$(eval $(call stage,5_1_global_route,flow/global_route.tcl,$(FLOW_DIR)/4_1_cts.odb))
$(eval $(call stage,5_2_detail_route,flow/detail_route.tcl,$(FLOW_DIR)/5_1_global_route.odb,$(FLOW_POST_ROUTE_HOOK)))
$(eval $(call stage,6_1_final,flow/final.tcl,$(FLOW_DIR)/5_2_detail_route.odb))

place: $(FLOW_DIR)/3_3_place.odb
cts: $(FLOW_DIR)/4_1_cts.odb
route: $(FLOW_DIR)/5_2_detail_route.odb

# GDS
$(eval $(call stamp,gds,$(FLOW_DIR)/6_1_final.odb flow/merge_gds.py))
$(FLOW_DIR)/$(TOP).gds: $(FLOW_DIR)/gds.inputs
	klayout -zz -r flow/merge_gds.py -rd def=$(FLOW_DIR)/$(TOP).def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd sram=$(SRAM_DIR) > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

gds: $(FLOW_DIR)/$(TOP).gds

# CASES
# The testbench's cases and the RTL's table package, both from the model.
cases:
	python3 model/tables.py
	python3 model/gen_cases.py

# HAND-OFF VIEWS
$(eval $(call stamp,views,$(FLOW_DIR)/6_1_final.odb flow/views.tcl $(COMMON)))
$(FLOW_DIR)/views/$(TOP).lef: $(FLOW_DIR)/views.inputs
	mkdir -p $(FLOW_DIR)/views
	FLOW_CORNER=slow $(call run_stage,flow/views.tcl,$(FLOW_DIR)/views_slow.log)
	FLOW_CORNER=fast $(call run_stage,flow/views.tcl,$(FLOW_DIR)/views_fast.log)

views: $(FLOW_DIR)/views/$(TOP).lef

# CHECKS
check-floorplan: $(FLOW_DIR)/3_3_place.odb
	FLOW_CHECK_DB=$(FLOW_DIR)/2_2_scan_swap.odb $(call run_stage,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)
	FLOW_CHECK_DB=$(FLOW_DIR)/3_3_place.odb $(call run_stage,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_placed.log)
	@grep -hE "^(PASS|FAIL|CHECK)" $(FLOW_DIR)/check_floorplan.log $(FLOW_DIR)/check_placed.log

# The check must refuse the bad case in tests/cases: this target passes only
# when the check fails on it.
check-floorplan-bad: $(FLOW_DIR)/3_3_place.odb
	@if FLOW_CHECK_DB=$(FLOW_DIR)/3_3_place.odb FLOW_CHECK_CASE=tests/cases/floorplan_bad.tcl \
	    $(call run_check,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan_bad.log); then \
	  echo "the floorplan check passed the bad case"; exit 1; \
	else grep -E "^FAIL" $(FLOW_DIR)/check_floorplan_bad.log; echo "bad case refused"; fi

clock-report: $(FLOW_DIR)/4_1_cts.odb
	FLOW_CHECK_STAGE=4_1_cts $(call run_stage,scripts/clock_report.tcl,$(FLOW_DIR)/clock_report.log)
	@cat $(FLOW_DIR)/clock_report.txt

clean-flow:
	rm -rf $(FLOW_DIR)

# POWER FEED POINTS
# The [power] sources of the sign-off configuration, from the final database.
power-sources: $(FLOW_DIR)/6_1_final.odb
	FLOW_CHECK_DB=$(FLOW_DIR)/6_1_final.odb $(call run_stage,scripts/power_sources.tcl,$(FLOW_DIR)/power_sources.log)
	@grep POWER $(FLOW_DIR)/power_sources.log

# LAYOUT PICTURE
# The README's picture, drawn from the final DEF.
picture: $(FLOW_DIR)/$(TOP).gds
	IMAGE_FILE=$(abspath doc/layout.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# HAND-OFF
# What chip integration takes: GDS, LEF, Liberty for each corner, the routed
# netlist, SPEF and the constraints of both modes.
HANDOFF_DIR ?= build/handoff
handoff: $(FLOW_DIR)/$(TOP).gds $(FLOW_DIR)/views/$(TOP).lef
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/$(TOP).gds $(FLOW_DIR)/views/$(TOP).lef $(FLOW_DIR)/views/$(TOP)_slow.lib \
	  $(FLOW_DIR)/views/$(TOP)_fast.lib $(FLOW_DIR)/views/$(TOP).v $(FLOW_DIR)/views/$(TOP).spef $(HANDOFF_DIR)/
	cp $(SDC_FILES) $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)

# SIGN-OFF
# Everything from the sources to GDS, the sign-off command on it, and the
# project's own checks. Run from a clean checkout; it takes about 40 minutes.
SIGNOFF_OUT ?= build/signoff/$(TOP)
signoff: handoff
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad clock-report
	$(MAKE) --no-print-directory scan-sim scan-sim-bad xcheck xcheck-bad idle-ratio
	$(MAKE) --no-print-directory equiv equiv-bad

# CONTINUOUS INTEGRATION
# Model checks, the function sign-off, the flow through placement with its
# checks, equivalence and the early sign-off. Every step runs, and the last
# line counts those that passed and failed.
.PHONY: ci
ci:
	bash .ci/steps

# GATE-LEVEL CHECKS
# Scan shift through every chain and the four-state reset check, each with a
# bad case that must fail, and the idle power ratio. Rules in tools/sim.mk.
.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad idle-ratio
scan-sim scan-sim-bad xcheck xcheck-bad idle-ratio: %: gl-%
