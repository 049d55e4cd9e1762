source [file join [file dirname [info script]] load.tcl]

# Every mode at each of the given corners, as scenes named MODE_CORNER
# (func_ss, shift_ff and so on). The first corner gives the units.
proc read_corner_libraries {corners} {
    global platform_dir design_vts macro_masters macro_lef_dir corner_libraries
    set lef_dir $platform_dir/lef
    set lib_dir $platform_dir/lib/NLDM
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $design_vts {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $macro_lef_dir/$macro.lef
    }
    foreach corner $corners {
        set names {}
        foreach vt $design_vts {
            set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
            foreach group {SIMPLE AO OA INVBUF} {
                read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_*.lib.gz] 0]
            }
            read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_*.lib]
        }
        foreach library [get_libs *_${corner}_*] {
            lappend names [get_name $library]
        }
        dict set corner_libraries $corner $names
    }

    # The register files have one typical view, which serves every corner.
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
    dict for {corner names} $corner_libraries {
        dict set corner_libraries $corner [concat $names $macro_masters]
    }
}

proc read_modes {} {
    global flow_modes corner_libraries
    foreach mode $flow_modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    foreach mode $flow_modes {
        dict for {corner names} $corner_libraries {
            define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $names
        }
    }
    set_mode [lindex $flow_modes 0]
}

proc load_scenes {stage corners} {
    global results_dir signal_layers thread_count
    set_thread_count $thread_count
    read_corner_libraries $corners
    read_db $results_dir/$stage.odb
    bar_cells
    read_modes
    set_wire_values
    set_routing_layers -signal $signal_layers
}

# The test modes' port budgets count from the register nearest the mean
# clock arrival, which the constraints pick as they are read. Each stage
# reads them again once its wires are estimated or extracted, as sign-off
# reads them after its parasitics.
proc read_port_budgets {} {
    global flow_modes
    foreach mode $flow_modes {
        set_mode $mode
        read_sdc -mode $mode constraints/$mode.sdc
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $flow_modes 0]
}

proc propagate_clocks {} {
    global flow_modes
    foreach mode $flow_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $flow_modes 0]
}

proc scene_names {} {
    lmap scene [sta::scenes] { $scene name }
}

proc report_scenes {} {
    foreach scene [scene_names] {
        puts [format "%-12s setup %9.1f ps  tns %10.1f ps  hold %8.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
}

# Extraction reaches the timer through a SPEF file, which every scene reads.
proc extract_for_timing {name} {
    global platform_dir results_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/$name.spef
    read_spef $results_dir/$name.spef
}

# Sign-off reports slew on the nets under case analysis, such as the
# scan_en tree, where the timer sees a constant and reports none. Repairs of
# those nets therefore lift the case analysis and read the constraints again
# after.
proc lift_case_analysis {ports} {
    global flow_modes
    foreach mode $flow_modes {
        set_mode $mode
        unset_case_analysis [get_ports $ports]
    }
    set_mode [lindex $flow_modes 0]
}

proc restore_case_analysis {} {
    global flow_modes
    foreach mode $flow_modes {
        set_mode $mode
        read_sdc -mode $mode constraints/$mode.sdc
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $flow_modes 0]
}
