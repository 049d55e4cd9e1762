# FLOW_SETTINGS=... CHECK_STAGE=start|final CHECK_DEF=... openroad -exit scripts/outline.tcl
source $::env(FLOW_SETTINGS)
set stage $::env(CHECK_STAGE)
set utilization_tolerance 0.5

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
set dbu [$block getDbUnitsPerMicron]
set misses 0

set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
puts [format "die %.2f by %.2f um, aspect %.4f" $width $height [expr {$width / $height}]]
if {abs($width / $height - 1.5) > 0.002} {
    puts "MISS die is not 3:2 with east and west the short edges"
    incr misses
}

# standard cells and macros over the core; fill and decap never count, taps
# only at the end
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    if {$stage eq "start" && $name eq $tap_master} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "%s utilization %.2f%% (%.1f of %.1f um2)" $stage $utilization $area $core_area]
if {$stage eq "start" && abs($utilization - 100.0 * $target_utilization) > $utilization_tolerance} {
    puts [format "MISS starting utilization %.2f%%, target %.0f%%" $utilization [expr {100.0 * $target_utilization}]]
    incr misses
}

if {$misses} {
    puts "check_outline: $misses misses"
    exit 1
}
puts "check_outline: $stage passed"
