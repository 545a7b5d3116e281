name,figure,value
cre_bank,bench_egress_beats_per_kcycle,1000
cre_bank,bench_ingress_beats_per_kcycle,8000
cre_bank,cell_area_um2,4076.26
cre_bank,core_area_um2,10391.3
cre_bank,die_area_um2,10707.3
cre_bank,excepted_endpoints,0
cre_bank,exceptions,1
cre_bank,hold_slack_ns,0.004232
cre_bank,period_ns,1
cre_bank,power_mw,38.4401
cre_bank,setup_slack_ns,0.043802
cre_bank,synth_cells,25016
cre_bank,timed_endpoints,17725
cre_bank,wire_length_um,185891
cre_top,bench_egress_beats_per_kcycle,1000
cre_top,bench_ingress_beats_per_kcycle,8000
cre_top,cell_area_um2,4453.62
cre_top,core_area_um2,214774
cre_top,die_area_um2,215786
cre_top,excepted_endpoints,448
cre_top,exceptions,9
cre_top,hold_slack_ns,0.005432
cre_top,max_delays_ns,1
cre_top,period_ns,1
cre_top,power_mw,340.616
cre_top,setup_slack_ns,0.017698
cre_top,synth_cells,19073
cre_top,timed_endpoints,27520
cre_top,wire_length_um,952451
