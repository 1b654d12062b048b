name,figure,value
oboe_gmp,bench_lane_gbaud,1.25006
oboe_gmp,bench_worst_read_to_pin_cycles,32
oboe_gmp,cell_area_um2,1.35825e+06
oboe_gmp,core_area_um2,6.9389e+06
oboe_gmp,die_area_um2,6.9984e+06
oboe_gmp,die_aspect,1.5
oboe_gmp,excepted_endpoints,2568
oboe_gmp,exceptions,12
oboe_gmp,hold_slack_ns,0.091896
oboe_gmp,max_delays_ns,10
oboe_gmp,period_ns,10
oboe_gmp,power_mw,290.68
oboe_gmp,setup_slack_ns,0.551687
oboe_gmp,synth_cells,91453
oboe_gmp,timed_endpoints,177593
oboe_gmp,wire_length_um,6.32822e+06
oboe_gmp-gated,bench_lane_gbaud,1.25006
oboe_gmp-gated,bench_worst_read_to_pin_cycles,32
oboe_gmp-gated,cell_area_um2,1.3599e+06
oboe_gmp-gated,core_area_um2,6.9389e+06
oboe_gmp-gated,die_area_um2,6.9984e+06
oboe_gmp-gated,die_aspect,1.5
oboe_gmp-gated,excepted_endpoints,2566
oboe_gmp-gated,exceptions,12
oboe_gmp-gated,hold_slack_ns,0.121154
oboe_gmp-gated,max_delays_ns,10
oboe_gmp-gated,period_ns,10
oboe_gmp-gated,power_mw,251.435
oboe_gmp-gated,setup_slack_ns,0.420696
oboe_gmp-gated,synth_cells,98187
oboe_gmp-gated,timed_endpoints,159571
oboe_gmp-gated,wire_length_um,6.62779e+06
oboe_gmp-recovery,bench_lane_gbaud,1.25006
oboe_gmp-recovery,bench_worst_read_to_pin_cycles,32
oboe_gmp-recovery,cell_area_um2,1.36609e+06
oboe_gmp-recovery,core_area_um2,6.9389e+06
oboe_gmp-recovery,die_area_um2,6.9984e+06
oboe_gmp-recovery,die_aspect,1.5
oboe_gmp-recovery,excepted_endpoints,2582
oboe_gmp-recovery,exceptions,12
oboe_gmp-recovery,hold_slack_ns,0.092852
oboe_gmp-recovery,max_delays_ns,10
oboe_gmp-recovery,period_ns,10
oboe_gmp-recovery,power_mw,292.848
oboe_gmp-recovery,setup_slack_ns,0.180723
oboe_gmp-recovery,synth_cells,91678
oboe_gmp-recovery,timed_endpoints,178909
oboe_gmp-recovery,wire_length_um,6.53399e+06
oboe_gmp-sync,bench_lane_gbaud,1.25006
oboe_gmp-sync,bench_worst_read_to_pin_cycles,32
oboe_gmp-sync,cell_area_um2,1.37466e+06
oboe_gmp-sync,core_area_um2,6.9389e+06
oboe_gmp-sync,die_area_um2,6.9984e+06
oboe_gmp-sync,die_aspect,1.5
oboe_gmp-sync,excepted_endpoints,2582
oboe_gmp-sync,exceptions,12
oboe_gmp-sync,hold_slack_ns,0.093703
oboe_gmp-sync,max_delays_ns,10
oboe_gmp-sync,period_ns,10
oboe_gmp-sync,power_mw,293.161
oboe_gmp-sync,setup_slack_ns,0.184078
oboe_gmp-sync,synth_cells,91678
oboe_gmp-sync,timed_endpoints,178909
oboe_gmp-sync,wire_length_um,6.53072e+06
