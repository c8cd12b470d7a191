run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
R01,4b06089,detailed placement,-4.569,-3164,-0.62,,,1150000,72062,first full-size placement; no repair_timing; see R01.rst
R02,a8b6f3c,detailed placement with timing repair and scan,-0.101,-0.533,-0.614,,,1085617,65760,RTL pipelined and LANES 8; see R02.rst
R03,48ca429,clock tree and repair; global route stopped,-0.137,-0.452,0.033,,,1553870,,clock tree misses insertion and skew budgets; timing-driven global route did not converge; see R03.rst
R04,48ca429,clock tree with branch balance,-0.064,-0.091,0.038,,,,,clk insertion 2.883 ns and skew 0.332 ns at slow; see R04.rst
R05,ddc8298,global route for congestion (stopped),,,,,,,,antenna repair still rerouting after 45 min; no database written; see R05.rst
R06,ce2635e,global route experiments on R05's database,,,,2325,,,,overflow over the middle macro row from nets crossing it; channel mouth buffers and scan order fix it; see R06.rst
R07,58543d0,synthesis to GDS and whole sign-off,-0.352,-0.510,-0.065,0,0,1487795,101769,flow extracted setup +0.101; clock skew 0.642 at slow once routed; see R07.rst
R08,6f94564,synthesis to GDS and whole sign-off,+0.405,0,+0.065,0,0,1537601,104675,setup and hold met in sign-off; clock skew 0.690 at slow once routed; rtl 45 registers; see R08.rst
R08B,517a461,stepping B ECO on R08's final database (flow extraction),-0.725,-14.737,+0.031,,0,1537601,104675,metal-only: 21 spare gates and 4 spare flops; priority term misses setup at slow; see R08B.rst
R10,bfc2515,detailed route (stopped at the ECO),-0.334,,+0.038,0,0,,,macro output buffers; wide clock trunk on Metal2 to Metal5; routed clock skew 0.407 at slow; see R10.rst
R11,d1799dd,synthesis to GDS and whole sign-off,-0.400,-0.400,+0.047,0,0,1582000,,one setup endpoint after the ECO's new route; clock skew 0.316 and insertion 2.866 at slow; rtl and SRAM output capacitance pass; see R11.rst
R11B,996f205,stepping B ECO on R11's final database (flow extraction),-0.326,-4.652,-0.320,,0,1582000,,metal-only: 22 spare gates and 1 spare flop for the priority and 22 gates and 4 flops for the flag; priority path +0.204 at slow; the reroute moved the clk_regs trunk and hold fails (fast -0.226); see R11B.rst
R11B-H,a18d39a,stepping B ECO on R11 with the touched nets routed apart (flow extraction),-0.601,-10.384,+0.007,,24,1582000,,0 other nets with changed wires; hold back to R11; 24 Metal2 violations at rewired pins; DRT_END_ITER=10; priority path -0.246 at slow; see R11B.rst
R12,72cd97a,synthesis to GDS and whole sign-off,-0.024,-0.024,+0.048,0,0,1602857,,sign-off setup and hold met; electrical routing lvs parasitics pass; 1 antenna net; clock skew 0.319 at slow; see R12.rst
R13,fdcfeb2,synthesis to GDS (sign-off cut off by the machine's stop),+0.052,0,+0.050,0,0,1607675,,antenna and spares pass; sign-off setup +0.228 at slow; clock skew 0.362 at slow and two A_CLK leads under 0.5 ns; see R13.rst
R13B,1f7fd71,stepping B ECO on R13's final database (flow extraction),-0.074,,+0.050,,0,1607675,,metal-only: 23 gates and 1 flop and 23 gates and 4 flops; 19 other nets with changed wires; no violation or antenna net; priority path +0.508 at slow; see R13.rst
R14,ca60e52,one make signoff from a clean checkout: synthesis to GDS and whole sign-off,+0.052,0,+0.050,0,0,1607675,,sign-off setup +0.228 and hold +0.081; 28 checks pass; rtl fails on two merged registers (passes alone at fee9e2d); clock skew 0.362 at slow; see R14.rst
R14B,ca60e52,stepping B ECO and whole sign-off in R14's make signoff,-0.074,-0.524,+0.050,,0,1607675,,"sign-off setup +0.213 and hold +0.081; fails on a short at a spare diode from the antenna round, one spare at 318 fF, four buffers at 9 loads, 20 undecided registers in equiv; see R14.rst"
R16B,fada7cb,stepping B ECO on R14's final database and whole sign-off,-0.077,-0.549,+0.049,,0,1607675,,SIGNOFF PASS basalt_rx-b (30 passed); sign-off setup +0.210 and hold +0.081; largest spare load 282.9 fF of 300; 23 gates and 1 flop and 23 gates and 4 flops; see R16B.rst
R15,014e067,one make signoff from a clean checkout: synthesis to GDS and whole sign-off,+0.052,0,+0.050,0,0,1607675,,SIGNOFF PASS basalt_rx (29 passed); sign-off setup +0.228 and hold +0.081; final database equal to R14's; own clock report 0.362 at slow (listed miss); see R15.rst
R15B,014e067,stepping B ECO in R15's make signoff with the respin from before fada7cb,-0.074,-0.524,+0.050,,0,1607675,,respin as R14B with the tie net rerouted; sign-off stopped by the out-of-memory killer in DRC; routing and lvs clean; electrical and equiv open as R14B; no verdict; see R15.rst
R17,4069fe3,one make signoff from a clean checkout: synthesis to GDS and whole sign-off of both revisions; release 1.0,+0.052,0,+0.050,0,0,1607675,,base database equal to R14's and R15's; in-run sign-off SIGNOFF FAIL on rtl alone (random runs moved nothing behind [[retimed]]); --release run on R17's files SIGNOFF PASS basalt_rx (30 passed); own clock report 0.362 at slow (listed miss); see R17.rst
R17B,4069fe3,stepping B ECO in R17's make signoff and whole sign-off,-0.077,-0.549,+0.049,,0,1607675,,database equal to R16B's; SIGNOFF PASS basalt_rx-b (30 passed) in the run; sign-off setup +0.210 and hold +0.081; see R17.rst
R18,f5fb247,one make signoff from a clean checkout at 12 threads: synthesis to GDS and whole sign-off; RTL with one register for each merged pair,+0.041,0,+0.040,0,0,1601941,,"flow ECO after on the new netlist (68,781 cells); base sign-off failed parasitics (spare_gate_250_lo read in pieces by extraction) and electrical (scan_in[6] with no port buffer) and was stopped before DRC and mutants; rtl passed with no [[retimed]] (242 next states on random runs); own clock report at slow: insertion 3.076 and skew 0.346; see R18.rst"
R18B,f5fb247,stepping B ECO in R18's make signoff,-0.098,-0.755,+0.040,,0,1601941,,"respin clean (0 violations, 0 antenna nets), 22 gates and 1 flop and 23 gates and 4 flops; sign-off failed the base's two checks on the same net and port and was stopped; see R18.rst"
R19,755c74e,ECO to sign-off at 12 threads on a copy of R18's build up to the detailed route: port buffer and nets-in-pieces step,+0.092,0,+0.039,0,0,1601714,108451,"SIGNOFF PASS basalt_rx (29 passed) in the run; sign-off setup +0.353 and hold +0.077; rtl 7 of 7 with no [[retimed]]; own clock report at slow: skew 0.357, insertion 3.089, u_res0 lead 0.429; not a clean checkout; see R19.rst"
R19B,755c74e,stepping B ECO in R19's make signoff,+0.010,0,+0.038,,0,1601714,,"respin clean, 22 gates and 1 flop and 23 gates and 4 flops, base layers equal; sign-off stopped by the out-of-memory killer after 25 checks passed; routing and LVS passed when run again alone; no verdict; see R19.rst"
R20,9cf6799,one make signoff from a clean checkout at 8 threads: synthesis to GDS and whole sign-off of both revisions (release 1.0.1),+0.092,0,+0.039,0,0,1601714,108451,"SIGNOFF PASS basalt_rx (29 passed) in the run; sign-off setup +0.353 and hold +0.077; rtl 7 of 7 with no [[retimed]]; 5_route.odb equal to R18's; own clock report at slow: skew 0.357, insertion 3.089, u_res0 lead 0.429; see R20.rst"
R20B,9cf6799,stepping B ECO in R20's make signoff,+0.010,0,+0.038,,0,1601714,,"SIGNOFF PASS basalt_rx-b (30 passed) in the run; sign-off setup +0.263 and hold +0.077; respin clean, 22 gates and 1 flop and 23 gates and 4 flops, base layers equal; see R20.rst"
R21,9de7fab,power and area breakdown of R20's final layout (no new layout),,,,,,1601714,108451,"sign-off's 59.316 mW by group: clock network 29.454, registers 20.731, logic 7.102, SRAM 2.029 (estimate); 927 leaf buffers of buf_16; buf_4 there computes 8.5 mW less; 10,377 tie cells; see R21.rst"
R22,f23fe22,trial trees from R20's placement inputs to the tree stage (e1 buf_4 leaves and shared ties; e2 also eight gate rounds; e3 -no_insertion_delay stopped),-0.153,-0.651,-0.010,,,1486220,97001,"e2 at the tree stage: 41.156 mW against R20's 50.553 (workload activity, placement parasitics), 960 balance pads, 3,017 ties, 1,249 hold cells, latest register 3.542 ns; see R22.rst"
R23,ee91f76,trace of the tree stage's hold repair on R20's placement (scratch copy of the stage),-0.21,,+0.05,,,,,"u_res0 and u_res2 A_CLK slew 2.1 ns without their tap repeaters; 347 of 1,164 hold cells on their pins; repeaters before repair: 912 cells; hold-cells lists 47 on R20 before the ECO and 13 on its final layout; see R23.rst"
R24,aeb8dd6,incremental ECO route trials on R20's routed database,,,,,0,,"DRT-1010 from in-session extraction (2,450 nets); DRT-1231 from wires left by the antenna check on cleared nets; incremental route of 3,511 nets in 16.5 min at 8 threads with 0 violations, but 438 clock trunk nets drawn again; see R24.rst"
R25,f23fe22,e1 through detailed route; e2 through global route; e4 repair on the global routes (stopped),-0.50,,-0.19,0,0,,,"e1 extracted after the detailed route: setup -0.50 on u_res0/A_ADDR[2], hold -0.19 on SCE pins, spread 0.338 ns; e4 setup repair -1.034 to -0.542 ns, hold repair stalled in incremental mode; see R25.rst"
R26,ee91f76,release 1.1 flow to the detailed route (tree at 4 threads; routes at 6),-0.695,,-0.217,0,0,1497479,99047,"sign-off power check on the routed database before the ECO: 50.034 mW; flow extraction: 48.791 mW against R20's 58.251 mW at the same point (workload activity); hold-cells PASS; u_res4 lead 0.341 ns; spread 0.329 ns, latest 3.515 ns; see R26.rst"
R28,7639d1c,ECO trial on R26's routed database routing its nets apart with every other wire held (stopped),-0.695,,-0.217,,323,,,"2,698 nets with 92,826 held: 23.5 min at 6 threads and 323 violations left; a release round of 396 nets stayed at 52; stopped at 74 min; the ECO's three lead moves leave 3 setup endpoints; see R28.rst"
R29,7639d1c,global route with setup and hold repair and a second global route (e6) through the detailed route; e7 with the lead moves at the global route (stopped),-1.243,,-0.027,0,0,,,"flow extraction before the ECO: hold -0.027 ns for 950 delay cells, but the second global route redrew the tree: spread 0.504 ns, setup -1.243 ns; lead moves at the global route: hold -0.168 to -0.257 ns; see R29.rst"
R30,7639d1c,ECO trial on R26's routed database routing its nets incrementally in its own session (stopped by a net in pieces),-0.827,,-0.167,,0,,,"after its first round setup -0.827 and hold -0.167 ns (those columns); 6,731 nets routed with no violation in 85 min at 6 threads (two rounds, three antenna rounds); 787 kept nets rewritten; 86 nets in pieces on extraction; see R30.rst"
R27,7639d1c,release 1.1 flow from a clean checkout at 8 threads; ECO stopped at its last check (a net in pieces); database mended in a scratch session and signed off,+0.207,0,+0.036,0,19513,1510704,99950,"sign-off setup +0.207 ns at slow and hold +0.036 ns at fast; power 50.12 mW; routing check: 19,512 min-area faults from wires saved after an in-session extraction and 1 doubled via; stepping B's lvs: a short with a held clock leaf; own clock report: spread 0.446 and insertion 3.623 ns; not released; see R27.rst"
R31,991f0bb,ECO of 991f0bb on R27's routed database through the final stage and the GDS (copied build up to 5_route.odb),-1.406,-136.748,-0.014,,,,,"flow's view (scan_en and test_mode free); the net in pieces joined by paths over runs; 6_final.def keeps 166,628 patches (R27: 226); sign-off routing check PASS 6 of 6; 1 h 50 min for ECO, final and GDS at 8 threads; see R31.rst"
R32,483174c,receiver repairs from a clean checkout at 12 threads; the ECO stopped twice in round 2 (GRT-0116 and DRT-0352) and resumed on its fixes (d3008f5); the third attempt stopped at its last check on a net in pieces (spare_gate_208_lo),-0.210,,-0.123,0,0,,,"before the ECO on the flow's extraction (those columns); global route no overflow; detailed route no violation; clock spread 0.366 ns and latest 3.483 ns before the ECO; see R32.rst"
R33,9911ef9 to 50acce1,release 1.1 flow with the receiver repairs from a clean checkout at 12 threads; join stage stopped once (spare_gate_39_lo) and make resumed at 30dc25c; stepping B respun again at 50acce1 on a copy of the build folder,+0.350,0,+0.059,0,0,1515953,100590,"sign-off of the base: SIGNOFF PASS (power 50.64 mW, IR 0.113%); first respin of stepping B: setup -0.041 ns; second respin (50acce1): SIGNOFF PASS, setup +0.281 ns; own scripts: clock report (0.383 ns spread, 3.482 ns insertion at slow) and spare share (3.01%) miss; see R33.rst"
R34,45ba6df (flow of 47ffaf1),spares' plan from a clean checkout at 12 threads; base and stepping B in one make signoff,+0.279,0,+0.078,0,0,1511453,100311,"sign-off of both revisions fails antenna only (u_banks/net25928 left by the ECO's second round, ratio 261); stepping B setup +0.197 ns, 22 gates and 1 flop and 24 gates and 4 flops; spare share 2.83% (check-spares PASS); own clock report misses (0.345 ns spread, 3.462 ns insertion at slow); power 50.19 mW; see R34.rst"
R35,0cc0985,ECO onward resumed on a copy of R34's build folder at 12 threads; base and stepping B in one make signoff,+0.279,0,+0.078,0,0,1511459,100312,"not a clean checkout; the ECO's second round left no antenna net; SIGNOFF PASS basalt_rx (power 50.19 mW, IR 0.129%) and SIGNOFF PASS basalt_rx-b; spare share 2.83%; own clock report misses as in R34; see R35.rst"
R36,8f48de7 (sign-off at 9a9a522),clean checkout at 12 threads to the GDS and stepping B's respin; sign-off in a second make signoff THREADS=8 at 9a9a522 on its build folder,+0.279,0,+0.078,0,0,1511459,100312,"ECO antenna nets left 0 (both rounds); SIGNOFF PASS basalt_rx (power 50.19 mW, IR 0.129%); stepping B sign-off killed for memory and run again alone: SIGNOFF PASS basalt_rx-b (setup +0.197 ns, 50.20 mW); spare share 2.83% (check-spares PASS); own clock report misses (0.345 ns, 3.462 ns at slow); see R36.rst"
R37,9a9a522,clean checkout at 12 threads; flow to the GDS,+0.067,,+0.037,0,0,1511459,,"flow figures (ECO after, flow's extraction) equal R36's at every stage; ECO antenna nets left 0; spare share 2.83%; sign-off not ended at the record; see R37.rst"
