name,figure,value
leros_ime,bench_correction_latency,14
leros_ime,bench_cycles_per_mb,979
leros_ime,cell_area_um2,1.04124e+06
leros_ime,core_area_um2,4.14525e+06
leros_ime,die_area_um2,4.31524e+06
leros_ime,excepted_endpoints,806
leros_ime,exceptions,12
leros_ime,hold_slack_ns,0.109756
leros_ime,max_delays_ns,6.667
leros_ime,period_ns,6.667
leros_ime,power_mw,107.851
leros_ime,setup_slack_ns,0.121953
leros_ime,synth_cells,38420
leros_ime,timed_endpoints,69402
leros_ime,wire_length_um,3.92022e+06
leros_ime_eco,bench_correction_latency,14
leros_ime_eco,bench_cycles_per_mb,979
leros_ime_eco,cell_area_um2,1.06728e+06
leros_ime_eco,core_area_um2,4.2825e+06
leros_ime_eco,die_area_um2,4.45526e+06
leros_ime_eco,excepted_endpoints,806
leros_ime_eco,exceptions,12
leros_ime_eco,hold_slack_ns,0.112494
leros_ime_eco,max_delays_ns,7.5
leros_ime_eco,period_ns,7.5
leros_ime_eco,power_mw,130.468
leros_ime_eco,setup_slack_ns,0.255083
leros_ime_eco,synth_cells,47670
leros_ime_eco,timed_endpoints,60677
leros_ime_eco,wire_length_um,4.22311e+06
leros_ime_metal_eco,bench_correction_latency,14
leros_ime_metal_eco,bench_cycles_per_mb,979
leros_ime_metal_eco,cell_area_um2,1.04124e+06
leros_ime_metal_eco,core_area_um2,4.14525e+06
leros_ime_metal_eco,die_area_um2,4.31524e+06
leros_ime_metal_eco,excepted_endpoints,806
leros_ime_metal_eco,exceptions,12
leros_ime_metal_eco,hold_slack_ns,0.109756
leros_ime_metal_eco,max_delays_ns,6.667
leros_ime_metal_eco,period_ns,6.667
leros_ime_metal_eco,power_mw,107.846
leros_ime_metal_eco,setup_slack_ns,0.121953
leros_ime_metal_eco,synth_cells,38512
leros_ime_metal_eco,timed_endpoints,69406
leros_ime_metal_eco,wire_length_um,3.92058e+06
