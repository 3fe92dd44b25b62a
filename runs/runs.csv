run,commit,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
tile-place-0,uncommitted,gtr_tile,5_2_place,-653.1,-171016.9,-9.1,,,16406,,first RTL at TAPS 12; reliability and loop stages too long
tile-place-1,uncommitted,gtr_tile,5_2_place,29.6,0.0,-8.0,,,15364,,RTL restructured (P1 P9 P11); TAPS 12
tile-place-2,b073d4f,gtr_tile,5_2_place,28.0,0.0,-9.7,,,15478,2061,TAPS 16; ideal clocks; hold repaired after the tree
top-place-0,b073d4f,gtr_top,5_1_global,-71.6,,-9.2,,,,,loop filter path before setup repair
top-place-1,b073d4f,gtr_top,5_2_place,-13.6,-13.6,-9.2,,,29908,2998,setup repair at placement; one normalizer endpoint
tile-route-1,475bd0e,gtr_tile,6_cts,13.7,0.0,10.5,,,16581,,clock tree; hold at FF +10.5 after repair
tile-route-1,475bd0e,gtr_tile,7_1_global_route,3.6,0.0,12.0,0,,16625,,global route; estimated parasitics
tile-route-1,475bd0e,gtr_tile,7_2_route,28.8,0.0,34.0,0,0,15954,2360,detailed route; 0 router violations; figures from the flow's own extraction
tile-route-1,475bd0e,gtr_tile,8_final,22.5,0.0,6.5,0,0,15954,2360,final at SS (setup) and FF (hold); signoff slack 30 of 30 passed; equiv and power fail
tile-route-2,3e1b33c,gtr_tile,6_cts,13.7,0.0,10.5,,,16577,,scan_out buffer kept by the stitching; equiv passes from global placement on
tile-route-2,3e1b33c,gtr_tile,7_1_global_route,3.6,0.0,12.0,0,,16620,,global route; estimated parasitics
tile-route-2,3e1b33c,gtr_tile,7_2_route,28.8,0.0,34.0,0,0,15949,2360,detailed route; 0 router violations
tile-route-2,3e1b33c,gtr_tile,8_final,22.0,0.0,6.5,0,0,15949,2360,final at SS (setup) and FF (hold); whole sign-off run passes but for record
top-route-1,101a69b,gtr_top,6_cts,12.0,0.0,2.4,,,36271,,own tile clock tree balanced at SS with estimated parasitics
top-route-1,101a69b,gtr_top,7_1_global_route,-0.1,-0.1,5.7,0,,37106,,global route
top-route-1,101a69b,gtr_top,7_2_route,18.1,0.0,10.2,0,0,28085,28522,detailed route; 0 router violations; 43 min at 8 threads
top-route-1,101a69b,gtr_top,8_final,5.0,0.0,-41.4,0,0,28085,28522,22 tile clock nets shared names with their buffers and lost their parasitics; sign-off hold misses on tile paths
top-route-2,a59cf2b,gtr_top,6_cts,12.0,0.0,-32.1,,,36193,,hold repair after the tree left 1974 endpoints short; repaired at global route
top-route-2,a59cf2b,gtr_top,7_1_global_route,0.5,0.0,3.4,0,,37352,,global route
top-route-2,a59cf2b,gtr_top,7_2_route,19.9,0.0,8.8,0,0,28331,,detailed route; 0 router violations
top-route-2,a59cf2b,gtr_top,8_final,11.9,0.0,-21.9,0,0,28331,,extracted; hold misses at FF on feeder inputs; sign-off setup -1.4 ps and hold -5.4 ps
top-route-2,49629ee,gtr_top,eco,24.3,0.0,-9.0,0,0,28474,,timing ECO round: 79 cells sized or swapped and 97 hold buffers; flow extraction; sign-off setup +10.7 ps and hold +1.1 ps; SIGNOFF PASS
top-route-2,49629ee,gtr_top,vt,15.7,0.0,-6.6,0,0,28474,,Vt recovery on the ECO database: RVT 22.9% to 33.0%; flow extraction
tile-route-2,49629ee,gtr_tile,vt,16.7,0.0,6.5,0,0,15944,2360,Vt recovery: RVT 6.0% to 33.0%; SIGNOFF PASS of gtr_tile_vt
signoff-run-1,a98835f,gtr_tile,8_final,22.0,0.0,6.5,0,0,15949,2360,clean make signoff; sign-off setup +22.0 ps and hold +6.5 ps; SIGNOFF PASS
signoff-run-1,a98835f,gtr_tile,vt,16.7,0.0,6.5,0,0,15949,2360,Vt recovery: RVT 6.0% to 33.0%; SIGNOFF PASS of gtr_tile_vt
signoff-run-1,a98835f,gtr_top,7_2_route,,,,0,0,28114,,detailed route 47 min at 8 threads; 0 router violations
signoff-run-1,a98835f,gtr_top,8_final,11.8,0.0,-0.9,0,0,28114,,extracted; flow reading with the SPEF read before the SDC
signoff-run-1,a98835f,gtr_top,eco,15.7,0.0,0.6,0,0,28197,,"first timing round as at a98835f; sign-off +15.7 ps and +0.6 ps; failed port_buffers, slew and port_skew"
signoff-run-1,6819876,gtr_top,eco,15.5,0.0,-4.3,0,0,,,"first timing round with output buffers, clock-gate moves and slew repair; hold -4.3 ps at SS on drops registers"
signoff-run-1,9fa7184,gtr_top,eco2,15.7,0.0,5.2,0,0,28594,,second timing round: 132 hold buffers; sign-off +15.7 ps and +5.2 ps; port_skew fails on one register
signoff-run-1,9fa7184,gtr_top,vt,7.1,0.0,5.1,0,0,28594,,Vt recovery on the recovered tile: RVT 20.6% to 33.0%
release-1,f41fe11,gtr_tile,8_final,22.0,0.0,6.5,0,0,15949,2360,clean make signoff from a fresh clone; sign-off setup +22.0 ps and hold +6.5 ps; SIGNOFF PASS with --release
release-1,f41fe11,gtr_tile,vt,16.7,0.0,6.5,0,0,15949,2360,Vt recovery: RVT 6.0% to 33.0%; SIGNOFF PASS of gtr_tile_vt with --release
release-1,f41fe11,gtr_top,7_2_route,,,,0,0,,,detailed route 53 min at 8 threads; 0 router violations
release-1,f41fe11,gtr_top,8_final,11.8,0.0,-0.9,0,0,,,base final before the timing rounds (flow's report)
release-1,f41fe11,gtr_top,eco,16.4,0.0,1.7,0,0,,,"first timing round: 274 output buffers, 6 clock gates moved up, clkbuf_leaf_12_clk removed; 566 cells, 1101 nets"
release-1,f41fe11,gtr_top,eco2,16.7,0.0,5.6,0,0,28712,4229,"second timing round: hold on extracted parasitics, 86 cells; SIGNOFF PASS with --release"
release-1,f41fe11,gtr_top,vt,8.0,0.0,5.5,0,0,28712,4229,Vt recovery on the recovered tile: RVT 21.0% to 33.0%; SIGNOFF PASS of gtr_top_vt with --release
signoff-run-2,5be5672,gtr_tile,8_final,22.0,0.0,6.5,0,0,15949,2360,one make signoff from a fresh clone with SIGNOFF_FLAGS=--record; final netlist identical to release-1; SIGNOFF PASS from the call's own step
signoff-run-2,5be5672,gtr_tile,vt,16.7,0.0,6.5,0,0,15949,2360,Vt recovery: RVT 6.0% to 33.0%; SIGNOFF PASS of gtr_tile_vt from the call's own step
signoff-run-2,5be5672,gtr_top,8_final,11.8,0.0,-0.9,0,0,,,base final before the timing rounds (flow's report)
signoff-run-2,5be5672,gtr_top,eco2,16.7,0.0,5.6,0,0,28712,4229,after both timing rounds; netlist identical to release-1; SIGNOFF PASS from the call's own step
signoff-run-2,5be5672,gtr_top,vt,8.0,0.0,5.5,0,0,28712,4229,Vt recovery: RVT 21.0% to 33.0%; SIGNOFF PASS of gtr_top_vt from the call's own step; 0 runs failed in 12200 s
eco1-tile-1,8ccea67,gtr_tile,eco1,10.1,0.0,10.3,0,0,17034,2489,functional ECO on the recovered tile built by its scripts by hand; 1090 cells added; 72 Vt swaps; every net routed again (8502); SIGNOFF PASS of gtr_tile_eco1 with --record (a9295ae) and with --release (f49afa6)
eco1-route-inc,uncommitted,gtr_tile,eco1_route,,,,,651,,,route of the changed nets alone in three rounds (1318 then 1319 then 1551 nets without wires); 651 router violations left; not kept (runs/eco1-tile.rst)
eco1-clean,a9295ae,gtr_tile,eco1,10.1,0.0,10.3,0,0,17034,2489,make top-eco1 tile-eco1 from a folder without the ECO; tile and top databases byte for byte those of eco1-tile-1
eco1-top-1,f49afa6,gtr_top,eco1,8.0,0.0,5.5,0,0,28712,4229,recovered top with the ECO tile's views and GDS; SIGNOFF PASS of gtr_top_eco1 with --release (31 checks); frozen: 0 cells and 0 nets changed
release-1.1,f49afa6,gtr_tile,eco1,10.1,0.0,10.3,0,0,17034,2489,clean make signoff from a fresh clone with SIGNOFF_FLAGS=--release; all six configurations SIGNOFF PASS; ECO tile 29 checks; netlist and DEF identical to eco1-clean
release-1.1,f49afa6,gtr_top,eco1,8.0,0.0,5.5,0,0,28712,4229,ECO top SIGNOFF PASS with --release (31 checks); frozen 0 cells and 0 nets; 1 own step failed (ECO tile utilization 69.3%)
r12-tile,2948cad,gtr_tile,8_final,18.1,0.0,9.0,0,0,16666,2438,release 1.2's tile from the mended RTL with the false-lock indicator; placed utilization 67.8%; SIGNOFF PASS with --record (27 checks) and --release (28)
r12-tile,2948cad,gtr_tile,vt,12.1,0.0,9.0,0,0,16666,2438,Vt recovery of release 1.2's tile: 4430 cells to RVT (33.0%); SIGNOFF PASS with --record (28 checks) and --release (29)
r12-top,2948cad,gtr_top,7_2_route,20.0,0.0,11.6,0,0,29411,29215,release 1.2's top base flow; final stage with extracted parasitics +7.9 ps and hold -6.0 ps before the timing rounds
r12-top-eco-inc,2948cad,gtr_top,eco,,,,0,,29768,,first timing round with its incremental detailed route: DRT-1231 at gen_tile[3].u_buffer.write_pointer[1]_reg/SE (an untouched flop) twice; the second time with two sites of padding around touched cells
r12-top-eco,0eed2cd,gtr_top,eco,24.6,0.0,4.1,0,0,29768,29248,first timing round routing every net from its kept guide: 401 cells added or changed; 0 violations in 2848 s
r12-top-eco2-first,0eed2cd,gtr_top,eco2,24.3,0.0,3.5,0,0,29854,29255,second timing round (86 hold buffers); top sign-off SIGNOFF PASS (29 checks) but own flat check hold -4.6 ps at FF on five input-port paths; superseded
r12-top-eco2,42eeb1e,gtr_top,eco2,23.4,0.0,5.2,0,0,29934,29260,second timing round with input-port hold repaired against a reference 15 ps earlier (163 hold buffers); flat check hold +2.0 ps at FF
r12-top,42eeb1e,gtr_top,vt,14.4,0.0,5.2,0,0,29934,29260,Vt recovery of release 1.2's top: 2575 cells to RVT (33.0%)
