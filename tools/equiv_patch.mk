SHELL := /bin/bash
include tools/tools.mk

# Equivalence of the ECO's patched base netlist (CANDIDATE) with the resynthesized netlist (GOLDEN), register by
# register, as the ECO's analysis writes both. DIFFERING gets the registers and ports that differ, one a line,
# for the analysis to rebuild; the target fails then, and also when the check gives no answer.
PATCH_EQUIV_DIR := $(realpath $(dir $(DIFFERING)))/equiv
comma := ,
LIBS := $(shell tclsh <<< 'set ::env(FLOW_BUILD) x; source flow/settings.tcl; puts $$slow_libs')

.PHONY: all

# The checker refuses a path through a link and inputs in its own folder, so it runs in the real folder with
# its inputs one folder below. Scan shift is held off, and the scan chains read the synchronizers' first
# stages, which the golden lacks, so the control rule is off, as in equiv.mk.
all:
	rm -rf $(PATCH_EQUIV_DIR) $(DIFFERING)
	mkdir -p $(PATCH_EQUIV_DIR)/in
	cp $(GOLDEN) $(PATCH_EQUIV_DIR)/in/golden.v
	cp $(CANDIDATE) $(PATCH_EQUIV_DIR)/in/candidate.v
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(LIBS))]"; \
	  echo "registers: paired"; \
	  echo "clock: [core_clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(PATCH_EQUIV_DIR)/job.yaml
	cd $(PATCH_EQUIV_DIR) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; grep -E "^(EQUIVALENT|NOT-EQUIVALENT|INCONCLUSIVE)" run.log; \
	if [ $$status -eq 1 ]; then \
	    python3 -c 'import json, sys; report = json.load(open("report.json")); \
	        pins = {"data": "D"}; points = [point["golden"].split(":") for point in report["diagnosis"]["failing"]]; \
	        print("\n".join(sorted({point[0] + (" " + pins.get(point[1], point[1]) if len(point) > 1 else "") for point in points})))' \
	        > $(abspath $(DIFFERING)); \
	    echo "equiv-patch: $$(wc -l < $(abspath $(DIFFERING))) registers or ports differ"; exit 1; \
	elif [ $$status -ne 0 ]; then tail -5 run.log; echo "equiv-patch: exit $$status, no answer"; exit 2; fi
	@echo "equiv-patch: the patched base equals the resynthesized netlist"
