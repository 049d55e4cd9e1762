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
set netlist_dir $results_dir
if {[info exists ::env(NETLIST_DIR)]} {
    set netlist_dir $::env(NETLIST_DIR)
}

# taps and fillers have no logic
set removed_masters [list $tap_master]
foreach vt $design_vts {
    foreach master $fill_masters {
        lappend removed_masters ${master}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells $removed_masters $netlist_dir/$design_top.v

# The scan outputs are test ports that the RTL ties low, so a copy without
# them is the one that is compared with the RTL.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $removed_masters $netlist_dir/${design_top}_functional.v
