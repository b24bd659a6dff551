run,date,commit,stage,lags,cells,cells_no_buffers,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth_first,2026-12-23,b3e512b,synthesis,8,28046,27315,439796,0.02,,,,,earlier RTL with a write-data register per SRAM pair; slack by the synthesis estimate; area of standard cells
synth_reset_bound_before,2026-12-23,b3e512b,synthesis,8,27367,25725,427347,-0.59,,,,,reset bound reached the ready outputs through the test bypass; slack by the synthesis estimate
synth_l8,2026-12-23,b3e512b,synthesis,8,27168,26506,420689,0.007,,,,,RTL default and chosen size; slack by the synthesis estimate; area of standard cells
synth_size_l4,2026-12-23,b3e512b,synthesis,4,16102,15626,268018,0.04,,,,,size trial; slack by the synthesis estimate
synth_size_l16,2026-12-23,b3e512b,synthesis,16,50054,48742,740194,0.15,,,,,size trial; slack by the synthesis estimate
equiv_synth,2026-12-23,b3e512b,equivalence,8,27168,26506,420689,,,,,,synthesized netlist equal to the RTL (exit 0 in 4 s)
floorplan_grid,2026-12-23,a9efc4f,2_power,8,27168,26506,420816,,,,,,eight SRAMs placed and turned per the region table; halos and pins placed; check_power_grid passes on VDD and VSS; netlist of 05:00
place_trial_0428,2026-12-23,a9efc4f,6_detail_place,8,32152,29470,536351,0.999,0.000,-0.664,0,,netlist of 04:28; core_clk figures (axi_clk +2.101); ideal clocks; hold at SRAM inputs
place_trial_0439,2026-12-23,a9efc4f,6_detail_place,8,31650,29264,516933,1.177,0.000,-0.563,0,,netlist of 04:39; axi_clk +2.031; stage 4 overflow 203
place_trial_0450,2026-12-23,a9efc4f,6_detail_place,8,31640,29168,515186,0.480,0.000,-0.621,0,,netlist of 04:50; combiner product worst; axi_clk +2.272; stage 4 overflow 154
place_fence_units,2026-12-23,a9efc4f,6_detail_place,8,,,,0.961,0.000,,0,,capture/result/register fences on the 04:28 netlist; first of three placements (+0.961 +0.728 +0.833 against +0.837 +0.878 +0.933 free); wire +5%; dropped
place_fence_channel,2026-12-23,a9efc4f,6_detail_place,8,32797,29949,542810,1.001,0.000,-0.678,0,,read channel fence on the 04:28 netlist; first of three placements (+1.001 +0.777 +0.603 against +0.721 +0.900 +0.917 free); wire +46%; dropped
place_trial_0500_gp,2026-12-23,a9efc4f,4_global_place,8,32007,29268,517610,0.591,0.000,-0.366,58,,netlist of 05:00 after global placement and electrical repair; axi_clk +2.187
place_trial_0500,2026-12-23,a9efc4f,6_detail_place,8,31471,29057,512272,0.677,0.000,-0.356,0,,netlist of 05:00; lag loop worst; axi_clk +1.839; utilization 52.1%; floorplan check passes
platform_views_place,2026-12-23,be9ba00,6_detail_place,8,32157,29442,518895,0.984,0.000,-0.445,0,,flow reads the platform's LEFs and Liberty with the SRAM read-data load limit mended; netlist of 05:03; signoff --early on 4_global_place.def passes; floorplan check passes
cts_trees,2026-12-23,be9ba00,7_clock_tree,8,32852,29442,535963,0.919,0.000,-0.177,,,placement estimates; core_clk skew 0.118 ns slow and 0.116 fast at means of 1.687 and 0.830; SRAM lead 0.37 to 0.45 ns slow; axi_clk balanced by 12 root buffers
route_hold_margin,2026-12-23,be9ba00,final,8,33141,29646,,0.608,0.000,-0.027,0,0,first routed pass; hold margin 0.03 ns after the tree only; hold missed by axi_clk at fast on 4 endpoints (flow extraction)
route_timing_fail,2026-12-23,cb50fe1,final,8,,,,0.726,0.000,-0.143,0,0,sign-off slack/electrical/clocks; electrical 13 of 19 (slew on the tie-net tree and scan_en; shift-mode loads; 105 ports without buffer); shift hold at scan_en to SCE
route_modes_ties_ports,2026-12-23,cb50fe1,final,8,,,,1.099,0.000,0.007,0,0,sign-off slack/electrical/clocks pass; both modes timed in repair; tie-net trees removed; port buffers; SRAM A_DIN hold tightest
signoff_first,2026-12-23,cb50fe1,final,8,32914,,540107,1.089,0.000,0.047,0,0,whole sign-off FAIL with 26 passed; bench (registers test) coverage structure and record fail; DRC 0; LVS pass; IR 0.12%; 59.8 mW; wire 2.087 m
route_first,2026-12-23,5aeb4d1,final,8,33204,29875,543460,1.046,0.000,0.079,0,0,reset net rebuilt; SRAM inputs 0.25 ns hold margin on the global routes; 10% slew and load margins; sign-off slack/electrical/clocks pass; flow extraction +0.974 and +0.069; wire 2.168 m
signoff_release,2026-12-23,5aeb4d1,final,8,33197,,543398,1.046,0.000,0.079,0,0,clean checkout; whole sign-off PASS in both modes at every corner; IR 0.12%; 59.86 mW; wire 2.168 m; own checks pass
lib_rev013,2026-12-23,5aedf24,synthesis,8,27006,26383,420734,0.15,,,,,platform views (Liberty revision 0.1.3) in every step; slack by the synthesis estimate; proved equal to the RTL
grid_old,2026-12-23,5aedf24,final,8,,,,0.907,0.000,0.053,0,0,lib_rev013 netlist with the earlier grid (no Metal5 over the cells); flow extraction; IR VDD 0.116% VSS 0.089%; wire 2.106 m
grid_short,2026-12-23,5aedf24,detail route,8,,,,,,,,244,first Metal5 grid with the VSS strap over VDD rails; 244 VDD-VSS shorts on Metal5 that the router left with a warning
grid_metal5,2026-12-23,5aedf24,final,8,,,541428,0.910,0.000,0.055,0,0,Metal5 core straps; flow extraction; IR VDD 0.110% VSS 0.097%; wire 2.111 m; Metal5 use 15.71% at global route
place_unfenced,2026-12-23,5aedf24,global route,8,,,513232,0.968,0.000,0.081,29,,grid_metal5 placement; core_clk at global route; wire 2.708 m
place_fence_lag,2026-12-23,5aedf24,global route,8,,,515830,0.272,0.000,0.081,75,,fences on lag array (planned box) result FIFO and capture; SRAM read path +0.231 ns; wire 2.843 m
place_fence_fifo_capture,2026-12-23,5aedf24,global route,8,,,514981,0.428,0.000,0.080,30,,fences on result FIFO and capture; wire 2.754 m
place_fence_landing,2026-12-23,5aedf24,global route,8,,,,,,,23210,,fences on the landing registers kept the SRAM pin ties out of the read channel; global route failed
place_fence_fifo,2026-12-23,5aedf24,global route,8,,,514856,0.850,0.000,0.080,51,,fence on the result FIFO alone; wire 2.764 m
place_landing_pinned,2026-12-23,5aedf24,global route,8,,,514684,1.168,0.000,0.081,25,,452 landing registers placed at their SRAM pins; wire 2.588 m; adopted
place_landing_pinned_fifo,2026-12-23,5aedf24,global route,8,,,516638,1.041,0.000,0.081,32,,landing registers pinned and a fence on the result FIFO; wire 2.639 m
closure_second,2026-12-23,1551105,final,8,32972,,542729,0.891,0.000,0.069,0,0,clean checkout; whole sign-off PASS with --record; core_clk +1.134 axi_clk +0.891; IR 0.133%; 59.49 mW; wire 2.027 m; own checks pass
release_1_0,2026-12-23,3cbeed2,final,8,32972,,542729,0.891,0.000,0.069,0,0,make release from a clean checkout; SIGNOFF PASS at the release bars (30 passed); own checks; lag loop +1.226 ns with sign-off extraction; views read back
eco_detect_trial_margin,2026-12-23,331e86f,final,8,,,,0.626,0.000,0.058,0,0,ECO trial with 0.5 ns setup margin; comparator path +0.626 ns after routing; not adopted
eco_detect,2026-12-23,4053e96,final,8,33599,,553301,0.891,0.000,0.061,0,0,detection-flag ECO on release 1.0; SIGNOFF PASS rdp and rdp_detect with --record; 697 added 70 removed 0 moved 1395 nets rerouted; core_clk +0.970; 60.12 mW; wire 2.103 m
release_1_1,2026-12-23,d44466e,final,8,33599,,553301,0.891,0.000,0.061,0,0,make release from a clean checkout; SIGNOFF PASS rdp (30) and rdp_detect (31) at the release bars; own checks on both; both views read back
grade_synth,2026-12-23,8a97cd3,synthesis,8,28028,27579,433719,0.24,,,,,160 MHz grade; derate 0.05 and aim 0.95 in the synthesis estimate; release 1.1 fresh synthesis 27512 cells; plain and derate-only trials in grade_synth
grade_global_place,2026-12-23,8a97cd3,global placement,8,,,,-0.984,-1.211,,,,ideal clocks; worst a long net on an inv_1 into a sample SRAM address register; lag loop -0.060 on 7 endpoints
grade_detail_place,2026-12-23,8a97cd3,detailed placement,8,,,528319,0.189,0.000,,,,ideal clocks; core_clk +0.189 axi_clk +1.786; every closure class met
grade_first_route,2026-12-23,8a97cd3,final,8,,,,0.243,0.000,0.018,,0,first routed grade; sign-off slack and electrical groups: electrical failed port_buffers on core_rst_n (second buffer from setup repair)
grade_port_nets,2026-12-23,8a97cd3,final,8,,,560120,0.328,0.000,0.016,,0,input port nets held; whole sign-off 30 passed and record failed (no row); core reset through clear arcs into dwell_count -0.594 by report_classes
grade_reset_branch,2026-12-23,e01714d,final,8,,,,0.111,0.000,0.088,,0,own reset branch for crossing registers; undone by the electrical repair; axi_reset_arcs -0.553 core_reset_arcs -0.483 (flow extraction); not adopted
grade_reset_arcs,2026-12-23,e01714d,final,8,,,556960,0.194,0.000,0.015,,0,setup and hold repair time the resets' set and clear arcs into the other clock; SIGNOFF PASS 30 passed; 72 sample inputs under +0.05 ns hold
grade_input_hold,2026-12-23,0c0b37f,final,8,,,559180,0.206,0.000,0.034,,0,hold repair with inputs 0.08 ns early; SIGNOFF PASS rdp_160 30 passed with --record; 72.16 mW; lag loop +0.205 SRAM read +0.482 with sign-off extraction
release_1_2,2026-12-24,a1976cd,final,8,34246,,559180,0.206,0.000,0.034,0,0,make release from a clean checkout in 30 min 32 s; SIGNOFF PASS rdp (30) rdp_detect (31) rdp_160 (31) at the release bars; own checks on the three layouts; three sets of views read back; lag loop +0.205 SRAM read +0.482
power_split_1_1,2026-12-24,97b3d57,final,8,,,,,,,,,release 1.1 layout; sign-off power check at typ on the workload 60.12 mW: clock network 12.02 sequential 28.53 combinational 12.71 SRAM 6.87 mW; held or needless registers estimated at 12.8 mW plus 1.7 to 4.2 mW of leaf buffers
lp_synth,2026-12-24,b485874,synthesis,8,26769,26152,425289,0.05,,,,,power patch with 46 gates at 7.5 and 15 ns; 39 gates gave 26873 cells; release 1.1 27512; slack by the synthesis estimate; area of standard cells
lp_power_39,2026-12-24,7643271,final,8,,,,0.648,0.000,0.051,40,0,first power patch with 39 gates routed (trial not committed); sign-off power check 49.06 mW (goal 51.0); flow extraction
lp_power_46,2026-12-24,b485874,final,8,33591,,559178,0.849,0.000,0.070,40,0,46 gates routed; sign-off power check 46.49 mW; clock network 8.15 mW against 12.02; flow extraction
lp_closure_first,2026-12-24,b485874,final,8,33591,,559178,0.849,0.000,0.077,40,0,first whole sign-off of rdp_lp: 28 passed; coverage and mutants failed on the gate checker's idle rule; record had no row
lp_signoff,2026-12-24,fe9f3c4,final,8,33591,,559178,0.849,0.000,0.077,40,0,SIGNOFF PASS rdp_lp 30 passed with --record; 46.49 mW; core_clk +0.930 axi_clk +0.849 (scan path) slow; 22 min 31 s
release_1_3,2026-12-24,26f132e,final,8,33591,,559178,0.849,0.000,0.076,40,0,make release from a clean checkout in 45 min 23 s; SIGNOFF PASS rdp (30) rdp_detect (31) rdp_160 (31) rdp_lp (31) at the release bars; own checks on the four layouts; four sets of views read back; 46.49 mW; lag loop +0.940 SRAM read +1.676
ci_1_3,2026-12-24,26f132e,placement,8,,,,,,,,,.ci/run in a clean clone: check 14 passed 0 failed in 24 min 54 s beside the release run; derivative mutants 29 of 30 and 16 of 20 with the design's bench
ci_1_3_alone,2026-12-24,0bfdcc2,placement,8,,,,,,,,,.ci/run in a clean clone alone on the machine: check 14 passed 0 failed in 20 min 4 s
spare_trials,2026-12-24,60a0b90,global_place,8,,,,,,,,,spare step trials on release 1.3's scan-swapped database (uncommitted): 15-cell groups 400 x 200 um grid 57 groups and 1408 places out of reach; best 15-cell three-row 40 groups 7621 um2; 12-cell 38 groups 6136 um2; all over the 6000 um2 budget
spare_placement,2026-12-24,e159b03,detail_place,8,,,528974,,,,,,36 groups of 12 cells 5813 um2 on a 360 x 203 um grid; placed utilization 52.86% (release 1.3 52.62%); worst reach 193.4 um placed 194.4 um final; 0 cells beyond 200 um
spare_clock_tree,2026-12-24,e159b03,final,8,,,,,,,,,49 gates 868 buffers 140.2 mm clock wire 4333 sinks (release 1.3 847 buffers 134.8 mm 4297 sinks); clock network 8.66 mW against 8.15
spare_signoff,2026-12-24,e159b03,final,8,33974,,564362,0.435,0.000,0.064,,0,SIGNOFF PASS rdp_spare 30 passed with --record; 47.33 mW; core_clk +0.435 axi_clk +0.763 slow; 24 min 58 s; no ECO stage
release_1_4,2026-12-24,fc85061,final,8,33974,,564362,0.435,0.000,0.064,,0,make release from a clean checkout in 63 min 16 s; SIGNOFF PASS rdp (30) rdp_detect (31) rdp_160 (31) rdp_lp (31) rdp_spare (31) at the release bars; own checks and spare coverage on the five layouts; five sets of views read back; 47.33 mW; 36 spare groups 5813 um2; lag loop +0.619 SRAM read +1.714
ci_1_4,2026-12-24,fc85061,placement,8,,,,,,,,,.ci/run in a clean clone: check 16 passed 0 failed in 25 min 15 s beside the release run
meco_change,2026-12-24,57984a1,eco,8,33974,,564362,,,,,0,14 spare cells of groups 1 13 14 wired by mapping; 27 nets touched (12 new 8 rerouted 7 branched); Metal1-4 and Via1-3 changed; GDS identical on every other layer; 0 router violations 0 wiring faults 0 antennas; coverage 3171 cells beyond 200 um worst 381.5 um (1.4: 0)
meco_paths,2026-12-24,57984a1,final,8,,,,0.794,,0.113,,,new paths with sign-off extraction: running flag +0.794 DETECTED +0.948 read data bit 4 +3.429 setup slow; crossing hold +0.113 fast (+0.041 before the group 13 inverter pair and buffer); _00618_ path +0.763 -> +0.455 (flow extraction)
meco_signoff,2026-12-24,57984a1,final,8,33974,,564362,0.435,0.000,0.064,,0,SIGNOFF PASS rdp_meco 30 passed with --record; 47.31 mW; core_clk +0.435/+1.711/+2.371 axi_clk +0.765/+1.498/+1.935; cells added removed moved resized 0; 27 nets rerouted by sign-off's count
meco_checks,2026-12-24,7f460a2,final,8,,,,,,,,,make check-own-meco: scan shift 8 chains PASS; four-state RTL and netlist PASS; layout targets PASS; slot against release 1.4 LEF 289 pins 346 shapes; coverage with groups 1 13 14 used PASS and self-test 7 of 7; wiring comparison PASS and fails on a moved wire; GDS masks only Metal1-4 Via1-3 differ, self-test fails on Activ and Metal5 boxes; lockstep 12 runs PASS, self-test 3 faults; mutants 14 of 14 killed; release 1.1 locked bench 4 of 12 pass 8 stop at STATUS bit 4 alone
release_1_5,2026-12-25,8511485,final,8,33974,,564362,0.435,0.000,0.064,,0,make release in a clean clone of 8511485 with empty build and home: SIGNOFF PASS rdp (30) rdp_detect rdp_160 rdp_lp rdp_spare rdp_meco (31 each) at the release bars; own checks of six layouts incl. meco-liberty meco-selftest-route meco-gate-level; six view sets read back; 110 min 18 s; same on e5f4047 uninterrupted in 97 min 58 s with equal final DEF and netlist digests and no mask difference; 47.31 mW
ci_1_5,2026-12-25,fecf438,placement,8,,,,,,,,,.ci/run in a clean clone with empty home: check 18 passed 0 failed in 21 min 36 s alone on fecf438; 24 min 20 s on 8511485 beside the release run; e5f4047 at its landing 20 min 54 s alone; 092cdfe 22 min 36 s beside a release run; 7f460a2 alone 29 min 38 s before the change bench group left CI
meco_review,2026-12-25,ec6a228,final,8,,,,,,,,,review checks of release 1.5: detected_reset_sweep (36 dwells) passes and fails on 1.4 RTL and 3 faulty copies; lockstep bit 4 inside windows 12 runs PASS self-test 4 faults; four-state on final netlist PASS; meco-gate-level PASS and fails with either spare flop unreset; Liberty 287 pins 522 arcs equal (arvalid setup up to +0.84 ns slow); group-8 route stops on 1 Metal1 spacing violation; coverage by type sdfrbpq_1 2791 mux2_1 3084 beyond 200 um
density_probe,2026-12-25,ec6a228,final,8,,,,,,,,,make density-probe on release 1.5 GDS: 13 minimum-density rules fail (no fill); Activ 30.85% M1 26.06% M2 15.37% M3 17.72% M4 16.98% M5 11.26% TM1 5.55% TM2 0%; no maximum exceeded; outside sign-off
compact_channel_1_5,2026-12-25,4075317,global_route,8,,,,,,,45,,make compact-channel-demand-1-5 on release 1.5 (release 1.4's global route): 443 nets leave the read channel (221 west 222 east); east corridor 440 Metal2 and 440 Metal4 tracks (26 blocked); overflow 24 at pair 0 mouths 7 read west end 14 sum channel
compact_gr1,2026-12-25,4075317,global_route,8,,,,0.671,0,0.080,49,,attempt 1: release 1.5's arrangement in 2100 x 1000 um (80 um read channel); 30 tracks at the read channel's east end 9 mouths 6 west end 4 sum channel; slack by the flow's estimate; uncommitted plan
compact_gr2,2026-12-25,4075317,global_route,8,,,,0.755,0,0.080,48,,attempt 2: 90 um read channel and sample rows 10 um east; 30 at the west end (117 cells in the 12.4 um gap) 14 mouths 4 sum channel; uncommitted plan
compact_gr3,2026-12-25,4075317,detail_route,8,,,,0.667,0,0.050,21,0,attempt 3: gaps under 25 um closed; 19 mouths 1 west end 1 sum channel; routed 0 violations; flow's final slack; uncommitted plan
compact_gr4,2026-12-25,4075317,detail_route,8,,,,0.918,0,0.050,19,0,attempt 4: axi_clk spare groups moved to (54.96 168.21) and (315.12 251.37); 11 mouths 5 west end 3 sum channel; routed 0 violations
compact_trial_adjust,2026-12-25,4075317,global_route,8,,,,0.736,0,0.080,35,,withdrawn: Metal2 region adjustment 0.15 over the west column lowered its capacity (20 to 18 a gcell); 7 mouths 8 west end 8 sum channel 12 elsewhere
compact_gr5,2026-12-25,4075317,detail_route,8,,,,0.814,0,0.073,15,0,attempt 5: rows of the west column removed (no supply via stacks under the straps at x 339.0 and 376.8); 13 mouths 2 west end; routed 0 violations
compact_trial_sum_shift,2026-12-25,4075317,global_route,8,,,,0.579,0,0.080,25,,withdrawn: sum SRAMs 5 um west; west end clear but 17 tracks in the sum register channel after the repair; 8 mouths
compact_signoff_first,2026-12-25,4075317,signoff,8,34080,,566305,0.853,0,0.077,15,0,make signoff-run-compact on attempt 5: every check passed but record (no row yet); core reset arcs -0.551 ns by the class report with sign-off's extraction; 47.39 mW
compact_signoff,2026-12-25,7db83ac,signoff,8,33927,,563534,0.818,0,0.074,11,0,make signoff-run-compact SIGNOFF_FLAGS=--record: SIGNOFF PASS 30 passed; reset arcs timed in repair (core reset arcs +1.149 ns); overflow 9 mouths 2 sum channel; 47.27 mW; IR VDD 0.132% VSS 0.116%
release_1_6,2026-12-25,7e12313,signoff,8,33927,,563534,0.818,0,0.074,11,0,make release in a clean clone with empty home: SIGNOFF PASS on rdp rdp_detect rdp_160 rdp_lp rdp_spare rdp_meco rdp_compact; own checks and read-back of seven layouts; 114 min 42 s; same final DEF and netlist digests as compact_signoff
ci_1_6,2026-12-25,7e12313,placement,8,,,,,,,,,.ci/run in a clean clone with empty home: check 20 passed 0 failed in 19 min 13 s alone; 17 min 3 s beside the release run; df51ca8 failed after 834 s on the source digest count (model bytecode)
mem_channel_1_6,2026-12-25,bbb9580,global_route,8,,,,,,,11,,make mem-channel-exits-1-6 on release 1.6's global route: 451 nets leave the read channel (240 east 210 west 1 neither); by group write data 140 select output 148 pair 0 landing data 101 pairs 1 and 2 14 ports 14 others 34; about 323 expected for the derivative's channel
mem_synth,2026-12-25,182ffd6,synthesis,8,26542,25916,417802,-0.747,-72.658,,,,make mem-synth with release 1.3's settings: 4143 registers (144 fewer than release 1.5); six macros 542883 um2; slack by the synthesis estimate
mem_place_first,2026-12-25,bbb9580,placement,8,,,510418,0.177,0,,,,first placement (31 spare groups): utilization 61.2%; pair 0's read +0.177 ns with ideal clocks; floorplan check pass
mem_route_l0,2026-12-25,bbb9580,detail_route,8,,,,,,,1,8,L0: Metal5 core straps one row up; 8 TopVia1 cut shorts between the core grid's and the sum SRAMs' grid's via stacks at y 253.26 and the core top; uncommitted
mem_route_l1,2026-12-25,bbb9580,detail_route,8,,,,0.455,0,0.053,5,0,L1: straps five rows up; overflow 5 at pair 0's west mouth; flow extraction; pair 0's read +0.455 ns
mem_signoff_l1,2026-12-25,bbb9580,signoff,8,32790,,543525,0.450,0,0.061,5,0,signoff run on L1 without bench coverage mutants: 25 passed; power 54.71 mW (SRAMs 16.91 clock 8.32) over 51.0; frozen could not read release 1.6's DEF until the 256x64 macro was named; IR VDD 0.10% VSS 0.09%
mem_trial_t1,2026-12-25,bbb9580,detail_route,8,,,,0.352,0,0.086,,0,tree buffers sg13g2_buf_4/8/16: clock power 6.83 mW; workload 53.27 mW; pair 0's read +0.459 ns; kept
mem_trial_t2,2026-12-25,bbb9580,detail_route,8,,,,0.246,0,0.064,,0,tree buffers sg13g2_buf_4/8: workload 53.26 mW; pair 0's read +0.412 ns
mem_trial_t3,2026-12-25,bbb9580,detail_route,8,,,,0.111,0,0.057,,0,tree buffers sg13g2_buf_2/4/8/16: workload 53.26 mW; pair 0's read +0.111 ns
mem_trial_t4,2026-12-25,bbb9580,detail_route,8,,,,0.263,0,0.043,,0,T2 with repair_timing -recover_power 100 after setup repair: workload 53.23 mW; uncommitted parameter
mem_trial_t5,2026-12-25,bbb9580,detail_route,8,,,,0.236,0,0.084,,0,T1 with power recovery: workload 53.23 mW; pair 0's read +0.451 ns; uncommitted parameter
mem_signoff,2026-12-25,36447ec,signoff,8,32868,,541978,0.437,0,0.083,3,0,signoff run signoff/rdp_mem.toml --record on the layout (T1's tree buffers): SIGNOFF OPEN 29 passed; power 53.27 mW over 51.0 (SRAMs 16.91 clock 6.83 sequential 17.96 combinational 11.57) in signoff/pending; pair 0's read +0.452 ns; IR VDD 0.090% VSS 0.097%; coverage 99.66% lines; mutants 29/30 19/20
ci_1_7_first,2026-12-25,ca5adf3,ci,8,,,,,,,,,.ci/run in a clean clone with empty home alone: check 20 passed 0 failed in 36 min 3 s; rdp_mem's sign-off bench group 10 min 14 s; mem mutants 6 min at 12 jobs
ci_1_7,2026-12-25,dc071fb,ci,8,,,,,,,,,.ci/run in a clean clone with empty home alone: check 13 passed 0 failed in 16 min 42 s; placement flows of releases 1.2 1.3 1.4 1.6 and rdp_mem's sign-off bench group moved to make signoff and make release
release_1_7,2026-12-25,d1f6e43,signoff,8,32868,,541978,0.437,0,0.083,3,0,make release in a clean clone with empty home: SIGNOFF PASS on rdp rdp_detect rdp_160 rdp_lp rdp_spare rdp_meco rdp_compact; SIGNOFF FAIL rdp_mem 30 passed failed goals (power 53.27 mW over 51.0); own checks and read-back of eight layouts pass; not released; 168 min 28 s; same final DEF and netlist digests as mem_signoff
reset_arcs,2026-12-26,48b9414,signoff,8,,,,,,,,,make reset-arcs-released on releases 1.0 to 1.7 with sign-off extraction from signoff run --only power slack: every class met; worst setup +0.341 ns (1.3 core reset slow) and hold +0.686 ns (1.6 core reset fast); self-test fails both classes on bad SDC copies
sram_power,2026-12-26,48b9414,signoff,8,,,,,,,,,make sram-power on releases 1.0 to 1.7: corrected workload power 68.66 69.29 83.16 55.65 56.49 56.48 56.44 57.06 mW; releases 1.3 to 1.7 miss at most 51.0; sign-off counts SRAM accesses with independent duties; self-test fails five bad inputs
release_checks,2026-12-26,e006766,signoff,8,,,,,,,,,make release in a clean clone with empty home: SIGNOFF PASS on rdp rdp_detect rdp_160 rdp_lp rdp_spare rdp_meco rdp_compact; SIGNOFF FAIL rdp_mem goals; own checks and read-back of eight layouts pass; reset arcs met on every release; sram-power misses on releases 1.3 to 1.7; not released; 220 min 43 s
ci_checks,2026-12-26,e006766,ci,8,,,,,,,,,.ci/run in a clean clone with empty home beside the release run: check 13 passed 0 failed in 20 min 15 s
ci_checks_alone,2026-12-26,35e0c39,ci,8,,,,,,,,,.ci/run in a clean clone with empty home alone: check 13 passed 0 failed in 22 min 36 s (16 min 42 s on dc071fb with the same CI targets; not investigated)
