name,figure,value
vpt_part,bench_epoch_cycles,106406
vpt_part,bench_pass_cycles,5320
vpt_part,cell_area_um2,415238
vpt_part,core_area_um2,1.13338e+06
vpt_part,die_area_um2,1.15453e+06
vpt_part,excepted_endpoints,0
vpt_part,exceptions,4
vpt_part,hold_slack_ns,0.136157
vpt_part,period_ns,8.7
vpt_part,power_mw,13.9776
vpt_part,setup_slack_ns,1.3809
vpt_part,synth_cells,26010
vpt_part,timed_endpoints,11336
vpt_part,wire_length_um,1.39455e+06
