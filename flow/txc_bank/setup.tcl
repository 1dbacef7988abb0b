# txc_bank layout settings

set design txc_bank
set sdc_file constraints/txc_bank.func.sdc
set macros {fakeram7_64x28 fakeram_256x128}
set blocks {}

# Floorplan
# The core is release 1.3's (flow/txc_bank/floorplan.tcl), which was sized for
# 45% at the floorplan so that port buffers, repair and the clock tree bring
# the routed bank to the 52% partition target. The margin of 1.08 um is 20
# sites and 4 rows.
set core_margin 1.08
set macro_halo 2.0
set data_channel 12.0
set tag_pin_room 8.0
set pin_side east

# Routing
# M1 is left to the cells' own pins. The supply pins are on M6.
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# Placement
set place_density 0.72
set scan_lanes 8

# Routing stages
# Over the data SRAMs only M5 and M6 are free, and M6 is the one horizontal
# layer there, with a sixth of its tracks under the supply straps. M5 and M6
# carry no cell pins, so they keep more of their capacity than M2 to M4.
set route_adjustments {M2-M4 0.25 M5-M6 0.10}
set route_setup_margin 10
set route_hold_margin 8
set eco_setup_margin 10
set eco_hold_margin 8
