run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
1,rop_slice,floorplan,65.5,0,-,-,-,9473,slice_outline.rst
2,rop_slice,place,-65.9,-56210,-6.0,-,-,9656,slice_place_timing.rst
3,rop_write,global place (diverged),-,-,-,-,-,-,top_place_density.rst
4,rop_slice,place,12.6,0,-10.1,-,-,8623,slice_place_timing.rst
5,rop_write,place,-248.7,-75816,0.9,-,-,79612,top_place_timing.rst
6,rop_slice,place,8.4,0,-9.3,-,-,8623,slice_place_timing.rst
7,rop_slice,synthesis (mapping settings),-,-,-,-,-,7697 to 7874,slice_synth_mapping.rst
8,rop_write,place,-31.3,-261,-10.8,-,-,79912,top_place_rtl2.rst
9,rop_slice,place,14.0,0,-9.1,-,-,8611,scan_en_flow_budget.rst
10,rop_write,place,3.8,0,-10.5,-,-,79932,scan_en_flow_budget.rst
11,rop_slice,global route (detailed route stopped at 9548 violations),-21.0,-105,10.0,0,17076,9123,slice_route_first.rst
12,rop_write,global route (stopped with overflow),-113,-27601,0.0,5255,-,-,top_route_first.rst
13,rop_slice,detailed route (stopped in the third pass at 4241 violations),-410.5,-72064,-19.6,0,4673,9006,slice_route_second.rst
14,rop_write,global route (stopped in repair),-88,-26808,0.0,0,-,-,top_route_first.rst
15,rop_slice,detailed route and sign-off (FAIL),-633.5,-126206,-87.6,10,4,9442,signoff_first.rst
16,rop_write,detailed route (stopped in its second pass),-53.4,-33567,-35.5,72,41775,-,signoff_first.rst
17,rop_slice,clock tree (gate retiming and scan reorder),0.03,0,9.4,-,-,9090,slice_tree_fixes.rst
18,rop_slice,global route with repair_design (run 17's tree; earlier outline),-298.8,-81186,-84.6,10,-,9493,slice_grt_repair.rst
19,rop_slice,make signoff from a clean checkout: routed and signed (FAIL),-522.9,-62450,-68.3,13,8,9110,full_pass.rst
20,rop_write,make signoff from a clean checkout: routed and signed (FAIL),-347.9,-37470,-123.7,100,25,82625,full_pass.rst
21,rop_slice,global route (committed floorplan; stopped: the router dropped one clock root's rule a round),-,-,-,-,-,-,closure_first.rst
22,rop_slice,global route (no rows in the lookup macro gaps; stopped: 1127 gcells over after 25 extra iterations),-,-,-,-,-,-,closure_first.rst
23,rop_slice,global route with setup and hold repair (run 21's tree without its rules; stopped in hold repair),-489.3,-43944,-164.3,109,-,-,closure_first.rst
24,rop_write,global route with repair (old grid; stopped in hold repair),-210.9,-10861,-108.7,229,-,-,closure_first.rst
25,rop_write,global route (new grid; descriptor tables fenced; fences taken out again),0.181,0,-,49757,-,81357,closure_first.rst
26,rop_slice,post-route ECO on run 19's routed slice: repair on extracted parasitics and the slice routed again (sign-off's slack and routing checks),-253.9,-37100,-3.0,-,23826,-,closure_first.rst
27,rop_write,post-route ECO on run 20's routed top (ctrl_clk root and repair; before routing again),-325.2,-7956,0.0,-,-,-,closure_first.rst
28,rop_slice,post-route ECO on run 19's routed slice with extraction in its own session (stopped in the whole reroute after DRT-1231),-,-,-,-,-,-,closure_second.rst
29,rop_slice,make signoff on a clean clone: routed and signed (FAIL),-516.4,-118300,-119.5,109,20,-,closure_second.rst
30,rop_write,make signoff on a clean clone: global route without hold repair (ended in the detailed route when the machine was replaced),-267.7,-21400,-,86,-,-,closure_second.rst
31,rop_slice,global route with the lookup SRAMs' clock buffers at the macros' open end (run 29's placement),-96.4,-23300,-2.4,102,-,-,closure_second.rst
32,rop_slice,make signoff of the release commit on a clean clone: routed and signed (FAIL: slack clocks and electrical open; routing LVS and record pass),-111.2,-24280,-26.3,102,0,9300,closure_second.rst
33,rop_write,make signoff of the release commit on a clean clone: routed (851 router violations after 11 passes) and signed (FAIL: slack clocks electrical routing and lvs open; ir and macros pass),-292.7,-44770,-187.7,124,851,82887,closure_third.rst
34,rop_write,tree stage without the clock-net repair (run 33's placement; hold repair stopped at its buffer limit),-,-,-,-,-,-,closure_second.rst
35,rop_write,tree and global route of run 33's placement with the trunk clock nets on M6 and M7 (hold repair stopped at its buffer limit; stopped after global route),-,-,-,150,-,-,closure_third.rst
36,rop_write,tree and global route of run 33's placement with the top's scan chains reordered along the tree (hold repair at the tree ended with no miss),-173.9,-20678,-90.0,76,-,-,closure_third.rst
37,rop_write,tree stage of run 33's placement with the top's chains cut anew along the tree (stopped after the tree),-,-,-,-,-,-,closure_third.rst
38,rop_write,global route of run 36's tree with hold repair (hold repair ended at -17.7 ps; not routed further),-173.9,-,-17.7,-,-,-,closure_third.rst
39,rop_slice,tree and global route of run 32's placement with the lookup gates retimed and ICGx8DC direct gates (stopped in setup repair at global route),-,-,-,-,-,-,closure_fourth.rst
40,rop_slice,post-route ECO on run 32's routed slice and sign-off of its database (routing LVS and equivalence pass; slack clocks and electrical open),-87.7,-19510,-15.6,-,0,-,closure_fourth.rst
41,rop_slice,as run 39 with ICGx5 direct gates and the queue's gates retimed too (stopped in setup repair at global route),-,-,-,-,-,-,closure_fourth.rst
42,rop_slice,tree global route detailed route and post-route ECO of run 32's placement with the lookup gates retimed (the ECO's route stopped on DRT-1231 and its whole reroute left 848 violations; figures by the ECO's extraction; stopped before the final stage),-96.1,-7318,-29.1,94,848,-,closure_fourth.rst
43,rop_slice,second post-route ECO on run 40's routed slice with the clock edits (first form) and sign-off's slack clocks and electrical checks (2 router violations left at the residency lines SRAM),-90.4,-21690,-41.0,-,2,-,closure_fifth.rst
44,rop_slice,global route of run 32's placement with the clock edits inside the incremental route (stopped on EST-0104 in the repair after them),-,-,-,-,-,-,closure_fifth.rst
45,rop_slice,global route of run 32's placement with the clock edits before the incremental route (the router crashed in addDirtyNet),-,-,-,-,-,-,closure_fifth.rst
46,rop_slice,synthesis to detailed route with the lookup's load enables of c31a0db (figures at the end of global route; detailed route clean; the build folder was lost before the ECO ended),-79.7,-22413,-6.1,0,0,-,closure_fifth.rst
47,rop_slice,make signoff of b2a21ac on a clean clone in an empty build folder: routed with the post-route ECO and signed (FAIL: ir and a stale electrical pending row; slack and clocks open),-131.0,-42670,-21.5,0,0,9319,closure_sixth.rst
47,rop_write,make signoff of b2a21ac: the top's global route stopped on DPL-0036 after its hold repair (figures after setup and hold repair; no routed top),-374.8,-15986,-37.7,63,-,-,closure_sixth.rst
48,rop_slice,synthesis to sign-off with the gate enables of 72b4506 (sign-off: one routing violation left by the ECO; slack clocks and electrical open),-109.7,-19080,-88.4,0,1,9344,closure_sixth.rst
49,rop_write,synthesis to global route with the gate enables of 72b4506 from run 48's tree-stage views (stopped in hold repair; figures after setup repair),-361.0,-16028,-,-,-,-,closure_sixth.rst
50,rop_slice,post-route ECO without the clock edits on run 47's routed slice and sign-off's slack clocks electrical routing ir and lvs (3 shorts to the supplies),-170.3,-50950,-19.8,-,3,-,closure_sixth.rst
51,rop_slice,run 48's post-route ECO again with a route that takes the wires off the nets its report names and routes again (1 violation became 2 at the same macro edge; stopped after the ECO),-,-,-,-,2,-,closure_sixth.rst
52,rop_slice,run 48's post-route ECO again with at most four moved port registers a leaf (bc81aa2) and sign-off's slack clocks electrical routing and ir,-130.7,-19900,-18.2,-,29,-,closure_sixth.rst
53,rop_slice,tree routing post-route ECO and sign-off's slack clocks electrical routing and ir from run 48's placement with the clock wires fitted to global route,-138.2,-28050,-31.9,-,31,-,closure_seventh.rst
54,rop_write,tree and global route from run 49's placement on run 48's routed slice views with the fitted clock wires and the groups balanced to the view's latest flop (tree stage's hold repair stopped at 11053 buffers; stopped after global route's clock comparison),-229.4,-,-198.2,79,-,-,closure_seventh.rst
55,rop_write,run 54 with the slices balanced to their port registers' latency (figures after global route's setup repair; stopped at the start of its hold repair),-391.3,-101226,-144.3,104,-,-,closure_seventh.rst
56,rop_write,run 55 with a clock buffer every 60 um (global route step of the flow: figures after setup repair and at the start of hold repair on 1435 endpoints),-291.4,-29471,-215.7,-,-,-,closure_seventh.rst
57,rop_slice,tree from run 53's placement with a clock buffer every 60 um (figures of global route before repair; not kept),-217.4,-221161,-72.1,-,-,-,closure_seventh.rst
58,rop_slice,placement from the floorplan with rows cut at the lookup macros' pin edges to global route and detailed route (figures after global route's setup repair; the ECO was killed out of memory),-206.8,-174820,-72.7,79,0,-,closure_eighth.rst
59,rop_slice,post-route ECO in two rounds (setup then hold) on run 53's routed slice and sign-off's slack clocks electrical routing and ir,-109.4,-38620,4.6,-,41,-,closure_eighth.rst
60,rop_write,run 56's tree through global route detailed route and the final report on run 53's slice views and sign-off's slack clocks electrical routing and ir,-311.8,-107800,-38.2,65,142,-,closure_eighth.rst
61,rop_slice,run 58's placement with the lookup SRAMs' clocks by slack through routing and the ECO with the neighbours' nets (figures of the setup round extracted; the hold round's route had not ended),-238.0,-66721,-57.5,85,7,-,closure_eighth.rst
62,rop_slice,keep-out inside the macro halo (1.08 um west 2.16 um east 1.08 um down) to global route (placement as run 48's; stopped there),-286.3,-132626,-,-,-,-,closure_eighth.rst
63,rop_slice,make signoff of 03fb007 on a clean clone in an empty build folder: routed with the two-round ECO (each route in a session of its own) and signed (FAIL: drc and lvs at the residency lines SRAM's corner; slack clocks electrical and routing open),-89.1,-13890,-3.1,0,42,-,closure_ninth.rst
63,rop_write,make signoff resumed at fa9d91a: tree with the delay chains cut to global route (figures after global route's setup repair and at the start of its hold repair; stopped there with the session),-205.5,-2985,-103.3,94,-,-,closure_ninth.rst
64,rop_write,tree on run 63's placement with the tree-stage slice views and the flow's settings (stopped before hold repair; groups at 846.9 ps),-,-,-,-,-,-,closure_ninth.rst
65,rop_write,run 64 with -no_insertion_delay (no delay chains; groups from 385.6 to 686.2 ps; not kept),-,-,-,-,-,-,closure_ninth.rst
66,rop_write,run 64 with the delay chains cut by a search that ended on five removals in a row without gain (73 buffers; groups at 731.6 ps),-,-,-,-,-,-,closure_ninth.rst
67,rop_write,run 64 with the committed chain cut (88 buffers; groups at 701.4 ps),-,-,-,-,-,-,closure_ninth.rst
68,rop_slice,synthesis to global route on 4 threads with a one-hot copy of the combine's entry ahead and the allocate signals from it (stopped in setup repair at global route),-148.1,-130528,-,1511,-,-,closure_ninth.rst
69,rop_slice,run 68 on 8 threads (same placement; stopped at global route),-,-,-,1511,-,-,closure_ninth.rst
70,rop_slice,synthesis to global route with only the one-hot copy of the combine's entry ahead (figures after global route's setup repair; not kept),-369.8,-167536,-22.6,1135,-,-,closure_ninth.rst
71,rop_slice,make signoff of the mended RTL (3f95462) on a clone made at 2a4aba5 and brought to 3f95462's RTL and flow; post-route ECO of 748fde5; routed and signed (OPEN: routing drc lvs slack clocks electrical); sign-off repeated with 3f95462's testbench with the same figures,-85.2,-8705,-63.2,1381,499,18114,closure_eleventh.rst
71,rop_write,make signoff of 3f95462 in the order of 67df538: tree from probe 72; global route (figures after its setup repair; hold repair ended at -25.8 ps); detailed route running when recorded (1301 violations after five of ten passes),-382.6,-29119,-25.8,93,-,-,closure_eleventh.rst
72,rop_write,tree and global route on run 71's placed top with the slice's tree-stage views (setup after global route's repair; the tree stage's was -93.1 ps; hold repair running when recorded),-382.6,-29119,-,93,-,-,closure_tenth.rst
73,rop_slice,run 71's RTL placed with the routability mode off and routed globally alone (overflow against 266 for run 71's placement the same way; not kept),-,-,-,1152,-,-,closure_tenth.rst
71,rop_write,make signoff of 3f95462: detailed route again from run 71's global route on 14 threads (144 violations after 11 passes); final report and GDS on the routed slice's views; signed (OPEN: routing drc lvs slack clocks electrical levels),-223.7,-18600,-28.7,93,144,-,closure_twelfth.rst
74,rop_write,post-route ECO of 9cd7e50 on run 71's routed top (setup round: one ctrl_clk root buffer out and repeaters on 128 wires over 230 um; figures of the repair's own view; detailed route stopped twice on DRT-1231 and then by hand; not routed or signed),-214.4,-1021,-,-,-,-,closure_thirteenth.rst
75,rop_slice,rebuild of 1b6ec29 from an empty build folder without the post-route ECO (SLICE_ECO=0): global route with 0.30 on M2 and 0.05 on M4; 3 router violations after 30 passes and none after stage 5_6_fix; signed (OPEN: slack clocks electrical),-54.3,-18270,-64.5,0,0,18114,closure_fourteenth.rst
75,rop_write,rebuild of 1b6ec29 beside run 75's slice: global route as run 71; 4 router violations after 30 passes; stage 5_6_fix round 1 (1 left) and its further rounds stopped by hand; final report and GDS at b7674fa; signed (OPEN: routing drc slack clocks electrical levels),-227.1,-17730,-35.2,93,1,92748,closure_fourteenth.rst
