# make check_clock_tree, with CHECK_STAGE naming the routed database
source [file join [file dirname [info script]] .. flow scenes.tcl]
source [file join [file dirname [info script]] .. flow macro_gate_check.tcl]
source [file join [file dirname [info script]] spare_list.tcl]
set stage $::env(CHECK_STAGE)
set corners {SS TT FF}
set max_insertion 350.0
set max_skew 80.0
set domains {link_clk func pix_clk func cfg_clk func scan_clk shift}

set ::clock_tree_built 1
set flow_modes {func shift capture}
load_scenes $stage $corners
propagate_clocks
extract_for_timing check_$stage
read_port_budgets

set link_latency {}
set misses 0
proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

# rising arrival at a sink, early and late, with the constraints' derates
proc arrivals {pin scene clock} {
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    list $early $late
}

# Latency of a sink is its rising arrival midway between early and late, as
# the port budgets count it, so that derates do not show as skew.
proc latency {pin scene clock} {
    set times [arrivals $pin $scene $clock]
    if {$times eq ""} {
        return ""
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc late_arrival {pin scene clock} {
    lindex [arrivals $pin $scene $clock] 1
}

proc early_arrival {pin scene clock} {
    lindex [arrivals $pin $scene $clock] 0
}

# Register-file clock pins count as sinks of the clock whose tree their gate
# hangs on in functional mode, and of scan_clk in shift. The timer takes
# rclk as a register clock pin but not wclk, so both are added here and
# taken out of the registers.
set macro_pin_count [expr {[info exists macro_places] ? 2 * [dict size $macro_places] : 18}]
set macro_pins {}
set block [ord::get_db_block]
foreach macro $macro_masters {
    foreach cell [get_cells -filter "ref_name == $macro" *] {
        foreach pin_name [macro_gate_pins] {
            set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
            set wrapper [regsub {\.u_macro$} [[sta::sta_to_db_inst $cell] getName] {}]
            set gate [$block findInst $wrapper.u_${pin_name}_gate.u_icg]
            set root [expr {$gate eq "NULL" ? "" : [clock_root [[$gate findITerm CLK] getNet] {^BUF}]}]
            if {$root eq ""} {
                miss "[get_full_name $pin] has a gate on no clock tree"
                lappend macro_pins [list $pin ""]
            } else {
                lappend macro_pins [list $pin [dict get $clock_roots $root]]
            }
        }
    }
}
if {[llength $macro_pins] != $macro_pin_count} {
    miss "[llength $macro_pins] register-file clock pins, $macro_pin_count expected"
}
set macro_latency {}

puts [format "%-9s %-6s %6s %8s %8s %8s  %s" clock corner sinks first_ps last_ps skew_ps "last sink"]
foreach {name mode} $domains {
    set_mode $mode
    set clock [get_clocks $name]
    set macro_sinks {}
    foreach entry $macro_pins {
        lassign $entry pin clock_name
        if {$name eq "scan_clk" || $clock_name eq $name} {
            lappend macro_sinks $pin
        }
    }
    set sinks {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        if {$pin ni $macro_sinks} {
            lappend sinks $pin
        }
    }
    if {![llength $sinks]} {
        miss "$name has no registers"
        continue
    }
    foreach corner $corners {
        set scene ${mode}_[string tolower $corner]
        set first ""
        set last ""
        set count 0
        foreach pin [concat $sinks $macro_sinks] {
            set time [latency $pin $scene $clock]
            set is_macro [expr {$pin in $macro_sinks}]
            if {$time eq ""} {
                if {$is_macro} {
                    miss "no $name arrival at [get_full_name $pin] at $corner"
                }
                continue
            }
            incr count
            if {$is_macro} {
                dict set macro_latency [get_full_name $pin] $mode $corner $time
            } elseif {$name eq "link_clk"} {
                dict set link_latency $corner [get_full_name $pin] $time
            }
            if {$first eq "" || $time < [lindex $first 0]} { set first [list $time [get_full_name $pin]] }
            if {$last eq "" || $time > [lindex $last 0]} { set last [list $time [get_full_name $pin]] }
        }
        if {!$count} {
            miss "$name has no clock arrival at $corner"
            continue
        }
        set skew [expr {[lindex $last 0] - [lindex $first 0]}]
        puts [format "%-9s %-6s %6d %8.1f %8.1f %8.1f  %s" $name $corner $count \
            [lindex $first 0] [lindex $last 0] $skew [lindex $last 1]]
        if {[lindex $last 0] > $max_insertion} {
            miss [format "%s insertion delay %.1f ps at %s, over %.0f ps" $name [lindex $last 0] $corner $max_insertion]
        }
        # In the test modes scan_clk reaches the three trees, which settle at
        # their own latencies, so only its insertion delay is judged.
        if {$skew > $max_skew && $name ne "scan_clk"} {
            miss [format "%s skew %.1f ps at %s, over %.0f ps" $name $skew $corner $max_skew]
        }
    }
}

set_mode func

# Spare flops that the spare list puts to use are sinks of the cfg_clk tree,
# and so are in its figures above. Each must hang on one of its leaf nets.
set spare_clock cfg_clk
set use [spare_use $block]
foreach fault [dict get $use faults] {
    miss $fault
}
set spare_clock_sinks [lmap pin [all_registers -clock $spare_clock -edge_triggered -clock_pins] { get_full_name $pin }]
set used_spare_flops 0
dict for {name entry} [dict get $use entries] {
    if {[dict get $entry role] ne "flop"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    incr used_spare_flops
    set net [[$inst findITerm CLK] getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [spare_plain [$net getName]]}]
    set pin [get_pins $name/CLK]
    set times {}
    foreach corner $corners {
        set time [latency $pin func_[string tolower $corner] [get_clocks $spare_clock]]
        lappend times [expr {$time eq "" ? "-" : [format %.1f $time]}]
    }
    puts [format "spare %-14s CLK on %-22s %s %s ps at SS, TT and FF" $name $net_name $spare_clock [join $times " "]]
    if {"$name/CLK" ni $spare_clock_sinks || "-" in $times} {
        miss "$name/CLK on $net_name is not a $spare_clock sink"
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [spare_driver $net]}]
    if {![string match clknet_leaf_* $net_name] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        miss "$name/CLK is on $net_name, not on a leaf net of the $spare_clock tree"
    }
}

# The timer applies a library's default_max_transition to output pins only,
# so the limit at the register files' clock pins is read from the Liberty
# file that the scenes load.
proc liberty_max_transition {file pin} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        return ""
    }
    set scale [dict get {ps 1.0 ns 1000.0} $unit]
    set limit ""
    regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> limit
    if {[regexp -indices [string cat {pin\s*\(\s*} $pin {\s*\)\s*\{}] $text start]} {
        set body [string range $text [lindex $start 1] end]
        regexp {^(.*?)\n\s*(pin|bus)\s*\(} $body -> body
        regexp {\smax_transition\s*:\s*([0-9.eE+-]+)} $body -> limit
    }
    if {$limit eq ""} {
        return ""
    }
    expr {$limit * $scale}
}

# greatest rising or falling slew at a pin over some scenes
proc max_slew {pin scenes} {
    with_output_to_variable text [list report_slews -scenes $scenes -digits 3 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        return ""
    }
    expr {max($rise, $fall)}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc plain {name} {
    string map {\\ {}} $name
}

# register-file clock pins: arrival by corner, slew at SS and the driver
# chain, which must be one clock buffer, the pin's own gate and a tree net
puts [format "macro %-30s %-8s %7s %7s %7s  %-8s %7s %7s %7s  %7s %8s" "clock pin" clock SS_ps TT_ps FF_ps test SS_ps TT_ps FF_ps slew_ps limit_ps]
set slow_scenes [lmap mode $flow_modes { string cat $mode _ss }]
foreach entry $macro_pins {
    lassign $entry pin clock_name
    set name [get_full_name $pin]
    set macro [get_property [get_cells -of_objects $pin] ref_name]
    set pin_name [get_property $pin lib_pin_name]
    set limit [liberty_max_transition $platform_dir/lib/NLDM/$macro.lib $pin_name]
    set slew [max_slew $pin $slow_scenes]

    set times {}
    foreach mode {func shift} {
        foreach corner $corners {
            if {[dict exists $macro_latency $name $mode $corner]} {
                lappend times [format %7.1f [dict get $macro_latency $name $mode $corner]]
            } else {
                lappend times [format %7s -]
            }
        }
    }
    puts [format "macro %-30s %-8s %s  %-8s %s  %7s %8s" $name $clock_name [join [lrange $times 0 2]] scan_clk [join [lrange $times 3 5]] \
        [expr {$slew eq "" ? "-" : [format %.1f $slew]}] [expr {$limit eq "" ? "-" : [format %.1f $limit]}]]
    if {$limit eq ""} {
        miss "no max_transition for $macro/$pin_name in $macro.lib"
    } elseif {$slew eq ""} {
        miss "no slew at $name at SS"
    } elseif {$slew > $limit} {
        miss [format "%s slew %.1f ps at SS, over the %.1f ps of the macro view" $name $slew $limit]
    }
}

# the driver chain of a register-file clock pin, or the first link that breaks it
proc gate_chain {iterm gate_name} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
        return [list "" "no driver"]
    }
    set buffer [[driver_of $net] getInst]
    set chain "[plain [$buffer getName]] ([[$buffer getMaster] getName])"
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return [list "" "driven by $chain, not by a clock buffer"]
    }
    if {[loads_of $net] != 1} {
        return [list "" "on [plain [$net getName]] from $chain with [loads_of $net] loads"]
    }
    set gated [[$buffer findITerm A] getNet]
    if {$gated eq "NULL" || [driver_of $gated] eq "NULL"} {
        return [list "" "$chain has no driver"]
    }
    set gate [[driver_of $gated] getInst]
    set gate_master [[$gate getMaster] getName]
    if {[$gate getName] ne $gate_name || ![string match ICG* $gate_master]} {
        return [list "" "$chain is driven by [plain [$gate getName]] ($gate_master)"]
    }
    append chain " <- [plain $gate_name] ($gate_master)"
    if {[loads_of $gated] != 1} {
        return [list "" "[plain $gate_name] drives [loads_of $gated] pins"]
    }
    set tree [[$gate findITerm CLK] getNet]
    if {$tree eq "NULL" || [driver_of $tree] eq "NULL"} {
        return [list "" "[plain $gate_name] has no clock"]
    }
    set source [[driver_of $tree] getInst]
    list "$chain <- [plain [$tree getName]] <- [plain [$source getName]] ([[$source getMaster] getName])" ""
}

