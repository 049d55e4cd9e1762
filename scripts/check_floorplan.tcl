# FLOW_SETTINGS=... CHECK_DEF=... CHECK_STAGE=start|placed SPARES_USED=... openroad -exit scripts/check_floorplan.tcl
source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] spare_list.tcl]
set stage $::env(CHECK_STAGE)

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $macro_lef_dir/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

proc pass {text} {
    puts "ok   $text"
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [um [$die dx]]
set die_y [um [$die dy]]
set north_south [um [expr {[$core yMin] - [$die yMin]}]]
set east_west [um [expr {[$core xMin] - [$die xMin]}]]
if {abs($die_x / $die_y - 1.5) > 0.002} {
    miss "die is $die_x by $die_y um, not 3:2 with east and west the short edges"
} else {
    pass "die $die_x by $die_y um"
}
if {abs($east_west - 1.5 * $north_south) > 0.01 || abs([um [expr {[$die yMax] - [$core yMax]}]] - $north_south) > 0.01
        || abs([um [expr {[$die xMax] - [$core xMax]}]] - $east_west) > 0.01} {
    miss "margins $east_west um east and west, $north_south um north and south, not 1.5 to 1 on both sides"
} else {
    pass "margins $east_west and $north_south um"
}
if {abs([um [$core dx]] - $core_width) > 0.01 || abs([um [$core dy]] - $core_height) > 0.01} {
    miss "core [um [$core dx]] by [um [$core dy]] um, settings give $core_width by $core_height"
}

# utilization after the scan swap: standard cells without taps, and macros, over the core
if {$stage eq "start"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $tap_master} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
    # points allowed below and above the target; weywot_ftc's settings, kept
    # as released, leave it at two either way
    if {![info exists utilization_tolerance]} {
        set utilization_tolerance {0.02 0.02}
    }
    lassign $utilization_tolerance below above
    if {$utilization > $target_utilization + $above || $utilization < $target_utilization - $below} {
        miss [format "starting utilization %.2f%%, target %.1f%%, %.0f points below to %.0f above" [expr {100 * $utilization}] \
            [expr {100 * $target_utilization}] [expr {100 * $below}] [expr {100 * $above}]]
    } else {
        pass [format "starting utilization %.1f%%" [expr {100 * $utilization}]]
    }
}

# pin sides
set sides {
    west {link_clk link_rst_n frl_*}
    east {pix_clk pix_rst_n tmds_* pll_*}
    north {cfg_clk cfg_rst_n s_axi_* cfg_irq}
    south {scan_*}
}
proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    set actual [side_of $bterm]
    if {$expected eq "" || $actual ne $expected} {
        miss "pin $name on the $actual edge, planned $expected"
        incr wrong
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni [list $pin_layer_east_west $pin_layer_north_south]} {
                miss "pin $name on $layer"
                incr wrong
            }
        }
    }
}
if {!$wrong} { pass "every pin on its planned edge and layer" }

# FRL bits in pin order, south to north
set last -1
set ordered 1
for {set bit 0} {$bit < 48} {incr bit} {
    set box [[$block findBTerm "frl_rx_data\[$bit\]"] getBBox]
    if {[$box yMin] <= $last} { set ordered 0 }
    set last [$box yMin]
}
if {$ordered} { pass "frl_rx_data in bit order" } else { miss "frl_rx_data out of bit order" }

# macros: orientation, inside the core, no overlap, channels and keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
set planned [expr {[info exists macro_places] ? [dict size $macro_places] : 9}]
if {[llength $macros] != $planned} { miss "[llength $macros] macros, $planned planned" }
set channel [expr {round($macro_channel * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ne $macro_orientation} {
        miss "macro $name is [$macro getOrient], planned $macro_orientation"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "macro $name leaves the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        set overlap_y [expr {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
        if {$overlap_y && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]} {
            miss "macro $name overlaps [$other getName]"
        }
        # west channel: no macro within the channel width on the pin side
        if {$overlap_y && [$other_box xMax] <= [$box xMin] && [$box xMin] - [$other_box xMax] < $channel} {
            miss "macro $name has [um [expr {[$box xMin] - [$other_box xMax]}]] um to [$other getName] on its pin side"
        }
    }
    if {[$box xMin] - [$core xMin] < $channel} { miss "macro $name has no channel to the core edge" }
}
if {$stage eq "placed"} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        set cell [$inst getBBox]
        foreach macro $macros {
            set box [$macro getBBox]
            if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax]
                    && [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
                incr intruders
            }
        }
    }
    if {$intruders} {
        miss "$intruders cells inside the $macro_halo um keep-out around the macros"
    } else {
        pass "macro keep-outs clear"
    }
}
pass "[llength $macros] macros checked"

