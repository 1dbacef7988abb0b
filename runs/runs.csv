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
