source [file join [file dirname [info script]] load.tcl]
load_stage $::env(DROP_STAGE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# layer resistance in ohm a square and ohm a cut, as sign-off reads them
foreach {layer ohms} $drop_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# feed points: every 2 um along each M9 strap of the rail under each pad
proc pad_points {net first_x first_y} {
    global block dbu bump_pitch pad_size
    set die [$block getDieArea]
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set half [expr {$pad_size / 2.0}]
    set points {}
    for {set x $first_x} {$x < [$die xMax] / $dbu + $half} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first_y} {$y < [$die yMax] / $dbu + $half} {set y [expr {$y + $bump_pitch}]} {
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set center [expr {($x0 + $x1) / 2.0 / $dbu}]
                if {abs($center - $x) > $half} {
                    continue
                }
                set low [expr {max($y - $half, $y0 / double($dbu)) + 0.8}]
                set high [expr {min($y + $half, $y1 / double($dbu)) - 0.8}]
                for {set along $low} {$along <= $high + 1e-6} {set along [expr {$along + 2.0}]} {
                    lappend points [list $center $along]
                }
            }
        }
    }
    return $points
}

set toml [open $results_dir/power_sources.toml w]
foreach {net first_x first_y volts} [list VDD {*}$bump_vdd 0.7 VSS {*}$bump_vss 0.0] {
    set points [pad_points $net $first_x $first_y]
    set entries [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }]
    puts $toml "sources.$net = \[[join $entries {, }]\]"

    set sources [open $results_dir/drop_$net.vsrc w]
    foreach point $points {
        puts $sources [format "%.3f, %.3f, 1.6, %s" {*}$point $volts]
    }
    close $sources
    puts "feed points $net: [llength $points]"
}
close $toml

# power: the register files at their sign-off figure, the rest spread by cell area
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $macro_masters} {
        set_pdnsim_inst_power -inst [$inst getName] -power $drop_macro_power
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend cells [$inst getName] $area
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach {name area} $cells {
    set_pdnsim_inst_power -inst $name -power [expr {$drop_logic_power * $area / $cell_area}]
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $results_dir/drop_$net.vsrc -voltage_file $results_dir/drop_$net.csv
}
