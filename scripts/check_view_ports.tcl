set work_dir $::env(VIEWS_WORK)
set constraints_file $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_func.sdc
set corners {ss tt ff}
set margin 5.0
set misses 0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

proc read_table {file} {
    set channel [open $file]
    set table {}
    while {[gets $channel line] >= 0} {
        lassign $line port direction setup hold
        dict set table $port [list $direction $setup $hold]
    }
    close $channel
    return $table
}

set block [read_table $work_dir/ports_block.txt]
foreach corner $corners {
    dict set views $corner [read_table $work_dir/ports_$corner.txt]
}

# The view must time exactly the ports that the block times, at every corner.
foreach corner $corners {
    set view [dict get $views $corner]
    if {[lsort [dict keys $view]] ne [lsort [dict keys $block]]} {
        miss "$corner view has [dict size $view] ports, the block [dict size $block]"
        continue
    }
    set differ {}
    dict for {port values} $block {
        lassign $values direction setup hold
        lassign [dict get $view $port] view_direction view_setup view_hold
        if {$view_direction ne $direction
                || ($setup eq "INF") != ($view_setup eq "INF") || ($hold eq "INF") != ($view_hold eq "INF")} {
            lappend differ "$port ($direction, setup $setup, hold $hold in the block, $view_direction, $view_setup, $view_hold in the view)"
        }
    }
    if {[llength $differ]} {
        miss "[llength $differ] ports are timed otherwise in the $corner view than in the block, first [lindex $differ 0]"
    } else {
        puts "ok   $corner view times the same [dict size $block] ports as the block"
    }
}

# Ports whose budgets count from the clock pin have the same slack in the
# slow view as in the block.
set channel [open $constraints_file]
set pin_budget_ports {}
foreach {line port} [regexp -all -inline -line {^set_(?:input|output)_delay (?!.*-reference_pin).*\[get_ports \{(\S+)\}\]$} [read $channel]] {
    dict set pin_budget_ports $port 1
}
close $channel
set worst 0.0
foreach port [dict keys $pin_budget_ports] {
    lassign [dict get $block $port] direction setup hold
    lassign [dict get $views ss $port] direction view_setup view_hold
    foreach a [list $setup $hold] b [list $view_setup $view_hold] {
        if {$a eq "INF" || $b eq "INF"} {
            miss "$port has no slack to compare"
            continue
        }
        set worst [expr {max($worst, abs($a - $b))}]
    }
}
if {![dict size $pin_budget_ports]} {
    miss "the functional constraints time no port from the clock pin"
} elseif {$worst > $margin} {
    miss [format "slack at the ports timed from the clock pin differs by up to %.1f ps between the block and the ss view" $worst]
} else {
    puts [format "ok   %d ports timed from the clock pin within %.1f ps of the block in the ss view" [dict size $pin_budget_ports] $worst]
}

# Outputs launch earlier at the faster corners.
set outputs 0
set out_of_order {}
dict for {port values} $block {
    lassign $values direction setup hold
    if {$direction ne "output" || $setup eq "INF" || $hold eq "INF"} continue
    incr outputs
    set holds [lmap corner $corners { lindex [dict get $views $corner $port] 2 }]
    set setups [lmap corner $corners { lindex [dict get $views $corner $port] 1 }]
    if {!([lindex $holds 0] > [lindex $holds 1] && [lindex $holds 1] > [lindex $holds 2])
            || !([lindex $setups 0] < [lindex $setups 1] && [lindex $setups 1] < [lindex $setups 2])} {
        lappend out_of_order "$port (setup $setups, hold $holds)"
    }
}
if {[llength $out_of_order]} {
    miss "[llength $out_of_order] of $outputs outputs do not launch earlier at each faster corner ($corners), first [lindex $out_of_order 0]"
} else {
    puts "ok   $outputs timed outputs launch earlier at each faster corner"
}

if {$misses} {
    puts "check_view_ports: $misses misses"
    exit 1
}
puts "check_view_ports: passed"
