source [file join [file dirname [info script]] scenes.tcl]

set ::clock_tree_built 1
load_scenes 11_eco $repair_corners
propagate_clocks

# Fill every row gap with filler cells alone, in each threshold, since a gap
# takes the implant of its neighbours. Decap cells placed after routing can
# break spacing to the wires.
set fill_cells {}
foreach vt $design_vts {
    foreach master $fill_masters {
        lappend fill_cells ${master}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement

save_stage 12_finish

# Extraction drops the router's patches, so it comes after the database is written.
extract_for_timing 12_finish
read_port_budgets
report_scenes
report_design_area
foreach scene [scene_names] {
    report_checks -path_delay max -scene $scene -group_path_count 3 -format end >> $results_dir/finish_paths.txt
    report_checks -path_delay min -scene $scene -group_path_count 3 -format end >> $results_dir/finish_paths.txt
}
