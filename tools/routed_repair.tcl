# hook: timing repair on the routed database with the router's own round,
# which reroutes and extracts again and keeps only rounds that gain
proc repair_on_routed_wires {hold_margin rules} {
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
