# Vettore-LB flow. Targets, in order of the flow:
#   synth              synthesis to build/flow/synth/synth.v, with the cell count in synth_cells.txt
#   floorplan          outline, macros, pins, taps and the M7 bus stripes
#   pdn                power grid
#   scan               scan flop swap, first global placement, chain stitching, scan enable tree
#   place              timing-driven global placement and detailed placement, timing reports
#   cts                clock trees, macro clock buffers, port budgets on the tree, setup and hold repair
#   route              global route with its judgement, repair, fillers, detailed route
#   eco                repair on the routed database where route leaves violations, else the database unchanged
#   final              checks and the hand-off DEF, database and netlist, then the extraction and the timing
#   timing             setup and hold of the final layout in each mode and corner, one session each
#   gds                the GDS merged from the final DEF and the cell libraries
#   final-image        a picture of the routed layout
#   views              the hand-off views in build/flow/views (VIEWS_BUILD for another revision), with their checks
#   view-files         the same without views-timing, as the sign-off targets build them
#   views-timing       port group slacks through each timing model against the flat routed block
#   views-selftest     the pin check on a Liberty copy with one pin removed and the SDC check on the sign-off SDC
#   views-timing-selftest   the timing check on a model that counts the clock tree twice, which must fail
#   signoff            the base and the capture-leak revision: base-signoff beside eco2's start check and
#                      eco-signoff, then trace-record
#   base-signoff       every stage of the base to GDS, its views, the full sign-off and the project's own checks
#   eco-signoff        the ECO stage on the base's routed database, its GDS and views, its sign-off and own checks
#   trace-record       the replay traces of both revisions against the first release (runs, run 12)
#   ci-flow            synthesis through placement with the CI checks (constraints, macros, supplies)
#   check-floorplan    the floorplan and scan rules on the placed DEF
#   check-final        the same rules on the final DEF
#   check-floorplan-selftest   the same check on damaged copies, each of which must fail
#   equiv              equivalence of the placed netlist and the RTL
#   early              early sign-off on the placed DEF
#   image              a picture of the placed layout
# The ECO revisions, each in a build folder of its own (ECO_BUILD) from a routed database (ECO_START_DB). ECO_REVISION
# chooses one: eco (release 1.2's, weak end lines, on the base's routed database in build/flow) or eco2 (the
# capture leak, on release 1.2's routed ECO revision in build/flow_eco):
#   eco-sources        the patches of eco/ applied to a copy of rtl/ and tb/, and the revision's design.json
#   eco-synth          synthesis of the patched RTL with the base's script
#   eco-start-check    the start DEF of eco2 against the hash of the routed DEF of release 1.2's ECO revision
#   eco-query          the start nets that carry the signals of the revision's query list, for its edits
#   eco-patch          the revision's netlist edits, proved equal to the resynthesized netlist
#   eco-judge          the patch placed on the start and timed at the slow corner, not routed
#   functional-eco     the patch on the routed start: new cells placed, repaired where the ECO misses, routed
#   eco-hold           hold at the fast corner on the extracted ECO, padded where it is under the routed margin
#   eco-final, eco-gds, eco-image, eco-views   the base's final stage, GDS, picture and views on the revision
#   eco-view-files, eco-views-timing   the views without their timing check, and that check, on the revision
#   eco-timing         setup and hold at the slow and fast corners, before and after the ECO
#   eco-check-final, eco-scan-check, eco-xcheck, eco-bench-runs   the project's own checks on the revision
#   eco-signoff        the revision to GDS and views, its sign-off and its own checks
#   eco-base-changes   the cells added, removed, resized and moved from the base's final DEF to the revision's
# A stage reruns only when the content of one of its inputs has changed (sha1 stamps in build/flow/stamps).

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn scan place cts route eco final timing gds final-image views views-timing views-selftest views-timing-selftest signoff ci-flow check-floorplan check-final check-floorplan-selftest equiv early image clean-flow FORCE

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
include tools/tools.mk

FLOW_BUILD ?= build/flow
export FLOW_BUILD
STAMPS := $(FLOW_BUILD)/stamps
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP := vettore_lb
SDC_FILES := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl tools/layout_options.tcl
SUMMARY := flow/summary.tcl

SYNTH_NETLIST := $(FLOW_BUILD)/synth/synth.v
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/floorplan.odb
PDN_DB := $(FLOW_BUILD)/pdn/pdn.odb
SCAN_DB := $(FLOW_BUILD)/scan/scan.odb
PLACE_DB := $(FLOW_BUILD)/place/place.odb
PLACE_DEF := $(FLOW_BUILD)/place/place.def
CTS_DB := $(FLOW_BUILD)/cts/cts.odb
ROUTE_DB := $(FLOW_BUILD)/route/route.odb
ROUTE_SPEF := $(FLOW_BUILD)/route/route_rcx.spef
ECO_DB := $(FLOW_BUILD)/eco/eco.odb
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_SPEF := $(FINAL_DIR)/$(TOP).spef
FINAL_TIMING := $(FINAL_DIR)/timing.rpt
TIMING_CORNERS := slow typical fast
TIMING_MODES := func shift
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
FINAL_IMAGE := $(FINAL_DIR)/$(TOP).png

# The final stage takes the ECO stage's database, or the route stage's with ROUTED_STAGE=route.
ROUTED_STAGE ?= eco
ROUTED_DB := $(FLOW_BUILD)/$(ROUTED_STAGE)/$(ROUTED_STAGE).odb

# CONTENT STAMPS
# The stamp of a stage lists the sha1 of each input and is rewritten only when that list changes, so make
# goes by content and not by dates. Each shell writes its own copy first, so that two makes that share the
# base's folder, as the sign-off runs them, never take each other's copy.
define stamp
	@mkdir -p $(STAMPS)
	@sha1sum $(1) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

$(STAMPS)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES))
$(STAMPS)/floorplan.inputs: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl $(SETTINGS) $(SDC_FILES))
$(STAMPS)/pdn.inputs: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/pdn.tcl $(SETTINGS))
$(STAMPS)/scan.inputs: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) flow/scan.tcl $(SETTINGS) $(SDC_FILES))
$(STAMPS)/place.inputs: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) flow/place.tcl $(SETTINGS) $(SDC_FILES))
$(STAMPS)/cts.inputs: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) flow/cts.tcl $(SETTINGS) $(SUMMARY) $(SDC_FILES))
$(STAMPS)/route.inputs: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) flow/route.tcl $(SETTINGS) $(SUMMARY) $(SDC_FILES))
$(STAMPS)/route_extract.inputs: $(ROUTE_DB) FORCE
	$(call stamp,$(FLOW_BUILD)/route/route.def flow/extract.tcl $(SETTINGS))
