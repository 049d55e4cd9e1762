source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] view_checks.tcl]

set corner $::env(CHECK_CORNER)
read_libraries
lassign [layout_pins $::env(CHECK_DEF)] width height pins

# abstract outline and pins
checked "abstract reads" {read_lef $view.lef}
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
    miss "abstract has no macro $design_top"
    finish check_view_model
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_width [expr {double([$master getWidth]) / $dbu}]
set lef_height [expr {double([$master getHeight]) / $dbu}]
if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
    miss "abstract is $lef_width by $lef_height um, the die $width by $height um"
} else {
    pass "abstract $lef_width by $lef_height um, as the die"
}

set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set lef_pins $name [list [$mterm getIoType] [$mterm getSigType]]
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]} {
                set on_edge 1
            }
        }
    }
    if {[$mterm getSigType] eq "SIGNAL" && !$on_edge} {
        miss "abstract pin $name has no shape on the block edge"
    }
}
if {[lsort [dict keys $lef_pins]] ne [lsort [dict keys $pins]]} {
    miss "abstract has [dict size $lef_pins] pins, the layout [dict size $pins]"
} else {
    set differ 0
    dict for {name pin} $pins {
        if {[dict get $lef_pins $name] ne $pin} {
            miss "abstract pin $name is [dict get $lef_pins $name], in the layout $pin"
            incr differ
        }
    }
    if {!$differ} {
        pass "abstract has the layout's [dict size $pins] pins with their directions and uses"
    }
}

# timing view
set library ${view_name}_$corner
checked "timing view $corner reads" {read_liberty ${view}_$corner.lib}
if {[get_lib_cells -quiet $library/$design_top] eq ""} {
    miss "timing view has no cell $library/$design_top"
    finish check_view_model
}

# The clocks of the functional constraints must be clock pins of the view.
set channel [open ${view}_func.sdc]
set constraints [read $channel]
close $channel
set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]$} $constraints]
if {![llength $clock_ports]} {
    miss "functional constraints create no clock on a port"
}
foreach {line port} $clock_ports {
    if {[get_property [get_lib_pins $library/$design_top/$port] is_clock]} {
        pass "$port is a clock pin"
    } else {
        miss "$port is no clock pin of the timing view"
    }
}

# The view stands in a wrapper with the block's own ports, so that it is timed
# under the functional constraints at the ports.
set channel [open $view.v]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\w+);$} $line -> name]} {
        lappend declarations $line
        lappend names $name
    }
}
close $channel
set wrapper $work_dir/wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module ${design_top}_view ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel " $design_top u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel

checked "wrapper reads" {read_verilog $wrapper}
if {![checked "timing view links with the abstract" {link_design ${design_top}_view}]} {
    finish check_view_model
}

# The reference pins of the port budgets lie inside the block, so the budgets
# count from the clock ports here. The driving cells are left out, as when
# the views were written. The wrapper is the current design.
regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\] } $constraints {} constraints
regsub -all -line {^current_design .*$} $constraints {} constraints
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set port_constraints $work_dir/model_ports_$corner.sdc
set channel [open $port_constraints w]
puts -nonewline $channel $constraints
close $channel
checked "functional constraints apply to the timing view" {read_sdc $port_constraints}
write_port_table $work_dir/ports_$corner.txt

finish check_view_model
