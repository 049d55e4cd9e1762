source [file join [file dirname [info script]] scenes.tcl]

set ::clock_tree_built 1
load_scenes 8_hold $repair_corners
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $results_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
read_port_budgets
report_scenes

# repair on global routes
global_route -start_incremental
lift_case_analysis $case_analysis_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
restore_case_analysis
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_scenes
report_design_area

# ASAP7 has no antenna rules, so this normally finds nothing.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

save_stage 9_groute

# detailed route
detailed_route -output_drc $results_dir/route_drc.rpt -verbose 1
check_antennas

save_stage 10_route
