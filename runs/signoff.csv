name,figure,value
u3a,bench_inbound_latency_gen2x1,10
u3a,bench_inbound_latency_gen2x2,8
u3a,bench_payload_cycles,9
u3a,bench_payload_cycles_after_hold,11
u3a,cell_area_um2,8412.02
u3a,core_area_um2,33399.7
u3a,die_area_um2,35029.2
u3a,excepted_endpoints,66
u3a,exceptions,13
u3a,hold_slack_ns,0.009636
u3a,max_delays_ns,5.8
u3a,period_ns,0.8
u3a,power_mw,151.304
u3a,setup_slack_ns,0.045351
u3a,synth_cells,36814
u3a,timed_endpoints,86444
u3a,wire_length_um,515462
u3a-eco1,bench_inbound_latency_gen2x1,10
u3a-eco1,bench_inbound_latency_gen2x2,8
u3a-eco1,bench_max_payload_cycles_after_hold,9
u3a-eco1,bench_payload_cycles,9
u3a-eco1,bench_payload_cycles_after_hold,9
u3a-eco1,cell_area_um2,8996.25
u3a-eco1,core_area_um2,33399.7
u3a-eco1,die_area_um2,35029.2
u3a-eco1,excepted_endpoints,66
u3a-eco1,exceptions,13
u3a-eco1,hold_slack_ns,0.009594
u3a-eco1,max_delays_ns,5.8
u3a-eco1,period_ns,0.8
u3a-eco1,power_mw,151.668
u3a-eco1,setup_slack_ns,0.032846
u3a-eco1,synth_cells,39538
u3a-eco1,timed_endpoints,92816
u3a-eco1,wire_length_um,556678
u3a-eco2,bench_inbound_latency_gen2x1,10
u3a-eco2,bench_inbound_latency_gen2x2,8
u3a-eco2,bench_max_payload_cycles_after_hold,9
u3a-eco2,bench_payload_cycles,9
u3a-eco2,bench_payload_cycles_after_hold,9
u3a-eco2,cell_area_um2,8691.23
u3a-eco2,core_area_um2,33399.7
u3a-eco2,die_area_um2,35029.2
u3a-eco2,excepted_endpoints,66
u3a-eco2,exceptions,13
u3a-eco2,hold_slack_ns,0.005761
u3a-eco2,max_delays_ns,5.8
u3a-eco2,period_ns,0.8
u3a-eco2,power_mw,151.533
u3a-eco2,setup_slack_ns,0.041381
u3a-eco2,synth_cells,39538
u3a-eco2,timed_endpoints,92816
u3a-eco2,wire_length_um,552598
u3a-eco3,bench_inbound_latency_gen2x1,10
u3a-eco3,bench_inbound_latency_gen2x2,8
u3a-eco3,bench_max_payload_cycles_after_hold,9
u3a-eco3,bench_payload_cycles,9
u3a-eco3,bench_payload_cycles_after_hold,9
u3a-eco3,cell_area_um2,8814.19
u3a-eco3,core_area_um2,33399.7
u3a-eco3,die_area_um2,35029.2
u3a-eco3,excepted_endpoints,66
u3a-eco3,exceptions,13
u3a-eco3,hold_slack_ns,0.005177
u3a-eco3,max_delays_ns,5.8
u3a-eco3,period_ns,0.8
u3a-eco3,power_mw,151.663
u3a-eco3,setup_slack_ns,0.053105
u3a-eco3,synth_cells,39538
u3a-eco3,timed_endpoints,92816
u3a-eco3,wire_length_um,553820
u3a-eco4,bench_close_timeout_gen2x1,64
u3a-eco4,bench_close_timeout_gen2x2,32
u3a-eco4,bench_inbound_latency_gen2x1,10
u3a-eco4,bench_inbound_latency_gen2x2,8
u3a-eco4,bench_max_payload_cycles_after_hold,9
u3a-eco4,bench_payload_cycles,9
u3a-eco4,bench_payload_cycles_after_hold,9
u3a-eco4,cell_area_um2,8814.19
u3a-eco4,core_area_um2,33399.7
u3a-eco4,die_area_um2,35029.2
u3a-eco4,excepted_endpoints,66
u3a-eco4,exceptions,13
u3a-eco4,hold_slack_ns,0.005121
u3a-eco4,max_delays_ns,5.8
u3a-eco4,period_ns,0.8
u3a-eco4,power_mw,151.663
u3a-eco4,setup_slack_ns,0.052842
u3a-eco4,synth_cells,39520
u3a-eco4,timed_endpoints,92816
u3a-eco4,wire_length_um,553896
u3a-eco5,bench_close_timeout_gen2x1,64
u3a-eco5,bench_close_timeout_gen2x2,32
u3a-eco5,bench_inbound_latency_gen2x1,10
u3a-eco5,bench_inbound_latency_gen2x2,8
u3a-eco5,bench_max_payload_cycles_after_hold,9
u3a-eco5,bench_overrun_waits_port0,11857
u3a-eco5,bench_overrun_waits_port1,11862
u3a-eco5,bench_payload_cycles,9
u3a-eco5,bench_payload_cycles_after_hold,9
u3a-eco5,cell_area_um2,8814.19
u3a-eco5,core_area_um2,33399.7
u3a-eco5,die_area_um2,35029.2
u3a-eco5,excepted_endpoints,66
u3a-eco5,exceptions,13
u3a-eco5,hold_slack_ns,0.005091
u3a-eco5,max_delays_ns,5.8
u3a-eco5,period_ns,0.8
u3a-eco5,power_mw,151.663
u3a-eco5,setup_slack_ns,0.051412
u3a-eco5,synth_cells,39453
u3a-eco5,timed_endpoints,92816
u3a-eco5,wire_length_um,554117
u3a-eco6,bench_close_timeout_gen2x1,64
u3a-eco6,bench_close_timeout_gen2x2,32
u3a-eco6,bench_inbound_latency_gen2x1,10
u3a-eco6,bench_inbound_latency_gen2x2,8
u3a-eco6,bench_max_payload_cycles_after_hold,9
u3a-eco6,bench_overrun_waits_port0,11857
u3a-eco6,bench_overrun_waits_port1,11862
u3a-eco6,bench_payload_cycles,9
u3a-eco6,bench_payload_cycles_after_hold,9
u3a-eco6,cell_area_um2,8814.19
u3a-eco6,core_area_um2,33399.7
u3a-eco6,die_area_um2,35029.2
u3a-eco6,excepted_endpoints,70
u3a-eco6,exceptions,13
u3a-eco6,hold_slack_ns,0.005679
u3a-eco6,max_delays_ns,5.8
u3a-eco6,period_ns,0.8
u3a-eco6,power_mw,151.664
u3a-eco6,setup_slack_ns,0.051385
u3a-eco6,synth_cells,39780
u3a-eco6,timed_endpoints,92830
u3a-eco6,wire_length_um,554403
u3a-eco7,bench_close_timeout_gen2x1,64
u3a-eco7,bench_close_timeout_gen2x2,32
u3a-eco7,bench_inbound_latency_gen2x1,10
u3a-eco7,bench_inbound_latency_gen2x2,8
u3a-eco7,bench_max_payload_cycles_after_hold,9
u3a-eco7,bench_overrun_waits_port0,11857
u3a-eco7,bench_overrun_waits_port1,11862
u3a-eco7,bench_payload_cycles,9
u3a-eco7,bench_payload_cycles_after_hold,9
u3a-eco7,cell_area_um2,8814.19
u3a-eco7,core_area_um2,33399.7
u3a-eco7,die_area_um2,35029.2
u3a-eco7,excepted_endpoints,70
u3a-eco7,exceptions,13
u3a-eco7,hold_slack_ns,0.005092
u3a-eco7,max_delays_ns,5.8
u3a-eco7,period_ns,0.8
u3a-eco7,power_mw,151.665
u3a-eco7,setup_slack_ns,0.045717
u3a-eco7,synth_cells,39664
u3a-eco7,timed_endpoints,92836
u3a-eco7,wire_length_um,554510
