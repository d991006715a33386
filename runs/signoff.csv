name,figure,value
vpt_part,bench_epoch_cycles,106406
vpt_part,bench_pass_cycles,5320
vpt_part,cell_area_um2,411435
vpt_part,core_area_um2,1.13338e+06
vpt_part,die_area_um2,1.15453e+06
vpt_part,excepted_endpoints,0
vpt_part,exceptions,4
vpt_part,hold_slack_ns,0.090056
vpt_part,period_ns,8
vpt_part,power_mw,11.8053
vpt_part,setup_slack_ns,0.815337
vpt_part,synth_cells,25168
vpt_part,timed_endpoints,11416
vpt_part,wire_length_um,1.38259e+06
vpt_part_eco,bench_epoch_cycles,106406
vpt_part_eco,bench_pass_cycles,5320
vpt_part_eco,cell_area_um2,411435
vpt_part_eco,core_area_um2,1.13338e+06
vpt_part_eco,die_area_um2,1.15453e+06
vpt_part_eco,excepted_endpoints,0
vpt_part_eco,exceptions,4
vpt_part_eco,hold_slack_ns,0.090056
vpt_part_eco,period_ns,8
vpt_part_eco,power_mw,11.8047
vpt_part_eco,setup_slack_ns,0.815337
vpt_part_eco,synth_cells,25168
vpt_part_eco,timed_endpoints,11416
vpt_part_eco,wire_length_um,1.38259e+06
vpt_top,bench_epoch_cycles,106406
vpt_top,bench_pass_cycles,5320
vpt_top,cell_area_um2,393244
vpt_top,core_area_um2,6.82714e+06
vpt_top,die_area_um2,8.58781e+06
vpt_top,excepted_endpoints,2722
vpt_top,exceptions,16
vpt_top,hold_slack_ns,0.098151
vpt_top,max_delays_ns,8
vpt_top,period_ns,8
vpt_top,power_mw,56.9455
vpt_top,setup_slack_ns,1.0685
vpt_top,synth_cells,13173
vpt_top,timed_endpoints,17197
vpt_top,wire_length_um,2.41425e+06
vpt_top_eco,bench_epoch_cycles,106406
vpt_top_eco,bench_pass_cycles,5320
vpt_top_eco,cell_area_um2,393244
vpt_top_eco,core_area_um2,6.82714e+06
vpt_top_eco,die_area_um2,8.58781e+06
vpt_top_eco,excepted_endpoints,2770
vpt_top_eco,exceptions,16
vpt_top_eco,hold_slack_ns,0.098142
vpt_top_eco,max_delays_ns,8
vpt_top_eco,period_ns,8
vpt_top_eco,power_mw,56.8864
vpt_top_eco,setup_slack_ns,1.05825
vpt_top_eco,synth_cells,13272
vpt_top_eco,timed_endpoints,17293
vpt_top_eco,wire_length_um,2.42145e+06
