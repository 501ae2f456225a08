run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,util_pct,note,record
01,place,-2563.5,-11605348.9,-20.6,0,n/a,17083.7,58.2,first full RTL; Brent-Kung carry trees; scan_en timed at core_clk in the flow,Run 01: first synthesis of the full RTL
02,place,-139.7,-33036.4,-18.0,0,n/a,15408.8,57.1,Kogge-Stone carry trees; test controls bounded by the shift budget,Run 02: first placements of the full RTL
03,place,-152.7,-24710.4,-16.0,0,n/a,15375.4,57.7,CI script from a fresh clone of 756241e; all seven steps pass in 22.5 minutes,Run 03: CI script from a fresh clone
04,place,-104.2,-2813.0,-15.8,0,n/a,15490.1,57.3,CI script from a fresh clone of a38e012 after the RTL fixed the gain unit and multiplier paths of run 02,Run 04: CI run after the RTL timing fixes
05,place,-2.1,-2.1,-11.8,n/a,n/a,15495,57.3,setup repair at placement and stitched scan chains; the stage stopped at the congestion estimate,Run 05: placement with setup repair and stitched scan chains
06,place,-2.1,-2.1,-11.8,0,n/a,15494.5,57.3,CI script from a fresh clone of d4a4dfe with stitched chains and setup repair; seven steps pass in 53 minutes,Run 06: CI run with stitched chains and setup repair
07,place,-2.1,-2.1,-11.8,n/a,n/a,15494.5,57.3,scan shift through eight chains and four-state reset simulation on run 05's placed netlist; both pass,Run 07: scan shift and four-state reset simulation
08,cts trial,n/a,n/a,n/a,n/a,n/a,n/a,n/a,four clock-tree trials on run 02's placement; insertion at SS 425 to 437 ps; trial B taken,Run 08: clock tree trials at SS
09,cts,-38.0,-180.0,6.2,n/a,n/a,16806.7,60.3,clock trees with SRAM taps 20 to 49 ps ahead; core_clk insertion 464 ps; 12272 hold buffers,"Run 09: clock trees, SRAM clock taps, repair"
10,grt,-41.5,-874.3,7.7,0,n/a,16901.9,60.5,global route without overflow; repair swapped no SLVT; a hand SLVT swap trial reached TNS -70.4 ps,Run 10: global route and repair
11,final,0.5,0.0,-1.3,0,1,16901.9,60.5,route with one router marker at an SRAM pin; 66 SLVT swaps by ECO met setup on the flow's extraction; fill and GDS,"Run 11: detailed route, SLVT ECO, final stage"
12,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,first full sign-off run of the macro on the final database of commit a41c4fe; the record lists the checks that had reported 35 minutes in,Run 12: first full sign-off of the macro
13,final,14.3,0.0,0.7,0,1,17259.6,61.3,second pass: ports buffered; lockup latches at their pins; SLVT clock trees in 60-sink clusters; hold ECO on the routed macro (27 buffers),Run 13: second pass from synthesis to GDS
14,route,20.9,0.0,-5.7,0,1,17283.6,61.4,third pass: arrays kept word by word in synthesis; cut resistance in extraction; lockup latches on their own clock buffer; 40-sink clusters; ECO stopped on DRT-1231 and its in-session retries left 588 markers,Run 14: third pass from synthesis to GDS
14,final,12.0,0.0,5.0,0,1,17383.2,61.6,ECO run again: hold repair (179 buffers) and every signal net routed again from the guides; one router marker; full sign-off 24 passed with clocks and routing open,Run 14: third pass from synthesis to GDS
15,final,14.9,0.0,5.1,0,1,17326.0,61.5,fourth pass from the floorplan: clock gates copied by location; far branch buffers moved; core_rst_n timed with the row's share; insertion 329.7 ps from the pin; a first ECO that split slow clock leaves failed hold (-38.0 ps) and was taken out,Run 15: fourth pass from floorplan to GDS
16,route,10.6,0.0,-2.3,0,0,17270.9,61.4,fifth pass from the floorplan: capture banks 0.192 um apart; wide clock leaves split at the tree stage; no router marker,Runs 16 and 17: fifth pass from floorplan to GDS
16,final,11.7,0.0,3.2,0,0,17379.5,61.6,ECO swapped no cell and added 591 hold buffers; build lost with its machine before its second sign-off run ended,Runs 16 and 17: fifth pass from floorplan to GDS
17,final,11.7,0.0,3.2,0,0,17379.5,61.6,run 16 rebuilt from synthesis with the same commit: same figures at every stage; full sign-off SIGNOFF PASS (28 checks),Runs 16 and 17: fifth pass from floorplan to GDS
18,final,11.7,0.0,3.2,0,0,17379.5,61.6,make signoff on a clean clone of commit 474e7e6: same figures as run 17 at every stage and in both sign-off runs; macro SIGNOFF PASS; row fails only on that commit's stale pending row and missing record row,Runs 16 and 17: fifth pass from floorplan to GDS
19,final,11.7,0.0,3.2,0,0,17379.5,61.6,make signoff THREADS=8 on an empty build of commit c014335 with the strengthened benches: same figures as run 17 at every stage; SIGNOFF PASS at both levels (lock compared); own checks and flat timing of the row pass,"Run 19, make signoff from an empty build"
20,final,11.7,0.0,3.2,0,0,17379.5,61.6,make signoff THREADS=8 on an empty build of commit d182a27 (lane-count guard; synthesized netlist byte-identical): same figures as run 17 at every stage; SIGNOFF PASS at both levels; DRC also passes with --seed 2 3 and 4 (macro) and --seed 2 (row),"Run 20, sign-off with the lane-count guard"
21,final,11.7,0.0,3.2,0,0,17379.5,61.6,release run: make signoff RELEASE=1 THREADS=8 on an empty build of commit 518851b; same figures as run 20 at every stage; SIGNOFF PASS with --release at both levels and both macro goals met; own checks; views; row flat timing; hand-off SDC check (within 0.001 ps) and make handoff pass,"Run 21, release run"
22,census,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"reads run 21's build only: 13,119 hold cells (BUFx2, 956.4 um2) of which 10,092 on scan links alone and 1,140 scan and functional; the ECO added 1,490 against its logged 591 because the repair resets its count on each roll-back; core_clk sinks spread 118.4 ps at SS; hold cells draw 0.500 mW of 65.438","Run 22, hold cells of release 1.0 by stage and cause"
23,final,8.4,n/a,2.4,0,0,16600.4,n/a,"release 1.1 flow: make signoff RELEASE=1 THREADS=8 on an empty build of commit 55b903c; 1,499 hold cells (153.0 um2); SIGNOFF FAIL on record only (cell area and wire length moved), own checks pass, row flat func -1.8 ps; power 65.249 mW; build folder lost with the machine","Run 23, release 1.1 flow from an empty build"
24,final,18.9,0.0,2.4,0,0,16600.4,59.8,"make signoff RELEASE=1 RECORD=1 THREADS=8 on an empty build of commit baa4ef9 (ECO aim +20 ps): 1,499 hold cells (153.0 um2); own checks and views pass; row flat func -1.8 ps on the row's reset input to the east synchronizer; sign-off refused --record beside --release; power 65.254 mW (--only power)","Runs 24 and 25, setup aim and clock leaf sizing"
25,final,19.5,0.0,6.5,0,0,16405.0,59.4,"as run 24 on commit 766eed1 with clock leaf buffers sized to their sinks: 1,288 hold cells (131.5 um2); own checks, views and row flat timing pass; record sign-off runs on its build: SIGNOFF PASS at both levels, setup +19.465 ps, hold +6.502 ps, 63.981 mW, 16,243.3 um2","Runs 24 and 25, setup aim and clock leaf sizing"
26,grt,-0.7,-2.2,8.0,0,n/a,16392.7,59.4,"make signoff RELEASE=1 THREADS=8 on an empty build of commit a75c571 (the record of run 25): run 25's figures at every stage through global route (1,090 and 1,168 hold cells, 21,463.5 and 22,650.6 fF of clock); stopped during the ECO stage before any sign-off, no result","Runs 24 and 25, setup aim and clock leaf sizing"
27,route,1.1,0.0,-2.9,0,n/a,16392.7,59.4,"make gds views row-final THREADS=8 on an empty build of commit 4a42dff, the baseline on this machine: run 25's figures through route (1,090 and 1,168 hold cells); ECO stage killed with exit 137 before its database","Runs 27 and 28, repairs of release 1.2"
28,final,20.9,0.0,5.4,0,0,16241.6,59.0,"make gds THREADS=8 on commit ccbb55f (RTL repairs, reset pins' bound): place -27.8 ps, cts +4.2/+7.9 with 832 hold cells (84.9 um2), grt -0.8/+7.4 with 1,001; ECO +20.7/+10.0 ps with 54 SLVT swaps and 1,069 hold cells (109.1 um2); final and GDS at 10:03 UTC, after the landing that was taken for its end","Runs 27 and 28, repairs of release 1.2"
29,signoff,20.9,0.0,5.4,0,0,16079.9,59.0,"the steps of make signoff RELEASE=1 on run 28's build at commits ec0ddd8 to c9c1253: macro and row SIGNOFF PASS with the release bars after --record runs; views within 0.72 ps in every mode after the views script read the parasitics again; own checks 6 of 6; row flat PASS in every mode (+20.9/+5.8 ps); hand-off SDCs within 0.001 ps; make handoff 37 files","Runs 28 and 29, sign-off steps of release 1.2"
30,final,20.9,0.0,5.4,0,n/a,16241.6,59.0,"make signoff RELEASE=1 THREADS=8 on a fresh clone of commit c9c1253 with an empty build folder, alone on the machine: run 28's metrics at every stage, its routed database, final DEF, netlist and GDS byte for byte, and run 29's views; synthesis to GDS 4 h 15 min, views 48 min; stopped at 03:31 UTC in the macro's sign-off run (11 checks passed, no verdict)","Run 30, release run of release 1.2, stopped"
