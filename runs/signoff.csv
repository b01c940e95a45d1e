name,figure,value
dme_pim,bench_steady_from_ns,290464
dme_pim,bench_steady_to_ns,638714
dme_pim,bench_symbol_cycles,12536
dme_pim,cell_area_um2,1.52976e+06
dme_pim,core_area_um2,5.34369e+06
dme_pim,die_area_um2,5.38048e+06
dme_pim,die_aspect,1.29981
dme_pim,excepted_endpoints,1438
dme_pim,exceptions,11
dme_pim,hold_slack_ns,0.054853
dme_pim,max_delays_ns,9.259
dme_pim,period_ns,9.259
dme_pim,power_mw,272.799
dme_pim,setup_slack_ns,0.021007
dme_pim,synth_cells,106446
dme_pim,timed_endpoints,121099
dme_pim,wire_length_um,5.9104e+06
dme_pim_eco,bench_steady_from_ns,290464
dme_pim_eco,bench_steady_to_ns,638714
dme_pim_eco,bench_symbol_cycles,12536
dme_pim_eco,cell_area_um2,1.52976e+06
dme_pim_eco,core_area_um2,5.34369e+06
dme_pim_eco,die_area_um2,5.38048e+06
dme_pim_eco,die_aspect,1.29981
dme_pim_eco,eco_changed_pct,0.000742677
dme_pim_eco,excepted_endpoints,1438
dme_pim_eco,exceptions,11
dme_pim_eco,hold_slack_ns,0.054851
dme_pim_eco,max_delays_ns,9.259
dme_pim_eco,period_ns,9.259
dme_pim_eco,power_mw,272.801
dme_pim_eco,setup_slack_ns,0.021064
dme_pim_eco,synth_cells,134507
dme_pim_eco,timed_endpoints,121099
dme_pim_eco,wire_length_um,5.91068e+06
