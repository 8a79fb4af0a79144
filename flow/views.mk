VIEWS = $(BUILD)/views
VIEW_CORNERS = slow fast typical
VIEW_MODES = func shift capture mbist
VIEW_GRADES = 900mhz 1ghz
VIEW_SDCS = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_NAME)_$(mode)_$(grade).sdc))
VIEW_DATABASE = $(BUILD)/final/$(DESIGN_NAME).odb
# the timing models are of the functional mode; their arcs do not depend on the period, so the grade that the flow
# implements serves both
VIEWS_MODEL_MODE = func

.PHONY: views

views: $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME).gds \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib $(VIEWS)/$(DESIGN_NAME)_$(corner).spef) \
  $(VIEW_SDCS)

# abstract and netlist
# CORNER and MODE choose what a session writes, so none is taken from the caller's environment
$(VIEWS)/abstract.sha: FORCE | $(VIEW_DATABASE)
	$(call stamp,VIEWS,flow/views.tcl $(VIEW_DATABASE))

$(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v &: $(VIEWS)/abstract.sha
	env -u CORNER -u MODE $(call run_openroad,flow/views.tcl,abstract)

# parasitics and timing model, one session a corner
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(corner).sha): $(VIEWS)/%.sha: FORCE | $(VIEW_DATABASE)
	$(call stamp,VIEWS,flow/views.tcl $(SDC_FILE) $(VIEW_DATABASE) $(PLATFORM_DIR)/rcx_patterns.rules)

$(VIEWS)/$(DESIGN_NAME)_%.lib $(VIEWS)/$(DESIGN_NAME)_%.spef: $(VIEWS)/%.sha | $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	CORNER=$* MODE=$(VIEWS_MODEL_MODE) $(call run_openroad,flow/views.tcl,$*)

# constraints, one session a mode and grade, on the slow and fast parasitics
$(VIEWS)/constraints.sha: FORCE | $(VIEWS)/$(DESIGN_NAME)_slow.spef $(VIEWS)/$(DESIGN_NAME)_fast.spef
	$(call stamp,VIEWS,flow/views.tcl $(SDC_FILE) $(VIEW_DATABASE) $(VIEWS)/$(DESIGN_NAME)_slow.spef \
	  $(VIEWS)/$(DESIGN_NAME)_fast.spef)

$(VIEW_SDCS): $(VIEWS)/constraints.sha | $(SLOW_LIBS) $(FAST_LIBS)
	$(eval view := $(subst _, ,$(patsubst $(VIEWS)/$(DESIGN_NAME)_%.sdc,%,$@)))
	env -u CORNER MODE=$(word 1,$(view)) GRADE=$(word 2,$(view)) \
	  $(call run_openroad,flow/views.tcl,$(word 1,$(view))_$(word 2,$(view)))

# layout, as the final stage streamed it
$(VIEWS)/gds.sha: FORCE | $(VIEW_DATABASE)
	$(call stamp,VIEWS,$(BUILD)/final/$(DESIGN_NAME).gds)

$(VIEWS)/$(DESIGN_NAME).gds: $(VIEWS)/gds.sha
	cp $(BUILD)/final/$(DESIGN_NAME).gds $@
