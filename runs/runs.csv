run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
scan-replace-supplies,scan,,,,,,,scan_replace crashed on connected supply pins
place-dpl-channel-blockage,place,,,,0.099,,,862 cells not legalized under partial channel blockages
place-id-strap-crossing,place,-4.085,-8.024,,0.099,,,id_strap timed against apb_pclk into core registers
place-apb-targets,place,0.172,0.000,,0.099,,,APB bounds and repair_timing; response pass-through 1.528 ns
place-apb-port-buffers,place,0.141,0.000,0.052,0.099,,604395,all four APB budgets met; hold with ideal clocks; no slew or cap violations
pair-first-route,route,0.127,0.000,-0.338,0,0,9306,vma_pair on the placed-database abstract; diodes on the wrong macro edge; 4 rail shorts; 89 abutted nets without parasitics
pair-diode-edges,route,0.241,0.000,-0.536,0,0,9148,diodes at their own macro edge and abutment patches; hold repaired on estimates only
pair-hold-extracted,route,0.019,0.000,0.018,0,0,10895,hold repaired on extracted parasitics after the first routing; placed-database abstract
pair-cts-abstract,route,-0.932,-3.299,-1.033,0,0,13154,clock-tree abstract of vma; balanced top tree put 0.90 ns on u_vma0 apb_pclk
pair-clock-roots,route,-0.812,-2.528,-0.027,0,0,13252,one root buffer a clock and a separate far apb_pclk branch; scan_out and e_frame_start carry the macro insertion
scan-chains,scan_chains,,,,,,,8 chains by placement: 603 or 604 core_clk flops in chains 0-6 and 60 apb_pclk flops in chain 7; 103.7 mm of scan wire
cts-apb-corner,cts,-0.468,-18.142,0.100,,,,APB registers placed mid-die; apb_pclk insertion 1.261 ns and owner register to w_apb_ 3.08 ns
cts-trunk-spacing,cts,0.174,0.000,0.100,,,,trunk repeaters 300 um; core_clk insertion 2.324 ns and skew 0.351 ns at the slow corner (placement parasitics)
grt-sram-clock-clusters,grt,-0.549,-0.549,-0.219,0,,,SRAM clock leaves across the channels; A_CLK slew 0.418 ns; hold missed at g_bank[2] A_ADDR
grt-apb-targets,grt,-0.108,-0.108,0.097,0,,675483,pass-through repair bound counted the mean APB arrival; fixed
signoff-layout-first,signoff,0.204,0.000,-0.036,0,0,675657,timing and layout: 12 checks pass; hold at SRAM A_ADDR (fast and typ) and clock fanout 32 and clock-pin slew 167 ps and SRAM B_DIN slew fail
pair-routed-views,route,-0.758,-1.025,0.088,0,0,12599,routed vma views; e_frame_start arc of vma alone 4.07 ns against 3.88 ns; power and drop leave out the macros
signoff-layout-second,signoff,0.313,0.000,0.025,0,0,677802,timing and layout: 14 of 15 checks pass; electrical fails on 13 slew and 4 capacitance pins of long data nets
final-pass,signoff,-0.505,-0.742,0.015,0,0,644087,SRAM clocks gated; free tree 185 buffers; idle 18.6% (19.6% at the tree); 1 capacitance pin; bridge read path misses setup
signoff-whole-first,signoff,-0.505,,0.015,0,0,644157,first whole vma run: OPEN on slack and electrical (1 capacitance pin) and the missing record; vma_pair FAIL on its bench (gatesim; coverage 69.9%; mutants 22 of 30)
eco-routed-incremental,eco,0.109,,,,,,repair on extracted parasitics met; incremental detailed route stopped on DRT-1231 at untouched pins and degenerated on retries
eco-routed,eco,0.003,0.000,0.015,0,0,,5 cells resized and 1 buffer removed on the bridge read path; 7 buffers on fanout and load; whole design routed again along the global routes in 21 min
pair-views-second,route,0.340,0.000,0.105,0,0,12026,vma_pair on the repaired views; port delays from the clock ports in every session; flat timing passes (0.003 ns slow); Liberty figures out 147/82/53
own-checks-parasitics,signoff,,,,,,,"own checks timed the routed macro without wires; with extracted SPEF read back: core skew 0.918 ns at slow (fail), idle 20.0% (fail), APB 1.020/1.259/1.526/1.772 ns, R7 +0.364 ns"
eco-clock-balance,eco,0.055,0.000,0.007,0,0,,"194 delay cells behind early clock gates and ungated leaves on extracted parasitics; core skew at slow 0.918 -> 0.501 ns, insertion 2.689 ns; 129 hold buffers"
passthrough-buffers-trial,place,0.344,0.000,,,,,buffers at 73 feed-through pins after global placement; kept cells broke hold repair after the tree (RSZ-3009); stopped
signoff-whole-third,signoff,0.055,0.000,0.007,0,0,649350,vma SIGNOFF PASS after the clock balance; sign-off skew 0.477 ns
pair-whole-third,signoff,0.193,0.000,0.105,0,0,12842,vma_pair SIGNOFF PASS on the views of eco-clock-balance
eco-clock-power,eco,0.065,0.000,0.039,0,0,,"free-running core_clk tree sized on the extracted layout (175 cells) before the clock balance (15 cells); idle 15.1%, skew 0.468 ns, insertion 2.578 ns"
signoff-whole-fourth,signoff,0.065,0.000,0.039,0,0,642829,"vma SIGNOFF PASS after the clock-tree sizing; sign-off skew 0.435 ns, clock-pin slew 144.8 ps at typical"
pair-whole-fourth,signoff,0.340,0.000,0.105,0,0,,vma_pair SIGNOFF PASS on the views of eco-clock-power
idle-breakdown,signoff,,,,,,,idle power of eco-clock-power by clock group: trunk 1.448 mW (67.5%) and gate latches 0.385 mW of 2.143 mW; no gate opens in idle
clock-tree-margin,cts,0.124,0.000,,,,,trial on the earlier netlist: a buffer at each clock port and slew repair; insertion 2.589 -> 2.457 ns and skew 0.594 -> 0.452 ns at slow; tree slew 296 -> 115.7 ps at typical
port-buffers,eco,0.020,,0.027,0,0,,trial on the earlier netlist: one buffer within 15 um of each port through every repair; 2059 -> 315 tie cells; 0 DRC after the ECO; 3 pins over a load limit
branch-gate-tree,cts,0.091,0.000,0.100,,,633999,branch gates put back at single-branch points of the built tree (11 gates); insertion 2.664 ns and skew 0.593 ns at slow on estimates; free tree 192 -> 138 buffers
closure-place,place,0.148,0.000,0.081,,,592772,new RTL with branch gates; frozen outline 52.6% at the floorplan; 332 tie cells; 366 port buffers within 10.9 um
closure-grt,grt,0.028,0.000,0.101,0,,638164,no overflow; pass-through 1.321 / 1.009 ns
closure-route,route,-1.037,-1.416,-0.012,,0,,extracted: register-file read path u_bridge.reg_addr to u_regs.reg_rdata; 0 DRC and 0 antenna violations
closure-eco-first,eco,-0.043,-0.048,0.042,,0,,repair reached +0.119 ns in its own reading; the full reroute left -0.043 ns and 11 pins over a limit
closure-rebuild,eco,-0.025,-0.025,0.037,,0,,"margins of 25% and 0.2 ns; -0.025 ns on u_raster.y_span[26] and 9 SRAM B_DIN slews after the reroute; core insertion 2.390 ns and skew 0.446 ns at slow, tree slew 100.4 ps at typical"
signoff-closure,signoff,-0.055,,0.037,0,0,,"vma SIGNOFF FAIL on the closure rebuild: equiv and rtl (10 registers and 4 SRAM clock pins left off their branch gate), slack (-0.055 ns), electrical (9 SRAM B_DIN slews); 25 checks pass, DRC and LVS among them"
pair-closure,signoff,,,,,,,"vma_pair whole run on the rebuilt views: 26 checks passed (slack, electrical, structure, equiv and bench among them); stopped after 63 min in DRC, which now reads the macro flat since vma is not signed off; drc, lvs, levels, goals, faults and record not judged"
liberty-capture-diagnosis,views,,,,,,,causes of the 321 Liberty figures out: slow edges at u_vma1 apb_pclk and apb_presetn pins of the row (58 captures and the reset class); id_strap tied in the row; crossing arcs without derate (fixed in the view writer); one launch table for two pready branches; 321 -> 297 with the view-writer and strap changes
pair-pin-edges,pair,0.015,,0.089,,0,,row pin buffers at every far-driven or shared macro input and clock pin: worst edge 0.041 ns at slow (1.15 before); Liberty figures out 305 -> 34 (16 with lifted bounds)
closure-second,eco,0.128,0.000,0.035,,0,,rebuild with the two-stage read multiplexer and every branch sink gated (57 gate copies): routed +0.340 ns before the ECO; 358 SRAM input buffers; core insertion 2.598 ns and skew 0.489 ns at slow; idle 13.0%; one tree pin at 214.3 ps typical
signoff-second,signoff,0.128,,0.035,0,0,,"vma SIGNOFF PASS on run closure-second (30 checks); Liberty agreement 14 of 12,912 out (minimum launch of w_apb_pready and w_apb_pslverr); flat setup of vma_pair -0.154 ns on e_frame_start"
closure-third,eco,0.088,0.000,0.032,,0,,"clock ECO on the routed layout: frame-start repeater on an earlier tree net (register 2.477 -> 2.226 ns) and a repeater on clknet_gate_3; insertion 2.662 ns and skew 0.597 ns at slow; tree pin 164.9 ps typical; flat setup of vma_pair +0.015 ns; idle 13.1%; Liberty 14 of 12,912"
signoff-third,signoff,0.088,,0.032,0,0,,"vma SIGNOFF PASS on run closure-third (30 checks); power 13.33 mW at typical, IR drop 0.056%"
pair-third,signoff,0.006,,0.184,0,0,,vma_pair SIGNOFF PASS on the views of run closure-third with the row's pin buffers (29 checks); mutants 96.7% / 95.0%
launch-balance,eco,,,,,,,delay cells on the register launch paths to w_apb_pready and w_apb_pslverr: spread 169 -> 68 ps on extracted parasitics but no trial narrowed it on the ECO's estimates; the spread left is between the two edges of one path; not kept
clock-detour,eco,,,,,,,clknet_gate_3 ran 1160 um round the east SRAM stack; one repeater west of the stack level with the middle: tree slew 164.9 -> 92.0 ps typical and skew 0.597 -> 0.574 ns slow on the closure-third layout; two repeaters gave 0.622 ns
release-1.0,flow,0.010,,0.028,,0,650350,clean-clone make signoff at 8 threads: vma to views in 91.6 min; first invocation built vma_pair on the interim abstract (inherited PAIR_VIEWS) and its vma sign-off failed only on rebuilt (views of closure-third); second invocation after 1edd4de; tree slew 99.3 ps typical; insertion 2.690 ns and skew 0.583 ns slow; idle 13.2%; clock-tree stage not reproducible from the same input
signoff-release,signoff,0.010,,0.028,0,0,,vma SIGNOFF PASS on run release-1.0 (30 checks); worst setup u_bridge.reg_write to a branch clock-gate enable; power 13.35 mW; IR drop 0.059%
pair-release,signoff,0.021,,0.183,0,0,,vma_pair SIGNOFF PASS on the views of run release-1.0 (29 checks); mutants 96.7% / 95.0%; IR drop 0.021%
release-bars,signoff,,,,,,,"signoff run --release: vma SIGNOFF PASS (31 checks), vma_pair SIGNOFF PASS (30 checks)"
apb-response-arc,flow,0.097,,0.034,,,,trial rebuild with the APB response outputs through unate two-input gates (not released): ECO delay-cell pass and clock-ECO hold and tap fixes; Liberty 6 of 12912 out (all w_apb_pready; largest 36.4 ps); views hold +0.034 ns fast
signoff-arc,signoff,,,,,,,vma sign-off of the trial layout: first views failed clocks (frame-start port skew 1.008 ns) and electrical; last views failed electrical only (u_frame_mem.g_bank[1].data_q[8]/Q 305.5 fF against 300 fF); stopped before drc lvs ir and the levels
release-1.1-first-views,flow,-0.003,,0.033,,,,"views of the rebuild from the ECO stage: 18 long extracted nets buffered, w_apb_pready delay cell trimmed on the extracted layout; setup missed on a MAC path behind a clock-ECO repair sg13g2_buf_1 for eight loads"
release-1.1-second-views,flow,0.350,,0.033,,,,"repair buffers of the clock ECO at sg13g2_buf_4; vma SIGNOFF PASS (30 checks) and Liberty 0 of 12,912 out, but core_clk insertion 2.701 ns, skew 0.632 ns and row e_frame_start -0.269 ns at slow (frame-start tap net without wire in the clock ECO)"
release-1.1,flow,0.348,,0.033,,,,"release layout: clock trim stage on the extracted clock ECO (two tree delay buffers resized); core_clk 2.623 / 0.554 ns at slow; Liberty 0 of 12,912 out; every own check passes"
signoff-release-1.1,signoff,0.348,,0.033,0,0,652828,vma SIGNOFF PASS (30 checks) on the layout of run release-1.1; IR drop 0.046%; power 13.51 mW at typical
pair-release-1.1,signoff,0.011,,0.121,0,0,,vma_pair SIGNOFF PASS (29 checks) on the views of run release-1.1; worst setup at dac1_data[60]; mutants 96.7% / 95.0%; IR drop 0.021%
release-bars-1.1,signoff,,,,,,,signoff run --release on the layout of run release-1.1: vma SIGNOFF PASS (31 checks) and vma_pair SIGNOFF PASS (30 checks)
spare-cells,eco,0.363,0.000,0.023,,0,,"41 spare-cell groups fixed at the floorplan (2.45% of the cell area, every row within 151.8 um); trial final on the ECO layout: core_clk 2.434 / 0.464 ns at slow, structure, constrained, equiv and LVS PASS, idle 13.0%; clock ECO stops on RSZ-0074 after one hold buffer"
release-1.2,final,0.581,,0.022,,0,,"two clean clones of 8942e82 at 8 threads, ECO from c52f104, clock ECO on from fc86b9e; views setup and hold; 41 spare groups, chains 631/632 and 60; 44 DAC output delay cells resized to sg13g2_buf_1; 55 of 56 outputs equal between clones, vma/5_3_grt.odb differs; check-clock-tree fails, 158.5 ps at typical on delaynet_8_core_clk"
signoff-release-1.2,signoff,0.570,,0.022,0,0,662185,vma SIGNOFF PASS (30 checks) on the layout of run release-1.2; IR drop 0.041%; power 13.65 mW at typical
pair-release-1.2,signoff,0.030,,0.101,0,0,,"vma_pair SIGNOFF PASS (29 checks) on the views of run release-1.2; worst setup w_apb_paddr[7] to e_apb_paddr[7] behind two row hold cells; DAC outputs +0.182 ns at dac1_data[38]; mutants 96.7% / 95.0%; IR drop 0.021%"
release-bars-1.2,signoff,,,,,,,"signoff run --release on the layout of run release-1.2: vma SIGNOFF PASS (31 checks) and vma_pair SIGNOFF PASS (30 checks)"
clock-slew-trim,eco,0.620,,0.033,,,,"release-1.2 layout: delaybuf_8_core_clk as sg13g2_buf_8 takes the worst clock-tree pin at typical from 158.5 to 93.9 ps, wires as routed; the clock trim stage's new slew section does it on the release's clock ECO database"
rebuild-1.2-first,final,0.573,,0.022,,0,,"two clean clones of 6be4b60 at 8 threads, 56 of 56 outputs equal; vma SIGNOFF PASS (30); row SIGNOFF FAIL on slack alone, -0.082 ns at e_frame_start, frame-start register 0.118 ns after its target"
rebuild-1.2,final,0.573,,0.022,,0,,"both clones rebuilt from the clock trim stage at 97c9c52, 56 of 56 outputs equal; every own check passes, clock-tree slew 92.7 ps at typical; core_clk insertion 2.399 ns, skew 0.524 ns at slow; idle 14.9%"
signoff-rebuild-1.2,signoff,0.573,,0.022,0,0,662194,vma SIGNOFF PASS (30 checks) on the layout of run rebuild-1.2; IR drop 0.041%; power 13.66 mW at typical; recorded
pair-rebuild-1.2,signoff,0.030,,0.101,0,0,,"vma_pair SIGNOFF PASS (29 checks) on the views of run rebuild-1.2; worst setup w_apb_paddr[7] to e_apb_paddr[7]; e_frame_start +0.208 ns; DAC outputs +0.182 ns; recorded"
clones-rebuild-1.2,signoff,0.573,,0.022,0,0,662194,"make signoff of both clones of run rebuild-1.2 at the release commit 2a614c6, no stage rebuilt: 0 failed steps each; A with --release (vma 31 checks, vma_pair 30), B without (31, 30); check-build 56 of 56; flat timing +0.029 / +0.021 ns; Liberty 0 of 12,912"
clones-one-pass-1.2,signoff,0.573,,0.022,0,0,662194,"two clean clones of 5b436d2 (stage inputs of the release commit 2a614c6), build folders empty, one make signoff each at 8 threads: 0 failed steps each; A with --release (vma 31 checks, vma_pair 30), B without (31, 30); check-build 56 of 56 against the manifest and compare-build A against B 56 of 56; 6,602 s / 7,308 s"
dac-sat-bench,bench,,,,,,,"nine tests of STATUS.DAC_SAT and INFO.METAL_REV fail on the release-1.2 RTL and pass on rtl_rev1 at 8 and 4 lanes; whole bench 12 of 12 runs at both lane counts; coverage 100% of 605 lines and 203 branches; mutants 30 of 30 and 20 of 20; recorded"
fix-rev1,eco,,,,0,0,662194,"metal revision 1 on the release-1.2 database: 38 spare cells of 13 groups, flag flop's clock pin moved to the sticky-status branch (2.366 ns at slow, 39.4 ps, hold +0.321 ns at fast); 112 nets reconnected; GDS changes on Metal1-5 and Via1-4 only; idle 14.9% (2.163 of 14.525 mW)"
signoff-rev1,signoff,0.543,,0.022,0,0,662194,"vma SIGNOFF PASS (31 checks) on the layout of run fix-rev1; frozen against release 1.2: 0 cells added, removed, resized or moved, 411 nets rerouted; equiv and rtl on the new RTL; IR drop 0.041%; power 13.70 mW at typical; recorded"
pair-rev1,signoff,0.030,,0.101,0,0,,"vma_pair SIGNOFF PASS (29 checks) on the views of run fix-rev1; worst setup w_apb_paddr[7] to e_apb_paddr[7]; e_frame_start +0.208 ns; DAC outputs +0.182 ns at dac1_data[38]; mutants 96.7% and 95.0%; recorded"
clones-one-pass-1.2.1,signoff,0.543,,0.022,0,0,662194,"one clean clone of 0365867 (stage inputs and manifest of run fix-rev1), build folder empty, one make signoff at 8 threads with --release: 0 failed steps; vma SIGNOFF PASS (32 checks), vma_pair (30); 54 CHECK lines as in fix-rev1; check-build 63 of 63 (25 base rows of release 1.2, 38 fix rows); 6,363 s"
fix-patch-timing,report,,,,,,,"make fix-patch-timing on the layout of run fix-rev1, extracted at slow: worst setup through the patch +0.543 ns at u_regs.u_branch_gate.u_icg_22/GATE through _30128_, _30432_, _30436_ and _70276_, as in run signoff-rev1 (patch report +3.136 ns); 17 of 154 objects end at a clock gate enable; damaged case with the enable checks disabled: 0, worst +0.808 ns at spare_north_13_flop_0/D"
idle-breakdown-1.2.1,report,,,,,,,"make power-breakdown on the layout of run fix-rev1 with its check's activity: idle 2,162.61 uW, free-running core_clk tree 1,714.71 (1,075.97 on buffers shared by branches, 506.43 in tree-builder delay chains), free-net gate latches 117.69, ungated registers 159.39, apb_pclk 154.57, leakage 9.17"
cts-idle-trials,cts,,,,,,,"release 1.2.1 netlist, one placement, clock-tree stage variants at 4 threads, check-power-idle on placement parasitics: release 1.2.1 stage 14.3% (2.685 / 0.769 ns); gates within 2.7 ns with delay-cell chains 12.9% (2.799 / 0.883 ns); branches split at the root with copied buffers 7.3% (2.847 / 0.666 ns)"
layout-1.3-a,eco,0.322,0.000,0.010,,,,"attempt 1 of release 1.3 at 8 threads: gates at every single-branch point within 2.7 ns; idle 13.2% (1.879 of 14.276 mW); core_clk 2.447 / 0.469 ns at slow; setup and hold after the ECO repair; no sign-off run"
layout-1.3-b,signoff,0.002,,0.023,0,0,659569,"attempt 2 of release 1.3 at 8 threads in build/vma_1_3_a2: branches split off the tree at the root; vma-1_3 SIGNOFF PASS (29 checks, recorded), vma_pair-1_3 SIGNOFF PASS (29, recorded; setup +0.043, DAC +0.570, hold +0.088 ns); idle 7.0% (0.950 of 13.629 mW); core_clk 2.603 / 0.445 ns; Liberty clock-tree path +0.256 ns against 0.1 ns (miss)"
layout-1.3-c,eco,,,,,,,"attempt 3 of release 1.3 on the routed database of layout-1.3-b: padding stages behind the branch gates taken out in the ECO clock stage; 2 stages went, latest sink stayed at 2.579 ns (extracted, slow); stopped"
clock-tree-path-groups,analysis,,,,,,,"arrivals by root gate of release 1.2.1 and release 1.3 attempt 2, at the clock-tree stage and in the views (slow): the earliest sink follows the ECO stage's early-subtree balance, the latest is set by unbuffered MAC, raster and frame-memory paths and the ungated chains (fall); no layout built"
layout-1.3-d,signoff,0.313,,0.013,0,0,659453,"attempt 4 of release 1.3, record build in build/vma_1_3 at 8 threads (commit dbd1175): ECO stage takes one trunk repeater and 18 late padding stages out, joined nets modelled with the routed wire, both edges read; vma-1_3 SIGNOFF PASS (29, recorded), vma_pair-1_3 SIGNOFF PASS (29, recorded; setup +0.042, DAC +0.503, hold +0.088 ns); idle 6.5% (0.882 of 13.574 mW); core_clk 2.424 / 0.470 ns; Liberty clock-tree path within +0.071 ns of release 1.2.1 (bound 0.1)"
release-1.3,signoff,0.313,,0.013,0,0,659453,"record build of layout-1.3-d with the GDS (library vma_layout_1_3) and views naming layout revision 1.3, no shape or figure changed; vma-1_3 SIGNOFF PASS (30, --record, views_1_3 compared) and vma_pair-1_3 SIGNOFF PASS (29, --record), runs/signoff.csv unchanged; manifest: 57 release 1.3 rows, check-build 57/57, check-build-1.2.1 63/63; make signoff and CI switched to release 1.3"
clones-one-pass-1.3,signoff,0.313,,0.013,0,0,659453,"clean clone of 2986e7b, make signoff with --release in one pass (2 h 30 min): vma-1_3 SIGNOFF PASS (30), vma_pair-1_3 SIGNOFF PASS (29), own checks as on the record build, check-build 57 of 57 equal; 0 failed steps"
clones-one-pass-1.2.1-b,signoff,0.543,,0.022,0,0,662194,"clean clone of 42b55f4 (after make signoff went to release 1.3 in e5deb1d), build folder empty, SIGNOFF_FLAGS=--release make signoff-1.2.1 in one pass at 8 threads (10,112 s): vma SIGNOFF PASS (31, lock not applicable in a clone), vma_pair SIGNOFF PASS (29), 54 CHECK lines as in clones-one-pass-1.2.1, check-build-1.2.1 63 of 63 equal; 0 failed steps"
vmac-outline-a,grt,-0.034,,,191,,,"derivative outlines at the 2,696,000 um2 goal from the release 1.3 netlist (5 threads): 1.4 placed at -0.034 ns, band 283,674 / centre 269,070 um2, global route at 0.65/0.5/0.15/0.15 not converged after 45 extra iterations and stopped; side session at 0.35/0.3/0.15/0.15 left 191 overflows at the four channel mouths; 1.5 (+0.031 ns placed) and 1.6 stopped on FLW-0060 port-buffer reach; setup figure is placement, overflow the side session's"
vmac-outline-b,cts,0.049,,,,,,"1.4 with channels at 45% and the centre at 30% over 40 um at each channel mouth: placed +0.049 ns, MAC lanes 3 and 6 and matrix rows 2 to 7 in the centre column; clock-tree stage stopped on FLW-0060 (scan_out[5] buffer 15.8 um from its pin)"
vmac-outline-c,grt,-0.060,,,9,,,"1.4 with the pin-edge rows at 40% in global placement: placed -0.060 ns, clock tree estimate 2.971 / 1.099 ns; global route at 0.35/0.3/0.15/0.15 not converged after six rounds of 50 iterations and stopped; side session at 0.3/0.15/0.1/0.0 left 9 overflows at the lower channel mouths after ten; setup figure is placement, overflow the side session's"
vmac-layout-a,grt,-3.738,,-0.427,0,,,"1.4 in build/vmac at 8 threads with global-route adjustments 0.3/0.15/0.1/0.0: initial route without overflow after 21 extra iterations, setup/hold at global route -3.738/-0.427 ns (core reset buffer chain of sg13g2_buf_1); the incremental route after the stage's timing repair stopped with GRT-0232; figures at global route before repair"
vmac-outline-d,grt,-1.539,,0.056,0,,,"1.4 on layout-a's clock-tree database with adjustments 0.2/0.1/0.05/0.0 (7 threads): initial route 14 extra iterations, no overflow; stage ended at -1.539 ns (R7, bank 7 to the sum register), APB budgets met"
vmac-outline-e,grt,-1.059,,0.027,0,,,"1.5 (2,014.56 x 1,338.12 um) with run c's keep-outs and adjustments 0.3/0.15/0.1/0.0 (7 threads): initial route 12 extra iterations, no overflow; stage ended at -1.059 ns (R7), request pass-through 1.610 ns over its 1.5 ns budget; sum register in the east lower channel"
vmac-outline-f,cts,-0.057,,,,,,"1.5 as run e with the sum register held at the centre column's middle at mid-height (540 um) and the channels at 35% (trial copies of the place and floorplan scripts): placed -0.057 ns, no R7 path among the worst; clock-tree stage stopped on FLW-0060 (e_apb_prdata[2] buffer 15.8 um from its pin at the 2.10 um twin pitch)"
vmac-outline-g,grt,-0.273,-0.783,0.049,0,,,"1.4 with the sum register held at the centre column's middle at mid-height, channels at 35% and adjustments 0.2/0.1/0.05/0.0 (trial copies, 14 threads): placed +0.118 ns, clock tree estimate 2.780 / 0.794 ns, R7 +0.232 ns at the clock-tree stage, initial route 4 extra iterations without overflow, stage ended at -0.273 ns (MAC coordinate to lane 3) / +0.049 ns, APB budgets met; the committed flow takes these changes"
bridge-reset,test,,,,,,,"make check-bridge-reset: the register bridge alone, APB reset at 401 times (0.2 ns steps) and core reset at 161 (0.5 ns) around the capture of an owned write to STATIC0: release 1.3.1 bridge 0 failed points; release 1.3 bridge (check-bridge-reset-bad) 42 points with an unissued access (reset c5-8.25 to c5-0.05 ns) and 369 with the held request changed outside a launch"
fix-1.3.1,eco,0.312,,0.013,0,0,659453,"release 1.3.1, metal fix on the release 1.3 database at 8 threads: 27 held-request reset pins to tie-high nets (five tie cells, spare north_9 tie-high), 15 nets rerouted by the script, 0 router and antenna violations; vma-1_3_1 SIGNOFF PASS (31, frozen: 1 added, 0 moved/resized/removed, 599 nets rerouted) and vma_pair-1_3_1 SIGNOFF PASS (29), recorded; own checks pass, GDS changes on Metal1-5 and Via1-4 only; check-build-1.3.1 39/39"
