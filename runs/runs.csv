run,stage,frame,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,synth,256,-20.7,-92.3,,,,14339.4,27636,first synthesis of the RTL; ideal clocks; area from Liberty with the macros; 4.4 % SLVT
002,floorplan,256,,,,,,,,the 64x256 column did not fit the height of 133.9 um with 10 um view channels
003,place,256,100.2,0.0,19.8,3,,,,first placement; view channels 7 um and busy maps abutted; overflow in global-route cells
004,place,256,94.5,0.0,21.3,,,4067.9,29448,later RTL with 27896 cells at synthesis; cells and area without taps and macros; 2.6 % SLVT
005,cts,256,153.2,0.0,6.2,,,,,first tree; memories on leaf nets 70 ps late; 5738 hold buffers at a 15 ps hold margin; estimates
006,cts,256,92.1,0.0,8.0,,,,,memories on buffers of their own two levels up; hold margin 8 ps; 897 hold buffers; estimates
007,route,256,86.5,0.0,8.5,0,409,,,first detailed route; 404 markers at the notch; dmd_data[8] against a strap via; busy maps abutting
008,route,256,81.7,0.0,9.0,0,405,,,M5 straps 0.6 um in; 404 notch markers and the busy-map abutment left
009,gds,256,166.4,0.0,-50.5,0,0,,,trial with a 0.096 um gap between the busy maps; sign-off timing; removal of csr_rst_n in shift and 15 ports without a buffer
010,gds,256,146.4,0.0,8.6,0,0,4438.5,32710,trial gap; both modes repaired; port buffers; ECO route; sign-off slack electrical clocks pass
011,finish,256,,,,0,1,,,empty build folder with the busy maps abutting; stops at the one marker in finish
012,route,256,82.3,0.0,7.7,0,1,,,M6 strip on the south edge; global route reserve 25 % (15 % on M4 and M6); density 0.5; busy maps abutting; stops at the one marker in the ECO stage
013,gds,256,86.3,0.0,5.0,0,0,4436.1,32297,same scripts with the 0.096 um gap between the busy maps and frozen RTL; sign-off slack electrical clocks pass
014,signoff,256,118.4,0.0,3.8,0,98,4514.4,33518,first make signoff from a clean checkout of 6d71cad; 27 checks pass; drc fails on M4 spacing inside the memory cells of the GDS; record has no row yet
015,signoff,256,118.4,0.0,3.8,0,0,4514.4,33518,make signoff from a clean checkout of 66f37b6; SIGNOFF PASS with 28 checks; own checks pass; figures recorded
018,route,256,118.5,0.0,21.6,2,,5289.2,37608,release sweep (df2e9f0 RTL before turns) in the frozen outline; floorplan 55.8 %; global route two cells over capacity at the inner notch corner and in the readout band; stops
019,route,256,113.7,0.0,21.0,1,,5287.6,37704,crossbar pins 3 um from the notch corner and sweep turns; the corner is clear; one cell left near (148.2 71.8) um in the readout band
020,route,256,152.4,0.0,8.5,0,404,,,same with the 0.22 reserve trial set aside: routed with only the 404 notch markers of the router's own checker
021,route,256,,,,1,,5264.1,37358,out-view clears by broadcast (d3b01f0); one cell over at the pin face of u_out_view_0 (70.7 31.4) um
022,route,256,193.8,0.0,3.7,0,404,,,soft blockages over the pin channels of the memory row; routed; trials with a 0.10 reserve on M4 or 0.20 on M2-M7 also routed and were not taken
023,gds,256,176.8,0.0,5.4,0,404,5444.3,39021,first whole layout of the sweep (8849eda) with the new memory clock buffers; sign-off slack electrical routing placement size pass; own checks pass but the old 52 +/- 1 % utilization bound
024,signoff,256,176.8,0.0,5.4,0,0,5444.3,39021,"make signoff from a clean checkout of e33c70f (release 1.0); SIGNOFF PASS with 29 checks; own checks pass; figures recorded; DRC seed draws 2, 4 and 5 found three V0.M1.AUX.3 markers that the default draw missed"
025,route,256,159.3,0.0,7.4,0,404,,,trial copy of the route stage with detailed routing from M2 on release 1.0's clock-tree database: no M1 wire and no V0 closed by M1 on four sides (3 in release 1.0); router's own figures; not taken since the route stage is frozen
026,signoff,256,176.8,0.0,5.8,0,0,5444.3,39021,release 1.1 (3bdbbcd): metal repair of release 1.0 routes three nets again from M2; make signoff from a clean checkout gives SIGNOFF PASS with tsa and tsa-1.1 and the own checks pass; --release passes; DRC draws find no marker beyond the stock rules
027,drc,256,,,,,0,,,26 more sign-off DRC draws on release 1.1's layout with seeds chosen by screening seeds 7 to 364; with run 026's 28 draws every one of the 306 windows holding wires checked; no marker beyond the stock rules
028,signoff,256,176.8,0.0,5.8,0,0,5444.3,39021,"release 1.2 (58eb721): testbench, proofs and documents only; survivors of three mutant draws caught by new cases (4), proved by make formal (6) or listed open (5); bench 1,067 -> 933 us simulated, 30.8 s alone; make signoff from a clean checkout gives SIGNOFF PASS with tsa and tsa-1.1, own checks pass, routed DEFs identical to run 026; --release passes"
029,timing,256,-19.1,-133.7,6.6,,,5444.3,39021,release 1.1's routed block timed under the 1 GHz grade's constraints with the router's extraction; the free-slot search misses by 19.1 ps; every other class has 115 ps or more
030,groute,256,67.8,0.0,5.9,0,,5265.2,37480,1 GHz trial in build/1ghz synthesised at 1.000 ns; floorplan 55.83 %; after placement 57.00 %; 2771 hold buffers; search path 772 ps of logic; detailed routing not started
031,groute,256,114.7,0.0,2.7,0,,5085.3,35715,route-stage setup margin 90 ps and high-effort synthesis (33176 cells); floorplan 55.24 %; after placement 56.38 %; 1751 hold buffers; detailed routing started
032,signoff,256,124.0,0.0,8.9,0,0,5322.9,38065,first 1 GHz route from M2 (+126.8 ps; -0.8 ps hold at FF mended by the repair stage on extracted wires: 43 cells; 86 nets); sign-off fails power and ir (workload name) and record; bench sweep run fails in the locked bench; csr_clk tree slew 75.9 ps
033,signoff,256,128.0,0.0,8.1,0,0,5354.6,38025,csr_clk root wire split by a buffer; grade rebuilt from the clock tree; SIGNOFF OPEN tsa-1ghz with 26 passed and bench coverage mutants gatesim open on the locked bench's sweep run; own checks pass; power 72.35 mW; IR drop 0.47 %
034,drc,256,,,,,0,,,five more sign-off DRC draws (seeds 6 9 63 8 29) on the 1 GHz layout of run 033; with the default draw 183 of 306 windows holding wires checked; no marker beyond the stock rules
035,signoff,256,128.0,0.0,8.1,0,0,5354.6,38025,"release 1.3 (01e4a91): make signoff from a clean checkout gives SIGNOFF PASS with tsa and tsa-1.1 (routed DEFs identical to run 026) and SIGNOFF OPEN with tsa-1ghz (26 passed; the locked bench sweep run at 1.000 ns and the checks that need it open); grade DEF identical to run 033; own checks pass on release 1.1 and the grade"
036,function,256,,,,,,,,"case F1 of the sweep run expects the raised pair's own lowering once it is sent; the grade's bench, coverage, mutants (default draw, seeds 2 and 3) and gatesim pass at 1.000 ns; release 1.1's bench, coverage and three mutant draws as in run 028; make bench-late-serve fails F1 at both clocks"
037,signoff,256,128.0,0.0,8.1,0,0,5354.6,38025,"release 1.4 (785e485): make signoff from a clean checkout gives SIGNOFF PASS with tsa (29), tsa-1.1 (30) and tsa-1ghz (30); routed DEFs identical to runs 026 and 033; own checks pass; --release passes for tsa-1.1 and tsa-1ghz (31 each)"
038,drc,256,,,,,0,,,"whole-die DRC of the 1 GHz layout of run 033 continued: 40 more sign-off draws after run 034 (seeds chosen from 133 screened on this layout); 46 draws check all 306 windows holding wires; no marker beyond the stock rules"
039,function,256,,,,,,,,"default mutant draw again at both clocks on an idle machine: 28/30 and 19/20 at each, hung 7 at 1 GHz and 23 at 850 MHz; the check tries the fastest run first, and a broken design outlasts its 12 s per run (bench runs on to its end or its 1 ms watchdog; the reference model loops without end on a frame that is not a partial permutation)"
040,power,256,,,,,,,,"power breakdown of release 1.1 and the 1 GHz grade on run 037's sign-off folders (make power-breakdown): every instance and group equals the sign-off's; standard cells 6.43 and 7.52 mW of 61.29 and 72.35 mW, clock network 5.90 and 6.93 mW; the four recovery means bounded at 0.108 and 0.114 mW, under 2 %, so both grades stop at the breakdown"
041,signoff,256,128.0,0.0,8.1,0,0,5354.6,38025,"release 1.5 (8c8f670): make signoff from a clean checkout gives SIGNOFF PASS with tsa (29), tsa-1.1 (30) and tsa-1ghz (30); routed DEFs identical to run 037; own checks pass; the power breakdown from the run's own sign-off folders is byte for byte run 040's"
042,trial,256,166.1,0.0,8.2,0,0,,32834,"release 1.6 clock gating trial (runs/042-gating-trial.rst): synthesis infers 48 gates for 1,251 bits (none for about 1,700 bits whose synchronous reset comes straight from the reset synchroniser's kit cells); four layouts routed with no overflow and no router marker; 042a to 042c each miss the far memory's slew or clock lead, 042d places its clock buffer halfway and passes every own check; sign-off power 59.674 mW, S = 1.621 mW (2.6 %); figures of 042d, cells after synthesis"
043,signoff,256,178.8,0.0,7.8,0,0,5364.0,38121,"release 1.6 full layout in the working build (byte for byte trial 042d): SIGNOFF PASS for tsa-1.6 with 30 checks and with 31 under --release; power 59.674 mW against 61.295 mW; own checks pass; the three released DEFs rebuilt byte for byte under the changed scripts"
044,drc,256,,,,,0,,,"release 1.6 DRC draws: 236 seeds screened, 17 whole draws beside the default draw, 249 of 306 windows holding wires checked, 0 markers beyond the stock rules; 57 windows open"
045,signoff,256,176.8,0.0,5.5,0,0,5445.3,39029,"release 1.7: ECO on release 1.1 and the grade (register-port request level held low outside PORT_BUSY, six gates; each reset port's gate on a copy of its synchroniser's bypass; repair with the clear arcs timed); reset_ports 342.5/393.4 ps (bounds 410/400) and on the grade 330.8/380.2 ps (348/400); make signoff on a clean checkout of 217bc65: SIGNOFF PASS for all six configurations, all routed DEFs as the working build's, own checks pass on both 1.7 layouts; figures of the 850 MHz layout"
