name,figure,value
oeiras_xsf,bench_engines,2
oeiras_xsf,bench_sector_cycles,1850
oeiras_xsf,cell_area_um2,10862.5
oeiras_xsf,core_area_um2,39661.3
oeiras_xsf,die_area_um2,41408.1
oeiras_xsf,excepted_endpoints,3610
oeiras_xsf,exceptions,27
oeiras_xsf,hold_slack_ns,-0.011552
oeiras_xsf,max_delays_ns,13.943
oeiras_xsf,period_ns,0.943
oeiras_xsf,power_mw,99.2489
oeiras_xsf,sector_cycles_at_three_engines,1233.33
oeiras_xsf,setup_slack_ns,0.013927
oeiras_xsf,synth_cells,76162
oeiras_xsf,timed_endpoints,133120
oeiras_xsf,wire_length_um,557366
