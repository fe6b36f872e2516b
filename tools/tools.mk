# Synthesis, place and route, and their thread counts.

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr

# synthesize OUT_DIR TOP SDC FILES...
define synthesize
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
endef

export FLOW_POST_ROUTE_HOOK = tools/hooks/post_route.tcl

# run_stage SCRIPT LOG
define run_stage
	FLOW_THREADS=$(PNR_THREADS) $(PNR_TOOL) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# run_check SCRIPT LOG: a session whose failure the caller handles
run_check = FLOW_THREADS=$(PNR_THREADS) $(PNR_TOOL) -exit $(1) > $(2) 2>&1


.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version
	@klayout -v

include tools/sim.mk
include tools/eqcheck.mk
include tools/checks.mk
