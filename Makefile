SHELL = /bin/bash
.DEFAULT_GOAL := synth
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

# Two levels share this file: weywot_ftc, the released block, and
# weywot_ftc_rf, the derivative whose block buffer stands in two register
# files (make LEVEL=weywot_ftc_rf ..., or the *_rf targets below). Each
# level has its own design file, which lists its RTL, its flow settings,
# its sign-off configuration and its own build folder. Both have the top
# module weywot_ftc.
LEVEL ?= weywot_ftc
ifeq ($(LEVEL),weywot_ftc)
BUILD = build
DESIGN_JSON = design.json
FLOW_SETTINGS = flow/settings.tcl
SIGNOFF_CONFIG = signoff/weywot_ftc.toml
LEVEL_SUFFIX =
else ifeq ($(LEVEL),weywot_ftc_rf)
BUILD = build/weywot_ftc_rf
DESIGN_JSON = designs/weywot_ftc_rf.json
FLOW_SETTINGS = flow/settings_rf.tcl
SIGNOFF_CONFIG = signoff/weywot_ftc_rf.toml
LEVEL_SUFFIX = _rf
else
$(error LEVEL is weywot_ftc or weywot_ftc_rf, not $(LEVEL))
endif

# Both levels are laid out from their RTL in one pass. No spare is in use,
# and the scan chains are the flow's own.
FINAL_STAGE = 12_finish
SPARES_USED :=
SCAN_CHAINS = $(BUILD)/flow/scan_chains.txt

DESIGN_TOP = weywot_ftc
DESIGN_MACROS = fakeregfile_128x64 fakeregfile_64x64
DESIGN_RTL := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON))
export DESIGN_TOP DESIGN_MACROS DESIGN_RTL

# Stages follow the content of their sources, not their dates, because a
# new checkout dates every file anew. Each source has a digest under
# $(BUILD)/digest, rewritten only when the file's content changes, and the
# stages depend on the digests.
DIGEST_DIR = $(BUILD)/digest
digest = $(addprefix $(DIGEST_DIR)/,$(addsuffix .md5,$(1)))
source_of = $(patsubst $(DIGEST_DIR)/%.md5,%,$(1))

$(DIGEST_DIR)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC = constraints/func.sdc
export SYNTH_SDC

FLOW_SDC = constraints/func.sdc
FLOW_RESULTS = $(FLOW_DIR)
FLOW_NETLIST = $(NETLIST)
export FLOW_SETTINGS FLOW_SDC FLOW_RESULTS FLOW_NETLIST

# the register files' abstracts, from the kit's
MACRO_LEF_DIR = $(BUILD)/macros
MACRO_LEFS = $(addprefix $(MACRO_LEF_DIR)/,$(addsuffix .lef,$(DESIGN_MACROS)))
export MACRO_LEF_DIR

$(MACRO_LEF_DIR)/%.lef: $(call digest,flow/macro_lef.py)
	mkdir -p $(MACRO_LEF_DIR)
	python3 flow/macro_lef.py $(FLOW_HOME)/platforms/asap7/lef/$*.lef $@

STAGES = 1_floorplan 2_power 3_scan 4_place 5_stitch 6_repair

# weywot_ftc keeps release 1.0's pins and outline, which a top may have
# placed, and is checked against release 1.0's final DEF and abstract. Release
# 1.0 is rebuilt from its own commit, in a folder of its own, at that
# release's pinned thread counts, and must give the released final DEF byte
# for byte. The variables that this file exports are cleared for that build,
# whose own files set them.
RELEASE10_COMMIT = e814921a0493b00ef541f415d3c05a6bd7095f3f
RELEASE10_DEF_MD5 = 4dd13c369015cf978eab24daf5252360
RELEASE10_DIR = $(BUILD)/release10
RELEASE10_FLOW = $(RELEASE10_DIR)/build/flow
RELEASE10_VIEWS = $(RELEASE10_DIR)/build/views
RELEASE10_ENV = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(addprefix -u ,$(RELEASE10_EXPORTS))
RELEASE10_EXPORTS = FLOW_HOME DESIGN_TOP DESIGN_MACROS DESIGN_RTL SYNTH_SDC FLOW_SETTINGS FLOW_SDC FLOW_RESULTS FLOW_NETLIST \
	MACRO_LEF_DIR SYNTH_THREADS SYNTH_EFFORT SYNTH_VTS EQUIV_THREADS EQUIV_WALL EQUIV_RESET_CYCLES FINAL_STAGE \
	VIEWS_DIR VIEWS_WORK VIEW_THREADS SPARES_USED VIEW_NAME

