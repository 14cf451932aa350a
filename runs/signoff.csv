name,figure,value
sde,bench_iteration_cycles,46009
sde,cell_area_um2,7833.18
sde,core_area_um2,166756
sde,die_area_um2,166960
sde,excepted_endpoints,464
sde,exceptions,34
sde,hold_slack_ns,0.003047
sde,max_delays_ns,0.9
sde,period_ns,0.909
sde,power_mw,201.386
sde,setup_slack_ns,0.01215
sde,synth_cells,42884
sde,timed_endpoints,42308
sde,wire_length_um,846800
sde_part,bench_iteration_cycles,46009
sde_part,cell_area_um2,8185.12
sde_part,core_area_um2,20233.8
sde_part,die_area_um2,20542.6
sde_part,excepted_endpoints,0
sde_part,exceptions,4
sde_part,hold_slack_ns,0.004361
sde_part,period_ns,0.909
sde_part,power_mw,31.1251
sde_part,setup_slack_ns,0.008108
sde_part,synth_cells,46698
sde_part,timed_endpoints,42718
sde_part,wire_length_um,314011
