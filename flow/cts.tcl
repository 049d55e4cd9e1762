source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] macro_gate_check.tcl]
load_stage 6_repair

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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]

# tree roots beside their clock pins, in SLVT
set root_master [[ord::get_db] findMaster $clock_root_cell]
foreach {mux port} $clock_roots {
    set inst [$block findInst $mux]
    $inst swapMaster $root_master
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {min(max([um [$pin xMin]], $core_west + $root_inset), $core_east - $root_inset)}]
    set y [expr {min(max([um [$pin yMin]], $core_south + $root_inset), $core_north - $root_inset)}]
    $inst setLocation [dbu [snap $x $site_width $core_west]] [dbu [snap $y $row_height $core_south]]
    $inst setPlacementStatus PLACED
}

# clock gates in SLVT, since the gated branches set the latency of the link tree
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regsub {^(ICG\w+)_ASAP7_75t_(R|L)$} $master {\1_ASAP7_75t_SL} twin]} {
        $inst swapMaster [[ord::get_db] findMaster $twin]
    }
}
detailed_placement
foreach {mux port} $clock_roots {
    [$block findInst $mux] setPlacementStatus FIRM
    puts "root $mux at [lmap value [[$block findInst $mux] getLocation] { um $value }]"
}

# scan clock trunk
#
# The trunk meets at the point that makes the longest way from the scan_clk
# pin to a root shortest, with the three ways as equal as that allows, and
# each branch is driven from there by its own buffer half way along. The
# point whose branches alone were equal lay 93 um north of the pin and put
# every sink 60 um of wire further away, and scan_clk's insertion delay
# over 350 ps.
set port_buffer_inst [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set scan_net [[$port_buffer_inst findITerm Y] getNet]

# Placement's repair can leave inverter pairs on a branch to a multiplexer.
# They come out, so that the trunk below drives each multiplexer directly.
set removed {}
foreach {mux port} $clock_roots {
    foreach input [[$block findInst $mux] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set net [$input getNet]
        set chain {}
        set inversions 0
        while {$net ne $scan_net && [llength $chain] < 8} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match INV* $master]} {
                incr inversions
            } elseif {![string match BUF* $master]} {
                break
            }
            lappend chain $inst
            set net [[$inst findITerm A] getNet]
        }
        if {$net ne $scan_net || ![llength $chain] || $inversions % 2} continue
        $input disconnect
        $input connect $scan_net
        # two branches can share a pair
        foreach inst $chain {
            if {$inst ni $removed} { lappend removed $inst }
        }
    }
}
foreach inst $removed {
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getITerms]] > 1} continue
    puts "scan_clk branch: [$inst getName] ([[$inst getMaster] getName]) removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
set repeaters {}
while {1} {
    set scan_loads {}
    foreach iterm [$scan_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend scan_loads $iterm
        }
    }
    set load_inst [[lindex $scan_loads 0] getInst]
    if {[llength $scan_loads] != 1 || ![string match BUF* [[$load_inst getMaster] getName]]} break
    lappend repeaters $load_inst
    set scan_net [[$load_inst findITerm Y] getNet]
}
if {[llength $scan_loads] != [llength $clock_roots] / 2} {
    error "scan_clk drives [llength $scan_loads] pins, expected one for each clock multiplexer"
}

set targets [lmap iterm $scan_loads { lmap value [$iterm getAvgXY] { um $value } }]
set scan_pin [[$block findBTerm scan_clk] getBBox]
set pin_x [expr {([um [$scan_pin xMin]] + [um [$scan_pin xMax]]) / 2}]
set pin_y [expr {([um [$scan_pin yMin]] + [um [$scan_pin yMax]]) / 2}]
set best ""
for {set x $core_west} {$x <= $core_east} {set x [expr {$x + 1.0}]} {
    for {set y $core_south} {$y <= $core_north} {set y [expr {$y + 1.0}]} {
        set stem [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set lengths [lmap target $targets {
            expr {$stem + abs($x - [lindex $target 1]) + abs($y - [lindex $target 2])}
        }]
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        set cost [list [tcl::mathfunc::max {*}$lengths] $spread]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0] - 1e-6 ||
            (abs([lindex $cost 0] - [lindex $best 0]) < 1e-6 && [lindex $cost 1] < [lindex $best 1])} {
            set best [concat $cost $x $y]
        }
    }
}
lassign $best longest spread centre_x centre_y
puts [format "scan trunk centre at %.1f %.1f um, longest way from the pin %.1f um, spread %.1f um" $centre_x $centre_y $longest $spread]

