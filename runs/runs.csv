run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
bank-place-1,rce_bank,placement without timing repair,-22.7,-96.9,,,,,refill product of the pacing pipeline misses
bank-place-2,rce_bank,placement with setup repair,30.1,0.0,-18.0,,,2065.1,ideal clocks; hold before any hold repair
bank-size-1,rce_bank,synthesis at 128 256 512 flows,,,,,,1753.1,11861 12051 12516 cells; none near the 21000 estimate; 256 kept
bank-place-3,rce_bank,placement with setup repair,29.7,0.0,-18.7,,,2077.6,commit 6ec6be5; line rate limit in pacing; 14218 placed cells
top-place-1,rce_top,placement on first bank abstract,33.8,0.0,,,,,ring node region empty after scan swap
top-place-2,rce_top,placement on placed bank abstract,12.6,0.0,15.8,,,,regions made after the swap; config bus to u_bank3 worst
top-place-3,rce_top,placement on placed bank abstract,27.8,0.0,15.9,,,,commit 6ec6be5; 15571 placed cells; 65% utilization
