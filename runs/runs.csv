run,level,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC,area um2,record
S1,gru_slice,be39131,synthesis,,,,,,9322,runs/s1_slice_first_synthesis.rst
S2,gru_slice,be39131,detailed placement,+0.6,0,-7.8,,,9809,runs/s2_slice_placement.rst
T1,gru_top,311693f,detailed placement,-934.8 (trial slice views; spine register to register +130.7),-556183,-932.3 (trial views),,,5938 (spine cells),runs/t1_top_placement.rst
S3,gru_slice,417449a,clock tree (trial),-185.9,-17116,-370.6,,,,runs/t2_top_placement_cts_views.rst
T2,gru_top,417449a,detailed placement,+38.7,0,-46.9 (before the top's clock tree),,,5862 (spine cells),runs/t2_top_placement_cts_views.rst
S4,gru_slice,77d6550 + hooks of 3234698,clock tree,,,-55.0 (before repair),,,,runs/s4_slice_clock_tree.rst
S5,gru_slice,77d6550 + hooks of 3234698,global route (failed),,,,69 (GRT-0116),,,runs/s4_slice_clock_tree.rst
S6,gru_slice,f85ccb3,GDS,-14.8 (sign-off SS),-98.6,-7.0 (sign-off FF),0,0 (router),10265,runs/s6_slice_routed.rst
T3,gru_top,f85ccb3,detailed placement,+59.5,0,-47.0 (before the tree),,,78643,runs/t3_top_clock_tree.rst
T4,gru_top,f85ccb3,clock tree (failed),,,-60.9 (RSZ-0060 after 7317 hold buffers),,,,runs/t3_top_clock_tree.rst
T5,gru_top,f85ccb3,clock tree; global route stopped,+6.4 (placement RC),,-6.3 (placement RC),"4182 gcells after 5 rounds, 3300 after 10",,,runs/t3_top_clock_tree.rst
T6,gru_top,2dc2424,global route (failed),,,,3610 gcells (GRT-0116 at the incremental route),,,runs/t3_top_clock_tree.rst
T7,gru_top,cc1618f,clock tree; global route (failed),-23.3 (placement RC),,-19.6 (placement RC),67 gcells (GRT-0116 at the incremental route),,,runs/t3_top_clock_tree.rst
T8,gru_top,d0d0197,global route (failed),,,,67 gcells (EST-0005 after the incremental route),,,runs/t3_top_clock_tree.rst
T9,gru_top,8da9f85,clock tree (scratch; T7's placement),-23.3 (placement RC),,+10.0 after repair (placement RC),,,,runs/t9_top_scan_order.rst
T9b,gru_top,8da9f85,clock tree (scratch; T7's placement),+4.0 (placement RC),,+10.0 after repair (placement RC),,,,runs/t9_top_scan_order.rst
S7,gru_slice,6ca0ea5 with the beat pins on every fourth track (not committed),detailed route (stopped),,,,0,12 shorts (drain pins beside the SRAM band),,runs/s7_slice_pins_eco.rst
S8,gru_slice,4dd6bff,GDS and sign-off (ECO stage on),-35.1 (sign-off func SS),-297,+ (passes),0,"drc 12,530; routing 3,414; lvs 5",4441,runs/s7_slice_pins_eco.rst
S9,gru_slice,4dd6bff (ECO stage off),GDS and sign-off,-55.1 (sign-off func SS),-663,-13.3 (sign-off FF),0,clean,4387,runs/s7_slice_pins_eco.rst
T10,gru_top,4dd6bff,"detailed route (running; 141 violations from round 12, dense pins against the top M5 VSS)",+0.4 after the tree (placement RC),,+10.0 after repair (placement RC),"10 gcells, then 0 with 15% reserve on M4-M7",,,runs/t10_top_routing.rst
S10,gru_slice,46e5d56 (from the tree stage of S8),GDS and sign-off,+8.5 (sign-off func SS),0,+0.2 (sign-off FF),0,clean,4464,runs/s10_slice_route_repair.rst
T11,gru_top,a5fba4c (synthesis to tree from 46e5d56),"detailed route, 0 violations",-31.1 (global route RC),,-29.5 (global route RC),0,0 (router),,runs/t11_top_routed.rst
T12a,gru_top,8f5265e,"global route with congestion, stopped",,,"-64.4 before the tree stage's hold repair (placement RC)","about 29,000 units over the south-west slice",,,runs/t12_top_branch_grid.rst
T12,gru_top,9db6cf2,"GDS and sign-off; equivalence fails (scan restitch, DR-32)",-14.6 (sign-off func SS),-93.0 (flow final),-7.7 (sign-off FF),0,"0 (router), sign-off see record",6957,runs/t12_top_branch_grid.rst
T13,gru_top,9ea0488 (tree stage to GDS on the placement of 9db6cf2),"GDS and sign-off; ECO swaps; hold, output setup and slew open","+7.7 (flow final, after ECO); sign-off setup passes",0.0 (flow final),-3.6 (sign-off FF),0,"0 (router), sign-off DRC clean",6957,runs/t13_top_restitch_eco.rst
S11,gru_slice,6b4bdd3 RTL; flow d30a24f without its ECO and slew-margin changes,"GDS and sign-off, revised dense-input budget",+4.3 (flow final),0,-6.6 (sign-off FF),0,clean,4520,runs/s11_s12_slice_budget.rst
T14,gru_top,T13's routed database; ECO buffer step (scratch),"ECO detailed route stopped (DRT-1231, third round)",,,,,,,runs/t14_t15_top_eco_buffers.rst
S12,gru_slice,d30a24f (from S11's tree stage),"GDS and sign-off (SIGNOFF FAIL on slack only; OPEN with the pending rows)",-3.3 (sign-off func SS),-5.8,-0.07 (sign-off FF),0,clean,4522,runs/s11_s12_slice_budget.rst
T15,gru_top,d30a24f (ECO buffer step on T13's routed database),"GDS; partial sign-off","met (sign-off, output delay included)",0,-0.4 (sign-off FF),0,"723 (router), sign-off routing passes, DRC not run",,runs/t14_t15_top_eco_buffers.rst
T16,gru_top,T13's layout (9ea0488) with S12's slice,"GDS (re-merged) and sign-off","-29.4 (output delay of scan_out[22]); registers met",-29.4,-6.1 (sign-off FF),0,"0 (router), sign-off DRC clean",6819,runs/s11_s12_slice_budget.rst
S13,gru_slice,55de0be (ECO stage on S12's routed database),"GDS and sign-off (SIGNOFF FAIL on slack only)",-2.4 (sign-off func SS),-3.4,+7.8 (sign-off FF),0,"clean (sign-off DRC, LVS, routing)",4527,runs/s13_s14_t17_eco_buffers.rst
S14,gru_slice,614a135 (ECO stage on S12's routed database),"GDS and sign-off, SIGNOFF PASS",+19.9 (sign-off func SS),0,+7.9 (sign-off FF),0,clean,4527,runs/s13_s14_t17_eco_buffers.rst
T17,gru_top,55de0be (ECO stage on T13's routed database; S14's slice),"GDS and sign-off, SIGNOFF PASS",+5.7 (sign-off func SS),0,+1.7 (sign-off FF),0,"0 (router), sign-off DRC clean",6830,runs/s13_s14_t17_eco_buffers.rst
T18,gru_top,b9af09e (ECO stage on T13's routed database; S14's views),"GDS; sign-off stopped after slack and electrical passed (flat timing -20.9 ps at scan_in[31])",met (sign-off),,met (sign-off),0,"0 (router), sign-off DRC not run",,runs/s13_s14_t17_eco_buffers.rst
T19,gru_top,1560732 (scratch; S14's views),"clock tree (trial)",,,,,,,runs/s15_t21_clean_rebuild.rst
T20,gru_top,3d57a91 tree stage on 15b3445's placement (scratch; S14's views),"clock tree (trial)",,,,,,,runs/s15_t21_clean_rebuild.rst
S15,gru_slice,3d57a91 (make signoff; flow stages from 2703e8a with the hooks of 3d57a91),"GDS and sign-off, SIGNOFF PASS",+19.5 (sign-off func SS),0,+6.1 (sign-off FF),0,clean,4524,runs/s15_t21_clean_rebuild.rst
T21,gru_top,98c20d5 (make signoff; synthesis to tree from 3d57a91; checked at cbe00ad),"GDS and sign-off, SIGNOFF FAIL: 126 pins over the transition limit, 32 unlisted scan-input crossings, levels (slice GDS copy), timing audit time-out; flat timing passes; slice clock offset -21.0 ps","+38.6 (sign-off func SS)",0.0,+8.5 (sign-off FF),"10 gcells, 13 tracks over (the whole route again)","0 (router; sign-off DRC passes)",,runs/s15_t21_clean_rebuild.rst
T22,gru_top,"0beddf4 (make signoff; T21's route through the ECO stage of 92dd5b7: slice clock trim, 81 transition buffers)","GDS and sign-off, SIGNOFF PASS","+42.3 (sign-off func SS)",0.0,+3.7 (sign-off FF),"10 gcells, 13 tracks over (T21's route)","0 (router; sign-off DRC passes)",,runs/s15_t21_clean_rebuild.rst
H1a-H1d,gru_top,"66db7fd with trial tree-stage hooks, on T22's placement (scratch; S15's views)","clock tree (trial): hold buffers 3,506 to 2,085 (T22: 8,589)",,,,,,,runs/t23_top_closing_causes.rst
T23,gru_top,"66db7fd with the flow changes of the next commit, placement to global route (scratch; S15's views)","detailed route (trial, no ECO stage): no global route overflow, 1,871 tree-stage hold cells; routed 847 hold endpoints under 10 ps at FF, 13 pins over the transition limit at SS (own extraction)",+35.1 (flow constraints),,-10.0 (FF),0,0 (router round 7),,runs/t23_top_closing_causes.rst
S16,gru_slice,"00243e2 (make slice-views; slice inputs equal to 98d619b), signed off in the make signoff runs of 98d619b, 894cb28 and 9a2a8cc","GDS and sign-off, SIGNOFF PASS",+19.5 (sign-off func SS),0,+6.1 (sign-off FF),0,0 (router round 6),4524,runs/s16_t24_clear_race.rst
T24,gru_top,98d619b (make signoff through detailed route); ECO stage and sign-off at 894cb28 (make signoff in the same build folder),"GDS and sign-off, SIGNOFF FAIL: one clock pin at 84.9 ps transition at TT (limit 60); every other item and own check passes",+29.1 (sign-off func SS),0.0,+0.7 (sign-off FF),0,0 (router; sign-off DRC passes),,runs/s16_t24_clear_race.rst
T25,gru_top,"9a2a8cc (make signoff from the tree stage, in the build folder of S16 and T24)","GDS and sign-off, SIGNOFF PASS",+11.6 (sign-off func SS),0.0,+7.0 (sign-off FF),0,0 (router; sign-off DRC passes),,runs/t25_tree_far_sinks.rst
