run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,notes
01_first_placement,2026-12-25,4793de7,place,-0.485,-16.333,-0.646,,,698731,first synthesis and placement; clk_core WNS with ideal clocks (all groups -2.091 from clk_host before the tree); 36341 logic cells
02_kogge_stone,2026-12-25,b722f31,place,-0.351,-13.381,-0.637,,,704118,Kogge-Stone adder map; 37186 logic cells; 24 clk_core endpoints below zero
03_clock_tree,2026-12-25,b722f31,cts,-1.587,-18.692,0.031,,,816885,built trunk and balanced taps; insertion 2.871 ns and skew 0.274 ns at placement; WNS is the scan-in SCD and u_frame.drop_count
04_first_route,2026-12-25,b722f31,route,,,,0,0,833835,global route without overflow and detailed route without violations in 9.2 min; routed slack not recorded because the reports read no parasitics
05_routed_repair,2026-12-25,8a5f1c5 and working tree,eco,-1.386,-11.872,-0.082,0,0,839229,repair on the routed database failed (DRT-1010 then GRT-0116 then RSZ-0074); slack from the route SPEF; 25 pins over the slew limit
06_gate_rows,2026-12-25,999c214 and working tree,grt,,,,0,,,lane 7 gate kept in its channel; skew at global route 0.955 to 0.540 ns and insertion 3.400 to 3.023 ns
07_first_signoff,2026-12-25,999c214 and working tree,gds,-2.185,-7.179,-0.712,0,0,859233,first GDS; sign-off found 4 open trunk nets after the repair round; clock skew 0.559 ns slow; fill off grid
08_trunk_reroute,2026-12-25,999c214 and working tree,gds,-2.298,-11.910,-1.528,0,0,881844,LVS clean and no opens; only the scan-input and host_stall conflicts miss; skew 0.611 ns in the project's own report
09_clock_estimate,2026-12-25,999c214 and working tree,gds,-2.934,-17.623,-1.573,0,0,886200,platform clock estimate for the balance; skew 0.581 ns slow and 0.389 ns fast in the project's own report
rtl_freeze,2026-12-25,cc8966c,rtl,,,,,,,"RTL frozen; a later RTL change needs a reason from a report, a review finding or a failing test"
10_signoff_extraction,2026-12-25,55e2015 and working tree (05a2e4a),gds,0.073,0.000,0.084,0,,869442,frozen RTL; extraction and repair at sign-off's scaled loads; sign-off slack and electrical pass; one clock pin at 221 ps typical
11_far_registers,2026-12-25,68b53d8,gds,0.047,0.000,0.059,0,,869352,clock buffer beside 17 far registers; sign-off slack electrical and clocks pass; own checks pass
12_clean_signoff,2026-12-25,16229b7,signoff,0.047,0.000,0.059,0,0,875709,make signoff from a clean checkout in 5645 s; SIGNOFF OPEN (28 passed; routing:top_layer open); own checks pass
13_lane_skew,2026-12-25,d8ea1ec and working tree,grt,0.419,,0.074,0,,,"lane gates cloned by channel; skew at global route 0.452 to 0.303 ns slow, insertion 2.888 to 2.830 ns"
14_reset_trees,2026-12-25,e7c9a28,signoff,0.093,0.000,0.092,0,0,,"reset trees and gate clones from a clean checkout; rst_n recovery +0.047 to +1.897 ns; skew 0.410 ns slow; sign-off FAIL on one pad pin slew (electrical), 28 checks pass with DRC and LVS"
15_pad_slew_eco,2026-12-25,30da823,eco,0.093,0.000,0.092,0,,875352,"routed repair buffers the test_mode pad; 27 sign-off checks pass without DRC and LVS; runs/signoff.csv renewed"
16_release,2026-12-25,a58d92e,signoff,0.093,0.000,0.092,0,0,875352,"release 1.0: make signoff --release from a clean checkout in 2862 s; SIGNOFF PASS (30 passed, nothing open); own checks, view read-back and pad list pass"
17_eco1,2026-12-25,031159d and working tree,signoff,0.093,0.000,0.051,,0,876831,"counter clear ECO on run 16's database: 161 cells added, 0 moved, 400 nets rerouted; trunks routed again after clock_row2 came out at an antenna ratio of 775; sign-off of grackler_eco1 without --release SIGNOFF PASS (30 passed) with the extra DRC rules; extra DRC rules also pass on run 16's GDS; strict antenna deck 0 markers on both"
18_release_1_1,2026-12-25,af77e1b,signoff,0.093,0.000,0.051,0,0,876831,"release 1.1: make signoff --release from a clean checkout in 5473 s; release 1.0 SIGNOFF PASS (30 passed) repeating run 16's DEF and GDS; ECO SIGNOFF PASS (31 passed, frozen: 161 cells added, 0 moved, 400 nets rerouted) repeating run 17's; own checks, view read-back and pad list pass on both"
19_spare_floorplan,2026-12-26,432702f and 07ca821,signoff,0.029,0.000,0.070,0,0,867788,"86 spare groups after global placement (1.95% of cell area, coverage met); SPI clear tree; shift repair 46 delay cells against 2176; build B's calibration gate moved 160 um by legalization (insertion 4.244 ns) and tap2_2 at fanout 9, mended by fixed gates and 7 hung pins a tap; sign-off --record on build C: exceptions failed on two shift hold cuts that match no path (removed in 07ca821), every other check passed; strict antenna deck 8 markers on one net (ratio 200.7)"
20_releases,2026-12-26,af77e1b (make releases from b5e5bbf),signoff,0.093,0.000,0.051,0,0,876831,"releases 1.0 and 1.1 rebuilt by their own make signoff --release in 6200 s: SIGNOFF PASS (29 and 30 passed, lock not applicable); both GDS equal to run 18's digests; the digest comparison fails on its bad input"
21_release_1_2,2026-12-26,4128d23,signoff,0.182,0.000,0.070,0,0,868350,"release 1.2: make signoff --release from a clean checkout in 4144 s; SIGNOFF PASS (30 passed, lock compared, record 19 of 19); own checks with the spare check pass (86 groups, 1.96%, farthest 189.7 um); hold buffers 1.34%; skew 0.521 ns slow; every bad input fails as expected; strict antenna deck 8 markers (ratio 200.7)"
22_exact_rebuild,2026-12-26,ff5add6,gds,0.182,0.000,0.070,0,0,868350,"four syntheses of release 1.2's sources gave four assign orders (splitnets adds wires in heap-address order); ff5add6 sorts the block; two builds of ff5add6 in folders of different names equal at every stage, GDS digest equal to run 21's"
23_mends_first_build,2026-12-26,5f9fc54 and working tree,gds,-0.161,,0.083,0,0,,"diode at every pin of a macro net (1467 and 46); strict antenna deck 0 markers; skew 0.458 ns slow with spare_17_flop earliest; setup -0.161 ns at the frame buffer write data after the routed repair; two leaf trims made the skew worse and were dropped"
24_setup_after_route,2026-12-26,7ce73d9 and working tree,signoff,-0.179,,,0,,,"make signoff --record stopped after slack failed (read_seen to read_data[14], -0.179 ns; +0.459 ns at global route); all other checks that ran passed with LVS 27 of 27; skew 0.381 ns slow; strict deck 0 markers; nets over 0.08 pF extract 1.25 times their estimate"
25_release_candidate,2026-12-26,b5042e2,signoff,0.287,0.000,0.083,0,0,874534,"setup repair at global route on Metal2 to Metal5 capacitance raised 25%: 829 buffers; skew 0.396 ns slow; every check passed in two signoff run --record --only runs (without the extra DRC rules), which wrote runs/signoff.csv; own checks and strict deck pass"
26_release_1_3,2026-12-26,14476e0,signoff,0.287,0.000,0.083,0,0,874534,"release 1.3: make signoff --release from a clean checkout in 7761 s beside run 27; SIGNOFF PASS (30 passed, lock compared, record 19 of 19); every own check passes with the spare check (1.94%, farthest 189.7 um); skew 0.396 ns slow; strict antenna deck 0 markers (bad input 480); GDS digest b61b9753"
27_release_1_3_second,2026-12-26,14476e0,signoff,0.287,0.000,0.083,0,0,874534,"release 1.3 again from a clean checkout in a folder of another name in 7741 s beside run 26: SIGNOFF PASS (30 passed), sign-off figures equal to run 26's but for the bench's wall time, every own check passes, strict deck 0 markers, GDS digest equal to run 26's"
28_eco2,2026-12-26,0d7baf5,eco,0.287,0.000,0.083,0,0,874534,"release 1.4 ECO on run 26's database (not the release run): 7 spare cells, 0 cells added/removed/moved/resized, 20 nets rerouted (bound 20); signoff run grackler_eco2 --record SIGNOFF PASS (30 passed, frozen 11 of 11, DRC with extra rules, LVS 27 of 27), which wrote its rows of runs/signoff.csv; own checks pass; strict deck 0 markers; ECO GDS digest 3d877611 in three builds"
29_release_1_4,2026-12-26,2443f2a,signoff,0.287,0.000,0.083,0,0,874534,"release 1.4: make signoff --release from a clean checkout in 8690 s; release 1.3 rebuilt with its committed digest b61b9753, then the ECO (7 spare cells, 0 cells added/removed/moved/resized, 20 nets rerouted, bound 20); SIGNOFF PASS grackler (30 passed) and grackler_eco2 (31 passed, frozen 11 of 11, record 19 of 19); own checks pass on both; strict deck 0 markers on both (bad inputs 480); ECO GDS digest 3d877611 as run 28"
30_releases_1_4,2026-12-26,b495c4a (builds 2443f2a),releases,0.287,0.000,0.083,0,0,874534,"make releases-1.4 from a clean checkout in 9292 s: 2443f2a's make signoff --release with an empty HOME; SIGNOFF PASS grackler (29 passed) and grackler_eco2 (30 passed), lock not applicable outside the checkout; GDS digests of 1.3 (b61b9753) and 1.4 (3d877611) equal the committed ones; bad input of the comparison fails; hand-off files and the power instance table equal run 29's"
31_power_breakdown,2026-12-26,2443f2a (run 29's sign-off and database),power,0.287,0.000,0.083,0,0,874534,"release 1.4 power by make power-breakdown: 104.156 mW = macros 34.73 (lane sums 31.69), pads 21.28 (board load 15.48), clock network 21.09 (945 buf_16 leaves 12.80), registers 20.16 (clock pins 18.0 est.), logic 6.89; steady window 109.57 mW by sign-off's power check on a copy; measures estimated at 34.8 mW, clock tree trial with buf_4 leaves and buf_8 tree 42% less clock power"
32_clock_tree_slew,2026-12-27,eaf9918 and ddaac44,cts,,,,,,,"clock tree sized for 0.20 ns at the slow corner (buf_4 leaves, buf_8 tree, a buf_8 beside every gate, repeaters over 400 um, local roots at the ADC and SPI pads), SDC clock-path limit 0.25 ns, own clock slew check; release 1.4's RTL to the tree stage: insertion 3.299 ns, skew 0.379 ns (slow, placement estimate), clock network 12.407 mW against 21.373; 7 pins over 0.25 ns on the placement estimate (trunk row nets, spi_sclk pad output)"
33_priced_trials,2026-12-27,9f12890 117cd9d d7de0c6 (flow e606d50),cts,-0.044,,0.080,,,,"measures priced at the tree stage over the steady window: tree 109.56 to 100.50 mW, register gates to 93.65, SRAM enables to 79.94 (timer's figure; 0.32 mW saved by the joint states), lane stage gates to 78.91; core logic 49.61, 40.59, 33.73, 33.93, 32.93 mW; the timer counts 13.59 mW of macro accesses too few once REN and WEN are parts of MEN"
34_release_2_0_candidate,2026-12-27,d7de0c6,signoff,0.109,0.000,0.080,0,0,840911,"first full build of release 2.0's sources by make signoff --release (stopped once at the GDS stage and resumed): SIGNOFF FAIL, 27 passed; electrical and clocks failed on the ADC hold gates driving 32 flops directly (848 ps at typical); own checks: skew 0.620 ns, spare share 2.023%, clock slew 1.353 ns, 10 strict antenna markers at one gate input; power 79.14 mW (timer), core logic 33.22 mW; mended in 9a42498, bb6bbd9, 596c07e, ea76a70 except the spare share and the antenna markers"
35_release_2_0_build,2026-12-27,ea76a70,signoff,0.939,0.000,-0.003,0,0,841031,"release 2.0 built twice from clean clones (make signoff --release and make gds), GDS digests equal (8a89b387...f00a6ddd); SIGNOFF FAIL, 27 passed: removal -3.4 ps at the SPI clear (fast), 3 ADC1 clock pins 166 ps at typical; power 78.57 mW, core logic 32.65 mW (goals met); own checks: skew 0.789 ns, 12 clock pins over 0.25 ns, spare share 2.022%, 12 strict antenna markers (ratio 200.3); removal repair 35baeda gave +0.028 ns on the routed database, sign-off not run on it"
36_power_2_0,2026-12-27,ea76a70 (run 35's sign-off and database),power,0.939,0.000,-0.003,0,0,841031,"make power-breakdown of run 35 over the steady window: 78.569 mW by the timer, 92.163 mW with the macros' joint enable states; clock network 11.47 (21.11 in release 1.4), registers 13.44 (20.49), logic 7.72 (8.08), macros 20.89 timer / 34.48 joint (34.83), pads 25.03; core logic 32.65 mW against 49.68"
37_mends_first_build,2026-12-27,80139fd,signoff,0.564,0.000,0.079,0,,,"first build of the readout restart, scale shift and DAC relation mends by make signoff; stopped after 20 of 33 sign-off checks, because five locked runs stopped on the new solve assertion (mended in 183cf6d, which changes the netlist); timing met at every item (removal +0.156 ns, dac_data +0.647 ns at four cycles, slow), the old removal row empty; clocks 372.81 ps at typical on spare flops whose own leaf buffers stand about 920 um away"
38_release_2_1_build,2026-12-27,183cf6d,signoff,0.258,0.000,0.061,0,0,841843,"release 2.1 built by make signoff from a clean clone and by make gds from a clean clone of bb9e660 (same sources and flow), GDS digests equal (9618367c...6060499c): SIGNOFF FAIL, 27 passed; slack failed only on run 35's removal row, under which nothing failed; record held release 1.4's figures; clocks open at 219.26 ps on spare_18_flop/CLK (7 of 6,193 pins, typical); dac_data +0.479 ns at four cycles (slow); power 79.255 mW, core logic 33.321 mW (92.85 mW with the macros' joint states); own checks: skew 0.573 ns (met), clock slew 24 tree pins over 0.25 ns (spi_sclk pad output 0.376 ns), spare share 2.020%, 10 strict antenna markers (ratio 200.54); DRC 0 with the extra rules, LVS 27 of 27"
38_release_2_1_signoff_rows,2026-12-27,183cf6d (checked out at the records commit),signoff,0.258,0.000,0.061,0,0,841843,"sign-off run again on run 38's build with tb/pending cut to rows that each name one item, and --record: SIGNOFF OPEN, 28 passed, open: clocks (slew at the typical corner in each mode, 219.26 ps at spare_18_flop/CLK); runs/signoff.csv renewed with release 2.1's figures; 53 minutes"
39_clock_tree_mend,2026-12-27,11373de,gds,0.103,0.000,0.057,0,,825568,"trial: the grouped taps, spare leaf buffers beside their flops, pad roots beside edge macros, repeaters after the buffers beside far registers and the 10% antenna margin, from the tree stage on run 38's placement (a rebuild of 0f772df with run 38's digest); flow figures: clock-path slew passes in both modes at every corner (worst 0.228 ns, spi_sclk pad, slow; register clock pins 0.126 ns typical), skew 0.412 ns, insertion 2.813 ns, strict antenna deck no marker; GDS 557eba58...f3e32681; slack figures are the flow's; sign-off not run"
40_release_2_2_candidate,2026-12-27,abd8dad,signoff,0.103,0.000,0.057,0,0,834642,"make signoff from a clean clone, GDS digest as run 39: SIGNOFF FAIL, 28 passed; clocks failed on port_skew/func/slow/clk_adc1 (0.554 ns against 0.5, u_core.u_adc1.shift_word[96] behind a repeater and its buffer beside it); register clock pins met 150 ps; power 78.908 mW, core logic 32.975 mW; DRC 0 with the extra rules, LVS 27 of 27; own checks: clock-path slew, clock report, hold buffers (1.30%) and strict antenna deck pass, spare share 2.038% fails"
41_release_2_2_rebuild,2026-12-27,fab8af9,gds,,,,0,,,"make gds from a clean clone of fab8af9 (run 40's flow with comments and documents changed): GDS digest equal to runs 39 and 40 (557eba58...f3e32681)"
42_far_register_trial,2026-12-27,ac6e72f,gds,0.152,0.000,0.074,0,,,"trial from run 40's placement with the repeater pass back ahead of the buffers beside far registers: clock-path slew failed at the slow corner on two buffer inputs at the end of about 1 mm of clk_adc1 wire (0.261 ns), passed at typical and fast; slack figures are the flow's; sign-off not run"
43_release_2_2_candidate,2026-12-27,be9c011,signoff,0.277,0.000,0.078,0,,,"make signoff from a clean clone with a buffer halfway to every register over 600 um from its clock driver: clocks 28 of 28 and the own clock-path slew check passed; electrical failed at u_core.u_tone.u_table1.u_macro/A_DIN[0] (0.616 ns against 0.595 ns, slow), a bus pin that the routed repair did not find (mended in 2b70339); lvs, ir, gatesim, rtl and mutants passed; stopped during drc once run 44 was under way, so no report.json was written and the slack figures are the flow's"
44_release_2_2_build,2026-12-27,2b70339,signoff,0.277,0.000,0.078,0,0,835194,"release 2.2 built by make signoff SIGNOFF_ARGS=--record from a clean clone (5,389 s): SIGNOFF PASS, 29 passed; runs/signoff.csv renewed; clocks 28 of 28 (register clock pins 130.99 ps typical, clk_adc1 port skew 0.433 ns); removal +0.208 ns, worst output setup +0.364 ns at dac_data[8] (slow); power 78.857 mW, core logic 32.923 mW; DRC 0 with the main and extra rules, LVS 27 of 27; own checks: clock-path slew passes (0.228 ns at the spi_sclk pad output, slow), skew 0.439 ns, hold buffers 1.33%, strict antenna deck no marker, spare share 2.036% fails; GDS d2f7464c...d3cf6f"
45_release_2_2_rebuild,2026-12-27,2b70339,gds,,,,0,,,"make gds from another clean clone of 2b70339: GDS digest equal to run 44's (d2f7464c...d3cf6f)"
44_release_2_2_release_run,2026-12-27,2b70339,signoff,0.277,0.000,0.078,0,0,835194,"sign-off run again on run 44's build with --release and the renewed runs/signoff.csv: SIGNOFF PASS, 30 passed, record 20 of 20; locked bench alone 27 of 30 and 18 of 20 mutants, 98.83% lines, 97.54% branches; DRC main rules only (release of over 10,000 cells); 21 minutes"
46_spare_cover_first_build,2026-12-28,,place,,,,,,,"make signoff from a clean clone of a first version of the spare points, before commit ffe86b0 put the candidates on the row and site grid: stopped in detailed placement (DPL-0033, spare_43_flop not in a row), since a point beside the calibration macro's halo snapped onto a row that the halo cuts; the make gds build beside it (run 47's folder) stopped the same way"
46_release_2_3_build,2026-12-28,ffe86b0,signoff,0.072,0.000,0.080,0,0,833505,"release 2.3 built by make signoff SIGNOFF_ARGS=--record from a clean clone (4,864 s, exit 0): SIGNOFF PASS, 29 passed; runs/signoff.csv renewed; 80 spare groups, spare check passes at 1.90%; clocks 28 of 28 (register clock pins 122.82 ps typical, clk_adc1 port skew 0.438 ns); removal +0.218 ns, worst output setup +0.482 ns at dac_data[8] (slow); power 78.866 mW, core logic 32.935 mW; DRC 0 with the main and extra rules, LVS 27 of 27; own checks all pass: clock-path slew 0.229 ns at the spi_sclk pad output (slow), skew 0.499 ns, insertion 2.844 ns, hold buffers 1.24%, strict antenna deck no marker; GDS f0cd6bac...529d7f"
47_release_2_3_rebuild,2026-12-28,ffe86b0,gds,,,,0,,,"make gds from another clean clone of ffe86b0, side by side with run 46: GDS digest equal to run 46's (f0cd6bac...529d7f)"
46_release_2_3_release_run,2026-12-28,ffe86b0,signoff,0.072,0.000,0.080,0,0,833505,"sign-off run again on run 46's build with --release, the renewed runs/signoff.csv and tb/pending without its spare share row: SIGNOFF PASS, 30 passed, record 20 of 20; locked bench alone 27 of 30 and 18 of 20 mutants, 98.83% lines, 97.54% branches; DRC main rules only (release of over 10,000 cells); 24 minutes"
