TOP = coconut_ine
BASE_FLOW_DIR = build/flow/main
REVISION ?= base

# DERIVATIVES
# A derivative lays out the base's netlist with settings of its own
# (flow/derivative_NAME.tcl), in a build folder of its own. A speed grade is
# a derivative whose settings give its own clk period (clk_period_ns): it
# has its own synthesis, and every step reads the constraints at that period.
# A derivative with a design file in a folder of its name (lp/design.json)
# synthesizes the sources listed there, a patched copy, at the base's period
# unless its settings give another.
DERIVATIVE ?=
ifeq ($(DERIVATIVE),)
FLOW_DIR ?= $(BASE_FLOW_DIR)
else
FLOW_DIR ?= build/flow/$(DERIVATIVE)
DERIVATIVE_SETTINGS = flow/derivative_$(DERIVATIVE).tcl
GRADE_PERIOD := $(shell sed -n 's/^set clk_period_ns  *\([0-9.]*\).*/\1/p' $(DERIVATIVE_SETTINGS))
DERIVATIVE_DESIGN := $(wildcard $(DERIVATIVE)/design.json)
GL_DIR ?= build/gl/$(DERIVATIVE)
EQUIV_DIR ?= build/ci/equiv_$(DERIVATIVE)
EQUIV_HINTS ?= $(if $(GRADE_PERIOD)$(DERIVATIVE_DESIGN),$(FLOW_DIR),$(BASE_FLOW_DIR))/stages
endif
ifneq ($(GRADE_PERIOD),)
export CLK_PERIOD_NS = $(GRADE_PERIOD)
else
unexport CLK_PERIOD_NS
endif
export FLOW_DERIVATIVE = $(DERIVATIVE)
export FLOW_REVISION = $(REVISION)
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null)
BASE_SOURCES := $(call design_files,design.json)

# The level's SRAM macro is the one that its design file names, so every
# script reads the memory derivative's 512x64 and every other level the
# 512x32.
SRAM_MASTER := $(shell python3 -c 'import json; print(json.load(open("$(or $(DERIVATIVE_DESIGN),design.json)"))["macros"][0])' 2>/dev/null)
ifeq ($(SRAM_MASTER),)
$(error no SRAM macro in $(or $(DERIVATIVE_DESIGN),design.json))
endif
export SRAM_MASTER
SOURCES ?= $(if $(DERIVATIVE_DESIGN),$(call design_files,$(DERIVATIVE_DESIGN)),$(BASE_SOURCES))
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

.PHONY: all synth place cts route gds views handoff handoff-revision signoff cases picture power-sources check-floorplan check-floorplan-bad clock-report clock-report-bad clean-flow FORCE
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

COMMON = flow/settings.tcl flow/session.tcl $(SDC_FILES) $(DERIVATIVE_SETTINGS)

# SYNTHESIS
# The base, a speed grade and a derivative with a design file of its own
# synthesize their sources.
OWN_SYNTHESIS = $(if $(DERIVATIVE),$(GRADE_PERIOD)$(DERIVATIVE_DESIGN),base)
ifneq ($(OWN_SYNTHESIS),)
$(eval $(call stamp,synth,$(SOURCES) tools/synth.tcl $(SDC_FILES) $(DERIVATIVE_SETTINGS)))
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	@test -n "$(SOURCES)" || { echo "no RTL sources (design.json)"; exit 1; }
	mkdir -p $(FLOW_DIR)/stages
	$(call synthesize,$(FLOW_DIR),$(TOP),$(FUNC_SDC),$(SOURCES))
else
# A derivative takes the base's synthesized netlist as it is.
$(BASE_FLOW_DIR)/synth.v: FORCE
	@$(MAKE) --no-print-directory DERIVATIVE= FLOW_DIR=$(BASE_FLOW_DIR) synth

$(eval $(call stamp,synth,$(BASE_FLOW_DIR)/synth.v))
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	cp $(BASE_FLOW_DIR)/synth.v $@
endif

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
# A derivative whose settings keep the base's pins (pins_from_base) copies
# them from the base's placed DEF, because the pin placer's result follows
# the netlist.
PINS_FROM_BASE = $(if $(DERIVATIVE_SETTINGS),$(shell grep -qs '^set pins_from_base 1' $(DERIVATIVE_SETTINGS) && echo 1))
ifeq ($(PINS_FROM_BASE),1)
export FLOW_PIN_DEF = $(BASE_FLOW_DIR)/3_3_place.def
$(FLOW_PIN_DEF): FORCE
	@$(MAKE) --no-print-directory DERIVATIVE= FLOW_DIR=$(BASE_FLOW_DIR) place
$(eval $(call stage,2_4_pins,flow/pins_from_base.tcl,$(FLOW_DIR)/2_3_power_grid.odb,$(FLOW_PIN_DEF)))
else
$(eval $(call stage,2_4_pins,flow/pins.tcl,$(FLOW_DIR)/2_3_power_grid.odb))
endif
$(eval $(call stage,3_1_global_place,flow/global_place.tcl,$(FLOW_DIR)/2_4_pins.odb))
# A derivative with spares inserts them between global placement and the
# scan stitch, so that the spare flops join the chains.
SPARES = $(if $(DERIVATIVE_SETTINGS),$(shell grep -qs '^set spares 1' $(DERIVATIVE_SETTINGS) && echo 1))
ifeq ($(SPARES),1)
$(eval $(call stage,3_1_spares,flow/spares.tcl,$(FLOW_DIR)/3_1_global_place.odb))
$(eval $(call stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/3_1_spares.odb))
else
$(eval $(call stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/3_1_global_place.odb))
endif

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
ifeq ($(REVISION),eco)
$(eval $(call stamp,6_1_final,$(ECO_BASE_DIR)/6_1_final.odb $(ECO_BASE_DIR)/scan_chains.txt flow/eco.tcl flow/eco_patch.tcl $(COMMON)))
$(FLOW_DIR)/6_1_final.odb: $(FLOW_DIR)/6_1_final.inputs
	FLOW_BASE_DIR=$(ECO_BASE_DIR) $(call run_stage,flow/eco.tcl,$(FLOW_DIR)/7_1_eco.log)
