name,figure,value
trf_port,cell_area_um2,808313
trf_port,core_area_um2,1.90634e+06
trf_port,die_area_um2,1.99085e+06
trf_port,excepted_endpoints,8340
trf_port,exceptions,8
trf_port,hold_slack_ns,0.076303
trf_port,max_delays_ns,46.4516
trf_port,period_ns,6.4516
trf_port,setup_slack_ns,0.322935
trf_port,synth_cells,29747
trf_port,timed_endpoints,40943
trf_port,wire_length_um,3.01746e+06
