# make check_hold, with CHECK_STAGE naming the routed database
source [file join [file dirname [info script]] .. flow scenes.tcl]
source [file join [file dirname [info script]] spare_list.tcl]
set stage $::env(CHECK_STAGE)
set max_hold_share 8.0

set ::clock_tree_built 1
load_scenes $stage TT
propagate_clocks
extract_for_timing check_$stage

read_port_budgets

set misses 0
proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

# Hold repair names its cells holdN, with the prefix eco_mute_ in the release
# 1.1 patch. Delay cells count wherever they stand. A spare is a hold cell
# only where the spare list gives it the role hold. The other spares go by
# their name alone and are never hold cells, though their buffers and
# inverters could pass for them.
set block [ord::get_db_block]
set use [spare_use $block]
foreach fault [dict get $use faults] {
    miss $fault
}

set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set spare_holds 0
set spare_area 0.0
set spare_cells 0
set spares_in_use 0
set spare_ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ne "CORE"} {
        if {[string match $spare_pattern [$inst getName]]} { incr spare_ties }
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match $spare_pattern [$inst getName]]} {
        set role [spare_role $use [$inst getName]]
        if {$role eq "hold"} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_cells
            incr spare_holds
        } else {
            set spare_area [expr {$spare_area + $area}]
            incr spare_cells
            incr spares_in_use [expr {$role in {flop gate}}]
        }
    } elseif {[regexp {^(eco_mute_)?hold[0-9]+$} [$inst getName]] || [regexp {^(HB|DLY)} $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold cells %d, %.1f um2 of %.1f um2 standard-cell area: %.2f%%" $hold_cells $hold_area $cell_area $share]
puts [format "spare cells %d apart from the hold cells, %.1f um2 (%.2f%%), %d of them in use, %d spare buffers counted as hold cells, and their %d tie cells outside the area" \
    $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $spares_in_use $spare_holds $spare_ties]
if {$share >= $max_hold_share} {
    miss [format "hold buffers and delay cells take %.2f%% of standard-cell area, not under %.0f%%" $share $max_hold_share]
}

foreach mode $flow_modes {
    set scene ${mode}_tt
    set slack [worst_slack -min -scene $scene]
    puts [format "hold slack %-8s typical %8.1f ps" $mode $slack]
    if {$slack < 0} {
        miss [format "hold slack %.1f ps in %s at the typical corner" $slack $mode]
        report_checks -path_delay min -scene $scene -group_path_count 3 -format end
    }
}

if {$misses} {
    puts "check_hold: $misses misses"
    exit 1
}
puts "check_hold: hold cells under $max_hold_share% of the area and typical hold met in every mode"
