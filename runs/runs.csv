run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
synth-first,ca26bd0,dds_tile,synthesis,-0.877,-53.76,,,,236542,128 coarse entries; ideal clocks and no repair (runs/synthesis.rst)
synth-first,ca26bd0,bicske_dds,synthesis,-0.265,-1.577,,,,327182,tiles as black boxes; standard cells only
sizing-64,ca26bd0,dds_tile,synthesis,-0.667,-48.93,,,,232880,64 coarse entries
sizing-256,ca26bd0,dds_tile,synthesis,-0.561,-29.17,,,,242837,256 coarse entries; chosen
place-trial,90a28f2,dds_tile,placement,0.530,0.000,0.159,0,,286229,58.3% utilization; slow corner; estimated parasitics; ideal clocks (runs/place-trial.rst)
place-trial,90a28f2,bicske_dds,placement,0.327,0.000,0.019,1270,,456928,39.7% of free rows; tiles by their placed slow view; overflow is the global route estimate
route-first,c5646cf,dds_tile,ECO and final,0.273,0.000,0.042,0,0,297518,flow's own timing after routing (runs/route-first.rst)
route-first,c5646cf,bicske_dds,ECO and final,0.068,0.000,0.043,0,0,453736,one ECO round from -0.195 ns after detailed routing
signoff-first,c079691,dds_tile,sign-off,0.554,0.000,0.048,0,0,297518,SIGNOFF PASS (runs/signoff-first.rst)
signoff-first,c079691,bicske_dds,sign-off,,,,0,0,,FAIL on structure crossings equiv and rtl; configuration only
signoff-first,5b2f2f0,bicske_dds,sign-off,0.248,0.000,0.058,0,0,450849,SIGNOFF PASS (runs/signoff-first.rst)
correlation,72eea12,dds_tile,ECO and final,0.482,0.000,,0,0,,flow's own timing; fitted wire values (runs/correlation.rst)
correlation,72eea12,bicske_dds,ECO and final,0.454,0.000,,0,0,,flow's own timing; no ECO repair (runs/correlation.rst)
reset-tree,a783a64,dds_tile,ECO and final,0.100,0.000,0.028,0,0,295553,planned reset tree (runs/reset-tree.rst)
reset-tree,a783a64,bicske_dds,ECO and final,0.093,0.000,0.047,0,0,448843,planned reset tree (runs/reset-tree.rst)
closure-combined,90ef600,bicske_dds,ECO and final,-0.581,-0.581,0.043,0,0,450124,shift-mode path from rst_n to the APB side's synchronizer (runs/closure.rst)
closure,1218d62,dds_tile,sign-off,0.569,0.000,0.033,0,0,298863,SIGNOFF PASS with --record (runs/closure.rst)
closure,1218d62,bicske_dds,sign-off,0.325,0.000,0.056,0,0,448329,FAIL on the IR-split fault entry alone; figures recorded (runs/closure.rst)
release-rehearsal,1c0c79d,dds_tile,sign-off,0.569,0.000,0.033,0,0,298863,SIGNOFF PASS with --release
release-rehearsal,1c0c79d,bicske_dds,sign-off,0.325,0.000,0.056,0,0,448329,SIGNOFF PASS with --release
release-1.0,0273bd0,dds_tile,sign-off,0.569,0.000,0.033,0,0,298863,SIGNOFF PASS with --release (runs/release-1.0.rst)
release-1.0,0273bd0,bicske_dds,sign-off,0.325,0.000,0.056,0,0,448329,SIGNOFF PASS with --release (runs/release-1.0.rst)
eco-trial-1,before c34d638,bicske_dds_eco,eco,0.098,0.000,0.044,0,0,450532,layout's own timing; fill cleared only 15 um round the new cells so 12 cells moved up to 310 um; read-back cone at +0.098 ns (runs/eco-dac-enable.rst)
eco-trial-2,before c34d638,bicske_dds_eco,eco,0.366,0.000,0.044,0,0,450664,all fill taken out; repair rounds ran three times because the round test read slack in seconds; 45 hold buffers padded release paths
eco-stage,c34d638,bicske_dds_eco,eco,0.377,0.000,0.041,0,0,450412,layout's own timing; one repair round; 315 cells added by sign-off's count
eco-signoff-first,f687b26,bicske_dds_eco,sign-off,0.331,0.000,0.055,0,0,450412,layout checks and DRC with the extra rules passed (2490 s); bench runs read the release's cases until +case_root
eco-record,d086584,bicske_dds_eco,sign-off,0.331,0.000,0.055,0,0,450412,SIGNOFF PASS with --record; DRC with the extra rules 1116 s
release-1.1,1002366,dds_tile,sign-off,0.569,0.000,0.033,0,0,298863,SIGNOFF PASS with --release (runs/release-1.1.rst)
release-1.1,1002366,bicske_dds,sign-off,0.325,0.000,0.056,0,0,448329,SIGNOFF PASS with --release (runs/release-1.1.rst)
release-1.1,1002366,bicske_dds_eco,sign-off,0.331,0.000,0.055,0,0,450412,"SIGNOFF PASS with --release; 315 cells added, 113 removed, 0 moved (runs/release-1.1.rst)"
tile-estimate-before,88ed156,dds_tile,sign-off,0.569,0.000,0.033,0,0,298863,repair after global routing on the global-route estimate; utilization 58.6% placed and 60.9% final (runs/tile-estimate.rst)
tile-estimate,374233b,dds_tile,sign-off,0.641,0.000,0.024,0,0,292915,repair after global routing on the placement estimate; utilization 58.6% placed and 59.7% final (runs/tile-estimate.rst)
tile-estimate-before,88ed156,bicske_dds,sign-off,0.508,0.000,0.059,0,0,443877,top on the tile views of 88ed156; slack and electrical checks only (runs/tile-estimate.rst)
tile-estimate,374233b,bicske_dds,sign-off,0.511,0.000,0.056,0,0,451047,top unchanged on the tile views of 374233b; slack and electrical checks only (runs/tile-estimate.rst)
spares,621d583,dds_tile,sign-off,0.604,0.000,0.051,0,,305461,12 spare clusters (4529 um2); 59.6% placed; --only slack and the layout checks passed (runs/spares.rst)
spares,621d583,bicske_dds,sign-off,0.539,0.000,0.057,0,,448826,14 spare clusters (5284 um2); --only slack and the layout checks passed but lvs inside the tile (runs/spares.rst)
sram-read-fence-before,a2de6ef,bicske_dds,ECO and final,0.542,0.000,0.045,0,0,443877,flow of main rebuilt; SRAM 0 read +0.624 ns at slow (runs/sram-read-fence.rst)
sram-read-fence-before,a2de6ef,bicske_dds,sign-off slack,0.508,0.000,0.059,,,,--only slack; link_data input worst; SRAM 0 read +0.585 ns
sram-read-fence,5747ea5,bicske_dds,ECO and final,0.226,0.000,0.042,0,0,459344,read data regions alone; shift-mode rst_n bound worst (runs/sram-read-fence.rst)
sram-read-fence,5747ea5,bicske_dds,sign-off slack,0.168,0.000,0.048,,,,--only slack; shift-mode rst_n bound worst
sram-read-fence-rst,64e8fc8,bicske_dds,ECO and final,0.502,0.000,0.044,0,0,445813,regions and rst_n buffers moved with the synchronizer; SRAM reads +1.365 ns or more at slow (runs/sram-read-fence.rst)
sram-read-fence-rst,64e8fc8,bicske_dds,sign-off slack,0.431,0.000,0.059,,,,--only slack; link_data input worst; electrical and clocks passed
record-1.2,9956bbf,dds_tile,sign-off,0.568,0.000,0.025,0,0,295352,"SIGNOFF FAIL with --record: faults (two tile fault entries outdated by the frozen pins and the shorter chains, fixed in a later commit; --only faults then passed); every other check passed, 15 figures recorded"
record-1.2,9956bbf,bicske_dds,sign-off,0.405,0.000,0.044,0,0,424662,"SIGNOFF FAIL with --record: levels only (the tile's run said FAIL); DRC with the extra rules 1096 s; 16 figures recorded; every own check passed"
release-1.2,e56303e,dds_tile,sign-off,0.568,0.000,0.025,0,0,295352,SIGNOFF PASS with --release (runs/release-1.2.rst)
release-1.2,e56303e,bicske_dds,sign-off,0.405,0.000,0.044,0,0,424662,SIGNOFF PASS with --release (runs/release-1.2.rst)
base-1.3,1b9db63,dds_tile,eco,0.394,0.000,0.008,0,0,295352,release 1.2 tile rebuilt from an empty build; final DEF equal to the record run's (runs/eco-flow.rst)
base-1.3,1b9db63,bicske_dds,eco,0.526,0.000,0.039,0,0,424662,release 1.2 top rebuilt from the RTL of e56303e; final DEF equal to the record run's
eco-stand-in,66449e8,bicske_dds_eco,eco,0.526,0.000,0.039,0,0,424662,stand-in ECO stage that copies the release top; the ECO root's final views equal the release's (runs/eco-flow.rst)
eco-trial-1.3,7f5f2da,bicske_dds_eco,eco,0.526,0.000,0.039,0,0,424662,"first ECO on a copy of the release 1.2 top, by hand; sign-off --only frozen, equiv, rtl, slack, electrical passed (runs/eco-dac-format.rst)"
eco-layer-trial-1.3,7f5f2da,bicske_dds_eco,eco,,,,,49424,424662,top routing layer lowered to Metal4: 3717 nets routed again and not closed; dropped
eco-1.3,caf45d7,bicske_dds_eco,eco,0.526,0.000,0.039,0,0,424662,"ECO in make: 34 spares, 115 pin moves, no cell added, removed, resized or moved (runs/eco-dac-format.rst)"
record-1.3,332eadb,dds_tile,sign-off,0.568,0.000,0.025,0,0,295352,SIGNOFF PASS with --record
record-1.3,332eadb,bicske_dds_eco,sign-off,0.405,0.000,0.044,0,0,424662,"SIGNOFF FAIL with --record: goals (cells_removed 1, a tie left on no net) and one fault entry (a SPEF missing in the project copy)"
record-1.3,8adde84,bicske_dds_eco,sign-off,0.405,0.000,0.044,0,0,424662,"SIGNOFF PASS with --record after the tie fix; 16 figures recorded; every ECO own check passed"
release-1.3,76d0b72,dds_tile,sign-off,0.568,0.000,0.025,0,0,295352,SIGNOFF PASS with --release (runs/release-1.3.rst)
release-1.3,76d0b72,bicske_dds_eco,sign-off,0.405,0.000,0.044,0,0,424662,SIGNOFF PASS with --release; final DEF equal to the record build's (runs/release-1.3.rst)
top-outline-1.4,d7a1de0,bicske_dds,sign-off slack,0.310,0.000,0.043,,,,"--only slack,electrical; derived south band, ungated RTL, release 1.2 tile; die 3934508 um2; link_data input worst (runs/top-outline-1.4.rst)"
top-outline-1.4,efea089,bicske_dds,sign-off,0.377,0.000,0.050,0,0,437067,"--only timing and --only layout; link pin registers by their pins; antenna failed on two tile scan inputs; own power 27.14 mW"
top-outline-1.4-strips,efea089,bicske_dds,global route,,,,,,,"trial: west and east strips and bottom gap derived, die 3763069 um2; global route overflowed beside the SRAM edges, not kept"
top-outline-1.4,6be5e19,bicske_dds,sign-off,0.343,0.000,0.052,0,0,433547,"--only antenna,slack,electrical; diodes at 85 tile inputs; own checks passed (runs/top-outline-1.4.rst)"
tile-outline-1.3rtl,85c0a02,dds_tile,placement,0.461,0.000,0.287,0,,289687,"RTL of 536f6f1 in an outline from its own area: die 502.08 x 997.92 um (501,036 um2), 59.9% placed (runs/tile-layout-1.4.rst)"
tile-hold,3d8f5b4,dds_tile,ECO and final,0.277,0.000,0.068,0,0,297554,"hold margin 0.08 ns; 89 hold buffers after the tree, 1 after global routing; flow's own timing (runs/tile-hold.rst)"
tile-hold,3d8f5b4,dds_tile,sign-off,0.462,0.000,0.074,0,0,297554,"--only timing,layout; worst hold chain_in[1]; 15.86 mW (runs/tile-hold.rst)"
tile-gated,56858ca,dds_tile,placement,0.536,0.000,0.281,0,,270933,"gated RTL, 21 gates; die 487.68 x 967.68 um (471,918 um2), 59.5% placed (runs/tile-layout-1.4.rst)"
tile-gated,56858ca,dds_tile,clock tree,0.433,0.000,0.080,0,,281560,"714 tree buffers, 444 below gates; worst enable +0.519 ns on estimates"
tile-gated,56858ca,dds_tile,ECO and final,0.431,0.000,0.077,0,0,281925,flow's own timing; no ECO round
tile-gated,56858ca,dds_tile,sign-off,0.626,0.000,0.087,0,0,281925,"--only timing,layout, every item passed; 9.93 mW, clock 2.52 mW; skew 0.168 ns; enable +0.704 ns (runs/tile-layout-1.4.rst)"
tile-gated,56858ca,dds_tile,sign-off,,,,,0,,"--only drc,lvs: both passed, density not checked"
top-layout-1.4-first,76adfe2,bicske_dds,route,0.571,0.000,0.019,0,0,427177,"gated RTL and tile, strips and gap of release 1.3; die 3715496 um2; hold margin 0.03 ns (runs/top-layout-1.4.rst)"
top-layout-1.4-first,76adfe2,bicske_dds,sign-off slack,0.521,0.000,0.052,,,,"--only slack,electrical; electrical failed, slew 3.007 ns on 11 clock gate SCE pins; --only power: own power 9.84 mW"
top-layout-1.4-regions,76adfe2,bicske_dds,placement,,,,,,,"attempt 1, uncommitted: derived strips and gap, each player held in its quarter of the south band; GPL-0303, the placer closes regions to other cells; dropped"
top-layout-1.4-derived,526d7ec,bicske_dds,route,0.463,0.000,0.081,0,0,415146,"attempt 2: west strip 109.44 um from the chain head, east strip and bottom gap at the halos, growth 22%; die 3571414 um2; hold margin 0.08 ns"
top-layout-1.4-derived,526d7ec,bicske_dds,sign-off slack,0.247,0.000,0.098,,,,"--only slack,electrical; worst setup rst_n to the APB side's core reset synchronizer in shift mode, behind two hold delay cells"
top-layout-1.4,c0d9adc,bicske_dds,route,0.716,0.000,0.081,0,0,415140,hold repair with the synchronizer's port wire released; kept layout
top-layout-1.4,c0d9adc,bicske_dds,sign-off,0.581,0.000,0.096,0,0,415140,"--only timing,layout, every item passed; own power 9.76 mW (--only power); enable +0.711 ns at the clock stage; own checks passed (runs/top-layout-1.4.rst)"
top-layout-1.4,c0d9adc,bicske_dds,sign-off,,,,,0,,"--only drc,lvs: drc passed (1894 s, density not checked); lvs passed all but inside/dds_tile, which needs the tile's whole sign-off run"
record-1.4,839fdfe,dds_tile,sign-off,0.626,0.000,0.087,0,0,281925,"make signoff --record: SIGNOFF PASS (29 passed); 9.93 mW; die 471918 um2 at 59.5% placed; every own check passed (runs/clock-gating.rst)"
record-1.4,839fdfe,bicske_dds,sign-off,0.581,0.000,0.096,0,0,415140,"first run failed faults (the APB reset fault's patch no longer applied, fixed at 839fdfe); signoff run --record again: SIGNOFF PASS (31 passed); own power 9.76 mW; die 3571414 um2"
release-1.4,ac6a91f,dds_tile,sign-off,0.626,0.000,0.087,0,0,281925,"clean clone, make signoff --release: SIGNOFF PASS (30 passed); final DEF equal to the record build's (runs/release-1.4.rst)"
release-1.4,ac6a91f,bicske_dds,sign-off,0.581,0.000,0.096,0,0,415140,"clean clone, make signoff --release: SIGNOFF PASS (32 passed), every own check passed, make handoff 21 views; final DEF equal to the record build's"
power-1.5,28c1987,dds_tile,sign-off power,,,,,,,"signoff run --only power on the workload: 9.965 mW; flow estimate 10.205 mW after the clock stage, 7.480 mW at placement without the tree (runs/power-peak.rst)"
power-1.5,28c1987,bicske_dds,sign-off power,,,,,,,"signoff run --only power on the workload: own 9.948 mW; flow estimate 10.177 mW after the clock stage, 6.327 mW at placement; make power-peak POWER_PEAK=workload: 49.905 mW with the tiles at 9.965 mW"
layout-1.5-base,28c1987,bicske_dds,final,0.693,0.000,0.068,0,0,411500,"trial with frozen pins and release 1.4's flow on the new RTL, not committed: tile clock pins 0.014 ns apart at the slow corner (flow), each under a different buffer of the second level; scan_en hung by the placer's repair 2 to 16 cells deep"
layout-1.5-scan-buf2,28c1987,dds_tile,place,0.564,0.000,0.286,0,,273341,"trial of the tree not committed, scan_en tree with sg13g2_buf_2 leaves: 60.02% placed, outside the floorplan check's 58% within 2 points; buf_1 leaves kept (59.80%)"
layout-1.5-top-buf1,28c1987,bicske_dds,final,0.686,0.000,0.068,0,0,,"trial of the tree not committed, scan_en leaves of sg13g2_buf_1 at the top: a leaf across the upper SRAM row read 1.75 ns at a gate's test enable (limit 2.51); buf_2 leaves kept (0.83 ns)"
layout-1.5,01f113e,dds_tile,sign-off,0.536,0.000,0.082,,,281974,"--only slack,electrical (tile-se-1) and slack,placement,power,clocks,sdc,constrained,exceptions,goals (tile-final-1): every item passed; 9.98 mW; die 471918 um2; scan_en 4 buffers deep, worst SCE slew 0.55 ns (runs/layout-1.5.rst)"
layout-1.5,01f113e,bicske_dds,sign-off,0.641,0.000,0.055,,,407072,"--only slack,electrical,placement,power,clocks,sdc,constrained,exceptions,bench,goals (top-final-2): every item passed; own power 9.86 mW; tile clock pins 0.009/0.006/0.004 ns (check-clocks); scan_en worst SCE slew 0.83 ns"
layout-1.5-names,3d23029,bicske_dds,sign-off,,,,,,,"top-final-1: power failed, the tile branch's delay buffer and its net shared a name and the gate-level reader stopped; renamed at 01f113e, same layout"
layout-1.5-faults,01f113e,dds_tile,sign-off,,,,,,,"tile-faults-1: tile_gate_test_enable_low_timed failed, its script cut the scan_en leaf's parasitics at the gate's pin; with the script's fix tile-faults-2 passed 5 of 5"
record-1.5,7143d4d,dds_tile,sign-off,0.617,0.000,0.081,0,0,279926,"make signoff --record (33 min 46 s with the own checks): SIGNOFF PASS (29 passed); 9.81 mW; die 471918 um2 at 59.4% placed; a first start failed structure on the tile's unread scan_mode, listed at 7143d4d"
record-1.5,7143d4d,bicske_dds,sign-off,0.740,0.000,0.080,0,0,407456,"SIGNOFF PASS (31 passed); own power 9.79 mW; tile clock pins 0.007/0.004/0.002 ns; every own check passed, scan capture 149 banks held and 94 loaded"
power-peak-1.5,fc91495,dds_tile,sign-off power,,,,,,,"make power-peak on the record build: ramps run's peak window 17.24 mW (workload 9.81 mW)"
power-peak-1.5,fc91495,bicske_dds,sign-off power,,,,,,,"make power-peak: 83.38 mW, own 14.15 mW, tiles at their peak 17.24 mW (workload 49.13, own 9.79 mW)"
release-1.5,e4f2b58,dds_tile,sign-off,0.617,0.000,0.081,0,0,279926,"clean clone, make signoff --release: SIGNOFF PASS (30 passed), mutants 30/30 and 20/20 with the top's bench alone; final DEF equal to the record build's (runs/release-1.5.rst)"
release-1.5,e4f2b58,bicske_dds,sign-off,0.740,0.000,0.080,0,0,407456,"clean clone, make signoff --release: SIGNOFF PASS (32 passed), every own check passed (31 min 9 s), make handoff 21 views, compare-lef equal to release 1.4; final DEF equal to the record build's"
presetn-merge,046da39,bicske_dds,bench,,,,,,,"signoff --only lock,design,bench on the release 1.5 RTL: reset_apb fails 5 of 108 presetn merge trials, each a first read after presetn that returns the read before; make merge-wait: a register write waits up to 20 cycles in the merge, busy stretch 27 (runs/presetn-merge.rst)"
scan-en-start,58cdf6d,bicske_dds,sign-off slack,0.740,0.000,-0.195,,,,"layout of 58cdf6d timed with the constraints and views of c11156a: shift hold fails at every corner, from the mean pclk arrival into clk registers (runs/scan-en-timing.rst)"
scan-en-timing,c11156a,dds_tile,sign-off slack,0.503,0.000,0.080,,,,"signoff --only timing, all 8 checks passed; scan_en in the shift mode +16.177 ns setup (slow), +0.370 ns hold (fast) (runs/scan-en-timing.rst)"
scan-en-timing,c11156a,bicske_dds,sign-off slack,0.647,0.000,0.075,,,,"signoff --only timing, all 8 checks passed; scan_en +12.340 ns setup (slow), +0.526 ns hold (fast) behind 3 hold cells at the port"
speed-156,52f59e7,dds_tile,placement,0.079,0.000,0.281,0,,275751,"make CORE_PERIOD=6.4 (156.25 MHz) on the RTL of bb9cc06; 60.6% placed, over the floorplan check's 58% within 2 points; straps worst (runs/speed-trial-156.rst)"
speed-156,52f59e7,dds_tile,clock tree,-0.043,-0.064,0.080,0,,287013,"3 endpoints below zero, all from the position straps into the update and realign logic (depth 20 to 24); sine pipeline +0.190 ns"
speed-156,52f59e7,dds_tile,route,0.022,0.000,0.055,0,0,288299,"routed only for the views that the top is built on; not signed off"
speed-156,52f59e7,bicske_dds,placement,0.241,0.000,-0.506,0,,396561,"SRAM read data worst, then the merge into the chain head (+0.272 ns); hold before the tree"
speed-156,52f59e7,bicske_dds,clock tree,-0.375,-0.375,0.077,0,,412517,"1 endpoint below zero: shift-mode rst_n into the APB side's core reset synchronizer, bounded by one core period; functional mode +0.432 ns (SRAM read data)"
first-pass-1.6,f2dc49c,dds_tile,sign-off,0.617,0.000,0.081,0,0,279930,"make signoff (48 min 38 s with the own checks, beside other runs): SIGNOFF PASS (30 passed)"
first-pass-1.6,f2dc49c,bicske_dds,sign-off,0.384,0.000,0.086,0,0,401450,"SIGNOFF FAIL on record alone against release 1.5's figures (exceptions 18 for 16, setup 0.384 for 0.740); every own check passed; RTL frozen (runs/rtl-freeze.rst)"
record-1.6,ad0d975,dds_tile,sign-off,0.503,0.000,0.080,0,0,280325,"make signoff --record (41 min 24 s with the own checks): SIGNOFF PASS (29 passed); 9.81 mW; scan_en timed in the shift mode"
record-1.6,ad0d975,bicske_dds,sign-off,0.663,0.000,0.067,0,0,407376,"SIGNOFF PASS (31 passed); own power 9.87 mW; tile clock pins within 0.001 ns; every own check passed, scan capture 149 banks held and 149 loaded"
release-1.6,5de3ce6,dds_tile,sign-off,0.503,0.000,0.080,0,0,280325,"clean clone, make signoff --release: SIGNOFF PASS (30 passed), mutants 30/30 and 20/20 with the top's bench alone; final DEF equal to the record build's (runs/release-1.6.rst)"
release-1.6,5de3ce6,bicske_dds,sign-off,0.663,0.000,0.067,0,0,407376,"clean clone, make signoff --release: SIGNOFF PASS (32 passed), every own check passed (39 min 20 s), make handoff 21 views, compare-lef equal to release 1.5; final DEF equal to the record build's"
grade-156-constraints,530c2b8,dds_tile,final,0.707,0.000,0.062,0,0,286027,"6.4 ns with the straps' static budget, release 1.6's die: flow's final report; sign-off --only slack +0.946 setup, +0.076 hold; placed 60.01% (floorplan check fails)"
grade-156-constraints,530c2b8,bicske_dds,final,0.315,0.000,0.029,0,0,,"6.4 ns: SRAM read data worst; hold 0.029 ns left because the ECO ran only on negative hold"
grade-156-eco-hold,8627a8c,bicske_dds,final,0.315,0.000,0.087,0,0,,"top ECO repairs hold below 0.050 ns on extracted wires"
grade-156-repeaters,8627a8c,bicske_dds,final,0.150,0.000,0.094,0,0,,"repair_design -max_wire_length 800: merge into the chain head -0.003 ns after routing, +0.150 ns after the ECO; dropped"
first-pass-2.0,1061eeb,dds_tile_156,sign-off,0.570,0.000,0.089,0,0,281670,"tile one row taller (59.5% placed); make signoff (67 min 38 s, four configurations and own checks): failed bench (reset_both at 6.4 ns, since kept at 7.5 ns), coverage, mutants, gatesim on it, record (no row); 11.38 mW"
first-pass-2.0,1061eeb,dds_tile,sign-off,1.637,0.000,0.089,0,0,281670,"7.5 ns on the same layout: every check but record (figures of release 1.6); 9.84 mW"
first-pass-2.0,1061eeb,bicske_dds_156,sign-off,0.359,0.000,0.078,0,0,417650,"failed levels (the tile's run) and record (no row); own power 11.25 mW of 56.88; faults 4 of 4, mutants passed"
first-pass-2.0,1061eeb,bicske_dds,sign-off,1.058,0.000,0.078,0,0,417650,"failed levels and record only; own power 9.69 mW of 49.14; every own check passed; RTL frozen unchanged (runs/rtl-freeze.rst)"
record-2.0,f33b509,dds_tile_156,sign-off,0.570,0.000,0.089,0,0,281670,"make signoff --record (73 min 42 s, four configurations and own checks): SIGNOFF PASS (28 passed); 11.38 mW at 6.4 ns"
record-2.0,f33b509,dds_tile,sign-off,1.637,0.000,0.089,0,0,281670,"SIGNOFF PASS (29 passed) at 7.5 ns on the same layout; 9.84 mW"
record-2.0,f33b509,bicske_dds_156,sign-off,0.359,0.000,0.078,0,0,417646,"SIGNOFF PASS (31 passed); own power 11.25 mW of 56.88; faults 4 of 4"
record-2.0,f33b509,bicske_dds,sign-off,1.058,0.000,0.078,0,0,417646,"SIGNOFF PASS (31 passed); own power 9.69 mW of 49.14; faults 16 of 16; every own check passed"
release-2.0,71d5a14,dds_tile_156,sign-off,0.570,0.000,0.089,0,0,281670,"clean clone, make signoff --release (68 min 26 s, four configurations and own checks): SIGNOFF PASS (29 passed); final DEF equal to the record build's (runs/release-2.0.rst)"
release-2.0,71d5a14,dds_tile,sign-off,1.637,0.000,0.089,0,0,281670,"SIGNOFF PASS (30 passed), mutants 30/30 and 20/20, faults 8 of 8"
release-2.0,71d5a14,bicske_dds_156,sign-off,0.359,0.000,0.078,0,0,417646,"SIGNOFF PASS (32 passed), faults 4 of 4, own power 11.25 mW; make handoff 25 views; compare-lef: tile one row taller, signal pins and top LEF unchanged"
release-2.0,71d5a14,bicske_dds,sign-off,1.058,0.000,0.078,0,0,417646,"SIGNOFF PASS (32 passed), faults 16 of 16; every own check passed; drc-extra 862 rules and antenna-strict clean on both GDS"
derivative-512-try-01,bbc8e68,bicske_dds_512_156,sign-off,0.152,0.000,0.089,0,0,434620,"slack and electrical only (build/signoff/try-01-156); die 2207.52 x 1738.80 um, 3838436 um2 (runs/derivative-512.rst)"
derivative-512-try-01,bbc8e68,bicske_dds_512,sign-off,1.216,0.000,0.089,0,0,434620,"slack and electrical only (build/signoff/try-01-133)"
derivative-512-record,e7ddeb5,bicske_dds_512_156,sign-off,0.152,0.000,0.089,0,0,434620,"signoff --record at e7ddeb5, figures committed in dd4fd97, on the build of the merged flow (the layout built at bbc8e68, RTL of 5d05c98): 28 passed, lock failed on the case README restored in f04c8c7, levels on a tile report older than the shared body; 20 figures written to runs/signoff.csv"
derivative-512-record,e7ddeb5,bicske_dds_512,sign-off,1.216,0.000,0.089,0,0,434620,"signoff --record: 29 passed, faults 16 of 16, lock and levels as at 6.4 ns; own power 7.88 mW (9.13 at 6.4 ns)"
release-2.1,cdacf39,dds_tile_156,sign-off,0.570,0.000,0.089,0,0,281673,"SIGNOFF PASS (29 passed); final DEF equal to release 2.0's"
release-2.1,cdacf39,dds_tile,sign-off,1.637,0.000,0.089,0,0,281673,"SIGNOFF PASS (30 passed), mutants 30/30 and 20/20, faults 8 of 8"
release-2.1,cdacf39,bicske_dds_156,sign-off,0.359,0.000,0.078,0,0,417646,"SIGNOFF PASS (32 passed), faults 4 of 4, own power 11.25 mW; final DEF equal to release 2.0's"
release-2.1,cdacf39,bicske_dds,sign-off,1.058,0.000,0.078,0,0,417646,"SIGNOFF PASS (32 passed), faults 16 of 16; every own check passed (make signoff, 102 min 23 s, six configurations); compare-lef against release 2.0 unchanged"
release-2.1,cdacf39,bicske_dds_512_156,sign-off,0.152,0.000,0.089,0,0,434620,"SIGNOFF PASS (31 passed), own power 9.13 mW, die 3838436 um2; final DEF equal to the record build's"
release-2.1,cdacf39,bicske_dds_512,sign-off,1.216,0.000,0.089,0,0,434620,"SIGNOFF PASS (32 passed), faults 16 of 16, own power 7.88 mW; make handoff 36 views; compare-lef against bicske_dds 11 differences, no signal pin; drc-extra 862 rules and antenna-strict clean"
flow-estimates-first-fit,3171fad,dds_tile,route,0.470,0.000,0.049,0,0,283511,"estimates fitted with the platform's vias in force, 13% over; not judged by sign-off (runs/flow-estimates.rst)"
flow-estimates,e1556a4,dds_tile,route,0.598,0.000,0.058,0,0,283106,"kit's via resistance and refitted estimates; flow's own timing at 6.4 ns, +1.665 at 7.5 ns (runs/flow-estimates.rst)"
flow-estimates,e1556a4,dds_tile_156,sign-off,0.835,0.000,0.074,0,0,283106,"--only slack,electrical and --only power (11.38 mW); the route stage reads 0.237 ns below, mostly the Liberty revision"
flow-estimates,e1556a4,dds_tile,sign-off,1.902,0.000,0.074,0,0,283106,"--only slack,electrical and --only power (9.84 mW); compare-lef against release 2.1: 312 pins, no difference"
flow-estimates,e1556a4,bicske_dds_512,route,0.145,0.000,0.052,0,0,437394,"on the rebuilt tile's views; groute -1.058 before the repair, -0.381 after it; no ECO round; +1.017 at 7.5 ns (runs/flow-estimates.rst)"
flow-estimates,e1556a4,bicske_dds_512_156,sign-off,0.346,0.000,0.074,0,0,437394,"--only slack,electrical; merge into the chain head (u_player2.regular_valid to chain_head[75]); the crossing net is still one weak driver"
flow-estimates,e1556a4,bicske_dds_512,sign-off,1.071,0.000,0.074,0,0,437394,"--only slack,electrical; link_data[94] into its register"
flow-estimates,e1556a4,bicske_dds,route,0.171,0.000,0.073,0,0,430710,"groute -0.367 before the repair; no ECO round; +1.007 at 7.5 ns"
flow-estimates,e1556a4,bicske_dds_156,sign-off,0.291,0.000,0.086,0,0,430710,"--only slack,electrical; 68 ps below release 2.1, SRAM read of u_sram1 by the tree's skew"
flow-estimates,e1556a4,bicske_dds,sign-off,1.088,0.000,0.086,0,0,430710,"--only slack,electrical"
flow-estimates-merge-west,e1556a4,bicske_dds_512,clock tree,0.128,0.000,0.077,45300,,448438,"trial: the chain head's fan-in logic held at the west end of the band; overflow 60931 at placement; not routed; dropped"
flow-estimates-wire-600,e1556a4,bicske_dds_512,global route,-0.880,-7.977,0.081,0,,439948,"trial: longest unbuffered wire 600 um at placement and clock tree; after the repair on global routes; not routed; dropped"
flow-estimates-wire-1200,e1556a4,bicske_dds_512_156,sign-off,0.208,0.000,0.124,0,0,450985,"trial: longest unbuffered wire 1200 um; route -0.023, ECO -0.008; 0.921 ns at 7.5 ns; dropped"
memory-test-layout,18014f8,dds_tile,route,0.396,0.000,0.078,0,0,280813,"flow timed on sign-off's cell Liberty (0.1.3); no ECO round; +1.463 at 7.5 ns"
memory-test-layout,18014f8,dds_tile_156,sign-off,0.424,0.000,0.079,0,0,280813,"--only slack,electrical; 0.028 ns above the flow (0.237 before)"
memory-test-layout,18014f8,dds_tile,sign-off,1.491,0.000,0.079,0,0,280813,"--only slack,electrical"
memory-test-layout,18014f8,bicske_dds,global route,-0.300,,,,,,"clock stage routed, before repair; 12548 gcell edges over adjusted capacity; +0.113 at 7.5 ns"
memory-test-layout,18014f8,bicske_dds,route,0.135,0.000,0.049,0,0,459883,"self-test sequencer in the row channel's middle; 139 chain head repeaters; +1.202 at 7.5 ns"
memory-test-layout,18014f8,bicske_dds,ECO,0.134,0.000,0.103,0,0,464940,"one round for hold; +0.977 at 7.5 ns"
memory-test-layout,18014f8,bicske_dds_156,sign-off,0.171,0.000,0.118,0,0,464940,"--only slack,electrical; u_player3.slot_stamp[1][4] to its slot stamp gate; power not judged (bench fails on the RTL)"
memory-test-layout,18014f8,bicske_dds,sign-off,0.981,0.000,0.118,0,0,464940,"--only slack,electrical; link_data[48] into its register"
memory-test-layout,18014f8,bicske_dds_512,global route,-0.852,,,,,,"clock stage routed, before repair; 16808 gcell edges over adjusted capacity; +0.257 at 7.5 ns"
memory-test-layout,18014f8,bicske_dds_512,route,0.021,0.000,0.074,0,0,470374,"outline frozen at 2207.52 x 1738.80 um; 142 chain head repeaters; +1.088 at 7.5 ns"
memory-test-layout,18014f8,bicske_dds_512,ECO,0.080,0.000,0.082,0,0,473892,"one round for the setup limit of 0.060 ns; +1.043 at 7.5 ns"
memory-test-layout,18014f8,bicske_dds_512_156,sign-off,0.132,0.000,0.095,0,0,473892,"--only slack,electrical; u_player2.regular_valid to chain_head[70]; power not judged (bench fails on the RTL)"
memory-test-layout,18014f8,bicske_dds_512,sign-off,1.090,0.000,0.095,0,0,473892,"--only slack,electrical; link_data[46] into its register"
memory-test-lanes,c74ce5d,bicske_dds_512,route,,,,0,,,"trial: self-test lanes held beside their SRAMs' read data registers; 20610 gcell edges over adjusted capacity, 51172 router violations after the first iteration; stopped; dropped"
memory-test-base-plain,e6b6a3e,bicske_dds_156,sign-off,0.281,0.000,0.121,0,0,467524,"trial: no chain head repeaters, ECO limit 0; 0.940 ns at 7.5 ns; replaced by the shared scripts"
memory-test-repeat-4,24c637d,bicske_dds_512,ECO,0.005,0.000,0.108,0,0,486849,"trial: repeaters four gates deep into the chain head (250); route -0.047; base top ECO +0.023; dropped"
memory-test-repeat-eco0,e6b6a3e,bicske_dds_512_156,sign-off,0.095,0.000,0.069,0,0,470374,"trial: repeaters, ECO limit 0; below the goal of 0.100; 1.162 ns at 7.5 ns; led to the ECO limit of 0.060"
record-2.2,30600b9,dds_tile,sign-off,1.491,0.000,0.079,0,0,473762,"first full pass of release 2.2 (make signoff THREADS=8 SIGNOFF_OPTIONS=--record): SIGNOFF PASS at 7.5 ns; record written"
record-2.2,30600b9,dds_tile_156,sign-off,0.424,0.000,0.079,0,0,473762,"first full pass: SIGNOFF PASS at 6.4 ns; record written"
record-2.2,30600b9,bicske_dds,sign-off,0.981,0.000,0.118,0,0,3571414,"first full pass: FAIL on gatesim (bist_scan on netlists: tile assertions in scan) and faults (scan capture of the self-test's gates); own power 8.36 mW"
record-2.2,30600b9,bicske_dds_156,sign-off,0.171,0.000,0.118,0,0,3571414,"first full pass: FAIL on gatesim only; own power 9.66 mW"
record-2.2,30600b9,bicske_dds_512,sign-off,1.090,0.000,0.095,0,0,3838436,"first full pass: FAIL on gatesim and faults, as the base; own power 7.99 mW"
record-2.2,30600b9,bicske_dds_512_156,sign-off,0.132,0.000,0.095,0,0,3838436,"first full pass: FAIL on gatesim only; own power 9.25 mW"
presetn-mend,087f9c7,bicske_dds,ECO,0.113,0.000,0.102,0,0,464622,"APB side's mend (waiting copy, three-stage presetn); no ECO patch; sign-off slack at 6.4 ns +0.142 setup, +0.115 hold (--only slack,electrical)"
presetn-mend-nopatch,ed411d1,bicske_dds_512,ECO,-0.112,-1.306,0.087,0,0,490512,"APB side's mend without an ECO patch; route -0.118 after +0.342 at the clock tree; u_player2.slot_stamp[1][1] drives gates 440 um away (0.94 ns slew) after the route-stage restructuring, and timing repair took back every buffer; dropped"
presetn-mend-slew05,ed411d1,bicske_dds_512,ECO,0.071,0.000,0.085,0,0,504394,"trial: ECO repair_design under a 0.5 ns transition limit (5823 pins over it); +13,900 um2; dropped for 0.8 ns"
presetn-mend,087f9c7,bicske_dds_512,ECO,0.082,0.000,0.086,0,0,493410,"ECO repair_design under a 0.8 ns transition limit (167 nets buffered, +2,900 um2); sign-off slack at 6.4 ns +0.114 setup, +0.089 hold (--only slack,electrical)"
presetn-mend-mux,2322eda,bicske_dds,ECO,0.097,0.000,0.087,0,0,465595,"the reset synchronizers' scan bypass as the kit's mux cell (the gate-built mux had let rst_n reach 2,379 pins past the synchronizer in sign-off's crossing check); sign-off at 6.4 ns +0.172 setup, +0.108 hold, crossings pass (--only crossings,slack,electrical)"
presetn-mend-mux,2322eda,bicske_dds_512,ECO,0.101,0.000,0.127,0,0,485617,"with the ECO's 0.8 ns transition limit; sign-off at 6.4 ns +0.135 setup, +0.125 hold, crossings pass"
presetn-mend-mux-nopatch,ddb17fa,bicske_dds_512,ECO,0.104,0.000,0.125,0,0,481916,"without the ECO patch (route -0.094); sign-off at 6.4 ns +0.134 setup, +0.122 hold, crossings pass; kept"
presetn-waiting,c1344f0,bicske_dds,bench,,,,,,,"presetn_waiting and presetn_status in the realign runs of the four top configurations: at e1d703c (RTL of 68c5ef4) every waiting DAC_ENABLE write lost (30 and 80 trials), 13 of 15 and 40 of 40 loaded words written, APB_STATUS 1 from setups at edges 1 to 4; with the fix every write within the bound (fall to W up to 55.9 ns of 62.5 at 7.5 ns), make function-bicske_dds, -bicske_dds_512 and -grade, bench-bist-all and bench-512 pass (runs/presetn-waiting.rst)"
record-2.2-presetn,0d60911,dds_tile,sign-off,1.491,0.000,0.079,0,0,473762,"record run of release 2.2 after the APB side's mend: SIGNOFF PASS; figures equal to the first pass's"
record-2.2-presetn,0d60911,dds_tile_156,sign-off,0.424,0.000,0.079,0,0,473762,"SIGNOFF PASS"
record-2.2-presetn,0d60911,bicske_dds,sign-off,0.818,0.000,0.108,0,0,3571414,"SIGNOFF PASS; own power 8.44 mW"
record-2.2-presetn,0d60911,bicske_dds_156,sign-off,0.172,0.000,0.108,0,0,3571414,"SIGNOFF PASS; own power 9.75 mW"
record-2.2-presetn,0d60911,bicske_dds_512,sign-off,1.082,0.000,0.122,0,0,3838436,"SIGNOFF FAIL on the own power goal alone (8.293 mW, goal 8.27)"
record-2.2-presetn,0d60911,bicske_dds_512_156,sign-off,0.134,0.000,0.122,0,0,3838436,"SIGNOFF FAIL on the own power goal alone (9.598 mW, goal 9.59)"
record-2.2-tree,523af8e,dds_tile,sign-off,1.491,0.000,0.079,0,0,473762,"SIGNOFF PASS"
record-2.2-tree,523af8e,dds_tile_156,sign-off,0.424,0.000,0.079,0,0,473762,"SIGNOFF PASS"
record-2.2-tree,523af8e,bicske_dds,sign-off,0.818,0.000,0.108,0,0,3571414,"SIGNOFF PASS; own power 8.44 mW"
record-2.2-tree,523af8e,bicske_dds_156,sign-off,0.172,0.000,0.108,0,0,3571414,"SIGNOFF PASS; own power 9.75 mW"
record-2.2-tree,523af8e,bicske_dds_512,sign-off,0.971,0.000,0.120,0,0,3838436,"SIGNOFF PASS; own power 7.775 mW"
record-2.2-tree,523af8e,bicske_dds_512_156,sign-off,0.138,0.000,0.120,0,0,3838436,"SIGNOFF PASS; own power 8.991 mW"
