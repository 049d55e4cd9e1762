# FLOW_SETTINGS=... CHECK_DEF=... openroad -exit scripts/vt_share.tcl
source $::env(FLOW_SETTINGS)
set max_slvt_share 28.0

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $macro_lef_dir/$macro.lef
}
read_def $::env(CHECK_DEF)

set counts {R 0 L 0 SL 0}
set spare_counts {R 0 L 0 SL 0}
set spare_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ne "CORE"} {
        if {[string match $spare_pattern [$inst getName]]} { incr spare_ties }
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]  -> vt]} {
        puts "MISS [$master getName] has no threshold in its name"
        exit 1
    }
    dict incr counts $vt
    if {[string match $spare_pattern [$inst getName]]} {
        dict incr spare_counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
    puts "MISS no standard cells in $::env(CHECK_DEF)"
    exit 1
}
dict for {vt count} $counts {
    puts [format "%-3s %7d cells %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set spares [tcl::mathop::+ {*}[dict values $spare_counts]]
puts [format "spare cells %d (R %d, L %d, SL %d) counted in the shares, and their %d tie cells not" $spares \
    [dict get $spare_counts R] [dict get $spare_counts L] [dict get $spare_counts SL] $spare_ties]
puts [format "SL without the spares %.2f%% of %d cells" \
    [expr {100.0 * ([dict get $counts SL] - [dict get $spare_counts SL]) / ($total - $spares)}] [expr {$total - $spares}]]
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $max_slvt_share} {
    puts [format "MISS SLVT is %.2f%% of %d cells, over %.0f%%" $share $total $max_slvt_share]
    exit 1
}
puts [format "check_vt: SLVT %.2f%% of %d cells with the spares, within %.0f%%" $share $total $max_slvt_share]