export FINAL_STAGE

export SPARES_USED
FLOW_COMMON = $(call digest,flow/load.tcl $(FLOW_SETTINGS) $(wildcard constraints/*.sdc)) $(MACRO_LEFS)

.PHONY: release10 final_netlist check_floorplan_final drop cts hold route eco finish gds signoff_layout check_clock_tree check_hold check_vt check_outline check_layout synth synth_units floorplan power scan place stitch repair timing check_floorplan check_floorplan_fault picture equiv equiv_synth early_def ci_flow clean_flow
.DELETE_ON_ERROR:

# synthesis
synth: $(NETLIST)

# The sources are copied first, so that the reference of the equivalence
# check is written from exactly the text that was synthesized.
SNAPSHOT_RTL = $(addprefix $(SYNTH_DIR)/,$(DESIGN_RTL))

$(NETLIST): $(call digest,$(DESIGN_RTL) tools/synth.tcl $(wildcard constraints/*.sdc))
	rm -rf $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)
	cp --parents $(DESIGN_RTL) $(SYNTH_DIR)/
	DESIGN_RTL="$(SNAPSHOT_RTL)" $(call synth_run,$(SYNTH_DIR))

# cells and area by unit, kept in runs/
synth_units: $(NETLIST)
	cp $(SYNTH_DIR)/units.txt runs/synth_units$(LEVEL_SUFFIX).txt

# physical flow, one database a stage
$(FLOW_DIR)/1_floorplan.odb: $(call digest,flow/floorplan.tcl) $(NETLIST) $(FLOW_COMMON)
$(FLOW_DIR)/2_power.odb: $(call digest,flow/power.tcl) $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON)
$(FLOW_DIR)/3_scan.odb: $(call digest,flow/scan_swap.tcl) $(FLOW_DIR)/2_power.odb $(FLOW_COMMON)
$(FLOW_DIR)/4_place.odb: $(call digest,flow/place.tcl) $(FLOW_DIR)/3_scan.odb $(FLOW_COMMON)
$(FLOW_DIR)/5_stitch.odb: $(call digest,flow/stitch.tcl) $(FLOW_DIR)/4_place.odb $(FLOW_COMMON)
$(FLOW_DIR)/6_repair.odb: $(call digest,flow/repair.tcl flow/spares.tcl) $(FLOW_DIR)/5_stitch.odb $(FLOW_COMMON)

$(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(STAGES))):
	mkdir -p $(FLOW_DIR)
	$(call pnr_run,$(call source_of,$<),$(basename $@).log)

floorplan: $(FLOW_DIR)/1_floorplan.odb
power: $(FLOW_DIR)/2_power.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb
stitch: $(FLOW_DIR)/5_stitch.odb
repair: $(FLOW_DIR)/6_repair.odb

clean_flow:
	rm -rf $(FLOW_DIR)/[0-9]_*

# timing of the placed design, one report a mode
MODES = func capture shift
TIMING_REPORTS = $(addprefix $(FLOW_DIR)/timing_,$(addsuffix .txt,$(MODES)))

timing: $(TIMING_REPORTS)

$(FLOW_DIR)/timing_%.txt: $(call digest,flow/report.tcl) $(FLOW_DIR)/6_repair.odb $(FLOW_COMMON)
	FLOW_MODE=$* FLOW_SDC=constraints/$*.sdc $(call pnr_run,flow/report.tcl,$(FLOW_DIR)/report_$*.log)

# the project's own check of the floorplan and scan targets
OPENROAD = openroad
CHECK_FLOORPLAN = FLOW_SETTINGS=$(FLOW_SETTINGS) $(OPENROAD) -exit scripts/check_floorplan.tcl

check_floorplan: $(FLOW_DIR)/3_scan.odb $(FLOW_DIR)/6_repair.odb scripts/check_floorplan.tcl scripts/spare_list.tcl
	CHECK_STAGE=start CHECK_DEF=$(FLOW_DIR)/3_scan.def $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_start.log 2>&1 \
		|| { grep -E '^(MISS|check_)' $(FLOW_DIR)/check_start.log; exit 1; }
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_DIR)/6_repair.def SPARES_USED= $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_placed.log 2>&1 \
		|| { grep -E '^(MISS|check_)' $(FLOW_DIR)/check_placed.log; exit 1; }
	grep -h -E '^(ok|MISS|check_)' $(FLOW_DIR)/check_start.log $(FLOW_DIR)/check_placed.log

# the same check on a copy of the final DEF with one scan flop made plain
# again and left off its chain, where it must fail once
FLOORPLAN_FAULT_DIR = $(BUILD)/floorplan_fault

check_floorplan_fault: $(FLOW_DIR)/final.def scripts/check_floorplan.tcl scripts/spare_list.tcl tests/floorplan/plain_flop.tcl
	mkdir -p $(FLOORPLAN_FAULT_DIR)
	FLOW_SETTINGS=$(FLOW_SETTINGS) FAULT_SOURCE=$(FLOW_DIR)/final.def FAULT_DEF=$(FLOORPLAN_FAULT_DIR)/fault.def \
		$(OPENROAD) -exit tests/floorplan/plain_flop.tcl > $(FLOORPLAN_FAULT_DIR)/fault.log 2>&1 || { tail -5 $(FLOORPLAN_FAULT_DIR)/fault.log; exit 1; }
	grep '^swapped' $(FLOORPLAN_FAULT_DIR)/fault.log
	if CHECK_STAGE=placed CHECK_DEF=$(FLOORPLAN_FAULT_DIR)/fault.def $(CHECK_FLOORPLAN) > $(FLOORPLAN_FAULT_DIR)/check.log 2>&1; then \
		echo "check_floorplan passed on the fault"; exit 1; fi
	grep -E '^(MISS|check_)' $(FLOORPLAN_FAULT_DIR)/check.log
	test "$$(grep -c '^MISS' $(FLOORPLAN_FAULT_DIR)/check.log)" -eq 1
	grep -q '^MISS .* (DFFHQNx[1-3]_ASAP7_75t_[A-Z]*) is not a scan flop and not excluded from scan$$' $(FLOORPLAN_FAULT_DIR)/check.log

# the same check on a copy of the final DEF where one free spare flop is
# clocked by a functional clock net, off the chains, no longer a tied spare
# and not in the spare list: both faults must show, and nothing else
SPARE_FAULT_DIR = $(BUILD)/floorplan_spare_fault

.PHONY: check_floorplan_spare_fault

check_floorplan_spare_fault: $(FLOW_DIR)/final.def scripts/check_floorplan.tcl scripts/spare_list.tcl tests/floorplan/spare_flop.tcl
	mkdir -p $(SPARE_FAULT_DIR)
	FLOW_SETTINGS=$(FLOW_SETTINGS) FAULT_SOURCE=$(FLOW_DIR)/final.def FAULT_DEF=$(SPARE_FAULT_DIR)/fault.def \
		$(OPENROAD) -exit tests/floorplan/spare_flop.tcl > $(SPARE_FAULT_DIR)/fault.log 2>&1 || { tail -5 $(SPARE_FAULT_DIR)/fault.log; exit 1; }
	grep '^moved' $(SPARE_FAULT_DIR)/fault.log
	if CHECK_STAGE=placed CHECK_DEF=$(SPARE_FAULT_DIR)/fault.def $(CHECK_FLOORPLAN) > $(SPARE_FAULT_DIR)/check.log 2>&1; then \
		echo "check_floorplan passed on the fault"; exit 1; fi
	grep -E '^(MISS|check_)' $(SPARE_FAULT_DIR)/check.log
	test "$$(grep -c '^MISS' $(SPARE_FAULT_DIR)/check.log)" -eq 2
	spare=$$(sed -n 's/^moved \([^ ]*\) .*/\1/p' $(SPARE_FAULT_DIR)/fault.log); \
		grep -q "^MISS $$spare (SDFH[^)]*) is on no chain and not a tied spare: CLK on " $(SPARE_FAULT_DIR)/check.log \
		&& grep -q "^MISS $$spare has its tie cut (CLK on [^)]*) and is not in the spare list$$" $(SPARE_FAULT_DIR)/check.log

# layout picture of the placed design
picture: $(FLOW_DIR)/6_repair.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_repair.def PICTURE_FILE=$(FLOW_DIR)/placed.png \
		$(OPENROAD) -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }

# netlists with and without the scan outputs, placed and synthesized
$(FLOW_DIR)/$(DESIGN_TOP)_functional.v: $(call digest,flow/write_netlist.tcl) $(FLOW_DIR)/6_repair.odb $(FLOW_COMMON)
	FLOW_STAGE=6_repair $(call pnr_run,flow/write_netlist.tcl,$(FLOW_DIR)/write_netlist.log)

$(FLOW_DIR)/synth/$(DESIGN_TOP)_functional.v: $(call digest,flow/write_netlist.tcl) $(NETLIST) $(FLOW_COMMON)
	mkdir -p $(FLOW_DIR)/synth
	FLOW_STAGE=synth FLOW_RESULTS=$(FLOW_DIR)/synth $(call pnr_run,flow/write_netlist.tcl,$(FLOW_DIR)/synth/write_netlist.log)

# equivalence with the RTL in functional mode: the placed netlist, or the synthesized one
equiv: $(FLOW_DIR)/$(DESIGN_TOP)_functional.v
	DESIGN_RTL="$(SNAPSHOT_RTL)" $(call equiv_run,$<,$(SYNTH_DIR)/stages,$(FLOW_DIR)/equiv)

equiv_synth: $(FLOW_DIR)/synth/$(DESIGN_TOP)_functional.v
	DESIGN_RTL="$(SNAPSHOT_RTL)" $(call equiv_run,$<,$(SYNTH_DIR)/stages,$(FLOW_DIR)/equiv_synth)

# the final layout's netlists, and its floorplan and scan rules checked
# against its own floorplan
FINAL_NETLIST_DIR = $(FLOW_DIR)/final

$(FINAL_NETLIST_DIR)/$(DESIGN_TOP).v $(FINAL_NETLIST_DIR)/$(DESIGN_TOP)_functional.v &: $(call digest,flow/write_netlist.tcl) $(FLOW_DIR)/$(FINAL_STAGE).odb $(FLOW_COMMON)
	mkdir -p $(FINAL_NETLIST_DIR)
	FLOW_STAGE=$(FINAL_STAGE) NETLIST_DIR=$(FINAL_NETLIST_DIR) $(call pnr_run,flow/write_netlist.tcl,$(FINAL_NETLIST_DIR)/write_netlist.log)

final_netlist: $(FINAL_NETLIST_DIR)/$(DESIGN_TOP).v


# the floorplan and scan rules on the final layout
check_floorplan_final: $(FLOW_DIR)/3_scan.odb $(FLOW_DIR)/final.def scripts/check_floorplan.tcl scripts/spare_list.tcl
	CHECK_STAGE=start CHECK_DEF=$(FLOW_DIR)/3_scan.def $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_final_start.log 2>&1 \
		|| { grep -E '^(MISS|check_)' $(FLOW_DIR)/check_final_start.log; exit 1; }
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_DIR)/final.def $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_final_placed.log 2>&1 \
		|| { grep -E '^(MISS|check_)' $(FLOW_DIR)/check_final_placed.log; exit 1; }
	grep -h -E '^(ok|MISS|check_)' $(FLOW_DIR)/check_final_start.log $(FLOW_DIR)/check_final_placed.log

