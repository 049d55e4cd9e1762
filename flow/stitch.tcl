source [file join [file dirname [info script]] load.tcl]
load_stage 4_place

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The domain of a flop is the clock multiplexer that its clock comes from,
# through any clock gates, buffers and inverters.
proc clock_domain {iterm} {
    global scan_domains domain_of_net
    set net [$iterm getNet]
    set visited {}
    while {$net ne "NULL"} {
        set net_name [$net getName]
        if {[info exists domain_of_net($net_name)]} { break }
        lappend visited $net_name
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set domain_of_net($net_name) none
            break
        }
        set inst [$driver getInst]
        set inst_name [$inst getName]
        set found ""
        foreach {domain mux} $scan_domains {
            if {[string match $mux.* $inst_name]} { set found $domain }
        }
        if {$found ne ""} {
            set domain_of_net($net_name) $found
            break
        }
        set input NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} {
            set domain_of_net($net_name) none
            break
        }
        set net [$input getNet]
    }
    if {$net eq "NULL"} { return none }
    set domain $domain_of_net([$net getName])
    foreach name $visited { set domain_of_net($name) $domain }
    return $domain
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq "none"} {
        error "scan flop [$inst getName] has no functional clock"
    }
    dict lappend flops $domain [concat [$inst getName] [centre $inst]]
}

# chains a domain, in proportion to its flops: whole shares, one at least,
# then the largest remainders
set total 0
dict for {domain members} $flops { incr total [llength $members] }
set shares {}
set chains_of {}
dict for {domain members} $flops {
    set share [expr {double($scan_chain_count) * [llength $members] / $total}]
    dict set shares $domain $share
    dict set chains_of $domain [expr {max(1, int($share))}]
}
proc assigned {} {
    global chains_of
    tcl::mathop::+ {*}[dict values $chains_of]
}
while {[assigned] != $scan_chain_count} {
    set ranked {}
    dict for {domain share} $shares {
        lappend ranked [list $domain [expr {$share - [dict get $chains_of $domain]}]]
    }
    if {[assigned] < $scan_chain_count} {
        dict incr chains_of [lindex [lsort -real -decreasing -index 1 $ranked] 0 0]
    } else {
        foreach entry [lsort -real -increasing -index 1 $ranked] {
            if {[dict get $chains_of [lindex $entry 0]] > 1} {
                dict incr chains_of [lindex $entry 0] -1
                break
            }
        }
    }
}

# Each chain takes an equal share of its domain's flops in order of x. A tall
# share runs north along its west half and back south along its east half, a
# wide one east along its south half and back west, so that both ends lie
# near the south edge.
proc order_share {members} {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$height >= $width} {
        set across 1
        set along 2
    } else {
        set across 2
        set along 1
    }
    set sorted [lsort -integer -index $across $members]
    set half [expr {[llength $sorted] / 2}]
    set out [lsort -integer -increasing -index $along [lrange $sorted 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index $along [lrange $sorted $half end]]
    concat $out $back
}

set chains {}
dict for {domain members} $flops {
    set count [dict get $chains_of $domain]
    set sorted [lsort -integer -index 1 $members]
    set size [llength $sorted]
    for {set share 0} {$share < $count} {incr share} {
        set first [expr {$share * $size / $count}]
        set last [expr {($share + 1) * $size / $count - 1}]
        set ordered [order_share [lrange $sorted $first $last]]
        set xs [lmap member $ordered { lindex $member 1 }]
        set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        lappend chains [list $mean_x $domain [lmap member $ordered { lindex $member 0 }]]
    }
}

# A chain must not end on a synchronizer's first stage, whose only load is
# the next stage: the last flop that is not one is moved to the end.
proc fix_end {names} {
    global synchronizer_first_stage
    for {set index [expr {[llength $names] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $synchronizer_first_stage [lindex $names $index]]} break
    }
    if {$index < 0} { error "a chain holds only synchronizer first stages" }
    set last [lindex $names $index]
    concat [lreplace $names $index $index] [list $last]
}

proc stage_net {inst} {
    global block
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
    }
    return $net
}

# stitch, chains numbered west to east, each scan_in behind a port buffer
set buffer_master [$db findMaster $port_buffer]
set report [open $results_dir/scan_chains.txt w]
puts $report [format "%-6s %-6s %6s  %s" chain domain flops last]
set index 0
foreach chain [lsort -real -index 0 $chains] {
    lassign $chain mean_x domain names
    set names [fix_end $names]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set net [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$index\]"] getNet]
    [$buffer findITerm Y] connect $net
    foreach name $names {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [stage_net $inst]
    }

    # The buffer on scan_out, or a new one in place of its tie cell, takes the last stage
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [driver_of $out_net]
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
        set input [$driver_inst findITerm A]
        $input disconnect
        $input connect $net
    } else {
        $driver disconnect
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
    }
    puts $report [format "%-6d %-6s %6d  %s" $index $domain [llength $names] [lindex $names end]]
    incr index
}
close $report

# tie cells that no longer drive anything
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
    }
}
global_connect

save_stage 5_stitch
