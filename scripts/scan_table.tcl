source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] spare_list.tcl]
read_libraries
read_def $::env(SCAN_DEF)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

set misses 0
proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

proc plain {name} {
    string map {\\ ""} $name
}

set use [spare_use $block]
foreach fault [dict get $use faults] {
    miss $fault
}
set spares [dict get $use spares]

# functional clock of every register
set clock_of {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
}

# scan flops, the spare ones in use among them, and the buffers and
# inverters that pass the scan data on
set scan_flops {}
set spare_flops 0
set used_spare_flops {}
set passing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[$master findMTerm SI] ne "NULL"} {
        if {![dict exists $spares $name]} {
            dict set scan_flops $name 0
        } elseif {[dict get $spares $name used]} {
            dict set scan_flops $name 0
            dict set used_spare_flops $name {}
        } else {
            incr spare_flops
        }
    }
    if {![dict exists $passing $master_name]} {
        set cell [get_lib_cells -quiet $master_name]
        if {$cell eq ""} {
            dict set passing $master_name none
        } elseif {[$cell is_buffer]} {
            dict set passing $master_name buffer
        } elseif {[$cell is_inverter]} {
            dict set passing $master_name inverter
        } else {
            dict set passing $master_name none
        }
    }
}

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each with the count of inversions on the way. Hold repair put
# delay buffers on most shift paths, and a stage's output can share a repair
# buffer with its functional loads, so every branch is followed and only the
# scan loads are kept.
proc scan_loads {net} {
    global passing
    set loads {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net inversions
        set pending [lrange $pending 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend loads [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [dict get $passing [[$inst getMaster] getName]]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop [$inst getName] $inversions]
            } elseif {$kind ne "none"} {
                set next [expr {$inversions + ($kind eq "inverter")}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $next]
                    }
                }
            }
        }
    }
    return $loads
}

# Trace every chain from its scan_in port to its scan_out port. A stage
# shifts on from QN where the flop has one, which inverts the data.
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    set net [[$block findBTerm $scan_in] getNet]
    set inversions 0
    set flops {}
    set end ""
    while {$end eq ""} {
        set loads [scan_loads $net]
        set from [expr {[llength $flops] ? [plain [lindex $flops end]] : $scan_in}]
        if {[llength $loads] != 1} {
            set end broken
            miss "chain $index: $from reaches [llength $loads] scan loads, one expected: [plain $loads]"
            break
        }
        lassign [lindex $loads 0] kind name path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            set end $name
            break
        }
        if {![dict exists $scan_flops $name]} {
            set end broken
            miss "chain $index: [plain $name] is a tied spare"
            break
        }
        if {[dict get $scan_flops $name]} {
            set end broken
            miss "chain $index: [plain $name] is reached a second time"
            break
        }
        dict set scan_flops $name 1
        lappend flops $name
        if {[dict exists $used_spare_flops $name]} {
            dict set used_spare_flops $name [list $index [llength $flops]]
        }
        set inst [$block findInst $name]
        set output [$inst findITerm QN]
        if {$output ne "NULL"} {
            incr inversions
        } else {
            set output [$inst findITerm Q]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            set end broken
            miss "chain $index: [plain $name] drives no net"
            break
        }
        set net [$output getNet]
    }
    if {$end eq "broken"} continue
    if {$end ne $scan_out} {
        miss "chain $index: $scan_in reaches $end, not $scan_out"
        continue
    }
    if {![llength $flops]} {
        miss "chain $index: $scan_in reaches $scan_out through no register"
        continue
    }

    set clocks [lsort -unique [lmap name $flops {
        expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}
    }]]
    if {[llength $clocks] != 1 || $clocks eq "none"} {
        miss "chain $index: registers clocked by [join $clocks {, }] in func"
        continue
    }
    set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
    lappend chains [list $index $scan_in $scan_out $clocks [llength $flops] $polarity \
        [plain [lindex $flops 0]] [plain [lindex $flops end]]]
}
set chain_count $index

