source [file join [file dirname [info script]] scenes.tcl]

# start: the routed and filled database of release 2.0
set ::clock_tree_built 1
load_scenes 12_release20 $repair_corners
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
read_spef $results_dir/12_release20.spef
read_port_budgets
report_scenes
global_route -start_incremental

set block [ord::get_db_block]
set prefix pll_eco_
set ::touched [dict create]
set ::used [dict create]
set ::used_order {}
set ::cuts [dict create]

proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name is not in the start database"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin is unconnected"
    }
    return $net
}

# an existing net, checked against the cell that drives it
proc driven_net {name pin} {
    set net [pin_net $name $pin]
    $net setDoNotTouch 0
    return $net
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    global prefix
    set net [odb::dbNet_create [ord::get_db_block] $prefix$name]
    touch $net
    return $net
}

# Cut a spare pin's tie, or take its open output, and join it to a net.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
        if {$old eq "NULL" || ![string match spare_*_tie_low [$old getName]]} {
            error "[$inst getName]/$pin is not tied"
        }
        dict lappend ::cuts [$inst getName] $pin
        touch $old
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
    } elseif {$old ne "NULL"} {
        error "[$inst getName]/$pin already drives [$old getName]"
    }
    $iterm connect $net
    touch $net
}

# A spare put to use: name, function, then pin and net pairs.
proc use_spare {name role function args} {
    set inst [find_inst $name]
    if {[dict exists $::used $name]} {
        error "spare $name used twice"
    }
    $inst setDoNotTouch 0
    foreach {pin net} $args {
        join_pin $inst $pin $net
    }
    dict set ::used $name [list $role $function]
    lappend ::used_order $name
    return $inst
}

# Move a load pin of an existing net onto another net.
proc move_load {inst_name pin net} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# existing nets of release 2.0
set pll_lock_buffered [driven_net input687 Y]
set reset_west [driven_net rebuffer2837 Y]
set reset_east [driven_net rebuffer2838 Y]
set status_decode_n [driven_net u_regs._0939_ Y]
set irq_status_decode_n [driven_net u_regs._0950_ Y]
set irq_enable_decode_n [driven_net u_regs._0952_ Y]
set read_bit_10 [driven_net u_regs._1171_ Y]
set read_bit_11 [driven_net u_regs._1184_ Y]
set irq_status_clear [driven_net rebuffer6398 Y]
set write_bit_11 [driven_net u_regs._1312_ Y]
set write_data_11_n [driven_net {u_regs.write_data[11]$_DFFE_PP_} QN]
set irq_enable_write [driven_net u_regs._1551_ Y]
set irq_enable_write_n [driven_net u_regs._1552_ Y]
set cfg_irq_next [driven_net u_regs._1750_ Y]

# The nets are checked against the loads that the change rewires.
foreach {name pin net} [list u_regs._1172_ A2 $read_bit_10 u_regs._1185_ A2 $read_bit_11 \
        {u_regs.cfg_irq$_DFF_P_} D $cfg_irq_next u_regs._1454_ A1 $irq_status_clear \
        u_regs._1562_ B2 $irq_enable_write u_regs._1562_ A1 $irq_enable_write_n \
        u_regs._1150_ A1 $status_decode_n u_regs._1141_ C1 $irq_status_decode_n u_regs._1151_ C1 $irq_enable_decode_n \
        u_pll_lock_sync._05_ B $pll_lock_buffered] {
    if {[pin_net $name $pin] ne $net} {
        error "$name/$pin is not on [$net getName]"
    }
}

# scan hops that take the new flip-flops: launch, capture, and the net into
# the capture's SI, which the new flip-flop takes over
proc hop_net {capture} {
    set net [pin_net $capture SI]
    touch $net
    return $net
}