else ifeq ($(REVISION),metal)
$(eval $(call stamp,6_1_final,$(ECO_BASE_DIR)/6_1_final.odb $(ECO_BASE_DIR)/scan_chains.txt flow/eco_metal.tcl flow/eco_patch.tcl $(COMMON) flow/derivative_$(FLOW_DERIVATIVE).tcl))
$(FLOW_DIR)/6_1_final.odb: $(FLOW_DIR)/6_1_final.inputs
	FLOW_BASE_DIR=$(ECO_BASE_DIR) $(call run_stage,flow/eco_metal.tcl,$(FLOW_DIR)/7_1_eco.log)
	python3 scripts/layer_changes.py $(ECO_BASE_DIR)/$(TOP).def $(FLOW_DIR)/$(TOP).def > $(FLOW_DIR)/layer_changes.txt
	@cat $(FLOW_DIR)/layer_changes.txt
else
$(eval $(call stage,6_1_final,flow/final.tcl,$(FLOW_DIR)/5_2_detail_route.odb))
endif

place: $(FLOW_DIR)/3_3_place.odb
cts: $(FLOW_DIR)/4_1_cts.odb
route: $(FLOW_DIR)/5_2_detail_route.odb

# GDS
$(eval $(call stamp,gds,$(FLOW_DIR)/6_1_final.odb flow/merge_gds.py))
$(FLOW_DIR)/$(TOP).gds: $(FLOW_DIR)/gds.inputs
	klayout -zz -r flow/merge_gds.py -rd def=$(FLOW_DIR)/$(TOP).def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd sram=$(SRAM_DIR) -rd macro=$(SRAM_MASTER) > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

gds: $(FLOW_DIR)/$(TOP).gds

# CASES
# The testbench's cases and the RTL's table package, both from the model.
cases:
	python3 model/tables.py
	python3 model/gen_cases.py

# DESIGN FILES
# The design files of the 132 MHz grade and the low-power revision are
# written from design.json by scripts/derive_design.py, whose --check fails
# where a committed one differs. It must refuse a copy with the grade's clk
# period changed.
DESIGN_BAD_DIR = build/ci/design_files_bad
.PHONY: design-files design-files-bad
design-files:
	python3 scripts/derive_design.py

design-files-bad:
	rm -rf $(DESIGN_BAD_DIR) && mkdir -p $(DESIGN_BAD_DIR)/grade $(DESIGN_BAD_DIR)/lp
	cp grade/design.json $(DESIGN_BAD_DIR)/grade/
	cp lp/design.json $(DESIGN_BAD_DIR)/lp/
	sed -i 's/"period_ns": 7.576,/"period_ns": 7.5,/' $(DESIGN_BAD_DIR)/grade/design.json
	@grep -q '"period_ns": 7.5,' $(DESIGN_BAD_DIR)/grade/design.json || { echo "the copy was not changed"; exit 1; }
	@if python3 scripts/derive_design.py --check --dir $(DESIGN_BAD_DIR) > $(DESIGN_BAD_DIR)/check.log 2>&1; then \
	  cat $(DESIGN_BAD_DIR)/check.log; echo "the design file check passed the changed copy"; exit 1; \
	elif grep -q "^grade/design.json differs" $(DESIGN_BAD_DIR)/check.log \
	    && grep -q "^lp/design.json up to date" $(DESIGN_BAD_DIR)/check.log; then \
	  cat $(DESIGN_BAD_DIR)/check.log; echo "changed copy refused"; \
	else cat $(DESIGN_BAD_DIR)/check.log; echo "the changed copy failed for another reason"; exit 1; fi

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
	elif grep -qE "^FAIL macro rows and orientation: .* is MX, not R0" $(FLOW_DIR)/check_floorplan_bad.log \
	    && grep -qE "^FAIL routing layers .*TopMetal1" $(FLOW_DIR)/check_floorplan_bad.log; then \
	  grep -E "^FAIL" $(FLOW_DIR)/check_floorplan_bad.log; echo "bad case refused"; \
	else tail -5 $(FLOW_DIR)/check_floorplan_bad.log; echo "the bad case failed for another reason"; exit 1; fi

# The same check must refuse spares that are missing, misplaced or on the
# wrong clock gate (a derivative with spares only).
.PHONY: check-spares-bad
check-spares-bad: $(FLOW_DIR)/3_3_place.odb
	@if FLOW_CHECK_DB=$(FLOW_DIR)/3_3_place.odb FLOW_CHECK_CASE=tests/cases/spares_bad.tcl \
	    $(call run_check,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_spares_bad.log); then \
	  echo "the floorplan check passed the bad spares"; exit 1; \
	elif grep -E "^FAIL spares" $(FLOW_DIR)/check_spares_bad.log; then echo "bad spares refused"; \
	else tail -5 $(FLOW_DIR)/check_spares_bad.log; echo "the bad spares failed for another reason"; exit 1; fi

# A level whose settings bound the chains (scan_chain_limit) must have two
# chains joined into one refused on that bound and on the chain count.
.PHONY: check-scan-bad
check-scan-bad: $(FLOW_DIR)/3_3_place.odb
	@if FLOW_CHECK_DB=$(FLOW_DIR)/3_3_place.odb FLOW_CHECK_CASE=tests/cases/scan_joined.tcl \
	    $(call run_check,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_scan_bad.log); then \
	  echo "the floorplan check passed the joined chains"; exit 1; \
	elif grep -E "^FAIL scan chains" $(FLOW_DIR)/check_scan_bad.log | grep -E "flops, over [0-9]+" \
	    | grep -qE "[0-9]+ chains hold flops, not 8"; then \
	  grep -E "^FAIL scan chains" $(FLOW_DIR)/check_scan_bad.log; echo "joined chains refused"; \
	else tail -5 $(FLOW_DIR)/check_scan_bad.log; echo "the joined chains failed for another reason"; exit 1; fi

# CLOCK REPORT
# Insertion delay and skew over every sink of both clocks, and the free leaf
# slots that the ECO's flops need, on the final database with its extracted
# wires. The clock-tree stage and the final and ECO scripts write the same
# report into clock_report.txt as they go, and a FAIL there stops none of
# them.
CLOCK_REPORT = $(FLOW_DIR)/clock_report_6_1_final
clock-report: $(FLOW_DIR)/6_1_final.odb
	@rm -f $(CLOCK_REPORT).txt
	@FLOW_CHECK_STAGE=6_1_final $(call run_check,scripts/clock_report.tcl,$(CLOCK_REPORT).log); status=$$?; \
	if [ -f $(CLOCK_REPORT).txt ]; then cat $(CLOCK_REPORT).txt; else tail -20 $(CLOCK_REPORT).log; fi; \
	grep -q "^PASS" $(CLOCK_REPORT).txt 2>/dev/null || status=1; exit $$status

