PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_TOOL   = gatesyn
LAYOUT_TOOL  = laypnr
EQUIV_TOOL   = eqcheck
VIEW_TOOL    = openroad
SIGNOFF_TOOL = signoff

# synthesis: script, output folder, top, sources
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# layout stages: one script, four threads, exit at its end, with the tool's own options for the stages
LAYOUT_RUN = LAYOUT_OPTIONS=tools/layout_options.tcl $(LAYOUT_TOOL) -threads 4 -no_splash -exit

# timing models: the layout stages' command with the tool's own setting for the models
MODEL_OPTIONS = tools/model_options.tcl
MODEL_RUN = MODEL_OPTIONS=$(MODEL_OPTIONS) $(LAYOUT_RUN)

# pictures and the project's own checks run in the open tool
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -threads 4 -no_init -no_splash -exit

# Lines of the layout tool's log that mean a query of the constraints matched nothing, or that a check failed.
UNMATCHED_PATTERN = WARNING STA-[0-9]+\] .* not found
UNCONSTRAINED_PATTERN = ^Warning: There (is|are) [0-9]+ (unconstrained endpoint|input port.* missing set_input_delay|output port.* missing set_output_delay|register.* with no clock)

# Equivalence: the reference of the RTL, a copy of the placed netlist without the scan outputs, and a job.
EQUIV_REF = $(SYNTH_TOOL) ref
EQUIV_RUN = $(EQUIV_TOOL) --config

# The drop figure of the layout tool's power grid analysis, in the placement log.
IR_PATTERN = Percentage drop

# four-state simulation of the project's own checks: $(call sim_run,FILE_LIST,TOP)
sim_run = poppy sim --threads 4 --timescale 1ns/1ps -f $(1) --top $(2)

# The route stage's log lines on overflow (the total row of the layer table), the tightest area and wire length.
ROUTE_PATTERN = GRT-9011|^Total +[0-9]+ +[0-9]+ +[0-9.]+%|^Total wire length =

# four-state simulation of a netlist on the kit's cell models, without their specify blocks: $(call sim_netlist_run,FILE_LIST,TOP)
sim_netlist_run = poppy sim --threads 4 --timescale 1ns/1ps -nospecify -f $(1) --top $(2)