# supplies: every power and ground pin on a supply net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {!$open_supplies} { miss "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    miss "$open_supplies supply pins off their nets"
} else {
    pass "every supply pin on its net"
}

# routing layers: signals up to the settings' top layer, which is M7 at most
set top_layer [lindex [split $signal_layers -] 1]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {$top_level > [[$tech findLayer M7] getRoutingLevel]} {
    miss "signal layers $signal_layers reach above M7"
}
# The routed signal wires' layers are judged by the sign-off's routing check.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > [[$tech findLayer M9] getRoutingLevel]} {
                miss "supply [$net getName] above M9"
            }
        }
    }
}
pass "routing layers $signal_layers"

# spare cells
#
# A spare stays out of scan only while it is still tied: its group's tie
# cell is there, every input is on a TIELO net and no output has a load. A
# spare flop that a metal change has put to use fails this, and must then
# be on a chain like any other scan register. The placed layout must agree
# with the spare list.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set spare_kinds {}
set spare_groups {}
set spare_ties {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_pattern $name]} continue
    if {![regexp {_([0-9]+)_([a-z0-9]+)$} $name -> group kind]} {
        miss "spare $name names no group and kind"
        continue
    }
    dict incr spare_kinds $kind
    dict set spare_groups $group 1
    if {$kind eq "tie" && [string match TIELO* [[$inst getMaster] getName]]} {
        dict set spare_ties $group 1
    }
}

if {$stage eq "placed"} {
    set use [spare_use $block]
    foreach fault [dict get $use faults] {
        miss $fault
    }
} else {
    set use [dict create spares [layout_spares $block] entries {} faults {}]
}
set spares {}
set spares_in_use 0
dict for {name spare} [dict get $use spares] {
    if {![dict exists $spare_ties [dict get $spare group]]} {
        set spare_reason($name) "group [dict get $spare group] has no tie cell"
        incr spares_in_use
    } elseif {[dict get $spare used]} {
        set spare_reason($name) [dict get $spare reason]
        incr spares_in_use
    } else {
        dict set spares $name 1
    }
}
set kinds [join [lmap {kind count} [lsort -stride 2 $spare_kinds] { string cat "$kind $count" }] ", "]
pass "[dict size $spare_groups] spare groups, [dict size $spares] spare cells tied and $spares_in_use in use[expr {$kinds eq "" ? "" : ": $kinds"}]"
if {$stage eq "placed" && [llength [dict get $use faults]] == 0} {
    set roles {}
    dict for {name entry} [dict get $use entries] {
        dict incr roles [dict get $entry role]
    }
    set role_text [join [lmap {role count} [lsort -stride 2 $roles] { string cat "$role $count" }] ", "]
    if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
        pass "spare list $::env(SPARES_USED): [dict size [dict get $use entries]] spares[expr {$role_text eq "" ? "" : " ($role_text)"}], as the layout has them"
    } else {
        pass "no spare list, and every spare tied"
    }
}

# registers out of scan
# Every standard cell with a CLK pin counts as a register but the clock
# gates, which take scan_en on their own test enable, and the tied spares.
set plain_flops 0
set unscanned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] eq "BLOCK" || [string match SDFH* $master_name] || [string match ICG* $master_name]} continue
    if {[dict exists $spares [$inst getName]]} continue
    if {[$master findMTerm CLK] eq "NULL"} continue
    set name [$inst getName]
    set allowed 0
    foreach pattern $scan_excluded_instances {
        if {[string match $pattern $name]} { set allowed 1 }
    }
    if {$allowed} {
        incr plain_flops
    } else {
        miss "$name ($master_name) is not a scan flop and not excluded from scan"
        incr unscanned
    }
}
if {!$unscanned} { pass "$plain_flops registers out of scan, each excluded" }