set buffer_master [[ord::get_db] findMaster $scan_trunk_buffer]
proc add_buffer {name master x y} {
    global block core_west core_south site_width row_height
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dbu [snap $x $site_width $core_west]] [dbu [snap $y $row_height $core_south]]
    $inst setPlacementStatus PLACED
    return $inst
}

set centre [add_buffer scan_clk_buffer_trunk $buffer_master $centre_x $centre_y]
set trunk_net [odb::dbNet_create $block scan_clk_trunk]
$trunk_net setSigType CLOCK
foreach iterm $scan_loads {
    $iterm disconnect
}
[$centre findITerm A] connect $scan_net
[$centre findITerm Y] connect $trunk_net

# The port buffer becomes a strong SLVT buffer that drives the wire to the
# trunk alone, and the placement's repair buffers between them are taken
# out: the weak port buffer (53 ps at SS) and a repeater cost the trunk
# 60 ps, which put scan_clk's insertion delay over 350 ps.
$port_buffer_inst swapMaster [[ord::get_db] findMaster $scan_port_buffer]
set port_out [[$port_buffer_inst findITerm Y] getNet]
if {[llength $repeaters]} {
    [$centre findITerm A] disconnect
    foreach repeater $repeaters {
        set out [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $out
    }
    [$centre findITerm A] connect $port_out
    puts "scan trunk: [llength $repeaters] repeaters removed"
}
set_dont_touch [get_cells [$port_buffer_inst getName]]

foreach iterm $scan_loads target $targets {
    lassign $target - x y
    regexp {^u_([a-z]+)_clk_mux} [[$iterm getInst] getName] -> domain
    # half way along the L, first in x
    set half [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / 2}]
    set along_x [expr {abs($x - $centre_x)}]
    if {$half <= $along_x} {
        set branch_x [expr {$centre_x + ($x > $centre_x ? $half : -$half)}]
        set branch_y $centre_y
    } else {
        set branch_x $x
        set branch_y [expr {$centre_y + ($y > $centre_y ? 1 : -1) * ($half - $along_x)}]
    }
    set branch [add_buffer scan_clk_buffer_${domain} $buffer_master $branch_x $branch_y]
    set branch_net [odb::dbNet_create $block scan_clk_${domain}]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $trunk_net
    [$branch findITerm Y] connect $branch_net
    $iterm connect $branch_net
}
global_connect
detailed_placement
set_dont_touch [get_cells scan_clk_buffer_*]

# Each register file's clock pins are driven by gates of their own. The
# gates come off the tree before it is built and hang on it after, and each
# gate keeps its macro pin. The builder would otherwise give the gates a tree
# of their own, clocked well apart from the registers that write and read
# the macros.
#
# A gate's tree is that of the multiplexer that drives it here, not the one
# its pin's name suggests: a register file can be read and written on the
# same clock.
set macro_gates {}
set roots_file [open $results_dir/macro_gate_roots.txt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regsub {\.u_macro$} [$inst getName] {} wrapper
    foreach pin [macro_gate_pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no clock pin $pin"
        }
        set driver [driver_of [$iterm getNet]]
        set gate_name $wrapper.u_${pin}_gate.u_icg
        if {$driver eq "NULL" || [[$driver getInst] getName] ne $gate_name} {
            error "[$inst getName]/$pin is not driven by its gate $gate_name"
        }
        set gate [$driver getInst]
        set root [clock_root [[$gate findITerm CLK] getNet] {^(BUF|INV)}]
        if {$root eq ""} {
            error "$gate_name is driven by no clock multiplexer"
        }
        puts $roots_file "$gate_name $pin $root"
        lappend macro_gates [list $iterm $gate $root]
        [$gate findITerm CLK] disconnect
    }
}
close $roots_file
puts "macro clock gates taken off the tree: [llength $macro_gates]"

set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# leaves: nets of tree buffers that drive registers, with the root they reach
# through buffers alone
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[string match *DFF* [[[$iterm getInst] getMaster] getName]] || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {!$sinks} continue
    set root [clock_root $net {^BUF}]
    if {$root eq ""} continue
    dict lappend leaves $root [list $net [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]]
}

# Each gate hangs macro_gate_lift buffer levels above the leaf nearest to
# it, and a clock buffer beside the macro pin drives the pin alone from the
# gate. A gate cannot drive the 25 fF pin at register depth within the macro
# view's slew limit.
set index 0
set macro_feeds {}
foreach entry $macro_gates {
    lassign $entry iterm gate root
    lassign [lmap value [$iterm getAvgXY] { um $value }] - pin_x pin_y
    lassign [lmap value [centre_of $gate] { um $value }] gate_x gate_y
    set nearest ""
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net x y
        set length [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$nearest eq "" || $length < [lindex $nearest 1]} {
            set nearest [list $net $length]
        }
    }
    set leaf_buffer [[driver_of [lindex $nearest 0]] getInst]
    set source $leaf_buffer
    for {set level 1} {$level < $macro_gate_lift} {incr level} {
        set source [[driver_of [[$source findITerm A] getNet]] getInst]
    }
    set parent [[$source findITerm A] getNet]
    [$gate findITerm CLK] connect $parent

    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    set gated [[$gate findITerm GCLK] getNet]
    set buffer [add_buffer clkbuf_macro_$index [[ord::get_db] findMaster $macro_pin_buffer] [expr {$pin_x - 2.0}] $pin_y]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    $gated setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    dict incr macro_feeds [$parent getName]
    incr index
}

