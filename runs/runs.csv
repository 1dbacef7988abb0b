run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
top-00,2026-12-22,txc_top,grt,-169.0,-268.0,-8.0,3,,6486,flow as handed over: spine logic in the west channel; detours round the SRAM column
top-01,2026-12-22,txc_top,grt,-7.8,-20.7,0.7,1,,,soft blockages over the west channel and port strips; one track short at u_bank2 clock pin
top-02,2026-12-22,txc_top,grt,-1.9,-1.9,0.1,0,,6565,plain rule into bank clock pins; estimate inside incremental session; tree evened on routes
top-03,2026-12-22,txc_top,route,23.1,0.0,6.4,0,7,6561,register file LEF copy with M4 obstruction to the pins; 5 markers left at SRAM joints
top-04,2026-12-22,txc_top,final,27.6,0.0,7.1,0,0,5520,SRAM column gaps; bank clock buffers dropped; route retried with a second seed; RTL at 7378 registers
bank-01,2026-12-22,txc_bank,grt,,,,979,,,all of M2 to M6 derated by a quarter; overflow above the data SRAMs
bank-02,2026-12-22,txc_bank,route,27.1,0.0,8.2,0,0,,tag SRAM rows 0.48 um apart; 5 M4 markers before
bank-04,2026-12-22,txc_bank,final,29.4,0.0,10.3,0,0,,M5 straps every 1.35 um and over the tag SRAMs every 0.48 um; IR drop 1.38% to 0.35%
bank-05,2026-12-22,txc_bank,signoff,21.1,0.0,10.7,0,0,2476,whole sign-off passes (27 checks); sign-off figures with SS and FF in sessions of their own
top-06,2026-12-22,txc_top,final,37.0,0.0,5.9,0,0,5636,signal wires from M2 up after DRC V0.M1.AUX.3 at two OR2x2 pins; bank GDS inside the top's
top-07,2026-12-22,txc_top,signoff,34.8,0.0,7.6,0,0,5639,M7 straps every 2.7 um and M8 6.4 um and M9 12.5 um; static drop 1.82%; sign-off fails rtl (tool) and gatesim (assertions at start)
bank-06,2026-12-22,txc_bank,signoff,21.1,0.0,10.7,0,0,2476,same layout; RTL assertions wait out the first 4 ns (identical netlist); SIGNOFF PASS
top-08,2026-12-22,txc_top,signoff,34.8,0.0,7.6,0,0,5639,same layout as top-07; SIGNOFF OPEN with 28 checks passed and rtl pending (fault of the command)
top-09,2026-12-22,txc_top,final,27.2,0.0,-0.6,0,0,,trial: fill data register per bank pair and a 520 ps bound in the layout steps; u_bank3 fill top side 547 ps and flat hold -6.8 ps at FF; not kept
rtl-01,2026-12-22,txc_top,signoff,,,,,,,rtl check alone on the routed top of the current RTL; stage arrays of txc_route count down (identical netlist); rtl passes
bank-07,2026-12-22,txc_bank,signoff,31.0,0.0,11.1,0,0,2483,core sized for 45%: routed 52.0% and 11328 um2; every check passes but record (figures moved with the outline)
top-10,2026-12-22,txc_top,final,,,,,,,16 bins and the south fill stage; real bank views in the layout steps; fill_data top side 563 and 645 ps against 533; flat hold -3.7 ps at FF
top-12,2026-12-22,txc_top,final,,,,,,,bank budget view at SS in the layout steps and -15 ps input hold margin; flat timing meets every budget (worst top side 477.6 ps; flat hold +6.7 ps)
top-14,2026-12-22,txc_top,final,,,,,,,top flops shared over all twenty chains behind the bank chains; chains of 970 and 971 flops
top-15,2026-12-22,txc_top,signoff,,,,0,0,,first whole run at 16 bins: structure (two drivers on scan_out[15:0]) and electrical (scan_en slew 329 ps) fail
bank-08,2026-12-22,txc_bank,signoff,31.0,0.0,11.1,0,0,2483,same layout as bank-07 with --record; SIGNOFF PASS with 28 checks
top-16,2026-12-22,txc_top,signoff,38.2,0.0,7.8,0,0,7151,bank scan links renamed; repair at global route on route estimates; SIGNOFF PASS with 29 checks
checks-03,2026-12-22,txc_top,final,34.3,0.0,7.8,,,,flat timing figures; every own check on the layouts of top-16 and bank-08 passes; flat worst top side 471.9 ps; idle ratio 6.2% at SS
rel-1.0,2026-12-22,both,signoff,38.2,0.0,7.8,0,0,7151,make signoff from a clean checkout of 1b17319: SIGNOFF PASS at both levels and every own check passes; then --release PASS at both levels; layouts identical to bank-08 and top-16
top-17,2026-12-23,txc_top,grt,24.5,0.0,10.1,0,,,crosstalk cures off and delay cells free for hold repair: 8024 added buffers (hold 4315; slew and load 137; timing 3572) against 19695
top-18,2026-12-23,txc_top,grt,48.7,0.0,9.7,0,,,input hold margin 0: 7814 added buffers; banks' registers 22 to 27 ps ahead of the top's mean at SS
top-19,2026-12-23,txc_top,grt,46.0,0.0,9.8,0,,,22 ps latency on the bank pins built as skew: 1270 clock buffers and 5801 hold buffers; not kept
top-20,2026-12-23,txc_top,grt,13.9,0.0,9.7,0,,,mean-insertion bank views: 7394 added buffers; banks' registers 7 to 10 ps ahead at SS on global routes
top-21,2026-12-23,txc_top,grt,33.7,0.0,5.0,0,,,scan chains ordered by clock leaf: links between leaves 3854 to 623; 6021 added buffers
top-22,2026-12-23,txc_top,signoff,43.9,0.0,7.4,0,,5913,routed trial (slack and electrical only): 6216 added buffers; flat timing; power TT 43.331 mW SS 35.287 mW
top-23,2026-12-23,txc_top,final,65.8,0.0,9.4,0,,5868,724 port registers clocked 20 ps early: 1939 hold buffers (port to D 893); top registers spread 33.9 ps at SS; not kept
top-24,2026-12-23,txc_top,signoff,42.9,0.0,10.1,0,,5920,recover_power at global route: TT 43.325 mW SS 35.251 mW; not kept
top-25,2026-12-23,txc_top,signoff,66.1,0.0,8.7,0,,,clock tree of BUFx4 and BUFx6f: 739 clock buffers; TT 43.323 mW; five HB1xp67 over the slew limit; not kept
top-26,2026-12-23,txc_top,final,37.6,0.0,10.6,0,,5939,clock power placement: TT 43.527 mW SS 35.458 mW; not kept
top-27,2026-12-23,txc_top,signoff,62.6,0.0,2.6,0,0,5922,clean checkout of fdd3016: every check passes but record; hold at FF +2.6 ps at ctl_wdata[2]
top-28,2026-12-23,txc_top,signoff,47.4,0.0,10.6,0,,5913,hold repair aimed at 8 ps (slack and electrical): 6268 added buffers
rel-1.1,2026-12-23,both,signoff,47.4,0.0,10.6,0,0,5913,make signoff from a clean checkout of 4cff09c: SIGNOFF PASS at both levels and every own check passes; then --release PASS at both levels; top layout identical to top-28
eco-01,2026-12-23,txc_top,eco final,34.6,0.0,10.9,,0,,first patch of the flush cause counters on top-28: new registers on their nearest leaves; scan enable slew misses on start nets (record eco-01)
eco-04,2026-12-23,txc_top,eco final,27.5,0.0,8.9,,0,,leaves with many new registers hand them to copies of the leaf driver; top skew 33.3 ps
eco-09,2026-12-23,txc_top,eco final,-73.3,,7.3,,46,,feed buffers from start nets and scan runs with all registers on leaves; cells at the mean of their pins
eco-11,2026-12-23,txc_top,eco final,40.6,0.0,9.7,,0,,global placement of the new cells alone with the start and feed buffers locked
eco-14,2026-12-23,txc_top,eco final,40.8,0.0,12.1,,0,,a leaf keeps 12 of more than 16 new registers; second repair round on extracted wires; top skew 29.2 ps
eco-17,2026-12-23,txc_top,eco final,50.3,0.0,12.1,,0,,feed buffers held through repair; new paths repaired to 50 ps
eco-19,2026-12-23,txc_top,eco final,51.8,0.0,10.6,,0,,spare flip-flops on leaves and chains; slew repair in the second round
eco-20,2026-12-23,txc_top,signoff,59.4,0.0,10.4,0,0,6150,SIGNOFF PASS txc_top_eco with --record: frozen check 2101 added 34 removed 0 moved 0 resized; goals met
rel-1.2,2026-12-23,both,signoff,59.4,0.0,10.4,0,0,6150,make signoff from a clean checkout of c8916e0 (61 min): SIGNOFF PASS at txc_bank and txc_top_eco and every own check passes; then --release PASS at both levels; base top identical to top-28 and ECO top to eco-20
r13-01,2026-12-23,txc_top,metal final,51.2,0.0,10.6,,0,,metal-only patch on seven spares; every touched net routed again on M2-M4 with other nets held; seven nets lose their M5-M7 wires
r13-02,2026-12-23,txc_top,metal route,,,,,6,,nets of equal function kept on M4 and below; nets that only lose pins trimmed; six violations at trimmed ends
r13-03,2026-12-23,txc_top,metal final,51.5,0.0,10.6,,0,,only the net with wires above M4 trimmed; 23 nets changed on M1-M4 (+125.5 um); frozen with base layers and layers above M4 passes
r13-04,2026-12-23,txc_top,metal final,51.6,0.0,10.6,,0,,as r13-03 with the nearest reset copy among equal nets and the ID tie on a spare tie cell; 22 nets changed on M1-M4 (+120.2 um); new paths +84.9/+79.0 ps
r13-05,2026-12-23,txc_top,signoff,59.4,0.0,10.4,0,0,6150,SIGNOFF PASS txc_top_r13 with --record: frozen with base layers and layers above M4 kept; 0 added removed moved resized; 22 nets rerouted; goals met
rel-1.3a,2026-12-23,both,signoff,59.4,0.0,10.4,0,0,6150,make signoff from a clean checkout of 2f3e304: bank PASS; top FAIL as make signoff built neither the patched sources nor their resynthesis (design bench size equiv found no files)
rel-1.3,2026-12-23,both,signoff,59.4,0.0,10.4,0,0,6150,make signoff SIGNOFF_FLAGS=--release from a clean checkout of 032fd17 (57 min): SIGNOFF PASS with the release bars at txc_bank and txc_top_r13 and every own check passes; release 1.1 and 1.2 tops match their checksums
r13-06,2026-12-23,txc_top,bench,,,,,,,make probes on release 1.3's bench (patches 01-04): one more lane stage fails smoke's declared phases (7-edge depth); one more response stage passes; the lost timeout event fails
r13-07,2026-12-23,txc_top,bench,,,,,,,bench patch 05 with the testbench review's fixes: both probes pass 11 of 11 (latency 10 and 11 cycles); lost event fails in 9 runs; function checks pass at both levels; top draws 29/27/26/28 of 30 and bank 30 of 30 each
r13-08,2026-12-24,both,signoff,59.4,0.0,10.4,0,0,6150,bench patch 05 with random phases 5 and 6 and rsp 3 and 4 rebuilt and reads across 2^16 in split and miss 4: top draws 29/27/26/29 of 30 (seed 4 #6 and #95 killed); sequential proofs of seed 2 #23 and seed 3 #22; make signoff --release from a clean clone of 199f44e: SIGNOFF PASS at both levels and every own check passes
r13-09,2026-12-24,txc_top,bench,,,,,,,fragment count runs of every unit from the split unit to the tracker (split and tracker / bins and flush / routes / bank / credit rules / response unit) prove the release rule of the tracker runs: seed 2 #0 and seed 4 #27 proved equal at the ports from the first reset; every bad input fails; function checks pass at both levels on the unchanged bench
r20-01,2026-12-24,both,place,36.4,0.0,,,,,release 1.3's RTL placed at 833 ps: bank +36.4 ps and top +49.1 ps; every path class meets 833 ps so no RTL change
r20-02,2026-12-24,both,signoff,23.1,0.0,7.8,0,0,,routed at 833 ps with the bank in release 1.3's outline and 399 top spares: bank +23.1/+7.8 ps and top +48.6/+10.9 ps in sign-off; flat +42.3/+10.6 ps; top ECO stage passes the routed top on unchanged
r20-03,2026-12-24,both,crosstalk,-317.1,,-37.2,,,,coupling model of the layout tool: bank -157.5/-37.2 ps and top -317.1/-34.5 ps; coupling-aware trial missed 833 ps quiet at the top and was dropped
r20-04,2026-12-24,txc_top,rebuild,,,,,,,release 1.3's top rebuilt twice from 032fd17: checksums of 1.1 and 1.2 pass and both builds agree byte for byte (releases/release-1.3.md5)
rel-2.0,2026-12-24,both,signoff,48.6,0.0,10.9,0,0,67130,make signoff SIGNOFF_FLAGS=--release from a clean clone of d0f0b01 (70 min): SIGNOFF PASS at txc_bank_1200 and txc_top_1200 and every own check passes; routed DEFs equal to r20-02
r21-01,2026-12-24,both,signoff,23.1,0.0,7.8,0,0,67130,lanes take turns for the last free bin and tracker entry; top laid out anew (ECO stage added 625 hold buffers): bank +23.1/+7.8 ps and top +46.2/+10.9 ps in sign-off with --release; flat +42.3/+10.6 ps; every own check passes
rel-2.1,2026-12-24,both,signoff,46.2,0.0,10.9,0,0,67130,make signoff SIGNOFF_FLAGS=--release on a clean clone laid out at e97acc5 (68 min) and signed off at 41e3b18 (82 min): SIGNOFF PASS at txc_bank_1200 and txc_top_1200 and every own check passes; routed DEFs equal to r21-01