# The report must refuse a leaf behind four delay cells on insertion delay and
# skew alone, and leaves beside the control register filled to the fanout
# limit on free slots alone (levels whose settings keep free slots).
clock-report-bad: $(FLOW_DIR)/6_1_final.odb
	@rm -f $(CLOCK_REPORT)_clock_late_leaf.txt $(CLOCK_REPORT)_clock_full_leaves.txt
	@if FLOW_CHECK_STAGE=6_1_final FLOW_CHECK_CASE=tests/cases/clock_late_leaf.tcl \
	    $(call run_check,scripts/clock_report.tcl,$(CLOCK_REPORT)_clock_late_leaf.log); then \
	  echo "the clock report passed the late leaf"; exit 1; \
	elif grep -qE "^FAIL insertion delay [0-9.]+ ns over 2.7 ns at u_em\.s4_" $(CLOCK_REPORT)_clock_late_leaf.txt \
	    && grep -qE "^FAIL skew [0-9.]+ ns over 0.6 ns" $(CLOCK_REPORT)_clock_late_leaf.txt \
	    && [ $$(grep -c "^FAIL" $(CLOCK_REPORT)_clock_late_leaf.txt) -eq 2 ]; then \
	  grep -E "^FAIL" $(CLOCK_REPORT)_clock_late_leaf.txt; echo "late leaf refused"; \
	else tail -5 $(CLOCK_REPORT)_clock_late_leaf.log; echo "the late leaf failed for another reason"; exit 1; fi
	@if FLOW_CHECK_STAGE=6_1_final FLOW_CHECK_CASE=tests/cases/clock_full_leaves.tcl \
	    $(call run_check,scripts/clock_report.tcl,$(CLOCK_REPORT)_clock_full_leaves.log); then \
	  echo "the clock report passed the full leaves"; exit 1; \
	elif grep -qE "^FAIL free slots on axi_clk 0 beside .*, need 8" $(CLOCK_REPORT)_clock_full_leaves.txt \
	    && [ $$(grep -c "^FAIL" $(CLOCK_REPORT)_clock_full_leaves.txt) -eq 1 ]; then \
	  grep -E "^FAIL" $(CLOCK_REPORT)_clock_full_leaves.txt; echo "full leaves refused"; \
	else tail -5 $(CLOCK_REPORT)_clock_full_leaves.log; echo "the full leaves failed for another reason"; exit 1; fi

clean-flow:
	rm -rf $(FLOW_DIR)

# EXTRA DRC RULES
# The kit's extra rule deck on the final GDS, flat, in tiles run side by side
# (scripts/drc_tiles.py). It runs outside CI and outside make signoff, which
# runs the main deck, because it takes hours of processor time.
DRC_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DRC_JOBS ?= 8

.PHONY: drc-extra eco-drc-extra compact-drc-extra compact-eco-drc-extra
# An ECO revision takes the tiles that are the same as its base's from the
# base's run, so that run must come first.
eco-drc-extra: eco
	$(ECO_MAKE) drc-extra DRC_REUSE=$(FLOW_DIR)/drc_extra
compact-drc-extra: compact
	$(COMPACT_MAKE) drc-extra
compact-eco-drc-extra: compact-eco
	$(COMPACT_ECO_MAKE) drc-extra DRC_REUSE=build/flow/compact/drc_extra

drc-extra: $(FLOW_DIR)/$(TOP).gds
	rm -rf $(FLOW_DIR)/drc_extra
	@python3 scripts/drc_tiles.py $< $(FLOW_DIR)/drc_extra --deck $(DRC_DECKS)/sg13g2_maximal.drc \
	  --jobs $(DRC_JOBS) $(if $(DRC_REUSE),--reuse $(DRC_REUSE)) > $(FLOW_DIR)/drc_extra.txt 2>&1; status=$$?; cat $(FLOW_DIR)/drc_extra.txt; exit $$status

# POWER FEED POINTS
# The [power] sources of the sign-off configuration, from the final database.
power-sources: $(FLOW_DIR)/6_1_final.odb
	FLOW_CHECK_DB=$(FLOW_DIR)/6_1_final.odb $(call run_stage,scripts/power_sources.tcl,$(FLOW_DIR)/power_sources.log)
	@grep POWER $(FLOW_DIR)/power_sources.log

