name,figure,value
spfi_port,bench_packet_cycles_x100,900
spfi_port,cell_area_um2,858870
spfi_port,core_area_um2,3.45709e+06
spfi_port,die_area_um2,3.53754e+06
spfi_port,excepted_endpoints,390
spfi_port,exceptions,19
spfi_port,hold_slack_ns,0.04968
spfi_port,max_delays_ns,7.5
spfi_port,period_ns,7.5
spfi_port,power_mw,189.891
spfi_port,setup_slack_ns,0.072426
spfi_port,synth_cells,48932
spfi_port,timed_endpoints,56243
spfi_port,wire_length_um,3.03168e+06
