run,date,commit,stage,num_vc,logic_cells,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,utilization_pct,note
