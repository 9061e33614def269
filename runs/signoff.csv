name,figure,value
oeiras_xsf,bench_engines,2
oeiras_xsf,bench_sector_cycles,1850
oeiras_xsf,cell_area_um2,10658.4
oeiras_xsf,core_area_um2,38028.4
oeiras_xsf,die_area_um2,39976.3
oeiras_xsf,die_aspect,1.2
oeiras_xsf,excepted_endpoints,7832
oeiras_xsf,exceptions,27
oeiras_xsf,hold_slack_ns,0.000312
oeiras_xsf,max_delays_ns,13.943
oeiras_xsf,period_ns,0.943
oeiras_xsf,power_mw,98.8973
oeiras_xsf,sector_cycles_at_three_engines,1233.33
oeiras_xsf,setup_slack_ns,0.021321
oeiras_xsf,synth_cells,76211
oeiras_xsf,timed_endpoints,133368
oeiras_xsf,wire_length_um,549082
oeiras_xsf-eco,bench_engines,2
oeiras_xsf-eco,bench_sector_cycles,1850
oeiras_xsf-eco,cell_area_um2,10793.4
oeiras_xsf-eco,core_area_um2,38028.4
oeiras_xsf-eco,die_area_um2,39976.3
oeiras_xsf-eco,die_aspect,1.2
oeiras_xsf-eco,excepted_endpoints,7832
oeiras_xsf-eco,exceptions,27
oeiras_xsf-eco,hold_slack_ns,0.00778
oeiras_xsf-eco,max_delays_ns,13.943
oeiras_xsf-eco,period_ns,0.943
oeiras_xsf-eco,power_mw,98.9917
oeiras_xsf-eco,sector_cycles_at_three_engines,1233.33
oeiras_xsf-eco,setup_slack_ns,0.014156
oeiras_xsf-eco,synth_cells,76211
oeiras_xsf-eco,timed_endpoints,133208
oeiras_xsf-eco,wire_length_um,548453
oeiras_xsf-metal,bench_engines,2
oeiras_xsf-metal,bench_sector_cycles,1850
oeiras_xsf-metal,cell_area_um2,10793.4
oeiras_xsf-metal,core_area_um2,38028.4
oeiras_xsf-metal,die_area_um2,39976.3
oeiras_xsf-metal,die_aspect,1.2
oeiras_xsf-metal,excepted_endpoints,7832
oeiras_xsf-metal,exceptions,27
oeiras_xsf-metal,hold_slack_ns,0.006868
oeiras_xsf-metal,max_delays_ns,13.943
oeiras_xsf-metal,period_ns,0.943
oeiras_xsf-metal,power_mw,98.9914
oeiras_xsf-metal,sector_cycles_at_three_engines,1233.33
oeiras_xsf-metal,setup_slack_ns,0.014864
oeiras_xsf-metal,synth_cells,75380
oeiras_xsf-metal,timed_endpoints,133208
oeiras_xsf-metal,wire_length_um,548601
oeiras_xsf_e3,bench_engines,3
oeiras_xsf_e3,bench_sector_cycles,1262
oeiras_xsf_e3,cell_area_um2,10924.9
oeiras_xsf_e3,core_area_um2,38028.4
oeiras_xsf_e3,die_area_um2,39976.3
oeiras_xsf_e3,die_aspect,1.2
oeiras_xsf_e3,excepted_endpoints,112
oeiras_xsf_e3,exceptions,27
oeiras_xsf_e3,hold_slack_ns,0.007112
oeiras_xsf_e3,max_delays_ns,3.943
oeiras_xsf_e3,period_ns,0.943
oeiras_xsf_e3,power_mw,100.097
oeiras_xsf_e3,sector_cycles_at_three_engines,1262
oeiras_xsf_e3,setup_slack_ns,0.002373
oeiras_xsf_e3,synth_cells,72988
oeiras_xsf_e3,timed_endpoints,143200
oeiras_xsf_e3,wire_length_um,535518
