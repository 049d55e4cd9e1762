# the clock multiplexer that a net reaches through cells matching pattern alone
proc clock_root {net pattern} {
    global clock_roots
    set visited 0
    while {$net ne "NULL" && $visited < 40} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        foreach {mux port} $clock_roots {
            if {[$inst getName] eq $mux} { return $mux }
        }
        if {![regexp $pattern [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
        incr visited
    }
    return ""
}

# Every register-file clock gate must reach, through tree buffers alone, the
# multiplexer that drove it in the placed netlist. The file holds a line of
# gate, macro pin and root for each gate.
proc check_macro_gates {roots_file} {
    set block [ord::get_db_block]
    set channel [open $roots_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![llength $lines]} {
        error "no macro clock gates in $roots_file"
    }
    set misses {}
    foreach line $lines {
        lassign [split $line] name pin root
        set gate [$block findInst $name]
        set found ""
        if {$gate ne "NULL"} {
            set found [clock_root [[$gate findITerm CLK] getNet] {^BUF}]
        }
        if {$found ne $root} {
            if {$found eq ""} { set found none }
            lappend misses "macro clock gate $name ($pin) would hang on another tree: expected $root, found $found"
        }
    }
    if {[llength $misses]} {
        error [join $misses \n]
    }
    puts "macro clock gates on the trees of their roots: [llength $lines]"
}

# The register files' gated clock pins. weywot_ftc's settings, kept as
# released, pair each pin with the root that release 2.0's tree stage took
# from the pin's name; the root now comes from the netlist, and a root's
# name in that list is skipped.
proc macro_gate_pins {} {
    global macro_clock_pins clock_roots
    set roots [dict keys $clock_roots]
    lmap pin $macro_clock_pins {
        if {$pin in $roots} continue
        set pin
    }
}
