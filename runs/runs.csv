run,record,stage reached,corner,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC markers,cell and macro area (um2),note
first placement,first_placement.rst,placement,slow,1.054,0,-0.597,not routed,not routed,900006,ideal clocks
capture registers free,clock_tree_and_route.rst,global route,slow,-0.320,-0.32,0.239,84 gcell edges (89 tracks) over adjusted capacity,not routed,924381,read path from hist_e1 over hist_o1
capture registers held,clock_tree_and_route.rst,global route,slow,0.831,0,0.244,225 gcell edges (331 tracks) over adjusted capacity,not routed,925118,
first route,clock_tree_and_route.rst,final database,slow,0.459,0,0.240,0 after detailed route,0,924015,sign-off electrical failed on 3 pins
first route,clock_tree_and_route.rst,final database,fast,2.483,0,0.061,0 after detailed route,0,924015,
repair after routing,clock_tree_and_route.rst,final database,slow,0.154,0,0.325,0 after detailed route,0,921407,layout of the first whole sign-off
repair after routing,clock_tree_and_route.rst,final database,fast,2.430,0,0.101,0 after detailed route,0,921407,layout of the first whole sign-off
whole sign-off,signoff_record.rst,final database,slow,0.393,0,0.340,0 after detailed route,0,921211,SIGNOFF PASS at b640c77; slack as sign-off read it
whole sign-off,signoff_record.rst,final database,fast,2.537,0,0.106,0 after detailed route,0,921211,SIGNOFF PASS at b640c77; slack as sign-off read it
stock clock tree,clock_tree.rst,clock tree,slow,0.893,0,0.205,not routed,not routed,918444,887 tree buffers on 14 to 17 levels; stage of 78c6e67
stock clock tree,clock_tree.rst,global route,slow,0.357,0,0.179,449 gcell edges (574 tracks) over adjusted capacity,not routed,919669,
first designed tree,clock_tree.rst,clock tree,slow,1.019,0,0.137,not routed,not routed,913598,622 tree buffers on 8 to 9 levels; SRAM clock edge 0.20 ns; 698a976
first designed tree,clock_tree.rst,global route,slow,0.554,0,0.150,283 gcell edges (414 tracks) over adjusted capacity,not routed,915298,
designed tree,clock_tree.rst,clock tree,slow,1.023,0,0.060,not routed,not routed,913397,622 tree buffers on 8 to 9 levels; 790291a
designed tree,clock_tree.rst,global route,slow,0.381,0,0.175,240 gcell edges (242 tracks) over adjusted capacity,not routed,915668,
designed tree,clock_tree.rst,final database,slow,0.375,0,0.341,0 after detailed route,0,916209,slack as sign-off read it; electrical fails on 3 pins of an SRAM address net
designed tree,clock_tree.rst,final database,fast,2.670,0,0.099,0 after detailed route,0,916209,slack as sign-off read it
b640c77 rebuilt,global_route.rst,global route,slow,0.357,0,0.179,449 gcell edges (574 tracks) over adjusted capacity,not routed,,rebuilt in a scratch checkout for the congestion map
released layout,global_route.rst,global route,slow,0.437,0,0.194,none after two rounds that spread cells,not routed,,a1cee28
release 1.0,signoff_record.rst,final database,slow,0.466,0,0.231,none at global route,0,922086,SIGNOFF PASS at a1cee28; slack as sign-off read it
release 1.0,signoff_record.rst,final database,fast,2.724,0,0.049,none at global route,0,922086,SIGNOFF PASS at a1cee28; slack as sign-off read it
spare clusters run 11,spare_layout.rst,final database,slow,0.957,0,,none in the first round,,,setup by the flow's own timing; 6 x 4 clusters and 40% density at the column's south-east corner and corridor
spare clusters run 11,spare_layout.rst,final database,fast,,,0.051,none in the first round,,,hold by the flow's own timing
spare clusters run 14,spare_layout.rst,final database,slow,0.800,0,,not recorded,,,slack as sign-off read it; SRAM slew limits of the flow divided by 1.12
spare clusters run 14,spare_layout.rst,final database,fast,,,0.035,not recorded,,,slack as sign-off read it
release 1.1,signoff_record.rst,final database,slow,0.800,0,0.293,none at global route,0,933262,SIGNOFF PASS at 84ef065; slack as sign-off read it
release 1.1,signoff_record.rst,final database,fast,2.687,0,0.035,none at global route,0,933262,SIGNOFF PASS at 84ef065; slack as sign-off read it
scratch all-layer with the scan enable fix,scan_enable_tree.rst,final database,slow,0.911,0,0.250,none at global route,0,933270,flow's own timing at the final stage; not signed off
scratch all-layer with the scan enable fix,scan_enable_tree.rst,final database,fast,2.631,0,0.062,none at global route,0,933270,flow's own timing at the final stage; not signed off
release 1.2,signoff_record.rst,metal-only change,slow,0.801,0,0.294,incremental route of 10 nets,0,933262,SIGNOFF PASS at 3678132; slack as sign-off read it
release 1.2,signoff_record.rst,metal-only change,fast,2.687,0,0.035,incremental route of 10 nets,0,933262,SIGNOFF PASS at 3678132; slack as sign-off read it
all-layer build at 8c103d3,signoff_record.rst,final database,slow,0.966,0,0.279,none at global route,0,933270,SIGNOFF PASS with --record after a run that failed record only; not a release
all-layer build at 8c103d3,signoff_record.rst,final database,fast,2.689,0,0.077,none at global route,0,933270,SIGNOFF PASS with --record after a run that failed record only; not a release
main layout at 6.667 ns,grade_150.rst,final database,slow,0.113,0,0.077,none at global route,0,933270,first timing at 6.667 ns of the all-layer build at 8c103d3 (flow of c844cb8); +0.966 ns at 7.52 ns; sign-off timing only
flow at 6.667 ns (g150a),grade_150.rst,final database,slow,0.291,0,0.092,none at global route,not recorded,,scan enable tree built again after the clock tree; sign-off timing only; +1.144 ns at 7.52 ns
leaf radius 120 um (g150a),grade_150.rst,detailed route,slow,,,,none at global route,203,,violations over hist_o1 on Metal5 and TopMetal1; final extraction refused the layout
SRAM region adjustment (g150a),grade_150.rst,global route,slow,-0.158,-0.74,0.111,291 then 782 gcell edges over adjusted capacity,not routed,,rejected; flow's estimate at the first global route
corner density 30% (e2),grade_150.rst,final database,slow,0.466,0,0.080,none at global route,0,,sign-off timing routing and antenna passed; setting kept (the legalizer left the area empty)
upper layer adjustments (e3),grade_150.rst,global route,slow,,,,154 then 816 gcell edges over adjusted capacity,not routed,,rejected
leaf radius 160 um (e1),grade_150.rst,clock tree,slow,,,,not routed,not routed,,clock tree stage stopped on a scan enable load at 201 um
REVISION 0x0200 synthesized whole,grade_150.rst,global route,slow,-2.109,-68.08,0.064,425 gcell edges over adjusted capacity in round 0,not routed,,second trial; flow's estimate at the first global route; release sets REVISION by metal instead
release 2.0 at 6.667 ns,signoff_record.rst,final database,slow,0.500,0,0.310,none at global route,0,933007,SIGNOFF PASS at 0883a82 with signoff/sea_150.toml; shift mode +0.466 ns; slack as sign-off read it
release 2.0 at 6.667 ns,signoff_record.rst,final database,fast,1.905,0,0.080,none at global route,0,933007,SIGNOFF PASS at 0883a82 with signoff/sea_150.toml; slack as sign-off read it
release 2.0 at 7.52 ns,signoff_record.rst,final database,slow,1.353,0,0.310,none at global route,0,933007,SIGNOFF PASS at 0883a82 with signoff/sea.toml; shift mode +1.319 ns; slack as sign-off read it
release 2.0 at 7.52 ns,signoff_record.rst,final database,fast,2.758,0,0.080,none at global route,0,933007,SIGNOFF PASS at 0883a82 with signoff/sea.toml; slack as sign-off read it
release 2.0 RTL before,flow_three_netlists.rst,global route,slow,-2.109,-68.08,0.064,425 gcell edges over adjusted capacity in round 0,not routed,,first global route; the first spreading round stopped on GRT-0232
channel limits through legalization (run 1),flow_three_netlists.rst,placement,slow,-5.383,-223.30,,not routed,not routed,,main's RTL; the legalizer emptied the channels; the clock tree stage then stopped on the SRAM clock
channels in global placement (run 2) main,flow_three_netlists.rst,final database,slow,0.094,0,0.253,1 then 0 at global route,0,935761,straps at 40 um; channels at 40%; corner kept
channels in global placement (run 2) main,flow_three_netlists.rst,final database,fast,1.853,0,0.066,1 then 0 at global route,0,935761,
channels in global placement (run 2) release 2.0,flow_three_netlists.rst,final database,slow,0.089,0,0.268,none at global route,0,934709,straps at 40 um; channels at 40%; corner kept
channels in global placement (run 2) release 2.0,flow_three_netlists.rst,final database,fast,1.719,0,0.071,none at global route,0,934709,
channels in global placement (run 2) release 2.1,flow_three_netlists.rst,global route,slow,-1.233,-23.89,0.159,3 3 4 9 gcell edges in rounds 0 to 3,not routed,,first global route; stopped in the band below the column and at its south-east corner
run 2 with straps at 20 um release 2.0,flow_three_netlists.rst,global route,slow,-1.815,-32.21,0.041,7 4 6 10 gcell edges in rounds 0 to 3,not routed,,first global route; stopped in the lower history channel
run 2 without the corner release 2.0,flow_three_netlists.rst,global route,slow,-0.657,-15.14,0.205,none at global route,not routed,,after the stage's repair; squarer of the input stage
band at 20% (run 3) release 2.0,flow_three_netlists.rst,global route,slow,0.255,0,0.046,1 gcell edge in each of rounds 0 to 3,not routed,,first global route; east half at 62%
band at 30% (run 4) release 2.0,flow_three_netlists.rst,final database,slow,0.315,0,0.220,1 then 0 at global route,0,935886,kept settings
band at 30% (run 4) release 2.0,flow_three_netlists.rst,final database,fast,1.743,0,0.077,1 then 0 at global route,0,935886,kept settings
band at 30% (run 4) release 2.1,flow_three_netlists.rst,final database,slow,0.443,0,0.258,2 2 1 0 gcell edges in rounds 0 to 3,0,927184,kept settings; sign-off ir 0.190% (VSS)
band at 30% (run 4) release 2.1,flow_three_netlists.rst,final database,fast,1.871,0,0.068,2 2 1 0 gcell edges in rounds 0 to 3,0,927184,kept settings
band at 30% (run 4) main,flow_three_netlists.rst,clock tree,slow,0.432,0,0.101,not routed,not routed,,kept settings; stopped on the SRAM clock slew of hist_o0 (0.172 ns)
band at 30% (run 4) main seed 2,flow_three_netlists.rst,final database,slow,0.299,0,0.260,none at global route,0,935794,placement seed 2 in a scratch copy; not the flow's default
band at 30% (run 4) main seed 2,flow_three_netlists.rst,final database,fast,1.901,0,0.061,none at global route,0,935794,placement seed 2 in a scratch copy; not the flow's default
clock tree power cp0,clock_tree_power.rst,final database,slow,0.500,0,0.310,none at global route,0,933007,release 2.0's flow rebuilt at ea9a4e2; clock tree and gates 8.982 of 61.001 mW; slack as sign-off read it; shift mode +0.466 ns; +1.353 ns at 7.52 ns
clock tree power cp0,clock_tree_power.rst,final database,fast,1.905,0,0.080,none at global route,0,933007,slack as sign-off read it
clock tree power cp1,clock_tree_power.rst,final database,slow,0.200,0,0.262,none at global route,0,932767,buffers sized by load; clock tree and gates 7.997 of 60.154 mW; slack as sign-off read it; shift mode +0.339 ns; +1.053 ns at 7.52 ns
clock tree power cp1,clock_tree_power.rst,final database,fast,1.957,0,0.071,none at global route,0,932767,slack as sign-off read it
cp1 with root sg13g2_buf_4,clock_tree_power.rst,clock tree,slow,0.566,0,0.174,not routed,not routed,,the stage stopped on a clock edge of 0.179 ns; flow's own timing
cp1 with double spacing on half the levels,clock_tree_power.rst,global route,slow,,,,7 then 29 gcell edges over adjusted capacity,not routed,,rejected; the stage stopped
cp1 with long clock nets on sg13g2_buf_16 (400 um),clock_tree_power.rst,global route,slow,,,,2 gcell edges over adjusted capacity after three rounds,not routed,,rejected; the stage stopped
cp1 with long clock nets on sg13g2_buf_16 (600 to 800 um),clock_tree_power.rst,clock tree,slow,,,,not routed,not routed,,the stage stopped on a scan enable pin at 200 to 201 um from its leaf driver
final settings release 2.1 (make netlists),flow_three_netlists.rst,final database,slow,0.452,0,0.268,none at global route,0,925720,commit d01060b at 4 threads
final settings release 2.1 (make netlists),flow_three_netlists.rst,final database,fast,1.798,0,0.074,none at global route,0,925720,commit d01060b at 4 threads
final settings main (make netlists),flow_three_netlists.rst,final database,slow,0.077,0,0.213,none at global route,0,928656,commit d01060b at 4 threads
final settings main (make netlists),flow_three_netlists.rst,final database,fast,1.919,0,0.051,none at global route,0,928656,commit d01060b at 4 threads
final settings release 2.0 (make netlists),flow_three_netlists.rst,final database,slow,0.403,0,0.290,none at global route,0,935073,commit d01060b at 4 threads
final settings release 2.0 (make netlists),flow_three_netlists.rst,final database,fast,1.766,0,0.092,none at global route,0,935073,commit d01060b at 4 threads
release 2.1 at 6.667 ns,signoff_record.rst,final database,slow,0.643,0,0.296,none at global route,0,925720,make release-2.1 at 409ecdb; energy 91.40 nJ per point
release 2.1 at 6.667 ns,signoff_record.rst,final database,fast,1.861,0,0.081,none at global route,0,925720,make release-2.1 at 409ecdb
release 2.1 at 7.52 ns,signoff_record.rst,final database,slow,1.496,0,0.296,none at global route,0,925720,make release-2.1 at 409ecdb
release 2.1 at 7.52 ns,signoff_record.rst,final database,fast,2.714,0,0.081,none at global route,0,925720,make release-2.1 at 409ecdb
release 2.2 change run 1,release_2_2.rst,metal-only change,slow,-0.994,-0.99,0.268,not read,not read,925720,flow's own timing of the changed layout; count bit 1's gates 511 um from its flip-flop
release 2.2 change run 1,release_2_2.rst,metal-only change,fast,1.798,0,0.074,not read,not read,925720,flow's own timing of the changed layout
release 2.2 change run 2,release_2_2.rst,metal-only change,slow,0.452,0,0.268,not read,0,925720,flow's own timing; new registers +0.99 ns or more
release 2.2 change run 2,release_2_2.rst,metal-only change,fast,1.795,0,0.074,not read,0,925720,flow's own timing
release 2.2 at 6.667 ns,signoff_record.rst,metal-only change,slow,0.643,0,0.296,not read,0,925720,make release-2.2 at dfc931b
release 2.2 at 6.667 ns,signoff_record.rst,metal-only change,fast,1.859,0,0.081,not read,0,925720,make release-2.2 at dfc931b
release 2.2 at 7.52 ns,signoff_record.rst,metal-only change,slow,1.496,0,0.296,not read,0,925720,make release-2.2 at dfc931b
release 2.2 at 7.52 ns,signoff_record.rst,metal-only change,fast,2.712,0,0.081,not read,0,925720,make release-2.2 at dfc931b
release 3.0 trial 1,release_3_0.rst,global route,slow,0.307,0,0.215,1 1 0 gcell edges in rounds 0 to 2,not routed,927763,column in the north-east corner; corridor at 40%
release 3.0 trial 1,release_3_0.rst,global route,fast,1.805,0,0.054,1 1 0 gcell edges in rounds 0 to 2,not routed,927763,
release 3.0 trial 1,release_3_0.rst,sign-off at 6.667 ns,slow,0.312,0,0.060,none at global route,0,927852,routed to GDS; 92.65 nJ per point; rebuilt and record had nothing to compare
release 3.0 trial 2,release_3_0.rst,global route,slow,0.555,0,0.203,1 0 gcell edges in rounds 0 to 1,not routed,930211,gap rows cut; corridor at 30%; setpoint stages held after stitching
release 3.0 trial 2,release_3_0.rst,global route,fast,1.815,0,0.048,1 0 gcell edges in rounds 0 to 1,not routed,930211,
release 3.0 trial 3,release_3_0.rst,global route,slow,0.205,0,0.211,none in round 0,not routed,931463,setpoint stages held from the first placement
release 3.0 trial 3,release_3_0.rst,global route,fast,1.800,0,0.053,none in round 0,not routed,931463,
release 3.0 trial 4,release_3_0.rst,global route,slow,0.279,0,0.228,none in round 0,not routed,926175,gap rows cut; corridor at 30%; stages left to the placer; the release's floorplan
release 3.0 trial 4,release_3_0.rst,global route,fast,1.790,0,0.064,none in round 0,not routed,926175,
release 3.0 at 6.667 ns,signoff_record.rst,all-layer build,slow,0.304,0,0.209,none at global route,0,926290,make release-3.0 at f99cabb; trial 4's layout
release 3.0 at 6.667 ns,signoff_record.rst,all-layer build,fast,1.879,0,0.066,none at global route,0,926290,make release-3.0 at f99cabb
release 3.0 at 7.52 ns,signoff_record.rst,all-layer build,slow,1.157,0,0.209,none at global route,0,926290,make release-3.0 at f99cabb
release 3.0 at 7.52 ns,signoff_record.rst,all-layer build,fast,2.732,0,0.066,none at global route,0,926290,make release-3.0 at f99cabb
release 3.0 at 6.667 ns,signoff_record.rst,all-layer build,slow,0.406,0,0.238,none at global route,0,928057,make release-3.0 at 08349c7; north band's port buffers in 16 rows; no chain ends on a setpoint stage
release 3.0 at 6.667 ns,signoff_record.rst,all-layer build,fast,1.847,0,0.063,none at global route,0,928057,make release-3.0 at 08349c7
release 3.0 at 7.52 ns,signoff_record.rst,all-layer build,slow,1.259,0,0.238,none at global route,0,928057,make release-3.0 at 08349c7
release 3.0 at 7.52 ns,signoff_record.rst,all-layer build,fast,2.700,0,0.063,none at global route,0,928057,make release-3.0 at 08349c7
this checkout at 6.667 ns,signoff_record.rst,all-layer build,slow,0.161,0,0.250,none at global route,0,928106,make signoff at 08349c7; requirements' outline; no chain ends on a setpoint stage
this checkout at 6.667 ns,signoff_record.rst,all-layer build,fast,1.861,0,0.076,none at global route,0,928106,make signoff at 08349c7
this checkout at 7.52 ns,signoff_record.rst,all-layer build,slow,1.014,0,0.250,none at global route,0,928106,make signoff at 08349c7
this checkout at 7.52 ns,signoff_record.rst,all-layer build,fast,2.714,0,0.076,none at global route,0,928106,make signoff at 08349c7
release 3.1 trial 1,release_3_1.rst,global route (stopped),slow,-1.365,-43.77,0.030,"263 edges, then 44,332 tracks",not routed,909664,recovered outline; no routability-driven placement; band 60%; channels 40%
release 3.1 trial 2a,release_3_1.rst,clock tree (stopped),slow,-1.14,-26.08,not timed,not routed,not routed,909753,SRAM clock slew 0.123 ns over 0.12 ns
release 3.1 trial 2b,release_3_1.rst,clock tree (stopped),slow,-0.98,-21.77,not timed,not routed,not routed,910136,profile pair flush east; clock pin slew 0.152 ns over 0.15 ns
release 3.1 trial 2c,release_3_1.rst,global route (stopped),slow,-0.122,-0.67,0.084,29 edges,not routed,909164,channels 55%; gap 41.58 um
release 3.1 trial 3a,release_3_1.rst,clock tree (stopped),slow,-1.31,-32.82,not timed,not routed,not routed,909824,profile pair flush east; squarer registers in the gap; scan enable pin 237 um from its leaf
release 3.1 trial 3b,release_3_1.rst,global route (stopped),slow,0.024,0,0.063,167 edges,not routed,909140,channels 55%; gap 41.58 um
release 3.1 trial 4a,release_3_1.rst,global route (stopped),slow,-0.385,-5.37,0.089,3 edges,not routed,907480,channels 40%
release 3.1 trial 4b,release_3_1.rst,global route (stopped),slow,-0.228,-3.34,0.081,1 edge,not routed,909080,channels 40%; profile pair flush east
release 3.1 chosen trial,release_3_1.rst,global route,slow,-0.155,-0.53,0.103,none after 3 rounds,0,908817,setup before the stage's repair; +0.177 ns after it
release 3.1 trial 5,release_3_1.rst,global route (stopped),slow,-0.769,-14.52,0.038,278 edges,not routed,909788,SEA_RECOVERED_STEPS=136: 1370.88 x 913.92 um
release 3.1 trial 6,release_3_1.rst,global route (stopped),slow,-1.146,-29.58,0.123,1 edge,not routed,909566,history channels of 20 rows
release 3.1 at 6.667 ns,signoff_record.rst,release,slow,0.400,0,0.225,none at global route,0,926542,make release-3.1 at a995aba; recovered outline 1391.04 x 927.36 um
release 3.1 at 6.667 ns,signoff_record.rst,release,fast,1.967,0,0.064,none at global route,0,926542,make release-3.1 at a995aba
release 3.1 at 7.52 ns,signoff_record.rst,release,slow,1.253,0,0.225,none at global route,0,926542,make release-3.1 at a995aba
release 3.1 at 7.52 ns,signoff_record.rst,release,fast,2.820,0,0.064,none at global route,0,926542,make release-3.1 at a995aba
this checkout at 6.667 ns,signoff_record.rst,all-layer build,slow,0.161,0,0.250,none at global route,0,928106,make signoff at a995aba; requirements' frozen outline; same figures as at 08349c7
this checkout at 6.667 ns,signoff_record.rst,all-layer build,fast,1.861,0,0.076,none at global route,0,928106,make signoff at a995aba
release 3.2 trial 1 recovered,release_3_2.rst,clock tree,slow,0.432,0,0.116,not routed,not routed,922601,mended RTL on release 3.1's flow; stopped: 2 clock pins over 0.15 ns (clkbuf_leaf_15_clk/A 0.156 ns)
release 3.2 trial 1 frozen,release_3_2.rst,global route,slow,not recorded,not recorded,not recorded,1 gcell edge (1 track) over adjusted capacity after four rounds,not routed,not recorded,mended RTL on release 3.1's flow; at (1382.4 489.6) um
release 3.2 trial 2 recovered,release_3_2.rst,global route,slow,0.440,0,0.116,28 gcell edges over adjusted capacity after four rounds,not routed,922741,slow clock nets split (worst clock edge 0.124 ns); clock tree figures
release 3.2 trial 3 recovered,release_3_2.rst,global route,slow,not recorded,not recorded,not recorded,5 gcell edges over adjusted capacity after four rounds,not routed,not recorded,passages beside the profile pair at 50% over the pair's height
release 3.2 trial 3 frozen,release_3_2.rst,global route,slow,not recorded,not recorded,not recorded,none at global route,not routed,not recorded,passages beside the profile pair at 40%
release 3.2 trial 4 recovered,release_3_2.rst,global route,slow,not recorded,not recorded,not recorded,1 gcell edge (1 track) over adjusted capacity after four rounds,not routed,not recorded,west passage down to the band
release 3.2 trial 5 recovered,release_3_2.rst,finish,slow,0.290,0,0.213,none at global route (fifth round),0,not recorded,flow of cd7a3c8; six rounds; flow's own figures
release 3.2 trial 5 recovered,release_3_2.rst,finish,fast,1.788,0,0.053,none at global route (fifth round),0,not recorded,flow of cd7a3c8; flow's own figures
release 3.2 trial 5 frozen,release_3_2.rst,finish,slow,0.074,0,0.227,none at global route (first round),0,not recorded,flow of cd7a3c8; build of the committed frozen views; flow's own figures
release 3.2 trial 5 frozen,release_3_2.rst,finish,fast,1.681,0,0.059,none at global route (first round),0,not recorded,flow of cd7a3c8; flow's own figures
