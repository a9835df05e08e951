name,figure,value
ilv_part,cell_area_um2,4072.78
ilv_part,core_area_um2,18510.3
ilv_part,die_area_um2,19125.2
ilv_part,excepted_endpoints,0
ilv_part,exceptions,0
ilv_part,hold_slack_ns,0.008637
ilv_part,period_ns,0.914
ilv_part,power_mw,79.4978
ilv_part,setup_slack_ns,0.002071
ilv_part,synth_cells,25750
ilv_part,timed_endpoints,23372
ilv_part,wire_length_um,193561
ruyigi_ilv,bench_frame_latency_cycles,15
ruyigi_ilv,bench_llr_per_cycle,128
ruyigi_ilv,cell_area_um2,3998.65
ruyigi_ilv,core_area_um2,104059
ruyigi_ilv,die_area_um2,105480
ruyigi_ilv,excepted_endpoints,0
ruyigi_ilv,exceptions,1
ruyigi_ilv,hold_slack_ns,0.002983
ruyigi_ilv,period_ns,0.914
ruyigi_ilv,power_mw,338.334
ruyigi_ilv,setup_slack_ns,0.004492
ruyigi_ilv,synth_cells,23190
ruyigi_ilv,timed_endpoints,23435
ruyigi_ilv,wire_length_um,465848
ruyigi_ilv_readback,bench_frame_latency_cycles,15
ruyigi_ilv_readback,bench_llr_per_cycle,128
ruyigi_ilv_readback,cell_area_um2,4160.81
ruyigi_ilv_readback,core_area_um2,104059
ruyigi_ilv_readback,die_area_um2,105480
ruyigi_ilv_readback,excepted_endpoints,0
ruyigi_ilv_readback,exceptions,1
ruyigi_ilv_readback,hold_slack_ns,0.004533
ruyigi_ilv_readback,period_ns,0.914
ruyigi_ilv_readback,power_mw,339.098
ruyigi_ilv_readback,setup_slack_ns,0.006364
ruyigi_ilv_readback,synth_cells,24153
ruyigi_ilv_readback,timed_endpoints,23442
ruyigi_ilv_readback,wire_length_um,508319