# synchronizer, both stages on leaf 8 in the adjacent groups 39 and 50
set sync_capture {u_regs.v_sync_q[4]$_DFFE_PP_}
set sync_leaf [pin_net $sync_capture CLK]
set sync_scan_enable [pin_net $sync_capture SE]
set sync_scan_in [hop_net $sync_capture]
set sync1_d [new_net sync1_d]
set sync1 [new_net sync1]
set sync2_d [new_net sync2_d]
set sync2 [new_net sync2]
use_spare spare_39_nand2 gate "first synchronizer stage input, pll_lock with the cfg reset" \
    A $pll_lock_buffered B $reset_west Y $sync1_d
use_spare spare_39_flop flop "pll_lock synchronizer, first stage (u_pll_lock_cfg_sync.sync_stage1)" \
    D $sync1_d CLK $sync_leaf SE $sync_scan_enable SI $sync_scan_in QN $sync1
use_spare spare_50_nand2 gate "second synchronizer stage input, first stage with the cfg reset" \
    A $sync1 B $reset_west Y $sync2_d
use_spare spare_50_flop flop "pll_lock synchronizer, second stage (u_pll_lock_cfg_sync.sync_stage2)" \
    D $sync2_d CLK $sync_leaf SE $sync_scan_enable SI $sync1 QN $sync2
move_load $sync_capture SI $sync2

# previous synchronized value, its inverse on QN, in group 40 on leaf 14
set previous_capture {u_config_xfer.src_hold[133]$_DFFE_PP_}
set previous_d [new_net previous_d]
set previous_n [new_net previous_n]
set fall [new_net fall]
set previous_scan_in [hop_net $previous_capture]
use_spare spare_40_and2 gate "previous value input, second stage with the cfg reset" \
    A $sync2 B $reset_east Y $previous_d
use_spare spare_40_flop flop "previous synchronized value (u_regs.pll_lock_prev_q), inverted on QN" \
    D $previous_d CLK [pin_net $previous_capture CLK] SE [pin_net $previous_capture SE] SI $previous_scan_in QN $previous_n
move_load $previous_capture SI $previous_n
use_spare spare_40_nor2 gate "fall of the synchronized value" \
    A $previous_n B $sync2 Y $fall

# IRQ_STATUS bit 11, its inverse on QN, in group 48 on leaf 12
set status_capture {u_regs.h_active_q[5]$_DFFE_PP_}
set status_scan_in [hop_net $status_capture]
set status_clear [new_net status_clear]
set status_keep [new_net status_keep]
set status_next [new_net status_next]
set status_n [new_net status_n]
use_spare spare_48_and2 gate "IRQ_STATUS bit 11 clear, write strobe of IRQ_STATUS with write data bit 11 in lane 1" \
    A $irq_status_clear B $write_bit_11 Y $status_clear
use_spare spare_48_nor2 gate "IRQ_STATUS bit 11 kept, set and not cleared" \
    A $status_n B $status_clear Y $status_keep
use_spare spare_48_mux2 gate "IRQ_STATUS bit 11 next state, kept or set by a fall, with the cfg reset" \
    A1 $reset_east A2 $status_keep B1 $reset_east B2 $fall Y $status_next
use_spare spare_48_flop flop "IRQ_STATUS bit 11 (u_regs.lock_loss_status_q), inverted on QN" \
    D $status_next CLK [pin_net $status_capture CLK] SE [pin_net $status_capture SE] SI $status_scan_in QN $status_n
move_load $status_capture SI $status_n

# IRQ_ENABLE bit 11, its inverse on QN, in group 49 on leaf 7
set enable_capture {u_regs.r_data_q[10]$_DFFE_PP_}
set enable_scan_in [hop_net $enable_capture]
set enable_select [new_net enable_select]
set enable_next [new_net enable_next]
set enable_n [new_net enable_n]
use_spare spare_49_aoi22 gate "IRQ_ENABLE bit 11 multiplexer, write data bit 11 under the lane 1 write of IRQ_ENABLE" \
    A1 $irq_enable_write A2 $write_data_11_n B1 $irq_enable_write_n B2 $enable_n Y $enable_select
