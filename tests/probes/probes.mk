# Directed probes of suspected weaknesses. A probe fails on PROBE SHOWN, so that a weakness that shows stays a
# listed miss, and also on PROBE UNDECIDED, no verdict or a crash. Each self-test must see the other verdict.

PROBE_BUILD ?= build/probes
PROBE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PROBE_MODELS := models/fakeregfile_64x64.sv tests/models/ICGx1_ASAP7_75t_L.sv
PROBE_ECO_PATCH := eco/rtl.patch

.PHONY: probes probe-capture-leak probe-weak-disarm probe-capture-leak-selftest probe-weak-disarm-selftest

# Runs probe TB on the RTL under ROOT (empty for rtl/) into DIR, with PLUSARGS: $(call probe_run,ROOT,TB,TOP,DIR,PLUSARGS)
define probe_run
	@mkdir -p $(4)
	@printf '%s\n' $(addprefix $(1),$(PROBE_RTL)) $(PROBE_MODELS) $(2) > $(4)/files.f
	@$(call sim_run,$(4)/files.f,$(3)) $(5) > $(4)/probe.log 2>&1; echo "SIMULATION EXIT $$?" >> $(4)/probe.log
	@grep '^PROBE' $(4)/probe.log || { tail -20 $(4)/probe.log; echo "probe: no verdict in $(4)/probe.log"; }
endef

# Holds the log in DIR to verdict VERDICT (SHOWN or NOT SHOWN) and its exit status: $(call probe_expect,DIR,VERDICT)
probe_expect = grep -q '^PROBE $(2) ' $(1)/probe.log && \
    grep -q '^SIMULATION EXIT $(if $(findstring NOT,$(2)),0,[1-9])$$' $(1)/probe.log

# Copies rtl/ to DIR/rtl, applies the ECO patch when ECO is set, then runs SED on FILE there:
# $(call probe_copy,DIR,ECO,FILE,SED)
define probe_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl $(1)/
	$(if $(2),@patch -p1 -d $(1) --no-backup-if-mismatch -s < $(PROBE_ECO_PATCH))
	$(if $(3),@cp $(1)/$(3) $(1)/$(3).orig && sed -i '$(4)' $(1)/$(3) && ! cmp -s $(1)/$(3) $(1)/$(3).orig || \
	    { echo "probe: the change of $(3) did not apply"; exit 1; })
endef

probes:
	@status=0; for probe in probe-capture-leak probe-weak-disarm; do \
	    $(MAKE) --no-print-directory $$probe || status=1; done; exit $$status

# BASE REVISION
# A capture whose last segment, a non-leaf callee's loop, replaces the armed detector entry.
probe-capture-leak:
	@rm -rf $(PROBE_BUILD)/capture_leak
	$(call probe_run,,tests/probes/vlb_capture_leak_tb.sv,vlb_capture_leak_tb,$(PROBE_BUILD)/capture_leak,)
	@$(call probe_expect,$(PROBE_BUILD)/capture_leak,NOT SHOWN)

# Two runs that must not show the leak: the design with a free detector entry, so that the callee's loop takes
# that one, and a copy in which a replaced armed entry ends capture with G in the same cycle.
PROBE_MEND_LEAK := s/armed_lost || (step/armed_lost || armed_replaced || (step/

probe-capture-leak-selftest:
	@rm -rf $(PROBE_BUILD)/capture_leak_free
	$(call probe_run,,tests/probes/vlb_capture_leak_tb.sv,vlb_capture_leak_tb,$(PROBE_BUILD)/capture_leak_free,+fillers=14)
	@$(call probe_expect,$(PROBE_BUILD)/capture_leak_free,NOT SHOWN) || { echo "probe-capture-leak-selftest: the run with a free entry did not give NOT SHOWN"; exit 1; }
	$(call probe_copy,$(PROBE_BUILD)/capture_leak_mended,,rtl/vlb_capture.sv,$(PROBE_MEND_LEAK))
	$(call probe_run,$(PROBE_BUILD)/capture_leak_mended/,tests/probes/vlb_capture_leak_tb.sv,vlb_capture_leak_tb,$(PROBE_BUILD)/capture_leak_mended,)
	@$(call probe_expect,$(PROBE_BUILD)/capture_leak_mended,NOT SHOWN) || { echo "probe-capture-leak-selftest: the mended copy did not give NOT SHOWN"; exit 1; }
	@echo "probe-capture-leak-selftest: NOT SHOWN with a free entry and on the mended copy"

# ECO REVISION
# A weak continuation whose entry ends with a taken backward branch that misses the full detector.
probe-weak-disarm:
	$(call probe_copy,$(PROBE_BUILD)/weak_disarm,eco,,)
	$(call probe_run,$(PROBE_BUILD)/weak_disarm/,tests/probes/vlb_weak_disarm_tb.sv,vlb_weak_disarm_tb,$(PROBE_BUILD)/weak_disarm,)
	@$(call probe_expect,$(PROBE_BUILD)/weak_disarm,NOT SHOWN)

# A copy of the ECO revision in which a hit leaves capture armed must show the disarm.
PROBE_KEEP_ARMED := s/ || start || hit_raw || disarm)/ || start || disarm)/

probe-weak-disarm-selftest:
	$(call probe_copy,$(PROBE_BUILD)/weak_disarm_damaged,eco,rtl/vlb_capture.sv,$(PROBE_KEEP_ARMED))
	$(call probe_run,$(PROBE_BUILD)/weak_disarm_damaged/,tests/probes/vlb_weak_disarm_tb.sv,vlb_weak_disarm_tb,$(PROBE_BUILD)/weak_disarm_damaged,)
	@$(call probe_expect,$(PROBE_BUILD)/weak_disarm_damaged,SHOWN) || { echo "probe-weak-disarm-selftest: the damaged copy did not give SHOWN"; exit 1; }
	@echo "probe-weak-disarm-selftest: SHOWN on the damaged copy"
