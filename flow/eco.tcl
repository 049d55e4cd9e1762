source [file join [file dirname [info script]] scenes.tcl]

set ::clock_tree_built 1
load_scenes 10_route $repair_corners
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold on extracted wires runs a few ps short of the global-route estimate
# at the register files and scan inputs. Repair rounds route and extract
# again and keep only rounds that gain.
extract_for_timing 10_route
read_port_budgets
report_scenes

source tools/routed_repair.tcl
repair_on_routed_wires $eco_hold_margin $platform_dir/rcx_patterns.rules

# slew of the scan_en and scan_mode trees, after the hold cells
lift_case_analysis $case_analysis_ports
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -end_incremental
detailed_route -output_drc $results_dir/eco_drc.rpt -verbose 1
restore_case_analysis

extract_for_timing 11_eco
report_scenes
report_design_area

save_stage 11_eco
