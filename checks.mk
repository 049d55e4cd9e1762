# the project's own simulation checks and the CI and sign-off entries

CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES = $(addprefix $(CELL_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
MACRO_MODELS = $(wildcard rtl/macros/*.sv)
RTL_FILES = $(DESIGN_RTL)

.PHONY: reset_x scan_shift bench_check mutants ci signoff layout_picture check_clock_tree_fault check_clock_gate_fault check_macro_gate_fault spare_table margins

# no control output unknown after reset, from X
RESET_X_DIR = $(BUILD)/reset_x

reset_x: tests/reset_x/weywot_ftc_reset_x_tb.sv $(RTL_FILES)
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODEL_FILES) tests/reset_x/weywot_ftc_reset_x_tb.sv > $(RESET_X_DIR)/files.f
	$(call sim_four_state,weywot_ftc_reset_x_tb,$(RESET_X_DIR)/files.f,,$(RESET_X_DIR)/run.log); status=$$?; \
		grep -E '^RESET_X' $(RESET_X_DIR)/run.log || tail -20 $(RESET_X_DIR)/run.log; \
		[ $$status -eq 0 ] && grep -q '^RESET_X PASS' $(RESET_X_DIR)/run.log

# scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN_TOP).v
SCAN_DIR ?= $(BUILD)/scan_shift

scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan_shift/scan_shift_tb.sv tests/scan_shift/cells.tcl
	mkdir -p $(SCAN_DIR)
	tclsh tests/scan_shift/cells.tcl $(SCAN_NETLIST) $(CELL_MODELS) $(SCAN_DIR)/cells.v
	printf '%s\n' tests/scan_shift/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(MACRO_MODELS) $(CELL_MODEL_FILES) > $(SCAN_DIR)/files.f
	$(call sim_four_state,scan_shift_tb,$(SCAN_DIR)/files.f,+chains=$(SCAN_CHAINS) +no_collision_check,$(SCAN_DIR)/run.log); status=$$?; \
		grep -E '^(chain|scan_shift:)' $(SCAN_DIR)/run.log || tail -20 $(SCAN_DIR)/run.log; \
		[ $$status -eq 0 ] && grep -q '^scan_shift: [0-9]* passed, 0 failed$$' $(SCAN_DIR)/run.log

# the sign-off command's function checks, each group in its own folder
SIGNOFF_FLAGS ?=

bench_check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff_mutants

early: $(FLOW_DIR)/early.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/early.def

# the test command of the README: weywot_ftc's function checks and the
# repairs' fault runs, its flow through placement with the early sign-off,
# and the same flow for the derivative
ci: bench_check repair_faults ci_flow reset_x early ci_rf

.PHONY: ci_rf signoff_rf signoff_level

ci_rf:
	$(MAKE) LEVEL=weywot_ftc_rf ci_flow early

# The derivative's whole sign-off and its own checks, from a clean checkout
# to GDS and views: make signoff_rf (SIGNOFF_FLAGS=--release for the bars).
signoff_rf:
	$(MAKE) LEVEL=weywot_ftc_rf signoff_level

signoff_level: synth gds views
	@test "$(LEVEL)" = weywot_ftc_rf || { echo "signoff_level is the derivative's; weywot_ftc's is make signoff"; exit 1; }
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_full || status=1; \
	$(MAKE) -k check_floorplan_final check_clock_tree check_hold check_vt check_views \
		scan_shift reset_x repair_faults check_macro_gate_fault collision_fault \
		check_mutant28_place mutant_place_fault mutant28_proof mutant28_pix_fault wclk_gate_proof wclk_gate_control \
		mute_reset_proof mute_reset_status_fault mute_reset_midline_fault mute_reset_undriven_fault mute_reset_port_fault \
		|| status=1; \
	exit $$status

# everything from a clean checkout to GDS (and release 1.0 rebuilt from its
# commit for the outline and pins), then the whole sign-off and the own
# checks, each run to its end whatever the others gave; SIGNOFF_FLAGS=--release
# applies the release bars to the whole run
signoff: synth release10 gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_full || status=1; \
	$(MAKE) -k check_floorplan_final check_layout check_views check_lef_pins scan_shift reset_x repair_faults \
		check_mutant28_place mutant28_proof \
		mute_reset_proof mute_reset_status_fault mute_reset_midline_fault mute_reset_undriven_fault mute_reset_port_fault \
		|| status=1; \
	exit $$status

# pictures of the routed layout for the README and the records: the
# placement coloured by clock domain, the routing and the link_clk tree
PICTURE_DIR = $(BUILD)/picture
PICTURE_WIDTH = 760
PICTURE_COLOURS = 32
PICTURE_TIMEOUT = 900
PICTURES = layout layout_routed layout_link_clk layout_spares

layout_picture: $(FLOW_DIR)/final.def $(SPARES_USED) $(FLOW_COMMON) flow/layout_pictures.tcl
	mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/*.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_DIR=$(PICTURE_DIR) PICTURE_WIDTH=$(PICTURE_WIDTH) \
		PICTURE_SPARES=$(SPARES_USED) \
		timeout $(PICTURE_TIMEOUT) $(OPENROAD) -gui -threads 4 -exit flow/layout_pictures.tcl > $(PICTURE_DIR)/pictures.log 2>&1 < /dev/null \
		|| { tail -5 $(PICTURE_DIR)/pictures.log; exit 1; }
	for name in $(PICTURES); do \
		convert $(PICTURE_DIR)/$$name.png -colors $(PICTURE_COLOURS) -set comment "generated by make layout_picture" -define png:exclude-chunk=date,time \
			PNG8:runs/$${name}$(LEVEL_SUFFIX).png || exit 1; \
	done
	grep '^picture:' $(PICTURE_DIR)/pictures.log

# the clock tree check on a copy with two clock buffers of a lane-lock register
# made slower, where it must fail
CLOCK_FAULT_DIR = $(BUILD)/clock_tree_fault

check_clock_tree_fault: $(FLOW_DIR)/$(FINAL_STAGE).odb scripts/clock_tree.tcl tests/clock_tree/slow_buffers.tcl
	mkdir -p $(CLOCK_FAULT_DIR)
	FAULT_SOURCE=$(FLOW_DIR) FLOW_RESULTS=$(CLOCK_FAULT_DIR) $(PNR) $(PNR_FLAGS) tests/clock_tree/slow_buffers.tcl > $(CLOCK_FAULT_DIR)/fault.log 2>&1 \
		|| { tail -5 $(CLOCK_FAULT_DIR)/fault.log; exit 1; }
	grep "^swapped" $(CLOCK_FAULT_DIR)/fault.log
	if CHECK_STAGE=fault FLOW_RESULTS=$(CLOCK_FAULT_DIR) $(PNR) $(PNR_FLAGS) scripts/clock_tree.tcl > $(CLOCK_FAULT_DIR)/check.log 2>&1; then \
		echo "check_clock_tree passed on the fault"; exit 1; fi
	grep -E '^(MISS|check_)' $(CLOCK_FAULT_DIR)/check.log
	grep -q '^MISS FRL output register .* (functional output budget)$$' $(CLOCK_FAULT_DIR)/check.log

# the clock tree check on a copy where one register-file clock pin hangs on a
# leaf of the tree instead of its gate's buffer. Against the same check on the
# layout itself, the copy must add the MISS of that pin's gate.
# Figures are left out of the comparison, because the two rerouted nets move
# other arrivals by a few tenths of a picosecond. The leaf buffer that then
# drives the macro pin may also push scan_clk's insertion or a skew over its
# bar, which the fault may add beside the gate's miss.
CLOCK_GATE_FAULT_DIR = $(BUILD)/clock_gate_fault
CLOCK_GATE_FAULT_PIN = u_pq.u_ram.u_macro/wclk
CLOCK_GATE_FAULT_GATE = u_pq.u_ram.u_wclk_gate.u_icg

check_clock_gate_fault: $(FLOW_DIR)/$(FINAL_STAGE).odb scripts/clock_tree.tcl tests/clock_tree/ungated_pin.tcl
	mkdir -p $(CLOCK_GATE_FAULT_DIR)
	FAULT_SOURCE=$(FLOW_DIR) FAULT_PIN=$(CLOCK_GATE_FAULT_PIN) FLOW_RESULTS=$(CLOCK_GATE_FAULT_DIR) \
		$(PNR) $(PNR_FLAGS) tests/clock_tree/ungated_pin.tcl > $(CLOCK_GATE_FAULT_DIR)/fault.log 2>&1 \
		|| { tail -5 $(CLOCK_GATE_FAULT_DIR)/fault.log; exit 1; }
	grep "^moved" $(CLOCK_GATE_FAULT_DIR)/fault.log
	CHECK_STAGE=$(FINAL_STAGE) $(PNR) $(PNR_FLAGS) scripts/clock_tree.tcl > $(CLOCK_GATE_FAULT_DIR)/layout.log 2>&1; \
		grep -q '^check_clock_tree: ' $(CLOCK_GATE_FAULT_DIR)/layout.log || { tail -5 $(CLOCK_GATE_FAULT_DIR)/layout.log; exit 1; }
	if CHECK_STAGE=fault FLOW_RESULTS=$(CLOCK_GATE_FAULT_DIR) $(PNR) $(PNR_FLAGS) scripts/clock_tree.tcl > $(CLOCK_GATE_FAULT_DIR)/check.log 2>&1; then \
		echo "check_clock_tree passed on the fault"; exit 1; fi
	grep -E '^(MISS|check_)' $(CLOCK_GATE_FAULT_DIR)/check.log
	diff <(grep '^MISS' $(CLOCK_GATE_FAULT_DIR)/layout.log | sed -E 's/[0-9]+\.[0-9]+/#/g') \
		<(grep '^MISS' $(CLOCK_GATE_FAULT_DIR)/check.log | sed -E 's/[0-9]+\.[0-9]+/#/g') | grep '^[<>]' > $(CLOCK_GATE_FAULT_DIR)/added.txt || true
	cat $(CLOCK_GATE_FAULT_DIR)/added.txt
	grep -q '^> MISS $(CLOCK_GATE_FAULT_PIN) is not driven through its own gate $(CLOCK_GATE_FAULT_GATE): on ' $(CLOCK_GATE_FAULT_DIR)/added.txt
	! grep -v -E '^> MISS ($(CLOCK_GATE_FAULT_PIN) is not driven through its own gate|scan_clk insertion delay|[a-z]+_clk skew)' $(CLOCK_GATE_FAULT_DIR)/added.txt

# the clock tree stage's gate check on its database, where it must pass, and
# on a copy where the first register-file gate on link_clk hangs on the
# nearest pix_clk leaf, where it must stop on that gate alone
MACRO_GATE_FAULT_DIR = $(BUILD)/macro_gate_fault

check_macro_gate_fault: $(FLOW_DIR)/7_cts.odb flow/macro_gate_check.tcl tests/clock_tree/gate_on_pix.tcl
	mkdir -p $(MACRO_GATE_FAULT_DIR)
	FAULT_SOURCE=$(FLOW_DIR) FLOW_RESULTS=$(MACRO_GATE_FAULT_DIR) \
		$(PNR) $(PNR_FLAGS) tests/clock_tree/gate_on_pix.tcl > $(MACRO_GATE_FAULT_DIR)/check.log 2>&1 \
		|| { tail -5 $(MACRO_GATE_FAULT_DIR)/check.log; exit 1; }
	grep -E '^(moved|macro clock gate|check_macro_gates)' $(MACRO_GATE_FAULT_DIR)/check.log
	[ $$(grep -c ' would hang on another tree: expected u_link_clk_mux.u_mux, found u_pix_clk_mux.u_mux$$' $(MACRO_GATE_FAULT_DIR)/check.log) -eq 1 ]
	grep -q '^check_macro_gates stopped on .* alone$$' $(MACRO_GATE_FAULT_DIR)/check.log

# the spare cells of the final layout by name, cell, place and use
spare_table: $(FLOW_DIR)/final.def scripts/spare_table.tcl scripts/spare_list.tcl
	mkdir -p $(BUILD)
	FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_DEF=$(FLOW_DIR)/final.def SPARE_TABLE=$(BUILD)/spare_cells.rst \
		SPARE_DEF_MD5=$$(md5sum < $(FLOW_DIR)/final.def | cut -c1-32) SPARE_LIST_MD5=$$(cat $(or $(SPARES_USED),/dev/null) | md5sum | cut -c1-32) \
		$(OPENROAD) -exit scripts/spare_table.tcl \
		> $(BUILD)/spare_table.log 2>&1 || { grep -E '^(MISS|spare_table:)' $(BUILD)/spare_table.log || tail -5 $(BUILD)/spare_table.log; exit 1; }
	mv $(BUILD)/spare_cells.rst doc/spare_cells$(LEVEL_SUFFIX).rst
	grep '^spare_table:' $(BUILD)/spare_table.log

# worst endpoints of the whole sign-off, kept in runs/
MARGINS_RUN ?= $(BUILD)/signoff_full
MARGINS_NAME ?= $(MARGINS_RUN)

margins:
	python3 scripts/worst_endpoints.py $(MARGINS_RUN) --name "$(MARGINS_NAME)" --spares "$(SPARES_USED)" > $(BUILD)/margins.txt
	mv $(BUILD)/margins.txt runs/margins$(LEVEL_SUFFIX).txt

# the mute run on two faulty copies of the RTL, where it must fail: mute taken in mid line, and
# STATUS bit 9 from the delivered mute_en
MUTE_FAULT_DIR = $(BUILD)/mute_fault
MUTE_FAULTS = mute_midline mute_status
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")

.PHONY: mute_fault

mute_fault:
	for fault in $(MUTE_FAULTS); do \
		rm -rf $(MUTE_FAULT_DIR)/$$fault; mkdir -p $(MUTE_FAULT_DIR)/$$fault; \
		cp -r rtl $(MUTE_FAULT_DIR)/$$fault/rtl; \
		patch -s -p1 -d $(MUTE_FAULT_DIR)/$$fault/rtl < tests/mutants/$$fault.patch || exit 1; \
		printf '%s\n' $(addprefix $(MUTE_FAULT_DIR)/$$fault/,$(RTL_FILES) $(MACRO_MODELS)) $(CELL_MODEL_FILES) $(BENCH_FILES) \
			> $(MUTE_FAULT_DIR)/$$fault/files.f; \
		$(call sim_four_state,weywot_ftc_tb,$(MUTE_FAULT_DIR)/$$fault/files.f,--timescale 1ns/1ps +test=mute,$(MUTE_FAULT_DIR)/$$fault/run.log); \
		grep -q '^BENCH FAIL mute' $(MUTE_FAULT_DIR)/$$fault/run.log || { echo "$$fault: the mute run did not fail"; exit 1; }; \
		echo "$$fault: $$(grep -m 1 '^BENCH FAIL at' $(MUTE_FAULT_DIR)/$$fault/run.log)"; \
	done

# the lock_loss run on a copy of the RTL whose pix clock multiplexer is held on pix_clk, where it
# must fail in its capture-mode part and nowhere else
PIX_MUX_FAULT_DIR = $(BUILD)/pix_clock_mux_fault
PIX_MUX_PATCH ?= tests/mutants/pix_clock_mux.patch

.PHONY: pix_clock_mux_fault

pix_clock_mux_fault:
	rm -rf $(PIX_MUX_FAULT_DIR)
	mkdir -p $(PIX_MUX_FAULT_DIR)
	cp -r rtl $(PIX_MUX_FAULT_DIR)/rtl
	patch -s -p1 -d $(PIX_MUX_FAULT_DIR)/rtl < $(PIX_MUX_PATCH)
	printf '%s\n' $(addprefix $(PIX_MUX_FAULT_DIR)/,$(RTL_FILES) $(MACRO_MODELS)) $(CELL_MODEL_FILES) $(BENCH_FILES) \
		> $(PIX_MUX_FAULT_DIR)/files.f
	$(call sim_four_state,weywot_ftc_tb,$(PIX_MUX_FAULT_DIR)/files.f,--timescale 1ns/1ps +test=lock_loss,$(PIX_MUX_FAULT_DIR)/run.log); \
		grep -q '^BENCH FAIL lock_loss' $(PIX_MUX_FAULT_DIR)/run.log || { echo "the lock_loss run did not fail"; exit 1; }
	grep '^BENCH FAIL at' $(PIX_MUX_FAULT_DIR)/run.log
	! grep '^BENCH FAIL at' $(PIX_MUX_FAULT_DIR)/run.log | grep -v ' in capture mode$$'

# Each repair of the function undone in a copy of the RTL
# (tests/faults/NAME.patch), where the bench run that covers it must fail
# with its own check's message: make repair_faults, or repair_fault_NAME.
REPAIR_FAULT_DIR = $(BUILD)/repair_fault
REPAIR_FAULTS = empty_line wait_dead_end axi_reset reset_underrun dropped_super_block
repair_run_empty_line = pointer
repair_says_empty_line = line [0-9]+ sent without video, with 2 islands .*pixels black, expected all
repair_run_wait_dead_end = islands
repair_says_wait_dead_end = output not back two frames .* after the stream became clean
repair_run_axi_reset = lock_loss
repair_says_axi_reset = after cfg_rst_n fell: .*, expected all 0
repair_run_reset_underrun = resets
repair_says_reset_underrun = link reset [0-9]+ pix cycles into a run of black pairs: UNDERRUN rose by
repair_run_dropped_super_block = uncorrectable
repair_says_dropped_super_block = super block of [0-9]+ groups in line [0-9]+ .*and then black, seen

.PHONY: repair_faults $(addprefix repair_fault_,$(REPAIR_FAULTS))

repair_faults: $(addprefix repair_fault_,$(REPAIR_FAULTS))

$(addprefix repair_fault_,$(REPAIR_FAULTS)): repair_fault_%: tests/faults/%.patch
	rm -rf $(REPAIR_FAULT_DIR)/$*
	mkdir -p $(REPAIR_FAULT_DIR)/$*
	cp --parents $(RTL_FILES) $(MACRO_MODELS) $(REPAIR_FAULT_DIR)/$*/
	patch -s -p1 -d $(REPAIR_FAULT_DIR)/$* < $<
	printf '%s\n' $(addprefix $(REPAIR_FAULT_DIR)/$*/,$(RTL_FILES) $(MACRO_MODELS)) $(CELL_MODEL_FILES) $(BENCH_FILES) \
		> $(REPAIR_FAULT_DIR)/$*/files.f
	$(call sim_four_state,weywot_ftc_tb,$(REPAIR_FAULT_DIR)/$*/files.f,--timescale 1ns/1ps +test=$(repair_run_$*),$(REPAIR_FAULT_DIR)/$*/run.log); \
		grep -q '^BENCH FAIL $(repair_run_$*)' $(REPAIR_FAULT_DIR)/$*/run.log || { echo "$*: the $(repair_run_$*) run did not fail"; exit 1; }
	grep -m 1 -E '$(repair_says_$*)' $(REPAIR_FAULT_DIR)/$*/run.log || { echo "$*: the $(repair_run_$*) run failed without the expected message"; exit 1; }

# the workload on a copy of the RTL whose corrector starts each block's read
# on the writer's row, where the corrector's assertion and the register
# file's model must both stop the run; with LEVEL=weywot_ftc_rf
COLLISION_FAULT_DIR = $(BUILD)/collision_fault
COLLISION_PATCH ?= tests/collision/reader_on_writer.patch

.PHONY: collision_fault

collision_fault:
	rm -rf $(COLLISION_FAULT_DIR)
	mkdir -p $(COLLISION_FAULT_DIR)
	cp --parents $(RTL_FILES) $(MACRO_MODELS) $(COLLISION_FAULT_DIR)/
	patch -s -p1 -d $(COLLISION_FAULT_DIR) < $(COLLISION_PATCH)
	printf '%s\n' $(addprefix $(COLLISION_FAULT_DIR)/,$(RTL_FILES) $(MACRO_MODELS)) $(CELL_MODEL_FILES) $(BENCH_FILES) \
		> $(COLLISION_FAULT_DIR)/files.f
	$(call sim_four_state,weywot_ftc_tb,$(COLLISION_FAULT_DIR)/files.f,--timescale 1ns/1ps +test=workload,$(COLLISION_FAULT_DIR)/run.log); \
		grep -m 1 'buffer_collision' $(COLLISION_FAULT_DIR)/run.log || { echo "the corrector's assertion did not fire"; exit 1; }
	grep -m 1 'written and read at the same edge\|read and written at the same edge' $(COLLISION_FAULT_DIR)/run.log \
		|| { echo "the register file's model did not fire"; exit 1; }
	! grep -q '^BENCH PASS' $(COLLISION_FAULT_DIR)/run.log

# the two levels side by side, kept in runs/: each level's whole sign-off
# folder and flow folder (for its clock tree and hold checks)
LEVEL_TABLE_FTC ?= build/signoff_full build/flow
LEVEL_TABLE_RF ?= build/weywot_ftc_rf/signoff_full build/weywot_ftc_rf/flow
LEVEL_TABLE_FTC_RUN ?= whole sign-off
LEVEL_TABLE_RF_RUN ?= whole sign-off

.PHONY: level_table

level_table: scripts/level_table.py
	python3 scripts/level_table.py weywot_ftc "$(LEVEL_TABLE_FTC_RUN)" $(LEVEL_TABLE_FTC) \
		weywot_ftc_rf "$(LEVEL_TABLE_RF_RUN)" $(LEVEL_TABLE_RF) > $(BUILD)/level_table.rst
	mv $(BUILD)/level_table.rst runs/level_table.rst

# power by group of release 1.1 and release 2.0, and release 2.0 scaled to the
# 4K60 raster. POWER_R11 and POWER_R20 are sign-off folders that hold
# report.json, power/instances.tsv and power/clocks.log
POWER_R11 ?=
POWER_R20 ?=
POWER_R11_NAME ?= $(POWER_R11)
POWER_R20_NAME ?= $(POWER_R20)

.PHONY: power_table

power_table: scripts/power_table.py
	@test -n "$(POWER_R11)" -a -n "$(POWER_R20)" || { echo "power_table: give POWER_R11=folder and POWER_R20=folder"; exit 1; }
	mkdir -p $(BUILD)
	python3 scripts/power_table.py $(POWER_R11) $(POWER_R20) --names "$(POWER_R11_NAME)" "$(POWER_R20_NAME)" > $(BUILD)/power_table.rst
	mv $(BUILD)/power_table.rst runs/power_table.rst

# The readers of the spare list on a copy of the final layout where one
# spare flop joins a cfg_clk chain behind a spare hold buffer and takes its D
# from a spare gate. Each must pass on the list of that change and fail on
# lists that leave the flop out, name a spare the layout lacks, or call a
# tied spare used.
SPARE_ECO_DIR = $(BUILD)/spare_eco
SPARE_ECO_GROUP = 49
SPARE_ECO_FLOP = spare_$(SPARE_ECO_GROUP)_flop
SPARE_READERS = floorplan scan_table spare_table hold clock_tree

.PHONY: check_spare_readers

$(SPARE_ECO_DIR)/spare_eco.odb: $(FLOW_DIR)/$(FINAL_STAGE).odb tests/spares/use_spares.tcl
	mkdir -p $(SPARE_ECO_DIR)
	FAULT_SOURCE=$(FLOW_DIR) FLOW_RESULTS=$(SPARE_ECO_DIR) SPARE_GROUP=$(SPARE_ECO_GROUP) \
		$(PNR) $(PNR_FLAGS) tests/spares/use_spares.tcl > $(SPARE_ECO_DIR)/eco.log 2>&1 || { tail -5 $(SPARE_ECO_DIR)/eco.log; exit 1; }
	grep '^used' $(SPARE_ECO_DIR)/eco.log

spare_reader_floorplan = CHECK_STAGE=placed CHECK_DEF=$(SPARE_ECO_DIR)/spare_eco.def $(CHECK_FLOORPLAN)
spare_reader_scan_table = SCAN_DEF=$(SPARE_ECO_DIR)/spare_eco.def SCAN_TABLE=$(SPARE_ECO_DIR)/scan_chains.rst \
	$(OPENROAD) -threads $(TABLE_THREADS) -exit scripts/scan_table.tcl
spare_reader_spare_table = CHECK_DEF=$(SPARE_ECO_DIR)/spare_eco.def SPARE_TABLE=$(SPARE_ECO_DIR)/spare_cells.rst \
	SPARE_DEF_MD5=copy SPARE_LIST_MD5=copy $(OPENROAD) -exit scripts/spare_table.tcl
spare_reader_hold = CHECK_STAGE=spare_eco FLOW_RESULTS=$(SPARE_ECO_DIR) $(PNR) $(PNR_FLAGS) scripts/hold_report.tcl
spare_reader_clock_tree = CHECK_STAGE=spare_eco FLOW_RESULTS=$(SPARE_ECO_DIR) $(PNR) $(PNR_FLAGS) scripts/clock_tree.tcl

# faulty lists and the line that each must add
spare_fault_omitted = ^MISS $(SPARE_ECO_FLOP) has its tie cut (CLK on [^)]*) and is not in the spare list$$
spare_fault_unknown = ^MISS spare list line 6 (spare_99_nand2): the layout has no spare spare_99_nand2$$
spare_fault_tied = ^MISS spare list line 6 (spare_$(SPARE_ECO_GROUP)_nor2): used as gate but still tied$$

check_spare_readers: $(addprefix $(SPARE_ECO_DIR)/reader_,$(addsuffix .ok,$(SPARE_READERS)))

# both extract into the same file
$(SPARE_ECO_DIR)/reader_clock_tree.ok: | $(SPARE_ECO_DIR)/reader_hold.ok

$(SPARE_ECO_DIR)/reader_%.ok: $(SPARE_ECO_DIR)/spare_eco.odb scripts/spare_list.tcl FORCE
	rm -f $@
	SPARES_USED=$(SPARE_ECO_DIR)/spares_used.tsv $(spare_reader_$*) > $(SPARE_ECO_DIR)/$*_used.log 2>&1 \
		|| { grep '^MISS' $(SPARE_ECO_DIR)/$*_used.log || tail -5 $(SPARE_ECO_DIR)/$*_used.log; echo "$*: failed on the list of the change"; exit 1; }
	tools/check_log.sh $(SPARE_ECO_DIR)/$*_used.log
	grep -h -E '^(spare |ok   spare|hold cells|check_[a-z_]+:|scan_table:|spare_table:)' $(SPARE_ECO_DIR)/$*_used.log
	for fault in omitted unknown tied; do \
		if SPARES_USED=$(SPARE_ECO_DIR)/spares_$$fault.tsv $(spare_reader_$*) > $(SPARE_ECO_DIR)/$*_$$fault.log 2>&1; then \
			echo "$*: passed on the $$fault list"; exit 1; fi; \
	done
	grep -q '$(spare_fault_omitted)' $(SPARE_ECO_DIR)/$*_omitted.log
	grep -q '$(spare_fault_unknown)' $(SPARE_ECO_DIR)/$*_unknown.log
	grep -q '$(spare_fault_tied)' $(SPARE_ECO_DIR)/$*_tied.log
	grep -h '^MISS' $(SPARE_ECO_DIR)/$*_omitted.log $(SPARE_ECO_DIR)/$*_unknown.log $(SPARE_ECO_DIR)/$*_tied.log
	touch $@

# the clock tree check on copies of the test change whose spare flop hangs on
# a link_clk leaf net, or on the cfg_clk net above a leaf buffer, where it
# must fail on that flop
SPARE_CLOCK_FAULT_DIR = $(BUILD)/spare_clock_fault

.PHONY: check_spare_clock_fault

check_spare_clock_fault: $(FLOW_DIR)/$(FINAL_STAGE).odb scripts/clock_tree.tcl scripts/spare_list.tcl tests/spares/use_spares.tcl
	for fault in link trunk; do \
		mkdir -p $(SPARE_CLOCK_FAULT_DIR)/$$fault; \
		FAULT_SOURCE=$(FLOW_DIR) FLOW_RESULTS=$(SPARE_CLOCK_FAULT_DIR)/$$fault SPARE_GROUP=$(SPARE_ECO_GROUP) SPARE_CLOCK=$$fault \
			$(PNR) $(PNR_FLAGS) tests/spares/use_spares.tcl > $(SPARE_CLOCK_FAULT_DIR)/$$fault/eco.log 2>&1 \
			|| { tail -5 $(SPARE_CLOCK_FAULT_DIR)/$$fault/eco.log; exit 1; }; \
		grep '^used' $(SPARE_CLOCK_FAULT_DIR)/$$fault/eco.log; \
		if SPARES_USED=$(SPARE_CLOCK_FAULT_DIR)/$$fault/spares_used.tsv CHECK_STAGE=spare_eco FLOW_RESULTS=$(SPARE_CLOCK_FAULT_DIR)/$$fault \
			$(PNR) $(PNR_FLAGS) scripts/clock_tree.tcl > $(SPARE_CLOCK_FAULT_DIR)/$$fault/check.log 2>&1; then \
			echo "check_clock_tree passed on the $$fault fault"; exit 1; fi; \
		grep -E '^(spare |MISS|check_)' $(SPARE_CLOCK_FAULT_DIR)/$$fault/check.log; \
	done
	grep -q '^MISS $(SPARE_ECO_FLOP)/CLK on [^ ]* is not a cfg_clk sink$$' $(SPARE_CLOCK_FAULT_DIR)/link/check.log
	grep -q '^MISS $(SPARE_ECO_FLOP)/CLK is on [^ ]*, not on a leaf net of the cfg_clk tree$$' $(SPARE_CLOCK_FAULT_DIR)/trunk/check.log

# The survivor mutants' proofs. The island_char mutant (28 up to release
# 3.0.2, 29 in the present draw; the targets keep the old number) is the same
# mutant in both levels' lists (the same parser file, line and change):
# check_mutant28_place
# compares the level's list from its whole sign-off with weywot_ftc's row and
# with the patch that the shared proof applies, and mutant28_proof runs that
# proof. The derivative's mutant 19 holds the write-clock gate's enable of a
# register-file wrapper at 1: wclk_gate_proof proves the wrapper so mutated
# equal to the frozen one at its boundary with every clock free, and
# wclk_gate_control runs the same script on a control that holds the enable
# at 0, which it must report as not equivalent.
MUTANT_LIST = $(BUILD)/signoff_full/mutants/mutants.csv
MUTANT28_REFERENCE = tests/mutants/mutant28_weywot_ftc.csv
MUTANT28_PATCH = tests/mutants/island_char_lane1.patch
MUTANT_PLACE_FAULT_DIR = $(BUILD)/mutant_place_fault

.PHONY: check_mutant28_place mutant_place_fault mutant28_reference mutant28_proof mutant28_pix_fault \
	wclk_gate_proof wclk_gate_control

check_mutant28_place: scripts/mutant_place.py $(MUTANT28_REFERENCE) $(MUTANT28_PATCH)
	python3 scripts/mutant_place.py $(MUTANT_LIST) $(MUTANT28_REFERENCE) $(MUTANT28_PATCH)

# the same check on a copy of the list with the mutant moved down one line, where it must fail
mutant_place_fault: scripts/mutant_place.py $(MUTANT28_REFERENCE) $(MUTANT28_PATCH)
	rm -rf $(MUTANT_PLACE_FAULT_DIR)
	mkdir -p $(MUTANT_PLACE_FAULT_DIR)
	number=$$(sed -n 's/^\([0-9]*\),.*"rtl\/frl_parser.sv:\([0-9]*\):.*/\1 \2/p' $(MUTANT28_REFERENCE)); set -- $$number; \
		sed "s|^\($$1,[^\"]*\"rtl/frl_parser.sv:\)$$2:|\1$$(($$2 + 1)):|" $(MUTANT_LIST) > $(MUTANT_PLACE_FAULT_DIR)/mutants.csv
	! cmp -s $(MUTANT_LIST) $(MUTANT_PLACE_FAULT_DIR)/mutants.csv
	! python3 scripts/mutant_place.py $(MUTANT_PLACE_FAULT_DIR)/mutants.csv $(MUTANT28_REFERENCE) $(MUTANT28_PATCH)

# writes the reference row from weywot_ftc's list (after its whole sign-off),
# found by its change, since its number follows the draw
mutant28_reference:
	@test "$(LEVEL)" = weywot_ftc || { echo "the reference is weywot_ftc's row"; exit 1; }
	test "$$(grep -c "'b_type\[1:0\] == TYPE_ISLAND', in the logic of u_parser.island_char " $(MUTANT_LIST))" = 1
	{ echo "# generated by make mutant28_reference from weywot_ftc's mutant list (mutants.csv of its whole sign-off): the header and the row of the island_char mutant"; \
		head -1 $(MUTANT_LIST); grep "'b_type\[1:0\] == TYPE_ISLAND', in the logic of u_parser.island_char " $(MUTANT_LIST); } > $(MUTANT28_REFERENCE)

mutant28_proof: tests/mutants/island_char.sh $(MUTANT28_PATCH)
	MUTANT_WORK=$(BUILD)/mutants tests/mutants/island_char.sh $(MUTANT28_PATCH)

# the same proof with the pix side's miter varying line records, which the
# timing generator reads, in place of position records: it must fail there
mutant28_pix_fault: tests/mutants/island_char.sh $(MUTANT28_PATCH)
	status=0; MUTANT_WORK=$(BUILD)/mutants PIX_VARIED_KIND=0 tests/mutants/island_char.sh $(MUTANT28_PATCH) > $(BUILD)/mutant28_pix_fault.log 2>&1 || status=$$?; \
		cat $(BUILD)/mutant28_pix_fault.log; \
		[ $$status -ne 0 ] && grep -q '^parser: equal' $(BUILD)/mutant28_pix_fault.log \
		&& grep -q '^pix: .*asserted in frame' $(BUILD)/mutant28_pix_fault.log

wclk_gate_proof: tests/mutants/wclk_gate.sh tests/mutants/wclk_gate_high.patch
	MUTANT_WORK=$(BUILD)/mutants tests/mutants/wclk_gate.sh tests/mutants/wclk_gate_high.patch

wclk_gate_control: tests/mutants/wclk_gate.sh tests/mutants/wclk_gate_low.patch
	status=0; MUTANT_WORK=$(BUILD)/mutants tests/mutants/wclk_gate.sh tests/mutants/wclk_gate_low.patch || status=$$?; \
		[ $$status -eq 1 ] || { echo "wclk_gate_control: the control was not reported as not equivalent (exit $$status)"; exit 1; }

# The mute proof: the lost pix reset of the timing generator's mute copy
# (mute_reset.patch) changes no output. Both levels carry this timing
# generator, so both sign-off targets run it with its faults. The two fault
# patches must be found not equivalent in the frames of the record, and the
# script's guards must stop a miter whose mutant copy leaves mute_en
# unconnected and a copy that gains an output which the miter never reads.
MUTE_PROOF = tests/mutants/mute_reset.sh
MUTE_PROOF_FILES = $(MUTE_PROOF) tests/mutants/mute_reset_miter.sv tests/mutants/ports_connected.py
MUTE_GUARD_FAULT_DIR = $(BUILD)/mute_guard_fault

.PHONY: mute_reset_proof mute_reset_status_fault mute_reset_midline_fault mute_reset_undriven_fault \
	mute_reset_port_fault

mute_reset_proof: $(MUTE_PROOF_FILES) tests/mutants/mute_reset.patch
	MUTANT_WORK=$(BUILD)/mutants $(MUTE_PROOF) tests/mutants/mute_reset.patch

# the proof on a fault patch: exit 1 with an output asserted in the given frame
mute_fault_proof = mkdir -p $(BUILD)/mutants; \
	status=0; MUTANT_WORK=$(BUILD)/mutants $(MUTE_PROOF) tests/mutants/$(1).patch > $(BUILD)/mutants/$(1).log 2>&1 || status=$$?; \
	cat $(BUILD)/mutants/$(1).log; \
	[ $$status -eq 1 ] && grep -q 'asserted in frame $(2)\.' $(BUILD)/mutants/$(1).log \
		|| { echo "$(1): not reported as not equivalent in frame $(2) (exit $$status)"; exit 1; }

mute_reset_status_fault: $(MUTE_PROOF_FILES) tests/mutants/mute_status.patch
	$(call mute_fault_proof,mute_status,11)

mute_reset_midline_fault: $(MUTE_PROOF_FILES) tests/mutants/mute_midline.patch
	$(call mute_fault_proof,mute_midline,15)

mute_reset_undriven_fault: $(MUTE_PROOF_FILES)
	rm -rf $(MUTE_GUARD_FAULT_DIR)
	mkdir -p $(MUTE_GUARD_FAULT_DIR)
	sed '0,/\.mute_en (mute_en),/s/ *\.mute_en (mute_en),//' tests/mutants/mute_reset_miter.sv > $(MUTE_GUARD_FAULT_DIR)/miter.sv
	! cmp -s tests/mutants/mute_reset_miter.sv $(MUTE_GUARD_FAULT_DIR)/miter.sv
	status=0; MUTANT_WORK=$(MUTE_GUARD_FAULT_DIR) MUTE_MITER=$(MUTE_GUARD_FAULT_DIR)/miter.sv $(MUTE_PROOF) \
		> $(MUTE_GUARD_FAULT_DIR)/undriven.log 2>&1 || status=$$?; \
		cat $(MUTE_GUARD_FAULT_DIR)/undriven.log; \
		[ $$status -eq 2 ] && grep -q '^mute_reset: undriven inside the copies: .*g_mutant\.u_timing\.mute_en' $(MUTE_GUARD_FAULT_DIR)/undriven.log \
		|| { echo "mute_reset_undriven_fault: the guard did not stop the miter (exit $$status)"; exit 1; }

mute_reset_port_fault: $(MUTE_PROOF_FILES) tests/mutants/mute_new_output.patch
	mkdir -p $(BUILD)/mutants
	status=0; MUTANT_WORK=$(BUILD)/mutants $(MUTE_PROOF) tests/mutants/mute_new_output.patch \
		> $(BUILD)/mutants/mute_new_output.log 2>&1 || status=$$?; \
		cat $(BUILD)/mutants/mute_new_output.log; \
		[ $$status -eq 2 ] && grep -q '^mute_new_output: unconnected .*u_timing (pix_timing_mutant) port mute_seen' $(BUILD)/mutants/mute_new_output.log \
		|| { echo "mute_reset_port_fault: the port check did not stop the proof (exit $$status)"; exit 1; }
