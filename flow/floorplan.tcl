source [file join [file dirname [info script]] load.tcl]

set_thread_count $thread_count
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
bar_cells
read_sdc $::env(FLOW_SDC)
set_wire_values

# outline
set core_west $margin_east_west
set core_south $margin_north_south
set core_east [expr {$core_west + $core_width}]
set core_north [expr {$core_south + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_west $core_south $core_east $core_north]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# pins
proc bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

proc lane_bits {lane} {
    set low [expr {12 * $lane}]
    set names {}
    for {set bit $low} {$bit < $low + 12} {incr bit} {
        lappend names "frl_rx_data\[$bit\]"
    }
    lappend names "frl_lane_lock\[$lane\]"
}

proc place_edge {edge names pitch layer} {
    global die_width die_height
    set count [llength $names]
    if {$edge in {west east}} {
        set start [expr {($die_height - ($count - 1) * $pitch) / 2}]
    } else {
        set start [expr {($die_width - ($count - 1) * $pitch) / 2}]
    }
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# west, south to north: each lane's bits and its lock, the clock in the middle
set west_pins [concat [lane_bits 0] [lane_bits 1] \
    {link_rst_n link_clk frl_rx_valid} [lane_bits 2] [lane_bits 3]]
place_edge west $west_pins $pin_pitch_west $pin_layer_east_west

# east, south to north: TMDS channels with the clock between them, then the PLL word
set tmds [bits tmds_data*]
set east_pins [concat [lrange $tmds 0 29] {pix_clk pix_rst_n tmds_ready} [lrange $tmds 30 end] \
    {pll_lock pll_freq_load} [bits pll_freq_word*]]
place_edge east $east_pins $pin_pitch_east $pin_layer_east_west

# north, west to east: clock and reset, then the AXI channels in order
set north_pins {cfg_clk cfg_rst_n}
foreach channel {aw w b ar r} {
    set north_pins [concat $north_pins [bits s_axi_${channel}*]]
}
lappend north_pins cfg_irq
place_edge north $north_pins $pin_pitch_north $pin_layer_north_south

# south, west to east: one pair a chain, the test controls in the middle
set south_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain == $scan_chain_count / 2} {
        lappend south_pins scan_mode scan_clk scan_en
    }
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge south $south_pins $pin_pitch_south $pin_layer_north_south

# macros
proc snap_up {value step origin} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Without -exact the macro lands with its pins on their tracks, which the
# router needs. Returns the lower-left corner where it landed.
proc put_macro {name west south} {
    global block dbu macro_x_period macro_x_phase core_west core_south row_height macro_orientation
    set x [expr {[snap_up [expr {$west - $macro_x_phase}] $macro_x_period $core_west] + $macro_x_phase}]
    set y [snap_up $south $row_height $core_south]
    place_macro -macro_name $name -location [list $x $y] -orientation $macro_orientation
    lassign [[$block findInst $name] getLocation] x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

if {[info exists macro_places]} {
    # places given by the settings, as instance, west edge and south edge
    set placed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set name [$inst getName]
        set key [string map {\\ {}} $name]
        if {![dict exists $macro_places $key]} {
            error "macro $key has no place in the settings"
        }
        put_macro $name {*}[dict get $macro_places $key]
        incr placed
    }
    if {$placed != [dict size $macro_places]} {
        error "$placed macros placed, the settings place [dict size $macro_places]"
    }
} else {
    set line_buffer {}
    set packet_queue {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            fakeregfile_128x64 { lappend line_buffer [$inst getName] }
            fakeregfile_64x64 { lappend packet_queue [$inst getName] }
        }
    }
    set line_buffer [lsort -dictionary $line_buffer]
    if {[llength $line_buffer] != 8 || [llength $packet_queue] != 1} {
        error "expected eight line-buffer macros and one packet-queue macro"
    }

    # westmost column: packet queue at the north end, then two line-buffer banks
    set columns [list [concat $packet_queue [lrange $line_buffer 0 1]] \
        [lrange $line_buffer 2 4] [lrange $line_buffer 5 7]]
    set column_west [expr {$core_west + $link_region_width}]
    foreach column $columns {
        set macro_west [expr {$column_west + $macro_channel}]
        set height [expr {$macro_gap * ([llength $column] - 1)}]
        foreach name $column {
            set master [[$block findInst $name] getMaster]
            set height [expr {$height + [$master getHeight] / double($dbu)}]
        }
        set top [expr {$core_south + ($core_height + $height) / 2}]
        foreach name $column {
            set master [[$block findInst $name] getMaster]
            set bottom [expr {$top - [$master getHeight] / double($dbu)}]
            lassign [put_macro $name $macro_west $bottom] x y
            set top [expr {$y - $macro_gap}]
            set width [expr {[$master getWidth] / double($dbu)}]
        }
        set column_west [expr {$x + $width}]
    }
}

save_stage 1_floorplan
