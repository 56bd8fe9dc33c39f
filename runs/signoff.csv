name,figure,value
fgmx_partition,bench_blocks_per_kcycle,357
fgmx_partition,bench_cycles,19424
fgmx_partition,cell_area_um2,6229.93
fgmx_partition,core_area_um2,15041.9
fgmx_partition,die_area_um2,15454.8
fgmx_partition,excepted_endpoints,0
fgmx_partition,exceptions,1
fgmx_partition,hold_slack_ns,0.003828
fgmx_partition,period_ns,0.909
fgmx_partition,power_mw,56.7926
fgmx_partition,setup_slack_ns,-0.005814
fgmx_partition,synth_cells,36228
fgmx_partition,timed_endpoints,42882
fgmx_partition,wire_length_um,281458
