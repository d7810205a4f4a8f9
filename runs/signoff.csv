name,figure,value
tnr,bench_latency_cycles,56
tnr,bench_pixels_per_cycle,1
tnr,cell_area_um2,12596.9
tnr,core_area_um2,27207.4
tnr,die_area_um2,28742.4
tnr,excepted_endpoints,1410
tnr,exceptions,8
tnr,hold_slack_ns,0.012153
tnr,max_delays_ns,10.889
tnr,period_ns,0.889
tnr,power_mw,59.7284
tnr,setup_slack_ns,0.016863
tnr,synth_cells,63862
tnr,timed_endpoints,63267
tnr,wire_length_um,407545
