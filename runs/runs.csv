run,rtl,stage,clk_core_wns_ps,clk_core_tns_ps,clk_fabric_wns_ps,hold_ps,overflow,drc,area_um2,record
first_synthesis,870b0b6,1_synth,,,,,,,14367,synthesis_first.rst
first_placement,870b0b6,3_place,97.0,0.0,990.8,-14.5,,,14510,placement_first.rst
route_trial_1,870b0b6,5_1_grt (failed in detailed placement),,,,,0,,,route_trial.rst
second_placement,870b0b6,3_place,121.8,0.0,968.1,-14.5,,,,placement_first.rst
route_trial_2,870b0b6,5_route,,,,,0,0,,route_trial.rst
placement_slots20,2f3d524,3_place,143.9,0.0,966.4,-14.6,,,,placement_slots20.rst
placement_rectangle,2f3d524,3_place,140.5,0.0,967.5,-14.3,,,15105,placement_rectangle.rst
route_trial_3,2f3d524,6_final (rectangle),30.9,0.0,,-39.8,0,0,,route_trial.rst
full_pass_run1,2f3d524,6_final (stitched by location; stock tree),-8.7,-20.0,,3.4,0,0,,first_full_pass.rst
full_pass_run2,2f3d524,6_final (stitched by branch; balanced tree),-16.9,-87.1,,-94.8,0,0,,first_full_pass.rst
full_pass_eco1,2f3d524,eco 6_final (first ECO),-18.1,-76.9,,2.1,0,0,,first_full_pass.rst
full_pass_eco2,2f3d524,eco 6_final (ECO 2; sign-off run final),17.7,0.0,,1.3,0,0,6907,first_full_pass.rst
clean1,2f3d524,base 6_final (make signoff from a clean checkout of 194ac03; stopped in the ECO),-16.9,-87.1,,,0,0,,eco_clock_leaves.rst
eco5,2f3d524,eco 6_final (leaf move; sign-off run 3),20.2,0.0,,-0.3,0,0,6912,eco_clock_leaves.rst
clean2_eco6,2f3d524,eco 6_final (make signoff from a clean checkout of 0bd85ee; ECO 6),26.5,0.0,,10.6,0,0,7371,eco_clock_leaves.rst
eco7,2f3d524,eco 6_final (far clock loads split; sign-off run 5: SIGNOFF PASS),13.6,0.0,,11.0,0,0,7390,eco_clock_leaves.rst
clean2_rerun,2f3d524,eco 6_final (make signoff after a pull of 9f95288 into clean2; ECO 7: SIGNOFF PASS),13.6,0.0,,11.0,0,0,7390,eco_clock_leaves.rst
ecotrial_cts_early,2f3d524,4_1_cts (run-2 placement; SRAM and return-bus branches early; HB cells),,,,,,,,closure_ss.rst
clean3,2f3d524,eco 6_final (make signoff from a clean checkout of 9805e27; sign-off failed only record),41.7,0.0,,10.9,0,0,7194,closure_ss.rst
clean4,2f3d524,eco 6_final (clean3's base; ECO with 300 ps reads and hold pass on the extraction; fc71b43; signoff --record: SIGNOFF PASS),38.9,0.0,,9.2,0,0,6598,closure_ss.rst
clean4_release,2f3d524,eco 6_final (make signoff at 5d25758 in clean4: SIGNOFF PASS with 30 checks; signoff run --release: SIGNOFF PASS),38.9,0.0,,9.2,0,0,6598,closure_ss.rst
clean5,2f3d524,eco 6_final (make signoff from an empty build: flow at 6d8a1bd; then 214f7bc with the fitted timing views: SIGNOFF PASS with 30 checks; model-check 0.5 ps pessimistic at every port),38.9,0.0,,9.2,0,0,6598,release_1_1.rst
clean5_release,2f3d524,eco 6_final (signoff run --release at 214f7bc in clean5: SIGNOFF PASS; drc draws with seeds 11 23 37 passed),38.9,0.0,,9.2,0,0,6598,release_1_1.rst
clean6,2f3d524 with eco/rtl.patch,eco1 6_final (make signoff ECO1_RECORD=--record at c2cc146 on run clean5's flow results: SIGNOFF PASS for warmouth_mtt and warmouth_mtt_eco1 with 30 checks each; 159 cells added; 286 nets rerouted; 0 moved),38.9,0.0,,8.6,0,0,6625,eco1.rst
clean6_rerun,2f3d524 with eco/rtl.patch,eco1 6_final (make signoff at 4e05343 in clean6 with the ECO standing: returned 0; SIGNOFF PASS for warmouth_mtt (30) and warmouth_mtt_eco1 (31); views and model check pass at the hand-off and two off-points),38.9,0.0,,8.6,0,0,6625,eco1.rst
clean6_release,2f3d524 with eco/rtl.patch,eco1 6_final (signoff run --release of both configurations at de1ab75 in clean6: SIGNOFF PASS),38.9,0.0,,8.6,0,0,6625,eco1.rst
g900_trial,2f3d524 with eco/rtl.patch (no grade patch),3_place at 1111 ps (ideal clocks; every group positive; register +53.8 ps),53.8,0.0,,,,,15154,g900.rst
g900_patched_place,2f3d524 with eco/rtl.patch and g900/rtl.patch,3_place at 1111 ps (ideal clocks; register +137.7 ps; SRAM inputs +150.8 ps),137.7,0.0,,,,,15212,g900.rst
g900_s7,2f3d524 with eco/rtl.patch and g900/rtl.patch,eco 6_final of the ECO's first pass (flow at 5195e43; ECO at 07b1cc1; signoff copy of warmouth_mtt_900.toml: SIGNOFF FAIL on slack and record; 29 passed),-5.5,-5.5,,12.7,0,0,6912,g900.rst
clean7,2f3d524,eco 6_final (release 1.1 database rebuilt from an empty build at 5195e43; release-rebuild-check: base and eco files equal to the manifest; not signed off again; eco1 not rebuilt),,,,,,,,g900.rst
g900_c5,2f3d524 with eco/rtl.patch and g900/rtl.patch,5_1_grt trial from the patched placement with the trunk move (33603a7; tree nets 53-67 ps placement and 68-88 ps global-route estimate at SS; 1805 hold buffers after the tree; no overflow),0.2,0.0,,,0,,,g900.rst
clean8,2f3d524 with eco/rtl.patch,eco1 6_final (make signoff from an empty build: started at 33603a7; again at 3fac243 and at ca7607a after two fixes; SIGNOFF PASS warmouth_mtt (30) and warmouth_mtt_eco1 (31); release-rebuild-check: 17 of 17 files as in release 1.2's build),38.9,0.0,,8.6,0,0,6625,g900.rst
clean8_g900,2f3d524 with eco/rtl.patch and g900/rtl.patch,eco 6_final of the grade (same make signoff; trunk move of 33603a7; ECO hold pass changed nothing; SIGNOFF PASS warmouth_mtt_900 with 30 checks and its record row written; tree nets 77.6 ps at SS; power 35.15 mW),18.6,0.0,,9.5,0,0,6897,g900.rst
clean8_release,2f3d524 with eco/rtl.patch and g900/rtl.patch,signoff run --release of warmouth_mtt; warmouth_mtt_eco1 and warmouth_mtt_900 at dc8b1eb on run clean8's databases: SIGNOFF PASS (30; 31; 31 checks),18.6,0.0,,9.5,0,0,6897,g900.rst
clean9,2f3d524 with eco/rtl.patch and eco2/rtl.patch,5_1_grt of the 850 MHz block (second start at 6725edd with the M6 reserve over the banks; first start at 9bad7f3 stopped in global route with GRT-0116; setup after repair +0.16 ps on the estimate; hold repair stuck at -144.9 ps on the splitter's held_page from line bank 3; 1014 hold endpoints),0.16,,,-144.9,0 after 13 extra iterations,,,runs/release_1_4.rst
clean9_g900,2f3d524 with eco/rtl.patch eco2/rtl.patch and g900/rtl.patch,6_report of the grade's base flow (9bad7f3; route clean after 9 iterations); its timing ECO stopped in the incremental global route with GRT-0116,7.4,0,,-6.3,0,0,,runs/release_1_4.rst
clean10,2f3d524 with eco/rtl.patch and eco2/rtl.patch,eco 6_final of the 850 MHz block after its threshold swaps (89a4371 with 6e36809 and 65477b4; grade tree settings; ECO 953 cells; 11 swaps); SIGNOFF FAIL warmouth_mtt_eco2 on clocks alone: u_line_store/ls_seg[43]_reg/CLK 66.0 ps at TT,26.3,0.0,,8.1,0,0,,runs/release_1_4.rst
clean10_g900,2f3d524 with eco/rtl.patch eco2/rtl.patch and g900/rtl.patch,eco 6_final of the grade (ECO's incremental route with -allow_congestion; 752 cells changed); SIGNOFF PASS warmouth_mtt_900 with 30 checks and its record rows written,41.5,0.0,,9.2,0,0,6939.7,runs/release_1_4.rst
clean11,2f3d524 with eco/rtl.patch and eco2/rtl.patch,eco 6_final of the 850 MHz block after the clock pin step (one pin moved; every signal routed again) and 12 threshold swaps (8daffb3); make signoff returned 0: SIGNOFF PASS warmouth_mtt_eco2 with 29 checks and its record rows written,24.2,0.0,,8.6,0,0,6995.2,runs/release_1_4.rst
clean11_g900,2f3d524 with eco/rtl.patch eco2/rtl.patch and g900/rtl.patch,run clean10's eco 6_final of the grade in the same make signoff: SIGNOFF PASS warmouth_mtt_900 with 30 checks against the 850 MHz block's new database,41.5,0.0,,9.2,0,0,6939.7,runs/release_1_4.rst
clean12,2f3d524 with eco/rtl.patch and eco2/rtl.patch (comment at the fill corrected; 1585e11),run clean11's eco 6_final of the 850 MHz block: synthesis redone and its netlist unchanged so every later stage stood (7920fd7); make signoff returned 0 there and again at cb847cc with the corrected bench: SIGNOFF PASS warmouth_mtt_eco2 with 29 checks and rows equal to the committed ones,24.2,0.0,,8.6,0,0,6995.2,runs/release_1_4.rst
clean12_g900,2f3d524 with eco/rtl.patch eco2/rtl.patch and g900/rtl.patch (1585e11),run clean10's eco 6_final of the grade: synthesis redone and its netlist unchanged so every later stage stood (7920fd7); SIGNOFF PASS warmouth_mtt_900 with 30 checks at 7920fd7 and at cb847cc and rows equal to the committed ones,41.5,0.0,,9.2,0,0,6939.7,runs/release_1_4.rst
