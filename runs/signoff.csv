name,figure,value
fgdmx_port,bench_idle_end_ns,9901.89
fgdmx_port,bench_idle_start_ns,5216.07
fgdmx_port,bench_line_words_per_kcycle,1000
fgdmx_port,bench_workload_end_ns,194878
fgdmx_port,bench_workload_start_ns,185506
fgdmx_port,cell_area_um2,2418.71
fgdmx_port,core_area_um2,15527.1
fgdmx_port,die_area_um2,16628.2
fgdmx_port,excepted_endpoints,376
fgdmx_port,exceptions,16
fgdmx_port,hold_slack_ns,0.011069
fgdmx_port,max_delays_ns,1.1448
fgdmx_port,period_ns,1.1448
fgdmx_port,power_mw,80.1631
fgdmx_port,setup_slack_ns,0.036996
fgdmx_port,synth_cells,14052
fgdmx_port,timed_endpoints,16461
fgdmx_port,wire_length_um,200404
fgdmx_top,bench_idle_end_ns,9901.89
fgdmx_top,bench_idle_start_ns,5216.07
fgdmx_top,bench_line_words_per_kcycle,1000
fgdmx_top,bench_workload_end_ns,194878
fgdmx_top,bench_workload_start_ns,185506
fgdmx_top,cell_area_um2,4703.64
fgdmx_top,core_area_um2,115966
fgdmx_top,die_area_um2,119144
fgdmx_top,excepted_endpoints,640
fgdmx_top,exceptions,16
fgdmx_top,hold_slack_ns,0.008588
fgdmx_top,max_delays_ns,1.1448
fgdmx_top,period_ns,1.1448
fgdmx_top,power_mw,337.328
fgdmx_top,setup_slack_ns,0.00852
fgdmx_top,synth_cells,28708
fgdmx_top,timed_endpoints,28440
fgdmx_top,wire_length_um,335277
