run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
top_place_1,top,place,-147.9,-2283.1,1.4,n/a,n/a,3857.1,94af7a0,stand-in top RTL and partition views; bring-up of the stages
top_place_2,top,place,-171.4,-1594.6,0.9,n/a,n/a,7092.5,e24d14e,real top RTL on stand-in partition views (pins on M5); scan_out of corner partitions and smoother products miss
mapbank_place_1,sdm_mapbank,place,-175.7,-4717,-11.5,n/a,n/a,2093,46c6696,scratch stand-in of 13.6k cells; area is standard cells; flow brought up
mapbank_place_2,sdm_mapbank,place,-344.5,-15795,-9.8,n/a,n/a,8342,297e24d,stand-in with real lane and bank; settings ports unregistered; timing-driven GPL 873 s dropped
mapbank_place_3,sdm_mapbank,place,5.3,0,-10.0,n/a,n/a,8399,297e24d,full RTL in 132 x 220 um; utilization 70.0%; SLVT 19.6%
mapbank_place_4,sdm_mapbank,place,1.2,0,-9.8,n/a,n/a,8530,9070d2f,full RTL in 153 x 252 um; utilization 52.9%; SLVT 19.5%; scan_en buffered
top_place_3,top,place,-271.4,-2446.1,1.1,n/a,n/a,7374.8,8303aa8,153 x 252 um partition outline on stand-in views; die 658 um; scan_out of corner partitions and the smoother middle product miss
mapbank_place_5,sdm_mapbank,place,1.7,0,-7.3,n/a,n/a,8552,25e4735,clean build in 11.2 min; 153 x 252 um; utilization 53.0%; SLVT 19.6%; hold at SS with ideal clock
ci_aad7f13,sdm_mapbank,place,1.7,0,-7.3,n/a,n/a,8552,aad7f13,CI dry run of make ci from a clean checkout; identical to mapbank_place_5; 60891 cells; picture runs/mapbank_place.png
top_place_4,top,place,-110.3,-1042.7,1.0,n/a,n/a,7415.9,7570afd,partition own Liberty with an M5-pin LEF of its outline (its own LEF stops the floorplan: M3 and M5 pins); smoother products miss by up to 110 ps
llr_units,sdm_mapbank,synth,n/a,n/a,n/a,n/a,n/a,7573,94af7a0,LLR_UNITS 3: 59179 cells; LLR_UNITS 4: 65197 cells (8292 um2); bank edits of that hour uncommitted; 3 kept
mapbank_place_6,sdm_mapbank,place,2.0,0,-7.4,n/a,n/a,8552,34ffc39,every signal pin on M5 so the top's mirrored copies stay on track; 60894 cells; utilization 53.0%; SLVT 19.6%
top_place_5,top,place,8.6,0.0,1.2,n/a,n/a,7363.6,d14382f,RTL 34ffc39 on the partition's placed views (pins on M5); floorplan on track; crossbar arbitration hop worst; scan_out +76.8 ps; SLVT 7.5%
mapbank_route_1,sdm_mapbank,grt,5.9,0,9.9,0,n/a,9037,0056531,clock tree at SS (M5 wires; fanout 10; gates moved up the register tree; SRAM branch) and global route; hold 10.3 at SS; skew 112.9 SS; insertion 347.9 SS 221.4 FF; 65097 cells; utilization 54.3%; SLVT 18.7%
top_place_6,top,place,6.5,0.0,-42.7,n/a,n/a,7467.2,07370f7,routed partition views; feed-channel repeaters (85) leave no net across a partition; scan_en tree; hold at FF with ideal clock lacks the views' 220 ps internal tree
mapbank_route_2,sdm_mapbank,route,-2.7,-2.7,-0.9,0,12,9037,d4461d3,detailed route on mapbank_route_1; 12 M4 spacing markers at the SRAM joints; hold +2.2 at FF; 64 router passes in 133 min; 25 GB
signoff_mapbank_1,sdm_mapbank,signoff,-2.7,-2.7,-0.5,0,12,9037,0349db8,full signoff run on mapbank_route_2 before the ECO: SIGNOFF FAIL with 24 checks passed; routing; IR 2.79% VDD 2.83% VSS; 21 slew pins; 9 unbuffered inputs; power 30.1 mW
mapbank_place_7,sdm_mapbank,place,1.4,0,n/a,n/a,n/a,8552,5c80504,stacked SRAMs 0.54 um apart for the M4 markers of mapbank_route_2; utilization 53.0%; floorplan check passes; not routed
mapbank_route_3,sdm_mapbank,final,3.2,0.0,4.9,0,0,9076.5,5c80504,spaced SRAMs routed clean (72 min); ECO 6 hold buffers; hold 24.2 at SS; 65468 cells; utilization 54.4%; SLVT 18.6%; 19 pins over 320 ps slew at SS; GDS and per-corner views
top_grt_1,top,grt,-42.3,-43.2,-22.4,0,n/a,8547.9,fd23d07,clock tree and global route on top_place_6; crossbar cluster at the die centre is the congestion map's only hot spot; 58105 cells; SLVT 8.0%; spine utilization 7.7%
top_place_7,top,place,-16.1,-64.2,-46.2,n/a,n/a,7412.1,33ee855,chains from each partition's scan_out (equiv and rtl pass on the placed top); partition feeds on M7 (705 a rail; partition IR 0.72% VDD 0.59% VSS); density 0.35 routability mode costs setup; clock tree repair stopped
mapbank_route_4,sdm_mapbank,final,2.3,0.0,5.6,0,0,9080.4,e0d6e9d,ECO on mapbank_route_3: 5 port buffers; repair_design 43 buffers for 33 slew nets; 9 hold buffers; route 0 markers (63 min at 6 threads); 5 buffers swapped to SLVT at finish; electrical 0; 65519 cells; SLVT 18.6%
signoff_mapbank_2,sdm_mapbank,signoff,2.3,0.0,5.6,0,0,9080.4,1441ad0,full signoff run on mapbank_route_4: SIGNOFF OPEN with 27 checks passed; ir open at 0.72% VDD 0.59% VSS; power 30.1 mW; 38 min at -j 7
signoff_top_1,top,signoff,-117.7,-5474,-28.3,0,n/a,8547.9,e4da616,full signoff run on top_route_1 stopped in drc (26 of 872 windows); 17 checks pass; equiv rtl macros electrical slack clocks ir fail; IR 3.15% VDD 3.14% VSS
top_route_1,top,route,-117.7,-5469.5,-33.0,0,0,8547.9,e817125,"detailed route of top_grt_1 in 15 passes (4 h 19 min at 8 threads, 18.5 GB); late markers all in the crossbar cluster; no ECO; finish and GDS with the partition of mapbank_route_4"
checks_2,both,checks,-117.7,-5458.6,-68.5,n/a,n/a,n/a,5d45897,flat timing of the routed top (top_route_1) with 8 routed partitions (mapbank_route_4); hold FF -44.4; project 9 of 42 targets; scan-sim-mapbank 2 of 2 chains; scan-sim-top no result
scan_2,both,scan,n/a,n/a,n/a,n/a,n/a,n/a,45e9815,scan-sim-top on the routed top of top_route_1 with the partition of mapbank_route_4: 17 of 17 chains shift (16 of 4795 or 4796 flops at clk and 244 at pclk); compile 484 s at 4 threads
top_grt_2,top,grt,-70.5,-189.8,-36.9,0,n/a,8398.5,3f7ce2b,top rebuilt from the floorplan on mapbank_route_4 views: M2 0.60 M3 0.45 derating; scan_out port buffers; synchronizers on their second stages; the 4 failing setup endpoints are scan_in paths (func setup false since a496037); placed -2.0 ps; hold misses at llr_ready
signoff_top_2,top,signoff,-117.7,-5474,-28.3,0,346,8547.9,45e9815,first full signoff run of the top (top_route_1) to its verdict: SIGNOFF FAIL; 20 checks pass (lvs routing gatesim power among them); drc fails M7.W.2 at 346 via6 pads of the former grid; open equiv rtl macros ir slack clocks electrical levels; 3 h 3 min at -j 9
mapbank_ir_1,sdm_mapbank,ir,n/a,n/a,n/a,n/a,n/a,n/a,a759fd4,partition IR with the M5 straps varied on mapbank_route_4 (grid rebuilt over the routing; estimate only): 0.12 um at 5.4 um 0.718/0.589%; 0.216 at 5.4 0.641/0.505%; 0.12 at 2.7 0.279/0.255% against 0.5%
mapbank_grt_1,sdm_mapbank,grt,3.7,0.0,10.0,0,n/a,9079.2,19982e5,partition with M5 straps at 2.7 um through global route: no overflow; setup +3.7 ps (5.7 with 5.4 um); hold FF +10.0; M3 usage 40.6% (39.4%); floorplan check and early signoff pass; not routed
top_route_2,top,route,n/a,n/a,n/a,0,4297,n/a,a496037,"detailed route of top_grt_2 at 8 threads on a shared machine: 22960 markers after pass 0 (32757 in top_route_1), 4921 after pass 1 (9851) and 4297 after pass 2 (8932); stopped in pass 3 by the stop"
top_route_3,top,route,-47.4,-3408.1,-37.5,0,0,8398.5,f682a28,detailed route of top_grt_2 in 19 passes (3 h 25 min at 10 threads; 20.5 GB); 22960 4921 4297 350 69 markers after the first passes; antenna 0; views of mapbank_route_4
eco_test_1,top,eco,n/a,n/a,n/a,n/a,n/a,n/a,f682a28,first run of flow/top/eco.tcl (1 thread) on top_route_1's routed database: setup repair -67.2 to -15.8 ps; hold 227 endpoints -33.0 to -13.3 ps with 251 buffers; then a segmentation fault in get_property on a path object
eco_test_2,top,eco,n/a,n/a,n/a,0,n/a,n/a,f790060,flow/top/eco.tcl on top_route_1's routed database: 1517 nets to route again with no overflow; killed by the kernel for memory in the first detailed-route pass
mapbank_route_5,sdm_mapbank,final,5.9,0.0,5.7,0,0,9082.7,f682a28,partition with M5 straps at 2.7 um (19982e5) routed from mapbank_grt_1: 0 markers after 7 passes (2 h 37 min at 4 threads); ECO -35.7 ps at cfg_alpha[2] then 5 buffers swapped to SLVT at finish; electrical 0; 65534 cells; SLVT 18.6%; SRAM clock window 53.3 ps against the flow's 50 ps (finish stage check fails)
signoff_mapbank_3,sdm_mapbank,signoff,5.9,0.0,5.7,0,0,9082.7,7a1ab8c,full signoff run on mapbank_route_5 (M5 straps at 2.7 um): SIGNOFF PASS with 28 checks passed and 6 not applicable; ir 0.28% VDD 0.26% VSS; power 30.13 mW; 73 min at -j 4 beside the top's ECO
top_eco_1,top,eco,n/a,n/a,n/a,n/a,n/a,n/a,f790060,"flow/top/eco.tcl on top_route_3 (10 threads): extracted before repair, which drops the router's patches; 102756 markers at 10% of the first ECO route pass; stopped by hand; fixed in 7a1ab8c"
top_eco_2,top,eco,n/a,n/a,n/a,0,n/a,n/a,7a1ab8c,flow/top/eco.tcl on top_route_3 reading 7_route.spef: 71 markers at 10% of the first route pass; killed by the kernel for memory at 30% beside the partition's ECO
top_eco_3,top,eco,0.1,0.0,-21.0,0,5323,n/a,7a1ab8c,flow/top/eco.tcl on top_route_3: repair estimates (router SPEF and wire load models for new nets) setup -47.4 to +0.1 ps and hold TNS -1535.9 to -38.3 ps; 1646 nets rerouted with no overflow; 5323 markers after the first route pass (58 min); stopped in the second pass; no routed result
probe_llr_1,top,grt,7.3,n/a,-24.7,n/a,n/a,n/a,f682a28,clock paths of the llr_ready hold endpoints on top_grt_2 (global-route parasitics): output-stage registers 114 ps after the port reference at FF and 38 ps before it at SS; see runs/top_route_3.rst section 4
ci_7a1ab8c,ci,ci,n/a,n/a,n/a,n/a,n/a,n/a,7a1ab8c,dry run of .ci/run on a clean worktree with an empty HOME: rc 0 in 2518 s on a loaded machine
top_place_8,top,place,9.4,0.0,-45.2,n/a,n/a,7442.1,20d5110,top from the floorplan on mapbank_route_5's views (obstructions moved by up to 0.1 um) with top_route_3's synthesis; 14 threads; ideal clocks
top_grt_3,top,grt,-50.2,-67.5,9.3,0,n/a,8362.3,e6fc57c,clock tree with the output stage's control registers on a branch of their own (SS 794.9 / FF 510.5 ps against means 801.5 / 507.8) and global route at 8 threads; no overflow; the 3 setup misses all start at llr_ready (clock gate enable -50.2 ps; llr_valid -15.7; in_ready -1.6); hold met; see runs/top_grt_3.rst
top_eco_4,top,eco,0.1,0.0,-21.0,0,969,n/a,7a1ab8c,flow/top/eco.tcl on top_route_3 with mapbank_route_5's Liberty views (its database keeps the earlier abstract) at 10 threads: repair as in top_eco_3; 1642 nets rerouted; 5255 markers after the first route pass and 969 after the second; stopped in the third with DRT-1231 (a scan flop's SE pin without access point); no result
probe_clk_1,top,grt,n/a,n/a,n/a,n/a,n/a,n/a,20d5110,late clock arrival of each register at both corners on top_grt_2's global route: in_ready +73.4 / +60.8 ps and llr_valid +58.0 / +46.5 ps from the mean at SS / FF (the latest registers); gated and ungated registers share the mean; see runs/top_grt_3.rst section 3
probe_branch_1,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,e6fc57c,the output branch of flow/top/output_branch.tcl on top_route_3's clock tree stage: 3 stages put the control registers 7 ps before the mean at SS and 5 ps after it at FF
probe_gates_1,top,cts,43.7,n/a,n/a,n/a,n/a,n/a,28ff1b9,output-stage clock gates flattened to one level of BUFx24 and moved down the branch on top_grt_3's clock tree stage (placement parasitics): gate enable -35.6 to +43.7 ps at SS; gated registers +6.3 / +7.6 ps from the mean at SS / FF; leaf slew 27 to 32 ps
probe_gates_2,top,grt,46.3,n/a,n/a,0,n/a,n/a,28ff1b9,the ECO stage's part of the same change on top_grt_3's global route (new nets unestimated): gate enable +46.3 ps; one branch stage added brings the control registers from -35.9 to -14.4 ps at SS; their setup then -9.4 ps (in_ready) and -23.5 ps (llr_valid) with global route's hold buffers on llr_ready
top_cts_test_1,top,cts,3.5,0.0,2.3,n/a,n/a,n/a,28ff1b9,the clock tree stage of commit 28ff1b9 on top_place_8 (1 thread; a folder of its own): output branch of 5 stages and both gates flattened and moved to its second stage; control registers 795.7 / 507.7 ps and gated registers 805.4 / 514.2 ps against means 802.5 / 508.5 ps at SS / FF; setup +3.5 ps and hold +2.3 ps with no failing endpoint (top_grt_3's clock tree stage: -27.2 and -2.8 ps)
ci_d552113,ci,ci,n/a,n/a,n/a,n/a,n/a,n/a,d552113,dry run of .ci/run on a clean worktree with an empty HOME: rc 0 in 3215 s at nice 10 beside the top's detailed route
top_route_4,top,route,-46.4,-2571.5,-9.2,0,0,8362.3,e6fc57c,detailed route of top_grt_3 in 8 passes (22486 4375 3602 188 10 2 2 0; 1 h 59 min at 14 threads; 20.6 GB); antenna 0; worst setup across the crossbar and in the smoother; no llr_ready path among the worst
top_eco_5,top,eco,0.0,n/a,5.1,0,852,n/a,d552113,flow/top/eco.tcl on top_route_4 at 14 threads: output gates flattened and moved to the branch's second stage; control registers 756.0 / 488.1 ps against means 756.5 / 480.2 ps at SS / FF; repair estimates setup 215 endpoints to +0.04 ps and hold 15 endpoints to +5.1 ps (17 buffers); 474 nets rerouted with no overflow; 4080 markers after the first route pass and 852 after the second; stopped in the third with DRT-1231 (SE pin of u_smoother.piece_mh_i[13] without access point); no result
top_eco_6,top,final,-17.1,-204.5,3.3,0,0,8364.0,010b3c6,flow/top/eco.tcl on top_route_4 at 14 threads with every signal net routed again from its guide: repair as in top_eco_5; 0 markers after 8 passes (22740 4566 3824 250 46 1 1 0; 1 h 58 min; 24.5 GB); setup -17.1 ps at SS over 48 endpoints (all of the worst in the smoother); hold +4.5 ps at FF (+3.3 after fill); finish and GDS merged with mapbank_route_5; see runs/top_eco_6.rst
top_finish_1,top,final,0.2,0.0,3.3,0,0,8364.0,ded81e5,finish stage with the threshold swap of flow/common/vt_swap.tcl on the ECO database of top_eco_6 (1 thread; a build folder of its own): 153 cells to SLVT (81 LVT and 72 RVT) and none undone for hold; setup +0.2 ps at SS and hold +3.3 ps at FF on the extracted parasitics; GDS merged with mapbank_route_5; see runs/top_eco_6.rst section 7
top_finish_2,top,final,0.2,0.0,4.5,0,0,8364.0,7254f8a,finish stage of commit 7254f8a on the ECO database of top_eco_6 (1 thread; a build folder of its own): setup swap as in top_finish_1 (153 cells); 68 drivers of slews over 300 ps at SS to SLVT; 11 cells on hold paths at FF under 8 ps to a slower flavour (1 undone for setup); setup +0.2 ps at SS and hold +4.5 ps at FF; GDS; see runs/top_eco_6.rst section 8
checks_3,both,checks,0.2,0.0,-65.9,n/a,n/a,n/a,f9e0499,"flat timing of the top of top_finish_1 with 8 routed partitions of mapbank_route_5: setup met in both modes at SS and FF; hold -65.9 ps at SS (325 endpoints) and -34.5 ps at FF (121) in func, worst from the partitions lkr_entry registers to the lane stations; boundary clocks 40 to 100 ps apart at SS; project 8 of 42 targets; scan-sim-mapbank 2 of 2 and scan-sim-top 17 of 17 chains; see runs/checks_3.rst"
signoff_top_4,top,signoff,0.2,0.0,3.0,n/a,n/a,8364.0,7254f8a,"signoff --only slack,electrical on top_finish_2 (3 threads): slack 30 of 30 items (setup +0.235 ps, hold +2.99 ps); electrical 7 of 13: 6 pins over 320 ps at SS (worst 336.8 ps at _44306_/A), 3 at TT and FF, in both modes; rows in tb/pending read OPEN; see runs/signoff_top_3.rst section 5"
probe_flat_clk_2,both,checks,n/a,n/a,-65.9,n/a,n/a,n/a,f9e0499,flat session of func SS on the inputs of checks_3 with the worst hold path reported clock-expanded: the partition tree takes 281 ps from its pin to the lkr_entry register (view 270 to 354 ps); the top clocks the partition pins at about 297 ps early and its stations at 761.9 ps late; the gap lies in the top tree balance; see runs/checks_3.rst section 3
signoff_top_3,top,signoff,0.2,0.0,-0.9,n/a,0,8364.0,f9e0499,"full signoff run on top_finish_1 at -j 11 (2 h 13 min): SIGNOFF FAIL with 27 checks passed (drc on 872 windows, lvs, ir 1.02% and 0.98%, equiv, rtl, macros, clocks, crossings, gatesim, routing, levels); slack: hold -0.9 ps at FF at pilot_data[13]; electrical: 5 pins over 320 ps at SS (worst 341.8 ps); power 263.4 mW; see runs/signoff_top_3.rst"
probe_view_arc_1,mapbank,views,n/a,n/a,n/a,n/a,n/a,n/a,9a7c27d,"partition session at SS on mapbank_route_5 as the views stage loads it: lkr_entry[0] leaves its inverter at 373.0 ps and reaches the pin 92.8 ps later over a 31.1 fF net, a wire that the flat sessions of checks_3 had lost; see runs/checks_4.rst section 1"
checks_4,both,checks,0.2,0.0,-36.3,n/a,n/a,n/a,9a7c27d,"flat timing with each partition's half of a boundary net joined to the top's (merge_spef.py), on the top of top_finish_2 and 8 partitions of mapbank_route_5: setup met; hold -36.3 ps at SS (297 endpoints) and -14.1 ps at FF (97) in func, at the pilot_data inputs and the partitions' outputs into the stations; boundary clocks up to 99.7 ps from the mean; project 9 of 42 targets; see runs/checks_4.rst"
signoff_top_5,top,signoff,0.2,0.0,3.0,n/a,0,n/a,8bf781a,"signoff run sdm_top in full with --record on top_finish_2: SIGNOFF OPEN, 28 passed; electrical open on the 6 slew rows of tb/pending (worst 336.8 ps at SS); slack 30 of 30, hold +3.0 ps at FF and +10.9 at SS; drc 258 rules, 10864 s; ir 1.02% VDD and 0.98% VSS; 3 h 1 min at -j 10; see runs/signoff_top_5.rst"
top_grt_4,top,grt,2.1,0.0,3.7,0,n/a,8280.8,e8a5c56,"clock tree balanced to the partitions' register mean (296.0 ps SS, 191.1 ps FF) on top_finish_2's placement: clock tree stage setup +2.1 ps, hold +4.4 ps, 5353 hold buffers (6099 before); global route no overflow, setup +2.1 ps, hold +3.7 ps; partitions 31.1 ps before the top's registers at SS and 4.5 ps after at FF (103.1 and 39.3 ps before); see runs/top_grt_4.rst"
ci_2076808,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,2076808,".ci/run on a clean worktree with an empty HOME: rc 0 in 1461 s, test-merge-spef 7 of 7; see runs/ci_2076808.rst"
checks_5,both,checks,2.1,0.0,-15.5,n/a,n/a,n/a,7a67379,"flat timing on the clock tree stage of top_grt_4 (top parasitics estimated with the SDC's clocks on M5, partition extracted, clocks propagated; not sign-off figures): setup met; hold -15.5 ps at SS and -7.4 ps at FF on 29 lkr_entry endpoints, inputs met; boundary clocks 65.3 ps at SS (FAIL), 46.2 ps at FF (PASS); project 12 of 42; see runs/top_grt_4.rst section 4"
ci_b12612c,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,b12612c,".ci/run on a clean worktree with an empty HOME: rc 0 in 925 s, test-merge-spef 8 of 8; see runs/ci_b12612c.rst"
views_early_1,sdm_mapbank,views,n/a,n/a,n/a,n/a,n/a,n/a,9c6d619,"views of mapbank_route_5 with early rows and early copies, SDC still with its 5 fF output load (flow before 9c6d619s SDC change): clk-to-output arcs moved 15.0 to 36.6 ps at SS; see runs/views_early.rst"
views_early_2,sdm_mapbank,views,n/a,n/a,n/a,n/a,n/a,n/a,9c6d619,"views of mapbank_route_5 without port driver and load, with early copies: lkr_entry[62] earliest 355.1 ps at SS (381.1 with the load); early shifts 15.0 to 36.6 ps at SS, 8.4 to 21.0 ps at FF; rows against view within 0.001 ps; see runs/views_early.rst"
probe_early_top,top,grt,2.1,n/a,-4.25,n/a,n/a,n/a,9c6d619,"global route stage of top_grt_4 re-timed with the early views of views_early_1: hold -4.2 ps at SS (1 endpoint), -4.25 ps at FF (2), all return_entry paths; see runs/views_early.rst section 4"
ci_93beefd,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,93beefd,".ci/run on a clean worktree with an empty HOME, beside a detailed route: rc 0 in 1231 s, test-early-view 11 of 11; see runs/ci_93beefd.rst"
top_route_5,top,route,-49.7,-1778.7,-7.3,0,0,n/a,e8a5c56,"detailed route of the top_grt_4 build at 14 threads in 2 h 12 min: 0 markers, 0 antenna; stage report on extracted parasitics with the views of mapbank_route_5; see runs/top_route_5.rst"
top_eco_7,top,eco,-8.3,-141.6,-12.8,0,0,8298.6,9c6d619,"ECO on the views of views_early_2 (no port load, early copies for min delays): 118 slew buffers, 106 setup resizes, 67 hold buffers (worst -22.3 ps on lkr_entry paths before); every net routed again from its guide, 0 markers, 2 h 7 min; hold -12.8 ps at FF on 3 scan paths; see runs/top_route_5.rst"
top_finish_3,top,finish,0.3,0.0,-12.8,n/a,0,n/a,9c6d619,"finish of top_eco_7: 108 setup, 65 slew and 10 hold swaps; setup +0.3 ps at SS; hold -12.8 ps at FF on 3 scan paths QN straight to SI; GDS; picture runs/top_finish_3.png; see runs/top_route_5.rst"
checks_6,both,checks,-11.06,-151.67,-12.85,n/a,n/a,n/a,7d9cc51,"flat timing on top_eco_7 and mapbank_route_5, extracted, clocks propagated: partition outputs meet hold (+14.25 ps at SS); func SS setup -11.06 ps (52) and hold -7.95 ps (3 scan paths); func FF hold -12.85 ps over 39 (3 scan paths, 36 partition inputs, worst -6.9 ps); shift met; project 10 of 42; scan 17 of 17 chains; see runs/top_route_5.rst section 6"
probe_in41,sdm_mapbank,probe,n/a,n/a,n/a,n/a,n/a,n/a,9c6d619,"partition alone at FF: derates add 11.9 ps to the hold requirement of dsp_cell[41] (capture clock 190.03 to 199.53 ps, path from the pin 47.41 to 45.03 ps), which the views leave out; see runs/top_route_5.rst section 6"
signoff_top_6,top,signoff,0.25,n/a,-12.8,n/a,n/a,n/a,7d9cc51,"signoff --only parasitics,slack,electrical on top_finish_3 (no sign-off): setup met everywhere; hold fails on 3 scan paths (-7.95 SS, -12.8 FF) in both modes; slew 4 pins at SS, worst 354.0 ps; see runs/top_route_5.rst section 7"
checks_7,both,checks,-3.23,n/a,-12.85,n/a,n/a,n/a,7d9cc51,"flat timing on top_finish_3 and mapbank_route_5: func SS setup -3.23 ps on 2 llr_ready input paths, hold -7.95 ps (3 scan paths); func FF hold -12.85 ps over 39; shift met; project 10 of 42; see runs/top_route_5.rst section 6"
views_derate_1,sdm_mapbank,views,n/a,n/a,n/a,n/a,n/a,n/a,54c9945,"views of mapbank_route_5 with derated input checks (slack with and without the SDC's derates from the ideal clock edge): hold checks raised 18.1 to 28.4 ps at SS, 13.8 to 20.6 at TT, 11.3 to 16.3 at FF; setup 13.2 to 27.8, 9.8 to 20.2, 7.9 to 15.9; dsp_cell[41] hold +11.8 ps at FF; early copies as views_early_2; see runs/top_fix_1.rst"
shift_icg_1,top,probe,n/a,n/a,n/a,n/a,n/a,n/a,e8b5978,"flat shift session at FF on top_finish_3 with the SDC's shift values: return_hit[6] SI has no path and its launch register no rising clock arrival; all 362 clock gates have SE at 1; see runs/top_fix_1.rst"
shift_icg_2,top,probe,n/a,n/a,n/a,n/a,n/a,n/a,e8b5978,"as shift_icg_1 with test_mode free: the launch register still has no rising clock arrival (SE is scan_en or test_mode); see runs/top_fix_1.rst"
shift_icg_3,top,probe,n/a,n/a,n/a,n/a,n/a,n/a,e8b5978,"as shift_icg_1 with scan_en and test_mode free: 0 of 77109 registers without a rising clock arrival; return_hit[6] SI hold -12.85 ps; see runs/top_fix_1.rst"
shift_icg_4,top,probe,n/a,n/a,n/a,n/a,n/a,n/a,e8b5978,"as shift_icg_1, counted: 10768 of 77109 registers without a rising clock arrival; see runs/top_fix_1.rst"
top_fix_1,top,fix,-11.0,-163.7,1.6,0,0,8306.2,e8b5978,"fix stage on top_eco_7's database and extracted wires with the views of views_derate_1: 17 slew buffers in 49 nets, 73 and 2 hold buffers at endpoint pins (3 scan SI pins and partition inputs among them), 144 nets changed; every net routed again from its guide, 0 markers, 2 h 18 min at 14 threads; see runs/top_fix_1.rst"
top_finish_4,top,finish,-1.7,-2.8,1.6,n/a,0,n/a,e8b5978,"finish of top_fix_1: 132 setup, 65 slew and 2 hold swaps; setup -1.7 ps at SS on 2 smoother paths whose cells are all SLVT; hold +1.6 ps at FF; GDS; picture runs/top_finish_4.png; see runs/top_fix_1.rst"
checks_8,both,checks,-1.7,-2.8,-3.2,n/a,n/a,n/a,3a13e84,"flat timing on top_finish_4 and mapbank_route_5, shift sessions with scan_en and test_mode free and every register clocked: func SS setup -1.7 ps (2), hold +16.3 ps; func FF hold -3.2 ps over 20 (lke_entry into u_part0); shift as func; project 8 of 42; see runs/top_fix_1.rst"
test_flat_1,both,test,n/a,n/a,n/a,n/a,n/a,n/a,3a13e84,"make test-checks-flat-timing on checks_7's run: 9 of 9 doctored inputs caught, among them a func session with scan_en held at 1 (registers without a rising clock arrival)"
clk_slew_1,sdm_mapbank,probe,n/a,n/a,n/a,n/a,n/a,n/a,7caab40,"partition alone at FF in the views session's conditions (derates, inputs from the ideal edge): a transition of 15 ps on clk raises the hold requirement of lke_entry[7] by 3.7 ps and 30 ps by 6.1 ps (dsp_cell[41] the same), where the views use a step; see runs/top_fix_1.rst section 5"
ci_61a4079,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,61a4079,".ci/run on a clean clone with an empty HOME, beside sign-off's drc: rc 0 in 1284 s, test-early-view with test_derate_checks 13 of 13"
ci_3a13e84,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,3a13e84,".ci/run on a clean clone with an empty HOME, beside the top's finish stage: rc 0 in 907 s"
signoff_top_7,top,signoff,-1.7,-2.8,1.6,n/a,n/a,8306.2,3a13e84,"full signoff run at -j 11 on top_finish_4 (top's pending rows taken out in its worktree), 2 h 19 min: SIGNOFF FAIL, 27 passed; slack fails setup/func/SS -1.7 ps on 2 smoother paths, hold met at every corner in both modes; electrical fails slew on 4 pins at SS (354.0 ps at feed_pwdata_2023123/A); drc on 872 of 4356 windows, lvs, routing, ir (1.01% VDD, 0.98% VSS) pass; see runs/top_fix_1.rst section 7"
signoff_top_8,top,signoff,-1.7,n/a,1.6,n/a,n/a,n/a,a18106a,"signoff --only parasitics,slack,electrical on top_finish_4 with the committed tb/pending rows, 8 min 39 s: slack and electrical OPEN, parasitics PASS (SIGNOFF PARTIAL); see runs/top_fix_1.rst section 7"
checks_9,both,checks,-1.7,-2.8,-3.2,n/a,n/a,n/a,f262755,"clock slew and flat timing on top_finish_4 and mapbank_route_5 (checks_8's views and SPEFs reused): 302 clock pins over the SDCs' 60 ps; top worst 141.4 ps at SS and 142.7 ps at FF at leaf buffer inputs, 172 over 60 ps, 33 over 80 and 11 over 100 at SS; partition worst 104.2 ps at u_part0's clock port buffer, 128 SRAM clock gate outputs at 68.5 to 70.6 ps at SS; signoff-scripts FAIL (flat timing, project, clock slew fail, both scan simulations pass); see runs/checks_9.rst"
test_clock_slew_1,both,test,n/a,n/a,n/a,n/a,n/a,n/a,f262755,"make test-checks-clock-slew on checks_9's run: 16 of 16, the control at 30 ps passes and no limit in either SDC, a pin over at either level, a limit on pclk alone, an empty or short pin list and an unreached pin fail"
test_flat_2,both,test,n/a,n/a,n/a,n/a,n/a,n/a,f262755,"make test-checks-flat-timing on checks_9's run: 13 of 13, the control with positive slack passes and negative setup at SS in func, negative hold at FF in shift, estimated parasitics and ideal clocks fail without a switch"
views_port_1,sdm_mapbank,views,n/a,n/a,n/a,n/a,n/a,n/a,5cbe965,"views of mapbank_route_5 with the views script of 5cbe965 and the SDC of fa20ee1 (30 ps clk edge): insertion is the mean of the 460 port registers without derates, 313.6 ps at SS (-25.5 to +19.1 ps), 243.4 ps at TT, 203.6 ps at FF; the view of views_derate_1 gave all registers' mean, 296.0 ps at SS"
mapbank_cts_7,sdm_mapbank,grt,n/a,n/a,n/a,n/a,n/a,n/a,fa20ee1,"partition clock tree from mapbank_route_5's placement with retap until no branch moves (6 passes) and the SRAM branch buffer sized (SRAMs 7.7 ps from the mean): clock tree stage passes; global route stage fails its clock slew check, 4 clock gates of u_wbuf at 63.2 to 63.7 ps on one buffer of the tree's second level"
mapbank_cts_8,sdm_mapbank,cts,n/a,n/a,n/a,n/a,n/a,n/a,5cbe965,"as mapbank_cts_7 (the working copy before 8e1005c) with every branch's taps limited to 50 um: the SRAM branch stayed two levels low and its SRAMs came 75 to 110 ps after the register mean; clock tree stage fails"
mapbank_cts_9,sdm_mapbank,grt,n/a,n/a,n/a,n/a,n/a,n/a,e4d6ee2,"taps within 50 um, the SRAM branch within 250 um, slew guard at 50 ps (2 tree buffers sized up): clock tree stage passes; global route fails its clock slew check at 60.2 to 61.1 ps on 3 u_wbuf gates"
top_tree_1,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,5cbe965,"top clock tree trial on top_i's placement and the views of views_port_1: partitions off the tree, gates plain sinks moved up (8 passes, register mean 601 ps at SS), the partitions' branch built by a second clock_tree_synthesis: stopped with CTS-0065"
top_tree_2,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,5cbe965,"as top_tree_1 with the partitions' H-tree branch built by script and 8 pad stages on the register side: copies within 1.7 ps of each other, 5.3 to 6.7 ps before the register mean at SS and 7.1 to 8.4 ps after at FF, 13 ps edge at the clk pins; register mean 790 ps at SS, register skew 204 ps; output stage 55 ps late"
probe_tree_1,top,probe,n/a,n/a,n/a,n/a,n/a,n/a,3b4fdd9,"register path of the top's tree on a buffered trunk: port buffer 35.9 ps, 4 trunk stages of BUFx16f 82 um apart to 214.1 ps, 8 tree levels of about 35 ps, an ICGx1 in RVT of 79 ps, 2 levels below it; the H-tree's path to a register beside the root runs out 130 um and back"
top_tree_3,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,8c6d251,"top clock tree stage from top_k's placement (repair by length and the SDC's 320 ps on every pin: 544 slew and 156 long-wire repairs, 1,363 buffers): copies balanced, output stage 64 to 223 ps late behind gates that found no early tap; stopped"
top_tree_4,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,c9a57c6,"as top_tree_3 with the output stage on a run of its own: the run's pad check stopped the stage on the output stage's sinks 15.1 ps after the mean"
top_tree_5,top,cts,4.7,0.0,7.6,n/a,n/a,8207.5,4c01287,"top clock tree stage on top_k's placement (repair by length and the 320 ps limit on every pin) with the views of views_port_1: trunk to the centre, partition H-tree, gates within 150 um, 5 pad stages; copies 5.6 to 7.7 ps after the register mean at SS and 22.0 to 23.9 ps at FF, 12.5 ps edges at the clk pins; register skew 134.5 ps at SS, 105.4 at FF; 4,508 hold buffers (5,353 on top_h's tree); setup +4.7 ps, hold +7.6 ps"
checks_10,both,checks,-92.9,-21052.5,-84.5,n/a,n/a,n/a,4c01287,"flat func sessions on top_tree_5's tree before timing repair (top estimated, partition of mapbank_route_5 extracted, clocks propagated): copies' port registers 722.9 to 724.9 ps against stations' means 710.9 to 726.6 ps at SS; worst copy 65.3 ps at SS (3 of 8 within 47 ps) and 48.7 ps at FF (7 of 8); see runs/clock_tree.rst"
top_tree_6,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,799d856,"as top_tree_5 with each gate's subtree one level of BUFx24, stopped after the tree: register skew 113.8 ps at SS and 96.3 ps at FF; copies' clk pins 12.4 to 13.0 ps edges"
checks_11,both,checks,n/a,n/a,n/a,n/a,n/a,n/a,799d856,"flat func SS session on top_tree_6's tree (as checks_10): copies meet their stations' mean within 1.4 to 13.1 ps; stations -56.1 to +51.4 ps around each copy's mean; worst copy 56.1 ps, 4 of 8 within 47 ps; 180 top clock pins over 60 ps (leaf buffer inputs up to 189.5 ps, moved gates up to 190.5 ps, BUFx24 below an ICGx5 up to 218.2 ps); see runs/clock_tree.rst"
edge_check_1,top,probe,n/a,n/a,n/a,n/a,n/a,n/a,799d856,"the clock tree stage's check of the partitions' clk edge on top_tree_6's tree with the budget doctored to 5 ps: fails on u_part0 at 13.0 ps, as it must"
ci_1a9a796,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,1a9a796,".ci/run on a clean clone with an empty HOME: every group passes (model, cases, four-state run, test-handoff, test-early-view, signoff lock/design/bench/coverage/mutants at both levels, the partition's flow to placement with its stage and floorplan checks, signoff --early at both levels) in 23 min 14 s"
top_tree_7,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,3c6b47d,"as top_tree_6 with ICGx8DC gates moved within 80 um, partition branch stages every 80 um and a pclk trunk, stopped after the tree: register skew 122.5 ps at SS and 109.3 ps at FF; copies' clk pins 10.6 ps edges; insertion 841.7 ps at SS"
checks_12,both,checks,n/a,n/a,n/a,n/a,n/a,n/a,3c6b47d,"flat func SS session on top_tree_7's tree (as checks_11): worst copy 60.3 ps (u_part3), 4 of 8 within 47 ps and 2 more at 47.5 and 47.6; 294 top clock pins over 60 ps (234 leaf buffer inputs up to 150.6 ps, 39 gate inputs, 8 BUFx24 inputs up to 196.5 ps); see runs/clock_tree.rst"
mapbank_j,sdm_mapbank,final,11.4,0.0,6.6,0,0,n/a,78d0307,"partition from mapbank_route_5's placement with the clock stages of fa20ee1 to 78d0307 (SDC clock limits and 30 ps clk edge, retap until stable within reach, SRAM gates ICGx8DC, slew guard): clock tree and global route stages pass their 60 ps check at every pin; route 0 markers in 78 min at 10 threads, ECO 58 min; setup +11.4 ps at SS, hold +6.6 ps at FF and +25.6 ps at SS; skew 96.2 ps at SS; 65,268 cells; SLVT 18.7%; utilization 54.4%; see runs/clock_tree.rst"
probe_smoother_1,top,probe,n/a,n/a,n/a,n/a,n/a,n/a,1a9a796,"the 2 smoother paths of signoff_top_7 on top_finish_4's database: all 29 cells of the path within 16 x 16 um, the capture clock 80 ps before the launch clock on another branch of the tree from its second level; see runs/smoother_path.rst"
top_fix_test_1,top,fix,n/a,n/a,n/a,n/a,n/a,n/a,3c6b47d,"fix stage of 3c6b47d (incremental route) on top_i's ECO database with the views of mapbank_ir6, 10 threads: repair by length and slew at every pin, 73 and 2 hold buffers, 711 changed nets and 12,319 nets of cells within 2 um of them without wires, incremental global route no overflow; the detailed route's first pass reached 30% (5,903 markers) in 12 minutes, as slow as a full route's, and was stopped for the session's end; not measured"
mapbank_j_views,sdm_mapbank,views,n/a,n/a,n/a,n/a,n/a,n/a,fee9064,"views of mapbank_j: port-register insertion 315.1 ps at SS (-25.9 to +16.8), 244.6 ps at TT, 204.6 ps at FF; finish stage checks pass (SRAM clocks within 50 ps of the register mean, every clock pin within 60 ps); GDS merged"
signoff_mapbank_4,sdm_mapbank,signoff,11.4,n/a,6.6,n/a,n/a,n/a,1c064b0,"signoff --only parasitics,slack,electrical,clocks on mapbank_j with the SDC of fa20ee1 (60 ps clock-path limit, 30 ps clk edge), 13 min at -j 8: all four PASS (SIGNOFF PARTIAL); setup +11.4 ps, hold +6.6 ps; electrical 13 of 13 with the clock limit; port skew 25.8 ps, clock skew 45.9 ps, clock-pin slew 38.7 ps at TT"
handoff_1,both,handoff,n/a,n/a,n/a,n/a,n/a,n/a,7cd2789,"make handoff on top_finish_4 and mapbank_route_5 (flat sessions of checks_8) at -j2: 31 views and FILES.txt in 6 min 36 s, GDS checks pass with fakeram_256x64 allowed as a black box (the kit has no layout for it), port budget table with 165 copy delays outside their budgets; test-handoff 11 of 11 and 7 of 7 with doctored inputs failing"
test_stamps_1,both,test,n/a,n/a,n/a,n/a,n/a,n/a,8c92e7d,"make test-stage-stamps on empty stage outputs: 11 of 11, a touched checkout redoes no stage, a changed script or view redoes its stage and the later ones; doctored makefiles (a dated prerequisite, stamps without +) fail"
guard_test_1,top,probe,n/a,n/a,n/a,n/a,n/a,n/a,dbf841b,"clock slew guard (sizing and splits at the middle of each half) on top_tree_7's tree (top_k3, 5_cts_tree, placement estimate): stopped on a buffer with an unconnected output; fixed in 9963ee4"
guard_test_2,top,probe,n/a,n/a,n/a,n/a,n/a,n/a,9963ee4+uncommitted,"clock slew guard on top_k3's tree, 10 rounds: 43 buffers over 45 ps before, 9 left after, up to 176.8 ps at the tree builder's top levels, since copies at the middle of their halves lengthened their input nets"
guard_test_3,top,probe,n/a,n/a,n/a,n/a,n/a,n/a,9963ee4+uncommitted,"clock slew guard with copies a quarter of the way to their halves: 43 over 45 ps before, 3 left after 10 rounds, all with one load (82.0 ps worst)"
guard_test_4,top,probe,n/a,n/a,n/a,n/a,n/a,n/a,0fde236,"clock slew guard with a repeater on single-load wires (the committed guard): 43 over 45 ps before, 0 left after 10 rounds"
signoff_mapbank_5,sdm_mapbank,signoff,11.4,0.0,6.6,n/a,0,9071.9,710208b,"full signoff run on mapbank_j at -j 4 (73 min): SIGNOFF PASS with 29 checks passed; hold +25.6 ps at SS; IR 0.28%; power 30.22 mW; clock-pin slew 38.7 ps; see runs/signoff_mapbank_5.rst"
top_tree_8,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,0fde236,"top_l's clock tree stage (top_k's global placement, repair and detailed placement again on mapbank_j's views) with the clock slew guard: 0 buffers over 45 ps after 10 rounds; copies balanced at SS to +11.5 ps, +19.5 ps at FF; tree kept as top_la"
checks_13,top,flat,n/a,n/a,n/a,n/a,n/a,n/a,0fde236,"flat func SS on top_tree_8 (placement estimate, mapbank_j extracted, clocks propagated): 0 clock pins over 60 ps (top 44.9 ps, partition 46.0 ps); boundary worst 87.0 ps (u_part0, two dispatch gates out of reach of their taps), 6 of 8 copies within 47 ps"
top_tree_9,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,811ef6a,"as top_tree_8 with the copies balanced on the mean of their SS and FF offsets: -11.9 ps at SS, +5.3 ps at FF; tree kept as top_lb, not checked flat"
top_tree_10,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,03c7f90,"every gate chooses among all ungated clk buffers within 80 um: 80 of 112 gates still moved in the eighth pass; stopped"
top_tree_11,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,8db46f7,"only gates out of reach of their tap (2) choose nearby buffers, each gate moves at most twice: settled in 6 passes; guard 0 left; copies -9.0 ps at SS, +6.3 ps at FF; tree kept as top_lc"
checks_14,top,flat,n/a,n/a,n/a,n/a,n/a,n/a,8db46f7,"flat func SS and FF on top_tree_11: 0 clock pins over 60 ps at SS and FF (top 44.4 ps, partition 46.0 ps); boundary worst 62.1 ps at SS (u_part4, 288 result registers of one station), 7 of 8 copies within 47 ps at SS and 8 of 8 at FF (worst 39.7 ps); see runs/clock_tree.rst section 10"
top_tree_12,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,7d6dc41,"tree-only probe on top_l's placement: a far pass lets gates over 15 ps from the mean take any nearby ungated buffer; 54 gates were outside the window and about 50 moved in each of three passes; stopped"
top_tree_13,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,acb3713,"tree-only probe on top_l's placement: the far pass takes gates over 30 ps from the mean, each once: 29, 3 and 1 gates outside, 28, 2 and 0 moved; copies -7.3 ps at SS, +6.5 ps at FF; tree kept as top_le"
checks_15,top,flat,n/a,n/a,n/a,n/a,n/a,n/a,acb3713,"flat func SS and FF on top_tree_13 (placement estimate at the top, mapbank_j extracted, clocks propagated): all 8 copies within 47 ps (worst 44.7 ps at SS on u_part3, 28.8 ps at FF); 0 clock pins over 60 ps at SS and FF (top 45.0 ps); see runs/clock_tree.rst section 10"
top_l,top,grt,-14.9,-19.4,3.3,0,n/a,8347.1,0c9a26c,"top on mapbank_j's views: top_k's global placement, repair and detailed placement again, top_tree_11's clock tree stage (4,794 hold buffers, setup -11.1 ps), global route with no overflow in 57 min; worst setup from llr_ready into u_output_skid (output stage clocked at 703 ps); stopped before detailed route"
clean_s13,sdm_mapbank,views,11.4,0.0,6.6,n/a,0,9071.9,0fde236,"partition from a fresh clone of 0fde236 with an empty build folder, synthesis to views and GDS (3 h 8 min of stages, 4 then 10 threads): final DEF, netlist and slow view byte for byte those of mapbank_j; see runs/signoff_mapbank_5.rst section 3"
signoff_mapbank_6,sdm_mapbank,signoff,11.4,0.0,6.6,n/a,0,9071.9,96551f9,"full signoff run on the clean build of clean_s13 (its own files, byte for byte mapbank_j) at -j 4, 77 min: SIGNOFF PASS with 29 checks passed"
ci_2213dcd,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,2213dcd,".ci/run on a clean clone with an empty HOME, beside a partition sign-off, a top clock tree stage and a top route test: rc 0 in 1700 s (a first try failed when a stopped run still wrote into the same folder)"
top_fix_test_2,top,fix,n/a,n/a,n/a,0,7935,n/a,2274fa3,"incremental fix stage on top_i's ECO database with only abutting cells' nets along: 711 changed and 679 neighbour nets (12,319 at 2 um in top_fix_test_1); the router's first pass took 69 min at 8 threads beside other runs (6 h 49 min of CPU, 7,935 markers), where the full route's took 37 min at 14 threads (7 h 04 min of CPU, 22,397 markers) in top_i; the pass works every region whatever the number of unrouted nets; stopped in the second pass for the session's end; see runs/top_fix_test_2.rst"
clean_s13_top,top,cts,-123.0,-262.1,7.9,n/a,n/a,8290.4,96551f9,"top from a fresh clone on the clean partition, synthesis through the clock tree stage (stages 141, 36, 74, 763, 221, 71 and 4,138 s at 8 threads): guard 0 left, copies -15 ps at SS and +9 ps at FF, 4,933 hold buffers; setup -123.0 ps at SS on 3 paths from llr_ready into u_output_skid, whose control registers are clocked at 748.6 ps against the 863.7 ps mean (780.6 ps in top_l); pclk registers spread 135.1 ps at SS; continues at global route"
checks_16,top,flat,n/a,n/a,n/a,n/a,n/a,n/a,96551f9,"flat func SS on the clean top's clock tree (clean_s13_top, 5_cts_tree, placement estimate, the byte-identical partition of mapbank_j): 6 of 8 copies within 47 ps (u_part3 52.1, u_part7 66.5); 11 clock pins over 60 ps, all on the output stage's skid gate, whose net took the guard's split copies of its own buffers (up to 92.8 ps)"
top_tree_14,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"tree-only probe on clean_s13_top's placement, on changes committed in 9ce1658 (output branch grown to the register mean, stems at the middle of their runs): control registers 869.1 ps against the 864.6 ps mean at SS (748.6 against 863.7 in clean_s13_top); skid gate net still 54.0 ps at 3 loads; out gate's registers 41 ps after the mean with taps taken before the guard; llr_ready into llr_valid -85.3 ps at SS before repair"
top_tree_15,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"as top_tree_14 with stems near the gate and the output guard run before the taps: the guard split the output run up to the trunk's end (86.7 ps at its loads after the first guard); control registers found 140 to 170 um west of the llr_ready port; station 7's dispatch gate 67 ps after the mean with no early buffer within 80 um"
checks_17,top,flat,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"flat func SS on top_tree_15 (placement estimate at the top, mapbank_j extracted): 0 clock pins over 60 ps (the skid gate's stems 27 ps); 6 of 8 copies within 47 ps (u_part3 52.0, u_part7 66.4 from dispatch gate registers)"
top_tree_16,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,9ce1658,"tree-only probe of 9ce1658's clock tree on the 96551f9 placement: output guard after the taps and the taps again; out gate's registers 42 ps after the mean after the second guard, with the control registers 140 um from the gate on that placement"
top_tree_17,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"tree-only probe on the 9ce1658 placement with a first version of gate feeds (source on either side of the tap): 25 gates fed, 4 left 50 to 57 ps from the mean"
checks_18,top,flat,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"flat func SS on top_tree_17: 0 clock pins over 60 ps; 3 of 8 copies within 47 ps, worst 70.0 ps (u_part3, station 3's dispatch gate)"
top_tree_18,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"as top_tree_17 with runs built again on their measured stage delays: 7 of 25 fed gates still 41 to 77 ps from the mean; stopped"
top_tree_19,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,ac95530,"tree-only probe on the 9ce1658 placement: gate feeds from the latest source not past the tap, late runs built again, pads: 24 gates fed, 3 built again, none outside 30 ps; output stage control 841.7, out gate 857.9, skid gate 861.8 against the 849.1 ps mean at SS"
checks_19,top,flat,n/a,n/a,n/a,n/a,n/a,n/a,ac95530,"flat func SS and FF on top_tree_19: 0 clock pins over 60 ps; at FF all 8 copies within 30 ps (worst 29.8 ps); at SS 7 of 8 copies within 47 ps, u_part1 at 49.1 ps (one result register); the top's side about 20 ps after the partitions' on five copies"
top_tree_20,top,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"as top_tree_19 (ac95530) with a 20 ps gate window: 34 gates fed, 13 built again, 1 left outside 20 ps"
checks_20,top,flat,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"flat func SS on top_tree_20: 6 of 8 copies within 47 ps, u_part1 53.7 and u_part2 49.5 ps, worse than checks_19 with the 30 ps window, since the ungated registers then spread from 747 ps; the window stays at 30 ps"
clean_s14_top,top,grt,-9.9,-16.9,-10.6,0,n/a,8554.4,9ce1658,"clean_s13's clone pulled to 9ce1658: repair (llr_ready's 2 registers and 5 cells moved to the port), detail, clock tree (3,599 s, setup +3.7 ps at SS, hold -12.5 ps at FF on llr_ready, 5,347 hold buffers) and global route (4,286 s at 8 threads, no overflow); setup -9.9 ps on 3 station paths, hold -10.6 ps on llr_ready into llr_valid; partitions' clock pins 43 ps before the register mean at SS; detailed route started at 14 threads"
shift_early_1,top,early,n/a,n/a,n/a,n/a,n/a,n/a,01721c5,"signoff --early on the synthesized top with scan_en and test_mode cut in shift (set_false_path) instead of held by case analysis: constrained fails, both inputs cut in every mode and pclk to clk paths to 114 clock gate SE pins without a bound; see runs/shift_timing.rst"
shift_early_2,top,early,n/a,n/a,n/a,n/a,n/a,n/a,ff87b59,"signoff --early on the synthesized top with scan_en and test_mode timed at their port budgets in shift: exceptions, sdc and constrained pass; the placed partition's early run then failed sdc on both ports at 30% in shift, since its shift entry takes 60%; see runs/shift_timing.rst"
shift_clocked_1,sdm_mapbank,probe,n/a,n/a,n/a,n/a,n/a,n/a,ff87b59,"flow/handoff/clocked.tcl on the placed partition in shift: 726 of 8444 registers without a rising clock arrival under the SDC of 788bccd (case analysis at 1), none under ff87b59's; see runs/shift_timing.rst"
shift_hold_1,sdm_mapbank,probe,n/a,n/a,-52.5,n/a,n/a,n/a,ff87b59,"shift session on the partition's clock tree stage (placement estimate) with the flow's hold repair still cutting scan_en: 0 of 8444 registers unclocked; hold -52.5 ps at SS and -35.8 ps at FF on 21 SE pins of u_lane.u_result fed straight from scan_en, clocked 73 ps after the port registers' mean; see runs/shift_timing.rst"
shift_hold_2,sdm_mapbank,probe,n/a,n/a,-22.9,n/a,n/a,n/a,f3b316d,"as shift_hold_1 with scan_en and test_mode timed in the hold repair (137 hold buffers): scan_en paths +7.9 ps at FF and +29.9 ps at SS; worst hold -22.9 ps at FF on input-port registers, as in func, left to the global route stage; see runs/shift_timing.rst"
shift_clocked_2,sdm_mapbank,probe,n/a,n/a,n/a,n/a,n/a,n/a,32b0e71,"hand-off shift SDC written by flow/handoff/constraints.tcl on mapbank_k's final database and read back by flow/handoff/clocked.tcl: from the SDCs of 788bccd (2 case analyses in the written file) 726 of 8444 registers without a rising clock arrival, fails; from 32b0e71's (none) all 8444 clocked; see runs/shift_timing.rst"
mapbank_k,sdm_mapbank,final,0.5,0.0,6.2,0,0,n/a,f3b316d,"partition from a fresh clone at 10 threads with hold repaired with scan_en and test_mode timed (synthesis 157 s, placement 124, clock tree 268, global route 650, route 2,044 with 0 violations, ECO 1,311, final 214, views 183): global route setup +5.2 ps, hold +10.0 ps at FF, shift hold +8.9 ps at both corners (placement and global-route estimates); ECO opened with hold 3.0 ps at FF with both controls free and 2 input and 2 output ports unbuffered, 65 new or resized cells; final setup +0.5 ps at SS, hold +6.2 ps at FF and +24.6 ps at SS, 0 DRC and antenna violations; see runs/shift_timing.rst"
shift_clocked_3,top,probe,n/a,n/a,n/a,n/a,n/a,n/a,32b0e71,"flow/handoff/clocked.tcl on the top's placed database (clean build of 32b0e71 on mapbank_k's views) in shift: 4960 of 9565 spine registers without a rising clock arrival under the SDC of 788bccd, none under 32b0e71's; see runs/shift_timing.rst"
signoff_mapbank_7,sdm_mapbank,signoff,0.5,0.0,6.8,n/a,0,9071.3,f3b316d,"full signoff run on mapbank_k at -j 4 (50 min): SIGNOFF FAIL, 27 checks pass, electrical fails port_buffers on test_mode, which meets logic beside the hold buffer that its newly timed path received (the ECO left both test controls out of its port-buffer pass); slack 36 of 36: func setup +0.5 ps at SS, hold +6.8 ps at FF and +24.6 ps at SS; shift setup +1,391.6 ps at SS, hold +6.8 ps at FF and +24.6 ps at SS; clock-pin slew 37.3 ps, port skew 28.5 ps, IR 0.28%, 30.22 mW; see runs/shift_timing.rst"
mapbank_k2,sdm_mapbank,views,0.5,0.0,6.2,0,0,9071.3,85bfafe,"mapbank_k taken again from its routed database with the ECO that buffers the test controls at their pins (ECO 1,241 s at 12 threads: 3 input and 2 output ports buffered, 66 new or resized cells, 71 nets rerouted, 119 then 0 violations; final 238 s, views 185 s): setup +0.5 ps at SS, hold +6.2 ps at FF and +24.6 ps at SS"
signoff_mapbank_8,sdm_mapbank,signoff,0.5,0.0,6.8,n/a,0,9071.3,85bfafe,"full signoff run on mapbank_k2 at -j 6 with --record (about 31 min): SIGNOFF PASS with 28 checks; func setup +0.5 ps at SS, hold +6.8 ps at FF and +24.6 ps at SS; shift setup +1,391.6 ps at SS, hold +6.8 ps at FF and +24.6 ps at SS; electrical 13 of 13; clock-pin slew 37.3 ps, port skew 28.5 ps, IR 0.28%, 30.22 mW; see runs/shift_timing.rst"
clean_s15_top,top,place,n/a,n/a,n/a,n/a,n/a,n/a,e16dd65,"top from a fresh clone on mapbank_k2's views at 8 threads (synthesis to repair: 77, 16, 33, 344 and 71 s): detailed placement failed with DPL-0036 on wire24248, a BUFx16f repeater of the repair stage at (358.9, 155.7) um inside u_part2; the same build on mapbank_k's views (before the test-control ECO) passed placement and its clock tree stage (2,088 s) and was stopped for the partition's ECO; with a 100 um detailed placement reach (e16dd65) the stage passed in 39 s and the clock tree stage (1,610 s at 12 threads, hold repaired with both test controls timed) gave setup -14.2 ps at SS and hold -13.8 ps at FF on 14 endpoints each in func, with 5,761 hold buffers; global route began"
shift_hold_3,sdm_mapbank,probe,n/a,n/a,8.9,n/a,n/a,n/a,f3b316d,"shift session on mapbank_k's global route stage (global-route estimate): worst hold +8.9 ps at FF and SS over all paths, scan_en to SE +9.0 ps at FF and +31.1 ps at SS; 0 of 8444 registers unclocked; see runs/shift_timing.rst"
