# the project's own simulation checks and the CI and sign-off entries

CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES = $(addprefix $(CELL_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
MACRO_MODELS = $(wildcard rtl/macros/*.sv)
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: reset_x scan_shift bench_check mutants ci signoff layout_picture check_clock_tree_fault margins

# no control output unknown after reset, from X
RESET_X_DIR = build/reset_x

reset_x: tests/reset_x/weywot_ftc_reset_x_tb.sv $(RTL_FILES)
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODEL_FILES) tests/reset_x/weywot_ftc_reset_x_tb.sv > $(RESET_X_DIR)/files.f
	$(call sim_four_state,weywot_ftc_reset_x_tb,$(RESET_X_DIR)/files.f,,$(RESET_X_DIR)/run.log); status=$$?; \
		grep -E '^RESET_X' $(RESET_X_DIR)/run.log || tail -20 $(RESET_X_DIR)/run.log; \
		[ $$status -eq 0 ] && grep -q '^RESET_X PASS' $(RESET_X_DIR)/run.log

# scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= $(FLOW_DIR)/$(DESIGN_TOP).v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_DIR ?= build/scan_shift

scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan_shift/scan_shift_tb.sv tests/scan_shift/cells.tcl
	mkdir -p $(SCAN_DIR)
	tclsh tests/scan_shift/cells.tcl $(SCAN_NETLIST) $(CELL_MODELS) $(SCAN_DIR)/cells.v
	printf '%s\n' tests/scan_shift/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(MACRO_MODELS) $(CELL_MODEL_FILES) > $(SCAN_DIR)/files.f
	$(call sim_four_state,scan_shift_tb,$(SCAN_DIR)/files.f,+chains=$(SCAN_CHAINS),$(SCAN_DIR)/run.log); status=$$?; \
		grep -E '^(chain|scan_shift:)' $(SCAN_DIR)/run.log || tail -20 $(SCAN_DIR)/run.log; \
		[ $$status -eq 0 ] && grep -q '^scan_shift: [0-9]* passed, 0 failed$$' $(SCAN_DIR)/run.log

# the sign-off command's function checks, each group in its own folder
SIGNOFF_CONFIG = signoff/weywot_ftc.toml
SIGNOFF_FLAGS ?=

bench_check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants

early: $(FLOW_DIR)/early.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/early.def

# the test command of the README
ci: bench_check ci_flow reset_x early

# everything from a clean checkout to GDS, then the whole sign-off and the
# own checks, each run to its end whatever the others gave; SIGNOFF_FLAGS=--release
# applies the release bars to the whole run
signoff: ci_flow gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff_full || status=1; \
	$(MAKE) -k check_layout check_views scan_shift reset_x || status=1; \
	exit $$status

# small picture of the routed layout for the README, reduced to 16 colours
layout_picture: $(FLOW_DIR)/final.def flow/picture_routed.tcl
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen FLOW_SETTINGS=$(FLOW_SETTINGS) PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_FILE=build/picture/final.png \
		openroad -exit flow/picture_routed.tcl > build/picture/picture.log 2>&1 || { tail -5 build/picture/picture.log; exit 1; }
	convert build/picture/final.png -colors 16 -resize 560x PNG8:runs/layout.png

# the clock tree check on a copy with two clock buffers of a lane-lock register
# made slower, where it must fail
CLOCK_FAULT_DIR = build/clock_tree_fault

check_clock_tree_fault: $(FLOW_DIR)/12_finish.odb scripts/clock_tree.tcl tests/clock_tree/slow_buffers.tcl
	mkdir -p $(CLOCK_FAULT_DIR)
	FAULT_SOURCE=$(FLOW_DIR) FLOW_RESULTS=$(CLOCK_FAULT_DIR) $(PNR) $(PNR_FLAGS) tests/clock_tree/slow_buffers.tcl > $(CLOCK_FAULT_DIR)/fault.log 2>&1 \
		|| { tail -5 $(CLOCK_FAULT_DIR)/fault.log; exit 1; }
	grep "^swapped" $(CLOCK_FAULT_DIR)/fault.log
	if CHECK_STAGE=fault FLOW_RESULTS=$(CLOCK_FAULT_DIR) $(PNR) $(PNR_FLAGS) scripts/clock_tree.tcl > $(CLOCK_FAULT_DIR)/check.log 2>&1; then \
		echo "check_clock_tree passed on the fault"; exit 1; fi
	grep -E '^(MISS|check_)' $(CLOCK_FAULT_DIR)/check.log
	grep -q '^MISS FRL output register .* (functional output budget)$$' $(CLOCK_FAULT_DIR)/check.log

# worst endpoints of the whole sign-off, kept in runs/
MARGINS_RUN ?= build/signoff_full
MARGINS_NAME ?= $(MARGINS_RUN)

margins:
	python3 scripts/worst_endpoints.py $(MARGINS_RUN) --name "$(MARGINS_NAME)" > build/margins.txt
	mv build/margins.txt runs/margins.txt
