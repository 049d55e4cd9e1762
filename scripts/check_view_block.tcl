source [file join [file dirname [info script]] .. flow scenes.tcl]
source [file join [file dirname [info script]] view_checks.tcl]

set mode $::env(CHECK_MODE)
set corner ss
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
}
read_corner_libraries [string toupper $corner]

# netlist
checked "netlist reads" {read_verilog $view.v}
if {![checked "netlist links" {link_design $design_top}]} {
    finish check_view_block
}
puts "netlist: [llength [get_cells *]] cells, [llength [get_nets *]] nets"

if {$mode eq "func"} {
    lassign [layout_pins $::env(CHECK_DEF)] width height pins
    set layout_ports [lsort [dict keys [dict filter $pins script {name pin} { expr {[lindex $pin 1] eq "SIGNAL"} }]]]
    set netlist_ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
    if {$layout_ports ne $netlist_ports} {
        miss "netlist ports differ from the layout's: [llength $netlist_ports] against [llength $layout_ports]"
    } else {
        pass "netlist has the layout's [llength $layout_ports] signal ports"
    }
}

# parasitics
#
# A driver whose pin connects to nothing has no net in the SPEF. Every other
# driver must be annotated.
checked "parasitics read" {read_spef $view.spef}
if {$mode eq "func"} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::redirectStringEnd]
    set open_pins 0
    set missing {}
    foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
            incr open_pins
        } else {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        miss "[llength $missing] driven nets have no parasitics, first [lindex $missing 0]"
    } else {
        pass "parasitics on every driven net ($open_pins drivers connect to nothing)"
    }
}

# constraints
# The port tables come from the constraints that the timing views were
# written from, without the driving cells, so that the block and the views
# are compared alike. With the drivers the inputs differed by up to 20 ps at
# FF, from the slews that a driver gives into the view's pin capacitance.
set tables [info exists ::env(CHECK_TABLES)]
set constraints_file ${view}_$mode.sdc
if {$tables} {
    set constraints_file $work_dir/model_func.sdc
}
checked "$mode constraints read" {read_sdc $constraints_file}
puts [format "%s at %s: setup %.1f ps, hold %.1f ps" $mode [string toupper $corner] [worst_slack -max] [worst_slack -min]]
if {$tables} {
    write_port_table $work_dir/ports_block_$corner.txt

    # rising clock arrival, early and late, at the reference pins of the
    # port budgets
    set channel [open ${view}_func.sdc]
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $channel]]]
    close $channel
    set channel [open $work_dir/references_block_$corner.txt w]
    foreach reference $references {
        regexp {\{([^\}]*)\}} $reference -> name
        with_output_to_variable text [list report_arrival -digits 3 [get_pins $name]]
        if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            miss "no rising arrival at reference pin $name"
            continue
        }
        puts $channel [list $name $early $late]
    }
    close $channel
}

finish check_view_block
