run,commit,lanes,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
r01,49d87d5 and lane units then uncommitted,4,synthesis,,,,,,,"41,181 logic cells, 4,012 registers; first count"
r02,b838376 and lane units then uncommitted,4,detailed placement,-2.230,-86.3,,0 (trial global route),,"672,798","utilization 54.45% at the floorplan; output stage final add"
r03,e3e399d with the output stage mid-rework,4,detailed route,-9.01 (flow SDC),,0.00,0,0,,"first pass through every stage; worst path through the free test_mode in the flow SDC"
r04,86febcc,4,global route (stopped),-0.391,-324.1,,0,,,"placed -0.22/-3.73, after the tree -0.02 with hold +0.02; 39,090 logic cells"
r05,125cada,3,detailed route and final report,-0.10 (flow SDC),-0.10,-0.08,0,0,"599,873","utilization 53.97% at the floorplan, 58% routed; skew 0.397 ns slow"
r05-eco,125cada,3,ECO re-route (stopped),,,,,"194,491 at iteration 0",,"the re-route lost the routed wiring; stopped"
r06,f6495f7,3,whole sign-off after the ECO,-0.494 (sign-off),-4.614 (sign-off),0.085 (sign-off),0,0,"618,366","flow final -0.31; ECO -0.14 (flow); 24 sign-off checks pass, DRC and LVS clean"
r06-skew,f6495f7,3,global route (stopped),-0.66 (before repair),-151.1,,0,,,"skew target 0.12 ns: no gain"
r06-wide,f6495f7,3,global route (stopped),-0.64 (before repair),-140.4,,,,,"accumulator channel 320 um; GRT-0267 after the chain removal"
r06-outward,f6495f7,3,global route (stopped),-0.44 (after repair),,,0,,,"accumulator pins facing outward: worse than -0.29"
r07,7201f75,3,second ECO round,-0.090 (sign-off),-0.619 (sign-off),0.003 (sign-off),0,0,"619,053","round 1: -0.283 at sign-off, 25 checks pass; flow final +0.04"
r08,06b35b7,3,make signoff from a clean build (three ECO rounds),0.056 (sign-off),0.000 (sign-off),-0.020 (sign-off),0,0,"621,223","SIGNOFF OPEN: 27 checks pass; one hold endpoint and two SRAM read data pins open"
r08-eco_4,06b35b7,3,fourth ECO round (stopped),,,,,,,"repair_design stopped with RSZ-0074"
r09-eco_inc,06b35b7 and ECO then uncommitted,3,ECO on r08 base (keeps wires; old SPEF reading),-0.270 (sign-off),,-0.021 (sign-off),0,,,"ECO saw +0.082/+0.064: 976 nets unannotated; 22-buffer rebuffer chain"
r09-eco_inc3,06b35b7 and ECO then uncommitted,3,ECO on r08 base (SPEF read with sign-off's names),-0.098 (sign-off),-0.399 (sign-off),-0.021 (sign-off),0,,,"flow final report equal to sign-off; pin swaps rerouted an output stage net"
r09-eco_inc4,06b35b7 and ECO then uncommitted,3,ECO passes in one session (stopped),-0.098 (pass 1 routed),,-0.021,0,,,"pass 2: RSZ-0074 on an untouched net"
r09-exp1,5d4df68 from r08 placement,3,final report (platform clock RC),0.028 (sign-off RC),0.000,-0.132 (sign-off RC),0,,,"SRAM lead 0.41-0.50 routed; seven g_bank[0] A_DIN hold misses"
r09-exp1-eco,5d4df68 and ECO then uncommitted,3,ECO pass 1 on exp1,0.083 (extracted),0.000,0.019 (extracted),0,,,"pass 2 stopped on DRT-1010 before freeing all named nets"
r09-base,5d4df68 clean build,3,final report; ECO stopped (GRT-0703),-0.268 (sign-off RC),-2.055,0.148 (sign-off RC),0,,,"clock wires on Metal4/Metal5; SRAM leads 0.718-0.747 at the tree"
r09-base-eco,e53b3d9 (ECO on r09-base),3,ECO two passes,0.030 (sign-off),0.000 (sign-off),0.065 (sign-off),0,,,"pass 1: 20 cells, 45 nets; pass 2: nothing to change; sign-off timing checks pass; A_DOUT worst 9.5 fF"
r10,e53b3d9,3,make signoff from a clean build (one ECO round of two passes),0.030 (sign-off),0.000 (sign-off),0.064 (sign-off),0,"33,815 (M2.d min area, patch wires dropped)","633,418","SIGNOFF FAIL: 25 checks pass; grid, ir, routing, drc, rebuilt, faults fail (causes in the record)"
r11,3644c4b,3,make signoff from a clean build (one ECO round of two passes),0.030 (sign-off),0.000 (sign-off),0.064 (sign-off),0,0,"633,418","SIGNOFF PASS: 32 checks; all own checks pass; release bars in r11-release"
r11-release,3644c4b (r11's build),3,signoff run --release on r11's build (7 minutes),0.030 (sign-off),0.000 (sign-off),0.064 (sign-off),0,0,"633,418","SIGNOFF PASS at the release bars: 32 checks; 10 of 10 faults caught; release 1.0"
r12,81b5806 then 0a409d0,3,make signoff from a clean build (stopped),,,,,,,"stopped before its ECO both times, to free the cores for r13 and r14; no result"
r13,7b3fd90,3,make signoff from a clean build (ECO crashed),-0.003 (ECO pass 1 routed),-0.011 (ECO pass 1),0.055 (ECO pass 1),0,,,"SRAM input diodes (384); strict antenna check passes on the base GDS; ECO pass 2 crashed in a pin swap (signal 11)"
r13-eco,ff56c4f (ECO again on r13's base; 6 threads),3,ECO two passes and sign-off,0.048 (sign-off),0.000 (sign-off),0.055 (sign-off),0,0,"635,419","31 checks pass; rebuilt fails (views of release 1.0); strict antenna check passes after its path fix"
r14,ff56c4f,3,make signoff from a clean build (stopped after the views),0.048 (ECO),0.000 (ECO),0.055 (ECO),0,,"635,419","final database byte-equal to r13-eco; its views committed in 3000844"
r15,3000844,3,make signoff from a clean build (one ECO round of two passes),0.048 (sign-off),0.000 (sign-off),0.055 (sign-off),0,0,"635,419","SIGNOFF PASS: 32 checks; all own checks pass, strict antenna included; database and views byte-equal to r14"
r15-release,3000844 (r15's build),3,signoff run --release on r15's build (10 minutes),0.048 (sign-off),0.000 (sign-off),0.055 (sign-off),0,0,"635,419","SIGNOFF PASS at the release bars: 32 checks; 10 of 10 faults caught; release 1.1"
r16-a,uncommitted before c0452a7 (first port buffer script),3,global placement (stopped),,,,,,,"RSZ-3006 in timing-driven global placement: repair cannot split a net with a dont-touch load (the output buffers); output buffers left free of dont-touch"
r16-b,uncommitted before c0452a7 (first decap script),3,detailed route (stopped),,,,0,,,"DPL-0002: filler_placement with decap cells alone cannot fill a 846-site gap; decap placed by its own script, gaps of up to three sites left to plain fill"
r16,c0452a7,3,"flow from global placement (synthesis and floorplan of r15), ECO, sign-off --record",0.033 (sign-off),0.000 (sign-off),0.072 (sign-off),0,0,"637,199","port buffers and decap (49,383 cells, 1.62 nF); every check passes but rebuilt (views of release 1.1); all own checks pass, check-port-boundary included; wrote runs/signoff.csv and views/"
r17,c0452a7,3,make signoff from a clean build (one ECO round of two passes),0.033 (sign-off),0.000 (sign-off),0.072 (sign-off),0,0,"637,199","SIGNOFF PASS: 32 checks; all own checks pass, port boundary included; final database byte-equal to r16's, views equal to views/ (58 min)"
r17-release,c0452a7 (r17's build),3,signoff run --release on r17's build,0.033 (sign-off),0.000 (sign-off),0.072 (sign-off),0,0,"637,199","SIGNOFF FAIL: faults 10 of 11; the moved port buffer fault's command stopped under bash -e at make final-parasitics (open net) before the port check ran; fixed in df5675b"
r17-release-2,df5675b configuration (r17's build),3,signoff run --release -j 6 on r17's build,0.033 (sign-off),0.000 (sign-off),0.072 (sign-off),0,0,"637,199","SIGNOFF PASS at the release bars: 32 checks; 11 of 11 faults caught"
r18,df5675b,3,make signoff from a clean build (one ECO round of two passes),0.033 (sign-off),0.000 (sign-off),0.072 (sign-off),0,0,"637,199","SIGNOFF PASS: 32 checks; all own checks pass; final database byte-equal to r16's and r17's, views equal to views/ (62 min)"
r18-release,df5675b (r18's build),3,signoff run --release on r18's build (9 min),0.033 (sign-off),0.000 (sign-off),0.072 (sign-off),0,0,"637,199","SIGNOFF PASS at the release bars: 32 checks; 11 of 11 faults caught; release 1.2"
r18-release-2,32aca47 configuration (r18's build),3,make release on r18's build (22 min),0.033 (sign-off),0.000 (sign-off),0.072 (sign-off),0,0,"637,199","SIGNOFF PASS at the release bars: 32 checks; 13 of 13 faults caught, the new decap and strict antenna faults included (faults check 811 s)"
r18-density,df5675b (r18's GDS),3,the kit's density rules alone on r18's final GDS (probe),,,,,,,"Activ 37.34%, GatPoly 22.90%, Metal1 37.62% within bounds; Metal2 14.31%, Metal3 18.08%, Metal4 14.23%, Metal5 10.17% (min 35%), TopMetal1 7.68% (min 25%), TopMetal2 0%: no fill in the block (223 s)"
c1-c13,uncommitted settings on r18's 3_place.odb,3,tree step only (do-cts),,,,,,,"tree trials: clock network 7.2 to 10.7 mW against 18.2 mW for r18's own tree in the same estimate; c12 (clock gates trimmed whole, buf_2 leaves, buf_4 tree) 7.63 mW, 175 trims, 0.183 ns (runs/r24_clock_power.rst)"
r19,b22a490,3,make signoff --record; stopped at the tree,,,,,,,"leaf trim ran away: 1,234 buf_2 trims, latest arrival moving each pass, 0.256 ns"
d1-d3,uncommitted settings on r19's 3_place.odb,3,tree step only (do-cts),,,,,,,"guarded trim: buf_4 166 trims 0.192 ns; buf_2 642 trims 0.335 ns; target 0.16 ns 428 trims 0.192 ns"
r20,36890e1,3,make signoff --record (one ECO round of one pass),0.222 (sign-off),0.000 (sign-off),0.052 (sign-off),0,0,"600,722","SIGNOFF FAIL on rebuilt alone; 40.39 mW, clock network 7.88 mW; own checks failed: register skew 0.463 ns, port stub 11.1 fF"
r21,214fb5a,3,make signoff --record; stopped in the base flow,,,,,,,"ECO hold margin 0.08 ns; stopped since its tree was r20's"
r22,a9fb5ab,3,make signoff --record; stopped after the base flow,,,,,,,"buf_8 tree buffers: 0.204 ns at the tree, 0.315 ns routed (check-clock-skew on sign-off's base extraction)"
r23,8ba211c (side branch),3,make signoff --record at 6 threads; stopped after the base flow,,,,,,,"clock nets routed on Metal4 and Metal5 only: 0.338 ns routed; dropped"
r24,89032d2 (r22's base flow),3,ECO with skew trim (two passes) and the rest of make signoff with --record,0.085 (sign-off),0.000 (sign-off),0.079 (sign-off),0,0,"601,924","every check but rebuilt passed (the views of release 1.2); every own check passed; 41.10 mW, clock network 8.64 mW, skew 0.265 ns; views and runs/signoff.csv committed in 2e7a395"
r25,2e7a395,3,make signoff from a clean build; stopped after the rebuilt check failed,,,,,,,"base byte-equal to r22's and r24's, ECO figures equal to r24's, but its final database differed: Liberty models missed r24's by up to 13 ps (s_axis_tuser, scan_in[2]); the ECO took its 18 single-pin hold cells in an order of memory addresses"
r26,ef568ff (r25's base),3,ECO and views,0.084 (ECO report),,0.079 (ECO report),0,,,"ECO cells taken in the order of their names; final database byte-equal to r27's"
r27,ef568ff,3,make signoff from a clean build with --record (one ECO round of two passes),0.084 (sign-off),0.000 (sign-off),0.079 (sign-off),0,0,"601,924","SIGNOFF PASS: 31 checks, rebuilt within tolerance of r24's views; all own checks pass; 41.10 mW, clock network 8.64 mW, skew 0.265 ns; release 1.3"
r27-release,ef568ff (r27's build),3,make release on r27's build (about 20 min),0.084 (sign-off),0.000 (sign-off),0.079 (sign-off),0,0,"601,924","SIGNOFF FAIL on faults alone (13 of 14): the power breakdown's fault found no sign-off folder in sign-off's copy of the project; every other check passed, record within 2%"
r27-release-2,29f5b9f (r27's build),3,make release on r27's build (23 min),0.084 (sign-off),0.000 (sign-off),0.079 (sign-off),0,0,"601,924","SIGNOFF PASS at the release bars: 32 checks; 14 of 14 faults caught (faults check 842 s); record within 2% of runs/signoff.csv; release 1.3"
r27-density,ef568ff (r27's GDS),3,the kit's density rules alone on the final GDS (probe; 171 s),,,,,,"601,924","deck status 1: Metal2 to Metal5 14.21 to 18.04% and TopMetal1 7.68% below their minima, within 0.3 points of r18's; runs/r27_density_probe.rst"
r28,29f5b9f,3,make signoff from a clean build without --record (68 min),0.084 (sign-off),0.000 (sign-off),0.079 (sign-off),0,0,"601,924","SIGNOFF PASS: 32 checks, rebuilt and record included; all own checks pass; final database byte-equal to r27's; release 1.3"
r28-release,29f5b9f (r28's build),3,make release on r28's build (20 min),0.084 (sign-off),0.000 (sign-off),0.079 (sign-off),0,0,"601,924","SIGNOFF PASS at the release bars: 32 checks; 14 of 14 faults caught (faults check 765 s); release 1.3"
r28-release-main,fc56552 (a copy of r28's build),3,signoff run --release -j 7 with main's configuration (20 min),0.084 (sign-off),0.000 (sign-off),0.079 (sign-off),0,0,"601,924","SIGNOFF PASS: 15 of 15 faults, the decap capacitance fault open_decap_cell included"
x1-x12,trial clones of 6dd1de6 to eeece78,3,"tree-step and routed trials of spares, ties and clock leaves (runs/r29_release_1_4_trials.rst)",,,,,,,"x9 routed: setup +0.080, hold +0.080, skew 0.246 ns, clock pins 92.2 ps at typical, 42.67 mW, clock network 9.87 mW; check-fanout and port boundary failed"
t1,f88d201,3,make signoff with --record (stopped in the ECO),-0.173 (flow),,,,,,ECO stalled with the clock gates moved; pass 3 stopped with EST-0104 on a fanout that counted antenna diodes
r29,81c8818 (views and sign-off on fc44fc0),3,make signoff NUM_CORES=12 SIGNOFF_ARGS=--record,0.117 (sign-off),0.000 (sign-off),0.080 (sign-off),0,0,"614,283","SIGNOFF FAIL: 29 passed, rebuilt and faults failed (two faults picked spares); port boundary failed on 15 stubs; clock network 11.11 mW"
r30-first,0221131,3,make signoff NUM_CORES=7 SIGNOFF_ARGS=--record (stopped at global route),,,,,,,"EST-0104 in the repair, with the port diodes placed after the first global route"
r30,59767e1,3,make signoff NUM_CORES=7 SIGNOFF_ARGS=--record,0.141 (sign-off),0.000 (sign-off),0.081 (sign-off),0,0,"612,160","SIGNOFF FAIL on rebuilt alone (release 1.3's views), 30 passed, faults 11 of 11; port boundary failed on 3 stubs (at most 11.0 fF); 43.10 mW, clock network 10.49 mW; views and runs/signoff.csv committed in f8842cb"
r31,"59767e1, then f8842cb",3,"make signoff's steps without --record, NUM_CORES=7, in a fresh clone (runs/release_1_4.rst)",0.141 (sign-off),0.000 (sign-off),0.081 (sign-off),0,0,"612,160","SIGNOFF PASS: 32 checks, rebuilt and record included; final database and views byte-equal to r30's; port boundary failed on 3 stubs; candidate for release 1.4"
r31-release,f8842cb (r31's build),3,make release on r31's build (about 20 min),0.141 (sign-off),0.000 (sign-off),0.081 (sign-off),0,0,"612,160","SIGNOFF FAIL on faults alone, 16 of 17: moved_port_buffer's clean copy fails check-port-boundary (three stubs over 10 fF); release 1.4 not cut"
y1-y3,trial clones of 1bc1b7d with the tree and port diode changes,3,"tree-step and routed trials of the subtree trim, sized trims and port diodes (runs/r29_release_1_4_trials.rst)",,,,,,,"y1 routed: setup +0.136, hold +0.067, skew 0.223 ns, 41.39 mW, clock network 8.80 mW, port stubs at most 7.9 fF; y3 (r31's placement): 41.70 mW, clock network 9.16 mW"
r32,4ebee55,3,make signoff NUM_CORES=7 SIGNOFF_ARGS=--record,0.139 (sign-off),0.000 (sign-off),0.084 (sign-off),0,0,"607,946","SIGNOFF FAIL on rebuilt alone (the first candidate's views), 30 passed, faults 11 of 11; every own check passed; 41.40 mW, clock network 8.80 mW; views and runs/signoff.csv committed in a992f50"
r33,"4ebee55, then a992f50",3,"make signoff's steps without --record, NUM_CORES=7, in a fresh clone (runs/release_1_4.rst)",0.139 (sign-off),0.000 (sign-off),0.084 (sign-off),0,0,"607,946","SIGNOFF PASS: 32 checks, rebuilt and record included; every own check passed; final database byte-equal to r32's; release 1.4"
r33-release,a992f50 (r33's build),3,make release on r33's build (about 16 min),0.139 (sign-off),0.000 (sign-off),0.084 (sign-off),0,0,"607,946","SIGNOFF PASS: faults 17 of 17; release 1.4 cut"
r33-density,a992f50 (r33's GDS),3,the kit's density rules alone on the final GDS (150 s),,,,,,,"Activ 37.17%, Metal1 37.84%, Metal2 to Metal5 14.14 to 18.47%, TopMetal1 7.68%; 38 markers, the same rules as on releases 1.2 and 1.3 (runs/r33_density_probe.rst)"
r34,a0f72b7,3,make signoff NUM_CORES=7 (the mended resets; the ECO's fourth pass crashed OpenROAD),-0.110 (ECO pass 3 routed),-0.768 (ECO),0.254 (ECO),0,,,"routed base -0.571 ns at sign-off's extraction, spread 0.349 ns; the rotate path to phasor_q stayed below zero in three passes; no final database (runs/release_1_5.rst)"
r34-size,bf53de0 with r34's synthesis,3,signoff run --only lock and size,,,,,,,"both pass at the locked 31,000 cells: 32,789 cells against at most 46,500, 34,501 synthesised"
t1,trial clone on r34's base with capture trims alone,3,ECO pass 1 (stopped while routing),-0.042 (ECO estimate),,,,,,"the launch side left alone; led to the launch trim upsize of ec89c0b"
r35,ec89c0b on r34's base,3,"ECO, make final-parasitics, make views, make signoff-run SIGNOFF_ARGS=--record, NUM_CORES=7",0.108 (sign-off),0.000 (sign-off),0.082 (sign-off),0,0,"615,720","SIGNOFF FAIL on rebuilt alone (release 1.4's views), 29 passed, faults 11 of 11; every own check passed; 41.82 mW, clock network 9.04 mW; views and runs/signoff.csv committed in cd396d4"
r35-release,cd396d4 (r35's build),3,make release on r35's build (about 27 min),0.108 (sign-off),0.000 (sign-off),0.082 (sign-off),0,0,"615,720","SIGNOFF PASS: 31 checks, faults 17 of 17; release 1.5 cut"
r36,"ec89c0b, then cd396d4",3,"make signoff's steps without --record, NUM_CORES=7, in a fresh clone (runs/release_1_5.rst)",0.108 (sign-off),0.000 (sign-off),0.082 (sign-off),0,0,"615,720","SIGNOFF PASS: 31 checks, rebuilt and record included; every own check passed; base byte-equal to r34's, final database and views byte-equal to r35's; release 1.5"
