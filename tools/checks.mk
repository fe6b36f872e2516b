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
# ones that the counters used. At the levels with skid gates both stalls runs
# of the bench follow, judged on those gates alone (+gate_stalls) in the same
# windows, where they print none.
GATES_DIR = $(CHECKS_DIR)/gates

.PHONY: gate-activity-skid-bad sram64-gate-activity
gate-activity-skid-bad sram64-gate-activity: SIM_TIMEOUT = $(CHECK_TIMEOUT)

# gates_verdict LOG STATUS ARGS
gates_verdict = grep -hE '^(ok|FAIL) |^gate |^GATES |^BENCH ' $(1); \
  case "$(3)" in *+gate_stalls*) ;; *) \
    printed=$$(awk '$$1 == "FIGURE" && $$2 ~ /^(busy|quiet)_/ { printf "%s ", $$3 }' $(1)); \
    counted=$$(awk '$$2 == "window" && $$4 == "to" { printf "%s %s ", $$3, $$5 }' $(1)); \
    if [ "$$printed" != "$$counted" ]; then echo "GATES FAIL the bench's windows ($$printed) are not the counted ones ($$counted)"; exit 1; fi ;; \
  esac; \
  if [ $(2) -ne 0 ] || ! grep -q '^BENCH PASS' $(1) || ! grep -q '^GATES PASS' $(1); then \
    grep -q '^GATES FAIL' $(1) || echo "GATES FAIL simulator exit $(2), see $(1)"; exit 1; fi

# gate_run NAME FILES BENCH ARGS
gate_run = status=0; $(call simulate,$(GATES_DIR)/$(1).log,tb_coconut_ine,$(2) $(3) tb/tb_gate_activity.sv,$(4)) \
  || status=$$?; echo "$(1):"; $(call gates_verdict,$(GATES_DIR)/$(1).log,$$status,$(4))

# gate_runs NAME FILES BENCH ARGS: the workload and both stalls runs, each
# failed run counted in the shell variable failed.
gate_runs = ( $(call gate_run,$(1),$(2),$(3),+test=workload $(4)) ) || failed=$$((failed + 1)); \
  for seed in 1 2; do \
    ( $(call gate_run,$(1)_stalls$$seed,$(2),$(3),+test=stalls +seed=$$seed +gate_stalls $(4)) ) || failed=$$((failed + 1)); \
  done

# rtl_value FILE NAMES: the value of the integer localparam NAMES (an
# alternation) in FILE, as a shell word list.
rtl_value = $$(sed -nE 's/^\s*localparam\s+int\s+($(2))\s*=\s*([0-9]+)\s*;.*/\2/p' $(1) 2>/dev/null)

# The compact derivative and the 132 MHz grade share the base's RTL.
gate-activity: eco-sources lp-sources
	@mkdir -p $(GATES_DIR)
	@failed=0; \
	  ( $(call gate_run,base,$(SOURCES),$(BENCH_FILES),+test=workload) ) || failed=$$((failed + 1)); \
	  ( $(call gate_run,eco,$(addprefix $(ECO_SRC)/,$(SOURCES)),$(addprefix $(ECO_SRC)/,$(BENCH_FILES)),+test=workload +cases=$(ECO_SRC)/tests/cases) ) \
	    || failed=$$((failed + 1)); \
	  entries=$(call rtl_value,$(LP_SRC)/rtl/ine_llr_queue.sv,DEPTH|ENTRIES); \
	  if [ $$(echo $$entries | wc -w) -ne 1 ]; then echo "GATES FAIL no entry count in $(LP_SRC)/rtl/ine_llr_queue.sv"; failed=$$((failed + 3)); \
	  else $(call gate_runs,lp,$(LP_SOURCES),$(addprefix $(LP_SRC)/,$(BENCH_FILES)),+cases=$(LP_SRC)/tests/cases +llr_entries=$$entries); fi; \
	  if [ $$failed -eq 0 ]; then echo "GATES PASS base, eco and lp, and lp's stalls runs"; else echo "GATES FAIL $$failed of 5 runs"; exit 1; fi

# The memory derivative's four macros, from its own copy and macro model.
SRAM64_SOURCES ?= $(call design_files,sram64/design.json)
SRAM64_MACRO_MODEL = $(filter-out $(SIM_MODELS),$(SRAM_DIR)/verilog/$(shell python3 -c 'import json; print(json.load(open("sram64/design.json"))["macros"][0])' 2>/dev/null).v)

sram64-gate-activity: sram64-sources
	@mkdir -p $(GATES_DIR)
	@failed=0; \
	  entries=$(call rtl_value,$(SRAM64_SRC)/rtl/ine_llr_queue.sv,DEPTH|ENTRIES); \
	  macros=$(call rtl_value,$(SRAM64_SRC)/rtl/ine_mem_ctrl.sv,MACROS); \
	  if [ $$(echo $$entries | wc -w) -ne 1 ] || [ $$(echo $$macros | wc -w) -ne 1 ]; then \
	    echo "GATES FAIL no entry or macro count in $(SRAM64_SRC)/rtl"; failed=3; \
	  else $(call gate_runs,sram64,$(SRAM64_MACRO_MODEL) $(SRAM64_SOURCES),$(addprefix $(SRAM64_SRC)/,$(BENCH_FILES)),+cases=$(SRAM64_SRC)/tests/cases +llr_entries=$$entries +memory_macros=$$macros); fi; \
	  if [ $$failed -eq 0 ]; then echo "GATES PASS sram64 and its stalls runs"; else echo "GATES FAIL $$failed of 3 runs"; exit 1; fi

# Three surviving mutants, each holding a clock gate open: the bench must
# pass them and the gate counts must refuse them. The skid gate's case on the
# revision follows.
GATES_MUTANTS = tests/cases/datapath_gate_on.patch tests/cases/rescaler_busy_inverted.patch \
  tests/cases/memory_gate_on.patch

gate-activity-bad: lp-sources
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
	done; \
	$(MAKE) --no-print-directory gate-activity-skid-bad || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# The revision with skid entry 0's gate also open while dec_out_ready is low.
# The bench passes it, and the first stalls run must report that gate.
GATES_SKID_DIR = $(GATES_DIR)/lp_skid_gate_open
GATES_SKID_CASE = tests/cases/lp_skid_gate_open.patch
GATES_SKID_GATE = u_rescaler.g_skid[0].u_gate

