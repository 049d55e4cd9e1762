# design
set design_top weywot_ftc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_vts {R L SL}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}

# The register files' abstracts are the block's copies of the kit's, written
# by flow/macro_lef.py with pins and stripes that keep the M4 rules.
set macro_lef_dir $::env(MACRO_LEF_DIR)
set thread_count 8

# Repair may use every cell but those the platform bars and DFFHQx4, which
# has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# floorplan
#
# The derivative weywot_ftc_rf: the block buffer stands in two register
# files. Its first synthesis (runs/synth_units_rf.txt) gives 4277.1 um2 of
# standard cells, 6604 of them DFFHQN flops. The scan swap adds
# 6604 x (0.3645 - 0.2916) = 481.4 um2, and the eleven register files take
# 10 x 8.36 x 33.6 + 8.36 x 28.0 = 3043.0 um2 by their LEF. At 53% starting
# utilization the core is (4277.1 + 481.4 + 3043.0) / 0.53 = 14720 um2.
#
# As for weywot_ftc, the core keeps 3:2 with an even number of 0.27 um rows
# (0.405 um of width a row): 368 rows give 149.04 by 99.36 um (14808.6 um2,
# 52.7%), the nearest even count that stays at or below 53%. With weywot_ftc's
# margins of 4.32 and 6.48 um the die is 162.00 by 108.00 um (17496 um2).
set core_rows 368
set margin_north_south 4.32
set margin_east_west 6.48
set row_height 0.270
set site_width 0.054
set site_name asap7sc7p5t
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_rows * 0.405}]
set die_width [expr {$core_width + 2 * $margin_east_west}]
set die_height [expr {$core_height + 2 * $margin_north_south}]
set target_utilization 0.53
# the floorplan check holds the start at or under the target
set utilization_tolerance {0.02 0.0}

# routing: M1 holds the rails and cell pins, M8 and M9 the grid
set signal_layers M2-M7

# pins
set pin_layer_east_west M4
set pin_layer_north_south M5
# The released pitches do not fit the shorter edges: 55 west pins at 2.16 um
# need 117 um and 89 east pins at 1.44 um need 127 um of the 108 um edges.
# 1.872 and 1.152 um keep the 0.144 um phase of the M3 to M5 tracks.
set pin_pitch_west 1.872
set pin_pitch_east 1.152
set pin_pitch_north 1.44
set pin_pitch_south 4.32

# macros
#
# The core is 99.36 um tall, less than three 33.6 um register files with
# their gaps, so the macros stand in rows. The two block-buffer macros stand
# side by side across the middle of the core, east of the corrector and the
# decoders, with their pins (west edge) facing the corrector and a 6 um
# channel on each pin side; the front ends and the FRL port registers keep
# the west 35 um. The line buffer's eight macros and the packet queue stand
# in two rows along the north and south core edges east of them, each with
# its channel on the west, the queue first in the north row next to the
# parser. The middle band between the rows holds the parser and the pix
# logic, which reaches the east pins through the 10.8 um east of the rows.
# Places are the west and south edges in um, on the macro grid below and
# the rows; each pin-side channel is 6.33 um.
set macro_channel 6.0
set macro_gap 6.8
set macro_halo 1.0
set macro_orientation R0
set macro_places {
    u_rs.u_cbuf.u_ram_lower.u_macro {48.222 37.26}
    u_rs.u_cbuf.u_ram_upper.u_macro {62.910 37.26}
    u_pq.u_ram.u_macro {77.598 75.60}
    u_lbuf.u_ram[0].u_macro {92.286 69.93}
    u_lbuf.u_ram[1].u_macro {106.974 69.93}
    u_lbuf.u_ram[2].u_macro {121.662 69.93}
    u_lbuf.u_ram[3].u_macro {136.350 69.93}
    u_lbuf.u_ram[4].u_macro {92.286 4.32}
    u_lbuf.u_ram[5].u_macro {106.974 4.32}
    u_lbuf.u_ram[6].u_macro {121.662 4.32}
    u_lbuf.u_ram[7].u_macro {136.350 4.32}
}

# The register files' M4 pins end 0.076 um short of their M4 obstruction, so
# a via track just east of a pin column breaks spacing there. Columns stand
# at one phase of the 0.144 um pattern of the M3, M4 and M5 tracks, on the
# site grid (a period of 0.432 um), at the phase that routed clean.
set macro_x_period 0.432
set macro_x_phase 0.270

