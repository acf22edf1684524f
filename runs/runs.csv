run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
r01,global placement (stopped),,,,,,
r02,detailed placement,-412.1,-25643.0,10.1,0.099,,5647
r03,detailed placement,-95.5,-4324.7,16.6,0.100,,5388
r04,detailed placement,-140.9,-3916.0,16.6,0.099,,5405
r04.2,detailed placement,-127.7,-3172.8,16.6,0.099,,5407
r04.3,detailed placement,-86.2,-3430.3,16.6,0.099,,5395
r05,detailed placement,-164.8,-4839.9,16.6,0.100,,5406
r05.2,detailed placement,-120.3,-3492.8,16.6,0.099,,5409
r05.3,detailed placement,-78.2,-2876.9,16.6,0.099,,5397
r06,detailed placement,-50.3,-256.1,16.6,0.100,,6730
r07,detailed placement,27.3,0.0,-2.4,0.100,,6881
r08,clock tree,3.9,0.0,3.5,,,
r09,detailed route (stopped),11.6,0.0,-53.6,0,302,
r10,final (GDS),-8.3,-207.1,5.3,0,0,8346
r11,final (GDS),-12.1,-44.4,6.5,0,0,8531
r12,final (GDS),-10.9,-22.3,9.4,0,0,8625
r13,detailed placement,0.2,0.0,-2.4,0.099,,6904
r14,detailed placement,-19.0,-45.9,-2.4,0.094,,6922
signoff_r12,sign-off (functional case),-2682.9,-39470.0,-65.7,,0,8448
r15,final (GDS),-2.7,-55.8,6.9,0,0,
r16,final (GDS),-1.1,-1.1,-9.5,0,0,7828
r17,global route,-177.7,-1389.2,3.7,0,,
r18,final (GDS),-0.5,-3.4,4.6,0,0,7810
r18.2,final (GDS),3.7,0.0,1.9,0,0,7757
r19,final (GDS),-1.7,-2.9,-2.5,0,0,7767
signoff_r18,sign-off (functional case; slack not reported),,,,,,
r20,final (GDS),-19.4,-229.2,-4.9,0,0,7783
r21,final (GDS),-8.8,-25.6,2.6,0,0,7833
r22,final (GDS),1.7,0.0,3.1,0,0,7835
signoff_r22,sign-off (functional case),4.9,0.0,7.8,,0,7657
signoff_release,sign-off (both IR cases),4.9,0.0,7.8,,0,7657
limits_r22,sign-off goals (r22 under revised limits),,,,,,7657
r22_fp,detailed placement (macro sizes from masters; DEF equal to r22),,,,,,
scan_clk2,scan simulation (routed r22 with shift_clk2 buffer inverted; fails as it must),,,,,,
views_readback,timing views against flat timing (r22 SS/FF),,,,,,
signoff_rel10,sign-off release 1.0 (both IR cases),4.9,0.0,7.8,,0,7657
r22_eco1 (first),ECO final (GDS; gated flops lost their gate in the rebalance),4.1,0.0,4.0,0,0,
r22_eco1 (loads only),ECO repair (placement at loads alone),-13.2,,0.3,0,0,
r22_eco1 (held repair),ECO final (GDS; escaped names missing),0.3,0.0,3.6,0,0,
r22_eco1,ECO final (GDS),0.0,0.0,3.7,0,0,
signoff_eco1,sign-off of r22_eco1 (both IR cases; shift rerun after a rebuild),3.3,0.0,2.6,,0,7693
signoff_rel11,release sign-off of r22 and r22_eco1 (both IR cases; clean checkout of d959a16),3.3,0.0,2.6,,0,7693
r22_eco2 (first geometry),ECO 2 grid stage (stopped: router check names two nets),,,,,2,
r22_eco2,ECO 2 final (GDS),0.0,0.0,3.7,0,0,
signoff_eco2,sign-off of r22_eco2 (both IR cases; lock not compared outside the shared tree),3.3,0.0,2.6,,0,7693
signoff_rel12,release sign-off of r22_eco2 (both IR cases; clean checkout of baed2fd),3.3,0.0,2.6,,0,7693
g1,final (GDS; 1.3 GHz grade),-12.1,-329.7,-5.9,0,0,
g2,final (GDS; key clock leaves moved),-14.5,-284.7,-9.5,0,0,7822
g3,final (GDS; SLVT key pads, one hold pass),0.0,0.0,-7.7,0,0,7848
g4,final (GDS; SLVT key pad chains),0.6,0.0,4.4,0,0,7863
signoff_g4,sign-off of g4 (both IR cases; functional and shift recorded),2.7,0.0,6.9,,0,7686
signoff_rel20,release sign-off of g4 and r22_eco2 (both IR cases; clean checkout of 2e84887; grade's switch check fails),2.7,0.0,6.9,,0,7686
g6,final (GDS; minimum delay on the write clock switch's crossing),-0.0,-0.0,4.4,0,0,
signoff_g6,sign-off of g6 (functional case; stopped after electrical failed on one slew pin),,,,,,
g7,final (GDS; g6 with slew repair after route repair),-0.0,-0.0,4.4,0,0,
signoff_g7,sign-off of g7 (both IR cases; functional and shift recorded),1.7,0.0,7.9,,0,7700
signoff_rel20b,release sign-off of g7 and r22_eco2 (both IR cases; clean checkout of b684092; grade's RTL switch check fails),1.7,0.0,7.9,,0,7700
g8,final (GDS; patched write clock switch; SRAM setup derate in the flow; rebuilt from committed files with the same figures; scan record followed),0.1,0.0,3.6,0,0,
signoff_g8,sign-off of g8 (both IR cases; functional and shift recorded),2.6,0.0,8.5,,0,7722
eco2_slack,timing-only sign-off run of r22_eco2 (arrivals and port slack for the integration notes),3.3,0.0,2.6,,,
signoff_rel21,release sign-off of g8 and r22_eco2 (both IR cases; clean checkout of 66c0d48; every own check passes; make status 0),2.6,0.0,8.5,,0,7722
r22_eco3 (first form),ECO 3 final (GDS; the FIFO reset cleared the flag; replaced after the review),0.0,0.0,3.7,0,0,
g8_eco3 (first form),ECO 3 final (GDS; the FIFO reset cleared the flag; replaced after the review),0.1,0.0,3.6,0,0,
r22_eco3,ECO 3 final (GDS; a ring reset clears the flag only while the core is busy),0.0,0.0,3.7,0,0,
g8_eco3,ECO 3 final (GDS; a ring reset clears the flag only while the core is busy),0.1,0.0,3.6,0,0,
pre_eco3,sign-off of r22_eco3 without the function group (every check run passes; goals lack the bench's figures),3.3,0.0,2.6,,0,7693
pre_grade_eco3,sign-off of g8_eco3 without the function group (every check run passes; goals lack the bench's figures),2.6,0.0,8.5,,0,7722
signoff_eco3,sign-off of r22_eco3 (both IR cases; functional and shift recorded),3.3,0.0,2.6,,0,7693
signoff_g8_eco3,sign-off of g8_eco3 (both IR cases; functional and shift recorded),2.6,0.0,8.5,,0,7722
signoff_rel13,release sign-off of r22_eco3 and g8_eco3 (both IR cases; clean checkout of 7071fa3; every own check passes; make status 0),3.3,0.0,2.6,,0,7693
ring_hop,ring hop check (sources of 1.0; 1.3; 2.2) and the faults check with a ring node that ignores bit 31 of the count (caught on all six sign-off configurations),,,,,,
signoff_rel13b,release sign-off of r22_eco3 and g8_eco3 with the ring hop fault (both IR cases; clean checkout of 3b9a245; faults 1 of 1; every own check passes; make status 0),3.3,0.0,2.6,,0,7693
