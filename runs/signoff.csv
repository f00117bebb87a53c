name,figure,value
nsb,bench_command_interval_cycles,15
nsb,bench_doorbell_latency_cycles,10
nsb,bench_fis_busy_pct,59
nsb,bench_fis_stall_cycles,0
nsb,bench_window_end_ns,44618
nsb,bench_window_start_ns,9034
nsb,cell_area_um2,35957.4
nsb,core_area_um2,94898.3
nsb,die_area_um2,97651
nsb,excepted_endpoints,0
nsb,exceptions,4
nsb,hold_slack_ns,-0.020019
nsb,period_ns,1.111
nsb,power_mw,77.5985
nsb,setup_slack_ns,0.000943
nsb,synth_cells,187109
nsb,timed_endpoints,222318
nsb,wire_length_um,1.97922e+06
