name,figure,value
tme_slice-base,bench_cycles_per_line,2.121
tme_slice-base,bench_decision_cycles,8
tme_slice-base,bench_repeated_cycles_per_line,5.535
tme_slice-base,cell_area_um2,6991.96
tme_slice-base,core_area_um2,19303.5
tme_slice-base,die_area_um2,19609.6
tme_slice-base,excepted_endpoints,0
tme_slice-base,exceptions,2
tme_slice-base,hold_slack_ns,0.002891
tme_slice-base,period_ns,1.176
tme_slice-base,power_mw,38.6459
tme_slice-base,setup_slack_ns,0.011229
tme_slice-base,synth_cells,35810
tme_slice-base,timed_endpoints,37918
tme_slice-base,wire_length_um,494449
tme_slice-eco,bench_cycles_per_line,2.121
tme_slice-eco,bench_decision_cycles,8
tme_slice-eco,bench_repeated_cycles_per_line,5.535
tme_slice-eco,cell_area_um2,6995.15
tme_slice-eco,core_area_um2,19303.5
tme_slice-eco,die_area_um2,19609.6
tme_slice-eco,eco_cells,30
tme_slice-eco,excepted_endpoints,0
tme_slice-eco,exceptions,2
tme_slice-eco,hold_slack_ns,0.002891
tme_slice-eco,period_ns,1.176
tme_slice-eco,power_mw,38.647
tme_slice-eco,setup_slack_ns,0.011229
tme_slice-eco,synth_cells,35848
tme_slice-eco,timed_endpoints,37918
tme_slice-eco,wire_length_um,494695
tme_top-base,bench_cycles_per_line,2
tme_top-base,bench_decision_cycles,8
tme_top-base,bench_repeated_cycles_per_line,5.535
tme_top-base,cell_area_um2,16020.6
tme_top-base,core_area_um2,130775
tme_top-base,die_area_um2,131733
tme_top-base,excepted_endpoints,16447
tme_top-base,exceptions,11
tme_top-base,hold_slack_ns,-0.073246
tme_top-base,max_delays_ns,1.176
tme_top-base,period_ns,1.176
tme_top-base,power_mw,203.519
tme_top-base,setup_slack_ns,-0.179368
tme_top-base,synth_cells,87663
tme_top-base,timed_endpoints,55677
tme_top-base,wire_length_um,1.76545e+06
