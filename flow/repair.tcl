source [file join [file dirname [info script]] load.tcl]
load_stage 5_stitch

global_placement -incremental -timing_driven -density $place_density

# scan_en and scan_mode sit under case analysis and still need their buffer trees
estimate_parasitics -placement
repair_design -case_ports

source [file join [file dirname [info script]] spares.tcl]

# The FRL outputs leave about 305 ps at SS for clock latency, clock-to-output,
# port buffer and wire, which only SLVT meets, so the lane lock registers and
# every gate between them and the port take their SLVT twins. This comes after
# the sizing steps, which choose by slack at ideal clocks and would undo it.
foreach bterm [$block getBTerms] {
    if {![string match frl_lane_lock* [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
            replace_cell [$inst getName] $twin
        }
        if {[string match *DFF* $master] || [string match SDF* $master]} break
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
}

detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

save_stage 6_repair
