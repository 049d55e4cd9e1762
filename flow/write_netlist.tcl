source [file join [file dirname [info script]] load.tcl]

set_thread_count $thread_count
read_libraries
if {$::env(FLOW_STAGE) eq "synth"} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $design_top
} else {
    read_db $results_dir/$::env(FLOW_STAGE).odb
}
set block [ord::get_db_block]

write_verilog -remove_cells [list $tap_master] $results_dir/$design_top.v

# The scan outputs are test ports that the RTL ties low, so a copy without
# them is the one that is compared with the RTL.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $tap_master] $results_dir/${design_top}_functional.v
