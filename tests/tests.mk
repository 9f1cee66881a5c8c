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
