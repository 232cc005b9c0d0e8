name,figure,value
tdmap,bench_busy_end_ns,17313.6
tdmap,bench_busy_start_ns,14433.5
tdmap,bench_cycles_per_symbol,1038
tdmap,bench_idle_end_ns,21088.2
tdmap,bench_idle_start_ns,18312.2
tdmap,cell_area_um2,25378.4
tdmap,core_area_um2,71671
tdmap,die_area_um2,72848.6
tdmap,die_aspect,1.39622
tdmap,excepted_endpoints,198
tdmap,exceptions,14
tdmap,hold_slack_ns,0.008783
tdmap,max_delays_ns,15.694
tdmap,period_ns,0.694
tdmap,power_mw,71.8388
tdmap,setup_slack_ns,0.012947
tdmap,synth_cells,92130
tdmap,timed_endpoints,176142
tdmap,wire_length_um,1.22563e+06
tdmap_power,bench_busy_end_ns,17313.6
tdmap_power,bench_busy_start_ns,14433.5
tdmap_power,bench_cycles_per_symbol,1038
tdmap_power,bench_idle_end_ns,21088.2
tdmap_power,bench_idle_start_ns,18312.2
tdmap_power,cell_area_um2,24710.2
tdmap_power,core_area_um2,71671
tdmap_power,die_area_um2,72848.6
tdmap_power,die_aspect,1.39622
tdmap_power,excepted_endpoints,198
tdmap_power,exceptions,14
tdmap_power,hold_slack_ns,0.007772
tdmap_power,max_delays_ns,15.694
tdmap_power,period_ns,0.694
tdmap_power,power_mw,70.2532
tdmap_power,setup_slack_ns,0.01211
tdmap_power,synth_cells,92130
tdmap_power,timed_endpoints,176142
tdmap_power,wire_length_um,1.21878e+06
tdmap_rev1,bench_busy_end_ns,17313.6
tdmap_rev1,bench_busy_start_ns,14433.5
tdmap_rev1,bench_cycles_per_symbol,1038
tdmap_rev1,bench_idle_end_ns,21088.2
tdmap_rev1,bench_idle_start_ns,18312.2
tdmap_rev1,cell_area_um2,24810.5
tdmap_rev1,core_area_um2,71671
tdmap_rev1,die_area_um2,72848.6
tdmap_rev1,die_aspect,1.39622
tdmap_rev1,excepted_endpoints,200
tdmap_rev1,exceptions,14
tdmap_rev1,hold_slack_ns,0.007981
tdmap_rev1,max_delays_ns,15.694
tdmap_rev1,period_ns,0.694
tdmap_rev1,power_mw,70.3664
tdmap_rev1,setup_slack_ns,0.012687
tdmap_rev1,synth_cells,92765
tdmap_rev1,timed_endpoints,176198
tdmap_rev1,wire_length_um,1.22584e+06
tdmap_rev2,bench_busy_end_ns,17313.6
tdmap_rev2,bench_busy_start_ns,14433.5
tdmap_rev2,bench_cycles_per_symbol,1038
tdmap_rev2,bench_idle_end_ns,21088.2
tdmap_rev2,bench_idle_start_ns,18312.2
tdmap_rev2,cell_area_um2,24826.5
tdmap_rev2,core_area_um2,71671
tdmap_rev2,die_area_um2,72848.6
tdmap_rev2,die_aspect,1.39622
tdmap_rev2,excepted_endpoints,200
tdmap_rev2,exceptions,14
tdmap_rev2,hold_slack_ns,0.007832
tdmap_rev2,max_delays_ns,15.694
tdmap_rev2,period_ns,0.694
tdmap_rev2,power_mw,70.3728
tdmap_rev2,setup_slack_ns,0.012052
tdmap_rev2,synth_cells,92952
tdmap_rev2,timed_endpoints,176198
tdmap_rev2,wire_length_um,1.22768e+06
tdmap_rev3,bench_busy_end_ns,17313.6
tdmap_rev3,bench_busy_start_ns,14433.5
tdmap_rev3,bench_cycles_per_symbol,1038
tdmap_rev3,bench_idle_end_ns,21088.2
tdmap_rev3,bench_idle_start_ns,18312.2
tdmap_rev3,cell_area_um2,24830.4
tdmap_rev3,core_area_um2,71671
tdmap_rev3,die_area_um2,72848.6
tdmap_rev3,die_aspect,1.39622
tdmap_rev3,excepted_endpoints,200
tdmap_rev3,exceptions,14
tdmap_rev3,hold_slack_ns,0.007539
tdmap_rev3,max_delays_ns,15.694
tdmap_rev3,period_ns,0.694
tdmap_rev3,power_mw,70.3737
tdmap_rev3,setup_slack_ns,0.012047
tdmap_rev3,synth_cells,92604
tdmap_rev3,timed_endpoints,176198
tdmap_rev3,wire_length_um,1.2281e+06
