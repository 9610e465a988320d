name,figure,value
leros_ime,bench_correction_latency,14
leros_ime,bench_cycles_per_mb,979
leros_ime,cell_area_um2,1.06461e+06
leros_ime,core_area_um2,4.2825e+06
leros_ime,die_area_um2,4.45526e+06
leros_ime,excepted_endpoints,806
leros_ime,exceptions,12
leros_ime,hold_slack_ns,0.112494
leros_ime,max_delays_ns,7.5
leros_ime,period_ns,7.5
leros_ime,power_mw,130.33
leros_ime,setup_slack_ns,0.254476
leros_ime,synth_cells,47409
leros_ime,timed_endpoints,60517
leros_ime,wire_length_um,4.18547e+06
