name,figure,value
sut_port,bench_nak_replay_cycles,13
sut_port,bench_port_gbps,217.5
sut_port,cell_area_um2,11122.9
sut_port,core_area_um2,24270.5
sut_port,die_area_um2,25716.8
sut_port,excepted_endpoints,1682
sut_port,exceptions,12
sut_port,hold_slack_ns,0.005238
sut_port,max_delays_ns,0.8
sut_port,period_ns,1
sut_port,power_mw,51.2965
sut_port,setup_slack_ns,0.008885
sut_port,synth_cells,69120
sut_port,timed_endpoints,55285
sut_port,wire_length_um,576120