foreach entry $macro_pins {
    set pin [lindex $entry 0]
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set pin_name [get_property $pin lib_pin_name]
    set gate_name [regsub {\.u_macro$} [$inst getName] {}].u_${pin_name}_gate.u_icg
    lassign [gate_chain [$inst findITerm $pin_name] $gate_name] chain fault
    if {$fault ne ""} {
        miss "$name is not driven through its own gate [plain $gate_name]: $fault"
    } else {
        puts "macro $name <- $chain"
    }
}

# FRL port registers: the first registers behind the FRL inputs, and the
# lane-lock registers that drive the FRL outputs
set input_registers {}
foreach port [get_ports -filter "direction == input" frl_*] {
    foreach pin [get_fanout -from $port -endpoints_only] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_sequential]} {
            lappend input_registers [get_full_name [get_pins -of_objects $inst -filter "is_clock"]]
        }
    }
}
set input_registers [lsort -unique $input_registers]
set output_registers {}
foreach port [get_ports -filter "direction == output" frl_*] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[get_property $pin is_clock]} {
            lappend output_registers [list [get_full_name $pin] [get_full_name $port]]
        }
    }
}
if {![llength $input_registers] || ![llength $output_registers]} {
    miss "no FRL port register found"
}

# worst slack of the paths from a register to a port in one scene
proc port_slack {register port scene delay} {
    set paths [find_timing_paths -from [get_pins $register] -to [get_ports $port] -path_delay $delay -scenes $scene]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

# Every port register lies within 50 ps of the link tree's mean arrival, as
# sign-off allows, at SS and FF.
set max_from_mean 50.0
foreach corner {SS FF} {
    set times [dict values [dict get $link_latency $corner]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest ""
    set latest ""
    foreach pin [concat $input_registers [lmap entry $output_registers {lindex $entry 0}]] {
        if {![dict exists $link_latency $corner $pin]} {
            miss "no link_clk arrival at FRL port register $pin at $corner"
            continue
        }
        set time [dict get $link_latency $corner $pin]
        if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time $pin] }
        if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time $pin] }
        if {abs($time - $mean) > $max_from_mean} {
            miss [format "FRL port register %s at %.1f ps at %s, %.1f ps from the link mean %.1f ps" $pin $time $corner [expr {$time - $mean}] $mean]
        }
    }
    if {$latest ne ""} {
        puts [format "FRL port registers %s: %d, %.1f to %.1f ps, link mean %.1f ps" $corner \
            [expr {[llength $input_registers] + [llength $output_registers]}] [lindex $earliest 0] [lindex $latest 0] $mean]
    }
}

