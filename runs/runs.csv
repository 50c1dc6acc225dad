run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile_cts_hold,2026-12-23,mma_tile,cts,0.3,0,6.1,,,,"gates sized by load, inclusive PE regions, chains by clock net: hold buffers 1658 to 717, skew 35 to 23 ps"
tile_route_1,2026-12-23,mma_tile,signoff,37.3,0,5.9,0,0,4411,"first routed tile; electrical fails on 329 ports without a buffer"
tile_route_2,2026-12-23,mma_tile,signoff,37.5,0,5.8,0,0,4409,"port buffers, hold padding off, straps at 2.7 um, ECO stage; all layout checks pass"
tile_route_3,2026-12-24,mma_tile,signoff,12.4,0,7.3,0,0,4322,"column clock gates in the RTL; all layout checks pass; gatesim and a stale pending row fail"
top_r6,2026-12-23,top,placement (global-route estimate),-140.3,-5260.4,-0.7,0,not run,,RTL with cmd_ready held in reset; placer pulled the command stage into the north strip past its inclusive region
top_r6_cts,2026-12-23,top,clock tree (global-route estimate),-255.6,-14195.7,-7.4,not read,not run,,stock tree on top_r6: insertion 792 to 847 ps at top flops; adjacent tiles 55 ps apart
top_r7,2026-12-24,top,placement (global-route estimate),8.8,0.0,-0.2,0,not run,7295,RTL with a reset synchronizer per unit and tile; command region a fence; scan_enable branches 66 buffers deep
top_r7_trial,2026-12-24,top,placement (global-route estimate),-24.1,-76.5,-0.2,0,not run,,scan_enable nets kept from repair in the rounds; deep branches stayed; not kept
top_r8,2026-12-24,top,placement (global-route estimate),-40.2,-184.8,-0.5,0,not run,7451,scan_enable tree rebuilt before the rounds (26 deep); flow -47.5; SLVT 7.8%; 18 slew misses into the grid
top_r8_trial,2026-12-24,top,placement (global-route estimate),-41.8,-123.8,-0.5,0,not run,,four repair rounds instead of three; not kept
top_r8_cts,2026-12-24,top,clock tree (global-route estimate),-132.1,-3213.2,0.8,not read,not run,,stock tree: insertion 846 to 906 ps at top flops (limit 595); adjacent tiles 68 ps apart; 230 hold buffers
tile_signoff_1,2026-12-24,tile,sign-off,12.4,0.0,7.3,0,0,4321.6,SIGNOFF PASS on commit 5b660dd; DRC deck on 36 of 84 windows
top_r9,2026-12-24,top,placement (global-route estimate),13.4,0.0,-0.4,0,not run,7475,"RTL with per-row configuration registers; flow +34.4; 24 slew misses into the grid"
top_r9_cts,2026-12-24,top,clock tree (global-route estimate),18.8,0.0,4.4,not read,not run,,"planned tree with buffers in the strips: top flops 512-589 ps, tile pins 331-363 ps, adjacent tiles 19.8 ps; 12,830 hold buffers"
top_r9_ndr_trial,2026-12-24,top,final (flow extraction),-22.0,-139.7,-43.1,0,0,,"wide non-default rule on the trunk: end slew 149 ps, but the halves came apart after extraction; not kept"
top_r9_route,2026-12-24,top,sign-off subset (slack electrical clocks),18.7,0,-33.8,0,0,8307,"first routed top, repaired at SS and FF: hold fails at TT and FF from u_unit_reset into the row feeder; 5 slew pins; 39 ports without buffer; load port registers 58 ps from the mean"
top_r9_route2,2026-12-24,top,sign-off subset (slack electrical clocks),39.0,0,-1.5,0,0,,"three corners in every repair and buffers on all ports: electrical passes; hold -1.5 ps at FF on 5 command inputs; top flops to 604 ps and adjacent tiles 33.7 ps at the estimate; clocks not finished"
top_checks_1,2026-12-24,top,own checks on the first routed top,60.1,0.0,22.2,0,not run,,flat: loop +60.1 ps all 16; hop hold +22.2 ps FF; arrival spread 38.9 ps (20 planned); insertion 556.7 ps; skew 107.5 ps (limit 100)
top_signoff_1,2026-12-24,top,sign-off (first routed build),18.7,0,-33.8,0,see record,,whole run: bench coverage mutants gatesim crossings lvs ir pass; structure (unread cmd bits) electrical (slew 341.6 ps port buffers) slack (hold FF) clocks (load port registers 58.4 ps) record (no top row) fail; drc routing levels goals pass; IR VDD 1.50%
top_r10_a,2026-12-24,top,final (own session),19.9,0,3.2,0,0,,"gate copies per lane group, scan by tap, equal leaves, stages and turn from estimates, one routed trial, ECO: hold buffers 12,720 to 1,415; adjacent tiles 22.6 ps SS"
ir_r10_b,2026-12-24,top,sign-off subset (ir),,,,,,,"M8 straps at 5 um pitch and 1.5 um, M9 at 2.0 um: IR VDD 1.06% and VSS 0.82% against 1.5% (1,877 s)"
top_r10_c,2026-12-24,top,sign-off subset (slack electrical clocks structure placement),32.5,0,3.2,0,0,7433,"tap stages by one-stage steps; slack, electrical and clocks pass (port registers within 50 ps); adjacent tiles 18.8 ps at the pins, 21.3 ps flat"
top_r10,2026-12-24,top,final (own checks),61.0,0,1.3,0,0,7506,"clock buffers join their unit region, chains end by their outputs, clock rows kept free: adjacent tiles 9.3 ps SS and 16.8 ps FF flat, skew 62.2 ps, insertion 536.4 ps, 1,453 hold buffers"
tile_signoff_2,2026-12-24,tile,sign-off (clean make signoff),12.4,0,7.3,0,0,4321.6,"SIGNOFF PASS on commit 0460d25, the bench with the R14 case; figures as tile_signoff_1"
top_signoff_2,2026-12-24,top,sign-off (clean make signoff),69.4,0,-2.8,0,0,7506.5,"SIGNOFF FAIL on commit 0460d25: 26 pass; hold at FF -2.8 ps on 5 command inputs, slew 338.9 ps on one pin; IR 1.06%; power 250.3 mW at TT"
top_r10_eco,2026-12-24,top,sign-off subset (slack electrical),70.7,0,0.5,0,0,,"ECO of commit ecddbb8 (port hold margin, slew repair): slack passes at every corner and mode; slew 338.9 ps on rebuffer7910/A remains"
top_r10_wide,2026-12-24,top,sign-off subset (slack electrical),68.6,0,0.4,0,0,,"82 nets over 250 um on wires of twice the width: rebuffer7910 fixed but two other pins at 351 ps; not kept"
signoff_run_3,2026-12-24,both,sign-off (clean make signoff),,,,,,,"commit ecddbb8: tile SIGNOFF PASS again; the top's run was killed (exit 137) after 19 of its checks had passed, with a subset run and own checks beside it; no verdict"
top_r11,2026-12-24,top,final (trial of the crossing plan),43.1,0,3.2,0,0,,"commit 906d561: crossing nets split at the driver, both span buffers at the driver's x at the grid's edges; the layout tool's extraction reads no slew miss, sign-off's extraction 12 pins over (404.5 ps) from a dense bundle"
top_r12,2026-12-24,top,final (trial of the spread crossing plan),17.3,0,1.9,0,0,,"commit f6875ec: spans on lines 1 um apart; with sign-off's extraction no pin over the limit, worst crossing 233.5 ps, coupling 0.007 fF/um average"
top_signoff_3,2026-12-24,both,sign-off (clean make signoff),54.0,0,1.9,0,0,7479.9,"commit bf2e532 (first crossing plan): mma_tile SIGNOFF PASS; khaki_mma SIGNOFF FAIL, 28 pass, electrical fails on 12 pins over the slew limit (404.5 ps) in the dense crossing bundle; rebuilt passes at both levels; top sign-off run 88 min"
top_r12_sub,2026-12-24,top,sign-off subset (slack electrical rebuilt),25.1,0,3.1,0,0,,"commit a9f98b2 (spread crossing plan): slack, electrical and rebuilt pass; no whole run"
top_r13,2026-12-24,top,sign-off subset (slack electrical),50.6,0,1.7,0,0,,"commit fd78c60: crossing plan by far load group with two edge buffers a span, spans locked after the plan; 83 spans unchanged to the final database; slack and electrical pass"
top_r14,2026-12-24,top,sign-off subset (slack electrical rebuilt),46.7,0,3.4,0,0,,"clean build of commit f8d0dbb (final layout): ECO and final SPEF on OpenROAD's extraction, identical to sign-off's; slack, electrical, rebuilt pass; CROSSINGS PASS, worst span 249.2 ps; LIBERTY PASS"
top_signoff_4,2026-12-24,both,sign-off (clean make signoff),46.7,0,3.4,0,0,7505.7,"commit 09ddde1 (layout of f8d0dbb): SIGNOFF PASS mma_tile (28) and khaki_mma (30); own checks pass but flat timing at SS: adjacent tiles 21.8 ps apart (limit 20), 9.2 ps on the layout tool's extraction; 2 h 46 min, 26.7 GB"
top_r15,2026-12-24,top,final (own flat check),61.2,0,3.2,0,0,,"clock offsets on OpenROAD's extraction and crossings re-planned after the clock stage's repair (one new span): south half corrected, but u_tile_0_1's leaf buffer 32 um further out, adjacent tiles 25.1 ps SS, 21.7 ps FF; not kept"
top_r16,2026-12-24,top,final (own flat check),37.5,0,3.3,0,0,,"second routed clock trial on OpenROAD's extraction for the offsets: tile pins within 1.5 ps at SS by estimate; adjacent tiles 19.7 ps SS, 23.2 ps FF (u_tile_1_1 to u_tile_2_1); not kept"
top_r17,2026-12-25,top,trial route (clock trunk),,,,,,,"south trunk as a loop over the grid on M7 by route guides: routed 9.1 um against 321.9 um planned, the router joined the south root to its half buffer directly; not kept"
top_r18,2026-12-25,top,trial route (clock trunk),,,,,,,"non-default rule of double width and four spacings on the trunk: drawn at the default width (TAPER), estimate priced it wide, halves 19.5 ps apart at SS on sign-off's extraction; not kept"
top_r19,2026-12-25,top,route (own flat check),,,,0,0,,"north lift buffer to match the south turn; trial offsets from OpenROAD extraction and OpenSTA at SS and FF with FF shares; before the ECO: spread 13.4 ps SS, 11.8 ps FF; insertion 562.6 ps"
top_r20,2026-12-25,top,sign-off subset (slack electrical),52.5,0,3.6,0,0,,"clean build of b324702: flat spread 13.4 ps SS, 11.8 ps FF, every flat item passes; electrical fails on 2 pins of the net from u_tile_2_1/scan_out[0] (325.8 and 323.8 ps against 320)"
top_r21,2026-12-25,both,sign-off subset (slack electrical),36.7,0,3.5,0,0,,"clean build of 6e152f2 (tile scan outputs behind BUFx6f): tile slack and electrical pass; top slack and electrical pass; flat spread 13.1 ps SS, 10.4 ps FF; insertion 559.5 / 385.4 ps, skew 69.7 / 66.1 ps"
top_signoff_5,2026-12-25,both,sign-off (clean make signoff),36.7,0,3.5,0,0,7617.7,"commit adcd907 (layout of 6e152f2): SIGNOFF PASS mma_tile (28) and khaki_mma (30); own checks pass but the glitch check (17 top nets over 0.24 of the supply); adjacent-tile spread 13.1 ps SS, 10.4 ps FF; 2 h 44 min, 26.6 GB"
top_r22,2026-12-25,top,final (own glitch and flat checks),,,,0,0,,"non-default rule of 3 spacings on M1-M5 and 5 on M6-M9 on every reset net and every clock net above the leaves, tie cells beside their loads: glitch 0 nets over 0.24 at SS, 1 at FF (net20070 0.253); spread 46.5 ps SS, 41.7 ps FF (u_tile_1_0 leaf 260 um); not kept"
top_r23,2026-12-25,top,final (own glitch and flat checks),,,,0,0,,"2 spacings and 4, the tree builder's nets left out: spread 37.5 ps SS, 32.1 ps FF; insertion 595.4 ps SS; glitch 1 net SS, 4 FF; not kept"
top_r24,2026-12-25,top,final (own glitch and flat checks),47.5,,3.1,0,0,,"2 spacings and 3 on every such net: spread 9.2 ps SS, 8.7 ps FF; glitch 1 net (clk_south_turn_out 0.274 SS, 0.290 FF, legs three tracks apart); not kept; setup and hold from the layout tool after the ECO"
top_r25,2026-12-25,top,final (own glitch and flat checks),,,,0,0,,"top_r24 with the south return leg guided 6 um north of the outgoing leg: trunk cured; spread 10.9 ps; glitch 1 net SS, 3 FF (net20069 behind BUFx2 0.384 FF); not kept"
top_r26,2026-12-25,top,final (own glitch and flat checks),9.3,,3.2,0,0,,"3 spacings, 4 on M6, BUFx4f at least on the reset nets (138 sized up), guided return leg: glitch passes at SS and FF (worst 0.235 FF); spread 18.9 ps SS, 17.7 ps FF; insertion 562.7 / 393.2 ps; kept (commit 8e3fab4); setup and hold from the layout tool after the ECO"
top_r27,2026-12-25,top,final (own glitch and flat checks),1.2,,3.2,0,0,,"top_r26 with 5 spacings on M6: spread 17.7 ps SS, 15.1 ps FF; glitch 1 net at FF (0.243); not kept; setup and hold from the layout tool after the ECO"
top_signoff_6,2026-12-25,both,sign-off (clean make signoff),21.3,0,3.1,0,0,7719.8,"commit d7c9ddb (layout of 8e3fab4): SIGNOFF PASS mma_tile (28) and khaki_mma (30); every own check passes, glitch included (worst 0.235 FF); adjacent-tile spread 18.9 ps SS, 17.7 ps FF; 2 h 50 min, 27.0 GB"
release_1,2026-12-25,both,release (make signoff SIGNOFF_RELEASE=--release and make handoff),21.3,0,3.1,0,0,7719.8,"commit c9f33e9 (layout of 8e3fab4): SIGNOFF PASS mma_tile (29) and khaki_mma (31) under the release bars; every figure equal to top_signoff_6's record; every own check passes at SS and FF; hand-off SDC and abstracts pass; 2 h 35 min and 21 min, 27.1 GB"
eco_t2,2026-12-25,top,ECO (own flat checks),,,,0,0,,"release 1.1 ECO on the routed 1.0 top, leaf driver of u_tile_3_1 kept at BUFx12f: spread 18.9 ps SS, 17.7 ps FF; 0 router markers; not kept"
eco_t3,2026-12-25,top,ECO (own flat checks),,,,0,0,,"leaf driver of u_tile_3_1 BUFx16f: spread 14.2 ps SS, 14.1 ps FF; kept (flow/eco/settings.tcl)"
eco_t4,2026-12-25,top,ECO (own flat checks),,,,0,0,,"leaf driver of u_tile_3_1 BUFx24: spread 19.0 ps SS, 17.8 ps FF (the south-west node slows); not kept"
eco_1,2026-12-25,top,ECO (sign-off --only frozen slack electrical equiv rtl structure; own checks),21.5,0,3.1,0,0,,"commit f3b7abe: 66 cells added (limit 112), 12 removed (named), 1 resized, 0 moved; every own check passes at SS and FF; spread 14.2 / 14.1 ps; glitch 0.214 / 0.235 as in 1.0 (runs/eco_1.rst)"
eco_signoff_1,2026-12-25,both,sign-off (clean make signoff),21.5,0,3.1,0,0,7728.7,"commit 6173fbf: SIGNOFF PASS mma_tile (28) and khaki_mma_eco (31); frozen passes, 66 cells added, 0 moved; every own check passes at SS and FF (the last seven in a second make after a shell restart); spread 14.2 / 14.1 ps; glitch 0.214 / 0.235; 1 h 31 min to the end of both sign-offs, 28.8 GB"
release_1_1,2026-12-26,both,release (make signoff SIGNOFF_RELEASE=--release and make handoff),21.5,0,3.1,0,0,7728.7,"commit 7faf668 (layout of 6173fbf): SIGNOFF PASS mma_tile (29) and khaki_mma_eco (32) under the release bars; every figure equal to eco_signoff_1's record; every own check passes at SS and FF; hand-off SDC and abstracts pass; 2 h 24 min and 19 min, 29.9 GB"
eco_signoff_2,2026-12-26,both,sign-off (clean make signoff),-1818.1,,3.1,0,0,7730.0,"commit 2e232cd (release 1.2, first try): SIGNOFF PASS mma_tile (28); SIGNOFF FAIL khaki_mma_eco (29 passed): crossings (reset ports unlisted in shift mode) and slack in shift mode (scan_enable to the ring-domain scan flops under the 1 ns crossing bound, -1.818 ns at SS); own scan-enable check fails alike, every other own check passes; 2 h 55 min"
eco_signoff_3,2026-12-26,both,sign-off (clean make signoff),23.8,0,3.1,0,0,7730.0,"commit 4c081b2 (release 1.2): SIGNOFF PASS mma_tile (28) and khaki_mma_eco (31); frozen passes, 86 cells added (goal 150), 19 removed, 0 moved; scan_enable in shift mode setup +5931.1 / +7184.8 ps at SS and hold at FF on both clocks (runs/eco_signoff_3.rst)"
eco_signoff_4,2026-12-26,both,sign-off (clean make signoff),23.8,0,3.1,0,0,7730.0,"commit 321d61c (release 1.2): SIGNOFF PASS mma_tile (28) and khaki_mma_eco (31); every own check passes inside the make at SS and FF, hand-off SDC 36 of 36; figures, routed DEF and GDS equal to eco_signoff_3; make exit 0, 2 h 35 min (runs/eco_signoff_4.rst)"
