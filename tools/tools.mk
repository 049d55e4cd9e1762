# synthesis
SYNTH = gatesyn
SYNTH_THREADS = 8
SYNTH_EFFORT = medium
SYNTH_VTS = RVT LVT SLVT
export SYNTH_THREADS SYNTH_EFFORT SYNTH_VTS

# $(1): output folder
define synth_run
$(SYNTH) tools/synth.tcl $(1) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# place and route
PNR = laypnr
PNR_FLAGS = -exit

# $(1): stage script, $(2): log
define pnr_run
$(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
tools/check_log.sh $(2)
endef

# simulation
SIM = poppy

# equivalence: gatesyn ref writes the reference, eqcheck proves the netlist
EQUIV_THREADS = 8
EQUIV_WALL = 3600
EQUIV_RESET_CYCLES = 4
export EQUIV_THREADS EQUIV_WALL EQUIV_RESET_CYCLES

# $(1): netlist without scan outputs, $(2): synthesis stages, $(3): work folder
define equiv_run
tools/equiv.sh $(1) $(2) $(3)
endef

# netlist or RTL simulation from X in four states: $(1) top, $(2) file list, $(3) plusargs, $(4) log
SIM_THREADS = 4
define sim_four_state
$(SIM) sim --top $(1) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(2) $(3) > $(4) 2>&1
endef
