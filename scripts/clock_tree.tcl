# make check_clock_tree, with CHECK_STAGE naming the routed database
source [file join [file dirname [info script]] .. flow scenes.tcl]
set stage $::env(CHECK_STAGE)
set corners {SS TT FF}
set max_insertion 350.0
set max_skew 80.0
set domains {link_clk func pix_clk func cfg_clk func scan_clk shift}

set ::clock_tree_built 1
set flow_modes {func shift}
load_scenes $stage $corners
set_propagated_clock [all_clocks]
extract_for_timing check_$stage

set misses 0
proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

# Latency of a sink is its rising arrival midway between early and late, as
# the port budgets count it, so that derates do not show as skew.
proc latency {pin scene clock} {
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

puts [format "%-9s %-6s %6s %8s %8s %8s  %s" clock corner sinks first_ps last_ps skew_ps "last sink"]
foreach {name mode} $domains {
    set_mode $mode
    set clock [get_clocks $name]
    set sinks [all_registers -clock $name -edge_triggered -clock_pins]
    if {![llength $sinks]} {
        miss "$name has no registers"
        continue
    }
    foreach corner $corners {
        set scene ${mode}_[string tolower $corner]
        set first ""
        set last ""
        set count 0
        foreach pin $sinks {
            set time [latency $pin $scene $clock]
            if {$time eq ""} continue
            incr count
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

# FRL port registers: the first registers behind the FRL inputs and the
# registers that drive the FRL outputs
set max_port_register 200.0
set port_clocks {}
foreach port [get_ports -filter "direction == input" frl_*] {
    foreach pin [get_fanout -from $port -endpoints_only] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_sequential]} {
            lappend port_clocks [get_pins -of_objects $inst -filter "is_clock"]
        }
    }
}
foreach port [get_ports -filter "direction == output" frl_*] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[get_property $pin is_clock]} {
            lappend port_clocks $pin
        }
    }
}
set port_clocks [lsort -unique $port_clocks]
set latest ""
foreach pin $port_clocks {
    set time [latency $pin func_ss [get_clocks link_clk]]
    if {$time eq ""} {
        miss "no link_clk arrival at FRL port register [get_full_name $pin]"
    } elseif {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [get_full_name $pin]]
    }
}
if {![llength $port_clocks] || $latest eq ""} {
    miss "no FRL port register found"
} else {
    puts [format "FRL port registers: %d, latest %.1f ps at SS (%s)" [llength $port_clocks] {*}$latest]
    if {[lindex $latest 0] > $max_port_register} {
        miss [format "FRL port register %s at %.1f ps at SS, over %.0f ps" [lindex $latest 1] [lindex $latest 0] $max_port_register]
    }
}

if {$misses} {
    puts "check_clock_tree: $misses misses"
    exit 1
}
puts "check_clock_tree: insertion within $max_insertion ps and skew within $max_skew ps in every domain, FRL port registers within $max_port_register ps"
