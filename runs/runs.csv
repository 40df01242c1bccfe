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
