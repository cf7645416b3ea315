name,figure,value
ova_rx,bench_point_cycles,24
ova_rx,bench_span_cycles,148976
ova_rx,bench_span_from_ns,262249
ova_rx,bench_span_to_ns,1.69464e+06
ova_rx,cell_area_um2,880788
ova_rx,core_area_um2,4.10481e+06
ova_rx,die_area_um2,4.16798e+06
ova_rx,excepted_endpoints,678
ova_rx,exceptions,16
ova_rx,hold_slack_ns,0.056999
ova_rx,max_delays_ns,48.691
ova_rx,period_ns,9.615
ova_rx,power_mw,56.4966
ova_rx,setup_slack_ns,0.314453
ova_rx,span_cycles_over_jones,99824
ova_rx,synth_cells,48352
ova_rx,timed_endpoints,31513
ova_rx,wire_length_um,3.25616e+06
ova_rx_eco1,bench_point_cycles,24
ova_rx_eco1,bench_span_cycles,148976
ova_rx_eco1,bench_span_from_ns,262537
ova_rx_eco1,bench_span_to_ns,1.69493e+06
ova_rx_eco1,cell_area_um2,883255
ova_rx_eco1,core_area_um2,4.10481e+06
ova_rx_eco1,die_area_um2,4.16798e+06
ova_rx_eco1,eco_growth,166
ova_rx_eco1,excepted_endpoints,710
ova_rx_eco1,exceptions,16
ova_rx_eco1,hold_slack_ns,0.044089
ova_rx_eco1,max_delays_ns,48.691
ova_rx_eco1,period_ns,9.615
ova_rx_eco1,power_mw,56.6332
ova_rx_eco1,setup_slack_ns,0.259218
ova_rx_eco1,span_cycles_over_jones,99824
ova_rx_eco1,synth_cells,48442
ova_rx_eco1,timed_endpoints,31615
ova_rx_eco1,wire_length_um,3.27957e+06
ova_rx_g114,bench_point_cycles,24
ova_rx_g114,bench_span_cycles,148980
ova_rx_g114,bench_span_from_ns,253541
ova_rx_g114,bench_span_to_ns,1.55577e+06
ova_rx_g114,cell_area_um2,898531
ova_rx_g114,core_area_um2,4.10481e+06
ova_rx_g114,die_area_um2,4.16798e+06
ova_rx_g114,excepted_endpoints,710
ova_rx_g114,exceptions,16
ova_rx_g114,hold_slack_ns,0.050283
ova_rx_g114,max_delays_ns,45.7194
ova_rx_g114,period_ns,8.741
ova_rx_g114,power_mw,62.6133
ova_rx_g114,setup_slack_ns,0.143741
ova_rx_g114,span_cycles_over_jones,99828
ova_rx_g114,synth_cells,49034
ova_rx_g114,timed_endpoints,32103
ova_rx_g114,wire_length_um,3.35335e+06
ova_rx_revb,bench_point_cycles,24
ova_rx_revb,bench_span_cycles,148976
ova_rx_revb,bench_span_from_ns,262249
ova_rx_revb,bench_span_to_ns,1.69464e+06
ova_rx_revb,cell_area_um2,885474
ova_rx_revb,core_area_um2,3.95452e+06
ova_rx_revb,die_area_um2,4.01676e+06
ova_rx_revb,excepted_endpoints,678
ova_rx_revb,exceptions,16
ova_rx_revb,hold_slack_ns,0.051051
ova_rx_revb,max_delays_ns,48.691
ova_rx_revb,period_ns,9.615
ova_rx_revb,power_mw,56.679
ova_rx_revb,setup_slack_ns,0.342906
ova_rx_revb,span_cycles_over_jones,99824
ova_rx_revb,synth_cells,48352
ova_rx_revb,timed_endpoints,31513
ova_rx_revb,wire_length_um,3.2734e+06
ova_rx_revb_eco1,bench_point_cycles,24
ova_rx_revb_eco1,bench_span_cycles,148976
ova_rx_revb_eco1,bench_span_from_ns,262537
ova_rx_revb_eco1,bench_span_to_ns,1.69493e+06
ova_rx_revb_eco1,cell_area_um2,888009
ova_rx_revb_eco1,core_area_um2,3.95452e+06
ova_rx_revb_eco1,die_area_um2,4.01676e+06
ova_rx_revb_eco1,eco_growth,174
ova_rx_revb_eco1,excepted_endpoints,710
ova_rx_revb_eco1,exceptions,16
ova_rx_revb_eco1,hold_slack_ns,0.04976
ova_rx_revb_eco1,max_delays_ns,48.691
ova_rx_revb_eco1,period_ns,9.615
ova_rx_revb_eco1,power_mw,56.8093
ova_rx_revb_eco1,setup_slack_ns,0.339107
ova_rx_revb_eco1,span_cycles_over_jones,99824
ova_rx_revb_eco1,synth_cells,48442
ova_rx_revb_eco1,timed_endpoints,31615
ova_rx_revb_eco1,wire_length_um,3.29773e+06
ova_rx_revb_g114,bench_point_cycles,24
ova_rx_revb_g114,bench_span_cycles,148980
ova_rx_revb_g114,bench_span_from_ns,253541
ova_rx_revb_g114,bench_span_to_ns,1.55577e+06
ova_rx_revb_g114,cell_area_um2,901978
ova_rx_revb_g114,core_area_um2,3.95452e+06
ova_rx_revb_g114,die_area_um2,4.01676e+06
ova_rx_revb_g114,excepted_endpoints,710
ova_rx_revb_g114,exceptions,16
ova_rx_revb_g114,hold_slack_ns,0.054273
ova_rx_revb_g114,max_delays_ns,45.7194
ova_rx_revb_g114,period_ns,8.741
ova_rx_revb_g114,power_mw,63.1212
ova_rx_revb_g114,setup_slack_ns,0.342409
ova_rx_revb_g114,span_cycles_over_jones,99828
ova_rx_revb_g114,synth_cells,49034
ova_rx_revb_g114,timed_endpoints,32103
ova_rx_revb_g114,wire_length_um,3.37997e+06
