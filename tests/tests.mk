# Project checks that are not stages of the flow: four-state check, traces, CI.

XCHECK_BUILD := build/xcheck
XCHECK_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
                models/fakeregfile_64x64.sv tests/models/ICGx1_ASAP7_75t_L.sv tests/xcheck/vlb_xcheck_tb.sv

.PHONY: xcheck xcheck-selftest

# FOUR-STATE CHECK
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_BUILD)/files.f
	$(call sim_run,$(XCHECK_BUILD)/files.f,vlb_xcheck_tb) > $(XCHECK_BUILD)/xcheck.log 2>&1 || { tail -20 $(XCHECK_BUILD)/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_BUILD)/xcheck.log || { tail -20 $(XCHECK_BUILD)/xcheck.log; exit 1; }
	@grep '^XCHECK' $(XCHECK_BUILD)/xcheck.log

# The same check on a copy of the RTL whose output valid bits lose their reset must fail.
xcheck-selftest:
	@rm -rf $(XCHECK_BUILD)/damaged && mkdir -p $(XCHECK_BUILD)/damaged/rtl
	@cp rtl/*.sv $(XCHECK_BUILD)/damaged/rtl/
	@sed -i 's/if (rst || flush_now) begin/if (flush_now) begin/' $(XCHECK_BUILD)/damaged/rtl/vlb_replay_align.sv
	@! cmp -s rtl/vlb_replay_align.sv $(XCHECK_BUILD)/damaged/rtl/vlb_replay_align.sv || { echo "xcheck-selftest: the damage did not apply"; exit 1; }
	@printf '%s\n' $(patsubst rtl/%,$(XCHECK_BUILD)/damaged/rtl/%,$(XCHECK_FILES)) > $(XCHECK_BUILD)/damaged/files.f
	@if $(call sim_run,$(XCHECK_BUILD)/damaged/files.f,vlb_xcheck_tb) > $(XCHECK_BUILD)/damaged/xcheck.log 2>&1; then \
	    echo "xcheck-selftest: the check passed on the damaged RTL"; exit 1; fi
	@grep -q 'XCHECK FAIL' $(XCHECK_BUILD)/damaged/xcheck.log || { echo "xcheck-selftest: no XCHECK FAIL line"; exit 1; }
	@echo "xcheck-selftest: the check failed on the damaged RTL, as it must"

# REPLAY TRACES
# Each bench run of design.json prints its replay trace with +trace. The reference traces in
# tests/cases/traces come from the RTL of the first release (FIRST_RELEASE, taken from git) run with
# the current bench; 'make traces' writes them, and 'make trace-check' holds the current RTL to them
# cycle for cycle. A change of the bench therefore comes with new reference traces.
FIRST_RELEASE := $(shell cat tests/cases/traces/FIRST_RELEASE 2>/dev/null)
TRACE_BUILD := build/traces
TRACE_REFERENCE := tests/cases/traces
# Prints the bench's file list with the RTL and macro model under folder ROOT: $(call bench_files,ROOT)
bench_files = python3 -c 'import json; d=json.load(open("$(1)design.json")); print("\n".join(["$(1)" + f for f in d["files"]] + ["$(1)models/fakeregfile_64x64.sv", "tests/models/ICGx1_ASAP7_75t_L.sv"] + d["bench"]["files"]))'
TRACE_RUN_LIST = python3 -c 'import json, re; [print(re.sub(r"[^a-z0-9]+", "_", re.sub(r"\+(test=)?", "", p)).strip("_") + "|" + p) for p in json.load(open("design.json"))["bench"]["plusargs"]]'

.PHONY: traces trace-check trace-selftest FORCE

$(TRACE_BUILD)/current.f: FORCE
	@mkdir -p $(@D)
	@$(call bench_files,) > $@

$(TRACE_BUILD)/release.f: FORCE
	@test -n "$(FIRST_RELEASE)" || { echo "traces: tests/cases/traces/FIRST_RELEASE names no commit"; exit 1; }
	@rm -rf $(TRACE_BUILD)/release && mkdir -p $(TRACE_BUILD)/release
	@git archive $(FIRST_RELEASE) design.json rtl models | tar -x -C $(TRACE_BUILD)/release
	@$(call bench_files,$(TRACE_BUILD)/release/) > $@

# Runs every bench run with +trace into DIR, on the files of LIST: $(call trace_runs,LIST,DIR)
define trace_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(TRACE_RUN_LIST) | while IFS='|' read -r name args; do \
	    $(call sim_run,$(1),vlb_tb) $$args +trace +period_ns=1.111 > $(2)/$$name.log 2>&1; \
	    grep -q '^BENCH PASS' $(2)/$$name.log || echo "$$name: the bench run did not pass" >> $(2)/failed.txt; \
	done
endef

traces: $(TRACE_BUILD)/release.f
	$(call trace_runs,$(TRACE_BUILD)/release.f,$(TRACE_BUILD)/reference)
	@test ! -s $(TRACE_BUILD)/reference/failed.txt || { cat $(TRACE_BUILD)/reference/failed.txt; exit 1; }
	@rm -f $(TRACE_REFERENCE)/*.trace
	@for log in $(TRACE_BUILD)/reference/*.log; do \
	    name=$$(basename $$log .log); \
	    { echo "# Replay trace of bench run $$name: the RTL of the first release ($(FIRST_RELEASE)) with the bench of $$(git rev-parse --short HEAD). Written by 'make traces'; do not edit."; \
	      grep '^TRACE' $$log; } > $(TRACE_REFERENCE)/$$name.trace; \
	done
	@ls $(TRACE_REFERENCE)

trace-check: $(TRACE_BUILD)/current.f
	@ls $(TRACE_REFERENCE)/*.trace > /dev/null 2>&1 || { echo "trace-check: no reference traces in $(TRACE_REFERENCE)"; exit 1; }
	@rm -rf $(TRACE_BUILD)/current
	$(call trace_runs,$(TRACE_BUILD)/current.f,$(TRACE_BUILD)/current)
	@status=0; for reference in $(TRACE_REFERENCE)/*.trace; do \
	    name=$$(basename $$reference .trace); \
	    python3 scripts/trace_compare.py $(TRACE_BUILD)/current/$$name.log $$reference || status=1; \
	done; test ! -s $(TRACE_BUILD)/current/failed.txt || { cat $(TRACE_BUILD)/current/failed.txt; status=1; }; exit $$status

trace-selftest:
	python3 scripts/trace_compare.py --self-test

# CONTINUOUS INTEGRATION
# Every step runs, and the last line counts them; any failed step fails the target.
CI_STEPS := signoff-function ci-flow equiv early check-floorplan-selftest xcheck xcheck-selftest trace-check trace-selftest

.PHONY: ci signoff-function
signoff-function:
	$(SIGNOFF_TOOL) run signoff/vettore_lb.toml --only lock,design,bench,mutants --out build/signoff_ci -j 8

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	test -z "$$failures" || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
