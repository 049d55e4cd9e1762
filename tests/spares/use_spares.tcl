# Test change for make check_spare_readers: on a copy of the final layout,
# group SPARE_GROUP's flop joins the nearest cfg_clk chain ahead of the
# nearest cfg scan register, on that register's leaf net and scan_en net,
# with the group's buffer as a hold delay on the hop into it. Its D comes
# from the group's NAND2 of pll_lock and the cfg reset, and the group's
# INVx1 is held in reserve. The list of the change is written beside the
# copy, and so are lists that leave the flop out, name a spare the layout
# lacks, or call a tied spare used.
#
# SPARE_CLOCK=link hangs the flop on the leaf net of the nearest link_clk
# register instead, and SPARE_CLOCK=trunk on the cfg_clk net that feeds the
# leaf buffer, both for the clock tree check to refuse.
source [file join [file dirname [info script]] .. .. flow load.tcl]

set_thread_count 4
read_libraries
read_db $::env(FAULT_SOURCE)/$::env(FINAL_STAGE).odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -start_incremental

set block [ord::get_db_block]
set prefix [format spare_%02d $::env(SPARE_GROUP)]

proc need {object text} {
    if {$object eq "NULL" || $object eq ""} {
        puts "no $text"
        exit 1
    }
    return $object
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# domain of a register: its clock net traced back through the tree to a
# clock multiplexer
proc domain_of {inst} {
    global scan_domains
    set net [[$inst findITerm CLK] getNet]
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        foreach {domain mux} $scan_domains {
            if {[string match $mux.* [$source getName]]} { return $domain }
        }
        set input [$source findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return none
}

set flop [need [$block findInst ${prefix}_flop] "${prefix}_flop"]
set gate [need [$block findInst ${prefix}_nand2] "${prefix}_nand2"]
set hold [need [$block findInst ${prefix}_buf2] "${prefix}_buf2"]
need [$block findInst ${prefix}_inv1] "${prefix}_inv1"
set tie_net [need [$block findNet ${prefix}_tie_low] "${prefix}_tie_low"]

# nearest scan register of a domain whose scan input is driven
proc nearest_register {flop domain} {
    global block spare_pattern
    lassign [$flop getLocation] flop_x flop_y
    set nearest ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_pattern [$inst getName]]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] eq "NULL" || [driver_of [$si getNet]] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$nearest ne "" && $distance >= [lindex $nearest 1]} continue
        if {[domain_of $inst] ne $domain} continue
        set nearest [list $inst $distance]
    }
    need [lindex $nearest 0] "$domain scan register"
}

set next [nearest_register $flop cfg]
set clock_source [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : "leaf"}]
if {$clock_source eq "link"} {
    set leaf_net [[[nearest_register $flop link] findITerm CLK] getNet]
} elseif {$clock_source eq "trunk"} {
    set leaf_buffer [[driver_of [[$next findITerm CLK] getNet]] getInst]
    set leaf_net [[$leaf_buffer findITerm A] getNet]
} else {
    set leaf_net [[$next findITerm CLK] getNet]
}
set scan_enable_net [need [[$next findITerm SE] getNet] "scan_en net at [$next getName]"]
set hop_net [[$next findITerm SI] getNet]

# pll_lock behind its input buffer, and the cfg reset
set pll_lock_net ""
foreach iterm [[[need [$block findBTerm pll_lock] "pll_lock port"] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set pll_lock_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
need $pll_lock_net "buffered pll_lock"
set reset_mux [need [$block findInst u_cfg_rst_sync.u_bypass] "cfg reset multiplexer"]
set reset_net [need [[$reset_mux findITerm Y] getNet] "cfg reset net"]

# the change
foreach inst [list $flop $gate $hold] {
    $inst setDoNotTouch 0
}
$tie_net setDoNotTouch 0

proc move {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

set d_net [odb::dbNet_create $block eco_test_spare_d]
set held_net [odb::dbNet_create $block eco_test_spare_si]
set scan_net [odb::dbNet_create $block eco_test_spare_qn]
move $gate A $pll_lock_net
move $gate B $reset_net
[$gate findITerm Y] connect $d_net
move $hold A $hop_net
[$hold findITerm Y] connect $held_net
move $flop CLK $leaf_net
move $flop D $d_net
move $flop SE $scan_enable_net
move $flop SI $held_net
[$flop findITerm QN] connect $scan_net
move $next SI $scan_net

foreach inst [list $flop $gate $hold] {
    $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# Extraction stops on a net whose metal misses a pin, so every touched net
# is routed again.
foreach net [list $pll_lock_net $reset_net $hop_net $leaf_net $scan_enable_net $tie_net] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $results_dir/spare_eco_drc.rpt

write_db $results_dir/spare_eco.odb
write_def $results_dir/spare_eco.def
puts "used ${prefix}_flop ahead of [$next getName] with CLK on [$leaf_net getName], ${prefix}_buf2 on the hop from [$hop_net getName], ${prefix}_nand2 into D"

# the list of the change, and the faulty lists
proc net_of {inst pin} {
    string map {\\ {}} [[[$inst findITerm $pin] getNet] getName]
}

proc pins_of {inst pins} {
    join [lmap pin $pins { string cat $pin = [net_of $inst $pin] }] " "
}

set header [join {spare cell role function tie_cut pins} \t]
set flop_line [join [list ${prefix}_flop [[$flop getMaster] getName] flop "test register, pll_lock with the cfg reset" CLK,D,SE,SI \
    [pins_of $flop {CLK D SE SI QN}]] \t]
set gate_line [join [list ${prefix}_nand2 [[$gate getMaster] getName] gate "test register input, pll_lock with the cfg reset" A,B \
    [pins_of $gate {A B Y}]] \t]
set hold_line [join [list ${prefix}_buf2 [[$hold getMaster] getName] hold "hold delay on the scan hop into ${prefix}_flop" A \
    [pins_of $hold {A Y}]] \t]
set reserve_line [join [list ${prefix}_inv1 INVx1_ASAP7_75t_R reserve "held in reserve for the test register" - -] \t]
set unknown_line [join [list spare_99_nand2 NAND2x1_ASAP7_75t_R gate "a group that the layout lacks" A A=[net_of $gate A]] \t]
set tied_line [join [list ${prefix}_nor2 NOR2x1_ASAP7_75t_R gate "a spare that the change left tied" A A=[net_of $gate A]] \t]

foreach {name lines} [list \
        spares_used [list $flop_line $gate_line $hold_line $reserve_line] \
        spares_omitted [list $gate_line $hold_line $reserve_line] \
        spares_unknown [list $flop_line $gate_line $hold_line $reserve_line $unknown_line] \
        spares_tied [list $flop_line $gate_line $hold_line $reserve_line $tied_line]] {
    set stream [open $results_dir/$name.tsv w]
    puts $stream $header
    foreach line $lines {
        puts $stream $line
    }
    close $stream
}
