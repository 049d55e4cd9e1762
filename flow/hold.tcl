source [file join [file dirname [info script]] scenes.tcl]

# port budgets follow the tree
set ::clock_tree_built 1
load_scenes 7_cts $repair_corners
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
read_port_budgets
report_scenes

repair_timing -setup -setup_margin $setup_margin
report_scenes

# Hold is repaired in every scene at once and may not take setup slack, so
# crossings in capture get their cells at the capturing register.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes
report_design_area

save_stage 8_hold