use_spare spare_49_and2 gate "IRQ_ENABLE bit 11 next state with the cfg reset" \
    A $enable_select B $reset_west Y $enable_next
use_spare spare_49_flop flop "IRQ_ENABLE bit 11 (u_regs.lock_loss_enable_q), inverted on QN" \
    D $enable_next CLK [pin_net $enable_capture CLK] SE [pin_net $enable_capture SE] SI $enable_scan_in QN $enable_n
move_load $enable_capture SI $enable_n

# read data, on the read multiplexer's outputs ahead of the read_go hold
set status_decode [new_net status_decode]
set read_status [new_net read_status_10]
set read_irq [new_net read_irq_11]
set read_any [new_net read_11]
use_spare spare_49_inv1 gate "STATUS read decode" \
    A $status_decode_n Y $status_decode
use_spare spare_49_mux2 gate "read data bit 10, STATUS bit 10 from the second synchronizer stage" \
    A1 $read_bit_10 A2 $read_bit_10 B1 $status_decode B2 $sync2 Y $read_status
move_load u_regs._1172_ A2 $read_status
use_spare spare_48_oai22 gate "read data bit 11 of IRQ_STATUS and IRQ_ENABLE" \
    A1 $irq_status_decode_n A2 $status_n B1 $irq_enable_decode_n B2 $enable_n Y $read_irq
use_spare spare_48_or2 gate "read data bit 11 joined to the other registers' bit 11" \
    A $read_bit_11 B $read_irq Y $read_any
move_load u_regs._1185_ A2 $read_any

# cfg_irq from the next-state values, in front of its D pin
set irq_next [new_net irq_next]
use_spare spare_40_mux2 gate "cfg_irq next state with IRQ_STATUS and IRQ_ENABLE bit 11" \
    A1 $status_next A2 $enable_next B1 $cfg_irq_next B2 $cfg_irq_next Y $irq_next
move_load {u_regs.cfg_irq$_DFF_P_} D $irq_next

puts "spares used: [llength $::used_order]"

# scan hops around the new flip-flops, traced through buffers and inverters
proc is_buffer {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc hop_launch {flop} {
    set net [[$flop findITerm SI] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan input of [$flop getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc hop_capture {flop} {
    set frontier [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    error "no scan capture after [$flop getName]"
}

set new_hops {}
foreach name $::used_order {
    if {[lindex [dict get $::used $name] 0] ne "flop"} continue
    set flop [find_inst $name]
    foreach hop [list [list [hop_launch $flop] $flop] [list $flop [hop_capture $flop]]] {
        set key [string map {\\ {}} [join [lmap inst $hop {$inst getName}] " -> "]]
        if {[lsearch -exact [lmap item $new_hops {lindex $item 0}] $key] < 0} {
            lappend new_hops [list $key [lindex $hop 1]]
        }
    }
}

# A spare buffer, or else an inverter pair of one group, is held in reserve
# for each new scan hop, the nearest free one to the hop's capture.
proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set reserve_candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_([0-9]+)_buf2$} $name -> group]} {
        lappend reserve_candidates [list $name]
    } elseif {[regexp {^spare_([0-9]+)_inv1$} $name -> group]} {
        lappend reserve_candidates [list $name spare_${group}_inv2]
    }
}
set reserved [dict create]
foreach hop $new_hops {
    lassign $hop key capture
    lassign [centre $capture] x y
    set best {}
    set best_distance 1e9
    foreach candidate $reserve_candidates {
        set taken 0
        foreach name $candidate {
            if {[dict exists $::used $name] || [dict exists $reserved $name]} {
                set taken 1
            }
        }
        if {$taken} continue
        lassign [centre [find_inst [lindex $candidate 0]]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y) + ([llength $candidate] - 1) * 5.0}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no spare buffer left for the hop $key"
    }
    foreach name $best {
        dict set reserved $name [list $key $best_distance]
    }
    puts [format "reserve for %s: %s (%.1f um)" $key [join $best " + "] $best_distance]
}