# placed DEF for signoff run signoff/weywot_ftc.toml --early $(BUILD)/flow/early.def
early_def: $(FLOW_DIR)/early.def

$(FLOW_DIR)/early.def: $(FLOW_DIR)/6_repair.odb
	cp $(FLOW_DIR)/6_repair.def $@

# CI: synthesis and the flow through placement, with its checks
ci_flow: timing check_floorplan equiv early_def

# clock tree, hold, routing and the final layout
$(FLOW_DIR)/7_cts.odb: $(call digest,flow/cts.tcl flow/macro_gate_check.tcl) $(FLOW_DIR)/6_repair.odb $(FLOW_COMMON)
	$(call pnr_run,flow/cts.tcl,$(basename $@).log)

cts: $(FLOW_DIR)/7_cts.odb

$(FLOW_DIR)/8_hold.odb: $(call digest,flow/hold.tcl flow/scenes.tcl) $(FLOW_DIR)/7_cts.odb $(FLOW_COMMON)
	$(call pnr_run,flow/hold.tcl,$(basename $@).log)

hold: $(FLOW_DIR)/8_hold.odb

$(FLOW_DIR)/10_route.odb: $(call digest,flow/route.tcl flow/scenes.tcl) $(FLOW_DIR)/8_hold.odb $(FLOW_COMMON)
	$(call pnr_run,flow/route.tcl,$(FLOW_DIR)/9_route.log)

