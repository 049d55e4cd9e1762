# hand-off views of the routed block

VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEW_THREADS ?= 4
VIEW_CORNERS = ss tt ff
export VIEWS_DIR VIEWS_WORK VIEW_THREADS

VIEW_NAME = $(LEVEL)
export VIEW_NAME
VIEW_BASE = $(VIEWS_DIR)/$(VIEW_NAME)
VIEW_SDCS = $(addprefix $(VIEW_BASE)_,$(addsuffix .sdc,$(MODES)))
VIEW_LIBS = $(addprefix $(VIEW_BASE)_,$(addsuffix .lib,$(VIEW_CORNERS)))
VIEW_FILES = $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE).spef $(VIEW_SDCS) $(VIEW_LIBS)

.PHONY: views check_views scan_table pin_table

views: $(VIEW_FILES)

$(VIEWS_DIR) $(VIEWS_WORK):
	mkdir -p $@

$(VIEW_BASE).gds: $(FLOW_DIR)/final.gds | $(VIEWS_DIR)
	cp $< $@

# netlist, abstract, parasitics and constraints from one session
$(VIEW_BASE).v $(VIEW_BASE).lef $(VIEW_BASE).spef $(VIEW_SDCS) &: $(call digest,flow/views.tcl flow/scenes.tcl) $(FLOW_DIR)/$(FINAL_STAGE).odb $(FLOW_COMMON) | $(VIEWS_DIR) $(VIEWS_WORK)
	$(call pnr_run,flow/views.tcl,$(VIEWS_WORK)/views.log)

# The timing views are written from the functional constraints without the
# driving cells, which the model would otherwise count into every arc.
$(VIEWS_WORK)/model_func.sdc: $(VIEW_BASE)_func.sdc | $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

# one session a corner
$(VIEW_BASE)_%.lib: $(call digest,flow/timing_model.tcl flow/scenes.tcl tools/view_timing.tcl) $(FLOW_DIR)/$(FINAL_STAGE).odb $(VIEW_BASE).spef $(VIEWS_WORK)/model_func.sdc $(FLOW_COMMON)
	VIEW_CORNER=$* VIEW_SDC=$(VIEWS_WORK)/model_func.sdc $(call pnr_run,flow/timing_model.tcl,$(VIEWS_WORK)/timing_model_$*.log)

# read-backs of the views in the open timer, one session a mode and a corner
VIEW_CHECKS = $(addprefix $(VIEWS_WORK)/check_block_,$(addsuffix .ok,$(MODES))) $(addprefix $(VIEWS_WORK)/check_model_,$(addsuffix .ok,$(VIEW_CORNERS))) \
	$(addprefix $(VIEWS_WORK)/check_corner_,$(addsuffix .ok,$(VIEW_CORNERS)))
VIEW_CHECK_COMMON = $(call digest,scripts/view_checks.tcl flow/scenes.tcl) $(FLOW_DIR)/final.def $(FLOW_COMMON)

# $(1): script, $(2): log
define view_check
CHECK_DEF=$(FLOW_DIR)/final.def $(OPENROAD) -threads $(VIEW_THREADS) -exit $(1) > $(2) 2>&1 \
	|| { grep -E '^(MISS|check_)' $(2) || tail -5 $(2); exit 1; }
grep -h -E '^(ok|MISS|check_|netlist:|[a-z]+ at (SS|TT|FF):)' $(2)
endef

$(VIEWS_WORK)/check_block_%.ok: $(call digest,scripts/check_view_block.tcl) $(VIEW_BASE).v $(VIEW_BASE).spef $(VIEW_BASE)_%.sdc $(VIEW_CHECK_COMMON) | $(VIEWS_WORK)
	CHECK_MODE=$* $(call view_check,scripts/check_view_block.tcl,$(VIEWS_WORK)/check_block_$*.log)
	touch $@

# the block's functional port timing at each corner, under the constraints
# that the timing views were written from
$(VIEWS_WORK)/check_corner_%.ok: $(call digest,scripts/check_view_block.tcl) $(VIEW_BASE).v $(VIEW_BASE).spef $(VIEWS_WORK)/model_func.sdc $(VIEW_CHECK_COMMON) | $(VIEWS_WORK)
	CHECK_MODE=func CHECK_CORNER=$* CHECK_TABLES=1 $(call view_check,scripts/check_view_block.tcl,$(VIEWS_WORK)/check_corner_$*.log)
	touch $@

