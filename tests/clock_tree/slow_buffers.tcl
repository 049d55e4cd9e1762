# Deliberate fault for make check_clock_tree_fault: the last two clock
# buffers ahead of the register behind frl_lane_lock[0] become their RVT
# twins, which share the layout, so the register is clocked late.
source [file join [file dirname [info script]] .. .. flow load.tcl]

set_thread_count 4
read_libraries
read_db $::env(FAULT_SOURCE)/$::env(FINAL_STAGE).odb

set block [ord::get_db_block]
set register [get_cells -of_objects [lindex [get_fanin -to [get_ports {frl_lane_lock[0]}] -startpoints_only] 0]]
set pin [[$block findInst [get_full_name $register]] findITerm CLK]
foreach step {1 2} {
    set driver [[$pin getNet] getFirstOutput]
    set buffer [$driver getInst]
    set name [[$buffer getMaster] getName]
    set twin [regsub {_SL$} $name {_R}]
    if {$twin eq $name} {
        puts "clock buffer [$buffer getName] is $name, not SLVT"
        exit 1
    }
    $buffer swapMaster [[ord::get_db] findMaster $twin]
    puts "swapped [$buffer getName] from $name to $twin"
    set pin [$buffer findITerm A]
}
write_db $results_dir/fault.odb
