# FLOW_SETTINGS=... CHECK_DEF=... openroad -exit scripts/hold_classes.tcl
# Hold cells of a layout by the class and unit of the pins they delay: a
# chain of hold cells is followed to the pins that it ends on.
source $::env(FLOW_SETTINGS)
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $macro_lef_dir/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc hold_cell {inst} {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^(HB|DLY)} [[$inst getMaster] getName]]}
}

proc unit_of {name} {
    regsub -all {\\} $name {} name
    set parts [split $name .]
    if {[llength $parts] < 2} { return (top) }
    lindex $parts 0
}

# whether a net comes from an input port through buffers alone
proc from_port {net} {
    for {set step 0} {$step < 20} {incr step} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|DLY)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# the pins at the end of a hold cell's chain
proc end_pins {inst} {
    set pins {}
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[hold_cell $load]} {
            lappend pins {*}[end_pins $load]
        } else {
            lappend pins $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return $pins
}

set cells 0
set area 0.0
set classes {}
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} continue
    incr cells
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set area [expr {$area + $cell_area}]
    # a cell counts once, for the first pin at the end of its chain
    set pin [lindex [end_pins $inst] 0]
    if {[string match {*[a-z]*} $pin] && [llength $pin] == 1 && ![string match "_*" $pin] && [catch {$pin getInst}]} {
        set class "output port"
        set unit (port)
    } else {
        set load [$pin getInst]
        set mterm [[$pin getMTerm] getName]
        set load_master [$load getMaster]
        if {[$load_master isBlock]} {
            set class "register-file pin"
        } elseif {[string match SDF* [$load_master getName]] && $mterm eq "SI"} {
            set class "scan hop (SI)"
        } elseif {[string match SDF* [$load_master getName]] && $mterm eq "SE"} {
            set class "scan enable (SE)"
        } elseif {[string match *DFF* [$load_master getName]] || [string match SDF* [$load_master getName]]} {
            set class "flip-flop D"
        } else {
            set class "logic input"
        }
        set unit [unit_of [$load getName]]
        # a chain that starts at an input port, through its port buffer or
        # other hold cells, is an input's hold
        if {[from_port [[$inst findITerm A] getNet]]} {
            set class "input port"
        }
    }
    dict set classes $class [expr {[dict exists $classes $class] ? [dict get $classes $class] + $cell_area : $cell_area}]
    dict incr counts $class
    dict incr units "$unit|$class"
}
puts [format "hold cells %d, %.1f um2" $cells $area]
foreach class [lsort [dict keys $classes]] {
    puts [format "class %-20s %5d cells %7.1f um2" $class [dict get $counts $class] [dict get $classes $class]]
}
foreach key [lsort [dict keys $units]] {
    lassign [split $key |] unit class
    puts [format "unit %-22s %-20s %5d" $unit $class [dict get $units $key]]
}