# Only nets whose pins changed are routed again. The router may still move
# neighbours while it clears its markers, so the record compares every net's
# wires with the start.
dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set report [open $results_dir/pll_eco_nets.txt w]
puts $report [join [lsort [dict keys $::touched]] \n]
close $report
puts "nets with changed pins: [dict size $::touched]"

global_route -end_incremental
detailed_route -output_drc $results_dir/pll_eco_drc.rpt -verbose 1
check_antennas
check_placement

# the list of spares used, which the sign-off configuration and the own
# checks read
set report [open $results_dir/spares_used.tsv w]
puts $report [join {spare cell role function tie_cut pins} \t]
foreach name $::used_order {
    lassign [dict get $::used $name] role function
    set inst [find_inst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    set cut [expr {[dict exists $::cuts $name] ? [join [dict get $::cuts $name] ,] : "-"}]
    puts $report [join [list $name [[$inst getMaster] getName] $role $function $cut [join $pins " "]] \t]
}
dict for {name reason} $reserved {
    lassign $reason key distance
    puts $report [join [list $name [[[find_inst $name] getMaster] getName] reserve \
        [format "held in reserve for the scan hop %s, %.1f um away" $key $distance] - -] \t]
}
close $report

# the crossing of pll_lock into the new first stage, for the sign-off configuration
set stage1 spare_39_flop
set report [open $results_dir/pll_eco.toml w]
puts $report "# Written by flow/pll_eco.tcl (make build/flow/13_pll_eco.odb) from the spares that the metal-only"
puts $report "# change of release 2.1 uses, and committed as signoff/pll_eco.toml; sign-off compares the two."
puts $report ""
puts $report {[[crossing]]}
puts $report {scheme = "synchroniser"}
puts $report {from = ["pll_lock"]}
puts $report "to = \[\"$stage1\"\]"
puts $report {reason = "the PLL drops and raises lock at any time; two spare flip-flops in the cfg domain, built in metal for release 2.1"}
close $report

# scan chains, traced from each scan input to its scan output
proc scan_next {net output_net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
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
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    return {}
}

set domains [dict create]
set chain_list [open $results_dir/12_release20_scan_chains.txt]
gets $chain_list
while {[gets $chain_list line] >= 0} {
    dict set domains [lindex $line 0] [lindex $line 1]
}
close $chain_list
set report [open $results_dir/pll_eco_scan_chains.txt w]
puts $report [format "%-6s %-6s %6s  %s" chain domain flops last]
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
    puts $report [format "%-6s %-6s %6d  %s" $chain [dict get $domains $chain] $flops [string map {\\ {}} $last]]
}
close $report

save_stage 13_pll_eco

extract_for_timing 13_pll_eco
read_port_budgets
report_scenes
report_design_area
foreach scene [scene_names] {
    report_checks -path_delay max -scene $scene -group_path_count 3 -format end >> $results_dir/pll_eco_paths.txt
    report_checks -path_delay min -scene $scene -group_path_count 3 -format end >> $results_dir/pll_eco_paths.txt
}

# the new flip-flops' paths, worst setup and hold through each
foreach name $::used_order {
    if {[lindex [dict get $::used $name] 0] ne "flop"} continue
    foreach scene [scene_names] {
        foreach delay {max min} {
            foreach {direction pin} {-to D -to SI -from CLK} {
                foreach path [find_timing_paths $direction [get_pins $name/$pin] -path_delay $delay -scene $scene] {
                    puts [format "eco path %-14s %-8s %-5s %-3s %-4s slack %8.1f ps" $name $scene $direction $pin $delay \
                        [get_property $path slack]]
                }
            }
        }
    }
}
