name,figure,value
ilv_part,cell_area_um2,4069.21
ilv_part,core_area_um2,18510.3
ilv_part,die_area_um2,19125.2
ilv_part,excepted_endpoints,0
ilv_part,exceptions,1
ilv_part,hold_slack_ns,0.000505
ilv_part,period_ns,0.914
ilv_part,power_mw,79.4895
ilv_part,setup_slack_ns,0.002105
ilv_part,synth_cells,25750
ilv_part,timed_endpoints,19708
ilv_part,wire_length_um,193553