route: $(FLOW_DIR)/10_route.odb

# last hold misses on extracted wires, repaired on the routed database
$(FLOW_DIR)/11_eco.odb: $(call digest,flow/eco.tcl flow/scenes.tcl tools/routed_repair.tcl) $(FLOW_DIR)/10_route.odb $(FLOW_COMMON)
	$(call pnr_run,flow/eco.tcl,$(basename $@).log)

eco: $(FLOW_DIR)/11_eco.odb

$(FLOW_DIR)/12_finish.odb: $(call digest,flow/finish.tcl flow/scenes.tcl) $(FLOW_DIR)/11_eco.odb $(FLOW_COMMON)
	rm -f $(FLOW_DIR)/finish_paths.txt
	$(call pnr_run,flow/finish.tcl,$(basename $@).log)

finish: $(FLOW_DIR)/12_finish.odb

# release 1.0 from its commit, and the check that it is the released layout
$(RELEASE10_DIR)/Makefile:
	rm -rf $(RELEASE10_DIR)
	mkdir -p $(RELEASE10_DIR)
	git archive $(RELEASE10_COMMIT) | tar -x -C $(RELEASE10_DIR)

$(RELEASE10_FLOW)/final.def: $(RELEASE10_DIR)/Makefile
	cd $(RELEASE10_DIR) && $(RELEASE10_ENV) $(MAKE) build/flow/final.def build/views/weywot_ftc.lef > release10.log 2>&1 \
		|| { tail -20 release10.log; exit 1; }
	echo "$(RELEASE10_DEF_MD5)  $@" | md5sum -c

