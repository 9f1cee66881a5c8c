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

# EXTRA BENCH RUNS
# The bench runs of tests/bench_runs.txt on the base RTL, beyond the sign-off's twelve, with the line view
# bound into the bench. Each must end in BENCH PASS with the simulator's exit status 0, and an empty list fails.
BENCH_RUNS := tests/bench_runs.txt
BENCH_RUNS_BUILD := build/bench_runs

.PHONY: bench-runs
bench-runs:
	@rm -rf $(BENCH_RUNS_BUILD) && mkdir -p $(BENCH_RUNS_BUILD)
	@grep -v '^#' $(BENCH_RUNS) | grep -q . || { echo "bench-runs: no runs in $(BENCH_RUNS)"; exit 1; }
	@{ $(call bench_files,); echo tb/vlb_line_view.sv; } > $(BENCH_RUNS_BUILD)/files.f
	@grep -v '^#' $(BENCH_RUNS) | grep . | while read -r args; do \
	    name=$$(echo "$$args" | sed -E 's/\+(test=)?//g; s/[^a-z0-9]+/_/g; s/^_|_$$//g'); \
	    $(call sim_run,$(BENCH_RUNS_BUILD)/files.f,vlb_tb) $$args > $(BENCH_RUNS_BUILD)/$$name.log 2>&1; \
	    code=$$?; if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_RUNS_BUILD)/$$name.log; then echo "bench-runs: $$args passes"; \
	    else echo "bench-runs: $$args fails (exit $$code): $$(grep -m1 -E 'FAIL|[Ee]rror' $(BENCH_RUNS_BUILD)/$$name.log)"; \
	        echo "$$args" >> $(BENCH_RUNS_BUILD)/failed.txt; fi; \
	done; test ! -s $(BENCH_RUNS_BUILD)/failed.txt

# CONTINUOUS INTEGRATION
# Every step runs, and the last line counts them; any failed step fails the target.
CI_STEPS := signoff-function ci-flow equiv early check-floorplan-selftest xcheck xcheck-selftest trace-check trace-selftest trace-record-selftest \
    probe-weak-disarm probe-capture-leak-selftest probe-weak-disarm-selftest bench-runs eco-bench-runs \
    probe-capture-leak-eco2 probe-capture-leak-eco2-selftest eco2-bench-runs

.PHONY: ci signoff-function
signoff-function:
	$(SIGNOFF_TOOL) run signoff/vettore_lb.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci -j 8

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

# NETLIST SIMULATION
# Netlists run in four states from X on the kit's cell models. The kit has models for its RVT cells only,
# so the LVT and SLVT cells get wrappers around them, written into build/gate at each run.
GATE_BUILD := build/gate
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CELL_WRAPPERS := $(GATE_BUILD)/cells.v
GATE_MODELS = models/fakeregfile_64x64.sv $(CELL_WRAPPERS) $(CELL_MODELS)
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v

.PHONY: scan-check scan-selftest trace-check-synth trace-check-final

$(CELL_WRAPPERS): scripts/cell_wrappers.py FORCE
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@python3 scripts/cell_wrappers.py --out $@ --flavour L --flavour SL $(CELL_MODELS)

# SCAN SHIFT
# The chain report of the clock tree stage, which puts each chain in order by clock leaf, gives each chain's
# flops. The tracer holds the netlist to it and counts the inverting stages, and the testbench shifts a
# random pattern through all 16 chains at once.
SCAN_BUILD := $(GATE_BUILD)/scan
SCAN_REPORT := $(FLOW_BUILD)/cts/chains.rpt

