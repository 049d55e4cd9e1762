set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design_top}]
set view $views_dir/$view_name
set misses 0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

proc pass {text} {
    puts "ok   $text"
}

# Runs a command with the logger's output caught. Any warning or error in it,
# or a Tcl error, is a miss.
proc checked {label command} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $command} result]
    set text [utl::redirectStringEnd]
    set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
    if {$failed} {
        lappend messages $result
    }
    if {[llength $messages]} {
        miss "$label: [lindex $messages 0] ([llength $messages] messages)"
        return 0
    }
    pass $label
    return 1
}

# die size in um and the pins of the routed layout, as {name {direction use}}
proc layout_pins {def_file} {
    set channel [open $def_file]
    set pins {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} continue
        if {[string match "PINS *" $line]} {
            set inside 1
        } elseif {[string match "END PINS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*- (\S+) \+ NET .*DIRECTION (\S+) \+ USE (\S+)} $line -> name direction use]} {
            dict set pins $name [list $direction $use]
        }
    }
    close $channel
    list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] $pins
}

# Setup and hold slack at every port of the linked design, INF where nothing
# is timed. A port that connects to nothing is given INF, because the timer
# reports a finite slack there.
proc write_port_table {file} {
    set channel [open $file w]
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set object [get_ports $port]
        set slacks {INF INF}
        if {[llength [get_pins -quiet -of_objects [get_nets -quiet $port]]]} {
            set slacks [list [get_property $object slack_max] [get_property $object slack_min]]
        }
        puts $channel [list $port [get_property $object direction] {*}$slacks]
    }
    close $channel
}

proc finish {name} {
    global misses
    if {$misses} {
        puts "$name: $misses misses"
        exit 1
    }
    puts "$name: passed"
}