release10: $(RELEASE10_FLOW)/final.def

$(FLOW_DIR)/final.def: $(FLOW_DIR)/$(FINAL_STAGE).odb
	cp $(FLOW_DIR)/$(FINAL_STAGE).def $@

# GDS: the kit's cell layouts merged in, the register files as black boxes
KLAYOUT = klayout
GDS_EMPTY_CELLS = fakeregfile_.*

$(FLOW_DIR)/final.gds: $(call digest,flow/gds.py) $(FLOW_DIR)/final.def $(MACRO_LEFS)
	$(KLAYOUT) -zz -r flow/gds.py -rd layout_def=$(FLOW_DIR)/final.def -rd out=$@ -rd top_name=$(DESIGN_TOP) \
		-rd empty='$(GDS_EMPTY_CELLS)' -rd macro_lefs=$(MACRO_LEF_DIR) > $(FLOW_DIR)/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/gds.log; exit 1; }

gds: $(FLOW_DIR)/final.gds

# sign-off of the layout, timing and decks
SIGNOFF = signoff
signoff_layout: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only timing,layout,decks --out $(BUILD)/signoff_layout

# the grid's drop estimate and the feed points for sign-off's power.sources
DROP_STAGE ?= $(FINAL_STAGE)

drop: $(FLOW_DIR)/$(DROP_STAGE).odb flow/drop.tcl
	DROP_STAGE=$(DROP_STAGE) $(call pnr_run,flow/drop.tcl,$(FLOW_DIR)/drop.log)
	grep -E '^(feed points|Percentage drop|Worstcase IR drop)' $(FLOW_DIR)/drop.log

