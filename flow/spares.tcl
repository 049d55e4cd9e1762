# spare cells, sourced by the repair stage after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

proc snap {value step origin} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

set spare_core [$block getCoreArea]
set spare_core_box [list [um [$spare_core xMin]] [um [$spare_core yMin]] [um [$spare_core xMax]] [um [$spare_core yMax]]]

# register files with their halo, which no group may start in
set spare_blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spare_blocked [list [expr {[um [$box xMin]] - $macro_halo - 2.0}] [expr {[um [$box yMin]] - $macro_halo}] \
        [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

proc spare_free_x {x y} {
    global spare_blocked
    foreach box $spare_blocked {
        lassign $box west south east north
        if {$x >= $west && $x <= $east && $y >= $south && $y <= $north} {
            return [expr {$x - $west < $east - $x ? $west - 1.0 : $east + 1.0}]
        }
    }
    return $x
}

# group places: the grid, then around each named unit's centre
lassign $spare_core_box core_west core_south core_east core_north
lassign $spare_grid columns rows
set spare_places {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_west + ($column + 0.5) * ($core_east - $core_west) / $columns}]
        set y [expr {$core_south + ($row + 0.5) * ($core_north - $core_south) / $rows}]
        lappend spare_places [list [spare_free_x $x $y] $y]
    }
}
foreach {unit count} $spare_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [um [$box xMin]]
        lappend ys [um [$box yMin]]
    }
    if {![llength $xs]} {
        error "spare cells: no instances of $unit"
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    for {set index 0} {$index < $count} {incr index} {
        set angle [expr {2 * acos(-1) * $index / $count}]
        set x [expr {min(max($centre_x + $spare_unit_offset * cos($angle), $core_west + 2.0), $core_east - 8.0)}]
        set y [expr {min(max($centre_y + $spare_unit_offset * sin($angle), $core_south + 1.0), $core_north - 1.0)}]
        lappend spare_places [list [spare_free_x $x $y] $y]
        puts [format "spare group near %s at %.1f %.1f um" $unit $x $y]
    }
}

# cells of each group side by side along one row, all inputs on the tie
set spare_count 0
set group 0
foreach place $spare_places {
    lassign $place x y
    set prefix [format spare_%02d $group]
    set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}_ASAP7_75t_$spare_vt] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {kind cell} $spare_mix {
        set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$spare_vt] ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect $tie_net
            }
        }
        lappend cells $inst
        incr spare_count
    }
    foreach inst $cells {
        $inst setLocation [dbu [snap $x $site_width $core_west]] [dbu [snap $y $row_height $core_south]]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
    }
    incr group
}
global_connect

# held from optimization; the flops only once the tree is built
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} continue
    if {[string match *_flop [$inst getName]]} continue
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match ${spare_pattern}_tie_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spare cells: $spare_count in $group groups"
