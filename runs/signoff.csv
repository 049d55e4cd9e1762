name,figure,value
weywot_ftc,bench_pixels_per_cycle,2
weywot_ftc,cell_area_um2,13418.3
weywot_ftc,core_area_um2,27119.2
weywot_ftc,die_area_um2,30716.4
weywot_ftc,excepted_endpoints,988
weywot_ftc,exceptions,23
weywot_ftc,hold_slack_ns,0.006237
weywot_ftc,max_delays_ns,1
weywot_ftc,period_ns,1
weywot_ftc,power_mw,50.4735
weywot_ftc,setup_slack_ns,0.015061
weywot_ftc,synth_cells,53998
weywot_ftc,timed_endpoints,141543
weywot_ftc,wire_length_um,497960
weywot_ftc_rf,bench_pixels_per_cycle,2
weywot_ftc_rf,cell_area_um2,5126.9
weywot_ftc_rf,core_area_um2,14808.6
weywot_ftc_rf,die_area_um2,17496
weywot_ftc_rf,excepted_endpoints,988
weywot_ftc_rf,exceptions,23
weywot_ftc_rf,hold_slack_ns,0.009969
weywot_ftc_rf,max_delays_ns,1
weywot_ftc_rf,period_ns,1
weywot_ftc_rf,power_mw,49.6763
weywot_ftc_rf,setup_slack_ns,0.080579
weywot_ftc_rf,synth_cells,29322
weywot_ftc_rf,timed_endpoints,42993
weywot_ftc_rf,wire_length_um,194563
