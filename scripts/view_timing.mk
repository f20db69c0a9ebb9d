# The top's timing views read back against the routed layout's port timing

# Views and routed levels; point VIEW_TIMING_VIEWS at another folder to check other views
VIEW_TIMING_VIEWS ?= $(TOP_FINAL)
VIEW_TIMING_SDC ?= $(TOP_VIEW_STAGE)/views.sdc
VIEW_TIMING_OUT ?= $(BUILD)/checks/view_timing
VIEW_TIMING_CORNERS = slow typical fast
VIEW_TIMING_SOURCES = flat view model
VIEW_TIMING_CELL_LIBS_slow = $(ASAP7_SLOW_CELL_LIBS)
VIEW_TIMING_CELL_LIBS_typical = $(ASAP7_TYPICAL_CELL_LIBS)
VIEW_TIMING_CELL_LIBS_fast = $(ASAP7_FAST_CELL_LIBS)
VIEW_TIMING_SLICE_LIB_slow = $(SLICE_VIEW_SLOW_LIB)
VIEW_TIMING_SLICE_LIB_typical = $(SLICE_VIEW_TYPICAL_LIB)
VIEW_TIMING_SLICE_LIB_fast = $(SLICE_VIEW_FAST_LIB)

# Libraries of a session: $(call view_timing_libs,corner,source,top view)
# Flat takes the cells and the slices' macros, view the cells and the slice's view, model the top's view.
view_timing_libs = $(if $(filter flat,$(2)),$(VIEW_TIMING_CELL_LIBS_$(1)) $(SLICE_MACRO_LIBS),$(if \
  $(filter view,$(2)),$(VIEW_TIMING_CELL_LIBS_$(1)) $(VIEW_TIMING_SLICE_LIB_$(1)),$(3)))

# One session: $(call view_timing_session,corner,source,top view,folder)
# Each runs as a top stage, with the notes that the top's own view sessions let pass.
define view_timing_session
	@mkdir -p $(4)
	@echo "Port timing, $(1) corner, $(2)"
	@VIEW_TIMING_CORNER=$(1) VIEW_TIMING_SOURCE=$(2) VIEW_TIMING_OUT=$(4) \
	  VIEW_TIMING_LIBS="$(call view_timing_libs,$(1),$(2),$(3))" VIEW_TIMING_MACROS="$(SLICE_MACROS)" \
	  VIEW_TIMING_TECH_LEF=$(ASAP7_TECH_LEF) VIEW_TIMING_LEFS="$(ASAP7_CELL_LEFS) $(SLICE_MACRO_LEFS)" \
	  VIEW_TIMING_TOP_NETLIST=$(FLAT_TOP_NETLIST) VIEW_TIMING_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  VIEW_TIMING_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) VIEW_TIMING_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  VIEW_TIMING_SLICES="$(FLAT_SLICES)" VIEW_TIMING_SLICE_LEF=$(SLICE_VIEW_LEF) VIEW_TIMING_SDC=$(VIEW_TIMING_SDC) \
	  VIEW_TIMING_WRAPPER=$(VIEW_TIMING_OUT)/wrapper.v TOP_STAGE_SCRIPT=scripts/view_timing.tcl \
	  $(call LAYOUT_RUN,$(4)/run.log,tools/layout_stage_top.tcl,plan) > $(4)/output.txt 2>&1; echo $$? > $(4)/exit_code

endef

VIEW_TIMING_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(VIEW_TIMING_SDC) \
  $(foreach corner,$(VIEW_TIMING_CORNERS),$(VIEW_TIMING_VIEWS)/phe_top_$(corner).lib $(VIEW_TIMING_SLICE_LIB_$(corner)))

# Each corner and source is a session of its own.
.PHONY: view-timing view-timing-broken
view-timing: TOOL_THREADS = 4
view-timing:
	@for file in $(VIEW_TIMING_INPUTS); do \
	  test -f $$file || { echo "VIEW TIMING FAIL: missing $$file"; exit 1; }; \
	done
	@rm -rf $(VIEW_TIMING_OUT); mkdir -p $(VIEW_TIMING_OUT)
	@python3 scripts/view_timing.py wrapper --netlist $(FLAT_TOP_NETLIST) --out $(VIEW_TIMING_OUT)/wrapper.v
	$(foreach corner,$(VIEW_TIMING_CORNERS),$(foreach source,$(VIEW_TIMING_SOURCES),$(call \
	  view_timing_session,$(corner),$(source),$(VIEW_TIMING_VIEWS)/phe_top_$(corner).lib,$(VIEW_TIMING_OUT)/$(corner)_$(source))))
	@python3 scripts/view_timing.py compare --out $(VIEW_TIMING_OUT) --corners "$(VIEW_TIMING_CORNERS)" \
	  --known scripts/view_timing_known.txt

# The check seen to fail, after make view-timing: the slow view timed as the fast one, the trap of views
# written with several corners loaded
VIEW_TIMING_BROKEN = $(VIEW_TIMING_OUT)/broken
view-timing-broken: TOOL_THREADS = 4
view-timing-broken:
	@test -f $(VIEW_TIMING_OUT)/fast_flat/ports.txt || { echo "run make view-timing first"; exit 1; }
	@rm -rf $(VIEW_TIMING_BROKEN); mkdir -p $(VIEW_TIMING_BROKEN)
	@cp -r $(VIEW_TIMING_OUT)/fast_flat $(VIEW_TIMING_OUT)/fast_view $(VIEW_TIMING_BROKEN)/
	$(call view_timing_session,fast,model,$(VIEW_TIMING_VIEWS)/phe_top_slow.lib,$(VIEW_TIMING_BROKEN)/fast_model)
	@python3 scripts/view_timing.py compare --out $(VIEW_TIMING_BROKEN) --corners fast \
	  --known scripts/view_timing_known.txt; \
	  test $$? -eq 1 && echo "view-timing-broken: the check fails as it should"
