# Equivalence of the placed netlist with the RTL.

EQUIV_TOOL = eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
EQUIV_DIR ?= build/ci/equiv
EQUIV_NETLIST = $(FLOW_DIR)/3_3_place.v
EQUIV_HINTS ?= $(FLOW_DIR)/stages
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib

# equivalence_inputs DIR NETLIST: reference, netlist copy, hints and job in DIR
# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both sides leave them out.
define equivalence_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SOURCES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	python3 tools/eqcheck_inputs.py $(2) $(1) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --hints $(EQUIV_HINTS) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
endef

# run_equivalence DIR: the checker's exit status, with its verdict printed
# The checker refuses a path through a symbolic link (build/ may be one), so
# it starts in the physical folder.
run_equivalence = ( cd -P $(1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
  status=$$?; grep -h "Verdict:" eqcheck.out || tail -5 eqcheck.out; \
  echo "equivalence: exit $$status in $(1)"; exit $$status )

.PHONY: equiv equiv-bad equiv-eco

equiv: $(FLOW_DIR)/3_3_place.odb
	$(call equivalence_inputs,$(EQUIV_DIR),$(EQUIV_NETLIST))
	@$(call run_equivalence,$(EQUIV_DIR))

# One gate of the netlist copy has another function: this target passes only
# when the check finds the difference (exit 1), not on a refusal or time-out.
equiv-bad: $(FLOW_DIR)/3_3_place.odb
	mkdir -p $(EQUIV_DIR)_bad
	python3 tests/cases/netlist_bad.py $(EQUIV_NETLIST) $(EQUIV_DIR)_bad/placed_bad.v
	$(call equivalence_inputs,$(EQUIV_DIR)_bad/job,$(EQUIV_DIR)_bad/placed_bad.v)
	@$(call run_equivalence,$(EQUIV_DIR)_bad/job); status=$$?; \
	if [ $$status -eq 1 ]; then echo "bad netlist refused"; \
	else echo "the check did not refuse the bad netlist (exit $$status)"; exit 1; fi

# The ECO's routed netlist against the patched RTL, with the hints of the
# patched RTL's own synthesis. The base's hints left 264 points of the update
# multiplier undecided after 1,200 s; these decide every point.
equiv-eco: $(FLOW_DIR)/6_1_final.odb
	$(call equivalence_inputs,$(EQUIV_DIR),$(FLOW_DIR)/$(TOP).v)
	@$(call run_equivalence,$(EQUIV_DIR))
