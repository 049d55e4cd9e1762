# Deliberate fault for make check_clock_gate_fault: the register-file clock
# pin FAULT_PIN leaves its gate's buffer for the nearest leaf net under the
# gate's own tree net, so it keeps the registers' depth and loses only its
# gate.
source [file join [file dirname [info script]] .. .. flow load.tcl]

set_thread_count 4
read_libraries
read_db $::env(FAULT_SOURCE)/$::env(FINAL_STAGE).odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -start_incremental

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set block [ord::get_db_block]
lassign [split $::env(FAULT_PIN) /] macro_name pin_name
set pin [[$block findInst $macro_name] findITerm $pin_name]
set gated [$pin getNet]
set buffer [[driver_of $gated] getInst]
set gate [[driver_of [[$buffer findITerm A] getNet]] getInst]
set tree [[$gate findITerm CLK] getNet]

lassign [$pin getAvgXY] - pin_x pin_y
set nearest ""
foreach iterm [$tree getITerms] {
    set leaf [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set net [[$leaf findITerm Y] getNet]
    set registers 0
    foreach load [$net getITerms] {
        if {[string match *DFF* [[[$load getInst] getMaster] getName]] || [string match SDF* [[[$load getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {!$registers} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $net $distance]
    }
}
if {$nearest eq ""} {
    puts "no leaf with registers under [$tree getName], the tree net of [$gate getName]"
    exit 1
}
set leaf_net [lindex $nearest 0]

# Extraction stops on a net whose metal misses a pin, so both nets are
# routed again.
$pin disconnect
$pin connect $leaf_net
foreach net [list $gated $leaf_net] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $results_dir/fault_drc.rpt
puts "moved $::env(FAULT_PIN) from [$gated getName] ([$buffer getName], [$gate getName]) to the leaf net [$leaf_net getName] under [$tree getName]"
write_db $results_dir/fault.odb
