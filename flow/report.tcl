source [file join [file dirname [info script]] load.tcl]
set mode $::env(FLOW_MODE)
load_stage 6_repair
estimate_parasitics -placement

set report [open $results_dir/timing_$mode.part w]

# worst setup and hold slack of each path group
puts $report "mode $mode, slow corner, placed, wires estimated from placement"
puts $report ""
puts $report [format "%-14s %10s %10s %8s %10s" group setup_ps tns_ps failing hold_ps]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set late [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
    set early [find_timing_paths -path_delay min -path_group [list $group] -group_path_count 1]
    if {![llength $worst] && ![llength $early]} continue
    set tns 0.0
    foreach end $late { set tns [expr {$tns + [get_property $end slack]}] }
    set setup [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "-"}]
    set hold [expr {[llength $early] ? [format %.1f [get_property [lindex $early 0] slack]] : "-"}]
    puts $report [format "%-14s %10s %10.1f %8d %10s" $group $setup $tns [llength $late] $hold]
}

# worst paths: ends, slack, cells on the path and the unit of each end
proc unit_of {name} {
    if {[string first . $name] < 0} { return top }
    lindex [split $name .] 0
}

puts $report ""
puts $report [format "%8s %5s %-12s %-12s  %s" slack_ps cells start_unit end_unit "start -> end"]
set ends [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set cells {}
    foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {$name ni $cells && ![string match $name/* $start] && ![string match $name/* $finish]} {
            lappend cells $name
        }
    }
    set depth [llength $cells]
    puts $report [format "%8.1f %5d %-12s %-12s  %s -> %s" [get_property $end slack] $depth \
        [unit_of $start] [unit_of $finish] $start $finish]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout input_pin} > $results_dir/paths_$mode.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout input_pin} > $results_dir/hold_paths_$mode.txt

# Every endpoint must have a requirement. The timer also lists ends whose only
# paths start at a port under set_max_delay and set_min_delay, which are
# bounded, so each listed end is looked up again.
check_setup -verbose -unconstrained_endpoints > $results_dir/check_setup_$mode.txt
set listed {}
set channel [open $results_dir/check_setup_$mode.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { lappend listed $name }
}
close $channel
set open_ends {}
foreach name $listed {
    set bounded 0
    foreach object [concat [get_pins -quiet $name] [get_ports -quiet $name]] {
        foreach end [find_timing_paths -to $object -path_delay max] {
            if {[get_property $end slack] < 1e20} { set bounded 1 }
        }
    }
    if {!$bounded} { lappend open_ends $name }
}
set channel [open $results_dir/unconstrained_$mode.txt w]
puts $channel [join $open_ends \n]
close $channel
if {[llength $open_ends]} {
    puts "ERROR: [llength $open_ends] unconstrained endpoints in mode $mode, such as [lindex $open_ends 0]"
    exit 1
}
file rename -force $results_dir/timing_$mode.part $results_dir/timing_$mode.txt
