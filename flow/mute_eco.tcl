source [file join [file dirname [info script]] scenes.tcl]

# start: the routed and filled database of release 1.0
set ::clock_tree_built 1
load_scenes 12_release10 $repair_corners
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
read_spef $results_dir/12_release10.spef
read_port_budgets
report_scenes
global_route -start_incremental

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set prefix eco_mute_
set ::patch_count 0
set ::patch_insts {}
set ::patch_nets {}
set ::cloned [dict create]
set ::substitute [dict create]

proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name not in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is unconnected"
    }
    return $net
}

proc touch_net {net} {
    if {[lsearch -exact $::patch_nets $net] < 0} {
        lappend ::patch_nets $net
    }
}

proc new_net {} {
    global prefix
    set net [odb::dbNet_create [ord::get_db_block] ${prefix}n[incr ::patch_count]]
    touch_net $net
    return $net
}

# new cells start on the cell they stand in for and are legalized later
proc new_inst {master_name name near} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::patch_insts [list $inst $near]
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch_net [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch_net $net
}

# The copy of a template register's next-state logic for a new bit. Gates
# that see a substituted net are copied, the rest of the cone is shared.
proc clone_net {net} {
    set name [$net getName]
    if {[dict exists $::substitute $name]} {
        return [dict get $::substitute $name]
    }
    if {[dict exists $::cloned $name]} {
        return [dict get $::cloned $name]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        dict set ::cloned $name $net
        return $net
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        dict set ::cloned $name $net
        return $net
    }
    set inputs {}
    set changed 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set copy [clone_net [$iterm getNet]]
            if {$copy ne [$iterm getNet]} {
                set changed 1
            }
            lappend inputs [[$iterm getMTerm] getName] $copy
        }
    }
    if {!$changed} {
        dict set ::cloned $name $net
        return $net
    }
    global prefix
    set copy_inst [new_inst [$master getName] ${prefix}g[incr ::patch_count] $inst]
    foreach {pin input} $inputs {
        connect $copy_inst $pin $input
    }
    set output [new_net]
    connect $copy_inst [[$driver getMTerm] getName] $output
    dict set ::cloned $name $output
    return $output
}

# nearest leaf buffer of the template's own clock tree
proc nearest_leaf {template} {
    set clock [pin_net $template CLK]
    regsub {^clknet_leaf_[0-9]+_} [$clock getName] {} root
    lassign [$template getLocation] x y
    set best {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match "clknet_leaf_*_$root" [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $net]
                }
            }
        }
    }
    return [lindex $best 1]
}

# A new register copies its template's next-state logic with the given
# substitutions, takes the nearest leaf of the template's tree, and enters
# the template's scan chain just ahead of it.
proc new_register {name template_name} {
    set template [find_inst $template_name]
    set flop [new_inst [[$template getMaster] getName] $name $template]
    set output [new_net]
    connect $flop QN $output
    dict set ::substitute [[pin_net $template QN] getName] $output
    return $flop
}

proc finish_register {flop template_name} {
    set template [find_inst $template_name]
    connect $flop D [clone_net [pin_net $template D]]
    connect $flop SE [pin_net $template SE]
    connect $flop CLK [nearest_leaf $template]
    set scan_in [pin_net $template SI]
    connect $flop SI $scan_in
    connect $template SI [pin_net $flop QN]
    puts "register [$flop getName]: template $template_name, clock [[pin_net $flop CLK] getName], scan in [$scan_in getName]"
}

proc substitute_register {old_name new_flop} {
    dict set ::substitute [[pin_net [find_inst $old_name] QN] getName] [pin_net $new_flop QN]
}