$(STAMPS)/eco.inputs: $(ROUTE_SPEF) FORCE
	$(call stamp,$(ROUTE_DB) $(ROUTE_SPEF) flow/eco.tcl $(SETTINGS) $(SUMMARY) $(SDC_FILES))
$(STAMPS)/final.inputs: $(ROUTED_DB) FORCE
	$(call stamp,$(ROUTED_DB) flow/final.tcl $(SETTINGS) $(SUMMARY) $(SDC_FILES))
$(STAMPS)/final_extract.inputs: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) flow/extract.tcl $(SETTINGS))
$(STAMPS)/timing.inputs: $(FINAL_SPEF) FORCE
	$(call stamp,$(FINAL_DEF) $(FINAL_SPEF) flow/timing.tcl $(SETTINGS) $(SDC_FILES))
$(STAMPS)/gds.inputs: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) flow/gds.py)

# STAGES
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.inputs
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) $(TOP) $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp constraints/vettore_lb_func.sdc $(@D)/synth.sdc
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth_results.txt

floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(STAMPS)/floorplan.inputs
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/floorplan.rpt

pdn: $(PDN_DB)
$(PDN_DB): $(STAMPS)/pdn.inputs
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

scan: $(SCAN_DB)
$(SCAN_DB): $(STAMPS)/scan.inputs
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/scan.tcl > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; exit 1; }
	@grep "^chain" $(@D)/chains.rpt

place: $(PLACE_DB)
$(PLACE_DB): $(STAMPS)/place.inputs
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	@cat $(@D)/summary.rpt
	@grep -E "$(IR_PATTERN)" $(@D)/place.log
$(PLACE_DEF): $(PLACE_DB)

cts: $(CTS_DB)
$(CTS_DB): $(STAMPS)/cts.inputs
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	@cat $(@D)/summary.rpt

route: $(ROUTE_DB)
$(ROUTE_DB): $(STAMPS)/route.inputs
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep -E "$(ROUTE_PATTERN)" $(@D)/route.log | awk '!seen[$$0]++'
	@cat $(@D)/global_route.rpt $(@D)/summary.rpt

# The routed layout's parasitics, extracted as the sign-off extracts them, for the hold repair of the eco stage.
$(ROUTE_SPEF): $(STAMPS)/route_extract.inputs
	DEF_FILE=$(FLOW_BUILD)/route/route.def SPEF_FILE=$@ $(VIEW_RUN) flow/extract.tcl > $(@D)/route_extract.log 2>&1 \
	    || { tail -20 $(@D)/route_extract.log; rm -f $@; exit 1; }

eco: $(ECO_DB)
$(ECO_DB): $(STAMPS)/eco.inputs
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@cat $(@D)/summary.rpt

final: $(FINAL_DEF) $(FINAL_SPEF) $(FINAL_TIMING)
$(FINAL_DEF): $(STAMPS)/final.inputs
	@mkdir -p $(@D)
	ROUTED_DB=$(ROUTED_DB) $(LAYOUT_RUN) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	@cat $(@D)/summary.rpt

$(FINAL_SPEF): $(STAMPS)/final_extract.inputs
	DEF_FILE=$(FINAL_DEF) SPEF_FILE=$@ $(VIEW_RUN) flow/extract.tcl > $(FINAL_DIR)/extract.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/extract.log; rm -f $@; exit 1; }

