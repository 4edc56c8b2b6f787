name,figure,value
txp,bench_egress_gbps,97.37
txp,bench_inline_cycles,9
txp,cell_area_um2,11977.2
txp,core_area_um2,57685.5
txp,die_area_um2,59836.3
txp,excepted_endpoints,744
txp,exceptions,26
txp,hold_slack_ns,0.002877
txp,max_delays_ns,2.8889
txp,period_ns,0.8889
txp,power_mw,167.259
txp,setup_slack_ns,0.113541
txp,synth_cells,57030
txp,timed_endpoints,80318
txp,wire_length_um,753280
txp_compact,bench_completion_cycles,38
txp_compact,bench_egress_gbps,97.52
txp_compact,bench_inline_cycles,9
txp_compact,cell_area_um2,12265.2
txp_compact,core_area_um2,45944.5
txp_compact,die_area_um2,47869.1
txp_compact,excepted_endpoints,744
txp_compact,exceptions,26
txp_compact,hold_slack_ns,0.0018
txp_compact,max_delays_ns,3.33335
txp_compact,period_ns,0.8889
txp_compact,power_mw,168.164
txp_compact,setup_slack_ns,0.08049
txp_compact,synth_cells,58043
txp_compact,timed_endpoints,81482
txp_compact,wire_length_um,771758
txp_eco1,bench_completion_cycles,38
txp_eco1,bench_egress_gbps,97.52
txp_eco1,bench_inline_cycles,9
txp_eco1,cell_area_um2,12139.1
txp_eco1,core_area_um2,57685.5
txp_eco1,die_area_um2,59836.3
txp_eco1,excepted_endpoints,744
txp_eco1,exceptions,26
txp_eco1,hold_slack_ns,0.002877
txp_eco1,max_delays_ns,2.8889
txp_eco1,period_ns,0.8889
txp_eco1,power_mw,167.695
txp_eco1,setup_slack_ns,0.049505
txp_eco1,synth_cells,58257
txp_eco1,timed_endpoints,81476
txp_eco1,wire_length_um,766384
txp_eco2,bench_completion_cycles,38
txp_eco2,bench_egress_gbps,97.52
txp_eco2,bench_inline_cycles,9
txp_eco2,cell_area_um2,12140.6
txp_eco2,core_area_um2,57685.5
txp_eco2,die_area_um2,59836.3
txp_eco2,excepted_endpoints,744
txp_eco2,exceptions,26
txp_eco2,hold_slack_ns,0.002877
txp_eco2,max_delays_ns,3.33335
txp_eco2,period_ns,0.8889
txp_eco2,power_mw,167.729
txp_eco2,setup_slack_ns,0.049503
txp_eco2,synth_cells,58257
txp_eco2,timed_endpoints,81476
txp_eco2,wire_length_um,766398
txp_fast,bench_completion_cycles,38
txp_fast,bench_egress_gbps,97.52
txp_fast,bench_inline_cycles,9
txp_fast,cell_area_um2,12244.8
txp_fast,core_area_um2,57685.5
txp_fast,die_area_um2,59836.3
txp_fast,excepted_endpoints,744
txp_fast,exceptions,26
txp_fast,hold_slack_ns,0.002505
txp_fast,max_delays_ns,3.125
txp_fast,period_ns,0.75
txp_fast,power_mw,194.279
txp_fast,setup_slack_ns,0.051149
txp_fast,synth_cells,58289
txp_fast,timed_endpoints,81482
txp_fast,wire_length_um,767059
txp_mend,bench_completion_cycles,38
txp_mend,bench_egress_gbps,97.57
txp_mend,bench_inline_cycles,9
txp_mend,cell_area_um2,12965.4
txp_mend,core_area_um2,57685.5
txp_mend,die_area_um2,59836.3
txp_mend,excepted_endpoints,752
txp_mend,exceptions,26
txp_mend,hold_slack_ns,0.001007
txp_mend,max_delays_ns,3.33335
txp_mend,period_ns,0.8889
txp_mend,power_mw,169.613
txp_mend,setup_slack_ns,0.070784
txp_mend,synth_cells,63099
txp_mend,timed_endpoints,83314
txp_mend,wire_length_um,818232
