# gatesyn script; run as: gatesyn tools/synth.tcl OUT_DIR
set out_dir [lindex $argv 0]
set top $::env(DESIGN_TOP)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds; a standard-cell library first for the ps and fF units
foreach threshold $::env(SYNTH_VTS) {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${threshold}_SS_nldm_*.lib]
}
foreach macro $::env(DESIGN_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, the scan flops and clock gates are placed later or by hand,
# and the fractional sizes are barred by the platform
set_dont_use {*/DFFHQx4_* */DFFLQx4_* */SDF* */ICG* */*x1p*_ASAP7* */*xp*_ASAP7*}

# registers as written, so that the RTL check pairs them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Logic is optimised over the module borders and then grouped back into the
# modules, so that each cell carries the path of its unit in the flat netlist.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(DESIGN_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn does not carry the case analysis of scan_mode through the reset
# bypass of each reset synchronizer, and would time the reset ports to every
# synchronously reset flop and, through the cfg reset that gates the AXI
# readies, responses and cfg_irq, to those outputs. Only the synchronizers'
# own reset pins are ends; sign-off times the gated outputs from the
# synchronizer in func and from the ports in capture.
set_false_path -from [get_ports {link_rst_n pix_rst_n cfg_rst_n}] -to [all_registers -data_pins]
set_false_path -from [get_ports {link_rst_n pix_rst_n cfg_rst_n}] -to [all_outputs]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt

# cells and area per top-level instance (and per part of the corrector), with
# the flops that the scan swap will replace and the threshold mix
proc unit_of {name} {
    set path [split $name ./]
    if {[llength $path] == 1} { return (top) }
    if {[lindex $path 0] eq "u_rs" && [llength $path] > 2} {
        return [join [lrange $path 0 1] .]
    }
    lindex $path 0
}

set cells {}
set areas {}
set vt_count {}
set flop_count 0
set total_cells 0
set total_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set unit [unit_of [get_full_name $cell]]
    set area [get_property $cell area]
    set master [get_property $cell ref_name]
    if {![dict exists $cells $unit]} {
        dict set cells $unit 0
        dict set areas $unit 0.0
    }
    dict incr cells $unit
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr vt_count $vt
    } else {
        set macro_area [expr {$macro_area + $area}]
    }
    if {[regexp {^DFFHQNx[1-3]_} $master]} { incr flop_count }
    incr total_cells
    set total_area [expr {$total_area + $area}]
}

set report [open $out_dir/units.txt w]
puts $report "Cells and area by instance at the slow corner, written by tools/synth.tcl (make synth)."
puts $report ""
puts $report [format "%-22s %8s %10s" instance cells area_um2]
foreach unit [lsort -dictionary [dict keys $cells]] {
    puts $report [format "%-22s %8d %10.1f" $unit [dict get $cells $unit] [dict get $areas $unit]]
}
puts $report [format "%-22s %8d %10.1f" total $total_cells $total_area]
puts $report ""
puts $report [format "standard cells %.1f um2, macros %.1f um2, DFFHQN flops %d" \
    [expr {$total_area - $macro_area}] $macro_area $flop_count]
foreach vt [lsort [dict keys $vt_count]] {
    puts $report [format "%-3s threshold %6d cells %5.1f%%" $vt [dict get $vt_count $vt] \
        [expr {100.0 * [dict get $vt_count $vt] / $total_cells}]]
}
close $report
