# Simulation: scan shift, four-state reset check and the activity for idle power.

SIM_TOOL = poppy
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 1800
POWER_TOOL = openroad

GL_DIR ?= build/gl
GL_NETLIST ?= $(FLOW_DIR)/$(TOP).v
GL_SPEF ?= $(FLOW_DIR)/$(TOP).spef
GL_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
GL_CASES ?= tests/cases
IDLE_LIMIT ?= 0.15

CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
             $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SRAM_DIR)/verilog/$(SRAM_MASTER).v
BENCH_FILES = tb/tb_stream_checker.sv tb/tb_axi_checker.sv tb/tb_coconut_ine.sv

# simulate LOG TOP FILES ARGS: a four-state run from unknown state. The SRAM
# models need FUNCTIONAL, and netlists run with zero delay.
simulate = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim +define+FUNCTIONAL $(SIM_MODELS) $(3) --top $(2) \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(1) 2>&1
simulate_gates = $(call simulate,$(1),$(2),-nospecify $(3),$(4))

# simulate_activity LOG FILES ARGS SAIF FROM_PS TO_PS: the block's toggle
# counts between two times. The run stops at the end time with exit status 1,
# so the caller judges the run by the file's duration instead.
simulate_activity = $(call simulate_gates,$(1),tb_coconut_ine,$(2),$(3) --activity $(4) \
  --activity-scope tb_coconut_ine.dut --activity-from $(5) -timeout $(6))

# verdict LOG WORD STATUS: the run passes when it exits 0 and prints "WORD PASS".
verdict = grep -E "^(ERROR|$(2) )" $(1) | tail -n 12; \
  if [ $(3) -eq 0 ] && grep -q "^$(2) PASS" $(1); then :; \
  else grep -q "^$(2) FAIL" $(1) || echo "$(2) FAIL simulator exit $(3), see $(1)"; exit 1; fi

.PHONY: gl-scan-sim gl-scan-sim-bad gl-xcheck gl-xcheck-bad gl-idle-ratio

# SCAN SHIFT
gl-scan-sim:
	@mkdir -p $(GL_DIR)/scan
	@test -f $(GL_NETLIST) -a -f $(GL_CHAINS) || { echo "SCAN FAIL no $(GL_NETLIST) or $(GL_CHAINS)"; exit 1; }
	@status=0; $(call simulate_gates,$(GL_DIR)/scan/scan.log,scan_shift_tb,$(GL_NETLIST) tb/scan_shift_tb.sv,+chains=$(GL_CHAINS)) \
	  || status=$$?; grep "^chain" $(GL_DIR)/scan/scan.log; $(call verdict,$(GL_DIR)/scan/scan.log,SCAN,$$status)

# The cut chain must fail, and only that one.
gl-scan-sim-bad:
	@mkdir -p $(GL_DIR)/scan_bad
	python3 scripts/cut_scan_chain.py --netlist $(GL_NETLIST) --chains $(GL_CHAINS) \
	  --case tests/cases/scan_cut.txt --out $(GL_DIR)/scan_bad/$(TOP).v
	@status=0; $(call simulate_gates,$(GL_DIR)/scan_bad/scan.log,scan_shift_tb,$(GL_DIR)/scan_bad/$(TOP).v tb/scan_shift_tb.sv,+chains=$(GL_CHAINS)) \
	  || status=$$?; chain=$$(awk '$$1 == "chain" { print $$2 }' tests/cases/scan_cut.txt); \
	  grep -E "^(SCAN|ERROR)" $(GL_DIR)/scan_bad/scan.log | head -n 6; \
	  if [ $$status -ne 0 ] && grep -qE "^SCAN FAIL [0-9]+ errors, broken chains: $$chain$$" $(GL_DIR)/scan_bad/scan.log; then \
	    echo "SCAN-BAD PASS the cut chain $$chain was found"; \
	  else echo "SCAN-BAD FAIL the cut chain $$chain was not found alone (exit $$status)"; exit 1; fi

# FOUR-STATE RESET CHECK
gl-xcheck:
	@mkdir -p $(GL_DIR)/xcheck
	@status=0; $(call simulate,$(GL_DIR)/xcheck/rtl.log,reset_xcheck_tb,$(SOURCES) tb/reset_xcheck_tb.sv) \
	  || status=$$?; echo "RTL:"; $(call verdict,$(GL_DIR)/xcheck/rtl.log,XCHECK,$$status)
	@test -f $(GL_NETLIST) || { echo "XCHECK FAIL no $(GL_NETLIST)"; exit 1; }
	@status=0; $(call simulate_gates,$(GL_DIR)/xcheck/netlist.log,reset_xcheck_tb,$(GL_NETLIST) tb/reset_xcheck_tb.sv) \
	  || status=$$?; echo "routed netlist:"; $(call verdict,$(GL_DIR)/xcheck/netlist.log,XCHECK,$$status)

