name,figure,value
tmr_hub,bench_cycles,8106
tmr_hub,bench_idle_end_ns,9028
tmr_hub,bench_idle_start_ns,1908
tmr_hub,bench_read_beats_per_kcycle,1000
tmr_hub,bench_resync_cycles,2422
tmr_hub,bench_resync_refill_cycles,2812
tmr_hub,bench_resync_snoops_cycles,3565
tmr_hub,bench_vote_latency_cycles,4
tmr_hub,bench_write_beats_per_kcycle,1000
tmr_hub,cell_area_um2,16622.8
tmr_hub,core_area_um2,80051.1
tmr_hub,die_area_um2,86279.1
tmr_hub,excepted_endpoints,488
tmr_hub,exceptions,21
tmr_hub,hold_slack_ns,0.008074
tmr_hub,max_delays_ns,10.889
tmr_hub,period_ns,0.889
tmr_hub,power_mw,163.581
tmr_hub,setup_slack_ns,0.021423
tmr_hub,synth_cells,73072
tmr_hub,timed_endpoints,113961
tmr_hub,wire_length_um,1.26287e+06
