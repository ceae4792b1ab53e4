run,date,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-1,2026-12-22,none (RTL before the shared array),synthesis,,,,,,,synthesis.rst
synth-2,2026-12-22,4660a2f,synthesis,-1.38 (estimate),,,,,4078635,synthesis.rst
synth-3,2026-12-22,316974b,synthesis,-1.29 (estimate),,,,,4080338,synthesis.rst
place-1,2026-12-22,none (trial floorplans),placement,,,,"3 channel mouths over derated capacity at 52.66 um; feedthrough column about 3000 tracks over before its blockage",,,placement.rst
place-2,2026-12-22,1bf5eef without setup repair,placement,-0.54,-5.67,,"77 gcell edges, 84 tracks over derated capacity, none over raw",,6000000,placement.rst
place-3,2026-12-22,1bf5eef,placement,0.49,0.00,,"31 gcell edges, 34 tracks over derated capacity, none over raw; pin channels 0",,6000000,placement.rst
bench-1,2026-12-22,4660a2f,bench,,,,,,,verification.rst
mut-1,2026-12-22,4660a2f,coverage and mutants,,,,,,,verification.rst
early-1,2026-12-22,16dc77a,early sign-off on place-3,,,,,,,placement.rst
mut-3,2026-12-22,ef19421,coverage and mutants,,,,,,,verification.rst
flow-1,2026-12-22,647b75d,finish and GDS,0.39 (flow's extraction),0.00,0.09 at ff,"0 edges short of tracks; 173 gcell edges, 221 tracks over the derated capacity",0,6000000,layout.rst
signoff-1,2026-12-22,647b75d,whole sign-off of flow-1,0.463 (sign-off extraction),0.00,0.107 at ff,0 router violations,30 npc.2 markers,6000373,signoff.rst
flow-2,2026-12-23,0503d63,finish and GDS,0.10 (flow's extraction),0.00,0.11 at ff,"0 edges short of tracks; 137 gcell edges, 179 tracks over the derated capacity",0,6000000,signoff.rst
mut-4,2026-12-23,46c2a32,coverage and mutants,,,,,,,verification.rst
flow-3,2026-12-23,59f77c7,finish and GDS,0.34 (flow's extraction),0.00,0.11 at ff,"0 edges short of tracks; 106 gcell edges, 149 tracks over the derated capacity",0,6000000,layout.rst
signoff-2,2026-12-23,9694774,whole sign-off of flow-3,0.395 (sign-off extraction),0.00,0.119 at ff,0 router violations,0 markers,6000373,signoff.rst
flow-4,2026-12-23,6af0e6f,finish and GDS,0.26 (flow's extraction),0.00,0.10 at ff,"0 edges short of tracks; 75 gcell edges, 102 tracks over the derated capacity",0,6000000,layout.rst
signoff-3,2026-12-23,6af0e6f,whole sign-off of flow-4 (stopped after structure failed),,,,,,6000373,signoff.rst
flow-5,2026-12-23,46cfdc9,finish and GDS,0.315 (flow's extraction),0.00,0.120 at ff,"0 edges short of tracks; 85 gcell edges, 111 tracks over the derated capacity",0,6000000,layout.rst
signoff-4,2026-12-23,46cfdc9,whole sign-off of flow-5: SIGNOFF PASS,0.297 (sign-off extraction),0.00,0.109 at ff,0 router violations,0 markers,6000373,signoff.rst
views-1,2026-12-23,ca6ecd5,"hand-off views of flow-5: models within 14 ps of flat timing, parasitics equal to the sign-off's",,,,,,6000373,handoff.rst
eco-trial-1,2026-12-23,0c51f19 (RTL with uncommitted ECO changes),synthesis of trial ECO RTL,,,,,,,synthesis.rst
bench-2,2026-12-23,c87fc8a,"bench, ten runs, every case frame through the design: pass in 84 s of runs",,,,,,,verification.rst
lanes8-1,2026-12-23,4a9e325,"bench at 8 depth lanes, ten runs: pass in 2 min 4 s, 128 cycles an A-line, planted radius fails",,,,,,,verification.rst
mut-5,2026-12-23,4a9e325,"mutants with the ten bench runs: 28 of 30, 18 of 20 in control logic",,,,,,,verification.rst
bench-3,2026-12-23,94daf1e,"lock, design and bench: SIGNOFF PARTIAL, ten runs passed, 94 s of runs",,,,,,,verification.rst
rtl-place-1,2026-12-23,78ebcc8 without setup repair,placement,-0.96,-5.80,,"45 gcell edges, 48 tracks over derated capacity, none over raw",,6000000,placement.rst
rtl-place-2,2026-12-23,code of 286d30d without setup repair,placement,-0.36,-2.20,,"69 gcell edges, 71 tracks over derated capacity, none over raw",,6000000,placement.rst
rtl-place-3,2026-12-23,none (two half accumulators in the shadow detector) without setup repair,placement,-0.62,-8.78,,"36 gcell edges, 37 tracks over derated capacity, none over raw",,6000000,placement.rst
rtl-place-4,2026-12-23,d79add5 without setup repair,placement,-0.23,-3.30,,"46 gcell edges, 47 tracks over derated capacity, none over raw",,6000000,placement.rst
bench-4,2026-12-23,d79add5,bench,,,,,,,verification.rst
mut-6,2026-12-23,d79add5,coverage and mutants,,,,,,,verification.rst
equiv-1,2026-12-23,d79add5,proof of the synthesized netlist against the RTL: EQUIVALENT,,,,,,,verification.rst
eco1-synth-1,2026-12-23,d578f66 (lcs_eco1 patched copy),synthesis; proof EQUIVALENT (exit 0),,,,,,4080560,synthesis.rst
eco2-synth-1,2026-12-23,d578f66 (lcs_eco2 patched copy),synthesis; proof EQUIVALENT (exit 0),,,,,,4080866,synthesis.rst
eco1-bench-1,2026-12-23,d578f66 (lcs_eco1 patched copy),"base testbench: BENCH FAIL in 6 of 6 runs, its model truncates",,,,,,,synthesis.rst
eco2-bench-1,2026-12-23,d578f66 (lcs_eco2 patched copy),"base testbench: BENCH FAIL in 6 of 6 runs, its model truncates and has no shadow penalty",,,,,,,synthesis.rst
model-eco2-1,2026-12-23,73f868b,reference model on settings_varied with SHADOW_PENALTY 0,,,,,,,verification.rst
bench-eco1-1,2026-12-23,9cb0d14 bench patch on 78ebcc8 (base RTL),test=rounding: BENCH FAIL as expected (truncation),,,,,,,verification.rst
bench-eco1-2,2026-12-23,9cb0d14 with the ECO patches of d578f66,eco-bench lcs_eco1: 7 of 7 runs BENCH PASS,,,,,,,verification.rst
bench-eco2-1,2026-12-23,9cb0d14 bench patches on lcs_eco1 of d578f66,test=shadow_penalty: BENCH FAIL as expected (field reads 0),,,,,,,verification.rst
bench-eco2-2,2026-12-23,9cb0d14 with the ECO patches of d578f66,eco-bench lcs_eco2: 8 of 8 runs BENCH PASS,,,,,,,verification.rst
bench-eco2-3,2026-12-23,ECO 1 bench of 9cb0d14 on lcs_eco2 of d578f66,"malformed, truncated and workload BENCH FAIL (finding E6)",,,,,,,verification.rst
place-4,2026-12-23,none (trial floorplans a b c on 445d52b),placement,"-0.77, -0.40, -0.89",,,"column 931/1681/445 gcells over derated capacity, mouths, spine; see record",,,placement.rst
place-7,2026-12-23,1cca5ed (trial floorplans a b c on 445d52b),placement,"-0.21, -0.14, -0.31","-1.77, -1.05, -2.43",,"none over raw tracks; 183, 265, 371 gcell edges over derated capacity",,"5460712, 5448266, 5401303",placement.rst
fp-a,2026-12-23,2a91caa (variant a on 445d52b),finish and GDS,0.330 (flow's extraction),0.00,0.101 at ff,"0 edges short of tracks",0,5460712,layout.rst
flow-6,2026-12-23,6a44b5d,finish and GDS,0.052 (flow's extraction; 0.098 by sign-off),0.00,0.119 at ff,"0 edges short of tracks; 121 gcell edges, 142 tracks over the derated capacity",0,5460712,layout.rst
signoff-5,2026-12-23,6a44b5d (clean checkout),"whole sign-off of flow-6 with --record: 28 checks passed, ir failed (feed points of the old die); own checks: check-views and equivalence-layout failed",0.098,0.00,0.128 at ff,0 router violations,0 markers,5460712,signoff.rst
ir-1,2026-12-23,ad12343,"the sign-off's IR check alone on flow-6 with the new feed points: PASS, 1.41% (25.4 mV)",,,,,,5460712,signoff.rst
eco-1,2026-12-23,8a05689,"ECO 1 on the base layout of dbeeaa5 to GDS: 133 cells added, 3 removed, 0 moved, 367 nets rerouted",0.144 (flow's extraction),0.00,-0.257 at ff (the base's feedthrough inputs),"0 edges short of tracks; 27 gcell edges, 29 tracks over the derated capacity in the incremental route",0,5460700,eco.rst
eco-2,2026-12-23,8a05689,"ECO 2 on eco-1 to GDS: 78 cells added, 3 removed, 1 resized and moved, 281 nets rerouted",-0.704 (flow's extraction),-2.80,-0.257 at ff (the base's feedthrough inputs),"0 edges short of tracks; 9 gcell edges, 10 tracks over the derated capacity in the incremental route",0,5460700,eco.rst
signoff-eco1-1,2026-12-23,8a05689,"frozen, placement, routing, antenna of eco-1: pass; goals without bench figures",,,,0 router violations,,5460700,eco.rst
signoff-eco2-1,2026-12-23,8a05689,"frozen, placement, routing, antenna of eco-2: pass",,,,0 router violations,,5460700,eco.rst
signoff-6,2026-12-23,0b11637 (clean clone of signoff-5),"whole sign-off of flow-6 with --record: SIGNOFF PASS, 29 checks passed",0.098,0.00,0.128 at ff,0 router violations,0 markers,5460712,signoff.rst
equiv-2,2026-12-23,e95c6fc,"two-step proof of the flow-6 finished netlist: synthesized netlist against RTL and finished netlist against synthesized netlist, both EQUIVALENT; planted fault named as a difference",,,,,,5460712,signoff.rst
eco-3,2026-12-23,f3f7cdc,"ECO 1 on the signed-off base to GDS: 133 cells added, 3 removed, 0 moved, 335 nets rerouted; own checks and both proofs pass",0.034 (flow's extraction),0.00,0.126 at ff,"incremental route over the base's overflow of 33 derated tracks",0,5460712,eco.rst
eco-4,2026-12-23,f3f7cdc,"ECO 2 (stage penalty in slot 0) on eco-3 to GDS: 97 cells added, 2 removed, 0 moved, 16 flops, 333 nets rerouted; own checks and both proofs pass",0.033 (flow's extraction),0.00,0.123 at ff,"incremental route over 61 derated tracks already in the layout",0,5460712,eco.rst
handoff-lcs-1,2026-12-23,0b11637 (clean clone),"hand-off of the base: views check passed, 76 files, sign-off PASS",,,,,,5460712,handoff.rst
signoff-eco1-2,2026-12-23,e95c6fc,"whole sign-off of eco-3 (lcs_eco1): 29 checks passed, record failed (no recorded row); mutant survivor 12 in the new quantizer",0.097,0.00,0.128 at ff,0 router violations,0 markers,5460712,eco.rst
signoff-eco2-2,2026-12-23,706ad99,"whole sign-off of eco-4 (lcs_eco2) with --record: 28 checks passed, electrical failed (4 pins of the register file's new SEARCH logic at 1.06 ns slew, 0.75 ns allowed); mutant survivor 12 remains (bench of 19e0335 not in this run)",0.096,0.00,0.127 at ff,0 router violations,0 markers,5460712,eco.rst
eco-5,2026-12-24,afec3e3,"ECO 1 on the rebuilt base with the slew repair of the ECO stage: 133 cells added, 3 removed, 0 moved, 335 nets rerouted, no pin over the slew limit; own checks and both proofs pass",0.034 (flow's extraction),0.00,0.126 at ff,"incremental route",0,5460712,eco.rst
eco-6,2026-12-24,afec3e3,"ECO 2 on eco-5 with the slew repair: 97 cells added, 2 removed, 0 moved, 310 nets rerouted, no pin over the slew limit; own checks and both proofs pass",0.033 (flow's extraction),0.00,0.122 at ff,"incremental route",0,5460712,eco.rst
signoff-eco2-3,2026-12-24,afec3e3,"sign-off checks electrical and slack alone on eco-6 (lcs_eco2): both pass, worst slew 0.549 ns at ss; partial, not a sign-off",0.097,0.00,0.128 at ff,,,5460712,eco.rst
signoff-eco1-3,2026-12-24,afec3e3,"sign-off checks that give the recorded figures, with --record, on eco-5 (lcs_eco1): the revision's row of runs/signoff.csv; partial, not a sign-off",0.097,0.00,0.128 at ff,,,5460712,eco.rst
release-1 lcs,2026-12-24,2662654 (clean clone),"make signoff SIGNOFF_FLAGS=--release from a clean checkout: base SIGNOFF PASS with --release, 30 checks; own checks pass; record within 2% of signoff-6",0.098,0.00,0.128 at ff,0 router violations,0 markers,5460712,release.rst
release-1 lcs_eco1,2026-12-24,2662654 (clean clone),"same run: lcs_eco1 SIGNOFF PASS with --release, 30 checks; 133 cells added, 3 removed, 0 moved; own checks pass; mutant survivor 107 besides the base's four",0.097,0.00,0.128 at ff,0 router violations,0 markers,5460712,release.rst
release-1 lcs_eco2,2026-12-24,2662654 (clean clone),"same run: lcs_eco2 SIGNOFF PASS with --release, 30 checks; 97 cells added, 2 removed, 0 moved, 16 flops; own checks pass; mutant survivor 107 besides the base's four",0.097,0.00,0.128 at ff,0 router violations,0 markers,5460712,release.rst
mut-7,2026-12-24,3a3de46,"bench with the back-to-back threshold frame in test=settings and its mutants on the base: 93.3% and 90%, survivors 9, 26, 101, 108; mutant 107 caught",,,,,,,verification.rst
mut-eco1-2,2026-12-24,3a3de46,"the same bench and mutants in the lcs_eco1 copy: 93.3% and 90%, survivors 9, 26, 101, 108; mutant 107 caught",,,,,,,verification.rst
handoff-1,2026-12-24,81452f2 (clean clone of release-1; layouts of 2662654),"make handoff of lcs, lcs_eco1 and lcs_eco2: every views check passed, 76 files each, sign-off PASS; LEF identical across revisions",,,,,,5460712,handoff.rst
power-1,2026-12-24,2662654 (release-1 sign-off output of the base),"power of release 1.0 split by SRAM clock pin, clock tree, clock gate, register and unit: 210.567 mW, SRAM clk0 35.792 and clk1 35.792, fixed 72.0, clock trees 20.645, gates 2.880, registers 26.799",,,,,,,power.rst
synth-4,2026-12-24,760ebdb,"synthesis of the gated RTL: 59,711 cells, 18,234 flops, 765 clock gates",,,,,,,synthesis.rst
bench-5,2026-12-24,760ebdb,"locked bench on the gated RTL: 14 of 14, 64 cycles per A-line, latency 798",,,,,,,verification.rst
lanes8-2,2026-12-24,760ebdb,"bench at 8 depth lanes on the gated RTL: 10 of 10",,,,,,,verification.rst
unit-1,2026-12-24,760ebdb,"search unit bench at 16 and 8 depth lanes with every gated clock checked in every cycle: pass",,,,,,,verification.rst
unit-2,2026-12-24,760ebdb,"unit bench with a group gate held open and with a deselect after a write removed: both fail as planted",,,,,,,verification.rst
flow-7,2026-12-24,9e97230,"gated base, branch gates copied per trunk quarter: routed clean, setup +0.219 ns ss, hold +0.102 ns ff (flow's extraction)",0.219,0,0.102,391 edges over derated,0,5460712,layout.rst
power-2,2026-12-24,9e97230,"sign-off power and IR checks alone on flow-7: 130.85 mW, IR 0.78%",,,,,,,layout.rst
signoff-7,2026-12-24,9e97230,"whole sign-off of flow-7, stopped after electrical failed: 4 SRAM data pins of u_ptr2 over the slew limit (0.898 ns)",,,,,,,layout.rst
eco-7,2026-12-24,9e97230,"ECO 1 on flow-7: leaf gate copies moved to the original branch gate's net by the ECO netlist; setup -3.56 ns, hold -6.16 ns",-3.56,-29.63,-6.16,,0,,eco.rst
eco-8,2026-12-24,c1b007d,"ECO 1 on flow-7 with the ECO netlist fixed: setup +0.220 ns, hold +0.100 ns; layout proof undecided on gates below branch gate copies",0.22,0,0.1,,0,,eco.rst
flow-8,2026-12-24,29a236d (flow as committed there but the route stage's slew rounds),"branch gates whole: setup +0.171 ns, hold +0.087 ns; both proofs EQUIVALENT; skew 0.67 ns at ss",0.171,0,0.087,334 edges over derated,0,5460712,layout.rst
signoff-8,2026-12-24,29a236d (as flow-8),"whole sign-off of flow-8, stopped in DRC: electrical failed on two u_ptr2 data pins (0.88 and 0.82 ns), every other finished check passed, LVS included",,,,,,,layout.rst
flow-9,2026-12-24,29a236d (one extracted slew round without margin),"slew round cleared the one pin that the flow's extraction saw",0.171,0,0.087,,0,5460712,layout.rst
flow-10,2026-12-24,29a236d (one extracted slew round with a 15% margin),"five pins over the slew limit after the round, new repeaters' inputs among them",,,,,,,layout.rst
flow-11,2026-12-24,29a236d,"slew rounds: none over after the second; setup +0.174 ns ss, hold +0.086 ns ff; worst slew 0.64 ns on the flow's extraction",0.174,0,0.086,334 edges over derated,0,5460712,layout.rst
signoff-9,2026-12-24,9c524c1,"whole sign-off of the gated base with --record: SIGNOFF PASS (29 passed); 128.85 mW, setup +0.276 ns, hold +0.099 ns, IR 0.78%",0.276,0,0.099,,0,5460712,power.rst
power-3,2026-12-24,9c524c1,"power of the gated base split by SRAM pin, tree, gate, register and unit: 128.848 mW, SRAM clock pins 1.791",,,,,,,power.rst
eco-9,2026-12-24,9c524c1,"ECO 1 on flow-11: 118 added, 0 removed, 0 moved; setup +0.165 ns, hold +0.090 ns; own checks and both proofs pass",0.165,0,0.09,,0,,eco.rst
eco-10,2026-12-24,9c524c1,"ECO 2 on eco-9: 78 added, 3 removed, 0 moved, 16 flops; setup +0.166 ns, hold +0.091 ns; own checks and both proofs pass",0.166,0,0.091,,0,,eco.rst
signoff-eco1-4,2026-12-24,9c524c1,"partial sign-off of lcs_eco1 with --record (bench, size, placement, routing, power, slack, constrained, exceptions, frozen, goals): frozen failed on the stale quantizer exception, the rest passed; 128.99 mW",0.276,0,0.101,,,,eco.rst
signoff-eco2-4,2026-12-24,9c524c1,"the same for lcs_eco2: frozen failed on the names of release 1.0, the rest passed; 129.11 mW; frozen alone passed on 4eaa9bc for both revisions",0.275,0,0.102,,,,eco.rst
release-2 lcs,2026-12-24,f4afc5d (clean clone),"make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS, 30 checks; 128.85 mW; setup +0.276 ns, hold +0.099 ns; own checks pass; 2 h 10 min for the three revisions",0.276,0,0.099,,0,5460712,release.rst
release-2 lcs_eco1,2026-12-24,f4afc5d (clean clone),"SIGNOFF PASS with --release, 30 checks; 118 cells added; 128.99 mW",0.276,0,0.101,,0,5460712,release.rst
release-2 lcs_eco2,2026-12-24,f4afc5d (clean clone),"SIGNOFF PASS with --release, 30 checks; 78 cells added, 3 removed; 129.11 mW",0.275,0,0.102,,0,5460712,release.rst
handoff-2,2026-12-24,f4afc5d (clean clone of release-2),"make handoff of lcs, lcs_eco1 and lcs_eco2: every views check passed, 76 files each, sign-off PASS; LEF identical across revisions and equal to release 1.0 but for the pins' antenna figures",,,,,,5460712,handoff.rst
flow-12,2026-12-24/25,b81b5b3 with the quantizers' spares inside their box (earlier machine; log lost),finish and GDS,,,,"route after repair 308 edges, 360 tracks over derated, none short of tracks; 1,237 spares in 129 groups",0,5460712,layout.rst
signoff-base-1,2026-12-24/25,as flow-12 (earlier machine; log lost),"whole sign-off of flow-12, stopped with the machine: every check reported up to LVS passed",,,,,,,layout.rst
eco-11,2026-12-24/25,as flow-12 (earlier machine; log lost),"ECO 1 on all layers on flow-12: setup -0.41 ns at ss on the cost path",-0.41,,,,,,eco.rst
eco-12,2026-12-24/25,first ring of spares (earlier machine; log lost),"ECO 1 on all layers on the first ring base: setup +0.030 ns at ss on the ECO stage's extraction",0.03,,,,,,eco.rst
eco-metal-1,2026-12-24/25,in-box spares (earlier machine; log lost),"lcs_eco1_metal, area mapping, nearest spare: 120 gates, setup -4.83 ns ss, hold +0.09 ns, 1 DeadEnd",-4.83,,0.09,,1,,eco.rst
eco-metal-2,2026-12-24/25,in-box spares (earlier machine; log lost),"lcs_eco1_metal, richer set, mapping at 2 ns: 122 gates; scratch route 13 violations, stopped",,,,,13,,eco.rst
eco-metal-3,2026-12-24/25,first ring of spares (earlier machine; log lost),"lcs_eco1_metal, own types at drive 2: 112 gates, setup -6.09 ns ss, 15 router violations, 2 antenna nets",-6.09,,,,15,,eco.rst
eco-metal-4,2026-12-24/25,first ring of spares (earlier machine; log lost),"lcs_eco1_metal with moves and swaps: setup -5.44 ns ss, 21 router violations",-5.44,,,,21,,eco.rst
flow-13,2026-12-25,d56ec4a without the route-stage change,finish and GDS,0.16 (flow's extraction),0.00,0.08 at ff,"route after repair 297 edges, 330 tracks over derated, none short of tracks; 1,213 spares in 127 groups",0,5460712,layout.rst
signoff-10,2026-12-25,as flow-13,"whole sign-off of flow-13 with --release: SIGNOFF FAIL, 29 passed, electrical failed on 7 slews at ss (feedthrough hop 0.90 ns, test_mode tree 0.96 ns); 129.02 mW",0.223,0,0.099,,0,5460712,layout.rst
eco-metal-5,2026-12-25,as flow-13 with the stage of c909bb0,"lcs_eco1_metal on flow-13: setup -5.44 ns ss, TNS -46.76, hold +0.06; 21 router violations, 2 antenna nets, no parasitics",-5.44,-46.76,0.06,,21,,eco.rst
flow-14,2026-12-25,d56ec4a,finish and GDS,0.15 (flow's extraction),0.00,0.07 at ff,"route after repair 299 edges, 335 tracks over derated, none short of tracks; longest feedthrough hop 978 um",0,5460712,layout.rst
signoff-11,2026-12-25,d56ec4a (working copy),"sign-off --only electrical,slack on flow-14: both pass; setup +0.232 ns, hold +0.101 ns",0.232,,0.101,,,,layout.rst
eco-13,2026-12-25,c909bb0,"ECO 1 on flow-14: 116 added, 0 removed, 0 moved; setup +0.157 ns, hold +0.074 ns; own checks and both proofs pass",0.157,0,0.074,,0,,eco.rst
eco-14,2026-12-25,c909bb0,"ECO 2 on eco-13: 77 added, 1 removed, 0 moved; setup +0.161 ns, hold +0.082 ns; own checks and both proofs pass",0.161,0,0.082,,0,,eco.rst
eco-metal-6,2026-12-25,c909bb0,"lcs_eco1_metal on flow-14: 112 spares bound, 0 cells added or moved; setup -4.90 ns ss, TNS -37.79, hold +0.06; 22 router violations, 1 antenna net; proofs EQUIVALENT, scan and four-state pass; 43 base layers of the GDS equal",-4.90,-37.79,0.06,,22,,eco.rst
signoff-eco1m-1,2026-12-25,c909bb0,"whole sign-off of eco-metal-6: SIGNOFF FAIL, 22 passed; failed frozen (layers listed the wrong way round), routing, antenna, lvs, parasitics, slack (-4.91 ns), electrical, record; drc passed",-4.911,-37.79,,,22,,eco.rst
ci-dry-1,2026-12-25,aff13ed (clean clone; empty HOME),".ci/run passed in 27 min 39 s on this machine, beside a whole sign-off of another revision",,,,,,,release.rst
release-3 lcs,2026-12-25,8e006d8 (clean clone outside the working folder),"make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS, 29 checks, lock not applicable there; 129.00 mW; own checks pass; 2 h 33 min for the four revisions, exit 2",0.232,0,0.101,,0,5460712,release.rst
release-3 lcs_eco1,2026-12-25,8e006d8 (clean clone),"SIGNOFF PASS with --release, 30 checks; 116 cells added; 129.15 mW",0.232,0,0.101,,0,5460712,release.rst
release-3 lcs_eco2,2026-12-25,8e006d8 (clean clone),"SIGNOFF FAIL with --release: frozen failed on the table's stale exceptions (two cells of release 1.1); corrected in 5e84b82",0.231,0,0.101,,0,5460712,release.rst
release-3 lcs_eco1_metal,2026-12-25,8e006d8 (clean clone),"SIGNOFF FAIL with --release: 23 passed; routing, antenna, lvs, parasitics, slack, electrical, record failed, each in signoff/pending",-4.911,-37.79,0.096,,19,5460712,release.rst
release-3b lcs_eco2,2026-12-25,5e84b82 (the clean clone of release-3 pulled),"sign-off of lcs_eco2 again on the same layout: frozen passed (7 of 7); the machine stopped during DRC, no verdict",,,,,,5460712,release.rst
lock-1,2026-12-25,8e006d8 (clone in the working folder),"signoff run --only lock: PASS, 3 of 3; signoff lock: LOCK PASS",,,,,,,release.rst
handoff-3,2026-12-25,5e84b82 (clean clone of release-3),"make handoff: the base's hand-off built and checked, 76 files, sign-off PASS; stopped with the machine during lcs_eco1's",,,,,,5460712,release.rst
ci-dry-2,2026-12-25,53ec71f (clean clone; empty HOME),".ci/run passed in 22 min 36 s on this machine, beside release-4",,,,,,,release.rst
metal-repeat-1,2026-12-25,53ec71f (working build),"make eco REVISION=lcs_eco1_metal again on this machine: finished DEF and every file between byte for byte release-4's",,,,,21,,release.rst
release-4 lcs,2026-12-25,53ec71f (clean clone in the working folder),"make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS, 30 checks, lock among them; 129.00 mW; own checks pass; 2 h 38 min for the four revisions, exit 2 from lcs_eco1_metal",0.232,0,0.101,,0,5460712,release.rst
release-4 lcs_eco1,2026-12-25,53ec71f (clean clone),"SIGNOFF PASS with --release, 30 checks; 116 cells added, 0 removed, 0 moved; 129.15 mW; own checks and both proofs pass",0.232,0,0.101,,0,5460712,release.rst
release-4 lcs_eco2,2026-12-25,53ec71f (clean clone),"SIGNOFF PASS with --release, 30 checks; 77 cells added (16 flops), 1 removed, 0 moved; 129.27 mW; own checks and both proofs pass",0.231,0,0.101,,0,5460712,release.rst
release-4 lcs_eco1_metal,2026-12-25,53ec71f (clean clone),"SIGNOFF FAIL with --release: 23 passed; routing (19 shorts), antenna (1 net), lvs (2 shorts), parasitics, slack, electrical (247 slews), record failed, each in signoff/pending; 0 cells added or moved, 112 spares bound; own layout gate 21 router violations; scan, four-state, proofs and 43 base layers pass; 129.20 mW",-4.883,-37.28,0.096,,19,5460712,release.rst
handoff-4,2026-12-25,53ec71f (clean clone of release-4),"make handoff: lcs, lcs_eco1 and lcs_eco2 built and checked, 76 files each, sign-off PASS, LEF identical; lcs_eco1_metal's views checked, then refused since its sign-off failed (exit 2); 57 min 32 s",,,,,,5460712,handoff.rst
negatives-1,2026-12-25,53ec71f (working build),"make negatives from an empty build folder: 11 of 12 planted faults failed their checks as meant; eco-base-layers-broken failed on its own guard since it did not build lcs_eco1 (check did not run)",,,,,,,release.rst
negatives-2,2026-12-25,as negatives-1 with eco-base-layers-broken building lcs_eco1 first,"make eco-base-layers-broken: the compare fails on the all-layer lcs_eco1 with 19 base layers differing, as meant",,,,,,,release.rst
lanes8-3,2026-12-25,c7066e8 with the locked bench of release 1.3,"bench at 8 depth lanes in the documented 16-sample beat format: 10 of 10 fail, no contour delivered",,,,,,,verification.rst
lanes8-4,2026-12-25,42087b4,"bench at 8 depth lanes after the half-beat front end: 10 of 10 pass, 128 cycles an A-line, latency 799",,,,,,,verification.rst
lanes8-5,2026-12-25,42087b4,"bench-lanes8-broken: fails on the planted radius alone",,,,,,,verification.rst
unit-3,2026-12-25,42087b4,"search and front-end unit benches at 16 and 8 lanes: pass; the front-end bench fails from cycle 6 on the RTL of c7066e8",,,,,,,verification.rst
bench-6,2026-12-25,42087b4,"locked bench at 16 lanes with lock and design checks: 14 of 14, lock 3 of 3, 64 cycles per A-line, latency 798",,,,,,,verification.rst
equiv-3,2026-12-25,42087b4,"synthesized netlist (byte for byte release 1.2's) against the repaired RTL: EQUIVALENT",,,,,,,verification.rst
timing-scan-1,2026-12-25,42087b4 with scan_en against both shift clocks and false paths between them,"signoff --only timing checks on the base: constrained FAIL (crossings without a bound through scan_en); slack, sdc, clocks, electrical pass",0.232,0,0.101,,,5460712,signoff.rst
timing-scan-2,2026-12-25,42087b4 with scan_en against clk and register crossings,"signoff --only slack, sdc, constrained, exceptions on the base: all pass; shift setup +1.832 ns at ss",0.232,0,0.101,,,5460712,signoff.rst
views-3,2026-12-25,42087b4 with the new shift constraints,"make check-views: pass; 1,552 shift port checks, scan_en timed in model and layout",,,,,,5460712,signoff.rst
views-old-1,2026-12-25,c7066e8 views with the new check,"check_views.py slacks on the shift models of release 1.2: FAIL at ss, tt and ff, scan_en max and min untimed",,,,,,5460712,signoff.rst
record-1,2026-12-25,42087b4 with the new shift constraints,"signoff --record of slack, sdc, constrained, exceptions for lcs, lcs_eco1 and lcs_eco2",0.232,0,0.101,,,5460712,signoff.rst
release-5 lcs,2026-12-25,ca09dd8 (clean clone in the working folder),"make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS, 30 checks, lock among them; 129.00 mW; own checks pass; finished DEF release-4's; 2 h 44 min for the four revisions, exit 2 from lcs_eco1_metal",0.232,0,0.101,,0,5460712,release.rst
release-5 lcs_eco1,2026-12-25,ca09dd8 (clean clone),"SIGNOFF PASS with --release, 30 checks; 116 cells added, 0 removed, 0 moved; 129.15 mW; own checks and both proofs pass",0.232,0,0.101,,0,5460712,release.rst
release-5 lcs_eco2,2026-12-25,ca09dd8 (clean clone),"SIGNOFF PASS with --release, 30 checks; 77 cells added (16 flops), 1 removed, 0 moved; 129.27 mW; own checks and both proofs pass",0.231,0,0.101,,0,5460712,release.rst
release-5 lcs_eco1_metal,2026-12-25,ca09dd8 (clean clone),"SIGNOFF FAIL with --release: 23 passed; routing, antenna, lvs, parasitics, slack, electrical, record failed, each in signoff/pending; layout release-4's byte for byte; scan, four-state, proofs and 43 base layers pass",-4.883,-37.28,0.096,,19,5460712,release.rst
handoff-5,2026-12-26,ca09dd8 (clean clone of release-5),"hand-off of lcs, lcs_eco1 and lcs_eco2 built and checked, 76 files each, sign-off PASS, one LEF (98ad6354); shift models carry scan_en; lcs_eco1_metal views checked, hand-off refused on its failed sign-off",,,,,,5460712,release.rst
ci-dry-3,2026-12-25,ca09dd8 (clean clone; empty HOME),".ci/run passed in 25 min 55 s beside release-5",,,,,,,release.rst