# An RTL copy with one reset taken out must show an unknown control output.
XCHECK_BAD_DIR = $(GL_DIR)/xcheck_bad
XCHECK_RTL ?= rtl
gl-xcheck-bad:
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)/rtl
	cp -r $(XCHECK_RTL)/. $(XCHECK_BAD_DIR)/rtl/
	patch -s -p1 -d $(XCHECK_BAD_DIR) < tests/cases/xcheck_bad.patch
	@status=0; $(call simulate,$(XCHECK_BAD_DIR)/rtl.log,reset_xcheck_tb,$(patsubst $(XCHECK_RTL)/%,$(XCHECK_BAD_DIR)/rtl/%,$(SOURCES)) tb/reset_xcheck_tb.sv) \
	  || status=$$?; grep -E "^(XCHECK|ERROR)" $(XCHECK_BAD_DIR)/rtl.log | head -n 6; \
	  if [ $$status -ne 0 ] && grep -q "^XCHECK FAIL" $(XCHECK_BAD_DIR)/rtl.log \
	     && grep -qE "^ERROR cycle [0-9]+: [a-z_]+ is [xz]$$" $(XCHECK_BAD_DIR)/rtl.log; then \
	    echo "XCHECK-BAD PASS the missing reset was found"; \
	  else echo "XCHECK-BAD FAIL the missing reset was not found (exit $$status)"; exit 1; fi

# IDLE POWER
# A first run of the workload on the routed netlist, at the level's clk
# period, must pass the bench and gives the windows from its FIGURE lines. Two more runs of the same stimulus
# record the toggles of each window, and the power tool reads them with the
# extracted parasitics at the typical corner.
IDLE_DIR = $(GL_DIR)/idle
IDLE_ARGS = +test=workload +cases=$(GL_CASES)$(if $(CLK_PERIOD_NS), +period_ns=$(CLK_PERIOD_NS))

# A level that sets IDLE_WINDOWS (name and time in ps, for each of the four)
# fails when the run printed other windows. IDLE_BUSY_MAX_MW and
# IDLE_QUIET_MW (lowest and highest) bound the standard-cell power of the two
# windows where they are set.
IDLE_WINDOWS ?=
IDLE_BUSY_MAX_MW ?=
IDLE_QUIET_MW ?=