if {!$chain_count} {
    miss "no scan_in ports in $::env(SCAN_DEF)"
}
if {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
    miss "scan_out\[$chain_count\] has no scan_in port"
}
set unchained [lmap {name seen} $scan_flops { if {$seen} continue; plain $name }]
if {[llength $unchained]} {
    miss "[llength $unchained] scan flops are on no chain, [lindex $unchained 0] among them"
}
if {$misses} {
    puts "scan_table: $misses misses, table not written"
    exit 1
}

# tables
set registers 0
set per_clock {}
foreach chain $chains {
    lassign $chain index scan_in scan_out clock length
    incr registers $length
    dict update per_clock $clock entry {
        lassign [expr {[info exists entry] ? $entry : {0 0}}] chain_total register_total
        set entry [list [incr chain_total] [incr register_total $length]]
    }
}

set entries [dict get $use entries]
set spare_total [expr {$spare_flops + [dict size $used_spare_flops]}]
set out [open $::env(SCAN_TABLE) w]
puts $out ".. generated by make scan_table (scripts/scan_table.tcl) from the routed layout; do not edit"
puts $out ""
puts $out "Scan chains"
puts $out "==========="
puts $out ""
puts $out "The routed ``weywot_ftc`` has $chain_count scan chains, which hold all of its $registers scan"
puts $out "registers. The chains shift on scan_clk while scan_mode and scan_en are high. Each chain"
puts $out "holds the registers of one clock domain, the clock that reaches them in functional mode,"
if {![dict size $used_spare_flops]} {
    puts $out "so no lockup latch is needed. The $spare_total spare scan flip-flops (spare_NN_flop) are on no"
    puts $out "chain until a metal-only change uses them."
} else {
    puts $out "so no lockup latch is needed. The metal-only change uses [dict size $used_spare_flops] of the $spare_total spare scan"
    puts $out "flip-flops (spare_NN_flop), which the last table gives, and the other $spare_flops are on no chain."
}
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - clock domain"
puts $out "     - chains"
puts $out "     - registers"
dict for {clock entry} $per_clock {
    lassign $entry chain_total register_total
    puts $out "   * - $clock"
    puts $out "     - $chain_total"
    puts $out "     - $register_total"
}
puts $out ""
puts $out "Each chain is traced from its scan_in port through the input buffer, every scan register"
puts $out "(SI to QN) and the buffers between them to its scan_out port. The first register is the"
puts $out "one next to scan_in, so it holds the last bit shifted in. A register that shifts on from"
puts $out "QN inverts the data, and the polarity column gives the value at scan_out against the value"
puts $out "that entered at scan_in."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - chain"
puts $out "     - scan_in"
puts $out "     - scan_out"
puts $out "     - clock domain"
puts $out "     - registers"
puts $out "     - polarity"
puts $out "     - first register"
puts $out "     - last register"
foreach chain $chains {
    lassign $chain index scan_in scan_out clock length polarity first last
    puts $out "   * - $index"
    puts $out "     - ``$scan_in``"
    puts $out "     - ``$scan_out``"
    puts $out "     - $clock"
    puts $out "     - $length"
    puts $out "     - $polarity"
    puts $out "     - ``$first``"
    puts $out "     - ``$last``"
}

if {[dict size $used_spare_flops]} {
    puts $out ""
    puts $out "The spare flip-flops in use stand on the chains as follows. The position counts the"
    puts $out "registers of the chain from scan_in, the first register being 1."
    puts $out ""
    puts $out ".. list-table::"
    puts $out "   :header-rows: 1"
    puts $out ""
    puts $out "   * - spare"
    puts $out "     - chain"
    puts $out "     - position"
    puts $out "     - function"
    foreach name [lsort [dict keys $used_spare_flops]] {
        lassign [dict get $used_spare_flops $name] index position
        puts $out "   * - ``[plain $name]``"
        puts $out "     - $index"
        puts $out "     - $position"
        puts $out "     - [dict get $entries $name function]"
    }
}
close $out

set summary [join [dict values [dict map {clock entry} $per_clock { format "%d on %s" [lindex $entry 0] $clock }]] ", "]
puts "scan_table: $chain_count chains, $registers registers ($summary), [dict size $used_spare_flops] spare flops on chains and $spare_flops on none"
