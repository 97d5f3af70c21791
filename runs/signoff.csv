name,figure,value
bolan_sched,bench_mean_matching,32
bolan_sched,bench_port_gbps,281.63
bolan_sched,cell_area_um2,18461
bolan_sched,core_area_um2,28753.2
bolan_sched,die_area_um2,30244.3
bolan_sched,excepted_endpoints,312
bolan_sched,exceptions,30
bolan_sched,hold_slack_ns,0.004401
bolan_sched,max_delays_ns,0.909
bolan_sched,period_ns,0.909
bolan_sched,power_mw,54.7682
bolan_sched,setup_slack_ns,0.031778
bolan_sched,synth_cells,99262
bolan_sched,timed_endpoints,92560
bolan_sched,wire_length_um,1.32485e+06
bolan_sched-1g1,bench_mean_matching,32
bolan_sched-1g1,bench_port_gbps,281.63
bolan_sched-1g1,cell_area_um2,19077.7
bolan_sched-1g1,core_area_um2,28753.2
bolan_sched-1g1,die_area_um2,30244.3
bolan_sched-1g1,excepted_endpoints,316
bolan_sched-1g1,exceptions,34
bolan_sched-1g1,hold_slack_ns,0.004278
bolan_sched-1g1,max_delays_ns,0.909
bolan_sched-1g1,period_ns,0.909
bolan_sched-1g1,power_mw,54.3463
bolan_sched-1g1,setup_slack_ns,0.029222
bolan_sched-1g1,synth_cells,100090
bolan_sched-1g1,timed_endpoints,92580
bolan_sched-1g1,wire_length_um,1.34683e+06
bolan_sched-1g2,bench_mean_matching,32
bolan_sched-1g2,bench_port_gbps,307.32
bolan_sched-1g2,cell_area_um2,19217.7
bolan_sched-1g2,core_area_um2,28753.2
bolan_sched-1g2,die_area_um2,30244.3
bolan_sched-1g2,excepted_endpoints,316
bolan_sched-1g2,exceptions,34
bolan_sched-1g2,hold_slack_ns,0.002765
bolan_sched-1g2,max_delays_ns,0.833
bolan_sched-1g2,period_ns,0.833
bolan_sched-1g2,power_mw,57.6214
bolan_sched-1g2,setup_slack_ns,0.027783
bolan_sched-1g2,synth_cells,100797
bolan_sched-1g2,timed_endpoints,92580
bolan_sched-1g2,wire_length_um,1.34367e+06
bolan_sched-eco,bench_mean_matching,32
bolan_sched-eco,bench_port_gbps,281.63
bolan_sched-eco,cell_area_um2,18467.3
bolan_sched-eco,core_area_um2,28753.2
bolan_sched-eco,die_area_um2,30244.3
bolan_sched-eco,excepted_endpoints,312
bolan_sched-eco,exceptions,30
bolan_sched-eco,hold_slack_ns,0.004407
bolan_sched-eco,max_delays_ns,0.909
bolan_sched-eco,period_ns,0.909
bolan_sched-eco,power_mw,54.7689
bolan_sched-eco,setup_slack_ns,0.031744
bolan_sched-eco,synth_cells,100403
bolan_sched-eco,timed_endpoints,92560
bolan_sched-eco,wire_length_um,1.32641e+06
bolan_sched-spares,bench_mean_matching,32
bolan_sched-spares,bench_port_gbps,281.63
bolan_sched-spares,cell_area_um2,18922
bolan_sched-spares,core_area_um2,28753.2
bolan_sched-spares,die_area_um2,30244.3
bolan_sched-spares,excepted_endpoints,312
bolan_sched-spares,exceptions,30
bolan_sched-spares,hold_slack_ns,0.004479
bolan_sched-spares,max_delays_ns,0.909
bolan_sched-spares,period_ns,0.909
bolan_sched-spares,power_mw,54.7729
bolan_sched-spares,setup_slack_ns,0.031532
bolan_sched-spares,synth_cells,100403
bolan_sched-spares,timed_endpoints,92560
bolan_sched-spares,wire_length_um,1.33063e+06