# every macro clock pin through its own gate, or the stage stops
foreach entry $macro_gates {
    lassign $entry iterm gate root
    set macro [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    set buffer [[driver_of [$iterm getNet]] getInst]
    set buffer_input [[$buffer findITerm A] getNet]
    set gate_driver [driver_of $buffer_input]
    if {![string match BUF* [[$buffer getMaster] getName]] || $gate_driver eq "NULL" ||
        [$gate_driver getInst] ne $gate || [llength [$buffer_input getITerms]] != 2 ||
        [llength [[$iterm getNet] getITerms]] != 2} {
        error "$macro/$pin is not driven through its own gate [$gate getName] alone"
    }
    set tree_net [[$gate findITerm CLK] getNet]
    set tree_buffer [[driver_of $tree_net] getInst]
    puts [format "macro %s/%s <- %s (%s) <- %s (%s) <- %s <- %s (%s)" $macro $pin \
        [$buffer getName] [[$buffer getMaster] getName] [$gate getName] [[$gate getMaster] getName] \
        [$tree_net getName] [$tree_buffer getName] [[$tree_buffer getMaster] getName]]
}
check_macro_gates $results_dir/macro_gate_roots.txt

# The builder sized each tree buffer for its own loads. A net that now also
# feeds two or more macro clock gates takes the root buffer as its driver, or
# its branch comes late: seven write clocks on one BUFx8 put the latest
# link_clk registers, and scan_clk's insertion delay, 20 ps later.
dict for {name count} $macro_feeds {
    if {$count < 2} continue
    set driver [driver_of [$block findNet $name]]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_root_buffer} continue
    $inst swapMaster [[ord::get_db] findMaster $clock_root_buffer]
    puts "macro feed $name: [$inst getName] from $master to $clock_root_buffer for $count macro clock gates"
}
global_connect

# The tree builder buffers the link_clk port although its multiplexer
# stands beside the pin, which costs the port registers about 20 ps.
foreach {mux port} $clock_roots {
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] eq $mux || ![string match BUF* [[$inst getMaster] getName]]} continue
        set buffered [[$inst findITerm Y] getNet]
        foreach input [[$block findInst $mux] getITerms] {
            if {[$input getNet] eq $buffered} {
                $input disconnect
                $input connect $port_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $buffered
    }
}

# FRL port registers
#
# The FRL output budget leaves little clock latency at SS, so the registers
# that drive the FRL outputs move to buffers of their own beside them, fed
# from a net that is port_register_lift levels above their leaf. With the
# clock nets on M6 and M7 a lift of one level put them 55 ps ahead of the
# tree's mean arrival, and sign-off allows a port register 50 ps, so they
# are fed at the depth of their leaf. The registers behind the FRL inputs
# stay on their leaves.
set port_registers {}
foreach port [get_ports -filter "direction == output" frl_*] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[get_property $pin is_clock]} {
            lappend port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
    }
}
set port_registers [lsort -unique $port_registers]

set groups {}
foreach inst $port_registers {
    set leaf [[driver_of [[$inst findITerm CLK] getNet]] getInst]
    dict lappend groups [$leaf getName] $inst
}
set index 0
dict for {leaf_name members} $groups {
    set source [$block findInst $leaf_name]
    for {set level 0} {$level < $port_register_lift} {incr level} {
        set source [[driver_of [[$source findITerm A] getNet]] getInst]
    }
    set feed [[$source findITerm A] getNet]
    set xs [lmap inst $members { um [[$inst getBBox] xMin] }]
    set ys [lmap inst $members { um [[$inst getBBox] yMin] }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [add_buffer clkbuf_port_$index [[ord::get_db] findMaster $port_register_buffer] $x $y]
    set net [odb::dbNet_create $block clknet_port_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach inst $members {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $net
    }
    puts "port registers: [llength $members] from $leaf_name onto [$buffer getName], fed by [$feed getName]"
    incr index
}
global_connect

detailed_placement
check_placement

# spare flops held from optimization once the tree is built, which stops on them
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max

save_stage 7_cts