# The lane-lock registers must be late enough for test-mode output hold at
# FF, where the outputs count from the mean scan_clk arrival, and early
# enough for the functional output budget at SS, which counts from the clock
# pin. Each edge is the register's derated arrival as its check launches
# from it (late at SS for setup, early at FF for hold) moved by that check's
# slack, so the margin to an edge is the slack itself.
#
# Sign-off's timer puts these registers' SS clock later than this one, 1.7
# to 1.9 ps on release 1.0 (a slower output slew at the link clock
# multiplexer) and 3.2 to 3.3 ps on release 2.0, so the late edge must keep
# a setup margin of 4 ps. The hold edge here is 13 to 19 ps tighter than
# sign-off's. With three corners loaded the constraints take another
# register as the mean scan_clk arrival.
set late_tolerance 4.0
foreach entry $output_registers {
    lassign $entry pin port
    set late [late_arrival $pin func_ss [get_clocks link_clk]]
    set late_ff [late_arrival $pin func_ff [get_clocks link_clk]]
    set setup [port_slack $pin $port func_ss max]
    set_mode shift
    set early [early_arrival $pin shift_ff [get_clocks scan_clk]]
    set hold [port_slack $pin $port shift_ff min]
    set_mode capture
    set capture_hold [port_slack $pin $port capture_ff min]
    set_mode func
    if {$late eq "" || $late_ff eq "" || $setup eq "" || $early eq "" || $hold eq "" || $capture_hold eq ""} {
        miss "FRL output register $pin to $port not timed at SS and FF"
        continue
    }
    set hold [expr {min($hold, $capture_hold)}]
    set latest_allowed [expr {$late + $setup}]
    set earliest_allowed [expr {$early - $hold}]

    # the hold edge in link_clk terms at SS, scaled by the register's own
    # late link arrivals at SS and FF
    set window_start [expr {$late - $hold * $late / $late_ff}]
    puts [format "FRL output %-17s SS link late %6.1f ps, at most %6.1f (setup %5.1f); FF scan early %6.1f ps, at least %6.1f (hold %5.1f); window at SS %.1f to %.1f ps" \
        $port $late $latest_allowed $setup $early $earliest_allowed $hold $window_start $latest_allowed]
    if {$setup < $late_tolerance} {
        miss [format "FRL output register %s at %.1f ps at SS, setup margin %.1f ps to the %.1f ps edge, %.1f ps needed (functional output budget)" \
            $pin $late $setup $latest_allowed $late_tolerance]
    }
    if {$early < $earliest_allowed} {
        miss [format "FRL output register %s at %.1f ps at FF, before %.1f ps (test-mode output hold)" $pin $early $earliest_allowed]
    }
}

if {$misses} {
    puts "check_clock_tree: $misses misses"
    exit 1
}
puts "check_clock_tree: insertion within $max_insertion ps and skew within $max_skew ps in every domain with the $macro_pin_count register-file clock pins and $used_spare_flops spare flops on $spare_clock leaf nets, each driven through its own gate and within the macro view's slew at SS, FRL port registers within $max_from_mean ps of the link mean and the lane-lock registers inside their window, $late_tolerance ps from its late edge"
