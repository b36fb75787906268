run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,record
r01,synthesis,,,,,,443680,r01_first_synthesis.rst
r02,detailed placement,-8.71,-20666,-0.42,0.099,not routed,556121,r02_first_placement.rst
r03,detailed placement,-8.58,,-0.29,0.099,not routed,,r02_first_placement.rst
r04,detailed placement,-7.88,-20096,-0.32,0.099,not routed,560163,r02_first_placement.rst
r05,floorplan,,,,,,,r05_keepout_grid.rst
r06,detailed placement,-7.83,-19994,-0.24,0.097,not routed,558363,r06_supply_pads.rst
r07,global route (trial),,,,1521 tracks over adjusted capacity; 0 over real,not run,,r07_trial_global_route.rst
r08,global placement (faulty inputs),,,,,,,r08_flow_checks.rst
r09,detailed placement,-8.31,-20956,-0.24,0.097,not routed,555936,r02_first_placement.rst
r10,detailed placement,-0.309,-0.368,-0.41,,not routed,509669,r10_p4_placement.rst
r11,detailed placement,-0.541,-1.520,-0.42,,not routed,505853,r11_frozen_outline.rst
r12,detailed placement,-0.040,-0.055,-0.49,,not routed,519243,r12_bist_register.rst
r13,clock tree and repair (3_cts),+0.142,0.000,+0.099,,not routed,553624,r13_clock_trees.rst
r14,detailed route (5_route),-0.913,-35.028,+0.068,515 tracks over adjusted capacity; 0 over real,0,558173,r14_routing.rst
r15,ECO on the routed database (7_eco),+0.060,0.000,+0.125,,0,565532,r15_eco.rst
r16,sign-off run C (7_eco + fill),+0.211,0.000,+0.127,0 over real,drc: 7 rules on fill (fixed after the run; not re-run) + Pad.dR 78,565530,r16_signoff.rst
r17,sign-off run (layout of 508591d),+0.506,0.000,+0.126,0 over real,Pad.dR 78 + M2Fil.h 1,563003,r17_pins_and_pads.rst
r18,make signoff from a clean checkout (b6582f4),+0.452,0.000,+0.122,0 over real,0,563081,r18_clean_run.rst
r19,make signoff from a clean checkout (8a9f14e): SIGNOFF OPEN,+0.474,0.000,+0.122,0 over real,0,563070,r19_signoff_open.rst
r20,mutant check after traffic through every reset (bench only): 24 of 30,,,,,,,r20_mutants_reset_traffic.rst
r21,mutant check after stimulus aimed at each survivor (bench only): 24 of 30,,,,,,,r21_mutants_directed.rst
r22,proofs of the six surviving mutants at the pins: 1 proved and 5 undecided,,,,,,,r22_mutant_proofs.rst
r23,make signoff from a clean checkout (86e65a2): SIGNOFF OPEN,+0.462,0.000,+0.070,0 over real,0,560040,r23_signoff_extraction.rst
r24,make signoff from a clean checkout (0b7d3a9): SIGNOFF OPEN,+0.472,0.000,+0.122,0 over real,0,560035,r24_closure.rst
r25,make signoff from a clean checkout (39cd752): SIGNOFF OPEN; repeats r24,+0.472,0.000,+0.122,0 over real,0,560035,r24_closure.rst
r26,make signoff and make handoff from a clean checkout (48d1f3b): SIGNOFF OPEN; strict antenna deck did not start,+0.472,0.000,+0.122,0 over real,0,560035,r27_release.rst
r27,make signoff and make handoff from a clean checkout (f39c7b2): SIGNOFF OPEN; release 1.0,+0.472,0.000,+0.122,0 over real,0,560035,r27_release.rst
r28,make signoff and make handoff from a clean checkout of the release commit (448d59b): SIGNOFF OPEN; repeats r27,+0.472,0.000,+0.122,0 over real,0,560035,r27_release.rst
r29,trial placements of the spare-cell pool (52c5cee and later settings): legal placement and clock trees; full run stopped,0.000,0.000,-0.52 (placed; ideal clocks),not routed,not routed,,r29_spare_trial.rst
r30,make signoff and make handoff from a clean checkout (8b8622f): SIGNOFF OPEN; release 1.1 with the spare-cell pool,+1.004,0.000,+0.123,0 over real,0,572216,r30_release.rst
r31,make signoff and make handoff from a clean checkout of the release commit (636c3b6): SIGNOFF OPEN; repeats r30,+1.004,0.000,+0.123,0 over real,0,572216,r30_release.rst
r32,make signoff from a clean checkout (718e793): release 1.2's ECO; stopped after electrical failed (capture fanout 10 of 8 on the scan enable); slack from the ECO stage's timing,+0.979,0.000,+0.123,0 over real,0,572216,r33_release.rst
r33,make signoff and make handoff from a clean checkout (ccdf039): SIGNOFF OPEN; the supply maps failed at the last step,+0.928,0.000,+0.123,0 over real,0,572216,r33_release.rst
r34,make signoff and make handoff from a clean checkout (50c53d6): SIGNOFF OPEN; release 1.2 with the port-mask ECO,+0.928,0.000,+0.123,0 over real,0,572216,r33_release.rst
r35,trial layout at 7.692 ns on release 1.2's floorplan (e6de563) to the ECO stage; sign-off's timing only: sdc failed on a rounded uncertainty,+0.191,0.000,+0.135,0 over real,not run,,r35_grade.rst
r36,comparator capture registers in the capture regions and the bank lead at 1.0 ns (51b7012); ECO stage's timing,-0.506,-0.554,+0.058,0 over real,not run,,r35_grade.rst
r37,make signoff from a clean checkout (e8af9a5): stopped in the flow; started without --record,,,,,not run,,r35_grade.rst
r38,make signoff from a clean checkout (dce9c13): stopped in the DRC's extra decks; slew and test-mode hold and removal failed under both limits; setup from the ECO stage's timing,+0.180,0.000,-0.487,0 over real,not finished,574731,r35_grade.rst
r39,make signoff and make handoff from a clean checkout (95d4bbf): SIGNOFF OPEN under both limits; release 2.0 at 130 MHz; slack of the 130 MHz limits,+0.199,0.000,+0.138,0 over real,0,575159,r35_grade.rst
r40,make signoff and make handoff from a clean checkout of release 2.0's release commit (d0c56ba): r39's layout; SIGNOFF FAIL under both limits on the lock alone (power goal added later),+0.199,0.000,+0.138,0 over real,0,575159,r40_power.rst
r41,trial of the seed queue and register file clock gates to the clock tree stage (working tree before f55c939); placement estimate; 45.90 mW,+0.053,0.000,+0.100,,not run,,r40_power.rst
r42,trial with the best-two write queue gates to the clock tree stage (f55c939); placement estimate; 42.31 mW,+0.042,0.000,+0.100,,not run,,r40_power.rst
r43,r42's design to the ECO stage with part of sign-off (4814ebd): rtl stopped on a memory cell and clock slew failed; 41.29 mW,+0.277,0.000,+0.120,0 over real,not run,,r40_power.rst
r44,make signoff from a clean checkout (11fac42): stopped in routing after r43,,,,,not run,,r40_power.rst
r45,the fixes of r43 to the ECO stage with part of sign-off (b94d7bc): every group run passed; 41.56 mW,+0.096,0.000,+0.117,0 over real,not run,571592,r40_power.rst
r46,make signoff and make handoff from a clean checkout (b94d7bc): SIGNOFF OPEN under both limits; release 2.1; 41.56 mW; slack of the 130 MHz limits,+0.096,0.000,+0.117,0 over real,0,571592,r40_power.rst
r47,sign-off's bench placement power and ir groups over the traffic windows on release 2.1's layout (ba8ce72 configurations): 69.66 mW at 130 MHz and 61.57 mW at 115 MHz,,,,,not run,571592,r47_traffic.rst
r48,the same on release 2.0's layout in a clone of d0c56ba with the windows added: 79.92 mW at 130 MHz and 70.64 mW at 115 MHz,,,,,not run,575159,r47_traffic.rst
r49,trial from release 2.1's placement to the ECO stage: gated trees built first; 1935 hold buffers; ECO timing at slow and fast,+0.180,0.000,+0.123,,not run,,r47_traffic.rst
r50,trial: the gates on a branch of their own from the pad; 2236 hold buffers,-0.879,,+0.125,,not run,,r47_traffic.rst
r51,trial: r49 with the FIFO's write clock on the register tree; 1975 hold buffers,+0.084,0.000,+0.123,,not run,,r47_traffic.rst
r52,trial: r51 with the hold margin at the SRAM inputs alone; 1210 hold buffers,+0.146,0.000,+0.075,,not run,,r47_traffic.rst
r53,trial: r52 with hold repair keeping 0.25 ns of setup slack; 1231 hold buffers,+0.204,0.000,+0.075,,not run,,r47_traffic.rst
r54,trial: the release flow (09fad1b) at eight threads; the same layout as r53,+0.204,0.000,+0.075,,not run,,r47_traffic.rst
r55,make signoff from a clean checkout (09fad1b): SIGNOFF OPEN under both limits; record kept; the rest of the build lost when the machine stopped; 70.06 mW,+0.211,0.000,+0.075,0 over real,0,566775,r47_traffic.rst
r56,make signoff and make handoff from a clean checkout (09fad1b): SIGNOFF OPEN under both limits; release 2.2; 70.06 mW; timing correlation failed on an unread line and passed at 72d5523 on the same build,+0.211,0.000,+0.075,0 over real,0,566775,r47_traffic.rst
r57,make signoff and make handoff from a clean checkout (38f5dd1): SIGNOFF OPEN under both limits; release 2.2 rebuilt; record byte-equal to r56's; make signoff exited 0 with the timing correlation passing (6.6 ps); the 115 MHz draw left the BIST gate mutant undecided under load (23 of 30),+0.211,0.000,+0.075,0 over real,0,566775,r57_revision.rst
r58,trial: release 2.3's RTL and revision cells through the flow and the trial's two revision steps at four threads; joins unchanged from placement to the ECO stage; XOR Metal3 and Via2 alone,+0.159,0.000,+0.057,,0,,r57_revision.rst
r59,make signoff from a clean checkout (dea0453): release 2.3 at eight threads; stopped after the ECO stage on a bank read into the BIST comparator under the setup target,+0.188,0.000,+0.089,,0,,r57_revision.rst
r60,make signoff and make handoff from a clean checkout (e675510): SIGNOFF OPEN under both limits; release 2.3; 69.59 mW; joins unchanged; trial of two revision steps on its routed database,+0.217,0.000,+0.085,0 over real,0,570828,r57_revision.rst
r61,"trial: release 2.3's layout rebuilt from 4c9c8f5 to the final GDS at eight threads; ECO timing as r60's; the repaired RTL proved equal to its ECO-stage netlist",+0.215,0.000,+0.085,,,,r61_handshake.rst
r62,make signoff from a clean checkout (064b05a): SIGNOFF FAIL under both limits on the design check alone (14 bench runs against at most 12); layout byte for byte r61's; stopped in the power report,+0.217,0.000,+0.085,0 over real,0,570828,r61_handshake.rst
r63,make signoff and make handoff from a clean checkout (5c53020): SIGNOFF OPEN under both limits; release 2.3's layout with the repaired handshake assertion and the burst and handshake scenarios in the bench; record byte for byte r60's; mutants 23 of 30,+0.217,0.000,+0.085,0 over real,0,570828,r61_handshake.rst
r64,trial: release 2.4's RTL (ff26370) through release 2.3's flow at eight threads; the ECO short of setup on the slot counter's path into the scrubber and a BIST data tree of bank 5,-0.164,-0.368,,,0,,r64_ring_reset.rst
r65,trial: e64c8b2 with the setup round on the routed database after the ECO; sign-off's slack check +0.125 and +0.075 ns,+0.123,0.000,+0.075,,0,,r64_ring_reset.rst
r66,trial: b1cc903 with the handshake reset mux in the flow's reset mux lists; a new placement; bank 0's read into crossbar capture[11] under the 130 MHz setup target,+0.097,0.000,+0.098,,0,,r64_ring_reset.rst
r67,trial: r66 with the setup round aimed at +0.2 ns and every cell locked through it; the repair resized nothing,+0.106,0.000,,,0,,r64_ring_reset.rst
r68,trial: 20a8d88 with the cells locked only around the legalization; sign-off's slack check +0.259 and +0.098 ns,+0.256,0.000,+0.098,,0,,r64_ring_reset.rst
r69,make signoff and make handoff from a clean checkout (20a8d88): SIGNOFF OPEN under both limits; release 2.4; 70.22 mW; ECO-stage DEF r68's byte for byte; mutants 21 of 30 with two survivors of the new draw,+0.259,0.000,+0.098,0 over real,0,577511,r64_ring_reset.rst
r70,make signoff and make handoff from a clean checkout (20ec6db): SIGNOFF OPEN under both limits; release 2.4; 70.22 mW; layout r69's byte for byte; the bench's strict pulse reads and test-mode ring frames; mutants 23 of 30,+0.259,0.000,+0.098,0 over real,0,577511,r64_ring_reset.rst
r71,make signoff and make handoff from a clean checkout (f7af178): SIGNOFF OPEN under both limits; release 2.4; every figure r70's; edges ends with bends over the whole range; mutants 23 of 30,+0.259,0.000,+0.098,0 over real,0,577511,r71_bends.rst
