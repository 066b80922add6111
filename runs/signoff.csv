name,figure,value
xbar_tile,bench_latency_cycles,1
xbar_tile,bench_port_gbps,70.4
xbar_tile,bench_virus_end_ns,1911.34
xbar_tile,bench_virus_start_ns,95.34
xbar_tile,cell_area_um2,4707.36
xbar_tile,core_area_um2,7498.38
xbar_tile,die_area_um2,7566.41
xbar_tile,excepted_endpoints,720
xbar_tile,exceptions,11
xbar_tile,hold_slack_ns,0.007155
xbar_tile,max_delays_ns,0.909
xbar_tile,period_ns,0.909
xbar_tile,power_mw,30.3169
xbar_tile,setup_slack_ns,0.035731
xbar_tile,synth_cells,27446
xbar_tile,timed_endpoints,30180
xbar_tile,wire_length_um,317696
xbar_tile-base2,bench_latency_cycles,1
xbar_tile-base2,bench_port_gbps,70.4
xbar_tile-base2,bench_virus_end_ns,1911.34
xbar_tile-base2,bench_virus_start_ns,95.34
xbar_tile-base2,cell_area_um2,4856.26
xbar_tile-base2,core_area_um2,7498.38
xbar_tile-base2,die_area_um2,7566.41
xbar_tile-base2,excepted_endpoints,720
xbar_tile-base2,exceptions,11
xbar_tile-base2,hold_slack_ns,0.006652
xbar_tile-base2,max_delays_ns,0.909
xbar_tile-base2,period_ns,0.909
xbar_tile-base2,power_mw,30.4086
xbar_tile-base2,setup_slack_ns,0.028855
xbar_tile-base2,synth_cells,28337
xbar_tile-base2,timed_endpoints,30180
xbar_tile-base2,wire_length_um,331997
xbar_tile-eco1,bench_latency_cycles,1
xbar_tile-eco1,bench_port_gbps,70.4
xbar_tile-eco1,bench_virus_end_ns,1911.34
xbar_tile-eco1,bench_virus_start_ns,95.34
xbar_tile-eco1,cell_area_um2,4717.15
xbar_tile-eco1,core_area_um2,7498.38
xbar_tile-eco1,die_area_um2,7566.41
xbar_tile-eco1,excepted_endpoints,720
xbar_tile-eco1,exceptions,11
xbar_tile-eco1,hold_slack_ns,0.007155
xbar_tile-eco1,max_delays_ns,0.909
xbar_tile-eco1,period_ns,0.909
xbar_tile-eco1,power_mw,30.3302
xbar_tile-eco1,setup_slack_ns,0.031949
xbar_tile-eco1,synth_cells,27529
xbar_tile-eco1,timed_endpoints,30180
xbar_tile-eco1,wire_length_um,319334
xbar_top,bench_latency_cycles,1
xbar_top,bench_port_gbps,70.4
xbar_top,bench_virus_end_ns,1961.28
xbar_top,bench_virus_start_ns,145.28
xbar_top,cell_area_um2,4988.85
xbar_top,core_area_um2,87589.8
xbar_top,die_area_um2,88071.6
xbar_top,excepted_endpoints,670
xbar_top,exceptions,17
xbar_top,hold_slack_ns,0.007647
xbar_top,max_delays_ns,0.909
xbar_top,period_ns,0.909
xbar_top,power_mw,300.217
xbar_top,setup_slack_ns,0.154037
xbar_top,synth_cells,18100
xbar_top,timed_endpoints,58807
xbar_top,wire_length_um,451575
xbar_top-base2,bench_latency_cycles,1
xbar_top-base2,bench_port_gbps,70.4
xbar_top-base2,bench_virus_end_ns,1961.28
xbar_top-base2,bench_virus_start_ns,145.28
xbar_top-base2,cell_area_um2,5023.73
xbar_top-base2,core_area_um2,87589.8
xbar_top-base2,die_area_um2,88071.6
xbar_top-base2,excepted_endpoints,670
xbar_top-base2,exceptions,17
xbar_top-base2,hold_slack_ns,0.001187
xbar_top-base2,max_delays_ns,0.909
xbar_top-base2,period_ns,0.909
xbar_top-base2,power_mw,299.605
xbar_top-base2,setup_slack_ns,0.149422
xbar_top-base2,synth_cells,18923
xbar_top-base2,timed_endpoints,58807
xbar_top-base2,wire_length_um,464898
xbar_top-eco1,bench_latency_cycles,1
xbar_top-eco1,bench_port_gbps,70.4
xbar_top-eco1,bench_virus_end_ns,1961.28
xbar_top-eco1,bench_virus_start_ns,145.28
xbar_top-eco1,cell_area_um2,4988.85
xbar_top-eco1,core_area_um2,87589.8
xbar_top-eco1,die_area_um2,88071.6
xbar_top-eco1,excepted_endpoints,670
xbar_top-eco1,exceptions,17
xbar_top-eco1,hold_slack_ns,0.007647
xbar_top-eco1,max_delays_ns,0.909
xbar_top-eco1,period_ns,0.909
xbar_top-eco1,power_mw,300.323
xbar_top-eco1,setup_slack_ns,0.154037
xbar_top-eco1,synth_cells,18100
xbar_top-eco1,timed_endpoints,58807
xbar_top-eco1,wire_length_um,451575
xbar_top-trim,agent_hold_cells,2029
xbar_top-trim,bench_latency_cycles,1
xbar_top-trim,bench_port_gbps,70.4
xbar_top-trim,bench_virus_end_ns,1961.28
xbar_top-trim,bench_virus_start_ns,145.28
xbar_top-trim,cell_area_um2,4915.25
xbar_top-trim,core_area_um2,87589.8
xbar_top-trim,die_area_um2,88071.6
xbar_top-trim,drop_at_125_pct,1.77679
xbar_top-trim,excepted_endpoints,670
xbar_top-trim,exceptions,17
xbar_top-trim,hold_slack_ns,0.007649
xbar_top-trim,max_delays_ns,0.909
xbar_top-trim,period_ns,0.909
xbar_top-trim,power_mw,299.892
xbar_top-trim,setup_slack_ns,0.154164
xbar_top-trim,synth_cells,18100
xbar_top-trim,timed_endpoints,58807
xbar_top-trim,trimmed_cells,1401
xbar_top-trim,wire_length_um,450998
