# txc_top layout settings

set design txc_top
set sdc_file constraints/txc_top.func.sdc
set layout_sdc_file constraints/txc_top.layout.sdc
set macros {fakeram_256x64 fakeregfile_128x64}

# The kit's register file leaves a gap of 0.1 um between its M4 pins and its
# M4 obstruction. Wires into its pins, every third track, then broke the end
# of line spacing to that obstruction at some 400 places that detailed
# routing could not mend. The copy closes the gap, as fakeram_256x64 has it.
set macro_lefs [dict create fakeregfile_128x64 $build_dir/fakeregfile_128x64.lef]
set bank_dir [file dirname $build_dir]/txc_bank
set bank_views [dict create LEF $bank_dir/txc_bank.lef SS $bank_dir/txc_bank.SS.lib \
                    TT $bank_dir/txc_bank.TT.lib FF $bank_dir/txc_bank.FF.lib]

# The layout steps time the banks at SS by their budget view, in which every
# bank port leaves the top exactly its 500 ps. The banks' spare time then
# cannot hide a long path on the top's side. Hold at FF reads the real arcs.
# Both views give the bank's clock insertion as its registers' mean, so that
# the tree balances the banks' registers on the top's (flow/tree_view.py).
# Sign-off uses the real views.
set blocks [list [dict replace $bank_views SS $bank_dir/txc_bank.budget.lib FF $bank_dir/txc_bank.FF.tree.lib]]

# Floorplan
# The die is 1.2 times as wide as high. Its height is two banks, the channel
# between them and a strip of 20 rows above and below for the port logic. The
# spine takes the width that is left.
set aspect 1.2
set core_margin 1.08
set bank_channel 10.8
set port_strip 5.4
set bank_halo 1.0
set macro_halo 2.0
set column_gap 4.0
# 20 M4 tracks, so that the SRAMs' pins stay on their tracks
set sram_gap 0.96
set port_buffer_strip 6.0
set pin_side west

# Routing
# M7 is the only signal layer over the banks. M8 and M9 carry power alone.
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# ECO on the routed database, against the layout tool's extraction, which
# read the routed top's hold 0.2 ps and its setup 7 ps below sign-off's at
# 833 ps (run r20-02)
set eco_setup_margin 10
set eco_hold_margin 8

# Placement
set place_density 0.60
set scan_lanes 8

# Scan
# Each bank chain's length comes from the bank's placed netlist, so that the
# top's flops behind the banks' chains can even out all twenty chains. The
# chains are stitched at placement and no later stage adds a flop, and the
# early flow of the top has no routed bank.
set block_netlist $bank_dir/place.v
set block_chains 4

