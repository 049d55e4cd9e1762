set work_dir $::env(VIEWS_WORK)
set constraints_file $::env(VIEWS_DIR)/[expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $::env(DESIGN_TOP)}]_func.sdc
set corners {ss tt ff}
set pin_margin 5.0
set reference_margin 5.0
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

foreach corner $corners {
    dict set blocks $corner [read_table $work_dir/ports_block_$corner.txt]
    dict set views $corner [read_table $work_dir/ports_$corner.txt]
    set channel [open $work_dir/references_block_$corner.txt]
    while {[gets $channel line] >= 0} {
        lassign $line pin early late
        dict set references $corner $pin [list $early $late]
    }
    close $channel
}
set block [dict get $blocks ss]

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

# port budgets and their reference pins, as the functional constraints give them
set channel [open $constraints_file]
set budgets {}
foreach line [split [read $channel] "\n"] {
    if {![regexp {^set_(?:input|output)_delay .*\[get_ports \{(\S+)\}\]$} $line -> port]} continue
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> reference
    dict set budgets $port $reference
}
close $channel
if {![dict size $budgets]} {
    miss "the functional constraints give no port budget"
}

# At each corner a port's slack in the view equals the block's. Budgets that
# count from a reference pin inside the block count from the clock port in
# the view, so there the view differs by the pin's clock arrival: late for
# setup, early for hold, with the sign of the port's direction.
foreach corner $corners {
    set worst {pin {0.0 ""} reference {0.0 ""}}
    set compared {pin 0 reference 0}
    dict for {port reference} $budgets {
        lassign [dict get $blocks $corner $port] direction setup hold
        lassign [dict get $views $corner $port] view_direction view_setup view_hold
        if {$setup eq "INF" || $hold eq "INF" || $view_setup eq "INF" || $view_hold eq "INF"} continue
        set class pin
        set setup_offset 0.0
        set hold_offset 0.0
        if {$reference ne ""} {
            set class reference
            if {![dict exists $references $corner $reference]} {
                miss "no clock arrival at reference pin $reference at $corner"
                continue
            }
            lassign [dict get $references $corner $reference] early late
            set sign [expr {$direction eq "input" ? 1 : -1}]
            set setup_offset [expr {$sign * $late}]
            set hold_offset [expr {-$sign * $early}]
        }
        foreach difference [list [expr {$view_setup - $setup - $setup_offset}] [expr {$view_hold - $hold - $hold_offset}]] {
            if {abs($difference) >= abs([lindex [dict get $worst $class] 0])} {
                dict set worst $class [list $difference $port]
            }
        }
        dict incr compared $class
    }
    foreach class {pin reference} margin [list $pin_margin $reference_margin] label {"timed from the clock pin" "timed from a reference pin"} {
        lassign [dict get $worst $class] difference port
        if {![dict get $compared $class]} {
            miss "no port $label compared at $corner"
        } elseif {abs($difference) > $margin} {
            miss [format "slack of the ports %s differs by up to %.1f ps between the %s view and the block (%s)" $label $difference $corner $port]
        } else {
            puts [format "ok   %3d ports %s within %.1f ps of the block's slack in the %s view (worst %.1f ps, %s)" \
                [dict get $compared $class] $label $margin $corner $difference $port]
        }
    }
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
