run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
01_outline_after_scan (before),place,0.140,0.000,,,,
01_outline_after_scan (after),place,0.280,0.000,,,,
02_designed_clock_tree (tool's tree),route,0.030,0.000,0.010,3,0,
02_designed_clock_tree (designed),route,0.120,0.000,0.020,unknown (stale report),0,
02_designed_clock_tree (designed),finish,0.170,0.000,-0.030,,0,
03_port_buffers_gate_leaves (first pass),finish,0.170,0.000,-0.030,unknown (stale report),0,
03_port_buffers_gate_leaves (gate leaves first),finish,0.040,0.000,0.070,unknown (stale report),0,
04_signoff_timing_layout,finish,0.040,0.000,0.070,0,0,2080100
05_make_signoff,finish,0.040,0.000,0.070,0,0,2080100
06_signoff_pass,finish,0.122,0.000,0.074,0,0,2082724
07_scan_enable_timed,finish,0.212,0.000,0.090,0,0,2112878
08_port_buffers,finish,0.184,0.000,0.077,0,0,2107593
09_frozen_layout,finish,-0.140,-1.213,0.063,1,0,2127607
10_closure_stage (trial: repair_timing on sign-off SPEF),closure,-0.114,,,,,
10_closure_stage (trial: own sizing with incremental routing),closure,-0.215,,,11 to 13,,
10_closure_stage (trial: same with layer adjustments),closure,-0.128,,,,,
10_closure_stage (trial: second round),closure,-0.432,,,,,
10_closure_stage (trial: every signal net routed again),closure,-0.191,,,,,
10_closure_stage (trial: margin 0.3 ns and clock nets kept),closure,-0.176,,,,,
10_closure_stage (full5),finish,0.104,0.000,0.083,2,0,2132040
10_closure_stage (trial1: clock balance step 0.11 ns),finish,0.226,,0.079,1,,
10_closure_stage (full6, taps rebalanced),finish,0.021,0.000,0.074,1,0,2131960
11_release (full7, limits with the die area goal),finish,0.021,0.000,0.074,1,0,2131960
11_release (trial3: balance step 0.11 ns with rebalancing),finish,0.230,,0.079,0,,
11_release (trial4: and closure insertion aim 2.62 ns),finish,0.184,,0.077,0,,2125030
11_release (release1, release run),finish,0.184,0.000,0.077,0,0,2125030
11_release (release1_drc: DRC without --release),finish,,,,,0,
12_release_1_1 (p1: parasitics as sign-off's),finish,0.460,,,0,0,
12_release_1_1 (p2: tree builder skew bound 0.1 ns),finish,0.197,,,0,0,
12_release_1_1 (p3: SRAM capture delay before the tree),finish,0.182,,0.090,1,0,
12_release_1_1 (p4: p2 and p3),finish,0.255,,,0,0,
12_release_1_1 (p5: tap sizes and ECO margin 0.2 ns),finish,0.255,,,0,0,
12_release_1_1 (p6: trunk of two stages),finish,0.287,,0.095,0,0,
12_release_1_1 (p7: no branch buffer above the taps),finish,0.201,,,2,0,
12_release_1_1 (release1_1, release run),finish,0.229,0.000,0.095,0,0,2152274
12_release_1_1 (release1_1_drc: DRC without --release),finish,,,,,0,
13_four_channel_derivative (keep3: three-channel rebuild at 4978951),finish,0.229,0.000,0.095,0,0,2152274
13_four_channel_derivative (cc1: cal_channel first flow),finish,0.166,,0.108,1,0,
13_four_channel_derivative (cc2: routability-driven placement),finish,0.135,,0.108,0,0,
13_four_channel_derivative (cc3: leaf balancing in the tree stage),route,,,,1,,
13_four_channel_derivative (cc4: via stacks of two cut columns),finish,0.104,,0.094,0,0,
13_four_channel_derivative (cc5: leaf balancing in closure),finish,0.104,,0.088,0,0,
13_four_channel_derivative (cc6: 8 taps),finish,0.120,,0.088,0,0,
13_four_channel_derivative (cc7: H-tree root at the pin),finish,0.141,,0.088,0,0,
13_four_channel_derivative (cc8: root at the pin and 8 taps),finish,0.190,,0.087,0,0,
13_four_channel_derivative (cc9: leaf buffers of three sizes),finish,0.129,,0.082,0,0,
13_four_channel_derivative (cc11: delay in front of small clock gates),finish,0.134,0.000,0.088,0,0,685705
13_four_channel_derivative (cc_rec: whole sign-off of cal_channel),finish,0.134,0.000,0.088,0,0,685705
13_four_channel_derivative (x4 on a stand-in LEF),route,,,,0,0,
13_four_channel_derivative (x4 on early partition views),finish,0.047,,0.013,0,0,
13_four_channel_derivative (x4 on the first final views),finish,0.068,,0.017,0,0,
13_four_channel_derivative (x4 on partition views of 14:55),finish,0.065,,0.016,0,0,
13_four_channel_derivative (x4 final, flow figures),finish,0.054,,0.056,0,0,
13_four_channel_derivative (x4_whole2: whole sign-off of gaibandha_cal_x4),finish,0.249,0.000,0.095,0,0,135833
13_four_channel_derivative (flat: both levels, make flat_timing),finish,0.249,0.000,0.088,,,
14_release_2_0 (mdrc1: kit's DRC decks on the merged GDS of x4_signoff),final,,,,,4096,
14_release_2_0 (mdrc2: grid table without the SRAM content),final,,,,,0,
14_release_2_0 (budgets round 1: cal_channel final, flow figures),finish,0.092,0.000,0.094,0,0,
14_release_2_0 (budgets round 2: cal_channel final, flow figures),finish,0.171,0.000,0.082,0,0,
14_release_2_0 (rec: whole sign-off of cal_channel),finish,0.173,0.000,0.086,0,0,683878
14_release_2_0 (rec: whole sign-off of gaibandha_cal_x4),finish,0.233,0.000,0.101,0,0,134848
14_release_2_0 (release2_0: cal_channel with --release),finish,0.173,0.000,0.086,0,0,683878
14_release_2_0 (release2_0: gaibandha_cal_x4 with --release),finish,0.233,0.000,0.101,0,0,134848
14_release_2_0 (release2_0: both levels flat),finish,0.233,,0.086,,,
15_release_2_1 (cc: first layout of the new partition; flow report),finish,-0.013,-0.010,0.100,,,
15_release_2_1 (cc: quotient saturated, before the buffer-chain removal; flow report),finish,-0.163,-1.350,0.086,,,687309
15_release_2_1 (release2_1b: cal_channel with --release),finish,0.138,0.000,0.077,0,0,694661
15_release_2_1 (release2_1b: gaibandha_cal_x4 with --release),finish,0.233,0.000,0.101,0,0,134848
15_release_2_1 (release2_1b: both levels flat),finish,0.233,,0.077,,,
15_release_2_1 (release2_1: cal_channel with --release),finish,0.109,0.000,0.078,0,0,692179
15_release_2_1 (release2_1: gaibandha_cal_x4 with --release),finish,0.233,0.000,0.101,0,0,134848
15_release_2_1 (release2_1: both levels flat),finish,0.233,,0.0925,,,
16_release_2_1_1 (release2_1_1: cal_channel with --release),finish,0.109,0.000,0.078,0,0,692179
16_release_2_1_1 (release2_1_1: gaibandha_cal_x4 with --release),finish,0.233,0.000,0.101,0,0,134848
16_release_2_1_1 (release2_1_1: both levels flat),finish,0.233,,0.0925,,,
17_release_1_2 (eco_t1: mean places and legalizer),change,-3.634,-458.650,0.016,,0,
17_release_1_2 (eco_t2: global placement 0.95),change,-0.425,-15.410,0.056,,0,
17_release_1_2 (eco_t3: repair at area price 20),change,-0.448,-17.330,0.056,,0,
17_release_1_2 (eco_t4: three routed repair rounds),change,-0.387,-15.340,0.056,,0,
17_release_1_2 (eco_t5: initial placement 0.85),change,-0.118,-0.490,0.056,,0,
17_release_1_2 (eco_t6: initial placement 0.75),change,-0.091,-0.100,0.056,,0,
17_release_1_2 (eco_t7: timing-driven),change,0.070,0.000,0.056,,0,
17_release_1_2 (eco_t8: timing-driven from mean places),change,0.181,0.000,0.056,,0,
17_release_1_2 (release1_2a: leaves by depth),change,0.116,0.000,0.056,,0,
17_release_1_2 (record1_2: sign-off),finish,0.116,0.000,0.085,,0,2164820
17_release_1_2 (release1_2: sign-off with --release),finish,0.116,0.000,0.085,,0,2164817
17_release_1_2 (release1_2_drc: DRC without --release),finish,,,,,0,
18_release_1_3_2_2 (main build: control stage at gaibandha_cal_eco),control,0.116,0.000,0.056,,0,
18_release_1_3_2_2 (main build: control stage at gaibandha_cal_x4),control,0.036,0.000,0.062,,0,
18_release_1_3_2_2 (release1_3b: sign-off with --release),finish,0.116,0.000,0.085,,0,2164844
18_release_1_3_2_2 (release1_3c: sign-off with --release),finish,0.116,0.000,0.085,,0,2164844
18_release_1_3_2_2 (release2_2: sign-off of gaibandha_cal_x4 with --release),finish,0.233,0.000,0.101,,0,134875
18_release_1_3_2_2 (release2_2: sign-off of cal_channel with --release),finish,0.109,0.000,0.078,,0,692179
