# writes the pictures that make layout_picture reduces into runs/ (layout, layout_routed, layout_link_clk, layout_spares)
source [file join [file dirname [info script]] load.tcl]
read_libraries
read_def $::env(PICTURE_DEF)
read_sdc $::env(FLOW_SDC)
set picture_dir $::env(PICTURE_DIR)
set picture_width $::env(PICTURE_WIDTH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Highlights and labels exist only in the GUI, so this runs under
# openroad -gui. There save_image given only a resolution wrote no file,
# so every picture gives its area and width.
set area [list -36 -24 [expr {$die_width + 44}] [expr {$die_height + 16}]]

# The highlight groups have fixed colours: 0 green, 1 yellow, 2 cyan,
# 3 magenta, 4 red.
set domains {link_clk 2 cyan pix_clk 1 yellow cfg_clk 0 green}
set macro_group 3
set macro_colour magenta

# registers by the clock that reaches them in functional mode
foreach {clock group colour} $domains {
    set count 0
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} continue
        gui::highlight_inst [$inst getName] $group
        incr count
    }
    if {!$count} {
        error "no registers on $clock"
    }
    puts "picture: $count registers on $clock"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] $macro_group
    }
}

# data flow and legend
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
add_label -position [list -6 $middle_y] -anchor "right center" -size 12 "FRL in"
add_label -position [list [expr {$die_width + 6}] $middle_y] -anchor "left center" -size 12 "TMDS out"
add_label -position [list $middle_x [expr {$die_height + 5}]] -anchor "bottom center" -size 12 "AXI4-Lite"
add_label -position [list $middle_x -5] -anchor "top center" -size 12 "scan"

set legend {}
set legend_x 0
foreach {clock group colour} $domains {
    lappend legend [add_label -position [list $legend_x -17] -anchor "bottom left" -color $colour -size 11 $clock]
    set legend_x [expr {$legend_x + 30}]
}
lappend legend [add_label -position [list $die_width -17] -anchor "bottom right" -color $macro_colour -size 11 "register files"]

# Pin markers are drawn only while signal nets are shown, so the nets stay
# on and their wires and vias are hidden instead.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Regions" visible false
save_image -area $area -width $picture_width $picture_dir/layout.png

# routing
gui::clear_highlights -1
foreach name $legend {
    gui::delete_label $name
}
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -area $area -width $picture_width $picture_dir/layout_routed.png

# link_clk tree
#
# The tree is followed from the port through the clock multiplexer, buffers
# and clock gates to the registers and register files. The leaf nets, from the last
# buffer or clock gate to the registers, would cover the whole link region,
# so only their drivers are marked.
set sinks {}
foreach cell [all_registers -clock link_clk -edge_triggered -cells] {
    dict set sinks [[sta::sta_to_db_inst $cell] getName] 1
}
set trunk_group 1
set leaf_group 4
set trunk_count 0
set leaf_count 0
set sink_count 0
set pending [list [[$block findBTerm link_clk] getNet]]
set seen {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
        error "link_clk tree reaches [$net getName] twice"
    }
    dict set seen [$net getName] 1
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $sinks [$inst getName]] || [[$inst getMaster] isBlock]} {
            incr sink_count
            continue
        }
        set leaf 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$leaf} {
        gui::highlight_inst [[[$net getFirstOutput] getInst] getName] $leaf_group
        incr leaf_count
    } else {
        gui::highlight_net [$net getName] $trunk_group
        incr trunk_count
    }
}
puts "picture: link_clk tree of $trunk_count nets and $leaf_count leaf drivers to $sink_count clock pins"

lappend legend [add_label -position {0 -17} -anchor "bottom left" -color yellow -size 11 "link_clk tree"]
lappend legend [add_label -position [list $die_width -17] -anchor "bottom right" -color red -size 11 "last buffers and clock gates"]
gui::set_display_controls "Layers/*" color "#303030"
save_image -area $area -width $picture_width $picture_dir/layout_link_clk.png

# spare cells, and the register-file clock gates with their macro pin buffers
gui::clear_highlights -1
foreach name $legend {
    gui::delete_label $name
}
set used_spares [dict create]
set spare_file $::env(PICTURE_SPARES)
set spare_list [open [expr {$spare_file eq "" ? "/dev/null" : $spare_file}]]
gets $spare_list
while {[gets $spare_list line] >= 0} {
    lassign [split $line \t] name cell role
    if {$role ne "reserve"} {
        dict set used_spares $name 1
    }
}
close $spare_list
set spare_cells 0
set used_cells 0
set gate_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $used_spares $name]} {
        gui::highlight_inst $name 1
        incr used_cells
    } elseif {[string match spare_* $name]} {
        gui::highlight_inst $name 4
        if {![string match *_tie $name]} {
            incr spare_cells
        }
    } elseif {[regexp {\.u_[wr]clk_gate\.u_icg$} $name] || [string match clkbuf_macro_* $name]} {
        gui::highlight_inst $name 2
        incr gate_cells
    }
}
if {!$spare_cells || !$gate_cells || $used_cells != [dict size $used_spares]} {
    error "no spare cells, no register-file clock gates, or used spares missing from the layout"
}
foreach net [$block getNets] {
    if {[string match pll_eco_* [$net getName]]} {
        gui::highlight_net [$net getName] 1
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] $macro_group
    }
}
puts "picture: $spare_cells free spare cells, $used_cells used, $gate_cells register-file clock gates and pin buffers"
set legend {}
lappend legend [add_label -position {0 -17} -anchor "bottom left" -color red -size 11 "free spare cells"]
lappend legend [add_label -position {48 -17} -anchor "bottom left" -color yellow -size 11 "used in 2.1"]
lappend legend [add_label -position {84 -17} -anchor "bottom left" -color cyan -size 11 "clock gates"]
lappend legend [add_label -position [list $die_width -17] -anchor "bottom right" -color $macro_colour -size 11 "register files"]
save_image -area $area -width $picture_width $picture_dir/layout_spares.png
