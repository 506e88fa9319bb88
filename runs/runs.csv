run,date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
00,2026-12-24,kf_tile,place,,-134.6,-21055,,,,,,m6 on RTL before the registered issue operands
01,2026-12-24,kf_tile,place,e3f0c61,-25.4,-355,-1.8,,,5660.3,51.0,m6; 42581 cells and 1739 taps (area includes taps); SLVT 26.3%
02,2026-12-24,kf_tile,cts (repair stopped),e3f0c61-dirty,-49.1,-14773,,,,,51.0,scan_en timed at 1 GHz into 4787 SE and clock-gate test pins; repair stalled; fix: multicycle 10 from scan_en in the flow
03,2026-12-24,kf_tile,place,e3f0c61-dirty,-11.6,-49.9,-1.8,,,5646.2,50.8,resynthesized after the SDC change; 42483 cells and 1739 taps (area includes taps)
03,2026-12-24,kf_tile,grt,e3f0c61-dirty,3.2,0,14.7,0,,6125,55,4945 hold buffers after the tree and 156 at global route; register clock arrival 243 to 267 ps (slow)
03,2026-12-24,kf_tile,final,e3f0c61-dirty,4.8,0,8.1,0,0,6125,55,sign-off: hold 8.1 ps at FF; router and DRC 0; skew 26 ps; IR 0.92%; 231 pins over the slew limit on constant nets in the multiply-add units
04,2026-12-24,kf_refit,place,before e1be316,-227,,,,,6632,14.4,stand-in 68 x 110 um tile views; scan_en free; +24.2 ps with scan_en held at 0
04,2026-12-24,kf_refit,grt,before e1be316,-212.1,-12400,,0,,6632,14.4,bank-row cut 48% to 71% of derated tracks; every failing path from scan_en
05,2026-12-24,kf_refit,grt,a1dc14a,-180.6,-11540,,4540,,,,routed tile views; die 760.482 x 365.310 um; overflow from scan pins crossing tiles; worst path bank output to tile 0 stub buffer
05,2026-12-24,kf_refit,place (trial repair),87cee20,1.7,0,,,,,,sign-off view of the SDC; -114.4 ps before repair_timing; 14 cells resized
06,2026-12-24,kf_refit,grt,d0718fd+pins,-205.7,-5810,,33,,,,scan pins moved into the channels; overflow 4540 -> 33 (bank row)
06,2026-12-24,kf_refit,place (trial repair),d0718fd+pins,2.7,0,,,,,,sign-off view of the SDC; -137.9 ps before repair_timing
07,2026-12-24,kf_tile,place,064709f-dirty,-2.4,-2.4,-1.8,,,5514.5,51.1,unit constants as kf_mac parameters; select flops folded into age_valid; packed control arrays; 41448 synthesized cells; 41456 cells and 1718 taps (area includes taps); SLVT 24.8%; die 82.512 x 135.000 um
07,2026-12-24,kf_tile,grt (setup margin 5),064709f-dirty,5.0,0,15.0,0,,6002,55.6,-52.6 ps before repair; 163 hold buffers
07,2026-12-24,kf_tile,final (setup margin 5),064709f-dirty,-9.1,-24.6,10.7,0,,6002,55.6,6 endpoints on operand select paths 14 ps slower than at global route; slew 0 pins over; router 0 violations; fix: setup margin 20 ps
07,2026-12-24,kf_tile,grt (setup margin 20),064709f-dirty,20.7,0,15.0,0,,6003,55.6,-31.3 ps before repair; 158 hold buffers
07,2026-12-24,kf_tile,final (setup margin 20),064709f-dirty,3.3,0,11.1,0,0,5952.9,55.1,sign-off fails only clock-pin slew 60.45 ps at TT (3 pins on one leaf of a gated clock); fix: cluster diameter 30 um
07,2026-12-24,kf_tile,grt (cluster diameter 30),064709f-dirty,20.0,0,15.0,0,,6006,55.6,-40.4 ps before repair; 318 resized (302 VT); 156 hold buffers
07,2026-12-24,kf_tile,final (cluster diameter 30),064709f-dirty,8.6,0,9.1,0,0,5955.4,55.6,SIGNOFF PASS; 47005 placed cells; SLVT 22.6%; clock-pin slew 26.8 ps; IR 0.94%; rtl 0 of 5186 unproved
08,2026-12-24,kf_refit,cts (probes),99c6521,,,,,,,,three clock structures on run 07's placement: stock tree 571 ps skew and 9807 hold buffers (limit reached); own LVT trunk 956 ps mean at top registers; own SLVT trunk and H-tree on M6 621 ps at the tiles' registers (estimated)
09,2026-12-24,kf_refit,place,eb60806,-165.8,-3125.5,,,,,,run 07 tile views; die 750.114 x 362.070 um; 12624 scan flip-flops in 16 chains; trial setup repair in the sign-off view +0.1 ps
09,2026-12-24,kf_refit,cts,eb60806,5.4,0,-84.7,,,,,own trunk and H-tree; 7 delay buffers; 11155 hold buffers at a 50% buffer limit (9928 at the default 20% stopped with RSZ-0060)
09,2026-12-24,kf_refit,grt,eb60806,,,,91,,,,clock nets from M4 (from M6 overflowed after 30 rounds); 66 overflows on M4 and 18 on M6; detailed routing not finished in the session
10,2026-12-24,kf_refit,place,88cfed4,-154.5,-1846.1,,,,,,clock entry net names fixed; die 750.114 x 362.070 um; 12624 scan flip-flops in 16 chains
10,2026-12-24,kf_refit,cts,88cfed4,3.5,0,-27.8,,,,,leaf split (157 buffers) and balance (4046 delay buffers) to 612-640 ps; SRAM clocks 25-35 ps ahead of their registers; 14199 hold buffers; placement parasitics
10,2026-12-24,kf_refit,grt,88cfed4,-109.3,-9732.8,-77.7,0,,,,10% reserve on M4-M7; no repair at global route; routed clock 67-133 ps later than its estimate
10,2026-12-24,kf_refit,final,88cfed4,-108.6,-5638.2,-70.2,0,0,,,detailed route 1:56 clean in 7 iterations; 443 pins over the slew limit at SS; sign-off hold -70.2 ps at FF (1544 endpoints); IR 2.73% on VSS; LVS passes
11,2026-12-24,kf_refit,place,6b63596,-187.8,-41748.4,,,,,,RTL of 8f6a435 (merge selects from registers); SRAM grid halo 1 um; candidate port about 200 um from its pins
11,2026-12-24,kf_refit,cts,6b63596,-108.6,,-62.5,,,,,clock estimated as M4; leaf split 213 buffers fed from the leaf; leaf balance 4628 delay buffers to 722-746 ps; 11182 hold buffers; placement parasitics
11,2026-12-24,kf_refit,grt,6b63596,-127.1,-44560.4,-15.0,0,,,,repair on global-route parasitics read back from SPEF: 97 slew buffers; 8141 hold buffers; 17 slew misses left; input paths from candidate_valid and stub_valid bind
11,2026-12-25,kf_refit,final,6b63596,-130.5,-6158.9,-62.7,0,0,,,detailed route 1:59 clean in 7 iterations; sign-off without DRC: setup -130.5 ps (246 endpoints), hold -70.2 ps at FF (296 endpoints), 102 slew pins, IR 1.77% VDD; flat skew 102.7 ps SS
12,2026-12-25,kf_tile,final,,6.0,0,8.6,0,0,5975.1,58.2,first layout: flow of 3d5e2e8 without its fan-out limit; frozen outline (core 81.648 x 125.820 um); sign-off fails slew at FF on one fan-out-59 net (333.3 ps); not kept
12,2026-12-25,kf_tile,place,3d5e2e8,-21.4,,-1.8,,,5493.0,53.5,second layout; flow fan-out limit 32
12,2026-12-25,kf_tile,grt,3d5e2e8,20.6,0,15.0,0,,5972.4,58.1,182 hold buffers
12,2026-12-25,kf_tile,final,3d5e2e8,20.7,0,9.6,0,0,5972.4,58.1,detailed route 20:36 clean; whole sign-off below
13,2026-12-25,kf_refit,place,38177ef,-231.0,-12950.1,,,,,,candidate port register and overwrite check one stage later; stub grant loop binds (177 of 181 endpoints); block 750.114 x 349.110 um
13,2026-12-25,kf_refit,cts,38177ef,-106.0,,-47.0,,,,,SRAM feeds buffered at source; 3577 leaf delay buffers; 10718 hold buffers
13,2026-12-25,kf_refit,grt,38177ef,,,,29,,,,29 overflows over bank 5 (M6 16 M4 8); the flow's incremental route stopped (GRT-0116)
14,2026-12-25,kf_refit,place,a0f93b6,-302.7,-9020.9,,,,,,grant registered per buffer; register placed by the buffer
15,2026-12-25,kf_refit,place,96dee02,-83.7,-7340.3,,,,,,grant from stage-1 bank flags; mask through the OR of the flags binds
16,2026-12-25,kf_refit,place,f633f35,-16.2,-26.3,,,,,,each bank masks the column it granted; 2 endpoints
16,2026-12-25,kf_refit,cts,4f8506e,-46.8,,-49.1,,,,,tiles of run 12; leaf balance 4141 delay buffers to 715.8-746.2 ps; top 726.1 ps and tiles 716.6 ps without a root delay; 11126 hold buffers
16,2026-12-25,kf_refit,grt,99ba58d,-186.6,-1657.6,-69.7,0,,,,thirty congestion rounds (ten left 16 overflows); repair to +5.0/+10.0 ps with 287 slew and 9131 hold buffers; after the second route the clock moved: top registers 707.8-877.0 ps and tile pins 487.7-595.5 ps; 45 slew pins
17,2026-12-25,kf_tile,cts,6fa1647,20.4,0,15.0,,,,,run 12 placement; two SLVT roots at the clock pin; SLVT tree and ICGx2_SL gates; one tree per gate; 4385 hold buffers; latest register 187.1 ps at SS after the tree (placement estimate; run 12 settings 277.9 ps)
17,2026-12-25,kf_tile,grt,6fa1647,21.0,0,15.0,0,,5933,58.0,174 hold buffers; latest register 196.6 ps at SS with the driving cell (run 12: 276.3 ps)
17,2026-12-25,kf_tile,final,6fa1647,22.9,0,6.3,0,0,5885.5,57.8,detailed route 47:05 on 4 threads clean; registers 98.5 to 157.9 ps after the clock pin at SS (run 12: 141.4 to 212.2); view max_clock_tree_path 150.3 ps (202.1); sign-off failed only record (power 16.66 mW against 16.27), then SIGNOFF PASS with --record
18,2026-12-25,kf_refit,cts,63f7e0c,-70.5,,7.5,,,,,trials r17x r17b r18 r18a (run 18 record); regions on pair nets; scan order by leaf took hold buffers 12752 to 6561
18,2026-12-25,kf_refit,grt,63f7e0c,-53.3,,8.5,0,,,,r18a without wide wires: 4 rounds in 1:45; 2x width and spacing on the H-tree did not converge (GRT-0273)
19,2026-12-25,kf_refit,cts,63f7e0c,-49.9,,7.9,,,,,tile of run 17; 171 balance delay buffers; top registers 633.7-744.5 ps; tile registers 666.0 ps; 3493 hold buffers
19,2026-12-25,kf_refit,grt,63f7e0c,-4.9,-9.4,-4.1,0,,,,4 rounds in 1:50; 4053 hold buffers; tile pins 430.7-512.0 ps, top registers 549.3-697.6 ps; clock unchanged by repair
21,2026-12-25,kf_refit,place,3228817,-33.2,-52.9,,,,,71,strap ends 1 um short of the tiles' band-facing edges (273079b); tile of run 17
21,2026-12-25,kf_refit,cts,3228817,-54.9,,9.9,,,,,139 balance delay buffers and 72 gates fed from earlier taps; top registers 638.4-743.9 ps; tile registers 666.7 ps; 3206 hold buffers
21,2026-12-25,kf_refit,grt,3228817,-24.6,,3.4,0,,,,4 rounds in 97 s; balance on the route: 425 delay buffers, tile pins 429.4-487.8 -> 484.7-523.8 ps, top registers 543.0-682.4 -> 606.1-682.4 ps; 1569 hold buffers
21,2026-12-25,kf_refit,route,3228817,-66.0,-1148.2,-41.6,,0,227182.4,,detailed route 44 iterations in 1:47:05 at 10 threads; hold -37.0 ps at SS and -41.6 ps at FF (flow's final report); area with tiles and SRAMs
22,2026-12-25,kf_refit,grt,,-24.2,,5.7,0,,,,run 21's placement; trunk rule at three times the width on M4 and M5; root 201.4 ps; tile pins 459.4-502.1 ps and top registers 582.5-659.7 ps after the balance; 1610 hold buffers; not routed
22,2026-12-25,kf_refit,route,d47c3d7,-63.0,-745.4,-42.6,,0,227182.4,,detailed route 49 iterations in 1:52:07 at 10 threads; hold -36.1 ps at SS and -42.6 ps at FF (flow final report); 170 pins over the slew limit in the flow report (the unloaded region-root clone among them)
22e,2026-12-26,kf_refit,route,022a8ac,-67.1,-399.5,-33.1,,0,,,ECO of run 22 routed from its saved repair at 12 threads: 0 violations after 58 iterations in 1:08:05; trunk M6 and M7 at 96 nm; flow final report
22i,2026-12-26,kf_refit,route,b7c7eab,-47.3,-68.7,-10.6,,0,,,run 22 repaired again by the ECO (clock edits first with branch delay restored; slew sizing; port-register branches kept) and routed at 12 threads: 0 violations in 1:21:04; trunk routed again; flow final report
22ie,2026-12-26,kf_refit,route,a21890e,-30.5,-35.8,1.7,,0,,,second ECO pass on r22i from its own extraction (no clock edits; setup margin 15 ps and hold margin 8 ps): 229 cells and 463 nets changed; 0 violations in 1:10:09 at 12 threads; flow final report
22if,2026-12-26,kf_refit,route,f63a479,-25.8,-25.8,1.7,,0,,,third ECO pass on r22ie with the extraction read again after each repair for nets whose pins are unchanged (3 setup rounds): 28 cells and 53 nets changed; 0 violations in 1:17:43 at 8 threads; flow final report
17,2026-12-26,kf_tile,final (rebuilt),6fa1647 flow,22.9,0,8.8,0,0,5885.5,57.8,t17 rebuilt from run 12's placement at 4 threads after its folders were emptied; every figure equal to run 17's record; --release SIGNOFF PASS 28 checks
22iv,2026-12-26,kf_refit,final (threshold swaps),8473e07,11.3,0,1.7,,,,,r22if with 4 logic cells to SLVT (make top-eco-vt); no cell moved and no wire routed; extraction equal to r22if's but for the cell names; not signed off (r22iw replaces it)
22iw,2026-12-26,kf_refit,signoff,60194e3,11.3,0,1.9,,0,9193.6,,r22if with 6 logic cells to SLVT (make top-eco-vt with 90 ps on the tiles' load_data pins); whole sign-off with --record SIGNOFF PASS 29 checks; flat setup -20.0 ps (scan_in[8] into tile 8 SI in func mode); insertion 734.8 ps; skew 102.3/108.9 ps
24,2026-12-26,kf_refit,signoff,83dd480,11.3,0,1.9,,0,9193.6,,r22iw with the func-mode scan_in exception (constraints/kf_refit_func_scan.sdc, static crossing); whole sign-off with --record SIGNOFF PASS 29 checks; flat setup +9.55 ps and hold +0.42 ps at SS/FF in both modes; insertion 734.8 ps; skew 102.3/108.9 ps
25,2026-12-27,kf_tile,signoff,a939bac,22.9,0,6.3,0,0,5885.5,57.8,make signoff from an empty build folder on a new machine: t17 built afresh (4385 and 174 hold buffers and view latency 150.339 ps as run 17); recorded sign-off SIGNOFF PASS 27 checks with runs/signoff.csv unchanged; --release SIGNOFF PASS 28 checks (commit 21d5259)
25,2026-12-27,kf_refit,route,a939bac,-63.5,-753.2,-41.4,0,0,,,make signoff's block r22 from synthesis: equal to runs 21 and 22 through global route (3206 and 1610 hold buffers); detailed route at 8 threads (run 22: 10) 8 iterations in 2:54:14 with peak 21.5 GB; hold -36.1 ps at SS; not the recorded r22 from here on
25,2026-12-27,kf_refit,route (ECO r22i),9bbfbde,-46.6,-70.9,-10.4,,0,,,make signoff's first ECO pass on its own r22 at 12 threads: 689 new or resized cells and 1383 nets; 0 violations after 9 iterations in 1:43:31; hold worst at FF; flow final report
25,2026-12-27,kf_refit,route (ECO r22ie),9bbfbde,-31.3,-40.2,-7.2,,0,,,second ECO pass at 12 threads: 290 cells and 584 nets; 0 violations in 1:36:03; hold -7.21 ps at FF on scan_in[9] into tile 9 (record +1.7 ps); flow final report
25,2026-12-27,kf_refit,route (ECO r22if),0d09e30,-25.6,-25.6,-7.2,,0,,,third ECO pass at 14 threads: 24 cells and 49 nets; 0 violations after 8 iterations in 1:05:07; its hold repair left scan_in[9] at -5.6 ps in its view (-7.17 ps in the final report); flow final report
25,2026-12-27,kf_refit,final (threshold swaps r22iw),62f589c,10.6,0,3.1,,,,,make signoff's r22if with 7 cells to SLVT for setup and 2 to RVT for hold (input237 on scan_in[9] in two steps; place23314); no cell moved and no wire routed; flow final report; not yet signed off
26,2026-12-27,kf_tile,signoff,d47cedf,22.9,0,6.3,0,0,5885.5,57.8,make signoff started a third time from an empty build folder on another machine: t17 built afresh with run 17's figures (4385 and 174 hold buffers; final setup 22.94 ps); recorded sign-off with the 20-cycle bound over every bench run and the planted step fault: SIGNOFF PASS 28 checks; runs/signoff.csv unchanged
26,2026-12-27,kf_refit,global route,cbe2215,-24.2,-209.1,5.7,,,,,make signoff's block r22 from synthesis again: 3206 and 1610 hold buffers as the second day; all 31 floorplan rules pass on its placement; detailed route's first pass 31041 violations in 1:10:48 at 8 threads as before; stopped in detailed route by the end of the day's work
