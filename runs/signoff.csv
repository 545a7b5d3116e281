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