# new registers
set control [new_register ${prefix}control_4 {u_regs.control_q[1]$_DFFE_PP_}]
set config_source [new_register ${prefix}config_source_142 {u_config_xfer.src_hold[139]$_DFFE_PP_}]
set config_target [new_register ${prefix}config_target_142 {u_config_xfer.dst_data[139]$_SDFFE_PP0P_}]
set line [new_register ${prefix}line {u_timing.scramble_on$_SDFFE_PP0P_}]
set snapshot_source [new_register ${prefix}snapshot_source_107 {u_pix_snapshot_xfer.src_hold[106]$_DFFE_PP_}]
set snapshot_target [new_register ${prefix}snapshot_target_107 {u_pix_snapshot_xfer.dst_data[106]$_DFFE_PP_}]

# CONTROL bit 4 is written from write data bit 4, in the byte of bit 1
substitute_register {u_regs.write_data[1]$_DFFE_PP_} [find_inst {u_regs.write_data[4]$_DFFE_PP_}]
# configuration bit 142 carries CONTROL bit 4 as bit 139 carries bit 1
# (both reset to 0)
substitute_register {u_regs.control_q[1]$_DFFE_PP_} $control
# the line's mute state is the top bit of the pix snapshot
substitute_register {u_pix_status.counter_changed[2]$_SDFF_PP0_} $line

finish_register $control {u_regs.control_q[1]$_DFFE_PP_}
finish_register $config_source {u_config_xfer.src_hold[139]$_DFFE_PP_}
finish_register $config_target {u_config_xfer.dst_data[139]$_SDFFE_PP0P_}
finish_register $line {u_timing.scramble_on$_SDFFE_PP0P_}
finish_register $snapshot_source {u_pix_snapshot_xfer.src_hold[106]$_DFFE_PP_}
finish_register $snapshot_target {u_pix_snapshot_xfer.dst_data[106]$_DFFE_PP_}

# black-pair select: the pixel select of every symbol data register goes
# through one AND with the inverted line mute
set select [[find_inst {u_timing._1754_}] findITerm Y]
set select_net [$select getNet]
set loads {}
foreach iterm [$select_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set gate [new_inst AND2x2_ASAP7_75t_R ${prefix}black [$select getInst]]
set gated [new_net]
foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $gated
}
connect $gate A $select_net
connect $gate B [pin_net $line QN]
connect $gate Y $gated

# read data: CONTROL bit 4 and STATUS bit 9 join the read value ahead of
# the read data registers. The decodes come inverted from the existing
# multiplexer (the terms of CONTROL bit 3 and STATUS bit 5).
proc read_bit {name value_driver pin inverted_decode register} {
    global prefix
    set driver [find_inst $value_driver]
    set value [pin_net $driver $pin]
    set term [new_inst NOR2x1_ASAP7_75t_R ${prefix}${name}_term $driver]
    set term_net [new_net]
    connect $term A $inverted_decode
    connect $term B [pin_net $register QN]
    connect $term Y $term_net
    set merge [new_inst OR2x2_ASAP7_75t_R ${prefix}${name}_value $driver]
    set merged [new_net]
    set loads {}
    foreach iterm [$value getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        connect [$iterm getInst] [[$iterm getMTerm] getName] $merged
    }
    connect $merge A $value
    connect $merge B $term_net
    connect $merge Y $merged
}

read_bit read_4 {u_regs._1040_} Y [pin_net [find_inst {u_regs._0933_}] Y] $control
read_bit read_9 {u_regs._1125_} Y [pin_net [find_inst {u_regs._0964_}] Y] $snapshot_target

puts "patch: [llength $::patch_insts] cells, [llength $::patch_nets] nets"


# Room for the patch and its hold cells: fillers are taken out only around
# each new cell, and the gaps are filled again after routing.
set dbu [$tech getDbUnitsPerMicron]
set clear_x [expr {round($mute_clear_x * $dbu)}]
set clear_y [expr {round($mute_clear_rows * $row_height * $dbu)}]
set new_insts [lmap item $::patch_insts { lindex $item 0 }]
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        dict lappend fillers_by_row $y [list $x $inst]
    }
}
set removed_fillers {}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    dict for {row fillers} $fillers_by_row {
        if {abs($row - $y) > $clear_y} {
            continue
        }
        set kept {}
        foreach filler $fillers {
            lassign $filler filler_x filler_inst
            if {abs($filler_x - $x) <= $clear_x} {
                lappend removed_fillers [$filler_inst getName]
                odb::dbInst_destroy $filler_inst
            } else {
                lappend kept $filler
            }
        }
        dict set fillers_by_row $row $kept
    }
}
set report [open $results_dir/mute_fillers.txt w]
puts $report [join [lsort $removed_fillers] \n]
close $report
puts "fillers removed: [llength $removed_fillers]"

