run,date,commit,stage,num_vc,logic_cells,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,utilization_pct,note,wns_place_ns,wns_cts_ns,wns_grt_ns,wns_route_ns,wns_eco_ns
r01,2026-12-25,7d0c24c,place,8,43973,-0.386,-25.749,,,,3702476,51.6,first full netlist; counter increment path,,,,,
r02,2026-12-25,7d0c24c,synth,4 to 8,see record,,,,,,,,NUM_VC sweep of the cell count,,,,,
r03,2026-12-25,e6533cb+flow,place,8,44108,-0.256,-3.858,,,,3702476,51.5,counter events registered and Kogge-Stone adders,,,,,
r04,2026-12-25,7ec7dad,place,4,37091,-0.006,-0.006,,,,3456116,51.3,NUM_VC 4; clamp enable to scan_out[6],,,,,
r05,2026-12-25,3e6ab64,grt,4,37091,-0.861,-14.484,0.032,0,,3456116,51.3,link region 130 um; link nets routed at 1.9x half perimeter; clock skew 1.06 ns on routed estimate,,,,,
r06,2026-12-25,9987c70,signoff,4,37091,-2.277,-52.41,-0.140,0,0,3457094,51.3,first routed layout; whole sign-off; M5 VSS-VDD_LINK short; clock insertion 2.169 skew 0.341 ns,,,,,
r07,2026-12-25,c94b5cf,signoff,4,37078,-0.296,-1.499,0.007,0,0,3457094,51.3,grid bridge fix; ECO round; whole sign-off OPEN: setup 12 endpoints; 40 slew misses; clock slew 0.528 ns at two macro leaves,-0.006,-0.002,-0.107,-1.596,0.142
r08,2026-12-25,9b177a0+fixes,signoff slack/electrical/clocks,4,37078,0.188,0,0.015,0,,3457094,,RC fitted to r07 extraction; frozen RTL; 2 slew misses at a flag macro enable,-0.082,0.002,-0.012,-0.458,0.157
r09,2026-12-25,3f6637d,signoff,4,37211,0.246,0,0.045,0,0,3457094,51.9,RTL after freeze; SIGNOFF PASS; own check x_after_reset fails (chain 0 ends on an unreset flop),-0.074,-0.013,0.008,-0.356,0.248
r10,2026-12-25,d32f95d,signoff,4,37211,0.072,0,0.050,0,0,3457094,51.9,chains end on a flop with a reset; SIGNOFF PASS; x_after_reset fails on scan_out after reset,-0.074,-0.013,-0.089,-0.528,0.072
r11,2026-12-26,803316b,signoff,4,37211,0.231,0,0.034,0,,3457094,51.9,"scan_out gates; FAILED: loops and fighting drivers on scan_out[6:7], unbuffered ports; gates taken out again",-0.074,-0.014,0.004,-0.185,0.231
r12,2026-12-26,01d769d,signoff,4,37211,,0,-0.087,0,,3457094,51.9,scan_out gates with pin buffers; FAILED hold -0.087 ns fast (12 endpoints) and clock tree skew 0.845 ns after both ECO rounds rerouted the trunk; gates taken out again,-0.074,-0.014,-0.026,-0.040,
r13,2026-12-26,9dc7f09,eco,4,,,,,0,,3457094,,"March C-, chains end on settling flops; check_x_after_reset passes on the placed netlist; ECO failed the clock tree (far channel branch slew 0.488 ns with the trunk laid again, trunk nets broken open when left in place); not signed off",-0.061,0.004,-0.001,-0.190,-0.002
r14,2026-12-26,ecc88ce,signoff,4,37220,0.226,0,0.054,0,0,3457094,52.0,"relay for each half's far channel; one ECO round (second skipped); SIGNOFF PASS; every own check passes",-0.061,-0.000,0.011,-0.635,0.226
r15,2026-12-26,060216e,signoff,4,37220,0.226,0,0.054,0,0,3457094,52.0,"make signoff on a clean checkout: layout identical to r14 (same DEF), SIGNOFF PASS with record, every own check passes, 74.8 min",-0.061,-0.000,0.011,-0.635,0.226
r16,2026-12-26,f2a2832,views,4,37220,0.226,0,0.054,0,0,3457094,52.0,"make gds on a clean checkout with thread counts set per stage: DEF and database identical to r14, GDS identical but for header dates; views of release 1.0.1 on that layout: flat timing with the views equals the sign-off in 3 modes x 3 corners, models within 4.0 ps of the block with derates",-0.061,-0.000,0.011,-0.635,0.226
r17,2026-12-26,93f2953,signoff,4,37220,0.226,0,0.054,0,0,3457094,52.0,"release 1.0.1: make gds on a clean checkout gives r14 layout (DEF, database, GDS digest); signoff --release SIGNOFF PASS (30 checks in the workspace, lock passing); own checks, 6 view read-backs and 10 damaged views pass",-0.061,-0.000,0.011,-0.635,0.226
r18,2026-12-26,09b51dd,analysis,4,37220,0.226,0,0.054,0,0,3457094,52.0,"power report of release 1.0.1 (r14 layout) at the peak workload: 167.86 mW, registers 40.67 and clock network 37.65 mW; chooses the gated groups; clock tree without dummy loads tried on r14's placement",-0.061,-0.000,0.011,-0.635,0.226
r19,2026-12-26,23dd6d5,grt,4,,-0.097,-0.097,0.050,0,,3457094,,"first gated RTL (101 gates) through global route: MBIST capture gate's subtree at 3.19 ns of insertion; gates padded per branch and MBIST captures gated per macro after it",-0.217,-0.170,-0.097,,
r20,2026-12-26,b201465,route,4,,-0.380,-1.466,-0.012,0,,3457094,,"same RTL, global-route repair slew margin 50%; stopped in detailed routing once r19 showed the clock fault",-0.217,-0.170,-0.380,,
r21,2026-12-26,c6c88ce,signoff,4,34621,0.061,0,0.039,0,0,3457094,,"111 gates; 124.02 mW; routed setup +0.047 against -0.049 at global route; sign-off failed ir only (tap list of r14's grid); slack below r14's",-0.086,0.002,-0.049,0.047,0.061
r22,2026-12-26,eb0debf,signoff,4,34621,0.283,0,0.067,0,0,3457094,51.1,"register file in the band, global-route repair to 1.0 ns slew; routed +0.079 before the ECO against +0.102 at global route; 124.55 mW; sign-off failed electrical only (one macro output 66.11 of 64 fF)",-0.251,-0.011,0.102,0.079,0.268
r23,2026-12-26,2f83404,signoff,4,34621,0.294,0,0.055,0,0,3457094,51.1,"release 1.1: r22's routes, ECO moves buffers beside macro pins; signoff --release SIGNOFF PASS (30 checks), every own check and view read-back passes, 124.55 mW",-0.251,-0.011,0.102,0.079,0.294
r24,2026-12-26,83f7429,signoff,4,34621,0.294,0,0.055,0,0,3457094,51.1,"release 1.1 rebuilt by make gds in an empty build folder: final DEF, database and GDS equal r23's byte for byte; make signoff passed (SIGNOFF PASS, every own check)",-0.251,-0.011,0.102,0.079,0.294
r25,2026-12-26,311ab22,signoff,4,34531,0.294,0,0.055,0,0,3457094,51.1,"ECO trials on release 1.1's layout: plain incremental routing moved 422 nets and cost 0.16 ns of setup; scratch-session routing keeps the release's wires; first sign-off failed frozen (except list), goals and record only",,,,,
r26,2026-12-26,0761d86,signoff,4,34531,0.294,0,0.055,0,0,3457094,51.1,"release 1.2: functional ECO (RESTARTS, TX_PKTS), 6 cells added, 2 swept, 25 nets laid again, nothing moved; signoff --release SIGNOFF PASS (31 checks), own checks and view read-backs pass",,,,,0.294
r27,2026-12-27,66614ed,eco,4,34536,0.294,0,0.055,0,0,3457094,51.1,"release 1.3 ECO trials on release 1.2's layout: patch proved by ABC, kept wire replaces a 97-gate cone copy by 2 gates; 41 nets laid again and antenna faults until new cells avoid fill under Metal1/2 wires; final 26 cells, 2 nets laid again, no antenna fault",,,,,0.294
r28,2026-12-27,66614ed,signoff,4,34536,0.294,0,0.055,0,0,3457094,51.1,"release 1.3: functional ECO (READY in the INIT hold, APB request fields), 26 cells added, none removed or moved, 37 nets laid again; signoff --record SIGNOFF PASS (30 checks), own checks and bridge check pass",,,,,0.294
r29,2026-12-27,47133fb,signoff,4,34536,0.294,0,0.055,0,0,3457094,51.1,"release 1.3 from a clean checkout: make eco2_release rebuilt releases 1.1, 1.2 and 1.3 byte for byte, signoff --release SIGNOFF PASS (31 checks), every own check, view read-backs and bridge checks pass; RELEASE 1.3 PASSED in 6749 s",,,,,0.294
