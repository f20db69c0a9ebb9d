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

# Layout stages (laypnr): $(call LAYOUT_RUN,log,stage script,kind of stage)
# A constraint that matches nothing, or a value that the tool would have to
# guess, stops the stage; the run then ends on the checks for its kind.
LAYOUT_CHECKS_plan =
LAYOUT_CHECKS_grid = power_grid
LAYOUT_CHECKS_placed = placement power_grid clocked
LAYOUT_RUN = LAYOUT_SCRIPT=$(2) LAYOUT_CHECKS="$(LAYOUT_CHECKS_$(3))" \
  laypnr --no-guess -threads $(TOOL_THREADS) -no_init -log $(1) -exit tools/layout_stage.tcl

# Pictures: OpenROAD itself, since the layout tool draws none
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_init -exit

# Sign-off
SIGNOFF_RUN = signoff run
