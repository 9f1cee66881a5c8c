SHELL := /bin/bash
include tools/tools.mk

EQUIV_DIR := $(realpath $(FLOW_BUILD))/equiv
comma := ,
LIBS := $(shell tclsh <<< 'set ::env(FLOW_BUILD) x; source flow/settings.tcl; puts $$slow_libs')

.PHONY: all

# The checker refuses a path through a link and inputs in its own folder, so it runs in the real folder of
# the build with its inputs one folder below. Only exit 0 is a proof.
all:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) --top $(TOP) $(foreach lib,$(LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(LAYOUT_RUN) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	cp -r $(realpath $(FLOW_BUILD))/synth/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "equiv: exit $$status, not proved"; exit 1; fi
	@echo "equiv: the placed netlist equals the RTL"

