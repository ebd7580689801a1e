run,date,commit,stage,num_vc,logic_cells,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,utilization_pct,note
r01,2026-12-25,7d0c24c,place,8,43973,-0.386,-25.749,,,,3702476,51.6,first full netlist; counter increment path
r02,2026-12-25,7d0c24c,synth,4 to 8,see record,,,,,,,,NUM_VC sweep of the cell count
r03,2026-12-25,e6533cb+flow,place,8,44108,-0.256,-3.858,,,,3702476,51.5,counter events registered and Kogge-Stone adders
r04,2026-12-25,7ec7dad,place,4,37091,-0.006,-0.006,,,,3456116,51.3,NUM_VC 4; clamp enable to scan_out[6]