# scan chains: count, one domain each, every scan flop once, no synchronizer first stage at an end
proc domain_of {inst} {
    global scan_domains domain_cache
    set net [[$inst findITerm CLK] getNet]
    set path {}
    set domain none
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        set name [$net getName]
        if {[info exists domain_cache($name)]} {
            set domain $domain_cache($name)
            break
        }
        lappend path $name
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set found ""
        foreach {clock_domain mux} $scan_domains {
            if {[string match $mux.* [$source getName]]} { set found $clock_domain }
        }
        if {$found ne ""} {
            set domain $found
            break
        }
        set input [$source findITerm CLK]
        if {$input eq "NULL"} { set input [$source findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    foreach name $path { set domain_cache($name) $domain }
    return $domain
}

# scan inputs and ports that a net reaches, directly or through buffers and inverters
proc scan_loads {net {found {}}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            dict lappend found flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set found [scan_loads [[$inst findITerm Y] getNet] $found]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { dict lappend found ports [$bterm getName] }
    }
    return $found
}

proc loads_of {found kind} {
    expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}
}

if {$stage eq "placed"} {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $spares [$inst getName]]} {
            incr scan_flops
        }
    }
    set chained {}
    set on_chains 0
    set domain_chains {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set found [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        set domains {}
        set length 0
        set last ""
        while {[llength [loads_of $found flops]] == 1 && ![llength [loads_of $found ports]] && $length <= $scan_flops} {
            set inst [lindex [loads_of $found flops] 0]
            set domain [domain_of $inst]
            if {$domain ni $domains} { lappend domains $domain }
            incr length
            set last [$inst getName]
            dict set chained $last $chain
            set found [scan_loads [[$inst findITerm QN] getNet]]
        }
        if {[loads_of $found ports] ne [list "scan_out\[$chain\]"] || [llength [loads_of $found flops]]} {
            miss "chain $chain does not end at scan_out\[$chain\] alone"
        }
        if {[llength $domains] != 1} { miss "chain $chain crosses domains: $domains" }
        if {[string match $synchronizer_first_stage $last]} { miss "chain $chain ends on $last" }
        dict incr domain_chains [lindex $domains 0]
        incr on_chains $length
        puts "     chain $chain: $length flops, [join $domains ,]"
    }

    # every scan flop but the tied spares on a chain, by name
    set domain_flops {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {![string match SDFH* $master_name] || [dict exists $spares $name]} continue
        if {[dict exists $chained $name]} {
            dict incr domain_flops [domain_of $inst]
            if {[info exists spare_reason($name)]} {
                pass "spare $name on chain [dict get $chained $name] ([domain_of $inst])"
            }
        } elseif {[info exists spare_reason($name)]} {
            miss "$name ($master_name) is on no chain and not a tied spare: $spare_reason($name)"
        } else {
            miss "$name ($master_name) is on no chain and not a spare"
        }
    }
    foreach name [dict keys $spares] {
        if {[dict exists $chained $name]} {
            miss "$name is tied as a free spare but on chain [dict get $chained $name]"
        }
    }
    dict for {domain flops} $domain_flops {
        set chains [expr {[dict exists $domain_chains $domain] ? [dict get $domain_chains $domain] : 0}]
        set share [expr {double($flops) / $scan_flops * $scan_chain_count}]
        if {$chains < 1 || abs($chains - $share) > 1.0} {
            miss "domain $domain has $chains chains for $flops flops (share $share)"
        }
    }
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        foreach pattern $scan_excluded_instances {
            if {[string match $pattern [$inst getName]]} { miss "[$inst getName] is scanned" }
        }
    }
    pass "$scan_chain_count chains, $on_chains scan flops, chains by domain: $domain_chains"
}

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