# Every release 1.0 cell is locked, so that only new cells move.
set held [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0} {
        dict set held [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement

# Hold and slew repair touch the patch alone. Its new nets have no wires
# yet, so the hold margin here stands in for their delay.
set patch_signal_nets {}
foreach net $::patch_nets {
    if {[$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]]} {
        lappend patch_signal_nets [$net getName]
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
    }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap inst $new_insts { $inst getName }]]
unset_dont_touch [get_nets $patch_signal_nets]
report_scenes
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $mute_hold_margin -setup_margin 0
detailed_placement
check_placement
report_scenes

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst $held_insts {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

# The repair's cells and nets take the patch's prefix too.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $held $name]} {
        $inst setPlacementStatus [dict get $held $name]
    } else {
        lappend added $inst
        if {![string match ${prefix}* $name]} {
            $inst rename ${prefix}$name
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && ![string match ${prefix}* [$net getName]]} {
                $net rename ${prefix}[$net getName]
            }
        }
    }
}
puts "cells added: [llength $added]"

# Only nets whose pins changed are routed again: each of them reaches a new
# cell.
set rerouted [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set report [open $results_dir/mute_nets.txt w]
puts $report [join [lsort [dict keys $rerouted]] \n]
close $report
puts "nets rerouted: [dict size $rerouted]"

global_route -end_incremental
detailed_route -output_drc $results_dir/mute_drc.rpt -verbose 1
check_antennas

# fill the gaps again
set fill_cells {}
foreach vt $design_vts {
    foreach master $fill_masters {
        lappend fill_cells ${master}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement

# Scan chains, traced from each scan input through the SI pins and any
# buffers or inverter pairs to its scan output, for the chain table and the shift test.
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]
          || [string match CKINV* $master]}
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the next scan cell or the scan output behind a net, through buffers
proc scan_next {net output_net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next_frontier {}
        foreach candidate $frontier {
            if {$candidate eq $output_net} {
                return [list out $candidate]
            }
            foreach iterm [$candidate getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach iterm [$candidate getITerms] {
                if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                    set output [buffer_output [$iterm getInst]]
                    if {$output ne "NULL"} {
                        lappend next_frontier $output
                    }
                }
            }
        }
        set frontier $next_frontier
    }
    return {}
}

set domains [dict create]
set chain_list [open $results_dir/12_release10_scan_chains.txt]
gets $chain_list
while {[gets $chain_list line] >= 0} {
    dict set domains [lindex $line 0] [lindex $line 1]
}
close $chain_list
set report [open $results_dir/mute_scan_chains.txt w]
puts $report [format "%-6s %-7s %6s  %s" chain domain flops last]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set last {}
    while 1 {
        set step [scan_next $net $output_net]
        if {$step eq ""} {
            error "scan chain $chain ends at net [$net getName]"
        }
        lassign $step kind next
        if {$kind eq "out"} {
            break
        }
        incr flops
        set last [$next getName]
        set net [[$next findITerm QN] getNet]
    }
    puts $report [format "%-6s %-7s %6d  %s" $chain [dict get $domains $chain] $flops [string map {\\ {}} $last]]
}
close $report

save_stage 13_mute

extract_for_timing 13_mute
read_port_budgets
report_scenes
report_design_area
foreach scene [scene_names] {
    report_checks -path_delay max -scene $scene -group_path_count 3 -format end >> $results_dir/mute_paths.txt
    report_checks -path_delay min -scene $scene -group_path_count 3 -format end >> $results_dir/mute_paths.txt
}
