name,figure,value
dambulla_pta,bench_latency_cycles,16
dambulla_pta,bench_seeds_per_crossing_per_lane,2
dambulla_pta,cell_area_um2,572376
dambulla_pta,core_area_um2,5.56814e+06
dambulla_pta,die_area_um2,5.63912e+06
dambulla_pta,excepted_endpoints,584
dambulla_pta,exceptions,10
dambulla_pta,hold_slack_ns,0.069513
dambulla_pta,max_delays_ns,62.475
dambulla_pta,period_ns,12.475
dambulla_pta,power_mw,81.1049
dambulla_pta,setup_slack_ns,0.240151
dambulla_pta,synth_cells,32671
dambulla_pta,timed_endpoints,34799
dambulla_pta,wire_length_um,3.08426e+06
dambulla_pta_respin,bench_latency_cycles,16
dambulla_pta_respin,bench_seeds_per_crossing_per_lane,2
dambulla_pta_respin,cell_area_um2,572376
dambulla_pta_respin,core_area_um2,5.56814e+06
dambulla_pta_respin,die_area_um2,5.63912e+06
dambulla_pta_respin,excepted_endpoints,604
dambulla_pta_respin,exceptions,10
dambulla_pta_respin,hold_slack_ns,0.069463
dambulla_pta_respin,max_delays_ns,62.475
dambulla_pta_respin,period_ns,12.475
dambulla_pta_respin,power_mw,81.1185
dambulla_pta_respin,setup_slack_ns,0.237364
dambulla_pta_respin,synth_cells,32548
dambulla_pta_respin,timed_endpoints,34807
dambulla_pta_respin,wire_length_um,3.09721e+06
dambulla_pta_stepping3,bench_latency_cycles,16
dambulla_pta_stepping3,bench_seeds_per_crossing_per_lane,2
dambulla_pta_stepping3,cell_area_um2,572376
dambulla_pta_stepping3,core_area_um2,5.56814e+06
dambulla_pta_stepping3,die_area_um2,5.63912e+06
dambulla_pta_stepping3,excepted_endpoints,612
dambulla_pta_stepping3,exceptions,10
dambulla_pta_stepping3,hold_slack_ns,0.069986
dambulla_pta_stepping3,max_delays_ns,62.475
dambulla_pta_stepping3,period_ns,12.475
dambulla_pta_stepping3,power_mw,81.1245
dambulla_pta_stepping3,setup_slack_ns,0.23854
dambulla_pta_stepping3,synth_cells,32561
dambulla_pta_stepping3,timed_endpoints,34809
dambulla_pta_stepping3,wire_length_um,3.10199e+06
dambulla_pta_stepping4,bench_latency_cycles,16
dambulla_pta_stepping4,bench_seeds_per_crossing_per_lane,2
dambulla_pta_stepping4,cell_area_um2,570294
dambulla_pta_stepping4,core_area_um2,5.56814e+06
dambulla_pta_stepping4,die_area_um2,5.63912e+06
dambulla_pta_stepping4,excepted_endpoints,612
dambulla_pta_stepping4,exceptions,10
dambulla_pta_stepping4,hold_slack_ns,0.081113
dambulla_pta_stepping4,max_delays_ns,62.475
dambulla_pta_stepping4,period_ns,12.475
dambulla_pta_stepping4,power_mw,80.9544
dambulla_pta_stepping4,setup_slack_ns,0.161204
dambulla_pta_stepping4,synth_cells,32569
dambulla_pta_stepping4,timed_endpoints,34800
dambulla_pta_stepping4,wire_length_um,3.10394e+06
