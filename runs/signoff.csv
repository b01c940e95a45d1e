name,figure,value
dme_pim,bench_steady_from_ns,290464
dme_pim,bench_steady_to_ns,638714
dme_pim,bench_symbol_cycles,12536
dme_pim,cell_area_um2,1.51709e+06
dme_pim,core_area_um2,5.34369e+06
dme_pim,die_area_um2,5.38048e+06
dme_pim,excepted_endpoints,1450
dme_pim,exceptions,11
dme_pim,hold_slack_ns,0.028918
dme_pim,max_delays_ns,9.259
dme_pim,period_ns,9.259
dme_pim,power_mw,282.851
dme_pim,setup_slack_ns,0.123211
dme_pim,synth_cells,104951
dme_pim,timed_endpoints,120492
dme_pim,wire_length_um,5.87338e+06
