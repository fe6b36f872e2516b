CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 300

.PHONY: lp-compare lp-compare-bad lp-queue-bad gate-activity gate-activity-bad
lp-compare lp-compare-bad lp-queue-bad gate-activity gate-activity-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)

# The revision's RTL, patched in LP_SRC, in the order of its design file.
LP_SOURCES ?= $(call design_files,lp/design.json)

# rename_revision OUT_DIR FILES: copies of FILES with every module and
# package name prefixed by lp_, so that the revision loads beside the base.
define rename_revision
	@test -n "$(strip $(2))" || { echo "LP-COMPARE FAIL no revision sources"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)
	@for file in $(2); do \
	  sed -E 's/\b(ine_[a-z0-9_]+|coconut_ine)\b/lp_\1/g' $$file > $(1)/$$(basename $$file) || exit 1; done
	@if grep -hE '^\s*(module|package)\s' $(1)/*.sv | grep -vE '^\s*(module|package)\s+lp_'; then \
	  echo "LP-COMPARE FAIL the names above were not prefixed"; exit 1; fi
endef

bench_runs = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# PORT COMPARISON
# Every bench run of design.json drives the base as the device, with the
# renamed revision bound beside it on the same inputs (tb/tb_lp_shadow.sv).
# The same file checks the revision's prefetch queue contract (LP-QUEUE).
LP_COMPARE_DIR = $(CHECKS_DIR)/lp_compare
LP_COMPARE_FILES = $(addprefix $(LP_COMPARE_DIR)/revision/,$(notdir $(LP_SOURCES)))

lp-compare: lp-sources
	$(call rename_revision,$(LP_COMPARE_DIR)/revision,$(LP_SOURCES))
	@$(bench_runs) > $(LP_COMPARE_DIR)/runs.txt && test -s $(LP_COMPARE_DIR)/runs.txt \
	  || { echo "LP-COMPARE FAIL no bench runs in design.json"; exit 1; }
	@failed=0; run=0; while read -r args; do \
	  run=$$((run + 1)); log=$(LP_COMPARE_DIR)/run$$run.log; status=0; \
	  $(call simulate,$$log,tb_coconut_ine,$(SOURCES) $(LP_COMPARE_FILES) $(BENCH_FILES) tb/tb_lp_shadow.sv,$$args) \
	    < /dev/null || status=$$?; \
	  result=$$(grep -hE '^(BENCH|LP-COMPARE|LP-QUEUE) (PASS|FAIL)' $$log | paste -sd ';' - | sed 's/;/; /g'); \
	  echo "run $$run ($$args): $${result:-no verdict}; exit $$status"; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^LP-COMPARE PASS' $$log \
	    || ! grep -q '^LP-QUEUE PASS' $$log; then \
	    failed=$$((failed + 1)); fi; \
	done < $(LP_COMPARE_DIR)/runs.txt; \
	if [ $$failed -eq 0 ]; then echo "LP-COMPARE PASS all $$run runs"; \
	else echo "LP-COMPARE FAIL $$failed of $$run runs"; exit 1; fi

# The revision with one output a clk cycle late must fail the comparison on
# that port, whatever the bench makes of it.
LP_BAD_DIR = $(CHECKS_DIR)/lp_compare_bad
LP_BAD_CASE = tests/cases/lp_one_cycle.patch
LP_BAD_PORT = irq
LP_BAD_ARGS = +test=workload

lp-compare-bad: lp-sources
	rm -rf $(LP_BAD_DIR) && mkdir -p $(LP_BAD_DIR)/src
	cp -r $(LP_SRC)/rtl $(LP_BAD_DIR)/src/
	patch -s -p1 -d $(LP_BAD_DIR)/src < $(LP_BAD_CASE)
	@for file in $(patsubst $(LP_SRC)/%,$(LP_BAD_DIR)/src/%,$(LP_SOURCES)); do case $$file in \
	  $(LP_BAD_DIR)/src/*) ;; *) echo "LP-COMPARE-BAD FAIL $$file is not in $(LP_SRC)"; exit 1 ;; esac; done
	$(call rename_revision,$(LP_BAD_DIR)/revision,$(patsubst $(LP_SRC)/%,$(LP_BAD_DIR)/src/%,$(LP_SOURCES)))
	@status=0; \
	  $(call simulate,$(LP_BAD_DIR)/run.log,tb_coconut_ine,$(SOURCES) \
	    $(addprefix $(LP_BAD_DIR)/revision/,$(notdir $(LP_SOURCES))) $(BENCH_FILES) tb/tb_lp_shadow.sv,$(LP_BAD_ARGS)) \
	  || status=$$?; grep -hE '^(BENCH|LP-COMPARE) |^lp-compare' $(LP_BAD_DIR)/run.log; \
	  if [ $$status -ne 0 ] && grep -qE '^LP-COMPARE FAIL cycle [0-9]+ .*: $(LP_BAD_PORT) base ' $(LP_BAD_DIR)/run.log; then \
	    echo "LP-COMPARE-BAD PASS the late $(LP_BAD_PORT) was found"; \
	  else echo "LP-COMPARE-BAD FAIL the late $(LP_BAD_PORT) was not reported (exit $$status)"; exit 1; fi

# The revision with its prefetch reads returning a clk cycle late must fail
# the queue contract, whatever the bench and the port comparison make of it.
LP_QUEUE_BAD_DIR = $(CHECKS_DIR)/lp_queue_bad
LP_QUEUE_BAD_CASE = tests/cases/lp_late_read.patch

lp-queue-bad: lp-sources
	rm -rf $(LP_QUEUE_BAD_DIR) && mkdir -p $(LP_QUEUE_BAD_DIR)/src
	cp -r $(LP_SRC)/rtl $(LP_QUEUE_BAD_DIR)/src/
	patch -s -p1 -d $(LP_QUEUE_BAD_DIR)/src < $(LP_QUEUE_BAD_CASE)
	$(call rename_revision,$(LP_QUEUE_BAD_DIR)/revision,$(patsubst $(LP_SRC)/%,$(LP_QUEUE_BAD_DIR)/src/%,$(LP_SOURCES)))
	@status=0; \
	  $(call simulate,$(LP_QUEUE_BAD_DIR)/run.log,tb_coconut_ine,$(SOURCES) \
	    $(addprefix $(LP_QUEUE_BAD_DIR)/revision/,$(notdir $(LP_SOURCES))) $(BENCH_FILES) tb/tb_lp_shadow.sv,$(LP_BAD_ARGS)) \
	  || status=$$?; grep -hE '^(BENCH|LP-QUEUE) |^lp-queue' $(LP_QUEUE_BAD_DIR)/run.log; \
	  if [ $$status -ne 0 ] && grep -qE '^LP-QUEUE FAIL cycle [0-9]+ ' $(LP_QUEUE_BAD_DIR)/run.log; then \
	    echo "LP-QUEUE-BAD PASS the early take was found"; \
	  else echo "LP-QUEUE-BAD FAIL the early take was not reported (exit $$status)"; exit 1; fi

# GATE ACTIVITY
# The workload on each level's RTL with a counter bound to every clock gate
# (tb/tb_gate_activity.sv). The windows that the bench prints must be the
# ones that the counters used.
GATES_DIR = $(CHECKS_DIR)/gates

# gates_verdict LOG STATUS
gates_verdict = grep -hE '^(ok|FAIL) |^gate |^GATES |^BENCH ' $(1); \
  printed=$$(awk '$$1 == "FIGURE" && $$2 ~ /^(busy|quiet)_/ { printf "%s ", $$3 }' $(1)); \
  counted=$$(awk '$$2 == "window" && $$4 == "to" { printf "%s %s ", $$3, $$5 }' $(1)); \
  if [ "$$printed" != "$$counted" ]; then echo "GATES FAIL the bench's windows ($$printed) are not the counted ones ($$counted)"; exit 1; fi; \
  if [ $(2) -ne 0 ] || ! grep -q '^BENCH PASS' $(1) || ! grep -q '^GATES PASS' $(1); then \
    grep -q '^GATES FAIL' $(1) || echo "GATES FAIL simulator exit $(2), see $(1)"; exit 1; fi

# gate_run NAME FILES BENCH ARGS
gate_run = status=0; $(call simulate,$(GATES_DIR)/$(1).log,tb_coconut_ine,$(2) $(3) tb/tb_gate_activity.sv,+test=workload $(4)) \
  || status=$$?; echo "$(1):"; $(call gates_verdict,$(GATES_DIR)/$(1).log,$$status)

# The compact derivative and the 132 MHz grade share the base's RTL.
gate-activity: eco-sources lp-sources
	@mkdir -p $(GATES_DIR)
	@failed=0; \
	  ( $(call gate_run,base,$(SOURCES),$(BENCH_FILES)) ) || failed=$$((failed + 1)); \
	  ( $(call gate_run,eco,$(addprefix $(ECO_SRC)/,$(SOURCES)),$(addprefix $(ECO_SRC)/,$(BENCH_FILES)),+cases=$(ECO_SRC)/tests/cases) ) \
	    || failed=$$((failed + 1)); \
	  entries=0; queue=$(LP_SRC)/rtl/ine_llr_queue.sv; \
	  if [ -f $$queue ]; then entries=$$(sed -nE 's/^\s*localparam\s+int\s+(DEPTH|ENTRIES)\s*=\s*([0-9]+)\s*;.*/\2/p' $$queue); fi; \
	  if [ $$(echo $$entries | wc -w) -ne 1 ]; then echo "GATES FAIL no entry count in $$queue"; failed=$$((failed + 1)); \
	  else ( $(call gate_run,lp,$(LP_SOURCES),$(addprefix $(LP_SRC)/,$(BENCH_FILES)),+cases=$(LP_SRC)/tests/cases +llr_entries=$$entries) ) \
	    || failed=$$((failed + 1)); fi; \
	  if [ $$failed -eq 0 ]; then echo "GATES PASS base, eco and lp"; else echo "GATES FAIL at $$failed of 3 levels"; exit 1; fi

# Three surviving mutants, each holding a clock gate open: the bench must
# pass them and the gate counts must refuse them.
GATES_MUTANTS = tests/cases/datapath_gate_on.patch tests/cases/rescaler_busy_inverted.patch \
  tests/cases/memory_gate_on.patch

gate-activity-bad:
	@failed=0; for mutant in $(GATES_MUTANTS); do \
	  dir=$(GATES_DIR)/$$(basename $$mutant .patch); log=$$dir/workload.log; status=0; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ && patch -s -p1 -d $$dir < $$mutant || exit 1; \
	  $(call simulate,$$log,tb_coconut_ine,$(addprefix $$dir/,$(SOURCES)) $(BENCH_FILES) tb/tb_gate_activity.sv,+test=workload) \
	    || status=$$?; \
	  echo "$$mutant:"; grep -hE '^FAIL |^gate |^GATES |^BENCH ' $$log; \
	  if grep -q '^BENCH PASS' $$log && grep -q '^GATES FAIL' $$log && grep -q '^FAIL ' $$log; then \
	    echo "GATES-BAD PASS $$mutant refused on its gate counts"; \
	  else echo "GATES-BAD FAIL $$mutant not refused on its gate counts with the bench passing (exit $$status)"; \
	    failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]
