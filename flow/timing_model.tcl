source [file join [file dirname [info script]] scenes.tcl]

set views_dir $::env(VIEWS_DIR)
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design_top}]
set corner $::env(VIEW_CORNER)
set_thread_count $::env(VIEW_THREADS)

# Only this corner's libraries are read. With several corners loaded, the
# fast view took the slow corner's clock-to-output.
read_corner_libraries [list [string toupper $corner]]
read_db $results_dir/$::env(FINAL_STAGE).odb
read_sdc $::env(VIEW_SDC)
read_spef $views_dir/$view_name.spef
source tools/view_timing.tcl
time_inputs_one_by_one

write_timing_model -library_name ${view_name}_$corner -cell_name $design_top $views_dir/${view_name}_$corner.lib
