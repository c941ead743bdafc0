run,design,stage,wns_core_ns,wns_fe_ns,wns_host_ns,tns_ns,hold_wns_ns,overflow_edges,drc,cell_area_um2,change
01,scratch 88k,place,-1.574,5.887,0.016,-245.4,-0.633,,,1004310,flow bring-up on a stand-in netlist
02,rtl 169k,place,0.831,5.876,2.798,0.000,-0.625,,,2829723,first placement of the real design
03,rtl 169k,groute,1.044,6.635,2.700,0.000,-0.031,23,,2968779,first trees and global route
04,rtl 165k,groute,0.619,6.569,2.717,0.000,-0.061,3,,2885894,tree cells and layer adjustments
05,rtl 165k,groute,1.101,5.981,2.632,0.000,-0.088,1,,2887166,narrow via stacks under the straps
06,rtl 165k,place,0.836,5.283,2.826,0.000,-0.626,,,2829889,wider core margin
06,rtl 165k,cts,1.100,5.761,2.683,0.000,0.052,,,2886394,
06,rtl 165k,groute,1.111,5.444,2.682,0.000,-0.045,0,,2886394,
07,rtl 165k,route,1.101,5.897,2.706,0.000,-0.056,2,0,2905698,first detailed route on Metal1 to Metal5
07,rtl 165k,eco,1.101,5.897,2.706,0.000,0.082,,0,2906849,hold repair on extracted wires
08,rtl 166k,route,1.096,0.721,0.836,0.000,0.008,4,0,2910472,aligned trees; cell-area Metal5 straps; pin-timed stream ports
08,rtl 166k,eco,1.096,0.721,0.454,0.000,0.091,,0,2913489,shift-mode hold repair; scan input buffers
09,rtl 166k,signoff,1.096,0.721,0.836,0.000,0.091,3,0,2913489,whole sign-off run: SIGNOFF PASS; own checks pass with listed insertion and utilization misses
10,rtl 115k,groute,1.101,2.185,1.079,0.000,-0.081,2,,2223685,four lanes; outline for 62% starting utilization
10,rtl 115k,route,1.066,1.909,1.044,0.000,-0.039,,0,,first detailed route at four lanes
10,rtl 115k,signoff,0.442,,,0.000,0.047,2,0,2231910,whole sign-off run: FAIL on bench limits, rtl pairing, status port budget, record
11,rtl 115k,groute,0.825,4.520,1.408,0.000,-0.059,4,,,clock trees built by placement; packed square-root stages; status budget
11,rtl 115k,route,0.586,3.870,0.785,0.000,-0.005,,0,,
11,rtl 115k,signoff,0.826,,,0.000,0.045,4,0,2276916,whole sign-off run: SIGNOFF PASS, 29 checks; own checks pass with nothing listed
12,rtl 115k,signoff,0.826,,,0.000,0.045,4,0,2276916,release run from a fresh checkout: SIGNOFF PASS with --release, 30 checks; own checks and views pass
13,rtl 115k,signoff,0.826,,,0.000,0.045,4,0,2276916,rebuild on a new machine and again at 70e957c: SIGNOFF PASS, 30 checks; equivalence to the finished netlist; unit benches from random starts; six more mutants caught; density fails without fill
14,rtl 91k gated,cts,0.453,1.746,1.258,0.000,0.050,,,,3060 register group gates of four flops; gates clustered with their flops; wires correlated with sign-off
14,rtl 91k gated,route,0.668,1.666,0.625,0.000,0.048,,0,,
14,rtl 91k gated,signoff,0.686,,,0.000,0.085,,0,2136454,whole sign-off run at 1006cce: 29 passed and record renewed; 81.95 mW; own checks and drop-in check pass
14,rtl 91k gated,signoff,0.686,,,0.000,0.085,,0,2136454,release 1.1 from a fresh clone of 4ed5ef6: SIGNOFF PASS with --release; 30 checks; own checks; drop-in check and views pass; CI 878 s
15,rtl 88k split,route,0.621,1.708,0.741,0.000,0.081,,0,,gates split at the floorplan; scan_clk latest sink 2.736 ns on sign-off extraction (limit 2.7)
15a,rtl 88k split,signoff,0.654,,,0.000,0.076,,0,2144779,pads counted at 0.20 ns: SIGNOFF PASS with 29 checks; scan_clk skew 0.508 ns; 83.19 mW
15b,rtl 88k split,signoff,,,,,,,,,pads counted by the cell they drive: antenna fault on scan_in[15] (ratio 1057); run stopped
15,rtl 88k split,signoff,0.756,,,0.000,0.075,,0,2141591,scan_in buffers at their pins: SIGNOFF PASS with 29 checks at 625ac9c; 83.07 mW; own checks pass
15,rtl 88k split,signoff,0.756,,,0.000,0.075,,0,2141591,release 1.2 from a fresh clone of b9a8238: SIGNOFF PASS with --release; 30 checks; own checks; drop-in check and views pass; CI 829 s
16a,rtl 88k split,signoff,0.764,,,0.000,0.083,,0,2163300,capture mode and spare cells: SIGNOFF PASS but record (exceptions 20 and 126000 endpoints against 18 and 84003); own checks pass; review found scan_en untimed
16,rtl 88k split,signoff,0.765,,,0.000,0.084,,0,2163823,scan_en timed and repaired: SIGNOFF PASS with 30 checks at 2cd3138 with --record; faults caught; 83.18 mW; own checks pass
16,rtl 88k split,signoff,0.765,,,0.000,0.084,,0,2163823,release 1.3 from a fresh clone of 63e8490: SIGNOFF PASS with --release; 31 checks; faults caught; own checks; drop-in check and views pass; CI 878 s
17a,rtl 88k 2.0 outline,signoff,0.687,,,0.000,0.059,12,0,2150200,release 2.0 outline at 62%: SIGNOFF FAIL on the record check only; 9 rows in the south FIFO strip
17b,rtl 88k 2.0 outline,signoff,0.689,,,0.000,0.061,5,0,2214900,FIFO snapped to its channel and reset net guard: SIGNOFF FAIL on one pin's capacitance (308 fF) and record; scan_clk latest sink 2.713 ns
17c,rtl 88k 2.0 outline,signoff,0.753,,,0.000,0.059,,0,2208116,capacitance margin and scan_clk buffer: SIGNOFF PASS with 30 checks at c0deccb; own checks pass; core_clk latest sink 2.523 ns over the 2.50 goal
17,rtl 88k 2.0 outline,signoff,0.645,,,0.000,0.060,8,0,2201203,trees branch wide groups three levels deep: SIGNOFF PASS with 30 checks at 438b5cc with --record; faults caught; 82.86 mW; own checks pass
17,rtl 88k 2.0 outline,signoff,0.645,,,0.000,0.060,8,0,2201203,release 2.0 from a fresh clone of 7e6e160: SIGNOFF PASS with --release; 31 checks; faults caught; own checks and abstract check against 1.3 pass; DEF equal to run 17's; CI 1148 s
18a,rtl 88k 2.1 metal ECO,eco route,,,,,,,44,2201203,nearest spare groups with split and tie nets routed whole: 44 router violations at spare pins under held Metal2
18b,rtl 88k 2.1 metal ECO,eco route,,,,,,,6,2201203,groups with open pins: 6 violations at a chain flop's pin and a tie wire over a spare pin
18c,rtl 88k 2.1 metal ECO,signoff trial,0.645,,,0.000,0.060,,0,2201203,trimmed split nets and stubs on wires: router clean; sign-off trial fails on an open chain net (stub on a patch) and fan-out 10 and 9
18,rtl 88k 2.1 metal ECO,signoff,0.645,,,0.000,0.060,,0,2201203,release 2.1 metal-only ECO: SIGNOFF PASS bayard_bf_eco with 31 checks and --record; frozen 13 of 13; 23 nets rerouted on Metal1 to Metal3; resize fault caught
18,rtl 88k 2.1 metal ECO,signoff,0.645,,,0.000,0.060,,0,2201203,release 2.1 from a fresh clone of fb500c7: SIGNOFF PASS bayard_bf (31) and bayard_bf_eco (32) with --release in 5546 s; own checks of both pass; DEFs equal to runs 17 and 18
19a,rtl 88k 3.0 at 100 MHz,place trial,-0.205,,,,,,,,release 2.1 RTL at 10 ns on the 2.0 flow: only the 256 bank reads fail at placement (-0.118 to -0.205 ns); lane class +0.250 with 49 levels
19b,rtl 88k 3.0 at 100 MHz,routed trial,-0.422,,,,,11,0,,port buffers and tie cells of 3.0: 457 endpoints fail at global route (-0.908 lane rotation); routed and repaired only the bank reads fail (-0.422); lanes +0.099
20,rtl 88k 3.0 at 100 MHz,signoff,0.569,,,0.000,0.087,15,0,2174235,release 3.0 with --record: SIGNOFF PASS bayard_bf_100 (30) and bayard_bf (29) on one layout; two-cycle bank read; port buffers at pins; 5520 tie cells without buffers; 90.12 mW at 100 MHz and 81.51 mW at 90 MHz; check-handoff failed on the variable period (fixed in d7a458d)
20,rtl 88k 3.0 at 100 MHz,signoff,0.569,,,0.000,0.087,15,0,2174235,release 3.0 from a fresh clone of c5f1329: SIGNOFF PASS bayard_bf_100 (31) and bayard_bf (30) with --release in 4143 s; own checks pass; DEF equal to run 20; CI 1266 s at fb099be
21a,rtl 88k 3.1 plan trials,groute trial,0.089,,,,0.019,0,,,eleven macro plans over three placer seeds at global route; chosen: element buffers 2 and 1 toward the core band and 40 um east; FIFO pair 40 um west; macro ties shared: 0 / 2 / 0 edges (seeds 1/2/3); placed setup +0.833
21,rtl 88k 3.1 filled,signoff,0.952,,,0.000,0.076,0,0,2181159,release 3.1 from a fresh clone of 6971227: SIGNOFF PASS bayard_bf_100 (31) and bayard_bf (30) with --release; own checks pass; check-abstract fails (north pins 19.68 um east; one VSS strap) and check-handoff fails (fe_tready arc); CI 1569 s at 2491104
22,rtl 88k 3.2 cut-frame words,signoff,0.894,,,0.000,0.054,1,0,2164117,release 3.2 from a fresh clone of 6d44bfd: emission drops a host-cut frame's words until its ping drains; resets run sweeps 4-cycle host resets over the pixel writes; SIGNOFF PASS bayard_bf_100 (31) with --release; bayard_bf failed only the record's wire length (recorded at db80389) then SIGNOFF PASS bayard_bf (30) with --release; check-handoff passes; check-abstract fails as on 3.1; CI 1810 s
