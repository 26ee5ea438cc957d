run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
bank-place-1,rce_bank,placement without timing repair,-22.7,-96.9,,,,,refill product of the pacing pipeline misses
bank-place-2,rce_bank,placement with setup repair,30.1,0.0,-18.0,,,2065.1,ideal clocks; hold before any hold repair
bank-size-1,rce_bank,synthesis at 128 256 512 flows,,,,,,1753.1,11861 12051 12516 cells; none near the 21000 estimate; 256 kept
bank-place-3,rce_bank,placement with setup repair,29.7,0.0,-18.7,,,2077.6,commit 6ec6be5; line rate limit in pacing; 14218 placed cells
top-place-1,rce_top,placement on first bank abstract,33.8,0.0,,,,,ring node region empty after scan swap
top-place-2,rce_top,placement on placed bank abstract,12.6,0.0,15.8,,,,regions made after the swap; config bus to u_bank3 worst
top-place-3,rce_top,placement on placed bank abstract,27.8,0.0,15.9,,,,commit 6ec6be5; 15571 placed cells; 65% utilization
bank-cts-1,rce_bank,clock tree with setup and hold repair,23.8,0.0,8.0,,,2158.0,propagated clocks on placement estimates; hold at FF; 711 hold buffers; skew 31.4 ps at SS
bank-route-1,rce_bank,global route,26.1,0.0,4.7,0,,2158.0,judged before detailed routing; hold at FF
bank-route-2,rce_bank,detailed route with fill,20.3,0.0,7.2,0,0,2180.1,extracted; 226 hold buffers on global routes; router clean; check_drc 2 markers at abutting register files
bank-signoff-1,rce_bank,full sign-off,24.7,,6.6,0,0,2149.7,FAIL structure (ev_data[8] unread; scan_out nets left on the stitch's tie buffers) and ir 0.675%
bank-pdn-try-1,rce_bank,full flow with M5 straps at 2.7 um,21.7,0.0,6.8,0,,2168.1,trial grid outside the committed flow; ir 0.427% VDD and 0.41% VSS against 0.5%
bank-signoff-2,rce_bank,full sign-off,25.7,,6.9,0,0,2149.0,FAIL gatesim power ir: the bench compares scan_out with 0 while the chains drive it; record not written
top-cts-1,rce_top,clock tree on the placed bank abstract,3.9,0.0,-12.9,,,2527.6,bank clock pin 1469 fF without insertion delay; 2400 hold buffers; global route overflowed at the mouth of the south strip
top-route-1,rce_top,global route on the routed bank abstract,21.8,0.0,3.9,,,2456.5,slew repair on global routes added 3875 buffers to nets over the banks; incremental route failed with 2255 gcell edges short of tracks; step removed
top-route-2,rce_top,detailed route,22.3,0.0,7.3,0,16,2493.1,global-route figures; violations at south ring pins beside M5 straps and ring port buffers kept out of the corner region; 7 left with the pins moved; extraction refused the shorts
top-route-3,rce_top,detailed route with fill,11.0,0.0,5.6,0,0,2456.5,extracted; pins clear of the M5 straps and port buffers in their regions; IR 8.0% VDD 4.5% VSS without bank power
top-route-4,rce_top,detailed route with fill,15.8,0.0,5.7,0,0,2491.9,mesh of M7 straps and 2 um M8 and M9 at 6 um; IR 2.07% without bank power
top-route-5,rce_top,detailed route with fill,-0.1,-0.1,7.5,0,0,2509.6,bank views of the current routed bank; pq inputs padded for hold take the setup slack
top-route-6,rce_top,detailed route with fill and GDS,29.4,0.0,7.5,0,0,2514.5,setup margin 10 ps at the tree and 15 ps on global routes; bank means within 7.1 ps of the top mean
bank-signoff-3,rce_bank,sign-off PASS,23.3,0.0,6.8,0,0,2141.4,commit d6dc9e6; 0.42% drop; 42.1 mW
top-signoff-1,rce_top,full sign-off,28.4,,7.4,0,,2514.5,FAIL structure drc lvs record and OPEN levels: mirrored banks misplaced in the GDS broke 52 deck rules; scan_out 16 to 19 kept their tie buffers; 22 reserved fb_data bits unlisted
top-route-7,rce_top,detailed route with fill and GDS,22.9,0.0,7.6,0,0,2525.2,tie buffers of the scan outputs removed by the stitch; bank abstract by full path so the merge places the mirrored banks
top-taps-1,rce_top,full sign-off,18.8,,7.5,0,1,2525.2,FAIL drc lvs record and OPEN levels: 820 bank n-wells counted untied while the top placed RVT taps; 1 V0.M1.AUX.3 marker; drop 2.08% without the banks' own power
top-taps-2,rce_top,full sign-off,18.8,,7.5,0,1,2525.2,FAIL drc record and OPEN levels: top taps in the bank's LVT master; 1 V0.M1.AUX.3 marker at 27.26 61.16; drop 2.08%; 27 checks passed
top-flat-2,rce_top,flat timing of both routed levels,17.0,0.0,6.3,,,,clean rebuild at 0067b72; every bank port group met at every instance
top-signoff-2,rce_top,sign-off OPEN (drc),16.3,0.0,5.8,0,1,2489.9,clean rebuild at 0067b72; levels passed; 2.39% drop with bank power
top-signoff-3,rce_top,sign-off PASS,15.0,0.0,5.8,0,0,2489.9,commit 8c47512; M2 lowest routing layer; 2.39% drop with bank power
top-flat-3,rce_top,flat timing of both routed levels,18.0,0.0,6.2,,,,commit 8c47512; least bank port hold 20.2 ps; query at nearest bank 120.4 ps
signoff-clean-1,both,make signoff from a clean checkout,15.0,0.0,5.8,0,0,,commit 4275174; SIGNOFF PASS rce_bank and rce_top; 14 steps passed 0 failed
bank-signoff-4,rce_bank,sign-off PASS,25.3,0.0,6.7,0,0,2088.4,commit 43bfc92; single rebudget; views committed and held by [[rebuilt]]
rebudget-1,both,flat timing before and after the single rebudget,19.2,0.0,6.8,,,,flat at 237ac9c; every bank port within its budget at every instance; before 18.0 / 6.2 ps with 31 of 68 delays outside the first budgets
top-hold-1,rce_top,hold cells behind the inputs,16.8,0.0,7.1,,,2453.8,commit 81f1d4a; skew bound 20 ps and HB delay cells; hold cells 1260 to 1097; behind feedback and query inputs 802 to 382
top-signoff-4,rce_top,sign-off PASS,16.9,0.0,6.9,0,0,2453.8,commit 81f1d4a; single rebudget; repair held to the bank budgets; 2.37% drop with bank power
release-1,both,make signoff --release from a clean checkout,16.9,0.0,6.8,0,0,,commit 13a92c7; SIGNOFF PASS with release bars at rce_bank and rce_top; 16 steps passed 0 failed; flat 19.2 / 6.8 ps
drc-seeds-1,both,DRC on two more draws of windows,,,,,0,,layouts of 13a92c7; --seed 2 and --seed 3 passed at rce_bank (36 of 72 windows each) and rce_top (96 of 476 each)
eco-bank-1,rce_bank,ECO 1 on the routed bank and sign-off PASS,24.2,0.0,6.7,0,0,2093.6,commit 95ee0bd; 19 endpoints; 96 cells added 38 removed 0 moved; 38.6 mW against 41.8
eco-top-1,rce_top,sign-off on the ECO bank,16.9,0.0,6.9,0,0,2453.8,commit 95ee0bd; FAIL frozen (start equal to the final DEF) and levels (bank GDS written again with a new time stamp); 181.6 mW
release-2,both,make signoff --release from a clean checkout,16.9,0.0,6.7,0,0,,commit eb15190; release 1.1 = release 1.0 with ECO 1; SIGNOFF PASS with release bars at rce_bank rce_top rce_bank_eco rce_top_eco; 24 steps passed 0 failed; flat 19.2 / 6.8 ps
grade-place-1,both,synthesis and placement at 0.800 ns,13.0,0.0,,,,2187.2,bank placed -41.8 ps before repair; top placed 44.6 ps on ideal clocks; 12221 and 11897 cells synthesized
grade-bank-1,rce_bank,sign-off FAIL (record),24.8,0.0,7.1,0,0,2157.2,first build; no row in runs/signoff.csv yet; 40.2 mW
grade-bank-views-1,rce_bank,sign-off stopped (rebuilt),,,,,,,committed views of the first build against the rebuilt bank; 0 of 4 rebuilt items; views copied again
grade-bank-2,rce_bank,sign-off PASS,28.0,0.0,6.4,0,0,2259.5,longer synthesis search and no full adder; scan budgets against the top's ports; 40.5 mW; drop 0.43%
grade-top-1,rce_top,final layout,-31.0,-481.3,2.6,,,,first build; banks' scan_out budgets infeasible at the tree (-78.8 ps); hop lane full adder ripple
grade-top-2,rce_top,final layout,-27.4,-89.8,6.9,,,,scan port budgets against the top's ports; longer synthesis search
grade-top-3,rce_top,final layout,20.8,0.0,-1.7,,,,full adder barred; query inputs 23.3 ps setup at SS and -2.2 ps hold at FF
grade-top-4a,rce_top,final layout,-12.1,-51.2,6.9,,,,hold repair keeps 10 ps of setup; signed-off bank's views; no routed repair; hop lane products
grade-top-4,rce_top,final layout,6.7,0.0,7.9,,,2606.8,hold repair keeps 10 ps of setup; routed repair stage; query inputs 6.6 / 8.6 ps
grade-flat-1,both,flat timing of grade-top-4 and grade-bank-2,-1.1,,6.9,,,,query input at SS; banks' means 5 to 11 ps after the top's; no delay outside a budget
grade-top-5,rce_top,sign-off PASS,12.5,0.0,7.7,0,0,2612.2,tree held to 10 ps of skew; flow's own 11.8 / 7.8 ps; query inputs 11.6 / 17.0 ps; 1032 hold cells; 191.0 mW; drop 2.32%
grade-rebuild-1,both,grade bank and top to GDS again at four threads in another folder,,,,,,,same final DEF of both levels and same bank views as the signed-off build
release-check-1,both,releases 1.0 and 1.1 rebuilt with the grade's script changes,,,,,,,commit c3052d8 working tree; final DEFs of rce_bank rce_top and the ECO bank and top equal those of run release-2
grade-flat-2,both,flat timing of the signed-off grade levels,3.4,0.0,6.9,,,,least bank port slack 167.7 / 46.3 ps; no budget changed
release-3,all,make signoff --release from a clean checkout,12.5,0.0,6.4,0,0,,commit c4a7f10; release 1.2 = release 1.1 and the 1250 MHz grade; SIGNOFF PASS with release bars on all six configurations; layouts of 1.0 and 1.1 equal release-2; 40 steps passed 0 failed; grade flat 3.4 / 6.9 ps
grade-drc-seeds-1,both,DRC on two more draws of windows of the grade,,,,,0,,layouts of c4a7f10 (release-3 hashes); --seed 2 and --seed 3 passed at rce_bank_1250 (36 of 72 windows each) and rce_top_1250 (96 of 476 each)
f2048-bank-place-1,rce_bank,routed; extraction stopped on 37 shorts,,,,,213,,derivative bank on a copy of the release's bank constraints; inner macro columns' pins off the M5 tracks
f2048-place-1,both,placement with setup repair,24.3,0.0,,,,2158.5,derivative trial on ideal clocks; bank -55.5 ps before repair; top +33.1 ps; pacing reads +32.5 ps and more
f2048-top-1,rce_top,placement on the placed bank's views,35.7,0.0,15.9,,,,trial of the derivative's top outline
f2048-bank-2,rce_bank,sign-off FAIL on rebuilt and record only,24.7,0.0,6.1,0,0,2224.8,first budgets; no committed views yet; 49.6 mW; drop 0.27%
f2048-top-2,rce_top,sign-off FAIL on levels and record only,16.8,0.0,7.7,0,0,2499.9,first budgets; bank report not yet PASS; 225.7 mW; drop 1.93% and 1.96% with six bumps a rail
f2048-flat-1,both,flat timing of f2048-bank-2 and f2048-top-2,9.8,,6.4,,,,ev_valid and ev_credit of u_bank3 outside their first budgets; single rebudget from this run
f2048-bank-3,rce_bank,sign-off PASS on the rebudget,25.0,0.0,7.1,0,0,2186.3,recorded; superseded after flat timing under f2048-top-4
f2048-top-3,rce_top,final layout,-42.8,-215.4,7.7,,0,,hop lanes' full-adder ripple; scrub_hold and pa_valid outside the new budgets
f2048-top-4,rce_top,final layout,8.5,0.0,7.8,,0,,top at high synthesis effort without the full adder; flat -8.3 ps inside u_bank0 and core_rst_n of u_bank3 at 146.9 ps against 135
f2048-bank-4,rce_bank,sign-off PASS,25.3,0.0,7.8,0,0,2285.6,bank without the full adder; die 68.472 x 135.000 um; 49.6 mW; drop 0.29%
f2048-top-5,rce_top,sign-off PASS,11.5,0.0,8.0,0,0,2508.5,routed repair against the budgets; 225.6 mW; drop 2.00%; query inputs 14.1 / 21.1 ps
f2048-flat-2,both,flat timing of the signed-off derivative,5.9,0.0,8.1,,,,0 of 68 delays outside the single rebudget; least margin 7.3 ps
f2048-bumps-1,rce_top,power and drop only,,,,,,,release's bump map scaled to the derivative: 2.90% and 3.06% against 2.5%
release-check-2,both,release 1.0 and grade tops rebuilt with the derivative's script changes,,,,,,,final DEFs of rce_top and the grade's top equal those of run release-3
release-4,all,make signoff --release from a clean checkout,11.5,0.0,6.4,0,0,,commit 4623768; release 1.3 = release 1.2 and the 2048-flow derivative; SIGNOFF PASS with release bars on all eight configurations; layouts of 1.0 to 1.2 equal release-3; derivative equal to f2048-bank-4 and f2048-top-5; 60 steps passed 0 failed; derivative flat 5.9 / 8.1 ps
mutants-4,rce_top,simulation of the derivative's rce_rf_1r1w at 256 words,,,,,,,top mutant 17 (upper half_read of u_bank2.u_pacing0 held at 1) caught by the clock edge check in 14231 of 20258 cycles; wrapper passes seeds 1 to 5; sign-off still counts 17 a survivor
spare-checks-1,both,own spare and scan checks of the placed and final spare base,,,,,,,bank passes (worst 10.48 um of 11); top fails 8 channel buffers beyond 14.5 um (worst 41.42 um); failing cases fail as named; scan checks leave out spare_* with the same lines on every released layout
eco2-function-1,rce_top,function checks of ECO 2 on RTL,,,,,,,line_rate run (write 0 and read 1; pacing at a line rate of 1; reads around core resets) fails on release 1.1 with a read of 0; 11 of 11 runs pass in sign-off and in the four-state simulator; lines 99.15% and branches 98.74%; mutants 29 of 30 and 17 of 20 with the survivors of release 1.1
spare-base-1,rce_bank,sign-off PASS,27.0,0.0,6.4,0,0,2188.2,release 1.1 laid out again with 24 spare groups (360 cells); 38.68 mW of 39.0; drop 0.42%; worst reach 10.48 um of 11
spare-base-1,rce_top,sign-off PASS,25.6,0.0,5.4,0,0,2612.5,67 spare groups (1023 cells; 15 in channels); 182.29 mW of 184; drop 2.23%; worst reach 13.94 um of 14.5; flat 21.5 / 5.8 ps; 0 of 68 outside the release's budgets
eco2-metal-1,rce_top,sign-off PASS,23.8,0.0,5.4,0,0,2612.5,ECO 2 in metal layers on the spare base's top; 8 spares from corner6 and corner7 within 8.6 um; 31 nets rerouted; no cell added removed moved or resized; line_rate[0] setup 195.1 to 194.2 ps; flat 21.5 / 5.8 ps
drc-seeds-2,both,DRC on two more draws of windows of release 1.4,,,,,0,,layouts of spare-base-1 and eco2-metal-1 (release-5 hashes); --seed 2 and --seed 3 passed at rce_bank_spare (36 of 72 windows each) and rce_top_metal (96 of 476 each)
release-5,all,make signoff --release from a clean checkout,23.8,0.0,5.4,0,0,,commit 1d18c36; release 1.4 = spare base with ECO 2; SIGNOFF PASS with release bars on all eleven configurations; layouts of 1.0 to 1.3 equal release-4; spare base and ECO 2 equal spare-base-1 and eco2-metal-1; 91 steps passed 0 failed; 95 minutes
pins-compare-1,both,sign-off's frozen check of pins against release 1.1,,,,,,,release 1.4 bank 144 of 163 pins moved (up to 10.08 um) and top 459 of 497 (up to 90.53 um); grade 147 of 163 and 467 of 497; release 1.4.1 0 at both levels and on ECO 2
spare-base-2,rce_bank,sign-off PASS,26.7,0.0,5.5,0,0,2149.3,spare base on release 1.1's pins (frozen ports pins pin_order outline); 24 spare groups (360 cells); 38.61 mW of 39.0; drop 0.42%; worst reach 10.25 um of 11
spare-base-2,rce_top,sign-off PASS,23.8,0.0,7.6,0,0,2565.4,spare base on release 1.1's pins (frozen ports pins pin_order outline); 69 spare groups (1053 cells); 182.11 mW of 184; drop 2.21%; worst reach 13.81 um of 14.5; flat 16.4 / 5.9 ps; none outside the release's budgets
eco2-metal-2,rce_top,sign-off PASS,25.6,0.0,7.6,0,0,2565.4,ECO 2 in metal layers on the spare top of release 1.4.1; 8 spares from corner6 and corner7 within 8.3 um; 31 nets rerouted by the stage; no cell added removed moved or resized; flat 16.4 / 5.9 ps
drc-seeds-3,both,DRC on two more draws of windows of release 1.4.1,,,,,0,,layouts of spare-base-2 and eco2-metal-2; --seed 2 and --seed 3 passed at rce_bank_spare (36 of 72 windows each) and rce_top_metal (96 of 476 each)
release-6,all,make signoff --release from a clean checkout,25.6,0.0,7.6,0,0,,commit df99cc7; release 1.4.1 = spare base on release 1.1's pins with ECO 2; SIGNOFF PASS with release bars on all eleven configurations; layouts of 1.0 to 1.3 equal release-5; spare base and ECO 2 equal spare-base-2 and eco2-metal-2; 94 steps passed 0 failed; 111 minutes
grade-pins-place-1,both,placement of the grade on release 1.1's pins at 0.800 ns,28.7,0.0,,,,2184.3,bank placed 28.7 ps (13.0 in release 1.2); top placed 33.5 ps then 39.7 ps with the event band; ideal clocks; interfaces read with make port-timing
grade-pins-1,rce_bank,sign-off PASS,24.6,0.0,6.5,0,0,2249.5,grade on release 1.1's pins (frozen ports pins pin_order outline); 40.36 mW; drop 0.43%; SLVT 8.0%
grade-pins-1,rce_top,final layout and flat timing FAIL,8.1,0.0,6.7,,,,first top on release 1.1's pins; flat ev_valid at u_bank3 193.8 ps outside its 180 ps budget; link register 183 um from its pin
grade-pins-2,rce_top,sign-off PASS,5.7,0.0,7.7,0,0,2562.4,event links' bank-side registers in a 3.24 um band under each bank; frozen ports pins pin_order outline; flat 9.8 / 5.5 ps; none outside the grade's set; 190.24 mW; drop 2.30%
grade-drc-seeds-2,both,DRC on two more draws of windows of release 1.2.1,,,,,0,,layouts of grade-pins-1 and grade-pins-2; --seed 2 and --seed 3 passed at rce_bank_1250 (36 of 72 windows each) and rce_top_1250 (96 of 476 each)
release-7,all,make signoff --release from a clean checkout,5.7,0.0,7.7,0,0,,commit 05bbe9a; release 1.2.1 = the grade on release 1.1's pins; SIGNOFF PASS with release bars on all eleven configurations; layouts of 1.0 1.1 1.3 and 1.4.1 equal release-6; grade equal grade-pins-1 and grade-pins-2; 94 steps passed 0 failed; 111 minutes
eco3-1,rce_top,sign-off FAIL,,,,,,,first ECO 3 layouts of all four tops; spare form took four of ECO 2's NORs (structure equiv rtl gatesim failed on rce_top_metal_eco3); release 1.1.1 new cells and fill off the supply nets (grid); derivative reset drivers on the reset register's output; runs stopped
eco3-2,rce_top,sign-off PASS,16.9,0.0,6.9,0,0,2457.0,release 1.1.1: ECO 3 on release 1.1's top; 36 cells added; 71 nets; frozen 10 of 10; flat 19.2 / 6.8 ps; 181.64 mW; drop 2.21%
eco3-2,rce_top,sign-off PASS,5.7,0.0,7.7,0,0,2565.6,release 1.2.2: ECO 3 on the grade's top; 36 cells added; 70 nets; frozen 10 of 10; flat 9.7 / 5.5 ps; 190.24 mW; drop 2.30%
eco3-2,rce_top,sign-off PASS,11.5,0.0,8.0,0,0,2511.7,release 1.3.1: ECO 3 on the derivative's top; 36 cells added; 71 nets; frozen 10 of 10; flat 5.9 / 8.1 ps; 225.59 mW; drop 2.00%
eco3-2,rce_top,sign-off PASS,25.6,0.0,7.6,0,0,2565.4,release 1.4.2: ECO 3 in metal on release 1.4.1's top; 4 spares; none added removed moved or resized; 43 nets against the spare base; frozen 10 of 10; flat 16.4 / 5.9 ps; 182.11 mW; drop 2.21%
release-8,all,make signoff --release from a clean checkout; stopped at the spare base's bank sign-off,,,,,,,commit 14b387a; 71 steps passed 0 failed; SIGNOFF PASS with release bars on 8 of 11 configurations (rce_bank rce_top rce_bank_eco rce_top_eco3 rce_bank_1250 rce_top_1250_eco3 rce_bank_f2048 rce_top_f2048_eco3); layouts so far equal release-7 and eco3-2; spare base ECO 2 ECO 3 metal pins-compare hashes and hand-off not reached
release-9,all,make signoff --release from a clean checkout,,,,,,,commit a03a4bf (release 14b387a with documents); 101 steps passed 0 failed in 247 min; SIGNOFF PASS with release bars on all 11 configurations; layouts equal release-7 and eco3-2; pins-compare passed; hand-off of 1.1.1 1.2.2 1.3.1 1.4.2
