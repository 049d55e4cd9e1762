source [file join [file dirname [info script]] load.tcl]
load_stage 2_power

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc excluded {name} {
    global scan_excluded_instances
    foreach pattern $scan_excluded_instances {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The scan flop has two more pins, so each flop is rebuilt under its own name
# rather than swapped in place. SI is held on scan_en until the chains are
# stitched, which keeps it driven and low in functional mode without a new net.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $scan_flop_pattern $master_name -> size vt]} continue
    set name [$inst getName]
    if {[excluded $name]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops to scan flops, $kept excluded"

save_stage 3_scan
