# Deliberate fault for make check_floorplan_fault: one scan flop in the middle
# of a chain goes back to its plain DFFHQN twin, and the next stage's SI is
# tied to the net ahead of it, so the chains stay whole and only the plain
# flop is wrong.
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

set db [ord::get_db]
set block [ord::get_db_block]

# a scan flop whose QN drives the next stage's SI without a buffer between
proc next_stage {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return $iterm
        }
    }
    return NULL
}

set chosen NULL
foreach inst [$block getInsts] {
    if {![regexp {^SDFHx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
    set next [next_stage $inst]
    set ahead [[$inst findITerm SI] getNet]
    if {$next ne "NULL" && $ahead ne "NULL"} {
        set chosen $inst
        break
    }
}
if {$chosen eq "NULL"} {
    puts "no scan flop with a direct next stage"
    exit 1
}

set name [$chosen getName]
set from [[$chosen getMaster] getName]
set location [$chosen getLocation]
set orient [$chosen getOrient]
set nets {}
foreach iterm [$chosen getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {SE SI}} { dict set nets $pin [$iterm getNet] }
}
$next disconnect
$next connect $ahead
odb::dbInst_destroy $chosen

set plain [odb::dbInst_create $block [$db findMaster DFFHQNx${size}_ASAP7_75t_$vt] $name]
dict for {pin net} $nets {
    if {$net ne "NULL"} { [$plain findITerm $pin] connect $net }
}
$plain setOrient $orient
$plain setLocation {*}$location
$plain setPlacementStatus PLACED

puts "swapped $name from $from to [[$plain getMaster] getName], [[$next getInst] getName] SI now on [$ahead getName]"
write_def $::env(FAULT_DEF)
