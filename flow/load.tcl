source $::env(FLOW_SETTINGS)
set results_dir $::env(FLOW_RESULTS)

proc read_libraries {} {
    global platform_dir design_vts macro_masters macro_lef_dir
    set lef_dir $platform_dir/lef
    set lib_dir $platform_dir/lib/NLDM
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $design_vts {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $macro_lef_dir/$macro.lef
    }

    # slow corner; a standard-cell library first for the ps and fF units
    foreach vt $design_vts {
        set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
        foreach group {SIMPLE AO OA INVBUF} {
            read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_SS_nldm_*.lib.gz] 0]
        }
        read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt_name}_SS_nldm_*.lib]
    }
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
}

proc bar_cells {} {
    global dont_use_cells
    set_dont_use [get_lib_cells $dont_use_cells]
}

proc set_wire_values {} {
    global platform_dir m8_resistance m9_resistance
    source $platform_dir/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops the grid analysis.
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
}

proc load_stage {stage} {
    global results_dir signal_layers thread_count
    set_thread_count $thread_count
    read_libraries
    read_db $results_dir/$stage.odb
    bar_cells
    read_sdc $::env(FLOW_SDC)
    set_wire_values
    set_routing_layers -signal $signal_layers
}

proc save_stage {stage} {
    global results_dir
    write_db $results_dir/$stage.odb
    write_def $results_dir/$stage.def
}
