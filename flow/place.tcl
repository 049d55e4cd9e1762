source [file join [file dirname [info script]] load.tcl]
load_stage 3_scan

# a tie cell for each tied pin, and a buffer on each port that switches
repair_tie_fanout
buffer_ports -buffer_cell $port_buffer

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage 4_place
