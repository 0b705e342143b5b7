run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
top-place,2026-12-25,qpc_top,place,-4.7,-4.7,23.1,,,4044.4,22986,ideal clocks at SS; routed slice views
top-route-edge-1,2026-12-25,qpc_top,route,56.6,0.0,10.0,0,4583,,,placed slice views; slice obstructions 23 nm past the outline at the pin edges
top-route-edge-2,2026-12-25,qpc_top,route,,,,0,1,,,obstructions cut to the outline; one M4 spacing fault at scan_out[10] beside u_slice2
top-cts-location,2026-12-25,qpc_top,cts,-51.6,,10.0,,,,,chains walked by location; 5239 hold buffers
top-cts-leaf,2026-12-25,qpc_top,cts,-1.9,-1.9,10.1,,,4357.9,25972,chains walked by clock leaf; 2927 hold buffers
top-final-1,2026-12-25,qpc_top,final,38.3,0.0,8.4,0,0,4692.2,30211,second repair_design at global route added 2847 buffers over the slices; SS setup and FF hold extracted
top-final-2,2026-12-25,qpc_top,final,52.6,0.0,8.1,0,0,4514.2,27441,timing repair alone at global route; SS setup and FF hold extracted
top-flat-2,2026-12-25,both,flat,30.0,0.0,8.1,,,,,both levels' netlists and parasitics; func SS setup and FF hold; shift +4494.5 and +18.9
