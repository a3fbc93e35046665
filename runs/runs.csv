run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first_synthesis,synth,,,,,,1377806,74365 logic cells after buffer removal; hop ARQ units stand-ins
first_synthesis_taps24,synth,,,,,,,73771 logic cells at ECHO_TAPS 24 (trial)
pad_ring_supply,pdn,,,,,,,pad ring unconnected with the I/O LEF without supply rails
first_placement,place,-16.346,-15602.2,-0.72,,,2768622,func slow corner ideal clocks; scan mode setup +4.23
first_clock_tree,cts,-1.494,-320.5,-0.421,,,2987532,first placement; skew 2.191 ns; 9069 hold buffers; macro offsets 0.490 to 0.600 ns; setup repair on worst paths only
first_clock_tree_balanced,cts,-1.586,-881.1,-0.071,,,2922734,branch balance of 777 delay cells; skew 1.330 ns; 5128 hold buffers; macro offsets 0.503 to 0.568 ns
first_global_route,groute,-5.957,,-1.353,9227,,,unbalanced tree; macro blockages extended two gcells; adjustments 0.3 0.3 0.1 0.1; before repair
first_global_route_balanced,groute,-5.315,,-0.293,178,,,balanced tree; adjustments 0.65 0.5 0.15 0.15; before repair; detailed route not started
complete_rtl_placement,place,-1.929,-287.1,-0.711,,,,61989 logic cells; 70885 placed; core 2207.52 um at 53.0%; ECHO_TAPS 24; func slow corner ideal clocks
complete_rtl_setup_repair,place,0.052,0,-0.721,,,2672575,62638 logic cells; 71567 placed; repair_timing -setup at placement; func slow corner ideal clocks
full_pass_cts,cts,0.026,0,-0.015,,,,chained balance cells (1094); skew 0.626 ns; 4095 hold buffers; macro offsets 0.463 to 0.594 ns; flow timing at placement parasitics
full_pass_groute,groute,-0.359,-0.895,-0.145,0,,2841213,narrow macro channels blocked; repair outside incremental mode then a second global route
full_pass_route,route,,,,0,0,2841627,detailed route clean after 5 iterations; antenna rounds 30 8 1 0 nets
full_pass_eco,eco,-0.548,-4.277,0.022,,,2861757,OpenRCX nominal RC both corners; 322 hold buffers in the repair round
full_pass_signoff,signoff,-0.884,-13.05,-3.808,,,,sign-off slow corner max RC; hold figure is scan mode (mission mode met); see runs/full_pass.rst
reset_buffer_trial,eco,-0.526,,0.011,,,,reset buffers made sg13g2_buf_8 before the repair round; sign-off setup -0.859 ns but 9274 registers miss scan-mode removal; not kept
groute_probe,groute,,,,676,,,placed database without tree or repair; 610 of 659 congestion regions capacity 0 from cells in the 55 um macro channels
cts_parallel_balance,cts,-4.986,-9.956,0.016,,,,balance cells wired in parallel; skew 1.682 ns; 9594 hold buffers; RTL before the busy-flag change
crossings_trial,place,,,,,,,crossings on 7_place.odb found the memory-test busy OR into the TAP synchronizer; fixed in 3abd261
gatesim_placed_trial,place,,,,,,,gate-level runs on 7_place.odb failed at time 0 before reset and on stitched scan outputs; bench fixed in 6993a1e; 48 of 48 after
closure_tree_probe,cts,,,,,,,tree builder's tree alone on the closure placement; gated branch roots arrive at 2.1 to 4.2 ns; latest branch 4.991 ns (uphole map gate); see runs/clock_tree_rebuild.rst
closure_trim_trial,cts,,,,,,,first macro clock trim measured resized nets without an estimate and made offsets 0.69 to 1.28 ns; discarded
closure_tap_overload,groute,,,,,,,two branch taps took one net's last free load (16 sinks); split at global route stopped on a dont_touch tap buffer (ODB-0370); fixed in the tree stage
closure_cts,cts,0.052,0,0.025,,,,branch taps (41); insertion 3.361 ns mean; skew 0.708 ns; 129 balance cells; 2020 hold buffers; macro offsets 0.494 to 0.561 ns; scan stage hold +0.030 ns with 162 delay cells after the test pads and 30 hold buffers
closure_groute,groute,0.278,0,-0.021,0,,2824290,repair to a 0.3 ns margin; 476 hold buffers
closure_route,route,,,,0,0,2824492,clean after antenna rounds of 31 and 6 diodes
closure_eco_round,eco,-0.837,-17.131,-0.021,,0,2843053,sign-off parasitics and libraries; -0.265 ns before the round; new buffers timed without wires (EST-0027) read -0.837 ns once routed
closure_eco_sized,eco,0.135,0,0.027,,0,2843080,resizing only on the routed and extracted chip
closure_eco_final,eco,0.136,0,0.030,,0,2843138,"scan-mode round (7 drivers made stronger, 1 hold buffer); scan mode setup 3.048 ns and hold 0.030 ns"
closure_stale_database,signoff,,,,,,,make signoff read a final database older than the GDS (LVS gds/wires and gds/cells failed); the target now depends on the database; run stopped and repeated
closure_e1_signoff,signoff,0.1356,0,0.0293,,,,"whole sign-off of E1 (flow 319fdc5): slack 63/63; equiv and rtl failed (1,630 registers off their clock gates by the branch taps); DRC density met but fill off the 5 nm grid; see runs/closure_pass.rst"
closure_taps_gate_aware,cts,0.054,,-0.879,,,,roots behind a gate never moved: latest branch 4.584 ns; skew 1.554 ns; 5547 hold buffers; stopped
closure_taps_outer_gate,cts,,,,,,,outer gate moved by the latest branch below it and nested roots lifted (34): latest branch 4.790 ns; stopped; taps switched off
closure_e2_cts,cts,0.081,0,-0.038,,,,taps off: latest branch 5.045 ns; insertion 4.992 ns mean; skew 0.625 ns; 1143 balance cells; 4162 hold buffers; macro offsets 0.538 to 0.562 ns; scan stage hold +0.030 ns
closure_e2_eco_final,eco,0.130,0,0.031,,0,2871927,flow 4a2cb9e/ec0040f; mission round +0.038 ns routed; resizing +0.149 ns; scan round left one scan hold endpoint at -0.075 ns
closure_e2_signoff,signoff,0.1300,0,-0.0641,,0,,"--only every layout and netlist check but rtl: equiv, LVS, DRC clean; one scan-mode hold endpoint (spi_cs_n chain shortened by resizing); see runs/closure_pass.rst"
closure_e3_cts,cts,0.117,0,0.009,,,,far sinks: 31 buffers beside clock pins over 400 um from their driver; insertion 4.994 ns mean; skew 0.629 ns; 1137 balance cells; 4127 hold buffers; macro offsets 0.538 to 0.563 ns; scan stage hold +0.009 ns with the chains don't-touch
closure_e3_groute,groute,-0.077,-0.077,-0.305,0,,2853299,worst hold a tap_trst_n removal path; the ECO rounds repair it
closure_e2_eco_trial,eco,,,,,,,resizer's slew and capacitance repair in the scan-mode round on E2's database: 40 slew pins at sign-off where there had been 4; replaced by driver strengthening (2 slew and 8 capacitance pins on the same database)
closure_e3_signoff,signoff,,,-0.1158,,,,stopped after the timing checks: clocks pass; one memory-input hold endpoint in every mode (drivers strengthened after the hold repair); electrical the tap_tdo pad and two memory data pins
closure_e4_signoff,signoff,,,,,,,drive round ahead of the hold rounds: slack 63 of 63 and clocks 30 of 30 pass; electrical the tap_tdo pad and one memory data pin at 0.610 ns; stopped for E5
closure_e5_eco_final,eco,0.323,0,0.030,,0,2873208,memory inputs held to 0.54 ns in the drive round (6 pins); 15 drivers made stronger and 13 buffered; 20 hold buffers; scan-mode hold +0.030 ns
closure_e5_signoff,signoff,0.3225,0,0.0261,,0,,make signoff (68 minutes at 12 threads after a first run beside the release run was killed for want of memory): SIGNOFF OPEN; open bench coverage mutants gatesim (V1) routing (tool item) electrical (tap_tdo pad); own checks pass; release run SIGNOFF FAIL on the same items and on record
closure_e3_scan_stage,cts,,,,,,,first scan-mode stage of E3 stopped (ODB-0369): a delay cell marked don't-touch as it was made could not take the next cell of its chain; the cells are now marked once every chain stands
closure_e2_routing_retry,signoff,,,,,,,routing check of signoff 1.6d on E2's layout: top_layer still counts the 66 port nets on the bond pads' TopMetal2; the pending row stays a tool row
closure_e4_eco_final,eco,0.364,0,0.030,,0,2873166,drive round (14 drivers made stronger and 12 buffered) routed and extracted before the hold rounds: hold -0.186 ns after it and +0.030 ns after the resizing round's 17 hold buffers
v1_bench_signoff,bench,,,,,,,"signoff run --only lock,design,bench,coverage,mutants at 3742818 (late-start fix): bench 13 of 13 with test=latestart up in 26 symbols; coverage 6 of 6; mutants 27 of 30 and 20 of 20"
release_e6_groute,groute,0.120,0,-0.172,0,,2873910,clean checkout of 3742818 at 8 threads; clock insertion 4.63 ns mean and 0.68 ns skew at the tree stage
release_e6_eco_final,eco,0.187,0,0.030,,0,2894547,14 drivers in the drive round and 12 hold buffers
release_e6_signoff,signoff,0.1867,0,0.0251,,0,,"SIGNOFF FAIL: clocks (2 register clock pins at 166.8 ps against 150 ps at typical, flops on a long TAP clock net) and goals (die 9,144,600 um2 against 8,962,600: the core side rounded up a step); open routing (tool item) and electrical (tap_tdo pad); bench gatesim coverage mutants pass; own checks pass"
release_e7_eco_final,eco,0.250,0,0.007,,0,2894609,"E6's build with the drive round's clock-pin rule: 3 register clock pins over 0.15 ns at slow given a buffer, 0 after routing; last hold figure a removal check behind the new buffer"
release_e7_signoff,signoff,0.2505,0,0.0254,,,,"slack 63 of 63 and clocks 30 of 30 pass; stopped after grid for run E8, since its outline still fails the goal"
release_e8_groute,groute,0.087,0,-0.037,0,,2879343,clean checkout of 27230c0 at 12 threads with the frozen outline (core 2207.52 um at 53.8%); clock insertion 4.92 ns mean and 0.49 ns skew
release_e8_eco_final,eco,0.260,0,0.031,,0,2898831,mission-mode round routed at -0.863 ns (a size-1 buffer on the datapath reset driving 505 fF); the drive round made it +0.260 ns; 1 register clock pin buffered
release_e9_eco_final,eco,0.260,0,0.031,,0,,"E8's build remade from the scan-mode round at 8 threads with commit 8ccc986: 1 net over fanout 8 split, 0 antenna nets left"
release_e9_partial_signoff,signoff,0.2598,0,0.0291,,,,"signoff --only placement,structure,antenna,equiv,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,grid: 12 passed, electrical open on the tap_tdo pad only; drc, lvs, routing, rtl, gatesim and goals not run"
release_e8_signoff,signoff,0.2597,0,0.0291,,0,,"make signoff THREADS=12 SIGNOFF_ARGS=""-j 12 --record"" (76 minutes): SIGNOFF FAIL; failed antenna (2 nets at 405.7 and 346.3) and electrical (one net of fanout 13, and the listed tap_tdo pad); open routing (tool item); goals drc lvs rtl gatesim bench coverage mutants pass; own checks pass; runs/signoff.csv renewed"
release_e9_views,views,,,,,,,make views pad-table picture-final on E9: 14 views read back; pad table unchanged; layout picture renewed
release_e10_eco_final,eco,0.260,0,0.031,,0,2898895,"clean checkout of dab5660 at 12 threads (flow of 8ccc986): stages to the resizing round equal to E8's logs, scan-mode round as on E9 (1 net split, 0 antenna nets left); flow 1 h 48 min"
release_e10_signoff,signoff,0.2598,0,0.0291,,,,"make signoff THREADS=12 SIGNOFF_ARGS=""-j 12 --record"" (67 minutes): SIGNOFF OPEN, 26 passed; open electrical (tap_tdo pad only) and routing (top_layer tool item); drc lvs rtl gatesim bench coverage mutants goals pass; own checks pass; runs/signoff.csv renewed"
release_e10_views,views,,,,,,,"make views pad-table picture-final on E10: 14 views read back; pad table and layout picture unchanged from E9"
release_e10_release,signoff,0.2598,0,0.0291,,,,"signoff run --release -j 12 at ff6a26b on E10's build (60 minutes): SIGNOFF FAIL, 28 passed; failed routing (top_layer tool item) and electrical (tap_tdo pad), both listed in signoff/pending; lock 2/2 and record 21/21 pass"
ci_62b35ce,ci,,,,,,,".ci/run from a clean clone of 62b35ce with env -i, PATH /usr/local/bin:/usr/bin:/bin and an empty HOME: rc 0 in 9 minutes; bench 13/13, coverage, mutants pass; model tests 137 passed; early sign-off 3 passed; own floorplan check 119 passed"
ci_031358c,ci,,,,,,,".ci/run from a clean clone of 031358c with env -i, PATH /usr/local/bin:/usr/bin:/bin and an empty HOME: rc 0 in 8.5 minutes, the same results as at 62b35ce"
release_e11a_groute,groute,0.254,0,-0.097,0,,2882282,"clean checkout of 2fd8146 at 12 threads (release 1.1 RTL before the retrain-cycle repair); stopped in detailed routing once test=rejoin showed the per-tone unit's retrain race (commit fb940df)"
release_e11_groute,groute,-0.058,-0.081,-0.125,0,,2885036,"clean checkout of 431a822 at 12 threads (release 1.1 RTL); placement 55% utilization, clock tree +0.057/-0.029 ns"
release_e11_route,route,,,,0,0,2885314,detailed route of E11: 3 violations after the first passes and 0 at the end
release_e11_eco_size,eco,-0.056,-0.056,0.023,,0,2906350,"mission-mode round routed at -2.455 ns (size-1 fanout buffers on the datapath reset tree); resizing round resized to +0.073 ns and its own routing left -0.056 ns on a data path behind two size-1 fanout buffers"
release_e11_eco_setup_first,eco,0.114,0,0.023,,0,2906359,"flow of dd94716 on E11's build: the new last round resized to +0.104 ns; a sign-off run on this layout, stopped after its electrical group, found A_DOUT[56] of the downhole tone table at 66.5 fF against 64 fF, hidden under the tap_tdo row of the open-item list"
release_e11_eco_final,eco,0.108,0,0.021,,0,2906383,"flow of 92322ba on E11's build: the new last round (flow/eco_setup.tcl) resized to +0.104 ns and buffered one memory output over its capacitance limit (A_DOUT[56] of the downhole tone table); scan-mode round remade with the same figures"
release_e11_signoff,signoff,0.1077,0,0.0286,,0,,"make signoff THREADS=12 SIGNOFF_ARGS=""-j 12 --record"" at 92322ba on E11's build (77 minutes, 85 with the own checks): SIGNOFF OPEN, 22 passed; open bench and gatesim (test=drift), coverage and mutants (not measured while test=drift fails), electrical (tap_tdo), routing (top_layer tool item), all listed; drc lvs rtl slack goals pass; own checks pass; runs/signoff.csv renewed"
release_e11_views,views,,,,,,,"make views pad-table picture-final on E11: 14 views read back; pad table unchanged; runs/layout.png is E11's"
source_971335e,signoff,,,,,,,"signoff run --only design,bench,coverage,mutants at 971335e (twelve runs): bench fails test=drift (475 bytes down against 800), so coverage and mutants give no figure; led to the drift rows of signoff/pending"
ci_92322ba,ci,,,,,,,".ci/run from a clean clone of 92322ba with env -i, PATH /usr/local/bin:/usr/bin:/bin and an empty HOME: rc 0 in 6.6 minutes; bench, coverage and mutants open on the listed test=drift item (SIGNOFF PARTIAL); model tests 164 passed; early sign-off 3 passed; own floorplan check 119 passed"
ci_c67fdbe,ci,,,,,,,".ci/run the same way at c67fdbe: rc 0 in 5.5 minutes, the same results"
ci_4fc0c68,ci,,,,,,,".ci/run the same way at 4fc0c68: rc 0 in about 5.5 minutes, the same results"
release_e11_tools_check,eco,0.108,0,0.021,,0,2906383,"flow of 8098493 (shared ECO procedures in flow/eco_tools.tcl) remade from the drive round on E11's build: the same round figures, final.def and final_lvs.v equal byte for byte, final.gds equal under strmcmp"
release_e12_place,place,-0.026,-0.026,,,,2700909,"clean checkout of 475d6fb at 10 threads (release 1.2 RTL, flow of release 1.1); placement 55% utilization"
release_e12_groute,groute,0.128,0,-0.107,0,,2881839,"E12 global route after repair, no overflow; hold repaired in the ECO rounds"
release_e12_route,route,,,,0,0,2882133,detailed route of E12: 0 violations at the end
release_e12_eco_size,eco,0.005,0,0.022,,0,2903507,"mission-mode round routed at -0.366 ns (E11: -2.455); resizing round resized to +0.104 ns and routed at +0.005 ns"
release_e12_scan_round,eco,3.466,0,0.022,,0,2903514,"scan-mode figures; the round stopped in repair_timing -hold with RSZ-3009 on u_pad_spi_cs_n/p2c (no load to buffer before a test input's don't-touch delay chain); remade by the flow of 99af49c, whose repair_hold reports that stop and goes on"
release_e12_eco_first,eco,0.105,0,0.030,,0,2903574,"last round by the flow of d0fec40: resized to +0.105 ns; a sign-off attempt on this layout (stopped after its gatesim group, about 45 minutes) found fanout7136/X at 303.2 fF against 300 fF under the tap_tdo row's key, bench and gatesim open on test=drift only, slack 63 of 63, lvs 26 of 26, power and ir passing"
release_e12_eco_final,eco,0.105,0,0.030,,0,2903581,"last round remade by the flow of 5ed692e on a copy of E12's build: fanout7136 made stronger; the layout of release 1.2"
ci_d3ec0ce,ci,,,,,,,".ci/run from a clean clone of d3ec0ce with env -i, PATH /usr/local/bin:/usr/bin:/bin and an empty HOME (run at nice 19 beside E12's sign-off): rc 0 in 7.5 minutes; bench, coverage and mutants open on the listed test=drift item (SIGNOFF PARTIAL); model tests 179 passed; early sign-off 3 passed; own floorplan check 119 passed"
release_e12_signoff,signoff,0.1048,0,0.0146,,0,,"make signoff THREADS=12 SIGNOFF_ARGS=""-j 12 --record"" at d3ec0ce on E12's build with the last round of 5ed692e (80 minutes with the own checks): SIGNOFF OPEN, 22 passed; open bench and gatesim (test=drift), coverage and mutants (not measured while test=drift fails), electrical (tap_tdo only), routing (top_layer tool item), all listed; drc lvs rtl slack goals pass; own checks pass (84,705 placed cells, IR 0.945% at 1.25 times); runs/signoff.csv renewed"
release_e12_views,views,,,,,,,"make views pad-table picture-final on E12: 14 views read back; pad table unchanged; runs/layout.png is E12's"
ci_4c04eeb,ci,,,,,,,".ci/run the same way at 4c04eeb: rc 0 in 6.5 minutes, the same results"
ci_060295e,ci,,,,,,,".ci/run the same way at 060295e: rc 0 in 6.4 minutes, the same results"
release_e14_place,place,-0.018,,,,,2717966,"clean checkout of 15e19ba (release 1.3 RTL: V13, V14 and the own-signal check V15) at 10 threads: 65,538 cells 1,329,420 um2 after synthesis, floorplan utilization of the whole core with scan flops 54.30% (listed); placement 52.5% (global placer), setup -0.018 ns, hold -0.715 ns before the tree"
release_e14_groute,groute,-0.037,,-0.021,0,,,"global route with no overflow (Metal2 35.4%, Metal3 32.5%); setup -0.646 ns repaired to -0.037 ns, hold -0.410 ns to -0.021 ns; the hold repair took most of the stage's hour beside other work"
release_e14_droute,route,,,,,0,,"detailed route clean after antenna rounds of 29, 19 and 1 diodes"
release_e14_eco_final,eco,0.068,0,0.031,,0,,"ECO rounds: extracted setup +0.012 hold -0.041; drive routed setup 1.012 (31 pins over a limit); size resized +0.126 routed +0.086 hold +0.016; scan final hold +0.031; setup round resized +0.126, 0 outputs over their capacitance limit; final setup +0.068 ns, hold +0.031 ns; then fill and the merged stream; 4 h 43 min from synthesis beside other work, rc 0"
ci_54b10eb,ci,,,,,,,".ci/run from a clean clone of 54b10eb with env -i, PATH /usr/local/bin:/usr/bin:/bin and an empty HOME (nice 19 beside E14's flow): rc 0 in 19.4 minutes; bench, coverage and mutants open on the listed test=drift item (SIGNOFF PARTIAL); model tests 262 passed, 2 xfailed; early sign-off 3 passed; own floorplan check 118 passed and the listed utilization item"
release_e13_synth,synth,,,,,,1316830,"clean checkout of 9f60f5b (repairs V13 and V14, without the own-signal check) at 10 threads: 64,799 cells of 1,316,830 um2 after synthesis, floorplan utilization of the whole core with scan flops 54.04%; the floorplan item of signoff/pending cited this figure until run E14"
release_e13_final,eco,0.080,,0.031,,0,,"the same build went on to the merged stream (rc 0, 1 h 51 min): detailed route clean, final setup +0.080 ns, hold +0.031 ns by the flow's own report; its build folder and its sign-off run were lost with the machine before either was recorded, so no sign-off figure exists; superseded by run E14, whose RTL adds the own-signal check"
ci_7fdfd35,ci,,,,,,,".ci/run the same way at 7fdfd35 (nice 19 beside E14's sign-off): rc 0 in 12.7 minutes, the same results as at 54b10eb"
release_e14_signoff,signoff,0.0682,0,0.0285,,0,,"make signoff THREADS=12 SIGNOFF_ARGS=""-j 12 --record"" at 9cff45e on E14's build (2 h 42 min to the verdict): SIGNOFF OPEN, 22 passed; open bench and gatesim (test=drift), coverage and mutants (not measured), electrical (tap_tdo only), routing (top_layer tool item), all listed; drc lvs rtl slack goals pass; power 67.2 mW; own checks: check-cells fails (86,770 cells, +6.1%, listed), check-ir 0.844% at 1.25 times, scan-shift xcheck check-floorplan check-spares check-tm2 check-top-layer pass, check-clock-slew had no verdict when this row was written; runs/signoff.csv renewed"
release_e15_place,place,-0.166,,-0.714,,,,"clean checkout of 34b4c6a (the far end's training check) at 10 threads: floorplan check utilization 55.88% (cells 1,406,176 um2); the build reached the merged stream in 3 h 25 min (global route with no overflow, setup +0.051 ns, hold -0.081 ns after repair), but its build folder was lost with the machine before its final figures or a sign-off were recorded"
release_e16_eco,eco,-0.156,,-0.104,0,,,"clean checkout of d683864 with the RTL of 1dac861 (training patterns and the READY row) at 10 threads: placement setup +0.013 ns, global route +0.216 ns and hold -0.022 ns after repair, detailed route done; stopped in the first ECO round (extracted figures here) when the acquisition tolerance of 2 samples was needed"
release_e17_place,place,-0.781,,-0.719,,,,"clean checkout of accaae5 at 10 threads, stopped in the clock-tree stage when the inversion clearing changed rt_tone"
ci_d09990b,ci,,,,,,,".ci/run from a clean clone of d09990b with env -i, PATH /usr/local/bin:/usr/bin:/bin and an empty HOME (nice 19 beside E18's flow): rc 0 in 33 minutes; bench, coverage and mutants open on the listed test=drift (SIGNOFF PARTIAL), 342 model tests passed and 6 expected failures, early 3 passed, check-floorplan 118 passed with its listed item"
release_e18_eco1,eco,0.146,,-0.087,0,0,,"clean checkout of 51d717e (release 1.4 RTL) at 12 threads: synthesis 144,335 cells of 4,041,376 um2, floorplan check 55.94%, placement setup -0.008 ns, global route no overflow (Metal2 38.3%) setup +0.134 hold -0.015 after repair, detailed route 0 violations; first ECO round extracted setup -0.606 hold -0.232, routed +0.146/-0.087; stopped in the second (drive) round, 3 h 40 min after its start, with no final figures"
bench_1dac861,bench,,,,,,,"make -j4 bench on the training patterns before the acquisition change: the downhole side acquired 22 symbols after rst_n against 4 (windows 2 samples apart), so rejoin printed no figure and trainstep, resets and shortlimit failed; 24-tap echostart and ownecho (76.3) passed; 40-tap echostart failed on the downhole side's first frames; decided the acquisition tolerance of 2 samples (9315bbb, accaae5)"
bench_5168856,bench,,,,,,,"make -j4 bench at 5168856 (RTL of 51d717e): every 24-tap run passes but drift (314 bytes down, 7 uphole frames); echostart up 99-116 symbols after power-up, late start 67.4 and 69.4, ownecho 76.0, rejoin_reset_symbols 62; 40-tap echostart fails (7 errors: the downhole side's first frames at five phases, upward bytes at two) and 40-tap ownecho comes up after 80.5"
unit_tone_51d717e,unit,,,,,,,"per-tone unit at 51d717e: 66 of 66 runs and the model check pass, 72 of 72 mutants caught; invertclear failed on accaae5 and decided the inversion clearing (1a80eef, 51d717e)"
ci_2f182ca,ci,,,,,,,".ci/run from a clean clone of 2f182ca with env -i, PATH /usr/local/bin:/usr/bin:/bin and an empty HOME: rc 0 in 1,355 s; bench, coverage and mutants open on the listed test=drift (SIGNOFF PARTIAL), 342 model tests passed and 6 expected failures, early 3 passed, check-floorplan PASS"
