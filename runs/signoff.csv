name,figure,value
batten_sqm,bench_frame_cycles,3758
batten_sqm,bench_power_from_ns,41849
batten_sqm,bench_power_to_ns,229769
batten_sqm,cell_area_um2,653990
batten_sqm,core_area_um2,2.86121e+06
batten_sqm,die_area_um2,3.01166e+06
batten_sqm,die_aspect,1.4001
batten_sqm,excepted_endpoints,198
batten_sqm,exceptions,10
batten_sqm,hold_slack_ns,0.038007
batten_sqm,max_delays_ns,8
batten_sqm,period_ns,8.333
batten_sqm,power_mw,57.1353
batten_sqm,setup_slack_ns,1.12205
batten_sqm,synth_cells,28429
batten_sqm,timed_endpoints,24707
batten_sqm,wire_length_um,2.29907e+06
batten_sqm-eco1,bench_frame_cycles,3758
batten_sqm-eco1,bench_power_from_ns,41849
batten_sqm-eco1,bench_power_to_ns,229769
batten_sqm-eco1,cell_area_um2,654356
batten_sqm-eco1,core_area_um2,2.86121e+06
batten_sqm-eco1,die_area_um2,3.01166e+06
batten_sqm-eco1,die_aspect,1.4001
batten_sqm-eco1,excepted_endpoints,198
batten_sqm-eco1,exceptions,10
batten_sqm-eco1,hold_slack_ns,0.038007
batten_sqm-eco1,max_delays_ns,8
batten_sqm-eco1,period_ns,8.333
batten_sqm-eco1,power_mw,57.1443
batten_sqm-eco1,setup_slack_ns,1.09396
batten_sqm-eco1,synth_cells,28502
batten_sqm-eco1,timed_endpoints,24707
batten_sqm-eco1,wire_length_um,2.30507e+06
batten_sqm_compact,bench_frame_cycles,3758
batten_sqm_compact,bench_power_from_ns,41849
batten_sqm_compact,bench_power_to_ns,229769
batten_sqm_compact,cell_area_um2,660257
batten_sqm_compact,core_area_um2,2.34235e+06
batten_sqm_compact,die_area_um2,2.47867e+06
batten_sqm_compact,die_aspect,1.40007
batten_sqm_compact,excepted_endpoints,198
batten_sqm_compact,exceptions,10
batten_sqm_compact,hold_slack_ns,0.057129
batten_sqm_compact,max_delays_ns,8
batten_sqm_compact,period_ns,8.333
batten_sqm_compact,power_mw,57.6752
batten_sqm_compact,setup_slack_ns,1.13759
batten_sqm_compact,synth_cells,28502
batten_sqm_compact,timed_endpoints,24771
batten_sqm_compact,wire_length_um,2.18085e+06
batten_sqm_compact-eco2,bench_frame_cycles,3758
batten_sqm_compact-eco2,bench_power_from_ns,41849
batten_sqm_compact-eco2,bench_power_to_ns,229769
batten_sqm_compact-eco2,cell_area_um2,660257
batten_sqm_compact-eco2,core_area_um2,2.34235e+06
batten_sqm_compact-eco2,die_area_um2,2.47867e+06
batten_sqm_compact-eco2,die_aspect,1.40007
batten_sqm_compact-eco2,excepted_endpoints,198
batten_sqm_compact-eco2,exceptions,10
batten_sqm_compact-eco2,hold_slack_ns,0.057129
batten_sqm_compact-eco2,max_delays_ns,8
batten_sqm_compact-eco2,period_ns,8.333
batten_sqm_compact-eco2,power_mw,57.6806
batten_sqm_compact-eco2,setup_slack_ns,1.10415
batten_sqm_compact-eco2,synth_cells,28339
batten_sqm_compact-eco2,timed_endpoints,24771
batten_sqm_compact-eco2,wire_length_um,2.18244e+06
batten_sqm_compact-lp,bench_frame_cycles,3758
batten_sqm_compact-lp,bench_power_from_ns,41849
batten_sqm_compact-lp,bench_power_to_ns,229769
batten_sqm_compact-lp,cell_area_um2,656606
batten_sqm_compact-lp,core_area_um2,2.34235e+06
batten_sqm_compact-lp,die_area_um2,2.47867e+06
batten_sqm_compact-lp,die_aspect,1.40007
batten_sqm_compact-lp,excepted_endpoints,198
batten_sqm_compact-lp,exceptions,10
batten_sqm_compact-lp,hold_slack_ns,0.056076
batten_sqm_compact-lp,max_delays_ns,8
batten_sqm_compact-lp,period_ns,8.333
batten_sqm_compact-lp,power_mw,53.9148
batten_sqm_compact-lp,setup_slack_ns,1.06662
batten_sqm_compact-lp,synth_cells,28548
batten_sqm_compact-lp,timed_endpoints,24727
batten_sqm_compact-lp,wire_length_um,2.12266e+06
batten_sqm_fast,bench_frame_cycles,3748
batten_sqm_fast,bench_power_from_ns,37749
batten_sqm_fast,bench_power_to_ns,204359
batten_sqm_fast,cell_area_um2,658077
batten_sqm_fast,core_area_um2,2.34235e+06
batten_sqm_fast,die_area_um2,2.47867e+06
batten_sqm_fast,die_aspect,1.40007
batten_sqm_fast,excepted_endpoints,198
batten_sqm_fast,exceptions,10
batten_sqm_fast,hold_slack_ns,0.041932
batten_sqm_fast,max_delays_ns,7
batten_sqm_fast,period_ns,7.407
batten_sqm_fast,power_mw,58.8294
batten_sqm_fast,setup_slack_ns,0.224266
batten_sqm_fast,synth_cells,28539
batten_sqm_fast,timed_endpoints,24727
batten_sqm_fast,wire_length_um,2.16604e+06
batten_sqm_long,bench_frame_cycles,3752
batten_sqm_long,bench_power_from_ns,46319
batten_sqm_long,bench_power_to_ns,233919
batten_sqm_long,cell_area_um2,666981
batten_sqm_long,core_area_um2,2.7114e+06
batten_sqm_long,die_area_um2,2.85791e+06
batten_sqm_long,die_aspect,1.39985
batten_sqm_long,excepted_endpoints,198
batten_sqm_long,exceptions,10
batten_sqm_long,hold_slack_ns,0.063034
batten_sqm_long,max_delays_ns,8
batten_sqm_long,period_ns,8.333
batten_sqm_long,power_mw,52.5061
batten_sqm_long,setup_slack_ns,0.39894
batten_sqm_long,synth_cells,28860
batten_sqm_long,timed_endpoints,25059
batten_sqm_long,wire_length_um,2.21874e+06