# Each corner and mode in a session of its own, as the sign-off times them. Setup or hold under zero fails.
# The three corners of a mode run side by side (three sessions of four threads), then the next mode.
timing: $(FINAL_TIMING)
$(FINAL_TIMING): $(STAMPS)/timing.inputs
	@mkdir -p $(FINAL_DIR)/timing
	@status=0; for mode in $(TIMING_MODES); do pids=""; for corner in $(TIMING_CORNERS); do \
	    DEF_FILE=$(FINAL_DEF) SPEF_FILE=$(FINAL_SPEF) REPORT_DIR=$(FINAL_DIR)/timing CORNER=$$corner MODE=$$mode \
	        $(VIEW_RUN) flow/timing.tcl > $(FINAL_DIR)/timing/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; done; \
	if [ $$status != 0 ]; then grep -h -m3 -E "^(Error|\[ERROR)" $(FINAL_DIR)/timing/*.log; exit 1; fi
	@cat $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(FINAL_DIR)/timing/$(mode)_$(corner).rpt)) > $@.new
	@if grep -E "slack -[0-9]" $@.new; then echo "timing: a slack under zero"; rm -f $@.new; exit 1; fi
	@mv $@.new $@
	@cat $@

# The fakeregfile ships no GDS, so its instances stay empty cells and are judged as black boxes.
gds: $(FINAL_GDS)
$(FINAL_GDS): $(STAMPS)/gds.inputs
	$(PYTHON_EXE) flow/gds.py --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(FINAL_DEF) \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    --cell-gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    --allow-empty '^fakeregfile_.*' --top $(TOP) --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@cat $(FINAL_DIR)/gds.log

final-image: $(FINAL_IMAGE)
$(FINAL_IMAGE): $(FINAL_DEF)
	DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$@ $(VIEW_RUN) flow/image.tcl

# VIEWS
# The views of one revision, from its build folder: the base's by default, the ECO's with VIEWS_BUILD (or
# FLOW_BUILD, as the ECO targets set it). The abstract and netlists come from one session, each corner's
# timing model from a session of its own, and each mode's hand-off SDC from a session with all corners.
VIEWS_BUILD ?= $(FLOW_BUILD)
VIEWS_FINAL := $(VIEWS_BUILD)/final
VIEWS_DIR := $(VIEWS_BUILD)/views
VIEWS_STAMPS := $(VIEWS_BUILD)/stamps
VIEWS_RTL := $(firstword $(wildcard $(VIEWS_BUILD)/rtl/$(TOP).sv) rtl/$(TOP).sv)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_NETLISTS := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v
VIEW_MODEL_SDC := $(VIEWS_DIR)/$(TOP)_model.sdc
VIEWS_SELFTEST := $(VIEWS_DIR)/selftest

define view_stamp
	@mkdir -p $(@D)
	@sha1sum $(1) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

views: view-files $(VIEWS_DIR)/views_timing.rpt

# The views and their pin and SDC checks, without the timing check, which the sign-off targets run as one of
# their own checks so that a miss there stops nothing else.
.PHONY: view-files
view-files: $(VIEWS_DIR)/views_check.rpt
	@ls -l $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_NETLISTS) $(VIEWS_DIR)/$(TOP).spef $(VIEW_SDCS)

$(VIEWS_STAMPS)/views_sdc.inputs: $(VIEWS_FINAL)/$(TOP).def FORCE
	$(call view_stamp,$(VIEWS_FINAL)/$(TOP).v $(VIEWS_FINAL)/$(TOP).spef flow/views_sdc.tcl $(SETTINGS) $(SDC_FILES))
$(VIEWS_STAMPS)/abstract.inputs: $(VIEWS_FINAL)/$(TOP).def FORCE
	$(call view_stamp,$(VIEWS_FINAL)/$(TOP).odb $(VIEWS_FINAL)/$(TOP).spef flow/views.tcl $(SETTINGS))
$(VIEWS_STAMPS)/models.inputs: $(VIEWS_FINAL)/$(TOP).def $(VIEW_MODEL_SDC) FORCE
	$(call view_stamp,$(VIEWS_FINAL)/$(TOP).odb $(VIEWS_FINAL)/$(TOP).spef $(VIEW_MODEL_SDC) flow/views.tcl $(SETTINGS) $(MODEL_OPTIONS))
$(VIEWS_STAMPS)/views_check.inputs: $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SDCS) FORCE
	$(call view_stamp,$(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS_DIR)/$(TOP).v scripts/check_views.tcl \
	    scripts/check_view_pins.py scripts/check_view_sdc.tcl $(VIEWS_RTL))
$(VIEWS_STAMPS)/views_timing.inputs: $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SDCS) FORCE
	$(call view_stamp,$(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP).v \
	    $(VIEWS_DIR)/$(TOP).spef scripts/check_view_timing.tcl)

# The functional session also writes the constraints of the timing models.
$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEW_MODEL_SDC) &: $(VIEWS_STAMPS)/views_sdc.inputs
	@mkdir -p $(@D)
	FLOW_BUILD=$(VIEWS_BUILD) VIEW_MODE=func $(VIEW_RUN) flow/views_sdc.tcl > $(VIEWS_DIR)/sdc_func.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/sdc_func.log; exit 1; }
$(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_STAMPS)/views_sdc.inputs
	@mkdir -p $(@D)
	FLOW_BUILD=$(VIEWS_BUILD) VIEW_MODE=shift $(VIEW_RUN) flow/views_sdc.tcl > $(VIEWS_DIR)/sdc_shift.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/sdc_shift.log; exit 1; }

$(VIEWS_DIR)/$(TOP).lef $(VIEW_NETLISTS) $(VIEWS_DIR)/$(TOP).spef &: $(VIEWS_STAMPS)/abstract.inputs
	@mkdir -p $(@D)
	FLOW_BUILD=$(VIEWS_BUILD) VIEW=abstract $(LAYOUT_RUN) flow/views.tcl > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; exit 1; }
	cp $(VIEWS_FINAL)/$(TOP).spef $(VIEWS_DIR)/$(TOP).spef

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_STAMPS)/models.inputs
	@mkdir -p $(@D)
	FLOW_BUILD=$(VIEWS_BUILD) VIEW=$* $(MODEL_RUN) flow/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# CHECKS OF THE VIEWS
# Pins against the RTL, each model read back at its corner, and each hand-off SDC read alone on the netlist.
$(VIEWS_DIR)/views_check.rpt: $(VIEWS_STAMPS)/views_check.inputs
	$(PYTHON_EXE) scripts/check_view_pins.py --top $(TOP) --rtl $(VIEWS_RTL) --lef $(VIEWS_DIR)/$(TOP).lef \
	    --lib $(VIEW_LIBS) > $@.new
	@for corner in $(VIEW_CORNERS); do \
	    FLOW_BUILD=$(VIEWS_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner $(VIEW_RUN) scripts/check_views.tcl \
	        > $(VIEWS_DIR)/check_$$corner.log 2>&1 \
	        || { grep -E "^(FAIL|Error)" $(VIEWS_DIR)/check_$$corner.log; rm -f $@.new; exit 1; }; \
	    grep -E "^(PASS|FAIL)" $(VIEWS_DIR)/check_$$corner.log >> $@.new; \
	done
	@for mode in $(VIEW_MODES); do \
	    FLOW_BUILD=$(VIEWS_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_DIR)/$(TOP)_$$mode.sdc $(VIEW_RUN) \
	        scripts/check_view_sdc.tcl > $(VIEWS_DIR)/check_$$mode.log 2>&1 \
	        || { grep -E "^(FAIL|Error)" $(VIEWS_DIR)/check_$$mode.log; rm -f $@.new; exit 1; }; \
	    grep -E "^(PASS|FAIL)" $(VIEWS_DIR)/check_$$mode.log >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

# Port groups timed through each model in a wrapper and through the flat routed block, one corner a session.
views-timing: $(VIEWS_DIR)/views_timing.rpt
	@cat $<
$(VIEWS_DIR)/views_timing.rpt: $(VIEWS_STAMPS)/views_timing.inputs
	@rm -f $@.new $@.failed
	@for corner in $(VIEW_CORNERS); do \
	    for side in flat model; do \
	        FLOW_BUILD=$(VIEWS_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_SIDE=$$side $(VIEW_RUN) \
	            scripts/check_view_timing.tcl > $(VIEWS_DIR)/timing_$${side}_$$corner.log 2>&1 \
	            || { grep -E "^(FAIL|Error)" $(VIEWS_DIR)/timing_$${side}_$$corner.log; echo $$corner >> $@.failed; break; }; \
	    done; \
	    { echo "$$corner, worst slack in ps"; cat $(VIEWS_DIR)/timing/compare_$$corner.txt 2>/dev/null || echo "no comparison"; echo; } >> $@.new; \
	done; \
	if [ -s $@.failed ]; then cp $@.new $@.missed; rm -f $@.new; echo "views-timing: missed at $$(tr '\n' ' ' < $@.failed)(table in $@.missed)"; exit 1; fi
	@mv $@.new $@

# SELF-TESTS
# The slow model without its fill_valid pin group must fail the pin check, and the sign-off's SDC, which
# sources the budget helper, the standalone check.
views-selftest: $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v
	@mkdir -p $(VIEWS_SELFTEST)
	awk '/^    pin\("fill_valid"\)/ {skip = 1} skip {depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next} {print}' \
	    $(VIEWS_DIR)/$(TOP)_SS.lib > $(VIEWS_SELFTEST)/$(TOP)_SS_damaged.lib
	@if $(PYTHON_EXE) scripts/check_view_pins.py --top $(TOP) --rtl $(VIEWS_RTL) --lef $(VIEWS_DIR)/$(TOP).lef \
	        --lib $(VIEWS_SELFTEST)/$(TOP)_SS_damaged.lib > $(VIEWS_SELFTEST)/views.log 2>&1; then \
	    echo "views-selftest: the damaged Liberty passed, but must fail"; exit 1; \
	elif ! grep -q "^FAIL .*fill_valid is missing" $(VIEWS_SELFTEST)/views.log; then \
	    echo "views-selftest: the damaged Liberty failed for another reason"; cat $(VIEWS_SELFTEST)/views.log; exit 1; \
	fi
	@cat $(VIEWS_SELFTEST)/views.log
	@if FLOW_BUILD=$(VIEWS_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=constraints/$(TOP)_func.sdc $(VIEW_RUN) \
	        scripts/check_view_sdc.tcl > $(VIEWS_SELFTEST)/sdc.log 2>&1; then \
	    echo "views-selftest: the sign-off SDC passed the standalone check, but must fail"; exit 1; \
	elif ! grep -q "^FAIL .*source" $(VIEWS_SELFTEST)/sdc.log; then \
	    echo "views-selftest: the sign-off SDC failed for another reason"; cat $(VIEWS_SELFTEST)/sdc.log; exit 1; \
	fi
	@grep "^FAIL" $(VIEWS_SELFTEST)/sdc.log
	@echo "views-selftest: the damaged Liberty and the sign-off SDC failed"

# A slow model written with the clock network's delays doubled counts the tree twice, and must fail the
# timing check in every port group.
views-timing-selftest: $(VIEWS_DIR)/views_timing.rpt $(VIEW_MODEL_SDC)
	@mkdir -p $(VIEWS_SELFTEST)
	{ cat $(VIEW_MODEL_SDC); for kind in cell net; do \
	    echo "set_timing_derate -clock -early 1.90 -$${kind}_delay"; echo "set_timing_derate -clock -late 2.10 -$${kind}_delay"; \
	done; } > $(VIEWS_SELFTEST)/twice.sdc
	FLOW_BUILD=$(VIEWS_BUILD) VIEW=SS VIEW_SDC=$(VIEWS_SELFTEST)/twice.sdc VIEW_DIR=$(VIEWS_SELFTEST) $(MODEL_RUN) flow/views.tcl \
	    > $(VIEWS_SELFTEST)/twice.log 2>&1 || { tail -20 $(VIEWS_SELFTEST)/twice.log; exit 1; }
	@if FLOW_BUILD=$(VIEWS_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=SS VIEW_SIDE=model VIEW_LIB=$(VIEWS_SELFTEST)/$(TOP)_SS.lib \
	        VIEW_WORK=$(VIEWS_SELFTEST) $(VIEW_RUN) scripts/check_view_timing.tcl > $(VIEWS_SELFTEST)/timing.log 2>&1; then \
	    echo "views-timing-selftest: the model with the tree counted twice passed, but must fail"; exit 1; \
	fi
	@for group in fill replay pred res cfg scan; do \
	    grep -q "^FAIL SS $$group " $(VIEWS_SELFTEST)/timing.log \
	        || { echo "views-timing-selftest: the $$group group passed on the model with the tree counted twice"; exit 1; }; \
	done
	@cat $(VIEWS_SELFTEST)/compare_SS.txt
	@echo "views-timing-selftest: every port group failed on the model with the tree counted twice"

# CI
# Synthesis through placement. A stage fails by itself on an unconstrained endpoint, an illegal macro or
# a supply pin off the grid; a query of the constraints that matched nothing fails here, from the logs.
ci-flow: place check-floorplan
	@if grep -E "$(UNMATCHED_PATTERN)" $(foreach stage,floorplan pdn scan place,$(FLOW_BUILD)/$(stage)/$(stage).log); then \
	    echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@echo "ci-flow: passed"

# OWN CHECKS
check-floorplan: $(PLACE_DEF)
	DEF_FILE=$(PLACE_DEF) $(VIEW_RUN) scripts/check_floorplan.tcl

# The same rules on the routed layout, where the wires must also keep to the signal layers.
check-final: $(FINAL_DEF)
	DEF_FILE=$(FINAL_DEF) $(VIEW_RUN) scripts/check_floorplan.tcl

# Each damaged copy must fail check-floorplan, and on the check of its own name.
SELFTEST := $(FLOW_BUILD)/selftest
DAMAGES := pin_sides routing_layers slvt_share macro_orientation macro_count macro_columns channels keep_outs utilization aspect outline \
    bus_share scan_chains
check-floorplan-selftest: $(PLACE_DEF)
	@mkdir -p $(SELFTEST)
	@for damage in $(DAMAGES); do \
	    copy=$(SELFTEST)/$$damage.def; \
	    DEF_FILE=$(PLACE_DEF) DAMAGE=$$damage DAMAGED_FILE=$$copy $(VIEW_RUN) flow/damage.tcl > $$copy.make.log 2>&1 \
	        || { echo "selftest: could not damage for $$damage"; exit 1; }; \
	    if DEF_FILE=$$copy $(VIEW_RUN) scripts/check_floorplan.tcl > $$copy.log 2>&1; then \
	        echo "selftest: the $$damage copy passed, but must fail"; exit 1; \
	    elif ! grep -q "^FAIL $$damage" $$copy.log; then \
	        echo "selftest: the $$damage copy failed on other checks only"; grep "^FAIL" $$copy.log; exit 1; \
	    else \
	        echo "selftest: $$(grep -m1 "^FAIL $$damage" $$copy.log)"; \
	    fi; \
	done
	@echo "check-floorplan-selftest: every damaged copy failed"

# EQUIVALENCE
equiv: $(PLACE_DB)
	$(MAKE) -f tools/equiv.mk FLOW_BUILD=$(FLOW_BUILD) TOP=$(TOP) RTL_FILES="$(RTL_FILES)"

# HOLD BUFFERS
# The hold buffers after the tree and after routing, counted by the class of endpoint that each one serves.
# The open tool can't read the layout tool's databases, so it reads the DEF that each stage writes with
# its database, and the final stage's SPEF.
.PHONY: hold-classes hold-classes-selftest
HOLD_REPORT := $(FINAL_DIR)/hold_classes.rpt
hold-classes: $(HOLD_REPORT)
	@cat $<
$(HOLD_REPORT): $(CTS_DB) $(FINAL_DEF) scripts/hold_classes.tcl
	DATABASE_FILE=$(CTS_DB:.odb=.def) REPORT_FILE=$@.cts $(VIEW_RUN) scripts/hold_classes.tcl \
	    > $(FINAL_DIR)/hold_classes_cts.log 2>&1 || { grep -E "^(hold_classes|Error)" $(FINAL_DIR)/hold_classes_cts.log; exit 1; }
	DATABASE_FILE=$(FINAL_DEF) SPEF_FILE=$(FINAL_DIR)/$(TOP).spef REPORT_FILE=$@.final $(VIEW_RUN) scripts/hold_classes.tcl \
	    > $(FINAL_DIR)/hold_classes_final.log 2>&1 || { grep -E "^(hold_classes|Error)" $(FINAL_DIR)/hold_classes_final.log; exit 1; }
	{ cat $@.cts; echo; cat $@.final; } > $@
	@rm -f $@.cts $@.final

# The placed DEF, which holds no hold buffer yet, must fail, and so must a copy of the tree's DEF in which
# the first hold buffer of the nets drives nothing.
HOLD_SELFTEST := $(FLOW_BUILD)/selftest/hold
hold-classes-selftest: $(PLACE_DEF) $(CTS_DB)
	@mkdir -p $(HOLD_SELFTEST)
	@rm -f $(HOLD_SELFTEST)/cut.txt
	@if DATABASE_FILE=$(PLACE_DEF) REPORT_FILE=$(HOLD_SELFTEST)/placed.rpt $(VIEW_RUN) scripts/hold_classes.tcl \
	        > $(HOLD_SELFTEST)/placed.log 2>&1; then \
	    echo "hold-classes-selftest: the placed DEF passed, but must fail"; exit 1; \
	elif ! grep -q "holds no hold buffers" $(HOLD_SELFTEST)/placed.log; then \
	    echo "hold-classes-selftest: the placed DEF failed for another reason"; grep -E "^(hold_classes|Error)" $(HOLD_SELFTEST)/placed.log; exit 1; \
	fi
	@grep "^Error" $(HOLD_SELFTEST)/placed.log
	awk '/^NETS/ {nets = 1} nets && !done && match($$0, /\( hold[0-9]+ Y \)/) { print substr($$0, RSTART + 2, RLENGTH - 6) > "$(HOLD_SELFTEST)/cut.txt"; \
	    sub(/\( hold[0-9]+ Y \)/, ""); done = 1 } {print}' $(CTS_DB:.odb=.def) > $(HOLD_SELFTEST)/cut.def
	@if DATABASE_FILE=$(HOLD_SELFTEST)/cut.def REPORT_FILE=$(HOLD_SELFTEST)/cut.rpt $(VIEW_RUN) scripts/hold_classes.tcl \
	        > $(HOLD_SELFTEST)/cut.log 2>&1; then \
	    echo "hold-classes-selftest: the copy with $$(cat $(HOLD_SELFTEST)/cut.txt) cut off passed, but must fail"; exit 1; \
	elif ! grep -q "^hold_classes: $$(cat $(HOLD_SELFTEST)/cut.txt) reaches no register" $(HOLD_SELFTEST)/cut.log; then \
	    echo "hold-classes-selftest: the cut copy failed for another reason"; grep -E "^(hold_classes|Error)" $(HOLD_SELFTEST)/cut.log; exit 1; \
	fi
	@grep -E "^(hold_classes: hold|Error)" $(HOLD_SELFTEST)/cut.log
	@echo "hold-classes-selftest: both bad inputs failed"

# INPUT HOLD AND POWER BY GROUP
# The hold need of each input port group in its mode at the fast and slow corners, on the final DEF and SPEF,
# one session for each. The power by cell group reads the sign-off's table of instance power, which a run of
# its power check leaves in its folder (SIGNOFF_POWER_DIR), and the DEF that it read.
.PHONY: input-hold power-groups
INPUT_HOLD_REPORT := $(FINAL_DIR)/input_hold.rpt
input-hold: $(INPUT_HOLD_REPORT)
	@cat $<
$(INPUT_HOLD_REPORT): $(FINAL_DEF) $(FINAL_SPEF) scripts/input_hold.tcl
	@for run in func_fast func_slow shift_fast shift_slow; do \
	    DATABASE_FILE=$(FINAL_DEF) SPEF_FILE=$(FINAL_SPEF) MODE=$${run%_*} CORNER=$${run#*_} REPORT_FILE=$@.$$run \
	        $(LAYOUT_RUN) scripts/input_hold.tcl > $(FINAL_DIR)/input_hold_$$run.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for run in func_fast func_slow shift_fast shift_slow; do \
	    if [ ! -s $@.$$run ] || ! grep -q "^input_hold: report" $(FINAL_DIR)/input_hold_$$run.log; then \
	        grep -E "^(input_hold|Error)" $(FINAL_DIR)/input_hold_$$run.log; failed=1; fi; \
	done; \
	[ $$failed = 0 ] || { rm -f $@.*; exit 1; }
	@for run in func_fast func_slow shift_fast shift_slow; do cat $@.$$run; echo; done > $@
	@rm -f $@.func_fast $@.func_slow $@.shift_fast $@.shift_slow

SIGNOFF_POWER_DIR ?= build/signoff/$(TOP)/power
power-groups: $(FINAL_DEF)
	$(PYTHON_EXE) scripts/power_groups.py --instances $(SIGNOFF_POWER_DIR)/instances.tsv --def $(FINAL_DEF) \
	    --run "$(SIGNOFF_POWER_DIR)"

# SIGN-OFF
early: $(PLACE_DEF)
	$(SIGNOFF_TOOL) run signoff/vettore_lb.toml --early $(PLACE_DEF) --out build/signoff_early -j 4

# The full sign-off, on every stage rebuilt from the sources as the stamps require.
# Then the project's own checks of what the sign-off does not judge: the floorplan and scan rules on the
# routed layout, the shift through every chain, the four-state check, and the replay traces of the RTL
# and of both netlists. Every one runs, and any failure fails the target.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := views-timing check-final scan-check scan-selftest xcheck trace-check trace-check-synth trace-check-final bench-runs
base-signoff: $(FINAL_GDS) $(FINAL_IMAGE) $(FINAL_TIMING) view-files
	@status=0; $(SIGNOFF_TOOL) run signoff/vettore_lb.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	exit $$status

image: $(PLACE_DEF)
	DEF_FILE=$(PLACE_DEF) IMAGE_FILE=$(FLOW_BUILD)/place/place.png $(VIEW_RUN) flow/image.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)
include tests/tests.mk

# ECO REVISIONS
# A functional ECO is a stage on a routed database, in a build folder of its own. Its patches apply in order to
# a copy of rtl/ and tb/, and the patched RTL is synthesized by the base's script. Base targets run on the ECO's
# folder through ECO_ON_BUILD, with its stage in place of the base's routed one. Release 1.2's revision (eco)
# starts from the base's routed database with the patches of eco/. The capture-leak revision (eco2) starts from
# release 1.2's routed ECO revision, which its targets build first, and adds the patches of eco/capture_leak/.
.PHONY: eco-sources eco-synth eco-start-check eco-query eco-patch eco-judge functional-eco eco-hold eco-final \
    eco-gds eco-image eco-views eco-view-files eco-views-timing eco-timing eco-check-final eco-scan-check eco-xcheck eco-bench-runs eco-signoff \
    eco-base-changes

ECO_REVISION ?= eco
ECO_HOLD := eco_hold
ifeq ($(ECO_REVISION),eco2)
ECO_BUILD ?= build/flow_eco2
ECO_BASE ?= build/flow_eco
ECO_START_DB ?= $(ECO_BASE)/$(ECO_HOLD)/$(ECO_HOLD).odb
ECO_FOLDER := eco/capture_leak
ECO_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard $(ECO_FOLDER)/*.patch))
ECO_CONFIG := signoff/vettore_lb_eco2.toml
else ifeq ($(ECO_REVISION),eco)
ECO_BUILD ?= build/flow_eco
ECO_BASE ?= $(FLOW_BUILD)
ECO_START_DB ?= $(ECO_BASE)/$(ROUTED_STAGE)/$(ROUTED_STAGE).odb
ECO_FOLDER := eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/vettore_lb_eco.toml
else
$(error ECO_REVISION is eco or eco2, not $(ECO_REVISION))
endif
ECO_STAGE := functional_eco
ECO_DIR := $(ECO_BUILD)/$(ECO_STAGE)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_BENCH_RUNS := $(ECO_FOLDER)/bench_runs.txt
ECO_EDITS := $(ECO_FOLDER)/netlist_edits.txt
ECO_QUERY_SIGNALS := $(ECO_FOLDER)/query_signals.txt
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_BUILD)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_BUILD)/synth/synth.v
ECO_START_DEF := $(ECO_DIR)/start.def
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_STAGE_DB := $(ECO_DIR)/$(ECO_STAGE).odb
ECO_STAGE_SPEF := $(ECO_DIR)/$(ECO_STAGE)_rcx.spef
ECO_HOLD_DB := $(ECO_BUILD)/$(ECO_HOLD)/$(ECO_HOLD).odb
ECO_LIBS = $(shell tclsh <<< 'set ::env(FLOW_BUILD) x; source flow/settings.tcl; puts $$slow_libs')
ECO_ON_BUILD = FLOW_BUILD=$(ECO_BUILD) ROUTED_STAGE=$(ECO_HOLD) ECO_REVISION=$(ECO_REVISION) ECO_BUILD=$(ECO_BUILD) \
    ECO_BASE=$(ECO_BASE) ECO_START_DB=$(ECO_START_DB)

define eco_stamp
	@mkdir -p $(@D)
	@sha1sum $(1) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# The base's targets, when they run on the ECO's folder, take the ECO stage's results as given.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

# PATCHED SOURCES
# The design description of the revision names the patched copies, for the sign-off's bench and RTL checks.
eco-sources: $(ECO_DESIGN)
$(ECO_STAMPS)/sources.inputs: FORCE
	$(call eco_stamp,$(RTL_FILES) $(wildcard tb/*) design.json $(ECO_PATCHES))
$(ECO_DESIGN): $(ECO_STAMPS)/sources.inputs
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	cp -r rtl tb $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; patch -p1 -d $(ECO_BUILD) --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 -c 'import json, sys; top = sys.argv[1]; d = json.load(open("design.json")); \
	    moved = lambda path: top + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	    d["files"] = [moved(f) for f in d["files"]]; d["bench"]["files"] = [moved(f) for f in d["bench"]["files"]]; \
	    d["bench"]["inc"] = [moved(f) for f in d["bench"]["inc"]] + [top + "/tb"]; \
	    d["model"] = moved(d["model"]); json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_BUILD) $@

eco-synth: $(ECO_NETLIST)
$(ECO_STAMPS)/synth.inputs: $(ECO_DESIGN) FORCE
	$(call eco_stamp,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES))
$(ECO_NETLIST): $(ECO_STAMPS)/synth.inputs
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) $(TOP) $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp constraints/vettore_lb_func.sdc $(@D)/synth.sdc
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth_results.txt

# START OF THE ECO
# The base's routed database, as the base's final stage reads it, gives the start DEF for the sign-off's
# frozen check and the netlist and cell places for the logic patch. With ECO_BASE left at the base's own
# folder, make brings the base up to date first.
$(ECO_STAMPS)/start.inputs: $(ECO_START_DB) FORCE
	$(call eco_stamp,$(ECO_START_DB) flow/eco_start.tcl $(SETTINGS))
$(ECO_START_DEF): $(ECO_STAMPS)/start.inputs
	@mkdir -p $(@D)
	FLOW_BUILD=$(ECO_BUILD) ECO_START_DB=$(ECO_START_DB) $(LAYOUT_RUN) flow/eco_start.tcl > $(@D)/start.log 2>&1 \
	    || { tail -20 $(@D)/start.log; exit 1; }

# The capture-leak revision starts from release 1.2's ECO revision, routed on the base, which its own targets
# bring up to date, and its start DEF must equal that revision's routed DEF, whose hash start.sha1 holds.
ifeq ($(ECO_REVISION),eco2)
$(ECO_START_DB): FORCE
	@$(MAKE) --no-print-directory ECO_REVISION=eco eco-hold
ECO_START_SHA1 := $(ECO_FOLDER)/start.sha1
eco-start-check: $(ECO_START_DEF)
	@test -s $(ECO_START_SHA1) || { echo "eco-start-check: no hash in $(ECO_START_SHA1)"; exit 1; }
	@expected=$$(grep -v '^#' $(ECO_START_SHA1) | awk 'NF {print $$1; exit}'); found=$$(sha1sum < $< | cut -d' ' -f1); \
	echo "eco-start-check: start DEF $$found, routed DEF of release 1.2's ECO revision in $(ECO_START_SHA1) $$expected"; \
	test "$$found" = "$$expected" || { echo "eco-start-check: the start differs from the routed ECO revision"; exit 1; }
else
eco-start-check:
	@echo "eco-start-check: no hash to check for ECO_REVISION=$(ECO_REVISION)"; exit 1
endif

# POINT QUERY
# The start revision's RTL, with the signals of the query list kept, is synthesized by the base's script, and
# the start nets that carry each signal or its complement on random patterns are listed with their drivers
# and loads in the query report. The edits name those nets.
ECO_QUERY := $(ECO_BUILD)/query
ECO_START_RTL := $(if $(filter eco2,$(ECO_REVISION)),$(ECO_BASE)/rtl,rtl)
eco-query: $(ECO_START_DEF)
	@test -s $(ECO_QUERY_SIGNALS) || { echo "eco-query: no signals in $(ECO_QUERY_SIGNALS)"; exit 1; }
	@test -d $(ECO_START_RTL) || { echo "eco-query: no start RTL in $(ECO_START_RTL)"; exit 1; }
	@rm -rf $(ECO_QUERY) && mkdir -p $(ECO_QUERY)/synth && cp -r $(ECO_START_RTL) $(ECO_QUERY)/rtl
	$(PYTHON_EXE) scripts/eco_keep.py --rtl $(ECO_QUERY)/rtl --signals $(ECO_QUERY_SIGNALS)
	$(SYNTH_RUN) $(ECO_QUERY)/synth $(TOP) $(addprefix $(ECO_QUERY)/,$(RTL_FILES)) > $(ECO_QUERY)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO_QUERY)/synth/synth.log; exit 1; }
	$(PYTHON_EXE) scripts/eco_query.py --start $(ECO_DIR)/start.v --query $(ECO_QUERY)/synth/synth.v --liberty $(ECO_LIBS) \
	    --signals $$(awk '!/^#/ && NF == 2 {print $$2}' $(ECO_QUERY_SIGNALS)) \
	    --report $(ECO_QUERY)/points.rpt
	@cat $(ECO_QUERY)/points.rpt

# LOGIC PATCH
# The directed edits of eco/netlist_edits.txt, each base net checked against its driver, give the Tcl edits
# and the patched base netlist, which the equivalence check holds to the resynthesized netlist register by
# register. A patch that the check does not prove equal stops the ECO.
eco-patch: $(ECO_PATCH)
$(ECO_STAMPS)/patch.inputs: $(ECO_START_DEF) $(ECO_NETLIST) FORCE
	$(call eco_stamp,$(ECO_DIR)/start.v $(ECO_NETLIST) $(ECO_EDITS) scripts/eco_edits.py scripts/eco_patch.py \
	    tools/equiv_patch.mk)
$(ECO_PATCH): $(ECO_STAMPS)/patch.inputs
	@rm -rf $(ECO_DIR)/netlists && mkdir -p $(ECO_DIR)/netlists
	@$(PYTHON_EXE) scripts/eco_edits.py --base $(ECO_DIR)/start.v --new $(ECO_NETLIST) --liberty $(ECO_LIBS) \
	    --edits $(ECO_EDITS) --unchecked 'scan_out*' --netlists $(ECO_DIR)/netlists --out $@.new \
	    --report $(ECO_DIR)/patch.rpt > $(ECO_DIR)/patch.log 2>&1 || { tail -5 $(ECO_DIR)/patch.log; exit 1; }
	@grep "^cells added" $(ECO_DIR)/patch.rpt
	@$(MAKE) --no-print-directory -s -f tools/equiv_patch.mk TOP=$(TOP) GOLDEN=$(ECO_DIR)/netlists/new.v \
	    CANDIDATE=$(ECO_DIR)/netlists/patched.v DIFFERING=$(ECO_DIR)/differing.txt > $(ECO_DIR)/equiv.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/equiv.log; echo "eco-patch: the patched base is not proved equal to the resynthesized netlist"; exit 1; }
	@mv $@.new $@
	@echo "eco-patch: the patched base equals the resynthesized netlist"

# JUDGEMENT BEFORE ROUTING
# The stage on the start up to its setup repair, with its reports in ECO_JUDGE/functional_eco: the slack
# through each net of the patch before and after (points.rpt), the worst ends, the replay pointer loop and
# the issue check into the nest stack (summary.rpt). Nothing is routed or written back.
ECO_JUDGE := $(ECO_BUILD)/judge
eco-judge: $(ECO_PATCH)
	@rm -rf $(ECO_JUDGE) && mkdir -p $(ECO_JUDGE)
	FLOW_BUILD=$(ECO_JUDGE) ECO_STOP_BEFORE_ROUTE=1 ECO_START_DB=$(ECO_START_DB) ECO_PATCH=$(ECO_PATCH) \
	    ECO_LAYOUT_OPTIONS=tools/eco_layout_options.tcl $(LAYOUT_RUN) flow/functional_eco.tcl > $(ECO_JUDGE)/judge.log 2>&1 \
	    || { tail -20 $(ECO_JUDGE)/judge.log; exit 1; }
	@cat $(ECO_JUDGE)/$(ECO_STAGE)/summary.rpt $(ECO_JUDGE)/$(ECO_STAGE)/points.rpt

# ECO STAGE
functional-eco: $(ECO_STAGE_DB)
$(ECO_STAMPS)/$(ECO_STAGE).inputs: $(ECO_PATCH) FORCE
	$(call eco_stamp,$(ECO_START_DB) $(ECO_PATCH) flow/functional_eco.tcl flow/eco_place.tcl tools/eco_layout_options.tcl \
	    $(SETTINGS) $(SUMMARY) $(SDC_FILES))
$(ECO_STAGE_DB): $(ECO_STAMPS)/$(ECO_STAGE).inputs
	FLOW_BUILD=$(ECO_BUILD) ECO_START_DB=$(ECO_START_DB) ECO_PATCH=$(ECO_PATCH) ECO_LAYOUT_OPTIONS=tools/eco_layout_options.tcl \
	    $(LAYOUT_RUN) flow/functional_eco.tcl > $(ECO_DIR)/$(ECO_STAGE).log 2>&1 || { tail -20 $(ECO_DIR)/$(ECO_STAGE).log; exit 1; }
	@cat $(ECO_DIR)/summary.rpt

# HOLD ON THE ROUTED ECO
# The functional ECO repairs setup only. Its routed layout is extracted as the sign-off extracts it, and the
# ends under the flow's routed hold margin at the fast corner are padded as on the base.
$(ECO_STAMPS)/$(ECO_STAGE)_extract.inputs: $(ECO_STAGE_DB) FORCE
	$(call eco_stamp,$(ECO_DIR)/$(ECO_STAGE).def flow/extract.tcl $(SETTINGS))
$(ECO_STAGE_SPEF): $(ECO_STAMPS)/$(ECO_STAGE)_extract.inputs
	DEF_FILE=$(ECO_DIR)/$(ECO_STAGE).def SPEF_FILE=$@ $(VIEW_RUN) flow/extract.tcl > $(ECO_DIR)/extract.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/extract.log; rm -f $@; exit 1; }
eco-hold: $(ECO_HOLD_DB)
$(ECO_STAMPS)/$(ECO_HOLD).inputs: $(ECO_STAGE_SPEF) FORCE
	$(call eco_stamp,$(ECO_STAGE_DB) $(ECO_STAGE_SPEF) flow/eco_hold.tcl flow/eco_place.tcl $(SETTINGS) $(SUMMARY) \
	    $(SDC_FILES))
$(ECO_HOLD_DB): $(ECO_STAMPS)/$(ECO_HOLD).inputs
	@mkdir -p $(@D)
	FLOW_BUILD=$(ECO_BUILD) $(LAYOUT_RUN) flow/eco_hold.tcl > $(@D)/$(ECO_HOLD).log 2>&1 || { tail -20 $(@D)/$(ECO_HOLD).log; exit 1; }
	@cat $(@D)/summary.rpt

endif

# FINAL STAGE, GDS AND VIEWS
eco-final: $(ECO_HOLD_DB)
	$(MAKE) --no-print-directory $(ECO_ON_BUILD) final
eco-gds: eco-final
	$(MAKE) --no-print-directory $(ECO_ON_BUILD) gds
eco-image: eco-final
	$(MAKE) --no-print-directory $(ECO_ON_BUILD) final-image
eco-views: eco-final
	$(MAKE) --no-print-directory $(ECO_ON_BUILD) VIEWS_BUILD=$(ECO_BUILD) views
eco-view-files: eco-final
	$(MAKE) --no-print-directory $(ECO_ON_BUILD) VIEWS_BUILD=$(ECO_BUILD) view-files
eco-views-timing: eco-view-files
	$(MAKE) --no-print-directory $(ECO_ON_BUILD) VIEWS_BUILD=$(ECO_BUILD) views-timing

# SETUP AND HOLD BEFORE AND AFTER
# The start is extracted and timed as the final layout is, at the slow and fast corners in functional mode.
ECO_BEFORE := $(ECO_DIR)/before
$(ECO_BEFORE)/start.spef: $(ECO_START_DEF)
	@mkdir -p $(@D)
	DEF_FILE=$(ECO_START_DEF) SPEF_FILE=$@ $(VIEW_RUN) flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; rm -f $@; exit 1; }
eco-timing: $(ECO_BEFORE)/start.spef eco-final
	@for corner in slow fast; do \
	    DEF_FILE=$(ECO_START_DEF) SPEF_FILE=$(ECO_BEFORE)/start.spef REPORT_DIR=$(ECO_BEFORE) CORNER=$$corner MODE=func \
	        $(VIEW_RUN) flow/timing.tcl > $(ECO_BEFORE)/func_$$corner.log 2>&1 || { tail -5 $(ECO_BEFORE)/func_$$corner.log; exit 1; }; \
	done
	@{ for corner in slow fast; do echo "before: $$(cat $(ECO_BEFORE)/func_$$corner.rpt)"; \
	    echo "after:  $$(cat $(ECO_BUILD)/final/timing/func_$$corner.rpt)"; done; } | tee $(ECO_DIR)/timing.rpt

# OWN CHECKS OF THE REVISION
# The chains are the base's, since an ECO adds no flop, so the shift check reads the base's chain report.
eco-check-final: eco-final
	$(MAKE) --no-print-directory $(ECO_ON_BUILD) check-final
eco-scan-check: eco-final
	$(MAKE) --no-print-directory $(ECO_ON_BUILD) SCAN_REPORT=$(SCAN_REPORT) GATE_BUILD=$(ECO_BUILD)/gate scan-check
eco-xcheck: $(ECO_DESIGN)
	$(MAKE) --no-print-directory XCHECK_BUILD=$(ECO_BUILD)/xcheck \
	    XCHECK_FILES="$(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(XCHECK_FILES))" xcheck

# The bench runs of the revision's bench_runs.txt on its RTL, beyond the sign-off's twelve, with the line view
# bound into the bench. Each must end in BENCH PASS with the simulator's exit status 0.
ECO_BENCH_BUILD := $(ECO_BUILD)/bench_runs
eco-bench-runs: $(ECO_DESIGN)
	@rm -rf $(ECO_BENCH_BUILD) && mkdir -p $(ECO_BENCH_BUILD)
	@grep -v '^#' $(ECO_BENCH_RUNS) | grep -q . || { echo "eco-bench-runs: no runs in $(ECO_BENCH_RUNS)"; exit 1; }
	@{ $(call record_files,$(ECO_DESIGN)); echo $(ECO_BUILD)/tb/vlb_line_view.sv; } > $(ECO_BENCH_BUILD)/files.f
	@grep -v '^#' $(ECO_BENCH_RUNS) | grep . | while read -r args; do \
	    name=$$(echo "$$args" | sed -E 's/\+(test=)?//g; s/[^a-z0-9]+/_/g; s/^_|_$$//g'); \
	    $(call sim_run,$(ECO_BENCH_BUILD)/files.f,vlb_tb) $$args > $(ECO_BENCH_BUILD)/$$name.log 2>&1; \
	    code=$$?; if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(ECO_BENCH_BUILD)/$$name.log; then echo "eco-bench-runs: $$args passes"; \
	    else echo "eco-bench-runs: $$args fails (exit $$code): $$(grep -m1 -E 'FAIL|[Ee]rror' $(ECO_BENCH_BUILD)/$$name.log)"; \
	        echo "$$args" >> $(ECO_BENCH_BUILD)/failed.txt; fi; \
	done; test ! -s $(ECO_BENCH_BUILD)/failed.txt

# CHANGE AGAINST THE BASE
# The whole change of a revision from the base's final DEF, which for the capture-leak revision holds release
# 1.2's change as well as its own.
eco-base-changes: eco-final $(FINAL_DEF)
	@$(PYTHON_EXE) scripts/def_changes.py --before $(FINAL_DEF) --after $(ECO_BUILD)/final/$(TOP).def \
	    --report $(ECO_BUILD)/final/base_changes.rpt

# The revision's sign-off, then its own checks; every one runs, and any failure fails the target.
ECO_OWN_CHECKS := eco-views-timing eco-check-final eco-scan-check eco-xcheck eco-bench-runs $(if $(filter eco2,$(ECO_REVISION)),eco-start-check eco-base-changes)
eco-signoff: eco-gds eco-image eco-view-files
	@status=0; $(SIGNOFF_TOOL) run $(ECO_CONFIG) -D eco=$(ECO_BUILD) -j 4 $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "eco-signoff: $$check failed"; status=1; }; done; \
	exit $$status

# SIGN-OFF OF THE DELIVERED REVISIONS
# The base's layout first, since the ECOs start from it. Then the base's sign-off and own checks run beside the
# capture-leak revision, which rebuilds release 1.2's ECO revision to its routed database, checks its hash and
# goes on to its own sign-off. Each side writes its log to SIGNOFF_LOGS, shown when both have ended. Then the
# record of the replay traces against the first release. Every part runs, and any failure fails the target.
.PHONY: base-signoff
SIGNOFF_LOGS := build/signoff_logs
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory $(FINAL_GDS) $(FINAL_IMAGE) $(FINAL_TIMING) || { echo "signoff: the base's layout failed"; exit 1; }; \
	$(MAKE) --no-print-directory base-signoff > $(SIGNOFF_LOGS)/base.log 2>&1 & base=$$!; \
	{ $(MAKE) --no-print-directory ECO_REVISION=eco2 eco-start-check && \
	  $(MAKE) --no-print-directory ECO_REVISION=eco2 eco-signoff; } > $(SIGNOFF_LOGS)/eco2.log 2>&1 & eco=$$!; \
	wait $$base || { status=1; echo "signoff: the base failed"; }; \
	wait $$eco || { status=1; echo "signoff: the capture-leak revision failed"; }; \
	echo "=== base"; cat $(SIGNOFF_LOGS)/base.log; echo "=== capture-leak revision"; cat $(SIGNOFF_LOGS)/eco2.log; \
	$(MAKE) --no-print-directory trace-record || { echo "signoff: the trace record failed"; status=1; }; \
	exit $$status
