name,figure,value
sut_port,bench_nak_replay_cycles,13
sut_port,bench_port_gbps,217.5
sut_port,cell_area_um2,11384.9
sut_port,core_area_um2,24748.7
sut_port,die_area_um2,26209
sut_port,excepted_endpoints,1682
sut_port,exceptions,12
sut_port,hold_slack_ns,0.003335
sut_port,max_delays_ns,0.8
sut_port,period_ns,1
sut_port,power_mw,51.5589
sut_port,setup_slack_ns,0.005283
sut_port,synth_cells,71544
sut_port,timed_endpoints,55837
sut_port,wire_length_um,581160
