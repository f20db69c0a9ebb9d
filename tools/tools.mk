# Tool commands

# Versions that the flow was run with: see tools/README.rst
TOOL_THREADS ?= 4

# Synthesis (gatesyn): a Tcl script that reads SYNTH_* from the environment
SYNTH_RUN = gatesyn tools/synth.tcl

# Equivalence reference of the RTL: $(call EQUIV_REF,top,libs,removed outputs,out file,sources)
EQUIV_REF = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) -o $(4) $(5)

# Equivalence check (eqcheck), run in the real folder of the job with its
# inputs one folder below: $(call EQUIV_JOB,top,libs,clock,constants)
comma = ,
EQUIV_JOB = sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(2),$(abspath $(lib))))|' \
  -e 's|@CLOCK@|$(3)|' -e 's|@CONSTANTS@|$(4)|' -e 's|@THREADS@|$(TOOL_THREADS)|' tools/eqcheck.yaml.in
EQUIV_RUN = eqcheck --config

# Layout stages (laypnr): $(call LAYOUT_RUN,log,stage script,kind of stage[,threads])
# A constraint that matches nothing, or a value that the tool would have to
# guess, stops the stage; the run then ends on the checks for its kind.
LAYOUT_CHECKS_plan =
LAYOUT_CHECKS_grid = power_grid
LAYOUT_CHECKS_placed = placement power_grid clocked
LAYOUT_RUN = LAYOUT_SCRIPT=$(2) LAYOUT_CHECKS="$(LAYOUT_CHECKS_$(3))" \
  laypnr --no-guess -threads $(or $(4),$(TOOL_THREADS)) -no_init -log $(1) -exit tools/layout_stage.tcl

# Message with which laypnr stops a run on a note that --no-guess does not let pass; the note before it is
# the cause
LAYOUT_STOP_MESSAGES = LPN-0300

# Pictures: OpenROAD itself, since the layout tool draws none
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_init -exit

# Sign-off
SIGNOFF_RUN = signoff run

# Layout stages after placement
# Hold and setup are judged by the reports of each stage and by sign-off, not
# by the run's end, so that a stage that leaves a miss still saves its database.
LAYOUT_CHECKS_clocked = placement power_grid clocked
LAYOUT_CHECKS_routed = placement power_grid clocked routed route_violations
LAYOUT_CHECKS_final = placement power_grid clocked routed route_violations antennas
LAYOUT_RUN_CORNERS = CORNER_STAGE_SCRIPT=$(2) LAYOUT_SCRIPT=tools/layout_stage_corners.tcl \
  LAYOUT_CHECKS="$(LAYOUT_CHECKS_$(3))" \
  laypnr --no-guess -threads $(or $(4),$(TOOL_THREADS)) -no_init -log $(1) -exit tools/layout_stage.tcl

# GDS merge: KLayout with the flow scripts' merge of the DEF and the cells' GDS
# $(call GDS_MERGE,top,def,cell gds files,technology file,out file,cells allowed to be empty)
KLAYOUT_TECH = python3 $(FLOW_HOME)/util/generate_klayout_tech.py
GDS_MERGE = GDS_ALLOW_EMPTY='$(6)' klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(3)" \
  -rd seal_file= -rd layer_map= -rd out_file=$(5) -rd tech_file=$(4) -rm $(FLOW_HOME)/util/def2stream.py
include tools/checks.mk
include tools/power.mk
include tools/ir_map.mk

# Top layout stages after placement
# The top's detailed route is bounded in time, so the markers that it leaves
# are judged by the stage's report and by sign-off, and the stage still saves
# its database for the next one.
LAYOUT_CHECKS_top_routed = placement power_grid clocked routed
LAYOUT_CHECKS_top_final = placement power_grid clocked routed antennas