gl-idle-ratio:
	@mkdir -p $(IDLE_DIR)
	@test -f $(GL_NETLIST) -a -f $(GL_SPEF) || { echo "IDLE FAIL no $(GL_NETLIST) or $(GL_SPEF)"; exit 1; }
	@status=0; $(call simulate_gates,$(IDLE_DIR)/workload.log,tb_coconut_ine,$(GL_NETLIST) $(BENCH_FILES),$(IDLE_ARGS)) \
	  || status=$$?; grep "^FIGURE" $(IDLE_DIR)/workload.log; $(call verdict,$(IDLE_DIR)/workload.log,BENCH,$$status)
	@awk '$$1 == "FIGURE" && $$2 ~ /_ns$$/ { sub(/_ns$$/, "", $$2); printf "%s %.0f\n", $$2, $$3 * 1000 }' \
	  $(IDLE_DIR)/workload.log > $(IDLE_DIR)/windows.txt
	@test $$(grep -cE "^(busy|quiet)_(start|end) [0-9]+$$" $(IDLE_DIR)/windows.txt) -eq 4 \
	  || { echo "IDLE FAIL the workload printed no power windows"; exit 1; }
	@if [ -n "$(IDLE_WINDOWS)" ]; then \
	  printf '%s %s\n' $(IDLE_WINDOWS) | sort > $(IDLE_DIR)/windows_expected.txt; \
	  sort $(IDLE_DIR)/windows.txt | diff $(IDLE_DIR)/windows_expected.txt - \
	    || { echo "IDLE FAIL the workload's windows (>) are not the expected ones (<)"; exit 1; }; \
	  echo "windows as expected"; fi
	@for window in busy quiet; do \
	    from=$$(awk -v name=$${window}_start '$$1 == name { print $$2 }' $(IDLE_DIR)/windows.txt); \
	    to=$$(awk -v name=$${window}_end '$$1 == name { print $$2 }' $(IDLE_DIR)/windows.txt); \
	    rm -f $(IDLE_DIR)/$$window.saif; \
	    echo "$$window window $$from to $$to ps"; \
	    $(call simulate_activity,$(IDLE_DIR)/$$window.log,$(GL_NETLIST) $(BENCH_FILES),$(IDLE_ARGS),$(IDLE_DIR)/$$window.saif,$$from,$$to) \
	      || true; \
	  done
	@GL_THREADS=$(SIM_THREADS) GL_DIR=$(IDLE_DIR) GL_NETLIST=$(GL_NETLIST) GL_SPEF=$(GL_SPEF) \
	  GL_SAIF_SCOPE=tb_coconut_ine/dut GL_WINDOWS=$(IDLE_DIR)/windows.txt \
	  GL_BUSY_SAIF=$(IDLE_DIR)/busy.saif GL_QUIET_SAIF=$(IDLE_DIR)/quiet.saif IDLE_LIMIT=$(IDLE_LIMIT) \
	  timeout $(SIM_TIMEOUT) $(POWER_TOOL) -no_init -threads $(SIM_THREADS) -exit scripts/idle_power.tcl \
	  > $(IDLE_DIR)/power.log 2>&1; status=$$?; \
	  grep -E "^(busy|quiet|IDLE|Error|\[ERROR)" $(IDLE_DIR)/power.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^IDLE PASS" $(IDLE_DIR)/power.log; then \
	    grep -q "^IDLE FAIL" $(IDLE_DIR)/power.log || echo "IDLE FAIL power run exit $$status, see $(IDLE_DIR)/power.log"; exit 1; fi
	@if [ -n "$(IDLE_BUSY_MAX_MW)$(IDLE_QUIET_MW)" ]; then \
	  awk -v busy_max="$(IDLE_BUSY_MAX_MW)" -v quiet="$(IDLE_QUIET_MW)" ' \
	    $$2 == "standard" && $$3 == "cells" { power[$$1] = $$4 } \
	    END { split(quiet, range, " "); failed = 0; \
	      if (!("busy" in power) || !("quiet" in power)) { print "IDLE FAIL no window figures to hold to the bars"; exit 1 } \
	      if (busy_max != "") { verdict = power["busy"] <= busy_max ? "PASS" : "FAIL"; failed += verdict == "FAIL"; \
	        printf "IDLE %s busy %.4f mW, at most %s mW\n", verdict, power["busy"], busy_max } \
	      if (quiet != "") { verdict = power["quiet"] >= range[1] && power["quiet"] <= range[2] ? "PASS" : "FAIL"; failed += verdict == "FAIL"; \
	        printf "IDLE %s quiet %.4f mW, %s to %s mW\n", verdict, power["quiet"], range[1], range[2] } \
	      exit (failed > 0) }' $(IDLE_DIR)/power.log | tee $(IDLE_DIR)/bars.txt; \
	  ! grep -q "FAIL" $(IDLE_DIR)/bars.txt; fi

# IDLE POWER OF A MUTANT
# A deliberate fault from IDLE_MUTANT goes into a copy of the RTL, which the
# flow takes to a routed and extracted netlist in a folder of its own. The
# idle rule then runs on that netlist with IDLE_MUTANT_LIMIT, and this rule
# passes only when the ratio exceeds the limit, as a check that must refuse
# the fault.
IDLE_MUTANT ?= tests/cases/datapath_gate_on.patch
IDLE_MUTANT_LIMIT ?= $(IDLE_LIMIT)
IDLE_MUTANT_DIR = $(GL_DIR)/idle_mutant

.PHONY: gl-idle-ratio-mutant
gl-idle-ratio-mutant:
	rm -rf $(IDLE_MUTANT_DIR)
	mkdir -p $(IDLE_MUTANT_DIR)/src
	cp -r rtl $(IDLE_MUTANT_DIR)/src/
	patch -s -p1 -d $(IDLE_MUTANT_DIR)/src < $(IDLE_MUTANT)
	$(MAKE) --no-print-directory FLOW_DIR=$(IDLE_MUTANT_DIR)/flow \
	  SOURCES="$(addprefix $(IDLE_MUTANT_DIR)/src/,$(SOURCES))" $(IDLE_MUTANT_DIR)/flow/6_1_final.odb
	@status=0; $(MAKE) --no-print-directory gl-idle-ratio GL_DIR=$(IDLE_MUTANT_DIR) \
	  GL_NETLIST=$(IDLE_MUTANT_DIR)/flow/$(TOP).v GL_SPEF=$(IDLE_MUTANT_DIR)/flow/$(TOP).spef \
	  IDLE_LIMIT=$(IDLE_MUTANT_LIMIT) || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^IDLE FAIL ratio" $(IDLE_MUTANT_DIR)/idle/power.log; then \
	    echo "IDLE-MUTANT PASS $(IDLE_MUTANT) exceeds the limit"; \
	  else echo "IDLE-MUTANT FAIL $(IDLE_MUTANT) was not refused on its ratio (exit $$status)"; exit 1; fi
