# design
set design_top weywot_ftc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_vts {R L SL}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set thread_count 8

# Repair may use every cell but those the platform bars and DFFHQx4, which
# has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# floorplan
#
# Synthesis (runs/synth_units.txt) gives 10194.9 um2 of standard cells,
# 22980 of them DFFHQN flops. The scan swap adds 22980 x (0.3645 - 0.2916) =
# 1675.2 um2, and the nine register files take 8 x 8.36 x 33.6 + 8.36 x 28.0
# = 2481.3 um2 by their LEF. At 53% starting utilization the core is
# (10194.9 + 1675.2 + 2481.3) / 0.53 = 27078 um2.
#
# The core keeps 3:2 with an even number of 0.27 um rows, which makes its
# width a whole number of 0.054 um sites (0.405 um a row). 498 rows give
# 201.69 by 134.46 um (27119 um2, 52.9%), the nearest even count that stays
# at or below 53%. The die keeps 3:2 too, so the east and west margins are
# 1.5 times the north and south ones. Both margins are whole numbers of
# rows and of M1 tracks (steps of 1.08 and 1.62 um): 4.32 and 6.48 um give
# a die of 214.65 by 143.10 um.
set core_rows 498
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

# routing: M1 holds the rails and cell pins, M8 and M9 the grid
set signal_layers M2-M7

# pins
set pin_layer_east_west M4
set pin_layer_north_south M5
set pin_pitch_west 2.16
set pin_pitch_east 1.44
set pin_pitch_north 1.44
set pin_pitch_south 4.32

# macros
#
# Three columns of three register files, each column a 6 um channel for the
# write registers on its west (pin) side and the 8.36 um macro, 43.1 um in
# all. The pix logic is about 9% of the cells after the scan swap, which at
# the density of the link region needs the east 16.6 um, so the link region
# takes the west 142 um. The packet queue stands at the north end of the
# westmost column, next to the parser.
set link_region_width 142.0
set macro_channel 6.0
set macro_gap 6.8
set macro_halo 1.0
set macro_orientation R0

# The register files' M4 pins end 0.076 um short of their M4 obstruction, so
# a via track just east of a pin column breaks spacing there. Columns stand
# at one phase of the 0.144 um pattern of the M3, M4 and M5 tracks, on the
# site grid (a period of 0.432 um), at the phase that routed clean.
set macro_x_period 0.432
set macro_x_phase 0.270

# power
#
# Straps are given as width, spacing, pitch and offset in um. On M8 and M9
# each rail has a strap every 50 um and the two rails stand 25 um apart, under
# the VDD and VSS bump arrays of the splitter.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set m5_strap {0.120 0.072 5.40 0.300}
set m6_strap {0.288 0.096 10.80 0.513}
set m7_strap {0.544 0.128 21.60 2.000}
set m8_strap {1.600 23.400 50.00 2.000}
set m9_strap {1.600 23.400 50.00 2.000}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_chain_count 16
set scan_flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_excluded_instances {u_link_rst_sync.* u_pix_rst_sync.* u_cfg_rst_sync.* u_steer.u_pll_out.*}
set scan_domains {link u_link_clk_mux pix u_pix_clk_mux cfg u_cfg_clk_mux}
set synchronizer_first_stage *sync_stage1*

# placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_SL

# clock tree
#
# Each tree starts at its clock multiplexer, which is moved beside its clock
# pin. The register files' clock pins hang on the leaves of the register
# tree of their domain.
set clock_roots {u_link_clk_mux.u_mux link_clk u_pix_clk_mux.u_mux pix_clk u_cfg_clk_mux.u_mux cfg_clk}
set root_inset 1.5
set clock_root_cell AO22x2_ASAP7_75t_SL
set macro_clock_pins {wclk u_link_clk_mux.u_mux rclk u_pix_clk_mux.u_mux}
set scan_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 30
set clock_max_slew 60
set port_register_lift 1
set port_register_buffer BUFx8_ASAP7_75t_SL

# timing repair after the tree, every mode at the slow and fast corners
set flow_modes {func capture shift}
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 10

# routing: clock nets on M4 and above, where the wire is faster
set clock_layers M4-M7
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