# power
#
# Straps are given as width, spacing, pitch and offset in um, as for
# weywot_ftc: M8 and M9 carry a VDD and a VSS strap every 6.4 um, so that
# every bump has straps of its rail under its 16 um pad, and each register
# file has a grid of its own (M5 every 1.08 um across its M4 stripes, M6
# and M7 every 5.4 um up to M8). The derivative puts 11 register files at
# 3 mW and about 20 mW of logic on 14,809 um2 of core, about 3.5 W/mm2,
# with 6 VDD and 12 VSS pads over the die in place of 12 and 15. A first
# drop run on its routed grid (make LEVEL=weywot_ftc_rf drop, on the first
# full pass) estimated 0.98% on VDD and 1.57% on VSS with these straps, so
# they stay.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set m5_strap {0.120 0.072 5.40 0.300}
set m6_strap {0.288 0.096 10.80 0.513}
set m7_strap {0.544 0.128 21.60 2.000}
set m8_strap {1.600 1.600 6.40 2.000}
set m9_strap {1.600 1.600 6.40 2.000}
set macro_m5_strap {0.120 0.072 1.08 0.600}
set macro_m6_strap {0.288 0.096 5.40 0.300}
set macro_m7_strap {0.544 0.128 5.40 0.600}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# The splitter's bumps: 16 um pads on a 50 um pitch for each rail, the VSS
# array 25 um from the VDD array, given by the centre of the first pad. The
# drop estimate takes the register files at the specification's 3 mW and
# 20 mW of logic, and the sheet and cut resistance that sign-off reads.
set bump_pitch 50.0
set pad_size 16.0
set bump_vdd {33.48 31.32}
set bump_vss {8.48 6.32}
set drop_macro_power 0.003
set drop_logic_power 0.020
set drop_resistance {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}

# scan
set scan_chain_count 16
set scan_flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_excluded_instances {u_link_rst_sync.* u_pix_rst_sync.* u_cfg_rst_sync.* u_steer.u_pll_out.*}
set scan_domains {link u_link_clk_mux pix u_pix_clk_mux cfg u_cfg_clk_mux}
set synchronizer_first_stage *sync_stage1*

# placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_SL

# Spare cells for metal-only changes, about 1% of the 29,283 synthesized
# cells: 27 groups of the mix below (297 cells), 18 on a 6 by 3 grid over
# the core and three more at each of the parser, the timing generator and
# the register file. The kit has no multiplexer cell, so AO22x1 with the group's inverter
# on its select serves as one. Each group's inputs are tied to its TIELOx1.
set spare_pattern spare_*
set spare_mix {nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 inv1 INVx1 inv2 INVx2
    buf2 BUFx2 aoi22 AOI22x1 oai22 OAI22x1 mux2 AO22x1 flop SDFHx1}
set spare_tie TIELOx1
set spare_vt R
set spare_grid {6 3}
set spare_units {u_parser 3 u_timing 3 u_regs 3}
set spare_unit_offset 8.0

# clock tree
#
# Each tree starts at its clock multiplexer, which is moved beside its clock
# pin. The register files' clock gates hang macro_gate_lift buffer levels
# above the leaves of the register tree of their domain, the tree of the
# multiplexer that drives the gate in the placed netlist: the block buffer's
# rclk gates are on link_clk. With the ICGx1 of
# the RTL and a BUFx4, the link tree's leaf size, beside the pin, the wclk
# pins came 10 to 19 ps after the latest register at SS, and scan_clk's
# insertion to them was 359 ps. An ICGx2 and a BUFx12f, the pix tree's leaf
# size, take about 20 ps off.
set clock_roots {u_link_clk_mux.u_mux link_clk u_pix_clk_mux.u_mux pix_clk u_cfg_clk_mux.u_mux cfg_clk}
set root_inset 1.5
set clock_root_cell AO22x2_ASAP7_75t_SL
set macro_clock_pins {wclk rclk}
set macro_gate_lift 1
set macro_gate_cell ICGx2_ASAP7_75t_SL
set macro_pin_buffer BUFx12f_ASAP7_75t_SL
set scan_trunk_buffer BUFx12f_ASAP7_75t_SL
set scan_port_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 30
set clock_max_slew 60
set port_register_lift 0
set port_register_buffer BUFx8_ASAP7_75t_SL

# timing repair after the tree, every mode at the slow and fast corners
set flow_modes {func capture shift}
set repair_corners {SS FF}
set setup_margin 10

# Most hold cells go on the scan hops from QN to SI. With a 10 ps margin
# ahead of routing they took 8.2% of the cell area, over the 8% allowed;
# the routed repair below mends what the smaller margin leaves.
set hold_margin 5

# Clock nets route on M6 and M7, the signal layers of least resistance
# (about 12 ohm/um against 20 on M4 and M5). Most of the link tree's latency
# is wire, which does not speed up at FF, so the tree's mean arrival ran
# 35 ps behind the FRL port registers at FF and at SS alike, and shift and
# capture missed hold at frl_lane_lock by 12 ps. On M6 and M7 the tree is
# about 8 ps shorter and these outputs pass in every mode.
set clock_layers M6-M7
set global_route_adjustment 0.25

# Sign-off extracts a few percent slower than the router, and reads slew on
# the scan_en and scan_mode trees, which the router's timer holds constant.
set case_analysis_ports {scan_en scan_mode}
set slew_margin 10
set cap_margin 10

# hold repair on the routed database
set eco_hold_margin 3

# finish
set fill_masters {FILLERxp5 FILLER}

# release 1.1 functional ECO: fillers cleared around each new cell, and the
# hold margin that stands in for the new nets' wires ahead of routing
set mute_clear_x 4.0
set mute_clear_rows 2
set mute_hold_margin 10
