run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells_synth,cells_placed,slvt_cells,early
r0,stand-in top,synthesis,,,,,,,,21104,,,FAIL then PARTIAL (constraints only)
r1,first RTL,placed 3_3_repair,-99.2,-27692.8,,,,6814.7,54.2,42987,45729,0,not run
r2,second RTL,placed 3_3_repair,-4.3,-43.0,,,,6834.0,54.3,,46050,201,not run
r3,third RTL,placed 3_3_repair,-2.0,-7.4,,,,6508.4,53.0,41604,42420,1,FAIL (sdc: scan ports in func)
r4,third RTL,placed 3_3_repair,-0.3,-0.3,0.2,0,,6507.7,53.0,41604,42397,2,PARTIAL (all judged checks pass)
lanes8,third RTL with LANES = 8,synthesis,,,,,,,,41850,,,not run
r5,second RTL placed (-4.3 ps),final 6_final (no repair after global route),-27.3,-861,-195.7,0,0,15185,61,,66635,,not run
r6,fourth RTL (bank read copies),5_1_grt stopped (RSZ-0060 at the hold buffer cap),-121.4,-4500.3,-117.2,0,,8647,61,41703,70848,97,not run
r7,fourth RTL (gate copies and leaf balancing),final 6_final and sign-off (SIGNOFF FAIL),-388.5,-154158.0,-187.3,0,0,9139.6,64,41703,77864,1142,not run
r8,fourth RTL (long clock wires buffered; make signoff from a clean checkout of cfb254e),final 6_final and sign-off (SIGNOFF FAIL),-17.3,-68.8,-36.2,0,0,8560.4,61,41703,69937,408,not run
b0,back-end RTL (lane copies; reset port copy merged by Yosys),placed 3_3_repair,9.9,0.0,,,,6620,53,,42059,0,not run
b1,back-end RTL (flat lane select; reset port copies by group),placed 3_3_repair,6.5,0.0,-1.4,,,6592,53,,41837,0,not run
b2,back-end RTL (word_select modules; one hit copy for each bank),placed 3_3_repair,-0.4,-0.4,-2.8,,,6470,52,,40203,1,not run
b3,back-end RTL (one hit copy for each lane),placed 3_3_repair,10.0,0.0,-2.6,,,6568,53,,40632,0,not run
b4,back-end RTL (one hit copy for each pair of lanes),placed 3_3_repair,-2.2,-6.5,-2.8,,,6561,53,,40638,1,not run
r8c,fourth RTL (r8 placed database; clock tree from leaf drivers; no balancing chains),global route 5_1_grt (detailed route not run),-84.8,-6588.1,-34.1,0,,7515.8,57,41703,53462,201,not run
fp1,fourth RTL (banks moved east; grid strapped on M5 to M9),final 6_final (sign-off of ir grid and drc only),-61.2,-1503.0,-48.6,0,0,8563.5,61,41703,68164,777,not run
r9,sixth RTL (front-end and back-end changes; banks moved east; grid on M5 to M9; leaf-driven clock tree; fitted RC table),final 6_final and sign-off (see runs/r9.rst),-81.9,-1034.9,-48.0,0,0,7475,56,38828,51365,307,not run
r10,seventh RTL (clear-depth copies and port reset synchronizers; repair after the second global route; ECO stage),final 6_final and sign-off (see runs/r10.rst),9.8,0,-20.8,0,0,7307.6,56,39123,52136,334,not run
release-1.0,seventh RTL (as r10; SRAM input hold chains sized from extracted slack),final 6_final and sign-off from a clean checkout (see runs/release-1.0.rst),9.8,0,-10.8,0,0,7309.0,56.2,39123,52155,334,not run
r11,seventh RTL (release 1.0's database with a second ECO round),final 6_final and sign-off (see runs/r11.rst),9.8,0,5.1,0,0,7309.9,56.2,39123,,,not run
r12,seventh RTL (release 1.0's database with a second ECO round and the slew step),final 6_final and sign-off (see runs/r12.rst),9.8,0,5.1,0,0,7310.0,56.2,39123,,,not run
r13,seventh RTL (make final from a clean checkout of e998319),5_2_route; ECO stage stopped by DRT-1231 (see runs/r13.rst),14.5,,-42.8,0,0,,,39123,,,not run
r14,seventh RTL (repairs to the stage margins; clean checkout of fc56b80 to GDS and 0a8f997 for the checks),final 6_final and sign-off (SIGNOFF PASS; see runs/r14.rst),19.6,0,5.0,0,0,7277.8,56.1,39123,51742,248,not run
r15a,seventh RTL (trial of ca6db5a: 20 um leaves; runs/r15.rst),tree 4_cts,73.6,0,7.1,,,7311.8,56,,,,not run
r15b,seventh RTL (r15a with gate copies sized to the leaf median; runs/r15.rst),global route 5_1_grt,31.7,0,-32.7,0,,,,,,188,not run
r15c,seventh RTL (r15b with the RVT hold buffer; runs/r15.rst),global route 5_1_grt,9.2,0,-47.6,0,,7252.8,56,,,582,not run
r15g,seventh RTL (r15a's tree; global route reading the SDC after every estimate; runs/r15.rst),global route 5_1_grt,41.8,0,-37.1,0,,7425.8,56,,,317,not run
r15e1,seventh RTL (r14's routed database; ECO round 1 with the SRAM chains at the driver; runs/r15.rst),ECO 5_3_eco,19.6,0,-1.4,0,0,7392.8,56,,,,not run
r15e2,seventh RTL (r14's routed database; ECO round 1 of 58522b9 with inputs under 20 ps chained; runs/r15.rst),ECO 5_3_eco,20.8,0,-18.0,0,0,7467.8,56,,,,not run
r15e3,seventh RTL (r14's routed database; ECO round 1 with no offset on changed paths; runs/r15.rst),ECO 5_3_eco,20.7,0,-19.0,0,0,,,,,,not run
release-1.1,seventh RTL (aa3ecae; build A: make signoff from a clean checkout; build B at another path reads the same),final 6_final and sign-off (SIGNOFF PASS; see runs/release-1.1.rst),8.7,0,5.6,0,0,7313.8,56,39123,51532,328,not run
r16o1,seventh RTL (release 1.1's placed database; port register leaves hung on earlier tree nets within 40 um; runs/r16.rst),clock tree 4_cts,73.6,0,6.8,,,7273.8,56,,49561,190,not run
r16o2,seventh RTL (release 1.1's placed database; port register leaves moved within 25 um and timed; runs/r16.rst),clock tree 4_cts,74.8,0,4.6,,,7267.4,56,,49467,105,not run
r16b1,seventh RTL (release 1.1's placed database; last-level tree buffers sized to the median leaf; runs/r16.rst),clock tree 4_cts,75.2,0,7.1,,,7277.1,56,,49570,88,not run
r16f,seventh RTL (release 1.1's 5_1_grt; a last setup repair on the stage's final route; runs/r16.rst),global route 5_1_grt,-6.2,-6.2,-27.4,,,,,,,,not run
r16ra1,seventh RTL (release 1.1's tree; both full global routes resistance aware; runs/r16.rst),global route 5_1_grt,26.3,0,8.0,0,,7303.8,56,,49900,180,not run
release-1.2,seventh RTL (85508cb; build A: make signoff from a clean checkout; build B at another path reads the same),final 6_final and sign-off (SIGNOFF PASS; see runs/release-1.2.rst),35.3,0,5.1,0,0,7159.0,56,39123,49477,276,not run
r17,eighth RTL (41bdefe; back-end schedule and the kit's RC as a floor; runs/r17.rst),final 6_final and sign-off (SIGNOFF FAIL on record; scan capture failed),34.8,0,5.2,0,0,7164.3,56,39083,49668,289,not run
release-1.3,ninth RTL (18a7fea; build A: make signoff from a clean checkout; build B at another path),final 6_final and sign-off (SIGNOFF PASS; see runs/release-1.3.rst),36.6,0,5.0,0,0,7423.1,57,39278,53091,1270,not run
r18,ninth RTL (release 1.3's tree database; global route stage with resistance-aware incremental routes; runs/r18.rst),global route 5_1_grt (trial r18a),42.0,0,7.9,0,,,,,49520,190,not run
release-1.4,ninth RTL (affeb86; build A: make signoff from a clean checkout; build B at another path),final 6_final and sign-off (SIGNOFF PASS; see runs/release-1.4.rst),38.8,0,4.0,0,0,7173.0,56,39278,49640,190,not run