# Traces the chains of NETLIST and shifts through them, leaving the verdicts in DIR: $(call scan_run,NETLIST,DIR)
define scan_run
	@test -s $(1) || { echo "scan: no netlist $(1)"; exit 1; }
	@test -s $(SCAN_REPORT) || { echo "scan: no chain report $(SCAN_REPORT)"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@printf '%s\n' tests/scan/vlb_scan_tb.sv $(1) $(GATE_MODELS) > $(2)/files.f
	@python3 scripts/scan_chains.py --netlist $(1) --report $(SCAN_REPORT) --models $(CELL_MODELS) \
	    --out $(2)/chains.txt > $(2)/chains.log 2>&1 || true
	@$(call sim_netlist_run,$(2)/files.f,vlb_scan_tb) +chains=$(2)/chains.txt > $(2)/scan.log 2>&1 || true
endef

scan-check: $(CELL_WRAPPERS)
	$(call scan_run,$(FINAL_NETLIST),$(SCAN_BUILD)/final)
	@cat $(SCAN_BUILD)/final/chains.log
	@grep '^SCAN' $(SCAN_BUILD)/final/scan.log || tail -20 $(SCAN_BUILD)/final/scan.log
	@grep -q ', 0 failed$$' $(SCAN_BUILD)/final/chains.log && grep -q '^SCAN PASS' $(SCAN_BUILD)/final/scan.log

# A copy of the routed netlist in which one flop of chain 7 takes its SI from two places up the chain must
# fail the shift on that chain alone.
scan-selftest: $(CELL_WRAPPERS)
	@mkdir -p $(SCAN_BUILD)
	@python3 scripts/scan_damage.py --netlist $(FINAL_NETLIST) --report $(SCAN_REPORT) --chain 7 --out $(SCAN_BUILD)/damaged.v
	$(call scan_run,$(SCAN_BUILD)/damaged.v,$(SCAN_BUILD)/damaged)
	@if grep -q '^SCAN PASS' $(SCAN_BUILD)/damaged/scan.log; then echo "scan-selftest: the shift passed on the damaged netlist"; exit 1; fi
	@grep '^SCAN FAIL chain  7:' $(SCAN_BUILD)/damaged/scan.log || { echo "scan-selftest: chain 7 did not fail"; tail -20 $(SCAN_BUILD)/damaged/scan.log; exit 1; }
	@test $$(grep -c '^SCAN FAIL chain' $(SCAN_BUILD)/damaged/scan.log) -eq 1 || { echo "scan-selftest: other chains failed too"; exit 1; }
	@grep '^chain  7 .*FAIL' $(SCAN_BUILD)/damaged/chains.log || { echo "scan-selftest: the tracer missed the damage"; exit 1; }
	@echo "scan-selftest: the damaged netlist failed on chain 7, as it must"

# NETLIST TRACES
# Every bench run of design.json, with +trace, on the synthesized and on the routed netlist, compared with the
# reference traces of the first release. The bench holds scan_en and test_mode at 0. Its files come first in
# the list: the kit's models set a time unit, which would otherwise carry over to the bench and change its
# clocks against the runs that wrote the reference traces.
GATE_TRACE_BUILD := $(GATE_BUILD)/traces
GATE_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Runs the bench on NETLIST into DIR and compares each trace: $(call gate_trace_check,NETLIST,DIR)
define gate_trace_check
	@test -s $(1) || { echo "trace: no netlist $(1)"; exit 1; }
	@ls $(TRACE_REFERENCE)/*.trace > /dev/null 2>&1 || { echo "trace: no reference traces in $(TRACE_REFERENCE)"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@printf '%s\n' $(GATE_BENCH_FILES) $(1) $(GATE_MODELS) > $(2)/files.f
	@$(TRACE_RUN_LIST) | while IFS='|' read -r name args; do \
	    start=$$(date +%s); \
	    $(call sim_netlist_run,$(2)/files.f,vlb_tb) $$args +trace +period_ns=1.111 > $(2)/$$name.log 2>&1; \
	    echo "$$name $$(($$(date +%s) - start)) s" >> $(2)/times.txt; \
	    grep -q '^BENCH PASS' $(2)/$$name.log || echo "$$name: the bench run did not pass" >> $(2)/failed.txt; \
	done
	@status=0; for reference in $(TRACE_REFERENCE)/*.trace; do \
	    name=$$(basename $$reference .trace); \
	    printf '%-22s ' $$name; python3 scripts/trace_compare.py $(2)/$$name.log $$reference || status=1; \
	done; test ! -s $(2)/failed.txt || { cat $(2)/failed.txt; status=1; }; exit $$status
endef

trace-check-synth: $(CELL_WRAPPERS)
	$(call gate_trace_check,$(SYNTH_NETLIST),$(GATE_TRACE_BUILD)/synth)

trace-check-final: $(CELL_WRAPPERS)
	$(call gate_trace_check,$(FINAL_NETLIST),$(GATE_TRACE_BUILD)/final)

# TRACE RECORD
# Every bench run of the delivered revisions with +trace, on each source, against the first release's reference
# traces. An ECO revision's sources are those of its ECO_BUILD. Its bench prints the cycle of every weak
# continuation, and the capture-leak revision's also every release of a capture's lines; a difference in an
# ECO trace is explained when it comes at or after such an event and the run ends in BENCH PASS. A source
# without its netlist gets no logs, and its rows read "not run yet", which fails the record.
RECORD_BUILD ?= build/traces/record
RECORD_SOURCES ?= base:rtl base:synth base:final eco2:rtl eco2:final
RECORD_TABLE = $(RECORD_BUILD)/trace_record.rst
TRACE_REVISION ?= base
TRACE_SOURCE ?= rtl
RECORD_LOGS = $(RECORD_BUILD)/$(TRACE_REVISION)_$(TRACE_SOURCE)
RECORD_DESIGN = $(if $(filter eco eco2,$(TRACE_REVISION)),$(ECO_BUILD)/design.json,design.json)
record_netlist_base_synth = $(SYNTH_NETLIST)
record_netlist_base_final = $(FINAL_NETLIST)
record_netlist_eco_synth = $(ECO_BUILD)/synth/synth.v
record_netlist_eco_final = $(ECO_BUILD)/final/$(TOP).v
record_netlist_eco2_synth = $(ECO_BUILD)/synth/synth.v
record_netlist_eco2_final = $(ECO_BUILD)/final/$(TOP).v
TRACE_NETLIST = $(record_netlist_$(TRACE_REVISION)_$(TRACE_SOURCE))

.PHONY: trace-logs trace-record trace-record-selftest

# Prints the bench's file list of design description DESIGN, on its RTL or on NETLIST with the cell models:
# $(call record_files,DESIGN,NETLIST)
record_files = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    bench = ["+incdir+" + folder for folder in d["bench"]["inc"]] + d["bench"]["files"]; \
    rtl = d["files"] + ["models/fakeregfile_64x64.sv", "tests/models/ICGx1_ASAP7_75t_L.sv"]; \
    print("\n".join(bench + sys.argv[2:] if sys.argv[2:] else rtl + bench))' $(1) $(if $(2),$(2) $(GATE_MODELS))

# Runs every bench run with +trace on the files of LIST into DIR, with SIMULATION (sim_run or sim_netlist_run),
# and ends each log with the simulator's exit status: $(call record_runs,SIMULATION,LIST,DIR)
define record_runs
	@$(TRACE_RUN_LIST) | while IFS='|' read -r name args; do \
	    $(call $(1),$(2),vlb_tb) $$args +trace +period_ns=1.111 > $(3)/$$name.log 2>&1; \
	    echo "SIMULATION EXIT $$?" >> $(3)/$$name.log; \
	done
endef

trace-logs: $(if $(filter rtl,$(TRACE_SOURCE)),,$(CELL_WRAPPERS))
	@test -n "$(filter base eco eco2,$(TRACE_REVISION))" -a -n "$(filter rtl synth final,$(TRACE_SOURCE))" || \
	    { echo "trace-logs: no source '$(TRACE_SOURCE)' of revision '$(TRACE_REVISION)'"; exit 1; }
	@rm -rf $(RECORD_LOGS)
	$(if $(filter eco eco2,$(TRACE_REVISION)),@$(MAKE) --no-print-directory ECO_REVISION=$(TRACE_REVISION) eco-sources)
	$(if $(TRACE_NETLIST),@test -s $(TRACE_NETLIST) || { echo "trace-logs: no netlist $(TRACE_NETLIST)"; exit 1; })
	@mkdir -p $(RECORD_LOGS)
	@$(call record_files,$(RECORD_DESIGN),$(TRACE_NETLIST)) > $(RECORD_LOGS)/files.f
	$(call record_runs,$(if $(TRACE_NETLIST),sim_netlist_run,sim_run),$(RECORD_LOGS)/files.f,$(RECORD_LOGS))
	@failed="$$(grep -L '^BENCH PASS' $(RECORD_LOGS)/*.log; grep -l '^SIMULATION EXIT [1-9]' $(RECORD_LOGS)/*.log)"; \
	    echo "trace-logs: $$(ls $(RECORD_LOGS)/*.log | wc -l) runs of the $(TRACE_REVISION) $(TRACE_SOURCE) in $(RECORD_LOGS)"; \
	    test -z "$$failed" || { echo "trace-logs: runs that did not pass:" $$failed; exit 1; }

trace-record:
	@status=0; for source in $(RECORD_SOURCES); do \
	    revision=$${source%%:*}; \
	    $(MAKE) --no-print-directory trace-logs TRACE_REVISION=$$revision TRACE_SOURCE=$${source##*:} \
	        $$(test $$revision = base || echo ECO_REVISION=$$revision) || status=1; \
	done; \
	python3 scripts/trace_record.py --reference $(TRACE_REFERENCE) --runs $$($(TRACE_RUN_LIST) | cut -d'|' -f1) \
	    $(foreach source,$(RECORD_SOURCES),--source $(source):$(RECORD_BUILD)/$(subst :,_,$(source))) \
	    --out $(RECORD_TABLE) || status=1; \
	exit $$status

trace-record-selftest:
	python3 scripts/trace_record.py --self-test --reference $(TRACE_REFERENCE)

# MUTANT PROOFS
# Mutants of the sign-off's draw that change no output are proved equal to the RTL by a sequential check of the
# whole block, each listed in tests/mutants/equivalent.txt with the damage that the same check must find. The
# proofs take about ten minutes and run outside CI.
MUTANT_BUILD ?= build/mutants

.PHONY: mutant-proofs
mutant-proofs:
	@tests/mutants/prove.sh tests/mutants/equivalent.txt $(MUTANT_BUILD)

# STEPS ON THE CAPTURE-LEAK REVISION
.PHONY: probe-capture-leak-eco2 eco2-bench-runs
probe-capture-leak-eco2:
	@$(MAKE) --no-print-directory probe-capture-leak REVISION=eco2
eco2-bench-runs:
	@$(MAKE) --no-print-directory ECO_REVISION=eco2 eco-bench-runs

# PROBES
# Directed probes of weaknesses found by reading the RTL. probe-capture-leak shows the capture leak on the base
# and release 1.2's revision and fails there, as a listed miss, so CI runs it only on the capture-leak revision,
# with the other probe and the self-tests.
include tests/probes/probes.mk
