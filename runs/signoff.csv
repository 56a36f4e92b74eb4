name,figure,value
dambulla_pta,bench_latency_cycles,16
dambulla_pta,bench_seeds_per_crossing_per_lane,2
dambulla_pta,cell_area_um2,574610
dambulla_pta,core_area_um2,5.56814e+06
dambulla_pta,die_area_um2,5.63912e+06
dambulla_pta,excepted_endpoints,576
dambulla_pta,exceptions,10
dambulla_pta,hold_slack_ns,0.113628
dambulla_pta,max_delays_ns,62.475
dambulla_pta,period_ns,12.475
dambulla_pta,power_mw,81.2399
dambulla_pta,setup_slack_ns,0.192562
dambulla_pta,synth_cells,32831
dambulla_pta,timed_endpoints,34784
dambulla_pta,wire_length_um,3.06501e+06
dambulla_pta_respin,bench_latency_cycles,16
dambulla_pta_respin,bench_seeds_per_crossing_per_lane,2
dambulla_pta_respin,cell_area_um2,574610
dambulla_pta_respin,core_area_um2,5.56814e+06
dambulla_pta_respin,die_area_um2,5.63912e+06
dambulla_pta_respin,excepted_endpoints,596
dambulla_pta_respin,exceptions,10
dambulla_pta_respin,hold_slack_ns,0.11416
dambulla_pta_respin,max_delays_ns,62.475
dambulla_pta_respin,period_ns,12.475
dambulla_pta_respin,power_mw,81.2569
dambulla_pta_respin,setup_slack_ns,0.191653
dambulla_pta_respin,synth_cells,32480
dambulla_pta_respin,timed_endpoints,34792
dambulla_pta_respin,wire_length_um,3.07828e+06