gate-activity-skid-bad: lp-sources
	rm -rf $(GATES_SKID_DIR) && mkdir -p $(GATES_SKID_DIR)
	cp -r $(LP_SRC)/rtl $(GATES_SKID_DIR)/
	patch -s -p1 -d $(GATES_SKID_DIR) < $(GATES_SKID_CASE)
	@for file in $(LP_SOURCES); do case $$file in \
	  $(LP_SRC)/rtl/*) ;; *) echo "GATES-BAD FAIL $$file is not in $(LP_SRC)/rtl"; exit 1 ;; esac; done
	@log=$(GATES_SKID_DIR)/stalls.log; status=0; \
	  entries=$(call rtl_value,$(GATES_SKID_DIR)/rtl/ine_llr_queue.sv,DEPTH|ENTRIES); \
	  $(call simulate,$$log,tb_coconut_ine,$(patsubst $(LP_SRC)/%,$(GATES_SKID_DIR)/%,$(LP_SOURCES)) \
	    $(addprefix $(LP_SRC)/,$(BENCH_FILES)) tb/tb_gate_activity.sv,+test=stalls +seed=1 +gate_stalls \
	    +cases=$(LP_SRC)/tests/cases +llr_entries=$$entries) || status=$$?; \
	  echo "$(GATES_SKID_CASE):"; grep -hE '^(ok|FAIL) |^gate |^GATES |^BENCH ' $$log; \
	  if grep -q '^BENCH PASS' $$log && awk '$$1 == "FAIL" && $$2 == "$(GATES_SKID_GATE)" { found = 1 } END { exit !found }' $$log; then \
	    echo "GATES-BAD PASS $(GATES_SKID_CASE) refused on $(GATES_SKID_GATE)"; \
	  else echo "GATES-BAD FAIL $(GATES_SKID_CASE) not refused on $(GATES_SKID_GATE) with the bench passing (exit $$status)"; exit 1; fi

# MEMORY DERIVATIVE AGAINST THE LOW-POWER REVISION
# Every bench run of sram64/design.json drives the derivative as the device,
# with the low-power revision renamed and bound beside it
# (tb/tb_sram64_shadow.sv). Handshakes at the stream ports and irq must match
# on every clk edge, AXI responses in order.
SRAM64_COMPARE_DIR = $(CHECKS_DIR)/sram64_compare
SRAM64_PREFIX = lpr_
SRAM64_SHADOW = tb/tb_sram64_shadow.sv

# Both levels' macro models, whichever one SIM_MODELS already holds.
SRAM64_MODELS = $(filter-out $(SIM_MODELS),$(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v)

# rename_level OUT_DIR PREFIX FILES: copies of FILES with every module and
# package name prefixed, so that a second level loads beside the device.
define rename_level
	@test -n "$(strip $(3))" || { echo "SRAM64-COMPARE FAIL no sources to rename"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)
	@for file in $(3); do \
	  sed -E 's/\b(ine_[a-z0-9_]+|coconut_ine)\b/$(2)\1/g' $$file > $(1)/$$(basename $$file) || exit 1; done
	@if grep -hE '^\s*(module|package)\s' $(1)/*.sv | grep -vE '^\s*(module|package)\s+$(2)'; then \
	  echo "SRAM64-COMPARE FAIL the names above were not prefixed"; exit 1; fi
endef

# sram64_run LOG REVISION_DIR DEVICE_FILES TOP BENCH_FILES ARGS: one run with
# the renamed revision beside the device.
sram64_run = $(call simulate,$(1),$(4),$(SRAM64_MODELS) $(3) $(addprefix $(2)/,$(notdir $(LP_SOURCES))) \
  $(SRAM64_SHADOW) $(5),$(6))

SRAM64_RUNS = python3 -c 'import json; print("\n".join(json.load(open("sram64/design.json"))["bench"]["plusargs"]))'

.PHONY: sram64-compare sram64-compare-bad sram64-bench sram64-bench-bad sram64-bench-cases
sram64-compare sram64-compare-bad sram64-bench sram64-bench-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)

sram64-compare: sram64-sources lp-sources
	$(call rename_level,$(SRAM64_COMPARE_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@$(SRAM64_RUNS) > $(SRAM64_COMPARE_DIR)/runs.txt && test -s $(SRAM64_COMPARE_DIR)/runs.txt \
	  || { echo "SRAM64-COMPARE FAIL no bench runs in sram64/design.json"; exit 1; }
	@failed=0; run=0; while read -r args; do \
	  run=$$((run + 1)); log=$(SRAM64_COMPARE_DIR)/run$$run.log; status=0; \
	  $(call sram64_run,$$log,$(SRAM64_COMPARE_DIR)/revision,$(SRAM64_SOURCES),tb_coconut_ine,$(BENCH_FILES),$$args) \
	    < /dev/null || status=$$?; \
	  result=$$(grep -hE '^(BENCH|SRAM64-COMPARE) (PASS|FAIL)' $$log | paste -sd ';' - | sed 's/;/; /g'); \
	  echo "run $$run ($$args): $${result:-no verdict}; exit $$status"; \
	  grep -h '^sram64-compare:' $$log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^SRAM64-COMPARE PASS' $$log; then \
	    failed=$$((failed + 1)); fi; \
	done < $(SRAM64_COMPARE_DIR)/runs.txt; \
	if [ $$failed -eq 0 ]; then echo "SRAM64-COMPARE PASS all $$run runs"; \
	else echo "SRAM64-COMPARE FAIL $$failed of $$run runs"; exit 1; fi

# Four copies of the derivative must fail the comparison on what is named
# beside their patch, in the bench run named last, whatever the bench makes
# of them: dec_in_ready late at each symbol's first tone, the odd tones'
# samples taken from the even half, prefetch reads of the fill bank, which
# meet the sample writes that have no buffer, and a write-back tone that
# leaves the even tone while its pair waits.
SRAM64_BAD_DIR = $(CHECKS_DIR)/sram64_compare_bad
SRAM64_BAD_CASES = sram64_late_ready:dec_in_ready:short sram64_even_half:dec_out_data:short sram64_fill_read:sample_meeting:workload \
  sram64_tone_cleared:write_back_order:stalls
SRAM64_BAD_ARGS = +cases=$(SRAM64_SRC)/tests/cases

sram64-compare-bad: sram64-sources lp-sources
	$(call rename_level,$(SRAM64_BAD_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@failed=0; for bad in $(SRAM64_BAD_CASES); do \
	  name=$$(echo $$bad | cut -d: -f1); port=$$(echo $$bad | cut -d: -f2); test=$$(echo $$bad | cut -d: -f3); \
  dir=$(SRAM64_BAD_DIR)/$$name; log=$$dir/run.log; status=0; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(SRAM64_SRC)/rtl $$dir/ && patch -s -p1 -d $$dir < tests/cases/$$name.patch \
	    || exit 1; \
	  $(call sram64_run,$$log,$(SRAM64_BAD_DIR)/revision,$(patsubst $(SRAM64_SRC)/%,$$dir/%,$(SRAM64_SOURCES)),tb_coconut_ine,$(BENCH_FILES),+test=$$test $(SRAM64_BAD_ARGS)) \
	    < /dev/null || status=$$?; \
	  echo "tests/cases/$$name.patch:"; grep -hE '^(BENCH|SRAM64-COMPARE) ' $$log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] && grep -qE "^SRAM64-COMPARE FAIL cycle [0-9]+ .*: $$port derivative " $$log; then \
	    echo "SRAM64-COMPARE-BAD PASS $$name refused on $$port"; \
	  else echo "SRAM64-COMPARE-BAD FAIL $$name not refused on $$port (exit $$status)"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

# NEW BENCH RUNS OF THE MEMORY DERIVATIVE
# tb/tb_sram64_cases.sv runs five cases that tests/cases/sram64_cases.py
# derives from the model's cases, with the revision bound beside the device:
# m1 and m11, fills that end into a swap, m3, window writes that meet a held
# half, m8, window accesses to even halves that wait for their odd partner,
# and overlap, window requests offered while the previous reply is waiting.
# m3 must report each of its window writes as such a meeting, and m8 must
# hit every merge and read of a waiting half that it aims at. The other runs
# must have neither. overlap must have each of its planned requests held for
# the revision or hidden from it.
SRAM64_BENCH_DIR = $(CHECKS_DIR)/sram64_bench
SRAM64_BENCH_FILES = tb/tb_stream_checker.sv tb/tb_axi_checker.sv tb/tb_sram64_cases.sv
SRAM64_BENCH_CASES = $(SRAM64_BENCH_DIR)/cases
SRAM64_BENCH_TESTS = m1 m3 m8 m11 overlap
SRAM64_M3_MEETINGS = 4
SRAM64_NO_WAITING = write merges residual 0 parameter 0 sample 0, read bypasses residual 0 parameter 0 sample 0
SRAM64_M8_WAITING = write merges residual 2 parameter 1 sample 1, read bypasses residual 4 parameter 2 sample 1
SRAM64_OVERLAP_REQUESTS = AW 2 W 2 AR 1, taken by it first AW 2 W 2 AR 1

sram64-bench-cases: sram64-sources
	@mkdir -p $(SRAM64_BENCH_DIR)
	python3 tests/cases/sram64_cases.py --model $(SRAM64_SRC)/model --cases $(SRAM64_SRC)/tests/cases \
	  --out $(SRAM64_BENCH_CASES)

sram64-bench: sram64-bench-cases lp-sources
	$(call rename_level,$(SRAM64_BENCH_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@failed=0; runs=0; for test in $(SRAM64_BENCH_TESTS); do \
	  runs=$$((runs + 1)); log=$(SRAM64_BENCH_DIR)/$$test.log; status=0; \
	  $(call sram64_run,$$log,$(SRAM64_BENCH_DIR)/revision,$(SRAM64_SOURCES),tb_sram64_cases,$(SRAM64_BENCH_FILES),+test=$$test +cases=$(SRAM64_BENCH_CASES)) \
	    < /dev/null || status=$$?; \
	  echo "$$test:"; grep -hE '^(ERROR|M-3|symbol [0-9]+|pause|window|overlapping|residual word|[0-9]+ outputs exact|sram64-compare:)' $$log | head -n 40 | sed 's/^/  /'; \
	  meetings=$$(grep -c '^M-3 cycle' $$log); expected_meetings=0; waiting="$(SRAM64_NO_WAITING)"; \
	  if [ $$test = m3 ]; then expected_meetings=$(SRAM64_M3_MEETINGS); fi; \
	  if [ $$test = m8 ]; then waiting="$(SRAM64_M8_WAITING)"; fi; \
	  result=$$(grep -hE '^(BENCH|SRAM64-COMPARE) (PASS|FAIL)' $$log | paste -sd ';' - | sed 's/;/; /g'); \
	  echo "  $${result:-no verdict}; exit $$status; $$meetings M-3 meetings"; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^SRAM64-COMPARE PASS' $$log; then \
	    failed=$$((failed + 1)); \
	  elif [ $$meetings -ne $$expected_meetings ]; then \
	    echo "  SRAM64-BENCH FAIL $$test found $$meetings meetings, expected $$expected_meetings"; failed=$$((failed + 1)); \
	  elif ! grep -qxF "sram64-compare: waiting even halves: $$waiting" $$log; then \
	    echo "  SRAM64-BENCH FAIL $$test: expected $$waiting"; failed=$$((failed + 1)); \
	  elif [ $$test = overlap ] && ! grep -qxF "sram64-compare: requests held for the revision $(SRAM64_OVERLAP_REQUESTS)" $$log; then \
	    echo "  SRAM64-BENCH FAIL overlap: expected requests held for the revision $(SRAM64_OVERLAP_REQUESTS)"; \
	    failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "SRAM64-BENCH PASS all $$runs runs ($(SRAM64_BENCH_TESTS))"; \
	else echo "SRAM64-BENCH FAIL $$failed of $$runs runs"; exit 1; fi

# The low-power revision takes a window write at once where the derivative
# holds the half it read, so as the device of m3 it must fail at the odd
# tone written at full rate and at the first one written in a pause.
SRAM64_BENCH_BAD_OUTPUT = symbol 0 pass 2 tone 117
SRAM64_BENCH_BAD_FULL_RATE = symbol 0 pass 1 tone 301

sram64-bench-bad: sram64-bench-cases lp-sources
	@log=$(SRAM64_BENCH_DIR)/m3_revision.log; status=0; \
	  $(call simulate,$$log,tb_sram64_cases,$(SRAM64_MODELS) $(LP_SOURCES) $(SRAM64_BENCH_FILES),+test=m3 +cases=$(SRAM64_BENCH_CASES)) \
	  || status=$$?; grep -hE '^(ERROR|BENCH) ' $$log | head -n 8; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH FAIL' $$log && grep -q '^ERROR .*: $(SRAM64_BENCH_BAD_OUTPUT): dec_out_data' $$log \
	    && grep -q '^ERROR .*: $(SRAM64_BENCH_BAD_FULL_RATE): dec_out_data' $$log; then \
	    echo "SRAM64-BENCH-BAD PASS the revision's outcome at $(SRAM64_BENCH_BAD_FULL_RATE) and $(SRAM64_BENCH_BAD_OUTPUT) was refused"; \
	  else echo "SRAM64-BENCH-BAD FAIL m3 did not refuse the revision at $(SRAM64_BENCH_BAD_FULL_RATE) and $(SRAM64_BENCH_BAD_OUTPUT) (exit $$status)"; exit 1; fi

# A copy of the derivative whose ARREADY rises with the read response runs
# the overlap case. The read that it takes first, which the shadow holds for
# the revision, is cleared by the same edge and gets no reply, so the
# comparison must pair the revision's reply to that read with another.
SRAM64_OVERLAP_BAD_DIR = $(SRAM64_BENCH_DIR)/overlap_bad
SRAM64_OVERLAP_BAD_CASE = tests/cases/sram64_early_arready.patch
SRAM64_OVERLAP_BAD_HELD = 0014

.PHONY: sram64-overlap-bad
sram64-overlap-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)
sram64-overlap-bad: sram64-bench-cases lp-sources
	$(call rename_level,$(SRAM64_OVERLAP_BAD_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	rm -rf $(SRAM64_OVERLAP_BAD_DIR)/rtl
	cp -r $(SRAM64_SRC)/rtl $(SRAM64_OVERLAP_BAD_DIR)/
	patch -s -p1 -d $(SRAM64_OVERLAP_BAD_DIR) < $(SRAM64_OVERLAP_BAD_CASE)
	@log=$(SRAM64_OVERLAP_BAD_DIR)/overlap.log; status=0; \
	  $(call sram64_run,$$log,$(SRAM64_OVERLAP_BAD_DIR)/revision,$(patsubst $(SRAM64_SRC)/%,$(SRAM64_OVERLAP_BAD_DIR)/%,$(SRAM64_SOURCES)),tb_sram64_cases,$(SRAM64_BENCH_FILES),+test=overlap +cases=$(SRAM64_BENCH_CASES)) \
	    < /dev/null || status=$$?; \
	  grep -hE '^(BENCH|SRAM64-COMPARE) |^sram64-compare: (AR request|requests held)' $$log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] && grep -qE '^sram64-compare: AR request $(SRAM64_OVERLAP_BAD_HELD) taken by the derivative .*, held for the revision' $$log \
	    && grep -qE '^SRAM64-COMPARE FAIL R response [0-9]+ to $(SRAM64_OVERLAP_BAD_HELD): ' $$log; then \
	    echo "SRAM64-OVERLAP-BAD PASS the held read of $(SRAM64_OVERLAP_BAD_HELD) without its reply was refused"; \
	  else echo "SRAM64-OVERLAP-BAD FAIL no refused reply to the held read of $(SRAM64_OVERLAP_BAD_HELD) (exit $$status)"; exit 1; fi

# MEMORY DERIVATIVE: RST_N IN MID-PAIR
# tb/tb_sram64_reset.sv sweeps rst_n over two pairs of tones in pass 4 of
# the workload, with the revision bound beside the device. The run must pass
# the bench and the comparison, and catch all six pair registers loaded.
SRAM64_RESET_DIR = $(CHECKS_DIR)/sram64_reset
SRAM64_RESET_FILES = tb/tb_stream_checker.sv tb/tb_axi_checker.sv tb/tb_sram64_reset.sv
SRAM64_RESET_CASES = $(SRAM64_RESET_DIR)/cases
SRAM64_RESET_REGISTERS = 6

.PHONY: sram64-reset sram64-reset-bad sram64-reset-cases
sram64-reset sram64-reset-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)

# sram64_reset_run LOG DEVICE_FILES: the run and its report lines.
sram64_reset_run = $(call sram64_run,$(1),$(SRAM64_RESET_DIR)/revision,$(2),tb_sram64_reset,$(SRAM64_RESET_FILES),+cases=$(SRAM64_RESET_CASES) $(3)) \
  < /dev/null || status=$$?; \
  grep -hE '^(ERROR|reset [0-9]+:|register |[0-9]+ outputs exact|SRAM64-RESET|BENCH|SRAM64-COMPARE)' $(1) | head -n 60; \
  grep -hE '^sram64-compare: (rst_n|R response .* kept)' $(1)

sram64-reset-cases: sram64-sources
	@mkdir -p $(SRAM64_RESET_DIR)
	python3 tests/cases/sram64_reset_case.py --model $(SRAM64_SRC)/model --cases $(SRAM64_SRC)/tests/cases \
	  --out $(SRAM64_RESET_CASES)

sram64-reset: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@log=$(SRAM64_RESET_DIR)/run.log; status=0; \
	  $(call sram64_reset_run,$$log,$(SRAM64_SOURCES)); \
	  resets=$$(sed -nE 's/^SRAM64-RESET ([0-9]+) resets .*/\1/p' $$log); \
	  registers=$$(sed -nE 's/^SRAM64-RESET .* ([0-9]+) of [0-9]+ registers caught.*/\1/p' $$log); \
	  kept=$$(sed -nE 's/^sram64-compare: rst_n in mid-pair: ([0-9]+) residual words kept, ([0-9]+) replies.*/\1 residual words kept through rst_n with \2 replies allowed/p' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SRAM64-COMPARE PASS' $$log \
	    && [ "$$registers" = "$(SRAM64_RESET_REGISTERS)" ]; then \
	    echo "SRAM64-RESET PASS $$resets resets, $$registers of $(SRAM64_RESET_REGISTERS) pair registers caught loaded, $${kept:-no count of kept residual words}"; \
	  else echo "SRAM64-RESET FAIL exit $$status, $${resets:-no} resets, $${registers:-no} registers caught, see $$log"; exit 1; fi

