run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
r01-synth-slots3,synthesis,,,,,,566967
r01-synth-slots4,synthesis,,,,,,614282
r01-synth-slots5,synthesis,,,,,,676341
r02-place,global placement,-0.622,-9.738,-0.347,,,673895
r02-place,repair,-0.622,-17.012,-0.347,,,678660
r02-place,detailed placement,-0.686,-21.915,-0.323,,,678660
r03-place-regions,detailed placement,-0.686,-21.790,-0.323,,,678660
r04-check-flipped,check_floorplan,,,,,,
r05-ci-unmatched,ci-flow,,,,,,
r06-early,signoff early,,,,,,
r07-place-slots3,global placement,-1.132,-10.026,-0.293,,,623920
r07-place-slots3,detailed placement,-1.156,-38.780,-0.302,,,628318
r08-place-adders,global placement,-0.408,-2.283,-0.336,,,625340
r08-place-adders,detailed placement,-0.697,-122.719,-0.350,,,630058
r09-place-port-buffers,repair,-0.148,-2.475,-0.336,,,633217
r09-place-port-buffers,detailed placement,-0.163,-4.192,-0.350,,,633217
r10-place-rate,detailed placement,-0.293,-5.006,-0.269,,,788335
r12-place-head,global placement,-0.599,-137.357,-0.282,,,783819
r12-place-head,detailed placement,-0.808,-145.571,-0.280,,,791741
r13-place-finder-flags,global placement,-0.515,-15.922,-0.451,,,798116
r13-place-finder-flags,detailed placement,-0.538,-21.046,-0.449,,,805875
r14-place-onehot,global placement,+0.007,0.000,-0.357,,,804002
r14-place-onehot,detailed placement,+0.006,0.000,-0.360,,,812367
r15-place-rings,global placement,-0.116,-0.474,-0.263,,,803453
r15-place-rings,detailed placement,-0.132,-0.784,-0.266,,,810757
r17-place-chains,detailed placement,-0.595,-10.784,-0.312,,,824282
r17-tree-100um,clock tree,-1.052,-79.542,-1.072,,,906748
r17-tree-250um,clock tree,-1.012,-58.085,-0.861,,,896974
r17-tree-250um,repair after tree,-0.762,-4.358,+0.012,,,909858
r17-tree-250um-sram-hung,clock tree,-1.004,-44.794,-0.646,,,893547
r17-tree-250um-sram-hung,repair after tree,+0.009,0.000,+0.014,,,912422
r21-route,detailed placement,-0.300,-3.905,-0.341,,,872129
r21-route,clock tree,-0.521,-14.836,-0.657,,,940238
r21-route,repair after tree,-0.101,-0.195,+0.044,,,949639
r21-route,global route (stopped),,,,1042,,949639
r22-routability,detailed placement,-1.184,-25.336,-0.284,,,888448
r22-routability,clock tree,-1.261,-75.785,-0.865,,,
r22-routability,repair after tree,-0.540,-7.282,+0.040,142,,
r22-routability-rtl-92742a3,detailed placement,-2.623,-147.400,-0.298,,,
r24-no-routability,detailed placement,-1.361,-39.302,-0.429,,,900632
r24-no-routability,clock tree,-1.511,-51.270,-0.771,,,973429
r24-no-routability,repair after tree,-0.939,-19.606,+0.033,,,984154
r24-no-routability,global route,-2.896,-308.423,-0.196,0,,984845
r25-freeze,global placement,-1.600,-81.064,-0.312,,,848357
r25-freeze,detailed placement,-1.029,-49.059,-0.313,,,896364
r25-freeze,clock tree,-1.064,-69.660,-0.655,,,969425
r25-freeze,repair after tree,-0.026,-0.068,+0.033,,,979439
r25-freeze,global route,-2.455,-267.376,-0.246,32,,979439
r25-freeze,detailed route,,,,0,0,979439
r25-freeze,sign-off (extracted),-4.770,-561.1,-0.547,,0,981340
r26-trial-on-r25,clock tree,-1.375,-134.005,-0.569,,,
r26-trial-on-r25,repair after tree,-0.010,-0.023,+0.038,,,
r26-trial-on-r25,global route with repair,-0.152,-0.198,+0.036,14,,
r26-trial-on-r25,routed r25 with corner RC,-4.770,-561.061,-0.547,,,
r28-place-no-kept-buffers,repair,-7.827,-5045.163,-0.312,,,905061
r28-place-no-kept-buffers,clock tree,-8.065,-5477.278,-0.473,,,1000529
r27-clean-signoff,global placement,-1.282,-51.551,-0.460,,,856058
r27-clean-signoff,repair,-0.876,-20.162,-0.460,,,905135
r27-clean-signoff,detailed placement,-0.852,-19.617,-0.462,,,905135
r27-clean-signoff,clock tree,-0.967,-37.460,-0.645,,,996332
r27-clean-signoff,repair after tree,-0.102,-0.158,+0.042,,,1004207
r27-clean-signoff,global route with repair,-0.096,-0.685,+0.035,26,,1011296
r27-clean-signoff,detailed route,-0.847,-11.180,+0.009,0,0,1013021
r27-clean-signoff,ECO round (stopped),,,,,683788,
r27-clean-signoff,sign-off (extracted),-0.847,-11.18,-0.448,,0,1013021
r29-wire-model,global placement,-0.544,-5.121,-0.208,,,850754
r29-wire-model,detailed placement,-0.608,-11.057,-0.248,,,897678
r29-wire-model,repair after the tree,-0.034,-0.034,+0.038,,,979355
r29-wire-model,global route with repair,+0.027,0.000,+0.038,0,,983510
r29-wire-model,detailed route,+0.302,0.000,+0.140,0,0,983510
r29-wire-model,sign-off (extracted),+0.302,0.000,-0.028,,0,984890
r29-wire-model,ECO round (link_clk port segment lost),,,,,0,
r30-new-netlist,global route with repair (crashed in GlobalRouter::removeNet),,,,,,
r31-far-leaves,global route with repair (crashed in GlobalRouter::removeNet),,,,,,
r32-release,global placement,-0.563,-4.760,-0.280,,,852327
r32-release,detailed placement,-0.107,-1.090,-0.238,,,899084
r32-release,clock tree,-0.332,-9.111,-0.774,,,972562
r32-release,repair after the tree,+0.027,0.000,+0.032,,,983144
r32-release,shift-mode hold,,0.000,+0.145,,,997399
r32-release,global route with repair,-0.029,-0.029,+0.042,0,,1002516
r32-release,detailed route,,,,0,0,1002516
r32-release,sign-off (extracted),+0.051,0.000,+0.039,,0,1004035
r34-slew-margin,global route with repair,-0.009,-0.014,+0.042,0,,1004927
r34-slew-margin,detailed route,,,,0,0,1004927
r34-slew-margin,sign-off (extracted),-0.276,-1.279,+0.044,,0,1006288
r35-trunks-first,trunk route,,,,,0,1004927
r35-trunks-first,detailed route,,,,0,0,1004927
r35-trunks-first,sign-off (extracted),-0.239,-0.344,+0.037,,150,1006201
r37-eco-held-trunks,ECO functional round (extracted),-0.055,-0.057,+0.020,,0,
r37-eco-held-trunks,sign-off (extracted),-0.055,-0.057,+0.036,,0,1006328
r37-second-eco-round,sign-off slack and electrical only (extracted),+0.001,0.000,+0.036,,,
r38-clean-eco-margin,detailed route,,,,0,0,
r38-clean-eco-margin,ECO functional round (extracted),+0.108,0.000,+0.033,,0,
r38-clean-eco-margin,sign-off (extracted),+0.108,0.000,+0.040,,0,1006449
r38-eco-trial,ECO round with the margin on r35's route (extracted),+0.108,0.000,+0.026,,0,
r38b-empty-pending,sign-off with the pending list emptied (extracted),+0.108,0.000,+0.040,,0,1006449
r39-eco1-drop-flag,ECO on r38's final database (sign-off seeder-eco1; extracted),+0.108,0.000,+0.040,,0,1007720
r39b-eco1-rerun,ECO again with the fixed script (DEF equal to r39's),,,,,0,
r40-clean-release-1.1,sign-off of release 1.1 in the clean build of ec69f09 (extracted),+0.108,0.000,+0.040,,0,1006449
r40-clean-release-1.2,sign-off of release 1.2 in the same build (extracted),+0.108,0.000,+0.040,,0,1007720
r41-census-release-1.2,census of r40's release 1.2 database with its sign-off power table,,,,,,1007720
r42-eco2-recovery,recovery ECO on r40's release 1.2 database (sign-off seeder-eco2; extracted; not signed off),-0.414,-0.762,+0.038,,0,937555
r43a-eco2-undo,routed misses of r42 put back and routed again (sign-off seeder-eco2; extracted; not signed off; 235 open nets),+0.127,0.000,+0.038,,0,940193
r44-eco2-first-route,first route of the recovery with its own global route (timing of the undo session; functional mode only; extracted),-0.503,-1.159,+0.058,0,0,
r44b-eco2-undo-round1,undo round 1 and second route (sign-off seeder-eco2; extracted; not signed off),-0.146,-0.186,+0.035,0,0,940703
r44c-eco2-undo-round2,undo round 2 and third route (sign-off seeder-eco2; extracted; not signed off),-0.177,-0.177,+0.035,0,0,941156
r45-clean-releases-1.1-1.2,make signoff of a clean clone; releases 1.1 and 1.2 signed off with r40's figures; release 1.3 stopped,+0.108,0.000,+0.040,,0,1007720
r44d-eco2-undo-round3,undo round 3 with ECO diodes on misses removed (sign-off seeder-eco2; extracted; SIGNOFF OPEN on power and the setup goal),+0.060,0.000,+0.035,0,0,941211
r46-eco2-undo-round3,undo rounds 1 to 3 by make; route of round 3 (timing of the sizing-up session; functional mode only; extracted),-0.024,-0.024,+0.058,0,0,
r46-eco2-fix,last setup misses sized up and routed (sign-off seeder-eco2; extracted; SIGNOFF OPEN on power),+0.109,0.000,+0.035,0,0,941227
r47-make-signoff-r45-build,make signoff on run r45's build; releases 1.1 and 1.2 held and signed off; release 1.3 built with r46's figures (SIGNOFF OPEN on power),+0.109,0.000,+0.035,0,0,941227
r48-clean-make-signoff,make signoff of a clean clone in an empty build folder; releases 1.1 and 1.2 signed off; release 1.3 with r46's figures (SIGNOFF OPEN on power),+0.109,0.000,+0.035,0,0,941227
r49-tree-census,clock-tree census of release 1.2 (run r48's database; power from release 1.2's sign-off table),,,,,,
r50-eco2-tree,release 1.3 with the clock-tree step at 754cc89 on run r48's releases 1.1 and 1.2 (sign-off seeder-eco2; extracted; SIGNOFF FAIL on two duplicate Via4 cuts; open on power 47.983 mW),+0.101,0.000,+0.040,0,2,937880
r51-tree-trials,tree step alone on run r48's start after tie sharing (estimates on release 1.2's extraction; 147 tree cells kept in r51d),,,,,,
r50b-eco2-dedupe,run r50's final database with its two duplicate via paths removed by a script and its GDS written again (sign-off seeder-eco2 in a clone at a98f4be; SIGNOFF OPEN on power),+0.101,0.000,+0.040,0,0,937880
r52-eco2-tree-routed,release 1.3 with the corrected tree step at 4427e13 on run r48's releases 1.1 and 1.2 (sign-off seeder-eco2; extracted; SIGNOFF OPEN on power 47.837 mW),+0.114,0.000,+0.038,0,0,936601
r53a-eco2-dummy-loads,release 1.3 with the dummy loads at 5c2dab0; first route held 349 of 368 trunks and was stopped by hand,,,,,,
r53-eco2-dummy-loads,release 1.3 with the dummy loads at 8385416 on run r48's releases 1.1 and 1.2 (sign-off seeder-eco2 at c34364b; extracted; power 46.991 mW; every goal met),+0.123,0.000,+0.044,0,0,934207
r54-finder-rate-trials,finder RTL trials on scratch copies of release 1.2 (queue depth, skip and read-ahead; load of 32 x 32 slices; none reaches 1,024 cycles within 48,000 cells),,,,,,
r55-make-signoff,make signoff of releases 1.1 to 1.3 at 9801993 from an empty build folder (all three sign-offs pass; own outline check failed on the planned-size figure read as a ceiling; rate run open),+0.123,0.000,+0.044,0,0,934207
r56-tree-leaf-trial,tree stage of release 1.2 with sg13g2_buf_8 leaves and no dummy loads in scratch clones (estimated clock power 47.6 -> 32.5 mW at default activity; not taken),-0.076,,,,,
r57-make-signoff,make signoff of releases 1.1 to 1.3 at e6e1a54 from an empty build folder (every sign-off and own check passes; release 1.3 at 46.991 mW; rate run open),+0.123,0.000,+0.044,0,0,934207
r58-rate-slots-row-stores,bench rate runs at 4 and 5 slots (1597 to 1619 and 1030 to 1035 load cycles against 1024; open) and a synthesis trial of register row stores (13994 cells at 32 hits a row; 109180 at 256; not taken),,,,,,
r59a-release-1-1-without-diodes,release 1.1 of 14b18c7 rebuilt at 3 threads and the project's antenna check on its GDS (3 SRAM address nets over 200: 252.7; 234.3; 223.4),,,,,,
r59-sram-antenna-diodes,make signoff at cb0d55b with 732 SRAM antenna diodes; release 1.3 redone at 2a1c90a as r59c (antenna check passes in every release at 201.7 worst; release 1.3 SIGNOFF OPEN on 56066 placed cells),+0.105,0.000,+0.033,0,0,938397
