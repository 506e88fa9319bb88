run,stage,commit,setup_ps,hold_ps,signal_slew_pins,clock_pin_slew_ps,port_skew_ps,ir_vdd_pct,ir_vss_pct,equiv,rtl,insertion_ps,skew_ps,flat_setup_ps,flat_hold_ps,drc,hold_buffers,note
10,signoff,88cfed4,-108.6,-70.2,443,130.1,63.3,1.81,2.73,open,open,728.6,122.1,-108.6,-99.7,pass (563 windows),14199,RTL before the freeze; sign-off with DRC
11,signoff,6b63596,-130.5,-70.2,102,80.0,72.8,1.77,1.58,open,open,738.9,102.7,-130.5,-44.9,not run,19323,frozen RTL; hold buffers 11182 after the tree and 8141 at global route
16,grt,99ba58d,-186.6,-69.7,45,,,,,,,,,,,not routed,20257,RTL f633f35; hold buffers 11126 after the tree and 9131 at global route; after the second global route the clock moved (top registers 707.8 to 877.0 ps)
19,grt,63f7e0c,-4.9,-4.1,4,,,,,,,,,,,not routed,7546,tile of run 17; 3493 hold buffers after the tree and 4053 at global route; tile pins 430.7 to 512.0 ps and top registers 549.3 to 697.6 ps at global route
21,signoff,3228817,-66.0,-41.6,164,84.0,pass,1.16,1.27,pass,pass,706.8,110.0,-67.4,-41.6,fail: 12 markers M4.W.3 and M5.W.3 on the trunk (532 windows),4775,RTL of spec 8.8 and tile of run 17; clock balanced again on the global route (425 delay buffers); 3206 hold buffers after the tree and 1569 at global route; ECO stage not finished
22,signoff,d47c3d7,-63.0,-42.6,170,83.9,pass,1.16,1.27,pass,pass,,,,,open: 4 markers M6.W.3 on the trunk (532 windows),,run 21 placement; trunk three times the width on M4 and M5; sign-off run without --record; ECO routes r22e and r22f stopped (DRT-1231)
22e,signoff,022a8ac,-67.1,-33.1,25,54.2,59.9,1.16,1.27,pass,pass,,,,,open: 132 M4.AUX.3 and 2 M5.AUX.3 beside the trunk and M6.W.3 gone (532 windows); lvs 3 shorts of trunk nets,54,run 22 ECO routed from its saved repair; clock edits after the repair moved region north 4 46 ps; recorded; SIGNOFF FAIL
22i,signoff,b7c7eab,-47.3,-10.6,10,pass,pass,1.16,1.27,pass,pass,738.4,102.1,-49.0,-10.6,not run,39,run 22 repaired again (clock edits first with branch delay restored; slew sizing; port-register branches kept; trunk routed again); sign-off without DRC bench coverage and mutants: lvs and routing pass; hold -5.5 ps at TT
22ie,signoff,a21890e,-30.5,2.0,2,pass,pass,1.16,1.27,pass,pass,,,,,pass (0 judged markers in 532 windows; failed only on the pending row that r22i had made stale),167,second ECO pass on r22i from its own extraction; recorded; SIGNOFF FAIL with 26 checks passed; hold buffers are those the pass put in
22if,signoff,f63a479,-25.8,1.9,0,pass,pass,1.16,1.27,pass,pass,734.8,102.3,-27.5,0.4,pass (0 judged markers in 532 windows),12,third ECO pass on r22ie with the extraction read again between repairs; recorded; SIGNOFF OPEN with 28 checks passed and slack open (one setup endpoint); hold buffers are those the pass put in
22iw,signoff,60194e3,11.3,1.9,0,54.0,38.3,1.16,1.27,pass,pass,734.8,102.3,-20.0,0.4,pass (0 judged markers in 532 windows),0,r22if with six logic cells swapped to SLVT (no cell moved and no wire routed); recorded; SIGNOFF PASS with 29 checks; flat setup miss is scan_in[8] into tile 8 SI in func mode
24,signoff,83dd480,11.3,1.9,0,54.0,38.3,1.16,1.27,pass,pass,734.8,102.3,9.55,0.42,pass (0 judged markers in 532 windows),0,r22iw (layout unchanged) with scan_in cut in func mode and proved by make check-scan-in-func; recorded; SIGNOFF PASS with 29 checks; flat timing met
