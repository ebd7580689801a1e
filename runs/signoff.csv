name,figure,value
spfi_port,bench_packet_cycles_x100,900
spfi_port,bench_peak_end_ns,35981
spfi_port,bench_peak_start_ns,15978
spfi_port,cell_area_um2,846104
spfi_port,core_area_um2,3.45709e+06
spfi_port,die_area_um2,3.53754e+06
spfi_port,excepted_endpoints,396
spfi_port,exceptions,19
spfi_port,hold_slack_ns,0.06737
spfi_port,max_delays_ns,7.5
spfi_port,period_ns,7.5
spfi_port,power_mw,124.554
spfi_port,setup_slack_ns,0.283242
spfi_port,synth_cells,45380
spfi_port,timed_endpoints,56599
spfi_port,wire_length_um,3.01339e+06
spfi_port_eco1,bench_packet_cycles_x100,900
spfi_port_eco1,bench_peak_end_ns,35981
spfi_port_eco1,bench_peak_start_ns,15978
spfi_port_eco1,cell_area_um2,846153
spfi_port_eco1,core_area_um2,3.45709e+06
spfi_port_eco1,die_area_um2,3.53754e+06
spfi_port_eco1,excepted_endpoints,396
spfi_port_eco1,exceptions,19
spfi_port_eco1,hold_slack_ns,0.05497
spfi_port_eco1,max_delays_ns,7.5
spfi_port_eco1,period_ns,7.5
spfi_port_eco1,power_mw,124.553
spfi_port_eco1,setup_slack_ns,0.293641
spfi_port_eco1,synth_cells,45273
spfi_port_eco1,timed_endpoints,56599
spfi_port_eco1,wire_length_um,3.01577e+06
spfi_port_eco2,bench_packet_cycles_x100,900
spfi_port_eco2,bench_peak_end_ns,35981
spfi_port_eco2,bench_peak_start_ns,15978
spfi_port_eco2,cell_area_um2,846347
spfi_port_eco2,core_area_um2,3.45709e+06
spfi_port_eco2,die_area_um2,3.53754e+06
spfi_port_eco2,excepted_endpoints,396
spfi_port_eco2,exceptions,19
spfi_port_eco2,hold_slack_ns,0.054971
spfi_port_eco2,max_delays_ns,7.5
spfi_port_eco2,period_ns,7.5
spfi_port_eco2,power_mw,124.553
spfi_port_eco2,setup_slack_ns,0.293642
spfi_port_eco2,synth_cells,45277
spfi_port_eco2,timed_endpoints,56551
spfi_port_eco2,wire_length_um,3.01731e+06
