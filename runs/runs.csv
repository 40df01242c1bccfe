run,stage,core_um,period_ns,wns_ns,tns_ns,hold_ns,wns_90mhz_ns,tns_90mhz_ns,overflow,drc,cell_area_um2,utilization_pct,result
place-01-open-channel,place,7950.72x1825.74,11.561,1.281,0.00,-0.640,0.831,0.00,not routed,not routed,1047354,53.3,units packed into the channel
place-02-fences-held,place,7950.72x1825.74,11.561,-10.071,-4475.41,-0.593,-10.521,-5707.07,not routed,not routed,1111342,53.8,repair buffers shut out of the fences
place-03-fences-released,place,7950.72x1825.74,11.561,1.288,0.00,-0.618,0.838,0.00,not routed,not routed,1058042,53.4,units in their zones
place-04-derived-outline,place,8080.32x1825.74,11.561,0.211,0.00,-0.605,-0.239,-1.45,not routed,not routed,1056816,52.5,link reset recovery limits 90 MHz
eq-01-golden-x-free,equivalence,8080.32x1825.74,,,,,,,,,,,inconclusive after 49 minutes
synth-01-four-taps,synth,,11.561,,,,,,not routed,not routed,667284,,37213 cells and 15 macros with 0.19 ns to spare by the estimate
place-05-four-taps,place,7879.68x1825.74,11.561,0.859,0.00,-0.643,0.589,0.00,not routed,not routed,863143,52.5,outline derived again for LUMA_TAPS 4
eq-02-golden-x-dont-care,equivalence,7879.68x1825.74,,,,,,,,,,,equivalent
place-06-platform-views,place,7879.68x1825.74,11.561,0.864,0.00,-0.629,0.594,0.00,not routed,not routed,865885,52.5,sign-off reads the placed DEF
eq-03-platform-views,equivalence,7879.68x1825.74,,,,,,,,,,,equivalent
cts-01-builder-tree,cts,7879.68x1825.74,11.561,,,,,,not routed,not routed,,,builder's own tree: 0.81 ns of skew and SRAMs 1.1 to 2.0 ns early
cts-02-unbalanced-taps,cts,7879.68x1825.74,11.561,,,,,,not routed,not routed,,,trunk without balance: taps 2.6 ns apart
cts-03-shared-sram-branch,cts,7879.68x1825.74,11.561,1.574,0.00,0.100,1.124,0.00,not routed,not routed,910535,52.8,accumulator SRAMs 0.34 ns early at the fast corner
cts-04-placement-estimates,groute,7879.68x1825.74,11.561,2.006,0.00,0.101,1.556,0.00,0 (11 edges into the adjustment),not routed,911542,52.8,taps 0.5 ns apart and SRAMs 0.78 ns early on global routes
route-01-first-route,route,7879.68x1825.74,11.561,2.132,0.00,0.020,1.682,0.00,0 (11 edges into the adjustment),0,919335,52.9,hold 0.020 ns at the fast corner after extraction
route-02-extraction-estimates,route,7879.68x1825.74,11.561,2.161,0.00,0.105,1.711,0.00,not recorded,0,917437,52.9,estimates follow the extraction rules
route-03-signoff-electrical,route,7879.68x1825.74,11.561,2.173,0.00,0.126,1.723,0.00,0 (8 edges into the adjustment),0,914991,52.9,"sign-off slack, clocks and electrical pass: setup 2.028 ns, hold 0.100 ns"
signoff-01-whole-run,signoff,7879.68x1825.74,11.561,2.106,0.00,0.085,1.723,0.00,0,0,914991,52.9,"every item passes but structure (unread inputs), ir (old feed points) and rtl (array names); all three fixed and rerun alone"
route-04-reset-rework,route,7879.68x1825.74,11.561,2.135,0.00,0.115,1.685,0.00,0,0,923550,52.9,"RTL of the second review: 38,148 cells synthesized, 51,572 routed, ECO of the raised revision changed nothing"
signoff-02-whole-run,signoff,7879.68x1825.74,11.561,2.138,0.00,0.107,1.685,0.00,0,0,923550,52.9,"every check of the design passes; record fails on figures missing from runs/signoff.csv"
signoff-03-whole-run,signoff,7879.68x1825.74,11.561,2.138,0.00,0.107,1.685,0.00,0,0,923550,52.9,SIGNOFF PASS of the base revision
signoff-r90-01-whole-run,signoff,7879.68x1825.74,11.111,1.703,0.00,0.107,1.703,0.00,0,0,923550,52.9,"every check that ended passed, frozen open on its tool row; stopped in DRC with the extra rules"
signoff-r90-02-frozen-start,signoff,7879.68x1825.74,11.111,1.703,0.00,0.107,1.703,0.00,0,0,923550,52.9,"frozen check reads the ECO start database and passes 6 of 6; stopped before DRC, bench edited during the run"
release-1.0-first,signoff,7879.68x1825.74,11.561,2.138,0.00,0.107,1.703,0.00,0,0,923550,52.9,"make -j2 signoff from a fresh clone of e6cc72f: base SIGNOFF PASS, raised FAIL on record alone (power_mw and eco_changed_pct not yet recorded)"
release-1.0,signoff,7879.68x1825.74,11.561,2.138,0.00,0.107,1.703,0.00,0,0,923550,52.9,"release run, make -j2 signoff from a fresh clone of d664c80 in 65 minutes: SIGNOFF PASS at both levels, own checks pass"
route-05-first-gated,route,7879.68x1825.74,11.561,1.899,0.00,0.139,1.449,0.00,0,0,883604,52.7,"137 clock gates; accumulator SRAM 0 advance 0.398 ns fast, 2,427 hold buffers, 1,500 of them on scan links"
route-05-leaf-stitch,route,7879.68x1825.74,11.561,2.149,0.00,0.102,1.699,0.00,0,0,869248,52.6,"chains stitched by clock leaf, SRAM aim 0.972 ns: 1,137 hold buffers; sign-off: 2 return wires over capacitance, power 23.79 mW"
route-06-first-try,route,7879.68x1825.74,11.561,2.256,0.00,0.138,1.806,0.00,0,0,836654,52.3,"shared ties and no placement buffering: SRAM advance 0.399 ns fast and 1.023 ns slow"
route-06-ties-and-repair,route,7879.68x1825.74,11.561,2.208,0.00,0.127,1.758,0.00,0,0,839703,52.4,"513 ties, 4,322 repair buffers at global route; sign-off: 6 pins over the slew limit on long level wires"
route-07-wire-cut,route,7879.68x1825.74,11.561,1.737,0.00,0.112,1.287,0.00,0,0,841526,52.4,"wires cut at 2 mm, slew margin 30%: sign-off slew clean, one return wire at 340 fF against 300"
route-07-long-wire-slew,route,7879.68x1825.74,11.561,1.749,0.00,0.110,1.299,0.00,0,0,843888,52.4,"capacitance margin 40%: sign-off electrical 19 of 19; power 23.81 mW base, 24.77 mW raised"
release-1.1-first,signoff,7879.68x1825.74,11.561,1.430,0.00,0.117,1.160,0.00,0,0,843888,52.4,"make -j2 signoff SIGNOFF_OPTIONS=--release from a fresh clone of 73d9271: SIGNOFF PASS at both levels, own checks pass, the cell census stopped on 26 max_length buffers"
release-1.1,signoff,7879.68x1825.74,11.561,1.430,0.00,0.117,1.160,0.00,0,0,843888,52.4,"release run, make -j2 signoff SIGNOFF_OPTIONS=--release from a fresh clone of aed8db3 in 61 minutes: SIGNOFF PASS at both levels with the release bars, own checks pass; power 23.81 / 24.77 mW"
eco-r105-01-flow-extraction,eco,7879.68x1825.74,9.524,-0.154,-0.91,0.117,-,-,0,0,not recorded,52.4,"round 1 timed on the flow's extraction, 23 cells resized: sign-off reads 6 rb_rdata ends at -0.154 ns"
eco-r105-rounds,eco,7879.68x1825.74,9.524,0.104,0.00,0.117,-,-,0,0,843955,52.4,"two rounds on sign-off's extraction: 29 cells resized and 10 moved (0.105%); each round's sign-off checks pass"
release-1.2-first-pass,signoff,7879.68x1825.74,11.561,1.430,0.00,0.117,1.160,0.00,0,0,843888,52.4,"make -j2 signoff SIGNOFF_OPTIONS=--release from a fresh clone of f467c9a: base and raised SIGNOFF PASS, own checks pass; the 105 MHz whole run killed for memory beside two extra-rules DRC runs"
release-1.2,signoff,7879.68x1825.74,9.524,0.104,0.00,0.117,1.160,0.00,0,0,843955,52.4,"the 105 MHz whole run made again in the same clone: SIGNOFF PASS at all three levels with the release bars; 105 MHz setup +0.104 ns, 28.87 mW"
drc-01-extra-rules-r105,drc,7879.68x1825.74,9.524,0.104,0.00,0.117,-,-,0,not ended,843955,52.4,"the kit's extra rules on the 105 MHz hand-off GDS: first run 7 of 9 decks with 0 markers; second run alone, time-outs doubled: 8 of 9 decks with 0 markers, the LU.c and LU.c1 deck not ended after 5 h 18 min; third run: 7 of 9 decks with 0 markers by 11:23, stopped by the end of its session with the extra0 and LU.c/LU.c1 decks still running; tried again with the sign-off command 1.6d on the GDS rebuilt from the committed files: 8 of 9 decks with 0 markers, the LU.c/LU.c1 deck started first and not ended after 4 h 09 min"
drc-02-extra-rules-base,drc,7879.68x1825.74,11.561,1.430,0.00,0.117,1.160,0.00,0,not ended,843888,52.4,"the kit's extra rules on the base hand-off GDS: three runs stopped or not ended; fourth run alone, time-outs doubled: 8 of 9 decks with 0 markers, the LU.c and LU.c1 deck not ended after 5 h 18 min; fifth run: 7 of 9 decks with 0 markers by 11:24, stopped by the end of its session with the extra0 and LU.c/LU.c1 decks still running; tried again with the sign-off command 1.6d on the GDS rebuilt from the committed files: 8 of 9 decks with 0 markers, the LU.c/LU.c1 deck started first and not ended after 4 h 09 min; seventh run, again with 1.6d on the GDS rebuilt at 19f524f: 8 of 9 decks with 0 markers, the LU.c/LU.c1 deck not ended after 3 h 32 min; eighth run, with 1.6d on the GDS rebuilt at adc7d28: 8 of 9 decks with 0 markers, the LU.c/LU.c1 deck not ended after 4 h 20 min; ninth run, on release 1.3's base GDS: 7 of 9 decks and the own deck with 0 markers by 19:00, the extra0 and LU.c/LU.c1 decks not ended after 41 min when recorded; tenth run, on the GDS rebuilt at c685b5c (release 1.3's DEF): 8 of 9 decks and the own deck with 0 markers, the extra0 deck after 3 h 33 min, the LU.c/LU.c1 deck not ended after 3 h 37 min"
drc-03-latchup-own-deck,drc,7879.68x1825.74,9.524,0.104,0.00,0.117,-,-,0,0,843955,52.4,"the own LU.c and LU.c1 deck, standing in for the kit's deck of the two rules that never ended: 0 LU.c, 0 LU.c1 and 0 macro clearance markers on the 105 MHz and base GDS, 18 minutes a GDS, inside drc-only sign-off runs that passed; on the GDS rebuilt on a replaced machine, 0, 0 and 0 again on the base, 105 MHz and raised GDS (drc of the raised configuration passed, 3031 s)"
signoff-04-rtl-pairing,signoff,7879.68x1825.74,11.561,-,-,-,-,-,-,-,-,-,"rtl check alone on the rebuilt layouts of the three revisions, with the line input's exemption narrowed to the 204 per-flow frame-state flops that the RTL reader names after their arrays and to frame_field: PASS on each, 260 of 29,535 compare points on random cycles"
route-08-mended-take-slew-30,route,7879.68x1825.74,11.561,2.208,0.00,0.133,1.758,0.00,0,0,844139,52.4,"first layout of the mended register-port take, slew margin 30%: sign-off electrical failed one accumulator SRAM address pin at 0.598 ns against 0.595 ns (recorded in release-1.3); not signed off"
release-1.3,signoff,7879.68x1825.74,9.524,0.170,0.00,0.104,1.199,0.00,0,0,844525,52.4,"make -j2 signoff SIGNOFF_OPTIONS=--release from a fresh clone of 72a8d4a: SIGNOFF PASS at all three levels with the release bars (lock not applicable in the clone, passed in the record runs), own checks pass; base setup +1.649 ns with recovery, 105 MHz +0.170 ns, 29.43 mW"