# LAYOUT PICTURE
# The README's picture, drawn from the final DEF.
picture: $(FLOW_DIR)/$(TOP).gds
	IMAGE_FILE=$(abspath doc/layout$(if $(DERIVATIVE),_$(DERIVATIVE)).png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# HAND-OFF
# What chip integration takes: GDS, LEF, Liberty for each corner, the routed
# netlist, SPEF and self-contained constraints for both modes. A second
# revision sets FLOW_DIR and HANDOFF_DIR to folders of its own.
HANDOFF_ROOT ?= build/handoff
HANDOFF_DIR ?= $(HANDOFF_ROOT)/$(or $(DERIVATIVE),$(REVISION))
HANDOFF_WORK ?= build/handoff_work/$(notdir $(FLOW_DIR))
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(FLOW_DIR)/$(TOP).gds $(addprefix $(FLOW_DIR)/views/$(TOP),.lef _slow.lib _fast.lib .v .spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(TOP)_$(mode).sdc)
TIMER ?= sta

$(HANDOFF_WORK)/sdc.inputs: $(FLOW_DIR)/6_1_final.odb flow/handoff_sdc.tcl $(COMMON) FORCE
	@mkdir -p $(HANDOFF_WORK)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the hand-off constraints changed"; fi

# Each mode's constraints as read on the final database, written out with the
# port budgets resolved, and the worst slack that the flow sees under them.
$(HANDOFF_WORK)/$(TOP)_%.sdc $(HANDOFF_WORK)/%_flow.txt: $(HANDOFF_WORK)/sdc.inputs
	HANDOFF_MODE=$* HANDOFF_SDC=constraints/$(TOP)_$*.sdc HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(call run_stage,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$*_sdc.log)
	@grep -E "^(CHECK|PASS)" $(HANDOFF_WORK)/$*_sdc.log

# The hand-off folder is read back in a fresh timer, one mode and corner a
# session, and its worst slack set beside the flow's.
$(HANDOFF_DIR)/handoff_timing.txt: $(FLOW_DIR)/$(TOP).gds $(FLOW_DIR)/views/$(TOP).lef $(HANDOFF_SDCS) \
  scripts/handoff_readback.tcl
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/*.sdc $(HANDOFF_WORK)/timing_*.txt
	cp $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/
	@for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	  log=$(HANDOFF_WORK)/readback_$${mode}_$$corner.log; \
	  echo "read back $$mode at $$corner"; \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(TIMER) -no_init -no_splash -threads $(PNR_THREADS) \
	    -exit scripts/handoff_readback.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
	@{ printf '%-6s %-6s %-6s %9s %9s %8s\n' mode check corner hand-off flow "diff ps"; \
	  for mode in $(HANDOFF_MODES); do cat $(HANDOFF_WORK)/timing_$${mode}_slow.txt $(HANDOFF_WORK)/timing_$${mode}_fast.txt; done; \
	} > $@

handoff-revision: $(HANDOFF_DIR)/handoff_timing.txt
	@cat $<
	@ls $(HANDOFF_DIR)

# Both revisions, the ECO script beside the ECO's views, the derivatives, the
# low-power revision and the memory derivative.
ifneq ($(REVISION)$(DERIVATIVE),base)
handoff: handoff-revision
else
handoff: handoff-revision eco-handoff compact-handoff compact-eco-handoff grade-handoff lp-handoff sram64-handoff
endif

# SIGN-OFF
# Everything from the sources to GDS for every level (base, ECO revision,
# compact derivative, its metal-only ECO revision, 132 MHz grade, low-power
# revision, memory derivative), the sign-off command on each, and the
# project's own checks on each. Run from a clean checkout.
# Every step runs, and the target fails at the end if any step failed.
SIGNOFF_OUT ?= build/signoff/$(TOP)
signoff: handoff
	@status=0; \
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad clock-report clock-report-bad || status=1; \
	$(MAKE) --no-print-directory scan-sim scan-sim-bad xcheck xcheck-bad idle-ratio || status=1; \
	$(MAKE) --no-print-directory equiv equiv-bad || status=1; \
	signoff run signoff/$(TOP)_eco.toml --out $(SIGNOFF_OUT)_eco || status=1; \
	$(MAKE) --no-print-directory eco-checks eco-equiv || status=1; \
	signoff run signoff/$(TOP)_compact.toml --out $(SIGNOFF_OUT)_compact || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	signoff run signoff/$(TOP)_compact_eco.toml --out $(SIGNOFF_OUT)_compact_eco || status=1; \
	$(MAKE) --no-print-directory compact-eco-checks || status=1; \
	signoff run signoff/$(TOP)_132mhz.toml --out $(SIGNOFF_OUT)_132mhz || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	signoff run signoff/$(TOP)_lp.toml --out $(SIGNOFF_OUT)_lp || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	$(MAKE) --no-print-directory lp-compare lp-compare-bad lp-queue-bad gate-activity gate-activity-bad || status=1; \
	$(MAKE) --no-print-directory sram64-bench-cases || status=1; \
	signoff run signoff/$(TOP)_sram64.toml --out $(SIGNOFF_OUT)_sram64 || status=1; \
	$(MAKE) --no-print-directory sram64-checks sram64-timing || status=1; \
	$(MAKE) --no-print-directory sram64-compare sram64-compare-bad sram64-bench sram64-bench-bad sram64-gate-activity || status=1; \
	$(MAKE) --no-print-directory sram64-overlap-bad sram64-reset sram64-reset-bad || status=1; \
	$(MAKE) --no-print-directory sram64-reset-held sram64-reset-held-bad sram64-reset-stall sram64-reset-stall-bad || status=1; \
	$(MAKE) --no-print-directory sram64-late-read sram64-late-read-bad sram64-write-order sram64-write-order-bad || status=1; \
	$(MAKE) --no-print-directory sram64-reset-axi sram64-reset-axi-bad sram64-reset-axi-early sram64-reset-both sram64-reset-both-bad || status=1; \
	$(MAKE) --no-print-directory sram64-reset-random sram64-reset-random-bad || status=1; \
	$(MAKE) --no-print-directory sram64-reset-merge sram64-reset-merge-bad sram64-reset-merge-arrival sram64-reset-early-bad sram64-reset-swap sram64-reset-swap-bad || status=1; \
	$(MAKE) --no-print-directory var-bg-clamp var-bg-clamp-bad || status=1; \
	$(MAKE) --no-print-directory proofs || status=1; \
	echo "make signoff: $$( [ $$status -eq 0 ] && echo every step passed || echo some step failed)"; exit $$status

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
.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad idle-ratio idle-ratio-mutant
scan-sim scan-sim-bad xcheck xcheck-bad idle-ratio idle-ratio-mutant: %: gl-%

# POWER BREAKDOWN
# The busy window that make idle-ratio left in $(GL_DIR)/idle, cell by cell,
# then summed by group, unit and register bank.
BREAKDOWN_PERIOD_PS = $(shell python3 -c 'import json; print(round(1000 * $(or $(CLK_PERIOD_NS),json.load(open("design.json"))["clocks"][0]["period_ns"])))')

.PHONY: power-breakdown
power-breakdown:
	@test -f $(IDLE_DIR)/busy.saif -a -f $(IDLE_DIR)/windows.txt -a -f $(GL_NETLIST) -a -f $(GL_SPEF) \
	  || { echo "BREAKDOWN FAIL no busy activity, windows, netlist or parasitics; make idle-ratio first"; exit 1; }
	GL_THREADS=$(SIM_THREADS) GL_NETLIST=$(GL_NETLIST) GL_SPEF=$(GL_SPEF) GL_SAIF_SCOPE=tb_coconut_ine/dut \
	  GL_WINDOWS=$(IDLE_DIR)/windows.txt GL_WINDOW=busy GL_SAIF=$(IDLE_DIR)/busy.saif GL_OUT=$(IDLE_DIR)/busy_instances.txt \
	  timeout $(SIM_TIMEOUT) $(POWER_TOOL) -no_init -threads $(SIM_THREADS) -exit scripts/power_instances.tcl \
	  > $(IDLE_DIR)/busy_instances.log 2>&1 || { tail -20 $(IDLE_DIR)/busy_instances.log; exit 1; }
	python3 scripts/power_breakdown.py --netlist $(GL_NETLIST) --power $(IDLE_DIR)/busy_instances.txt \
	  --saif $(IDLE_DIR)/busy.saif --period-ps $(BREAKDOWN_PERIOD_PS) > $(IDLE_DIR)/busy_breakdown.txt
	@head -n 20 $(IDLE_DIR)/busy_breakdown.txt

# ECO REVISION
# The impulse threshold (plan, section ECO revision). The patches in eco/ go
# onto a copy of the frozen sources, bench and model, and flow/eco.tcl changes
# the base's routed database. The base itself is built exactly as frozen.
ECO_SRC ?= build/eco/src
ECO_FLOW_DIR ?= build/flow/eco
ECO_GL_DIR ?= build/gl/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = $(SOURCES) $(wildcard tb/*.sv tb/*.rst) $(wildcard model/*.py model/tests/*.py) \
  $(wildcard tests/cases/*.txt tests/cases/*.py tests/cases/*.tcl tests/cases/*.patch) design.json
ECO_MAKE = $(MAKE) --no-print-directory REVISION=eco FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_DIR=$(FLOW_DIR) \
  SOURCES="$(addprefix $(ECO_SRC)/,$(SOURCES))" BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" GL_CASES=$(ECO_SRC)/tests/cases \
  GL_DIR=$(ECO_GL_DIR) EQUIV_DIR=build/ci/equiv_eco XCHECK_RTL=$(ECO_SRC)/rtl

.PHONY: eco eco-sources eco-handoff eco-equiv eco-checks
# A fresh copy whenever a source or a patch changes. The patched model then
# writes the ECO revision's cases into the copy.
$(ECO_FLOW_DIR)/sources.inputs: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO_FLOW_DIR)
	@sha256sum $(ECO_COPIED) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO_SRC) ]; then rm $@.new; else mv $@.new $@; echo "inputs of the ECO sources changed"; fi

$(ECO_SRC)/patched: $(ECO_FLOW_DIR)/sources.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) tests/cases | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/gen_cases.py
	touch $@

eco-sources: $(ECO_SRC)/patched

# Synthesis of the patched RTL is the reference of the ECO's equivalence
# checks; the layout comes from the base's database and flow/eco.tcl.
eco: eco-sources $(FLOW_DIR)/6_1_final.odb
	$(ECO_MAKE) synth gds

eco-handoff: eco
	$(ECO_MAKE) handoff-revision
	cp flow/eco.tcl $(HANDOFF_ROOT)/eco/

eco-equiv: eco
	$(ECO_MAKE) equiv-eco

# The project's own checks on the ECO layout: scan shift through every chain
# with the new lengths, the four-state reset check, the idle ratio and the
# clock report.
eco-checks: eco
	$(ECO_MAKE) scan-sim scan-sim-bad xcheck xcheck-bad idle-ratio clock-report

# MUTANT PROOFS
# Surviving mutants proved harmless by induction with the open model checker,
# beside tasks that must fail. sby takes its [files] relative to the working
# folder, so it runs from tests/proofs, and the mutated writers and updaters,
# the low-power revision's prefetch unit and the memory derivative's memory
# control are put in the build folder.
PROOFS_DIR = build/proofs
PROOFS_TIMEOUT ?= 600
PROOFS_TASKS = vb_clamp:product:PASS vb_clamp:invariant:PASS vb_clamp:tight:FAIL \
  writer_wait:mutant:PASS writer_wait:frozen:PASS writer_wait:control:FAIL \
  rho_reset:mutant:PASS rho_reset:reach:PASS rho_reset:control:FAIL \
  param_buffer:mutant:PASS param_buffer:reach:PASS param_buffer:control:FAIL \
  vx_result:mutant:PASS vx_result:reach:PASS vx_result:once:FAIL vx_result:control:FAIL

.PHONY: proofs
proofs: lp-sources sram64-sources
	@rm -rf $(PROOFS_DIR) && mkdir -p $(PROOFS_DIR)
	@grep -q '^module ine_prefetch ' $(LP_SRC)/rtl/ine_prefetch.sv && grep -q 'u_rho_gate' $(LP_SRC)/rtl/ine_prefetch.sv \
	  || { echo "proofs: $(LP_SRC)/rtl/ine_prefetch.sv is not the revision's prefetch unit"; exit 1; }
	@cp $(LP_SRC)/rtl/ine_prefetch.sv $(PROOFS_DIR)/lp_ine_prefetch.sv
	@sed 's/^module ine_sample_writer (/module ine_sample_writer_mutant (/' rtl/ine_sample_writer.sv \
	  > $(PROOFS_DIR)/ine_sample_writer_frozen.sv
	@grep -q '^module ine_sample_writer_mutant (' $(PROOFS_DIR)/ine_sample_writer_frozen.sv
	@# patch refuses an output path through the build link, so it writes to stdout
	@for mutant in 107 96; do \
	  patch -s -F 0 -r - -o - $(PROOFS_DIR)/ine_sample_writer_frozen.sv < tests/proofs/mutant_$$mutant.patch \
	    > $(PROOFS_DIR)/ine_sample_writer_$$mutant.sv || exit 1; done
	@grep -q 'param_buffer_full' $(SRAM64_SRC)/rtl/ine_mem_ctrl.sv \
	  || { echo "proofs: $(SRAM64_SRC)/rtl/ine_mem_ctrl.sv is not the memory derivative's memory control"; exit 1; }
	@cp $(SRAM64_SRC)/rtl/ine_mem_ctrl.sv $(PROOFS_DIR)/sram64_ine_mem_ctrl.sv
	@cp $(SRAM64_SRC)/rtl/ine_sram_512x64.sv $(PROOFS_DIR)/sram64_ine_sram_512x64.sv
	@sed 's/^module ine_mem_ctrl (/module ine_mem_ctrl_mutant (/' $(PROOFS_DIR)/sram64_ine_mem_ctrl.sv \
	  > $(PROOFS_DIR)/ine_mem_ctrl_frozen.sv
	@grep -q '^module ine_mem_ctrl_mutant (' $(PROOFS_DIR)/ine_mem_ctrl_frozen.sv
	@patch -s -F 0 -r - -o - $(PROOFS_DIR)/ine_mem_ctrl_frozen.sv < tests/proofs/mutant_26.patch \
	  > $(PROOFS_DIR)/ine_mem_ctrl_26.sv
	@cmp -s rtl/ine_em_updater.sv $(LP_SRC)/rtl/ine_em_updater.sv \
	  || { echo "proofs: the low-power revision's ine_em_updater.sv differs from the base's"; exit 1; }
	@sed 's/^module ine_em_updater #(/module ine_em_updater_mutant #(/' rtl/ine_em_updater.sv \
	  > $(PROOFS_DIR)/ine_em_updater_frozen.sv
	@grep -q '^module ine_em_updater_mutant #(' $(PROOFS_DIR)/ine_em_updater_frozen.sv
	@for name in mutant_18:18 vx_once:once; do \
	  patch -s -F 0 -r - -o - $(PROOFS_DIR)/ine_em_updater_frozen.sv < tests/proofs/$${name%:*}.patch \
	    > $(PROOFS_DIR)/ine_em_updater_$${name#*:}.sv || exit 1; done
	@# the reach and control tasks initialise 4 parameter words in place of 448
	@for name in sram64_ine_mem_ctrl ine_mem_ctrl_26; do \
	  sed 's/INIT_LAST = 447;/INIT_LAST = 3;/' $(PROOFS_DIR)/$$name.sv > $(PROOFS_DIR)/$${name}_short.sv; \
	  grep -q 'INIT_LAST = 3;' $(PROOFS_DIR)/$${name}_short.sv || exit 1; done
	@status=0; for entry in $(PROOFS_TASKS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  work=$(CURDIR)/$(PROOFS_DIR)/$$1_$$2; start=$$(date +%s); \
	  ( cd tests/proofs && timeout $(PROOFS_TIMEOUT) sby -f -d $$work $$1.sby $$2 ) > $$work.log 2>&1; rc=$$?; \
	  result=$$(sed -n 's/.*\] DONE (\([A-Z]*\), rc=.*/\1/p' $$work.log); \
	  [ $$rc -eq 124 ] && result=TIMEOUT; [ -n "$$result" ] || result=NONE; \
	  verdict=ok; [ "$$result" = "$$3" ] || verdict=WRONG; \
	  if [ $$2 = tight ] && ! grep -q 'failed assertion .*stage3_sum' $$work.log; then verdict=WRONG; fi; \
	  if [ $$1 = rho_reset ] && [ $$2 = control ] && ! grep -q 'failed assertion .*same_rho' $$work.log; then verdict=WRONG; fi; \
	  if [ $$1 = param_buffer ] && [ $$2 = control ] && ! grep -q 'failed assertion .*same_pins' $$work.log; then verdict=WRONG; fi; \
	  if [ $$1 = rho_reset ] && [ $$2 = reach ] && ! grep -q 'reached cover statement .*slot7_taken' $$work.log; then verdict=WRONG; fi; \
	  if [ $$1 = param_buffer ] && [ $$2 = reach ] && ! grep -q 'reached cover statement .*buffer_written' $$work.log; then verdict=WRONG; fi; \
	  if [ $$1 = vx_result ] && [ $$2 = once ] && ! grep -q 'failed assertion .*vx_same_in_5_7' $$work.log; then verdict=WRONG; fi; \
	  if [ $$1 = vx_result ] && [ $$2 = control ] && ! grep -q 'failed assertion .*same_ports' $$work.log; then verdict=WRONG; fi; \
	  if [ $$1 = vx_result ] && [ $$2 = reach ] && ! grep -q 'reached cover statement .*vx_taken' $$work.log; then verdict=WRONG; fi; \
	  [ $$verdict = ok ] || status=1; \
	  printf '%-12s %-10s %-8s expected %-5s %5d s  %s\n' $$1 $$2 $$result $$3 $$(( $$(date +%s) - start )) $$verdict; \
	done; exit $$status

# COMPACT DERIVATIVE
# The base's netlist at the cost-down chip's outline (plan, section Compact
# derivative), built in build/flow/compact.
COMPACT_MAKE = $(MAKE) --no-print-directory DERIVATIVE=compact FLOW_DIR=build/flow/compact

.PHONY: compact compact-handoff compact-checks
compact:
	$(COMPACT_MAKE) gds

compact-handoff:
	$(COMPACT_MAKE) handoff-revision

# The project's own checks on the derivative's layout.
compact-checks:
	$(COMPACT_MAKE) check-floorplan check-floorplan-bad check-spares-bad clock-report
	$(COMPACT_MAKE) scan-sim scan-sim-bad xcheck xcheck-bad idle-ratio
	$(COMPACT_MAKE) equiv

# COMPACT ECO REVISION
# The impulse threshold as a metal-only change on the compact layout (plan,
# section Spares and the metal-only ECO): the patches in eco/ as for the ECO
# revision, and flow/eco_metal.tcl on the compact's routed database, which
# wires spare cells and adds none.
COMPACT_ECO_FLOW_DIR ?= build/flow/compact_eco
COMPACT_ECO_MAKE = $(MAKE) --no-print-directory REVISION=metal FLOW_DERIVATIVE=compact \
  FLOW_DIR=$(COMPACT_ECO_FLOW_DIR) ECO_BASE_DIR=build/flow/compact \
  SOURCES="$(addprefix $(ECO_SRC)/,$(SOURCES))" BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" GL_CASES=$(ECO_SRC)/tests/cases \
  GL_DIR=build/gl/compact_eco EQUIV_DIR=build/ci/equiv_compact_eco XCHECK_RTL=$(ECO_SRC)/rtl \
  HANDOFF_DIR=$(HANDOFF_ROOT)/compact_eco

.PHONY: compact-eco compact-eco-handoff compact-eco-checks
compact-eco: eco-sources compact
	$(COMPACT_ECO_MAKE) synth gds

compact-eco-handoff: compact-eco
	$(COMPACT_ECO_MAKE) handoff-revision
	cp flow/eco_metal.tcl flow/eco_patch.tcl $(HANDOFF_ROOT)/compact_eco/

# The project's own checks on the metal-only revision: scan shift through
# every chain, the four-state reset check, the idle ratio, the clock report
# and the equivalence of the routed netlist with the patched RTL.
compact-eco-checks: compact-eco
	$(COMPACT_ECO_MAKE) scan-sim scan-sim-bad xcheck xcheck-bad idle-ratio clock-report
	$(COMPACT_ECO_MAKE) equiv-eco

# 132 MHZ GRADE
# The base's function at 132 MHz (plan, section 132 MHz grade): its own
# synthesis at clk 7.576 ns and the base's floorplan, with the settings of
# flow/derivative_132mhz.tcl, built in build/flow/132mhz.
GRADE_MAKE = $(MAKE) --no-print-directory DERIVATIVE=132mhz FLOW_DIR=build/flow/132mhz

.PHONY: grade grade-handoff grade-checks grade-drc-extra grade-timing
grade:
	$(GRADE_MAKE) gds

grade-handoff:
	$(GRADE_MAKE) handoff-revision

grade-drc-extra:
	$(GRADE_MAKE) drc-extra

# The project's own checks on the grade's layout. Equivalence is proved for
# the placed netlist, as for the base, and for the routed one by the rule
# that the ECO revisions use.
grade-checks: grade
	$(GRADE_MAKE) check-floorplan check-floorplan-bad clock-report
	$(GRADE_MAKE) scan-sim scan-sim-bad xcheck xcheck-bad idle-ratio
	$(GRADE_MAKE) equiv
	$(GRADE_MAKE) equiv-eco EQUIV_DIR=build/ci/equiv_132mhz_routed

# The base's routed database timed at the grade's clk period, by path class
# and unit (scripts/grade_timing.tcl), with the extracted wires of the flow.
GRADE_CLOCK := $(shell sed -n 's/^set clk_period_ns  *\([0-9.]*\).*/\1/p' flow/derivative_132mhz.tcl)
grade-timing: $(BASE_FLOW_DIR)/6_1_final.odb
	CLK_PERIOD_NS=$(GRADE_CLOCK) FLOW_DIR=$(BASE_FLOW_DIR) FLOW_CHECK_STAGE=6_1_final \
	  $(call run_stage,scripts/grade_timing.tcl,$(BASE_FLOW_DIR)/grade_timing.log)
	@sed -n '1,/^== setup/p' $(BASE_FLOW_DIR)/grade_timing_$(subst .,p,$(GRADE_CLOCK)).txt | head -n -1

# LOW-POWER REVISION
# The base's function with less clock power (plan, section Low-power
# revision). The patches in lp/ go onto a copy of the sources as the ECO's
# do, and the patched RTL has its own synthesis at the base's period and its
# own layout on the base's floorplan, with the settings of
# flow/derivative_lp.tcl, built in build/flow/lp. lp/design.json lists the
# copy's files.
LP_SRC ?= build/lp/src
LP_FLOW_DIR ?= build/flow/lp
LP_PATCHES = $(sort $(wildcard lp/*.patch))
LP_COPIED = $(BASE_SOURCES) $(wildcard tb/*.sv tb/*.rst) $(wildcard model/*.py model/tests/*.py) \
  $(wildcard tests/cases/*.txt tests/cases/*.py tests/cases/*.tcl tests/cases/*.patch) design.json
LP_MAKE = $(MAKE) --no-print-directory DERIVATIVE=lp FLOW_DIR=$(LP_FLOW_DIR) \
  BENCH_FILES="$(addprefix $(LP_SRC)/,$(BENCH_FILES))" GL_CASES=$(LP_SRC)/tests/cases XCHECK_RTL=$(LP_SRC)/rtl

.PHONY: lp lp-sources lp-place lp-handoff lp-lef-bad lp-checks lp-drc-extra
$(LP_FLOW_DIR)/sources.inputs: $(LP_COPIED) $(LP_PATCHES) FORCE
	@mkdir -p $(LP_FLOW_DIR)
	@sha256sum $(LP_COPIED) $(LP_PATCHES) > $@.new
	@if cmp -s $@.new $@ && [ -d $(LP_SRC) ]; then rm $@.new; else mv $@.new $@; echo "inputs of the low-power sources changed"; fi

$(LP_SRC)/patched: $(LP_FLOW_DIR)/sources.inputs
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	tar cf - $(LP_COPIED) tests/cases | tar xf - -C $(LP_SRC)
	for patch in $(LP_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; done
	@files="$(call design_files,lp/design.json)"; test -n "$$files" || { echo "lp/design.json lists no files"; exit 1; }; \
	for file in $$files; do test -f $$file || { echo "$$file of lp/design.json is missing after the patches"; exit 1; }; done
	cd $(LP_SRC) && python3 model/gen_cases.py
	touch $@

lp-sources: $(LP_SRC)/patched

# A step of the revision's own build reads its sources only once they are
# patched.
$(filter $(LP_SRC)/%,$(SOURCES)): $(LP_SRC)/patched ;

lp: lp-sources
	$(LP_MAKE) gds

lp-place: lp-sources
	$(LP_MAKE) place

lp-drc-extra: lp
	$(LP_MAKE) drc-extra

# The hand-off LEF's outline and pins must be the base's.
lp-handoff: lp views
	$(LP_MAKE) handoff-revision
	python3 scripts/compare_lef.py $(BASE_FLOW_DIR)/views/$(TOP).lef $(HANDOFF_ROOT)/lp/$(TOP).lef
	$(MAKE) --no-print-directory lp-lef-bad

# The comparison must refuse a copy of the revision's LEF with one pin moved.
LEF_BAD = $(LP_FLOW_DIR)/lef_bad/$(TOP).lef
lp-lef-bad:
	@mkdir -p $(dir $(LEF_BAD))
	python3 tests/cases/lef_pin_moved.py $(HANDOFF_ROOT)/lp/$(TOP).lef $(LEF_BAD)
	@if python3 scripts/compare_lef.py $(BASE_FLOW_DIR)/views/$(TOP).lef $(LEF_BAD) > $(LEF_BAD).log 2>&1; then \
	  cat $(LEF_BAD).log; echo "the LEF comparison passed the moved pin"; exit 1; \
	elif grep -qE "^LEF FAIL .*pin irq " $(LEF_BAD).log; then grep -E "^LEF FAIL" $(LEF_BAD).log; echo "moved pin refused"; \
	else cat $(LEF_BAD).log; echo "the moved pin failed for another reason"; exit 1; fi

# The project's own checks on the revision's layout, on its patched RTL where
# they read RTL. Equivalence is proved for the placed and the routed netlist.
lp-checks: lp
	$(LP_MAKE) check-floorplan check-floorplan-bad check-scan-bad clock-report
	$(LP_MAKE) scan-sim scan-sim-bad xcheck xcheck-bad idle-ratio
	$(LP_MAKE) equiv
	$(LP_MAKE) equiv-eco EQUIV_DIR=build/ci/equiv_lp_routed

# The revision's final database timed by path class and unit at its own clk
# period, with each macro's clock lead over its capture flops.
.PHONY: lp-timing
lp-timing: lp
	CLK_PERIOD_NS=8.333 FLOW_DIR=$(LP_FLOW_DIR) FLOW_DERIVATIVE=lp FLOW_CHECK_STAGE=6_1_final \
	  $(call run_stage,scripts/grade_timing.tcl,$(LP_FLOW_DIR)/lp_timing.log)
	@sed -n '/^SRAM READS BY MACRO/,/^$$/p' $(LP_FLOW_DIR)/grade_timing_8p333.txt

# The revision's idle ratio must read the base's windows from the workload
# run, and the windows must meet bars of their own: busy at least 10% under
# the base's 50.81 mW, quiet within 4% of the base's 1.5371 mW.
ifeq ($(DERIVATIVE),lp)
IDLE_WINDOWS = busy_start 42527465 busy_end 103225037 quiet_start 134048804 quiet_end 174047204
IDLE_BUSY_MAX_MW = 45.72
IDLE_QUIET_MW = 1.4756 1.5986
endif

# MEMORY DERIVATIVE
# The low-power revision's function in four 512x64 macros (plan, section
# Memory derivative). The patches in lp/ and then those in sram64/ go onto a
# copy of the sources, which has its own synthesis and layout with the
# settings of flow/derivative_sram64.tcl, built in build/flow/sram64.
# sram64/design.json lists the copy's files.
SRAM64_SRC ?= build/sram64/src
SRAM64_FLOW_DIR ?= build/flow/sram64
SRAM64_PATCHES = $(sort $(wildcard sram64/*.patch))
SRAM64_MAKE = $(MAKE) --no-print-directory DERIVATIVE=sram64 FLOW_DIR=$(SRAM64_FLOW_DIR) \
  BENCH_FILES="$(addprefix $(SRAM64_SRC)/,$(BENCH_FILES))" GL_CASES=$(SRAM64_SRC)/tests/cases XCHECK_RTL=$(SRAM64_SRC)/rtl

.PHONY: sram64 sram64-sources sram64-place
$(SRAM64_FLOW_DIR)/sources.inputs: $(LP_COPIED) $(LP_PATCHES) $(SRAM64_PATCHES) FORCE
	@mkdir -p $(SRAM64_FLOW_DIR)
	@sha256sum $(LP_COPIED) $(LP_PATCHES) $(SRAM64_PATCHES) > $@.new
	@if cmp -s $@.new $@ && [ -d $(SRAM64_SRC) ]; then rm $@.new; else mv $@.new $@; echo "inputs of the memory derivative's sources changed"; fi

$(SRAM64_SRC)/patched: $(SRAM64_FLOW_DIR)/sources.inputs
	rm -rf $(SRAM64_SRC) && mkdir -p $(SRAM64_SRC)
	tar cf - $(LP_COPIED) tests/cases | tar xf - -C $(SRAM64_SRC)
	for patch in $(LP_PATCHES) $(SRAM64_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(SRAM64_SRC) < $$patch || exit 1; done
	@files="$(call design_files,sram64/design.json)"; test -n "$$files" || { echo "sram64/design.json lists no files"; exit 1; }; \
	for file in $$files; do test -f $$file || { echo "$$file of sram64/design.json is missing after the patches"; exit 1; }; done
	cd $(SRAM64_SRC) && python3 model/gen_cases.py
	touch $@

sram64-sources: $(SRAM64_SRC)/patched

$(filter $(SRAM64_SRC)/%,$(SOURCES)): $(SRAM64_SRC)/patched ;

sram64: sram64-sources
	$(SRAM64_MAKE) gds

sram64-place: sram64-sources
	$(SRAM64_MAKE) place

.PHONY: sram64-handoff sram64-checks sram64-timing sram64-drc-extra macro-timing
sram64-drc-extra: sram64
	$(SRAM64_MAKE) drc-extra

# Views and hand-off folder. The derivative has an outline and pins of its
# own, so its LEF is not compared with the base's.
sram64-handoff: sram64
	$(SRAM64_MAKE) handoff-revision

# The project's own checks on the derivative's layout, on its patched RTL
# where they read RTL. Equivalence is proved for the placed and the routed
# netlist.
sram64-checks: sram64
	$(SRAM64_MAKE) check-floorplan check-floorplan-bad check-scan-bad clock-report
	$(SRAM64_MAKE) scan-sim scan-sim-bad xcheck xcheck-bad idle-ratio
	$(SRAM64_MAKE) equiv
	$(SRAM64_MAKE) equiv-eco EQUIV_DIR=build/ci/equiv_sram64_routed

# The derivative's final database by path class and unit, with each macro's
# clock lead over its capture flops. The report runs in the derivative's own
# make, which names its macro.
sram64-timing: sram64
	$(SRAM64_MAKE) macro-timing

macro-timing: $(FLOW_DIR)/6_1_final.odb
	CLK_PERIOD_NS=$(or $(CLK_PERIOD_NS),8.333) FLOW_CHECK_STAGE=6_1_final \
	  $(call run_stage,scripts/grade_timing.tcl,$(FLOW_DIR)/macro_timing.log)
	@sed -n '/^SRAM READS BY MACRO/,/^$$/p' $(FLOW_DIR)/grade_timing_$(subst .,p,$(or $(CLK_PERIOD_NS),8.333)).txt

# The idle ratio reads the base's windows from the workload run and holds the
# windows to the low-power revision's bars.
ifeq ($(DERIVATIVE),sram64)
IDLE_WINDOWS = busy_start 42527465 busy_end 103225037 quiet_start 134048804 quiet_end 174047204
IDLE_BUSY_MAX_MW = 45.72
IDLE_QUIET_MW = 1.4756 1.5986
endif