$(VIEWS_WORK)/check_model_%.ok: $(call digest,scripts/check_view_model.tcl) $(VIEW_BASE).lef $(VIEW_BASE)_%.lib $(VIEW_BASE).v $(VIEW_BASE)_func.sdc $(VIEW_CHECK_COMMON) | $(VIEWS_WORK)
	CHECK_CORNER=$* $(call view_check,scripts/check_view_model.tcl,$(VIEWS_WORK)/check_model_$*.log)
	touch $@

# The port check compares the slack tables that the functional block check
# and the corner checks write.
check_views: scripts/check_view_ports.tcl $(VIEW_CHECKS)
	tclsh scripts/check_view_ports.tcl

# the port comparison on a copy whose FF view gives frl_lane_lock[0] 10 ps
# more setup slack, where it must fail
VIEWS_FAULT = $(BUILD)/views_fault

.PHONY: check_views_fault

check_views_fault: $(VIEW_CHECKS)
	rm -rf $(VIEWS_FAULT)
	cp -r $(VIEWS_WORK) $(VIEWS_FAULT)
	python3 -c "import sys; path = sys.argv[1]; lines = [l.split() for l in open(path)]; \
		[l.__setitem__(2, str(float(l[2]) + 10.0)) for l in lines if l[0] == '{frl_lane_lock[0]}']; \
		open(path, 'w').write(''.join(' '.join(l) + '\n' for l in lines))" $(VIEWS_FAULT)/ports_ff.txt
	if VIEWS_WORK=$(VIEWS_FAULT) tclsh scripts/check_view_ports.tcl > $(VIEWS_FAULT)/check.log; then \
		echo "check_view_ports passed on the fault"; exit 1; fi
	grep -E '^(MISS|check_)' $(VIEWS_FAULT)/check.log
	grep -q -E '^MISS slack of the ports timed from the clock pin differs by up to [0-9.]+ ps between the ff view and the block \(frl_lane_lock.0.\)$$' $(VIEWS_FAULT)/check.log

# the scan chain table for integration, traced on the routed layout
SCAN_DEF ?= $(FLOW_DIR)/final.def
TABLE_THREADS = 4

scan_table: $(SCAN_DEF) $(FLOW_COMMON) scripts/scan_table.tcl scripts/spare_list.tcl
	mkdir -p $(BUILD)
	SCAN_DEF=$(SCAN_DEF) SCAN_TABLE=doc/scan_chains$(LEVEL_SUFFIX).rst $(OPENROAD) -threads $(TABLE_THREADS) -exit scripts/scan_table.tcl \
		> $(BUILD)/scan_table.log 2>&1 || { grep -E '^(MISS|scan_table:)' $(BUILD)/scan_table.log || tail -5 $(BUILD)/scan_table.log; exit 1; }
	grep '^scan_table:' $(BUILD)/scan_table.log

# the pin table for integration, from the block LEF view
PIN_LEF ?= $(VIEW_BASE).lef

pin_table: $(PIN_LEF) scripts/pin_table.py
	python3 scripts/pin_table.py $(PIN_LEF) doc/pins$(LEVEL_SUFFIX).rst

# the block LEF view's pins against release 1.0's, which a top may have placed
LEF_PINS_BLOCK ?= $(VIEW_BASE).lef
LEF_PINS_REFERENCE ?= $(RELEASE10_VIEWS)/$(DESIGN_TOP).lef

.PHONY: check_lef_pins check_lef_pins_fault

check_lef_pins: $(LEF_PINS_BLOCK) $(RELEASE10_FLOW)/final.def scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py $(LEF_PINS_BLOCK) $(LEF_PINS_REFERENCE)

# the comparison on a copy with frl_lane_lock[0] moved one M4 track north,
# where it must fail
LEF_PINS_FAULT = $(BUILD)/lef_pins_fault

check_lef_pins_fault: scripts/compare_lef_pins.py tests/lef_pins/move_pin.py
	rm -rf $(LEF_PINS_FAULT)
	mkdir -p $(LEF_PINS_FAULT)
	python3 tests/lef_pins/move_pin.py $(LEF_PINS_BLOCK) $(LEF_PINS_FAULT)/$(DESIGN_TOP).lef 'frl_lane_lock[0]' 0.144
	if python3 scripts/compare_lef_pins.py $(LEF_PINS_FAULT)/$(DESIGN_TOP).lef $(LEF_PINS_BLOCK) > $(LEF_PINS_FAULT)/check.log; then \
		echo "check_lef_pins passed on the fault"; exit 1; fi
	cat $(LEF_PINS_FAULT)/check.log
	grep -q '^MISS pin frl_lane_lock\[0\] port 0: M4 .* not in the reference$$' $(LEF_PINS_FAULT)/check.log
