source [file join [file dirname [info script]] scenes.tcl]

set views_dir $::env(VIEWS_DIR)
# the views' files carry the level's name; the cell is design_top at both levels
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design_top}]
set thread_count $::env(VIEW_THREADS)

# The port budgets of the SDC are taken at the mean clock arrival of the routed trees.
set ::clock_tree_built 1
load_scenes $::env(FINAL_STAGE) $repair_corners
propagate_clocks

# constraints, one file a mode
#
# The writer gives set_driving_cell the name of the slow library. The name is
# dropped, so that the file serves a session at any corner.
foreach mode $flow_modes {
    set file $views_dir/${view_name}_$mode.sdc
    write_sdc -mode $mode $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# netlist without the physical-only cells
set physical_cells [list $tap_master]
foreach vt $design_vts {
    foreach master $fill_masters {
        lappend physical_cells ${master}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells $physical_cells $views_dir/$view_name.v

# abstract
write_abstract_lef -bloat_occupied_layers $views_dir/$view_name.lef

# parasitics
#
# The kit has one set of extraction rules, so one SPEF serves every corner.
# Extraction comes last because it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$view_name.spef
