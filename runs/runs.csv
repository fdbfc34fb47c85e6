run,change,stage_reached,wns_ps,tns_ps,hold_ps,overflow,router_drc,utilization_pct,result
r1,first placement with the stock clock-tree stage,detailed route (stopped),54.2,0.0,12.0,0,,41.4,DRT-0073: no access to 2982 SRAM pins of the bottom rows
r2,SRAM clock pins hung on the nearest register leaf after the tree,cts,-10.6,-31.8,-195.3,,,41.9,SRAMs clocked over 150 um of leaf wire; 11720 hold buffers and hold still missed
r3,one buffer ahead of each SRAM clock pin before the tree,cts (tree only),,,,,,,SRAM clock arrival 515 ps against a register mean of 518 ps (slow corner)
r4,SRAM origins on the M4 pitch,detailed route,66.9,0.0,13.5,0,6,41.8,six M5 spacing faults between ltx_flit pins and VSS straps at the notch edge
r5,notch pins clear of strap ends and SRAM grid halo of 1 um,final,91.0,0.0,13.5,0,0,42.0,clean route; drop estimate 5.7% at the slow corner
r6,full sign-off of r5,sign-off,,,,,,,
