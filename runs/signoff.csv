name,figure,value
ova_rx,bench_point_cycles,24
ova_rx,bench_span_cycles,148976
ova_rx,bench_span_from_ns,262249
ova_rx,bench_span_to_ns,1.69464e+06
ova_rx,cell_area_um2,878788
ova_rx,core_area_um2,4.10481e+06
ova_rx,die_area_um2,4.16798e+06
ova_rx,excepted_endpoints,674
ova_rx,exceptions,16
ova_rx,hold_slack_ns,0.059071
ova_rx,max_delays_ns,48.691
ova_rx,period_ns,9.615
ova_rx,power_mw,56.226
ova_rx,setup_slack_ns,0.247293
ova_rx,span_cycles_over_jones,99824
ova_rx,synth_cells,48146
ova_rx,timed_endpoints,31502
ova_rx,wire_length_um,3.28342e+06
ova_rx_eco1,bench_point_cycles,24
ova_rx_eco1,bench_span_cycles,148976
ova_rx_eco1,bench_span_from_ns,262537
ova_rx_eco1,bench_span_to_ns,1.69493e+06
ova_rx_eco1,cell_area_um2,881319
ova_rx_eco1,core_area_um2,4.10481e+06
ova_rx_eco1,die_area_um2,4.16798e+06
ova_rx_eco1,eco_growth,171
ova_rx_eco1,excepted_endpoints,706
ova_rx_eco1,exceptions,16
ova_rx_eco1,hold_slack_ns,0.049816
ova_rx_eco1,max_delays_ns,48.691
ova_rx_eco1,period_ns,9.615
ova_rx_eco1,power_mw,56.3793
ova_rx_eco1,setup_slack_ns,0.142457
ova_rx_eco1,span_cycles_over_jones,99824
ova_rx_eco1,synth_cells,48517
ova_rx_eco1,timed_endpoints,31604
ova_rx_eco1,wire_length_um,3.32497e+06
ova_rx_g114,bench_point_cycles,24
ova_rx_g114,bench_span_cycles,148980
ova_rx_g114,bench_span_from_ns,253541
ova_rx_g114,bench_span_to_ns,1.55577e+06
ova_rx_g114,cell_area_um2,898420
ova_rx_g114,core_area_um2,4.10481e+06
ova_rx_g114,die_area_um2,4.16798e+06
ova_rx_g114,excepted_endpoints,706
ova_rx_g114,exceptions,16
ova_rx_g114,hold_slack_ns,0.057307
ova_rx_g114,max_delays_ns,45.7194
ova_rx_g114,period_ns,8.741
ova_rx_g114,power_mw,62.0492
ova_rx_g114,setup_slack_ns,0.304212
ova_rx_g114,span_cycles_over_jones,99828
ova_rx_g114,synth_cells,49058
ova_rx_g114,timed_endpoints,32092
ova_rx_g114,wire_length_um,3.32316e+06
ova_rx_revb,bench_point_cycles,24
ova_rx_revb,bench_span_cycles,148976
ova_rx_revb,bench_span_from_ns,262249
ova_rx_revb,bench_span_to_ns,1.69464e+06
ova_rx_revb,cell_area_um2,880272
ova_rx_revb,core_area_um2,3.95452e+06
ova_rx_revb,die_area_um2,4.01676e+06
ova_rx_revb,excepted_endpoints,674
ova_rx_revb,exceptions,16
ova_rx_revb,hold_slack_ns,0.055984
ova_rx_revb,max_delays_ns,48.691
ova_rx_revb,period_ns,9.615
ova_rx_revb,power_mw,56.2057
ova_rx_revb,setup_slack_ns,0.413827
ova_rx_revb,span_cycles_over_jones,99824
ova_rx_revb,synth_cells,48146
ova_rx_revb,timed_endpoints,31502
ova_rx_revb,wire_length_um,3.24737e+06
ova_rx_revb_eco1,bench_point_cycles,24
ova_rx_revb_eco1,bench_span_cycles,148976
ova_rx_revb_eco1,bench_span_from_ns,262537
ova_rx_revb_eco1,bench_span_to_ns,1.69493e+06
ova_rx_revb_eco1,cell_area_um2,882883
ova_rx_revb_eco1,core_area_um2,3.95452e+06
ova_rx_revb_eco1,die_area_um2,4.01676e+06
ova_rx_revb_eco1,eco_growth,180
ova_rx_revb_eco1,excepted_endpoints,706
ova_rx_revb_eco1,exceptions,16
ova_rx_revb_eco1,hold_slack_ns,0.047512
ova_rx_revb_eco1,max_delays_ns,48.691
ova_rx_revb_eco1,period_ns,9.615
ova_rx_revb_eco1,power_mw,56.3555
ova_rx_revb_eco1,setup_slack_ns,0.415096
ova_rx_revb_eco1,span_cycles_over_jones,99824
ova_rx_revb_eco1,synth_cells,48517
ova_rx_revb_eco1,timed_endpoints,31604
ova_rx_revb_eco1,wire_length_um,3.2877e+06
ova_rx_revb_g114,bench_point_cycles,24
ova_rx_revb_g114,bench_span_cycles,148980
ova_rx_revb_g114,bench_span_from_ns,253541
ova_rx_revb_g114,bench_span_to_ns,1.55577e+06
ova_rx_revb_g114,cell_area_um2,897377
ova_rx_revb_g114,core_area_um2,3.95452e+06
ova_rx_revb_g114,die_area_um2,4.01676e+06
ova_rx_revb_g114,excepted_endpoints,706
ova_rx_revb_g114,exceptions,16
ova_rx_revb_g114,hold_slack_ns,0.050535
ova_rx_revb_g114,max_delays_ns,45.7194
ova_rx_revb_g114,period_ns,8.741
ova_rx_revb_g114,power_mw,62.531
ova_rx_revb_g114,setup_slack_ns,0.278032
ova_rx_revb_g114,span_cycles_over_jones,99828
ova_rx_revb_g114,synth_cells,49058
ova_rx_revb_g114,timed_endpoints,32092
ova_rx_revb_g114,wire_length_um,3.31668e+06
