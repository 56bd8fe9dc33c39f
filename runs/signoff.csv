name,figure,value
fgmx_partition,bench_blocks_per_kcycle,357
fgmx_partition,bench_cycles,20405
fgmx_partition,cell_area_um2,6650.32
fgmx_partition,core_area_um2,15640.3
fgmx_partition,die_area_um2,16061.3
fgmx_partition,excepted_endpoints,0
fgmx_partition,exceptions,1
fgmx_partition,hold_slack_ns,0.003683
fgmx_partition,period_ns,0.909
fgmx_partition,power_mw,25.4147
fgmx_partition,setup_slack_ns,0.009886
fgmx_partition,synth_cells,40151
fgmx_partition,timed_endpoints,44542
fgmx_partition,wire_length_um,301433
fgmx_top,bench_blocks_per_kcycle,357
fgmx_top,bench_cycles,113138
fgmx_top,cell_area_um2,4378.29
fgmx_top,core_area_um2,171509
fgmx_top,die_area_um2,173426
fgmx_top,excepted_endpoints,520
fgmx_top,exceptions,15
fgmx_top,hold_slack_ns,0.006294
fgmx_top,max_delays_ns,0.909
fgmx_top,period_ns,0.909
fgmx_top,power_mw,222.429
fgmx_top,setup_slack_ns,0.001533
fgmx_top,synth_cells,24693
fgmx_top,timed_endpoints,27529
fgmx_top,wire_length_um,513526
