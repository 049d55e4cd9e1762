# Deliberate fault for make check_floorplan_spare_fault: the first free spare
# flop takes its clock from the nearest scan flop's clock net, as a metal
# change that uses it without stitching or listing it would leave it. Its
# other pins stay tied.
source $::env(FLOW_SETTINGS)

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $macro_lef_dir/$macro.lef
}
read_def $::env(FAULT_SOURCE)

set block [ord::get_db_block]

proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set spare NULL
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match $spare_pattern [$inst getName]]} {
        if {$spare eq "NULL" && [string match *_flop [$inst getName]] && [tied [$inst findITerm CLK]]} { set spare $inst }
    } else {
        lappend flops $inst
    }
}
if {$spare eq "NULL" || ![llength $flops]} {
    puts "no free spare flop or no scan flop in $::env(FAULT_SOURCE)"
    exit 1
}

lassign [$spare getLocation] x y
set nearest ""
foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $inst $distance]
    }
}
set neighbour [lindex $nearest 0]
set clock_net [[$neighbour findITerm CLK] getNet]

set clock [$spare findITerm CLK]
set tie_net [$clock getNet]
$clock disconnect
$clock connect $clock_net
puts "moved [$spare getName] CLK from [$tie_net getName] to [$clock_net getName], the clock of [$neighbour getName]"
write_def $::env(FAULT_DEF)