# A copy whose rst_n leaves resid_even loaded must fail the run on the
# residual word that a reset caught waiting, read back after the reset.
SRAM64_RESET_BAD_DIR = $(SRAM64_RESET_DIR)/keeps_even
SRAM64_RESET_BAD_CASE = tests/cases/sram64_reset_keeps_even.patch

sram64-reset-bad: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	rm -rf $(SRAM64_RESET_BAD_DIR) && mkdir -p $(SRAM64_RESET_BAD_DIR)
	cp -r $(SRAM64_SRC)/rtl $(SRAM64_RESET_BAD_DIR)/
	patch -s -p1 -d $(SRAM64_RESET_BAD_DIR) < $(SRAM64_RESET_BAD_CASE)
	@log=$(SRAM64_RESET_BAD_DIR)/run.log; status=0; \
	  $(call sram64_reset_run,$$log,$(patsubst $(SRAM64_SRC)/%,$(SRAM64_RESET_BAD_DIR)/%,$(SRAM64_SOURCES))); \
	  if grep -q '^BENCH FAIL' $$log && grep -qE '^ERROR cycle [0-9]+ .*: residual word of tone [0-9]+ after rst_n: ' $$log; then \
	    echo "SRAM64-RESET-BAD PASS $(SRAM64_RESET_BAD_CASE) refused on a residual word read after rst_n"; \
	  else echo "SRAM64-RESET-BAD FAIL $(SRAM64_RESET_BAD_CASE) not refused on a residual word read after rst_n (exit $$status)"; exit 1; fi

