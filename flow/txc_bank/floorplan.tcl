# txc_bank floorplan

source flow/common.tcl
source flow/txc_bank/setup.tcl

load_stage synth

swap_scan_flops scan_en

# Outline
# Release 1.3's core, 104.328 x 104.220 um, so that the bank and the top drop
# into its place. It is about square, sized from the cell area after the scan
# swap, the taps (about 2%) and the macros, and it must be no lower than the
# data SRAMs over the tag block nor narrower than the SRAM row and the flush
# input strip, which is checked here.
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_64x28] tag_width tag_height
set cells_with_taps [expr {[cell_area] * 1.02}]
set tag_gap 0.48
set least_height [expr {$data_height + 2 * $tag_height + $tag_gap + 3 * $macro_halo}]
set least_width [expr {4 * $data_width + 2 * $data_channel + $macro_halo + $tag_pin_room}]
set core_width 104.328
set core_height 104.220
if {$core_width < $least_width || $core_height < $least_height} {
    error "floorplan: core $core_width x $core_height um is below the macros' floor $least_width x $least_height um"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, %.1f%% of the core outside the macros, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cells_with_taps [expr {100.0 * $cells_with_taps / ($core_width * $core_height - [cell_area macros])}] \
    $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

# Data SRAMs
# A row against the west (outer) edge and the north edge. They face each other
# in pairs, pins into two shared channels that open south toward the filter:
# MY | channel | R0 MY | channel | R0. The macros snap to the M4 tracks, so
# the row stands one track below the core's top.
set data_srams [instances_of fakeram_256x128]
set x $core_left
set y [expr {$core_top - $data_height - 0.048}]
foreach sram $data_srams orientation {MY R0 MY R0} gap [list $data_channel 0 $data_channel 0] {
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + $data_width + $gap}]
}

# Tag SRAMs
# A block of two by two in the south-east, next to the flush input. The two
# columns stand back to back, the east one with its pins toward the input
# queue and the pins, the west one toward the compare logic and the filter.
# The rows stand ten M4 tracks apart (tag_gap): abutted, the upper row's
# lowest read pin lies 48 nm from the lower row's obstruction, under the
# 72 nm that wide M4 needs, and the router cannot reach it cleanly.
set tag_srams [instances_of fakeram7_64x28]
set east_column [expr {$core_right - $tag_pin_room - $tag_width}]
set west_column [expr {$east_column - $tag_width}]
set y [expr {$core_bottom + $macro_halo}]
foreach sram $tag_srams x [list $west_column $east_column $west_column $east_column] \
        orientation {R0 MY R0 MY} row {0 0 1 1} {
    place_macro -macro_name [$sram getName] -location [list $x [expr {$y + $row * ($tag_height + $tag_gap)}]] \
        -orientation $orientation
}

# Macros stay where they are
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep-outs and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
# M1 and M2 rails, M5 straps every 1.35 um (5 rows) and M6 straps every 2.7 um
# (10 rows). The M5 straps cross the SRAMs' M4 supply pins and join them. The
# M6 straps are the bank's pins.
# The bank may drop 0.4% of the supply (2.8 mV). A tag SRAM draws 3.2 mW from
# eight 96 nm M4 stripes, and each M5 strap reaches a stripe through one via
# of two cuts, so the drop there follows the number of straps over the SRAM.
# Straps every 5.4 um give 1.4% there and every 1.35 um 0.5%, so the tag
# SRAMs have their own straps every 0.48 um (0.35%).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Data SRAMs
set sram_halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name data_srams -macro -cells fakeram_256x128 -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid data_srams -layers {M4 M5}

# Tag SRAMs
define_pdn_grid -name tag_srams -macro -cells fakeram7_64x28 -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid tag_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.48 -offset 0.1
add_pdn_connect -grid tag_srams -layers {M4 M5}
add_pdn_connect -grid tag_srams -layers {M5 M6}
pdngen

# Pins
# All on the east edge, which faces the spine, alternating between M4 and M6.
# From north to south come the fill bus and miss request, then clock, reset,
# control and scan, then the flush input and the response. The top mirrors
# the east banks about the vertical axis, which keeps this order. The three
# stretches of the edge follow the pin counts (542, 13 and 183).
set north [port_names {fill_valid fill_data[*] miss_valid miss_line[*]}]
set middle [port_names {clk rst_n inval_req inval_done busy scan_en scan_in[*] scan_out[*]}]
set south [port_names {flush_valid flush_line[*] flush_entry[*] flush_credit rsp_credit rsp_valid rsp_data[*]}]

set middle_low [expr {$core_bottom + 0.36 * $core_height}]
set middle_high [expr {$core_bottom + 0.42 * $core_height}]
place_edge_pins $south east $core_bottom $middle_low {M4 M6}
place_edge_pins $middle east $middle_low $middle_high {M4 M6}
place_edge_pins $north east $middle_high $core_top {M4 M6}

save_stage floorplan