# the project's own checks of the targets that sign-off does not measure
CHECK_STAGE = $(FINAL_STAGE)

# $(1): script, $(2): log
define check_run
$(call pnr_run,$(1),$(2))
grep -h -E '^(MISS|check_|FRL port|FRL output|macro |hold cells|spare )' $(2)
endef

check_clock_tree: $(FLOW_DIR)/$(CHECK_STAGE).odb scripts/clock_tree.tcl
	CHECK_STAGE=$(CHECK_STAGE) $(call check_run,scripts/clock_tree.tcl,$(FLOW_DIR)/check_clock_tree.log)

check_hold: $(FLOW_DIR)/$(CHECK_STAGE).odb scripts/hold_report.tcl
	CHECK_STAGE=$(CHECK_STAGE) $(call check_run,scripts/hold_report.tcl,$(FLOW_DIR)/check_hold.log)

check_vt: $(FLOW_DIR)/final.def scripts/vt_share.tcl
	FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_DEF=$(FLOW_DIR)/final.def $(OPENROAD) -exit scripts/vt_share.tcl \
		> $(FLOW_DIR)/check_vt.log 2>&1 || { grep -E '^(MISS|check_)' $(FLOW_DIR)/check_vt.log; exit 1; }
	grep -h -E '^(SL |spare |MISS|check_)' $(FLOW_DIR)/check_vt.log

# the outline against the floorplan of release 1.0
START_FLOW = $(RELEASE10_FLOW)

check_outline: $(START_FLOW)/final.def $(FLOW_DIR)/final.def scripts/outline.tcl
	FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_STAGE=start CHECK_DEF=$(START_FLOW)/3_scan.def $(OPENROAD) -exit scripts/outline.tcl \
		> $(FLOW_DIR)/check_outline_start.log 2>&1 || { grep -E '^(MISS|check_)' $(FLOW_DIR)/check_outline_start.log; exit 1; }
	FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_STAGE=final CHECK_DEF=$(FLOW_DIR)/final.def $(OPENROAD) -exit scripts/outline.tcl \
		> $(FLOW_DIR)/check_outline_final.log 2>&1 || { grep -E '^(MISS|check_)' $(FLOW_DIR)/check_outline_final.log; exit 1; }
	grep -h -E '^(die|start|final|MISS|check_)' $(FLOW_DIR)/check_outline_start.log $(FLOW_DIR)/check_outline_final.log

check_layout: check_clock_tree check_hold check_vt check_outline

include checks.mk
include views.mk
