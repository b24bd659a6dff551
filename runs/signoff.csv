name,figure,value
rdp,bench_dwell_cycles,16967
rdp,bench_lags,8
rdp,cell_area_um2,542729
rdp,core_area_um2,2.32645e+06
rdp,die_area_um2,2.464e+06
rdp,dwell_overhead_cycles,583
rdp,excepted_endpoints,2382
rdp,exceptions,6
rdp,hold_slack_ns,0.068663
rdp,max_delays_ns,21.375
rdp,period_ns,7.5
rdp,power_mw,59.493
rdp,setup_slack_ns,0.891189
rdp,synth_cells,27006
rdp,timed_endpoints,24512
rdp,wire_length_um,2.02734e+06
rdp_160,bench_dwell_cycles,16967
rdp_160,bench_lags,8
rdp_160,cell_area_um2,559180
rdp_160,core_area_um2,2.32645e+06
rdp_160,die_area_um2,2.464e+06
rdp_160,dwell_overhead_cycles,583
rdp_160,excepted_endpoints,2568
rdp_160,exceptions,6
rdp_160,hold_slack_ns,0.034125
rdp_160,max_delays_ns,20.8125
rdp_160,period_ns,6.25
rdp_160,power_mw,72.1589
rdp_160,setup_slack_ns,0.205997
rdp_160,synth_cells,28028
rdp_160,timed_endpoints,25167
rdp_160,wire_length_um,2.09283e+06
rdp_compact,bench_dwell_cycles,16967
rdp_compact,bench_lags,8
rdp_compact,cell_area_um2,563534
rdp_compact,core_area_um2,1.96975e+06
rdp_compact,die_area_um2,2.1e+06
rdp_compact,dwell_overhead_cycles,583
rdp_compact,excepted_endpoints,2670
rdp_compact,exceptions,6
rdp_compact,hold_slack_ns,0.073612
rdp_compact,max_delays_ns,21.375
rdp_compact,period_ns,7.5
rdp_compact,power_mw,47.2742
rdp_compact,setup_slack_ns,0.818117
rdp_compact,synth_cells,26834
rdp_compact,timed_endpoints,25542
rdp_compact,wire_length_um,2.1862e+06
rdp_detect,bench_dwell_cycles,16967
rdp_detect,bench_lags,8
rdp_detect,cell_area_um2,553301
rdp_detect,core_area_um2,2.32645e+06
rdp_detect,die_area_um2,2.464e+06
rdp_detect,dwell_overhead_cycles,583
rdp_detect,excepted_endpoints,2568
rdp_detect,exceptions,6
rdp_detect,hold_slack_ns,0.06095
rdp_detect,max_delays_ns,21.375
rdp_detect,period_ns,7.5
rdp_detect,power_mw,60.1225
rdp_detect,setup_slack_ns,0.890815
rdp_detect,synth_cells,27512
rdp_detect,timed_endpoints,25165
rdp_detect,wire_length_um,2.10325e+06
rdp_lp,bench_dwell_cycles,16967
rdp_lp,bench_lags,8
rdp_lp,cell_area_um2,559178
rdp_lp,core_area_um2,2.32645e+06
rdp_lp,die_area_um2,2.464e+06
rdp_lp,dwell_overhead_cycles,583
rdp_lp,excepted_endpoints,2594
rdp_lp,exceptions,6
rdp_lp,hold_slack_ns,0.076527
rdp_lp,max_delays_ns,21.375
rdp_lp,period_ns,7.5
rdp_lp,power_mw,46.4877
rdp_lp,setup_slack_ns,0.849103
rdp_lp,synth_cells,26769
rdp_lp,timed_endpoints,25350
rdp_lp,wire_length_um,2.14823e+06
rdp_meco,bench_dwell_cycles,16967
rdp_meco,bench_lags,8
rdp_meco,cell_area_um2,564362
rdp_meco,core_area_um2,2.32645e+06
rdp_meco,die_area_um2,2.464e+06
rdp_meco,dwell_overhead_cycles,583
rdp_meco,excepted_endpoints,2666
rdp_meco,exceptions,6
rdp_meco,hold_slack_ns,0.063983
rdp_meco,max_delays_ns,21.375
rdp_meco,period_ns,7.5
rdp_meco,power_mw,47.3115
rdp_meco,setup_slack_ns,0.434637
rdp_meco,synth_cells,26834
rdp_meco,timed_endpoints,25534
rdp_meco,wire_length_um,2.22297e+06
rdp_mem,bench_dwell_cycles,16967
rdp_mem,bench_lags,8
rdp_mem,cell_area_um2,541978
rdp_mem,core_area_um2,1.72062e+06
rdp_mem,die_area_um2,1.848e+06
rdp_mem,dwell_overhead_cycles,583
rdp_mem,excepted_endpoints,2630
rdp_mem,exceptions,6
rdp_mem,hold_slack_ns,0.082709
rdp_mem,max_delays_ns,21.375
rdp_mem,period_ns,7.5
rdp_mem,power_mw,53.2651
rdp_mem,setup_slack_ns,0.437369
rdp_mem,synth_cells,26542
rdp_mem,timed_endpoints,24466
rdp_mem,wire_length_um,1.79975e+06
rdp_spare,bench_dwell_cycles,16967
rdp_spare,bench_lags,8
rdp_spare,cell_area_um2,564362
rdp_spare,core_area_um2,2.32645e+06
rdp_spare,die_area_um2,2.464e+06
rdp_spare,dwell_overhead_cycles,583
rdp_spare,excepted_endpoints,2666
rdp_spare,exceptions,6
rdp_spare,hold_slack_ns,0.06397
rdp_spare,max_delays_ns,21.375
rdp_spare,period_ns,7.5
rdp_spare,power_mw,47.3298
rdp_spare,setup_slack_ns,0.434624
rdp_spare,synth_cells,26769
rdp_spare,timed_endpoints,25530
rdp_spare,wire_length_um,2.22064e+06
