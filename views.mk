# hand-off views of the routed block

VIEWS_DIR = build/views
VIEWS_WORK = build/views_work
VIEW_THREADS ?= 4
VIEW_CORNERS = ss tt ff
export VIEWS_DIR VIEWS_WORK VIEW_THREADS

VIEW_BASE = $(VIEWS_DIR)/$(DESIGN_TOP)
VIEW_SDCS = $(addprefix $(VIEW_BASE)_,$(addsuffix .sdc,$(MODES)))
VIEW_LIBS = $(addprefix $(VIEW_BASE)_,$(addsuffix .lib,$(VIEW_CORNERS)))
VIEW_FILES = $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE).spef $(VIEW_SDCS) $(VIEW_LIBS)

.PHONY: views

views: $(VIEW_FILES)

$(VIEWS_DIR) $(VIEWS_WORK):
	mkdir -p $@

$(VIEW_BASE).gds: $(FLOW_DIR)/final.gds | $(VIEWS_DIR)
	cp $< $@

# netlist, abstract, parasitics and constraints from one session
$(VIEW_BASE).v $(VIEW_BASE).lef $(VIEW_BASE).spef $(VIEW_SDCS) &: flow/views.tcl $(FLOW_DIR)/12_finish.odb flow/scenes.tcl $(FLOW_COMMON) | $(VIEWS_DIR) $(VIEWS_WORK)
	$(call pnr_run,$<,$(VIEWS_WORK)/views.log)

# The timing views are written from the functional constraints without the
# driving cells, which the model would otherwise count into every arc.
$(VIEWS_WORK)/model_func.sdc: $(VIEW_BASE)_func.sdc | $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

# one session a corner
$(VIEW_BASE)_%.lib: flow/timing_model.tcl $(FLOW_DIR)/12_finish.odb $(VIEW_BASE).spef $(VIEWS_WORK)/model_func.sdc flow/scenes.tcl $(FLOW_COMMON)
	VIEW_CORNER=$* VIEW_SDC=$(VIEWS_WORK)/model_func.sdc $(call pnr_run,$<,$(VIEWS_WORK)/timing_model_$*.log)