# HOLDS LONGER THAN ONE CYCLE
# With the streams idling SRAM64_HELD_GAP cycles after every word around the
# reset, each pair register holds its data for that many cycles and one, and
# the sweep of resets one cycle apart must catch every register at every age
# that the run's traffic held in it. The same run with too short a sweep
# must fail on an age not caught, and the copy that keeps resid_even on a
# residual word read after rst_n.
SRAM64_HELD_DIR = $(SRAM64_RESET_DIR)/held
SRAM64_HELD_GAP ?= 3
SRAM64_HELD_SWEEP ?= 16
SRAM64_HELD_SHORT = 3

.PHONY: sram64-reset-held sram64-reset-held-bad
sram64-reset-held sram64-reset-held-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)

sram64-reset-held: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@mkdir -p $(SRAM64_HELD_DIR)
	@log=$(SRAM64_HELD_DIR)/run.log; status=0; \
	  $(call sram64_reset_run,$$log,$(SRAM64_SOURCES),+gap=$(SRAM64_HELD_GAP) +sweep=$(SRAM64_HELD_SWEEP)); \
	  resets=$$(sed -nE 's/^SRAM64-RESET ([0-9]+) resets .*/\1/p' $$log); \
	  registers=$$(sed -nE 's/^SRAM64-RESET .* ([0-9]+) of [0-9]+ registers caught.*/\1/p' $$log); \
	  ages=$$(grep -cE '^register .* ages held in traffic ([1-9] )+[1-9]$$' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SRAM64-COMPARE PASS' $$log \
	    && [ "$$registers" = "$(SRAM64_RESET_REGISTERS)" ] && [ "$$ages" -gt 0 ]; then \
	    echo "SRAM64-RESET-HELD PASS $$resets resets, $$registers of $(SRAM64_RESET_REGISTERS) pair registers caught loaded at every age held, $$ages of them held over one cycle"; \
	  else echo "SRAM64-RESET-HELD FAIL exit $$status, $${resets:-no} resets, $${registers:-no} registers caught, $${ages:-no} held over one cycle, see $$log"; exit 1; fi

sram64-reset-held-bad: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	rm -rf $(SRAM64_HELD_DIR)/keeps_even && mkdir -p $(SRAM64_HELD_DIR)/keeps_even
	cp -r $(SRAM64_SRC)/rtl $(SRAM64_HELD_DIR)/keeps_even/
	patch -s -p1 -d $(SRAM64_HELD_DIR)/keeps_even < $(SRAM64_RESET_BAD_CASE)
	@failed=0; \
	  log=$(SRAM64_HELD_DIR)/short.log; status=0; \
	  $(call sram64_reset_run,$$log,$(SRAM64_SOURCES),+gap=$(SRAM64_HELD_GAP) +sweep=$(SRAM64_HELD_SHORT)); \
	  if grep -q '^BENCH FAIL' $$log && grep -qE '^ERROR cycle [0-9]+ .*: register .* not caught at age ' $$log; then \
	    echo "SRAM64-RESET-HELD-BAD PASS a sweep of $(SRAM64_HELD_SHORT) resets refused on an age not caught"; \
	  else echo "SRAM64-RESET-HELD-BAD FAIL a sweep of $(SRAM64_HELD_SHORT) resets not refused on an age (exit $$status)"; failed=1; fi; \
	  log=$(SRAM64_HELD_DIR)/keeps_even/run.log; status=0; \
	  $(call sram64_reset_run,$$log,$(patsubst $(SRAM64_SRC)/%,$(SRAM64_HELD_DIR)/keeps_even/%,$(SRAM64_SOURCES)),+gap=$(SRAM64_HELD_GAP) +sweep=$(SRAM64_HELD_SWEEP)); \
	  if grep -q '^BENCH FAIL' $$log && grep -qE '^ERROR cycle [0-9]+ .*: residual word of tone [0-9]+ after rst_n: ' $$log; then \
	    echo "SRAM64-RESET-HELD-BAD PASS $(SRAM64_RESET_BAD_CASE) refused on a residual word read after rst_n"; \
	  else echo "SRAM64-RESET-HELD-BAD FAIL $(SRAM64_RESET_BAD_CASE) not refused (exit $$status)"; failed=1; fi; \
	  exit $$failed

# HOLDS THROUGH A DECODER STALL
# dec_out_ready low for SRAM64_STALL cycles from pass 4 tone 831's transfer
# stops the prefetch after an even tone's read (held_* hold), and from tone
# 832's stops the write-back after an even tone (resid_even and param_even
# hold). Each run's sweep starts at the stall and must catch every register
# at every age held; ages of 8 and over count as 8. The copy that keeps
# resid_even must fail the second on a residual word read after rst_n.
SRAM64_STALL_DIR = $(SRAM64_RESET_DIR)/stall
SRAM64_STALL = 10
SRAM64_STALL_SWEEP = 16
SRAM64_STALL_RUNS = 3520 3521

.PHONY: sram64-reset-stall sram64-reset-stall-bad
sram64-reset-stall sram64-reset-stall-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)

sram64-reset-stall: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@mkdir -p $(SRAM64_STALL_DIR)
	@failed=0; for at in $(SRAM64_STALL_RUNS); do \
	  log=$(SRAM64_STALL_DIR)/run$$at.log; status=0; \
	  $(call sram64_reset_run,$$log,$(SRAM64_SOURCES),+stall=$(SRAM64_STALL) +stall_at=$$at +sweep=$(SRAM64_STALL_SWEEP)); \
	  resets=$$(sed -nE 's/^SRAM64-RESET ([0-9]+) resets .*/\1/p' $$log); \
	  registers=$$(sed -nE 's/^SRAM64-RESET .* ([0-9]+) of [0-9]+ registers caught.*/\1/p' $$log); \
	  long=$$(sed -nE 's/^register (.*): caught .* ages held in traffic 1 2 3 4 5 6 7 8$$/\1/p' $$log | paste -sd, -); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SRAM64-COMPARE PASS' $$log \
	    && [ "$$registers" = "$(SRAM64_RESET_REGISTERS)" ] && [ -n "$$long" ]; then \
	    echo "SRAM64-RESET-STALL PASS stall from transfer $$at: $$resets resets, $$registers of $(SRAM64_RESET_REGISTERS) pair registers caught loaded at every age held, $$long to age 8 and over"; \
	  else echo "SRAM64-RESET-STALL FAIL stall from transfer $$at: exit $$status, $${resets:-no} resets, $${registers:-no} registers caught, $${long:-none} held to age 8, see $$log"; failed=1; fi; \
	done; exit $$failed

sram64-reset-stall-bad: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	rm -rf $(SRAM64_STALL_DIR)/keeps_even && mkdir -p $(SRAM64_STALL_DIR)/keeps_even
	cp -r $(SRAM64_SRC)/rtl $(SRAM64_STALL_DIR)/keeps_even/
	patch -s -p1 -d $(SRAM64_STALL_DIR)/keeps_even < $(SRAM64_RESET_BAD_CASE)
	@log=$(SRAM64_STALL_DIR)/keeps_even/run.log; status=0; \
	  $(call sram64_reset_run,$$log,$(patsubst $(SRAM64_SRC)/%,$(SRAM64_STALL_DIR)/keeps_even/%,$(SRAM64_SOURCES)),+stall=$(SRAM64_STALL) +stall_at=$(lastword $(SRAM64_STALL_RUNS)) +sweep=$(SRAM64_STALL_SWEEP)); \
	  if grep -q '^BENCH FAIL' $$log && grep -qE '^ERROR cycle [0-9]+ .*: residual word of tone [0-9]+ after rst_n: ' $$log; then \
	    echo "SRAM64-RESET-STALL-BAD PASS $(SRAM64_RESET_BAD_CASE) refused on a residual word read after rst_n"; \
	  else echo "SRAM64-RESET-STALL-BAD FAIL $(SRAM64_RESET_BAD_CASE) not refused (exit $$status)"; exit 1; fi

# WINDOW READS SERVED ACROSS A WRITE OF THEIR WORD
# Three cases with a read that the derivative serves on another cycle than
# the revision, with its word written in between: late_read offers one read
# of tone 401's parameter word in symbol 1's final pass, at the prefetch read
# of tone 24, late_read_resid the same with a read of tone 437's residual
# word queued behind it, and late_read_sample a read of sample 501's half in
# a one-cycle equalizer gap before that sample in symbol 2. Each design must
# return the word as it stood in the cycle in which it served the read, so
# the comparison must report every such read as served on another cycle,
# and the bench expects the derivative's word.
SRAM64_LATE_READ_DIR = $(SRAM64_BENCH_DIR)/late_read
SRAM64_LATE_READ_TESTS = late_read:1 late_read_resid:2 late_read_sample:1

.PHONY: sram64-late-read sram64-late-read-bad
sram64-late-read sram64-late-read-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)

