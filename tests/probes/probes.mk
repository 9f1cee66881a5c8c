# Directed probes of suspected weaknesses. A probe fails on PROBE SHOWN, so that a weakness that shows stays a
# listed miss, and also on PROBE UNDECIDED, no verdict or a crash. Each self-test must see the other verdict.

PROBE_BUILD ?= build/probes
PROBE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PROBE_MODELS := models/fakeregfile_64x64.sv tests/models/ICGx1_ASAP7_75t_L.sv

# RTL patches of each revision, applied in this order: the base, release 1.2's ECO revision and vettore_lb_eco2.
PROBE_PATCHES_base :=
PROBE_PATCHES_eco := eco/rtl.patch
PROBE_PATCHES_eco2 := eco/rtl.patch eco/capture_leak/rtl.patch
REVISION ?= base

.PHONY: probes probe-capture-leak probe-weak-disarm probe-capture-leak-selftest probe-capture-leak-eco2-selftest \
    probe-weak-disarm-selftest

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

# Copies rtl/ to DIR/rtl, applies the patches of REVISION (base, eco or eco2), then runs SED on FILE there:
# $(call probe_copy,DIR,REVISION,FILE,SED)
define probe_copy
	@test -n "$(filter base eco eco2,$(2))" || { echo "probe: no revision '$(2)', only base, eco or eco2"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl $(1)/
	@for patch in $(PROBE_PATCHES_$(2)); do patch -p1 -d $(1) --no-backup-if-mismatch -s < $$patch || exit 1; done
	$(if $(3),@cp $(1)/$(3) $(1)/$(3).orig && sed -i '$(4)' $(1)/$(3) && ! cmp -s $(1)/$(3) $(1)/$(3).orig || \
	    { echo "probe: the change of $(3) did not apply"; exit 1; })
endef

# CAPTURE LEAK PATHS
# The capture's end meets the replacement of its armed detector entry: the callee that is not a leaf, the FINISH
# phase after a return and after an indirect jump, no free line, and the loop branch not taken.
PROBE_LEAK_PATHS := callee return indirect no_free not_taken

# Runs every path on the RTL under ROOT into DIR/PATH, with PLUSARGS: $(call probe_leak_runs,ROOT,DIR,PLUSARGS)
define probe_leak_runs
	$(foreach path,$(PROBE_LEAK_PATHS),$(call probe_run,$(1),tests/probes/vlb_capture_leak_tb.sv,vlb_capture_leak_tb,$(2)/$(path),+path=$(path) $(3))
	)
endef

# Holds every path's log under DIR to VERDICT, and names the paths that miss it: $(call probe_leak_expect,DIR,VERDICT)
probe_leak_expect = missed=""; for path in $(PROBE_LEAK_PATHS); do \
    $(call probe_expect,$(1)/$$path,$(2)) || missed="$$missed $$path"; done; \
    test -z "$$missed" || { echo "probe: $(2) expected, missed on$$missed"; false; }

probes:
	@status=0; for probe in probe-capture-leak probe-weak-disarm; do \
	    $(MAKE) --no-print-directory $$probe || status=1; done; exit $$status

# CAPTURE LEAK ON EACH REVISION
# The base and release 1.2's ECO revision show the leak on every path, as a listed miss. vettore_lb_eco2 frees
# the lines of such a capture and must pass: make probe-capture-leak REVISION=eco2.
PROBE_LEAK_DIR = $(PROBE_BUILD)/capture_leak_$(REVISION)

probe-capture-leak:
	$(call probe_copy,$(PROBE_LEAK_DIR),$(REVISION),,)
	$(call probe_leak_runs,$(PROBE_LEAK_DIR)/,$(PROBE_LEAK_DIR),)
	@$(call probe_leak_expect,$(PROBE_LEAK_DIR),NOT SHOWN)

# Two runs on the base that must not show the leak: the design with a free detector entry, so that the new loop
# takes that one, and a copy in which a replaced armed entry ends capture with G in the same cycle.
PROBE_MEND_LEAK := s/armed_lost || (step/armed_lost || armed_replaced || (step/

probe-capture-leak-selftest:
	$(call probe_copy,$(PROBE_BUILD)/capture_leak_free,base,,)
	$(call probe_leak_runs,$(PROBE_BUILD)/capture_leak_free/,$(PROBE_BUILD)/capture_leak_free,+fillers=14)
	@$(call probe_leak_expect,$(PROBE_BUILD)/capture_leak_free,NOT SHOWN) || { echo "probe-capture-leak-selftest: the run with a free entry did not give NOT SHOWN"; exit 1; }
	$(call probe_copy,$(PROBE_BUILD)/capture_leak_mended,base,rtl/vlb_capture.sv,$(PROBE_MEND_LEAK))
	$(call probe_leak_runs,$(PROBE_BUILD)/capture_leak_mended/,$(PROBE_BUILD)/capture_leak_mended,)
	@$(call probe_leak_expect,$(PROBE_BUILD)/capture_leak_mended,NOT SHOWN) || { echo "probe-capture-leak-selftest: the mended copy did not give NOT SHOWN"; exit 1; }
	@echo "probe-capture-leak-selftest: NOT SHOWN with a free entry and on the mended copy"

# A copy of vettore_lb_eco2 whose lines go back only at an abort must show the leak on every path.
PROBE_DROP_RULE := s/release_lines = abort | (capture_ends & armed_replaced);/release_lines = abort;/

probe-capture-leak-eco2-selftest:
	$(call probe_copy,$(PROBE_BUILD)/capture_leak_eco2_damaged,eco2,rtl/vlb_capture.sv,$(PROBE_DROP_RULE))
	$(call probe_leak_runs,$(PROBE_BUILD)/capture_leak_eco2_damaged/,$(PROBE_BUILD)/capture_leak_eco2_damaged,)
	@$(call probe_leak_expect,$(PROBE_BUILD)/capture_leak_eco2_damaged,SHOWN) || { echo "probe-capture-leak-eco2-selftest: the damaged copy did not give SHOWN"; exit 1; }
	@echo "probe-capture-leak-eco2-selftest: SHOWN on every path of the damaged copy"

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
