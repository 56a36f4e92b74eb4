name,figure,value
dambulla_pta,bench_latency_cycles,16
dambulla_pta,bench_seeds_per_crossing_per_lane,2
dambulla_pta,cell_area_um2,579661
dambulla_pta,core_area_um2,5.56814e+06
dambulla_pta,die_area_um2,5.63912e+06
dambulla_pta,excepted_endpoints,572
dambulla_pta,exceptions,10
dambulla_pta,hold_slack_ns,0.123571
dambulla_pta,max_delays_ns,62.475
dambulla_pta,period_ns,12.475
dambulla_pta,power_mw,84.7347
dambulla_pta,setup_slack_ns,0.421901
dambulla_pta,synth_cells,32831
dambulla_pta,timed_endpoints,34738
dambulla_pta,wire_length_um,2.95543e+06
dambulla_pta_respin,bench_latency_cycles,16
dambulla_pta_respin,bench_seeds_per_crossing_per_lane,2
dambulla_pta_respin,cell_area_um2,579661
dambulla_pta_respin,core_area_um2,5.56814e+06
dambulla_pta_respin,die_area_um2,5.63912e+06
dambulla_pta_respin,excepted_endpoints,588
dambulla_pta_respin,exceptions,10
dambulla_pta_respin,hold_slack_ns,0.123907
dambulla_pta_respin,max_delays_ns,62.475
dambulla_pta_respin,period_ns,12.475
dambulla_pta_respin,power_mw,85.0504
dambulla_pta_respin,setup_slack_ns,0.110219
dambulla_pta_respin,synth_cells,32480
dambulla_pta_respin,timed_endpoints,34746
dambulla_pta_respin,wire_length_um,2.96822e+06