sram64-late-read: sram64-bench-cases lp-sources
	$(call rename_level,$(SRAM64_LATE_READ_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@failed=0; for entry in $(SRAM64_LATE_READ_TESTS); do \
	  test=$${entry%%:*}; expected=$${entry##*:}; log=$(SRAM64_LATE_READ_DIR)/$$test.log; status=0; \
	  $(call sram64_run,$$log,$(SRAM64_LATE_READ_DIR)/revision,$(SRAM64_SOURCES),tb_sram64_cases,$(SRAM64_BENCH_FILES),+test=$$test +cases=$(SRAM64_BENCH_CASES)) \
	    < /dev/null || status=$$?; \
	  echo "$$test:"; grep -hE '^(ERROR|BENCH|SRAM64-COMPARE) |^window read|^overlapping reads|^sram64-compare: (R response .* served at|[0-9]+ window reads|[0-9]+ differences)' $$log | sed 's/^/  /'; \
	  late=$$(grep -cE '^sram64-compare: R response [0-9]+ to [0-9a-f]+ served at cycle [0-9]+ by the derivative and [0-9]+ by the revision' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SRAM64-COMPARE PASS' $$log && [ "$$late" = "$$expected" ]; then \
	    echo "SRAM64-LATE-READ PASS $$test: $$late of $$expected reads served on another cycle, each with the word as it stood then"; \
	  else echo "SRAM64-LATE-READ FAIL $$test: exit $$status, $$late of $$expected reads served on another cycle, see $$log"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

# A copy that answers a waiting parameter read with the half that a prefetch
# read of its word returned while it waited gives the revision's reply in
# late_read, so the reply pairs exactly and only the check of the word in
# the serving cycle can refuse it.
SRAM64_LATE_READ_BAD_DIR = $(SRAM64_LATE_READ_DIR)/snoop
SRAM64_LATE_READ_BAD_CASE = tests/cases/sram64_late_snoop.patch

sram64-late-read-bad: sram64-bench-cases lp-sources
	$(call rename_level,$(SRAM64_LATE_READ_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	rm -rf $(SRAM64_LATE_READ_BAD_DIR) && mkdir -p $(SRAM64_LATE_READ_BAD_DIR)
	cp -r $(SRAM64_SRC)/rtl $(SRAM64_LATE_READ_BAD_DIR)/
	patch -s -p1 -d $(SRAM64_LATE_READ_BAD_DIR) < $(SRAM64_LATE_READ_BAD_CASE)
	@log=$(SRAM64_LATE_READ_BAD_DIR)/late_read.log; status=0; \
	  $(call sram64_run,$$log,$(SRAM64_LATE_READ_DIR)/revision,$(patsubst $(SRAM64_SRC)/%,$(SRAM64_LATE_READ_BAD_DIR)/%,$(SRAM64_SOURCES)),tb_sram64_cases,$(SRAM64_BENCH_FILES),+test=late_read +cases=$(SRAM64_BENCH_CASES)) \
	    < /dev/null || status=$$?; \
	  grep -hE '^(ERROR|BENCH|SRAM64-COMPARE) |^sram64-compare: ([0-9]+ window reads|[0-9]+ B and)' $$log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] && grep -qE '^SRAM64-COMPARE FAIL cycle [0-9]+ .*: window_read derivative 150004fc, word bb20 as it stood when served at cycle [0-9]+: 1800055f$$' $$log \
	    && ! grep -qE '^SRAM64-COMPARE FAIL R response' $$log; then \
	    echo "SRAM64-LATE-READ-BAD PASS $(SRAM64_LATE_READ_BAD_CASE) refused on the word before its write-back, with the reply paired exactly"; \
	  else echo "SRAM64-LATE-READ-BAD FAIL $(SRAM64_LATE_READ_BAD_CASE) not refused on the late read's word (exit $$status)"; exit 1; fi

# WINDOW WRITES GRANTED ACROSS A DATAPATH ACCESS
# early_write writes part of sample 600's half in the cycle in which the
# pair before it is written, which the revision takes at once and the
# derivative merges into the arriving sample. late_write writes tone 401's
# parameter word where the late read is offered, which the revision takes at
# once, before the tone's prefetch read and write-back, and the derivative
# after them. In each the comparison must report the one write granted on
# other cycles, and the bench expects the derivative's outcome.
SRAM64_WRITE_ORDER_DIR = $(SRAM64_BENCH_DIR)/write_order
SRAM64_WRITE_ORDER_TESTS = early_write late_write

.PHONY: sram64-write-order sram64-write-order-bad
sram64-write-order sram64-write-order-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)

sram64-write-order: sram64-bench-cases lp-sources
	$(call rename_level,$(SRAM64_WRITE_ORDER_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@failed=0; for test in $(SRAM64_WRITE_ORDER_TESTS); do \
	  log=$(SRAM64_WRITE_ORDER_DIR)/$$test.log; status=0; \
	  $(call sram64_run,$$log,$(SRAM64_WRITE_ORDER_DIR)/revision,$(SRAM64_SOURCES),tb_sram64_cases,$(SRAM64_BENCH_FILES),+test=$$test +cases=$(SRAM64_BENCH_CASES)) \
	    < /dev/null || status=$$?; \
	  echo "$$test:"; grep -hE '^(ERROR|BENCH|SRAM64-COMPARE) |^window (read|write)|^sram64-compare: (window write to|[0-9]+ window writes|[0-9]+ differences)' $$log | sed 's/^/  /'; \
	  granted=$$(sed -nE 's/^sram64-compare: ([0-9]+) window writes granted on other cycles.*/\1/p' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SRAM64-COMPARE PASS' $$log && [ "$$granted" = "1" ]; then \
	    echo "SRAM64-WRITE-ORDER PASS $$test: 1 window write granted on other cycles across the datapath's access, each design with its own outcome"; \
	  else echo "SRAM64-WRITE-ORDER FAIL $$test: exit $$status, $${granted:-no} writes granted on other cycles, see $$log"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

# A copy whose merge into an arriving sample writes the bytes that the strobe
# leaves out must be refused on the read of that half in early_write, where
# the outputs of the tone are allowed to differ.
SRAM64_WRITE_ORDER_BAD_DIR = $(SRAM64_WRITE_ORDER_DIR)/lanes
SRAM64_WRITE_ORDER_BAD_CASE = tests/cases/sram64_merge_lanes.patch

sram64-write-order-bad: sram64-bench-cases lp-sources
	$(call rename_level,$(SRAM64_WRITE_ORDER_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	rm -rf $(SRAM64_WRITE_ORDER_BAD_DIR) && mkdir -p $(SRAM64_WRITE_ORDER_BAD_DIR)
	cp -r $(SRAM64_SRC)/rtl $(SRAM64_WRITE_ORDER_BAD_DIR)/
	patch -s -p1 -d $(SRAM64_WRITE_ORDER_BAD_DIR) < $(SRAM64_WRITE_ORDER_BAD_CASE)
	@log=$(SRAM64_WRITE_ORDER_BAD_DIR)/early_write.log; status=0; \
	  $(call sram64_run,$$log,$(SRAM64_WRITE_ORDER_DIR)/revision,$(patsubst $(SRAM64_SRC)/%,$(SRAM64_WRITE_ORDER_BAD_DIR)/%,$(SRAM64_SOURCES)),tb_sram64_cases,$(SRAM64_BENCH_FILES),+test=early_write +cases=$(SRAM64_BENCH_CASES)) \
	    < /dev/null || status=$$?; \
	  grep -hE '^(BENCH|SRAM64-COMPARE) |^sram64-compare: ([0-9]+ window (reads of the derivative|writes))' $$log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] && grep -qE '^SRAM64-COMPARE FAIL cycle [0-9]+ .*: window_read derivative [0-9a-f]+, word 84b0 as it stood when served' $$log; then \
	    echo "SRAM64-WRITE-ORDER-BAD PASS $(SRAM64_WRITE_ORDER_BAD_CASE) refused on the read of the merged half"; \
	  else echo "SRAM64-WRITE-ORDER-BAD FAIL $(SRAM64_WRITE_ORDER_BAD_CASE) not refused on the read of 84b0 (exit $$status)"; exit 1; fi

# AXI_RST_N AT A WINDOW ACCESS
# axi_rst_n alone around window writes and reads of an even residual half
# that arrives at full rate, seen by the memory control in the tone's arrival
# cycle. Every outcome must be seen: the request dropped, granted (as a merge
# or bypass) in the last axi_clk cycle before the reset with its reply
# dropped, and granted earlier with its reply given. Too short a sweep must
# fail on an outcome not seen.
SRAM64_AXI_DIR = $(SRAM64_RESET_DIR)/axi
SRAM64_AXI_SHORT = 4

.PHONY: sram64-reset-axi sram64-reset-axi-bad sram64-reset-axi-early
sram64-reset-axi sram64-reset-axi-bad sram64-reset-axi-early: SIM_TIMEOUT = $(CHECK_TIMEOUT)

sram64-reset-axi: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@mkdir -p $(SRAM64_AXI_DIR)
	@log=$(SRAM64_AXI_DIR)/run.log; status=0; \
	  $(call sram64_reset_run,$$log,$(SRAM64_SOURCES),+axi_window=1); \
	  grep -hE '^window (writes|reads):|^sram64-compare: waiting even' $$log; \
	  summary=$$(sed -nE 's/^SRAM64-RESET-AXI ([0-9]+) resets .*, ([0-9]+) merges and ([0-9]+) bypasses granted before the reset, 0 outcomes not seen$$/\1 resets of axi_rst_n, \2 merges and \3 bypasses granted before the reset/p' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SRAM64-COMPARE PASS' $$log && [ -n "$$summary" ]; then \
	    echo "SRAM64-RESET-AXI PASS $$summary, every outcome seen"; \
	  else echo "SRAM64-RESET-AXI FAIL exit $$status, $${summary:-outcomes not all seen}, see $$log"; exit 1; fi

sram64-reset-axi-bad: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@mkdir -p $(SRAM64_AXI_DIR)
	@log=$(SRAM64_AXI_DIR)/short.log; status=0; \
	  $(call sram64_reset_run,$$log,$(SRAM64_SOURCES),+axi_window=1 +sweep=$(SRAM64_AXI_SHORT)); \
	  if grep -q '^BENCH FAIL' $$log && grep -qE '^ERROR cycle [0-9]+ .*: axi_rst_n sweep of $(SRAM64_AXI_SHORT) steps: [1-9][0-9]* outcomes not seen' $$log; then \
	    echo "SRAM64-RESET-AXI-BAD PASS a sweep of $(SRAM64_AXI_SHORT) resets refused on an outcome not seen"; \
	  else echo "SRAM64-RESET-AXI-BAD FAIL a sweep of $(SRAM64_AXI_SHORT) resets not refused (exit $$status)"; exit 1; fi

# A WINDOW ACCESS SEEN THE CYCLE BEFORE THE ARRIVAL
# The same sweep with the request first seen in the cycle before the even
# tone's residual arrives. The revision's even macro is free there, so it
# writes or reads the word before the datapath's write, while the
# derivative's macro is busy with the pair before and it merges or bypasses
# a cycle later. Each granted write must be reported as granted on other
# cycles across the datapath's write, with each design's own outcome.
sram64-reset-axi-early: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@mkdir -p $(SRAM64_AXI_DIR)
	@log=$(SRAM64_AXI_DIR)/early.log; status=0; \
	  $(call sram64_reset_run,$$log,$(SRAM64_SOURCES),+axi_window=2); \
	  merges=$$(sed -nE 's/^SRAM64-RESET-AXI .* ([0-9]+) merges and [0-9]+ bypasses granted before the reset.*/\1/p' $$log); \
	  granted=$$(sed -nE 's/^sram64-compare: ([0-9]+) window writes granted on other cycles.*/\1/p' $$log); \
	  grep -hE '^sram64-compare: ([0-9]+ window writes|window write to)' $$log | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SRAM64-COMPARE PASS' $$log \
	    && [ -n "$$merges" ] && [ "$$granted" = "$$merges" ]; then \
	    echo "SRAM64-RESET-AXI-EARLY PASS $$merges merges granted a cycle after the revision's write, across the datapath's write, each design with its own outcome"; \
	  else echo "SRAM64-RESET-AXI-EARLY FAIL exit $$status, $${merges:-no} merges, $${granted:-no} writes granted on other cycles, see $$log"; exit 1; fi

# A copy whose merge into a residual writes the bytes that the strobe
# leaves out must be refused on a word read back, both with the request
# seen before the arrival and at the arrival with rst_n, where the
# comparison allows the designs to differ on those words.
SRAM64_EARLY_BAD_DIR = $(SRAM64_AXI_DIR)/resid_lanes
SRAM64_EARLY_BAD_CASE = tests/cases/sram64_resid_merge_lanes.patch

.PHONY: sram64-reset-early-bad
sram64-reset-early-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)
sram64-reset-early-bad: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	rm -rf $(SRAM64_EARLY_BAD_DIR) && mkdir -p $(SRAM64_EARLY_BAD_DIR)
	cp -r $(SRAM64_SRC)/rtl $(SRAM64_EARLY_BAD_DIR)/
	patch -s -p1 -d $(SRAM64_EARLY_BAD_DIR) < $(SRAM64_EARLY_BAD_CASE)
	@failed=0; for args in +axi_window=2 "+merge=1 +sweep=6"; do \
	  log=$(SRAM64_EARLY_BAD_DIR)/$$(echo $$args | cut -d' ' -f1 | tr -d '+=').log; status=0; \
	  $(call sram64_reset_run,$$log,$(patsubst $(SRAM64_SRC)/%,$(SRAM64_EARLY_BAD_DIR)/%,$(SRAM64_SOURCES)),$$args) > /dev/null; \
	  grep -hE '^SRAM64-COMPARE FAIL' $$log | head -n 2 | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] && grep -qE '^SRAM64-COMPARE FAIL cycle [0-9]+ .*: window_read derivative [0-9a-f]+, word a[0-9a-f]+ as it stood' $$log; then \
	    echo "SRAM64-RESET-EARLY-BAD PASS $(SRAM64_EARLY_BAD_CASE) with $$args refused on a residual word read back"; \
	  else echo "SRAM64-RESET-EARLY-BAD FAIL $(SRAM64_EARLY_BAD_CASE) with $$args not refused on a residual word (exit $$status)"; failed=1; fi; \
	done; exit $$failed

# BOTH RESETS IN MID-PAIR
# The full-rate rst_n sweep with axi_rst_n asserted and released with every
# rst_n, and a window read and write held through the release. The copy that
# keeps resid_even must fail on a residual word read after the resets.
SRAM64_BOTH_DIR = $(SRAM64_RESET_DIR)/both

.PHONY: sram64-reset-both sram64-reset-both-bad
sram64-reset-both sram64-reset-both-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)

sram64-reset-both: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@mkdir -p $(SRAM64_BOTH_DIR)
	@log=$(SRAM64_BOTH_DIR)/run.log; status=0; \
	  $(call sram64_reset_run,$$log,$(SRAM64_SOURCES),+both); \
	  resets=$$(sed -nE 's/^SRAM64-RESET ([0-9]+) resets .*/\1/p' $$log); \
	  registers=$$(sed -nE 's/^SRAM64-RESET .* ([0-9]+) of [0-9]+ registers caught.*/\1/p' $$log); \
	  taken=$$(grep -cE '^reset [0-9]+: rst_n and axi_rst_n high after clk edge [0-9]+, window read and write offered then answered SLVERR' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SRAM64-COMPARE PASS' $$log \
	    && [ "$$registers" = "$(SRAM64_RESET_REGISTERS)" ] && [ "$$taken" = "$$resets" ]; then \
	    echo "SRAM64-RESET-BOTH PASS $$resets resets of rst_n and axi_rst_n together, $$registers of $(SRAM64_RESET_REGISTERS) pair registers caught loaded, a read and a write held through each release answered SLVERR"; \
	  else echo "SRAM64-RESET-BOTH FAIL exit $$status, $${resets:-no} resets, $${registers:-no} registers caught, $$taken releases with both accesses answered, see $$log"; exit 1; fi

sram64-reset-both-bad: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	rm -rf $(SRAM64_BOTH_DIR)/keeps_even && mkdir -p $(SRAM64_BOTH_DIR)/keeps_even
	cp -r $(SRAM64_SRC)/rtl $(SRAM64_BOTH_DIR)/keeps_even/
	patch -s -p1 -d $(SRAM64_BOTH_DIR)/keeps_even < $(SRAM64_RESET_BAD_CASE)
	@log=$(SRAM64_BOTH_DIR)/keeps_even/run.log; status=0; \
	  $(call sram64_reset_run,$$log,$(patsubst $(SRAM64_SRC)/%,$(SRAM64_BOTH_DIR)/keeps_even/%,$(SRAM64_SOURCES)),+both); \
	  if grep -q '^BENCH FAIL' $$log && grep -qE '^ERROR cycle [0-9]+ .*: residual word of tone [0-9]+ after rst_n: ' $$log; then \
	    echo "SRAM64-RESET-BOTH-BAD PASS $(SRAM64_RESET_BAD_CASE) refused on a residual word read after both resets"; \
	  else echo "SRAM64-RESET-BOTH-BAD FAIL $(SRAM64_RESET_BAD_CASE) not refused (exit $$status)"; exit 1; fi

# RANDOM START STATE
# The reset bench with +random_start: one clk cycle after rst_n falls,
# tools/random_start.sv has the simulator draw the derivative's state at
# random, so the clk domain enters reset at the next edge with every pair
# register as drawn. rst_n alone draws the clk domain's units, after
# axi_rst_n has cleared the AXI domain, and +both draws the AXI registers
# too. The reset synchronizers are left out of the draw, because a drawn
# stage would move the domain's entry into reset or clear the domain at the
# draw itself. The simulator cannot redraw a part with delays, so the drawn
# units run untimed. A seed passes only when its draw loads all six pair
# registers. Each flag is drawn alone, so about one seed in 64 does. The
# seeds below are the first three of 1 to 48 that load all six in both
# modes, and every seed that did passed.
SRAM64_RANDOM_DIR = $(SRAM64_RESET_DIR)/random
SRAM64_RANDOM_SEEDS = 15 23 30
SRAM64_RANDOM_UNITS = u_seq u_writer u_prefetch u_regen u_llr_queue u_mixture u_rescaler u_em u_mem
SRAM64_RANDOM_HOOK = tools/random_start.sv
SRAM64_RANDOM_BAD_CASE = tests/cases/sram64_reset_keeps_param.patch

# random_draw SEED UNITS: the hook and the options that draw those units.
random_draw = $(SRAM64_RANDOM_HOOK) --two-state=random:$(1) --two-state-untimed \
  $(foreach unit,$(2),--two-state-scope tb_sram64_reset.dut.$(unit))

# random_start_run LOG DEVICE_FILES SEED MODE: one run, rst_n alone or both.
random_start_run = $(call sram64_reset_run,$(1),$(2),+random_start $(if $(filter both,$(4)),+both) \
  $(call random_draw,$(3),$(SRAM64_RANDOM_UNITS) $(if $(filter both,$(4)),u_regs))); \
  grep -hE '^random start:' $(1) | head -n 16

.PHONY: sram64-reset-random sram64-reset-random-bad
sram64-reset-random sram64-reset-random-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)

sram64-reset-random: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@mkdir -p $(SRAM64_RANDOM_DIR)
	@failed=0; runs=0; \
	  for seed in $(SRAM64_RANDOM_SEEDS); do \
	    runs=$$((runs + 1)); log=$(SRAM64_RANDOM_DIR)/alone$$seed.log; status=0; \
	    echo "rst_n alone, seed $$seed:"; \
	    $(call random_start_run,$$log,$(SRAM64_SOURCES),$$seed,alone); \
	    $(call random_start_verdict,$$log,rst_n alone,$$seed); \
	    runs=$$((runs + 1)); log=$(SRAM64_RANDOM_DIR)/both$$seed.log; status=0; \
	    echo "both resets, seed $$seed:"; \
	    $(call random_start_run,$$log,$(SRAM64_SOURCES),$$seed,both); \
	    $(call random_start_verdict,$$log,both resets,$$seed); \
	  done; \
	  if [ $$failed -eq 0 ]; then \
	    echo "SRAM64-RESET-RANDOM PASS $$runs runs, rst_n alone and both resets from seeds $(SRAM64_RANDOM_SEEDS): every pair register loaded as drawn and empty through the reset, every first access answered as specified, all outputs exact"; \
	  else echo "SRAM64-RESET-RANDOM FAIL $$failed of $$runs runs"; exit 1; fi

# random_start_verdict LOG MODE SEED: counts a failed run in the shell's failed.
random_start_verdict = \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1) && grep -q '^SRAM64-COMPARE PASS' $(1) \
    && grep -qxF 'SRAM64-RANDOM-START $(2), 6 of 6 pair registers loaded as drawn, 6 of 6 empty in every cycle of the reset' $(1); then \
    echo "  $(2), seed $(3): passed"; \
  else echo "  $(2), seed $(3): FAIL exit $$status, see $(1)"; failed=$$((failed + 1)); fi

# The copy that keeps param_even through rst_n must be refused by the first
# seed's rst_n alone on that register.
sram64-reset-random-bad: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	rm -rf $(SRAM64_RANDOM_DIR)/keeps_param && mkdir -p $(SRAM64_RANDOM_DIR)/keeps_param
	cp -r $(SRAM64_SRC)/rtl $(SRAM64_RANDOM_DIR)/keeps_param/
	patch -s -p1 -d $(SRAM64_RANDOM_DIR)/keeps_param < $(SRAM64_RANDOM_BAD_CASE)
	@log=$(SRAM64_RANDOM_DIR)/keeps_param/run.log; status=0; \
	  $(call random_start_run,$$log,$(patsubst $(SRAM64_SRC)/%,$(SRAM64_RANDOM_DIR)/keeps_param/%,$(SRAM64_SOURCES)),$(firstword $(SRAM64_RANDOM_SEEDS)),alone); \
	  if grep -q '^BENCH FAIL' $$log && grep -qE '^ERROR cycle [0-9]+ .*: random start: param_even still loaded in the reset$$' $$log; then \
	    echo "SRAM64-RESET-RANDOM-BAD PASS $(SRAM64_RANDOM_BAD_CASE) refused on param_even loaded in the reset"; \
	  else echo "SRAM64-RESET-RANDOM-BAD FAIL $(SRAM64_RANDOM_BAD_CASE) not refused (exit $$status)"; exit 1; fi

# RST_N AT A WINDOW WRITE MERGE
# The decoder stall from transfer 3521 holds tone 824's residual in
# resid_even, a window write to its even half merges into it, and rst_n
# steps across the merge, the wait and the pair's write. Every outcome must
# be seen, a pair lost at the reset after the write's OKAY among them, and
# the word read back as stated. The copy that keeps resid_even must fail on
# that word.
SRAM64_MERGE_DIR = $(SRAM64_RESET_DIR)/merge
SRAM64_MERGE_ARGS = +merge=2 +stall=$(SRAM64_STALL) +stall_at=$(lastword $(SRAM64_STALL_RUNS)) +sweep=16

.PHONY: sram64-reset-merge sram64-reset-merge-bad sram64-reset-merge-arrival
sram64-reset-merge sram64-reset-merge-bad sram64-reset-merge-arrival: SIM_TIMEOUT = $(CHECK_TIMEOUT)

sram64-reset-merge: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@mkdir -p $(SRAM64_MERGE_DIR)
	@log=$(SRAM64_MERGE_DIR)/run.log; status=0; \
	  $(call sram64_reset_run,$$log,$(SRAM64_SOURCES),$(SRAM64_MERGE_ARGS)); \
	  grep -hE '^merge (step|outcome)' $$log | cut -c1-240; \
	  summary=$$(sed -nE 's/^SRAM64-RESET-MERGE ([0-9]+) resets .*, ([0-9]+) pairs lost .*, 0 outcomes not seen$$/\1 resets of rst_n around a merge into resid_even, \2 pairs lost after an OKAY reply with the window bytes kept/p' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SRAM64-COMPARE PASS' $$log && [ -n "$$summary" ]; then \
	    echo "SRAM64-RESET-MERGE PASS $$summary, every outcome seen"; \
	  else echo "SRAM64-RESET-MERGE FAIL exit $$status, $${summary:-outcomes not all seen}, see $$log"; exit 1; fi

sram64-reset-merge-bad: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	rm -rf $(SRAM64_MERGE_DIR)/keeps_even && mkdir -p $(SRAM64_MERGE_DIR)/keeps_even
	cp -r $(SRAM64_SRC)/rtl $(SRAM64_MERGE_DIR)/keeps_even/
	patch -s -p1 -d $(SRAM64_MERGE_DIR)/keeps_even < $(SRAM64_RESET_BAD_CASE)
	@log=$(SRAM64_MERGE_DIR)/keeps_even/run.log; status=0; \
	  $(call sram64_reset_run,$$log,$(patsubst $(SRAM64_SRC)/%,$(SRAM64_MERGE_DIR)/keeps_even/%,$(SRAM64_SOURCES)),$(SRAM64_MERGE_ARGS)); \
	  if grep -q '^BENCH FAIL' $$log && grep -qE '^ERROR cycle [0-9]+ .*: residual word of tone 824 after rst_n: ' $$log; then \
	    echo "SRAM64-RESET-MERGE-BAD PASS $(SRAM64_RESET_BAD_CASE) refused on tone 824's residual word after rst_n"; \
	  else echo "SRAM64-RESET-MERGE-BAD FAIL $(SRAM64_RESET_BAD_CASE) not refused (exit $$status)"; exit 1; fi

# RST_N AT A MERGE INTO THE ARRIVING RESIDUAL
# At full rate the derivative merges a write seen in the residual's arrival
# cycle there, and the revision writes its even macro a cycle later. A
# reset whose last cycle is the revision's grant, or the one after it,
# finds the derivative's write acknowledged and answered OKAY and the
# revision's answered SLVERR. The comparison must report such B responses
# for the writes granted on different cycles just before the reset.
sram64-reset-merge-arrival: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@mkdir -p $(SRAM64_MERGE_DIR)
	@log=$(SRAM64_MERGE_DIR)/arrival.log; status=0; \
	  $(call sram64_reset_run,$$log,$(SRAM64_SOURCES),+merge=1 +sweep=6); \
	  grep -hE '^merge (step|outcome)' $$log | cut -c1-240; \
	  grep -hE '^sram64-compare: (rst_n after|B response .* across rst_n|[0-9]+ window writes granted on different)' $$log | sed 's/^/  /'; \
	  split=$$(sed -nE 's/^sram64-compare: [0-9]+ window writes granted on different cycles just before rst_n, ([0-9]+) B responses differed so$$/\1/p' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SRAM64-COMPARE PASS' $$log && [ "$${split:-0}" -gt 0 ]; then \
	    echo "SRAM64-RESET-MERGE-ARRIVAL PASS $$split B responses OKAY from the derivative and SLVERR from the revision, each after a write granted a cycle apart just before rst_n"; \
	  else echo "SRAM64-RESET-MERGE-ARRIVAL FAIL exit $$status, $${split:-no} B responses across rst_n, see $$log"; exit 1; fi

# RST_N AT THE SWAP EDGE
# Symbol 1's last two samples wait for symbol 0's update, so that the bank
# swaps right after them and the prefetch reads pass 1 tone 0 of symbol 1
# (+swap=1), or for decoder transfer 2,678, so that they are written beside
# the prefetch's first read of pass 4 (+swap=4). The sweep starts where they
# are offered and must catch every register that the place holds. Too short
# a sweep must fail on a register not caught.
SRAM64_SWAP_DIR = $(SRAM64_RESET_DIR)/swap
SRAM64_SWAP_RUNS = 1:14 4:10
SRAM64_SWAP_SHORT = 4

.PHONY: sram64-reset-swap sram64-reset-swap-bad
sram64-reset-swap sram64-reset-swap-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)

sram64-reset-swap: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@mkdir -p $(SRAM64_SWAP_DIR)
	@failed=0; for entry in $(SRAM64_SWAP_RUNS); do \
	  place=$${entry%%:*}; sweep=$${entry##*:}; log=$(SRAM64_SWAP_DIR)/swap$$place.log; status=0; \
	  $(call sram64_reset_run,$$log,$(SRAM64_SOURCES),+swap=$$place +sweep=$$sweep); \
	  summary=$$(sed -nE 's/^SRAM64-RESET-SWAP ([0-9]+) resets at the (.*), 0 registers not caught$$/\1 resets at the \2/p' $$log); \
	  caught=$$(sed -nE 's/^register ([a-z_]+): caught loaded by ([1-9][0-9]*) of .*/\1/p' $$log | paste -sd, -); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^SRAM64-COMPARE PASS' $$log && [ -n "$$summary" ]; then \
	    echo "SRAM64-RESET-SWAP PASS $$summary, caught loaded $$caught, every output, residual and parameter word after the last reset exact"; \
	  else echo "SRAM64-RESET-SWAP FAIL +swap=$$place: exit $$status, $${summary:-registers not caught}, see $$log"; failed=1; fi; \
	done; exit $$failed

sram64-reset-swap-bad: sram64-reset-cases lp-sources
	$(call rename_level,$(SRAM64_RESET_DIR)/revision,$(SRAM64_PREFIX),$(LP_SOURCES))
	@mkdir -p $(SRAM64_SWAP_DIR)
	@log=$(SRAM64_SWAP_DIR)/short.log; status=0; \
	  $(call sram64_reset_run,$$log,$(SRAM64_SOURCES),+swap=1 +sweep=$(SRAM64_SWAP_SHORT)); \
	  if grep -q '^BENCH FAIL' $$log && grep -qE '^ERROR cycle [0-9]+ .*: register held_sample never caught loaded' $$log; then \
	    echo "SRAM64-RESET-SWAP-BAD PASS a sweep of $(SRAM64_SWAP_SHORT) resets at the swap refused on a register not caught"; \
	  else echo "SRAM64-RESET-SWAP-BAD FAIL a sweep of $(SRAM64_SWAP_SHORT) resets not refused (exit $$status)"; exit 1; fi

# VAR_BG_INIT CLAMP
# tb/tb_var_bg_clamp.sv writes VAR_BG_INIT under, at and over its floor of
# 16, whole and byte by byte, reads every value back, and reads parameter
# words of both macros after a rst_n pulse with the floor in the register.
# It runs on the RTL of every level. The compact derivative and the 132 MHz
# grade share the base's.
VAR_BG_DIR = $(CHECKS_DIR)/var_bg_clamp
VAR_BG_BENCH = tb/tb_var_bg_clamp.sv
VAR_BG_CHECKS = 32
VAR_BG_LEVELS = base eco lp sram64

# each level's RTL folder and the files that its run loads
VAR_BG_RTL_base = rtl
VAR_BG_RTL_eco = $(ECO_SRC)/rtl
VAR_BG_RTL_lp = $(LP_SRC)/rtl
VAR_BG_RTL_sram64 = $(SRAM64_SRC)/rtl
VAR_BG_FILES_base = $(BASE_SOURCES)
VAR_BG_FILES_eco = $(addprefix $(ECO_SRC)/,$(BASE_SOURCES))
VAR_BG_FILES_lp = $(LP_SOURCES)
VAR_BG_FILES_sram64 = $(SRAM64_MACRO_MODEL) $(SRAM64_SOURCES)

.PHONY: var-bg-clamp var-bg-clamp-bad
var-bg-clamp var-bg-clamp-bad: SIM_TIMEOUT = $(CHECK_TIMEOUT)

# var_bg_run LOG FILES: one run, its first failed checks and its verdict.
var_bg_run = status=0; $(call simulate,$(1),tb_var_bg_clamp,$(2) $(VAR_BG_BENCH)) < /dev/null || status=$$?; \
  grep -hE '^FAIL ' $(1) | head -n 6 | sed 's/^/  /'; \
  verdict=$$(grep -h '^VAR-BG-CLAMP ' $(1) | tail -n 1)

# var_bg_level LEVEL: the run on the level's RTL, a failure counted in failed.
var_bg_level = log=$(VAR_BG_DIR)/$(1).log; $(call var_bg_run,$$log,$(VAR_BG_FILES_$(1))); \
  if [ $$status -eq 0 ] && [ "$$verdict" = "VAR-BG-CLAMP PASS $(VAR_BG_CHECKS) checks" ]; then echo "$(1): $$verdict"; \
  else echo "$(1): $${verdict:-no verdict}, simulator exit $$status, see $$log"; failed=$$((failed + 1)); fi;

var-bg-clamp: eco-sources lp-sources sram64-sources
	@mkdir -p $(VAR_BG_DIR)
	@failed=0; $(foreach level,$(VAR_BG_LEVELS),$(call var_bg_level,$(level))) \
	  if [ $$failed -eq 0 ]; then echo "VAR-BG-CLAMP PASS $(VAR_BG_LEVELS), $(VAR_BG_CHECKS) checks each"; \
	  else echo "VAR-BG-CLAMP FAIL $$failed of $(words $(VAR_BG_LEVELS)) levels"; exit 1; fi

# A copy of each level's RTL without the clamp must fail exactly the checks
# that the clamp decides: the eight writes that leave the field under 16,
# the read-back after rst_n and the six parameter words.
VAR_BG_BAD_DIR = $(VAR_BG_DIR)/no_clamp
VAR_BG_BAD_CASE = tests/cases/var_bg_no_clamp.patch
VAR_BG_BAD_VERDICT = VAR-BG-CLAMP FAIL 15 of $(VAR_BG_CHECKS) checks
VAR_BG_BAD_LINES = 'FAIL zero clamped, write 00000000 strobes 1111: read 00000000 00, expected 00000010 00' \
  'FAIL bytes 0 and 1 to 0005, merged 000005 clamped, write 00000005 strobes 0011: read 00000005 00, expected 00000010 00' \
  'FAIL parameter word of tone 0 after rst_n: read 00000000 00, expected 00000010 00' \
  'FAIL parameter word of tone 895 after rst_n: read 00000000 00, expected 00000010 00'

var_bg_bad_level = dir=$(VAR_BG_BAD_DIR)/$(1); log=$$dir/run.log; \
  { rm -rf $$dir && mkdir -p $$dir && cp -r $(VAR_BG_RTL_$(1)) $$dir/ && patch -s -p1 -d $$dir < $(VAR_BG_BAD_CASE); } || exit 1; \
  $(call var_bg_run,$$log,$(patsubst $(VAR_BG_RTL_$(1))/%,$(VAR_BG_BAD_DIR)/$(1)/rtl/%,$(VAR_BG_FILES_$(1)))); \
  lines=0; found=0; for line in $(VAR_BG_BAD_LINES); do \
    lines=$$((lines + 1)); grep -qxF "$$line" $$log && found=$$((found + 1)); done; \
  if [ $$status -ne 0 ] && [ "$$verdict" = "$(VAR_BG_BAD_VERDICT)" ] && [ $$found -eq $$lines ]; then \
    echo "VAR-BG-CLAMP-BAD PASS $(1): $(VAR_BG_BAD_CASE) refused, $$verdict"; \
  else echo "VAR-BG-CLAMP-BAD FAIL $(1): $(VAR_BG_BAD_CASE) not refused as expected, $${verdict:-no verdict}, $$found of $$lines expected lines, simulator exit $$status"; \
    failed=$$((failed + 1)); fi;

var-bg-clamp-bad: eco-sources lp-sources sram64-sources
	@mkdir -p $(VAR_BG_BAD_DIR)
	@failed=0; $(foreach level,$(VAR_BG_LEVELS),$(call var_bg_bad_level,$(level))) [ $$failed -eq 0 ]
