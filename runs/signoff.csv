name,figure,value
harar_part,bench_block_cycles,1644
harar_part,bench_power_from_ns,1.64477e+06
harar_part,bench_slot_cycles,68
harar_part,cell_area_um2,665166
harar_part,core_area_um2,1.7261e+06
harar_part,die_area_um2,1.77326e+06
harar_part,excepted_endpoints,0
harar_part,exceptions,7
harar_part,hold_slack_ns,0.027598
harar_part,period_ns,8.51
harar_part,power_mw,15.4219
harar_part,setup_slack_ns,0.374501
harar_part,synth_cells,25090
harar_part,timed_endpoints,45573
harar_part,wire_length_um,2.21257e+06
harar_rot,bench_block_cycles,1644
harar_rot,bench_power_from_ns,1.64477e+06
harar_rot,bench_slot_cycles,68
harar_rot,cell_area_um2,743200
harar_rot,core_area_um2,9.68814e+06
harar_rot,die_area_um2,1.02167e+07
harar_rot,excepted_endpoints,808
harar_rot,exceptions,37
harar_rot,hold_slack_ns,0.050524
harar_rot,max_delays_ns,48.51
harar_rot,period_ns,8.51
harar_rot,power_mw,66.4109
harar_rot,setup_slack_ns,0.067089
harar_rot,synth_cells,21196
harar_rot,timed_endpoints,49230
harar_rot,wire_length_um,4.53661e+06
