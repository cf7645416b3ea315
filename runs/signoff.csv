name,figure,value
ova_rx,bench_point_cycles,24
ova_rx,bench_span_cycles,148976
ova_rx,bench_span_from_ns,244336
ova_rx,bench_span_to_ns,1.67673e+06
ova_rx,cell_area_um2,884315
ova_rx,core_area_um2,4.10481e+06
ova_rx,die_area_um2,4.16798e+06
ova_rx,excepted_endpoints,682
ova_rx,exceptions,16
ova_rx,hold_slack_ns,0.051521
ova_rx,max_delays_ns,48.691
ova_rx,period_ns,9.615
ova_rx,power_mw,56.5002
ova_rx,setup_slack_ns,0.411144
ova_rx,span_cycles_over_jones,99824
ova_rx,synth_cells,48325
ova_rx,timed_endpoints,31462
ova_rx,wire_length_um,3.31076e+06
ova_rx_eco1,bench_point_cycles,24
ova_rx_eco1,bench_span_cycles,148976
ova_rx_eco1,bench_span_from_ns,244653
ova_rx_eco1,bench_span_to_ns,1.67705e+06
ova_rx_eco1,cell_area_um2,887046
ova_rx_eco1,core_area_um2,4.10481e+06
ova_rx_eco1,die_area_um2,4.16798e+06
ova_rx_eco1,eco_growth,199
ova_rx_eco1,excepted_endpoints,714
ova_rx_eco1,exceptions,16
ova_rx_eco1,hold_slack_ns,0.056463
ova_rx_eco1,max_delays_ns,48.691
ova_rx_eco1,period_ns,9.615
ova_rx_eco1,power_mw,56.6411
ova_rx_eco1,setup_slack_ns,0.408977
ova_rx_eco1,span_cycles_over_jones,99824
ova_rx_eco1,synth_cells,48411
ova_rx_eco1,timed_endpoints,31564
ova_rx_eco1,wire_length_um,3.34929e+06
ova_rx_g114,bench_point_cycles,24
ova_rx_g114,bench_span_cycles,148980
ova_rx_g114,bench_span_from_ns,238576
ova_rx_g114,bench_span_to_ns,1.5408e+06
ova_rx_g114,cell_area_um2,896900
ova_rx_g114,core_area_um2,4.10481e+06
ova_rx_g114,die_area_um2,4.16798e+06
ova_rx_g114,excepted_endpoints,714
ova_rx_g114,exceptions,16
ova_rx_g114,hold_slack_ns,0.071338
ova_rx_g114,max_delays_ns,45.7194
ova_rx_g114,period_ns,8.741
ova_rx_g114,power_mw,63.0307
ova_rx_g114,setup_slack_ns,0.231393
ova_rx_g114,span_cycles_over_jones,99828
ova_rx_g114,synth_cells,49007
ova_rx_g114,timed_endpoints,32052
ova_rx_g114,wire_length_um,3.32637e+06
ova_rx_revb,bench_point_cycles,24
ova_rx_revb,bench_span_cycles,148976
ova_rx_revb,bench_span_from_ns,244336
ova_rx_revb,bench_span_to_ns,1.67673e+06
ova_rx_revb,cell_area_um2,884357
ova_rx_revb,core_area_um2,3.95452e+06
ova_rx_revb,die_area_um2,4.01676e+06
ova_rx_revb,excepted_endpoints,682
ova_rx_revb,exceptions,16
ova_rx_revb,hold_slack_ns,0.052516
ova_rx_revb,max_delays_ns,48.691
ova_rx_revb,period_ns,9.615
ova_rx_revb,power_mw,56.6186
ova_rx_revb,setup_slack_ns,0.141791
ova_rx_revb,span_cycles_over_jones,99824
ova_rx_revb,synth_cells,48325
ova_rx_revb,timed_endpoints,31462
ova_rx_revb,wire_length_um,3.29549e+06
ova_rx_revb_eco1,bench_point_cycles,24
ova_rx_revb_eco1,bench_span_cycles,148976
ova_rx_revb_eco1,bench_span_from_ns,244653
ova_rx_revb_eco1,bench_span_to_ns,1.67705e+06
ova_rx_revb_eco1,cell_area_um2,886895
ova_rx_revb_eco1,core_area_um2,3.95452e+06
ova_rx_revb_eco1,die_area_um2,4.01676e+06
ova_rx_revb_eco1,eco_growth,178
ova_rx_revb_eco1,excepted_endpoints,714
ova_rx_revb_eco1,exceptions,16
ova_rx_revb_eco1,hold_slack_ns,0.055117
ova_rx_revb_eco1,max_delays_ns,48.691
ova_rx_revb_eco1,period_ns,9.615
ova_rx_revb_eco1,power_mw,56.7562
ova_rx_revb_eco1,setup_slack_ns,0.138415
ova_rx_revb_eco1,span_cycles_over_jones,99824
ova_rx_revb_eco1,synth_cells,48411
ova_rx_revb_eco1,timed_endpoints,31564
ova_rx_revb_eco1,wire_length_um,3.33037e+06
ova_rx_revb_g114,bench_point_cycles,24
ova_rx_revb_g114,bench_span_cycles,148980
ova_rx_revb_g114,bench_span_from_ns,238576
ova_rx_revb_g114,bench_span_to_ns,1.5408e+06
ova_rx_revb_g114,cell_area_um2,894436
ova_rx_revb_g114,core_area_um2,3.95452e+06
ova_rx_revb_g114,die_area_um2,4.01676e+06
ova_rx_revb_g114,excepted_endpoints,714
ova_rx_revb_g114,exceptions,16
ova_rx_revb_g114,hold_slack_ns,0.052543
ova_rx_revb_g114,max_delays_ns,45.7194
ova_rx_revb_g114,period_ns,8.741
ova_rx_revb_g114,power_mw,62.4323
ova_rx_revb_g114,setup_slack_ns,0.117828
ova_rx_revb_g114,span_cycles_over_jones,99828
ova_rx_revb_g114,synth_cells,49007
ova_rx_revb_g114,timed_endpoints,32052
ova_rx_revb_g114,wire_length_um,3.30933e+06
