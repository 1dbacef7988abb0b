# txc_top floorplan

source flow/common.tcl
source flow/txc_top/setup.tcl

load_stage synth

swap_scan_flops scan_en

# Outline
lassign [master_size txc_bank] bank_width bank_height
set site_width 0.054
set core_height [expr {2 * $bank_height + $bank_channel + 2 * $port_strip}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [snap [expr {$aspect * $die_height}] [expr {4 * $site_width}]]
set core_width [expr {$die_width - 2 * $core_margin}]
set spine_width [expr {$core_width - 2 * $bank_width}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, spine %.3f um" \
    $die_width $die_height $core_width $core_height $spine_width]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set spine_left [expr {$core_left + $bank_width}]
set spine_right [expr {$core_right - $bank_width}]

# Banks
# Two on each side of the spine with their pins toward it. The east pair is
# mirrored about the vertical axis, which keeps the pin order from north to
# south.
set south_row [expr {$core_bottom + $port_strip}]
set north_row [expr {$south_row + $bank_height + $bank_channel}]
set east_column [expr {$core_right - $bank_width}]
foreach {name x y orientation} [list \
        u_bank0 $core_left $north_row R0 \
        u_bank1 $core_left $south_row R0 \
        u_bank2 $east_column $north_row MY \
        u_bank3 $east_column $south_row MY] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Spine SRAMs
# One column against the west side of the spine, pins east into it: the
# descriptor replicas at the south next to the request lanes, the bin store
# above them toward the middle. The gap to the west banks lets their M4 pins
# climb to M5 and M6, which pass over the SRAMs. Each SRAM's lowest pin lies
# 48 nm above its bottom edge, and with the SRAMs abutted the wire into it
# broke the spacing to the SRAM below, so they stand a small gap apart.
set column_left [expr {$spine_left + $column_gap}]
set y $core_bottom
foreach sram [concat [instances_of fakeram_256x64] [instances_of fakeregfile_128x64]] {
    place_macro -macro_name [$sram getName] -location [list $column_left $y] -orientation MY
    set y [expr {$y + double([[$sram getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] + $sram_gap}]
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

# West of the spine, logic is kept out of the channel and the port strips.
# The SRAM column closes M2 and M4 there, so every net from these rows to
# the spine has to climb to M6 at the column, and the first global route
# sent such nets round detours of up to 270 um. Only a strip at the die edge
# stays open for the port buffers. The blockages are soft, because the taps
# and end caps stay in these rows.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set north_bank [[[ord::get_db_block] findInst u_bank0] getBBox]
set south_bank [[[ord::get_db_block] findInst u_bank1] getBBox]
set south_top [expr {double([$south_bank yMax]) / $dbu}]
set south_bottom [expr {double([$south_bank yMin]) / $dbu}]
set north_bottom [expr {double([$north_bank yMin]) / $dbu}]
set north_top [expr {double([$north_bank yMax]) / $dbu}]
create_blockage -region [list [expr {$core_left + $port_buffer_strip}] $south_top $spine_left $north_bottom] -soft
create_blockage -region [list $core_left $core_bottom $spine_left $south_bottom] -soft
create_blockage -region [list $core_left $north_top $spine_left $core_top] -soft

# Power grid
# Rails and M5, M6 straps where the top has cells, M7 straps over the whole
# core that also join the banks' M6 pins, and an M8, M9 mesh for the bumps.
# The via pitches keep V6 and V8 cuts at the spacing that the deck wants.
# The top may drop 2.1% of the supply (14.7 mV). The M9 straps of both rails
# cross under every bump, and M8 under every bump row. M7 over the banks is
# the one path into their M6 supply pins, so it is dense. The bin store
# register files get M5 straps of their own, since the spine's M5 every
# 5.4 um fed them at too few points.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name banks -macro -cells txc_bank -voltage_domains CORE \
    -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# Pins
# Request and response lanes on the south edge and the L2 port on the north
# edge, both within the spine on M5 and M7. Control and scan enter on the west
# edge at the channel between the west banks, on M4 and M6, with the clock
# and reset in the middle of it.
set lane_west [port_names {req0_valid req0_ready req0_data[*] rsp0_valid rsp0_data[*]}]
set lane_east [port_names {rsp1_valid rsp1_data[*] req1_valid req1_ready req1_data[*]}]
set spine_middle [expr {($spine_left + $spine_right) / 2}]
place_edge_pins $lane_west south $spine_left $spine_middle {M5 M7}
place_edge_pins $lane_east south $spine_middle $spine_right {M5 M7}

set l2_ports [port_names {l2_req_valid l2_req_ready l2_req_addr[*] l2_req_id[*] l2_fill_valid l2_fill_id[*] l2_fill_data[*]}]
place_edge_pins $l2_ports north $spine_left $spine_right {M5 M7}

# The channel is taken from the banks as placed, which snap to the M4 tracks
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set channel_low [expr {double([[[[ord::get_db_block] findInst u_bank1] getBBox] yMax]) / $dbu + 0.5}]
set channel_high [expr {double([[[[ord::get_db_block] findInst u_bank0] getBBox] yMin]) / $dbu - 0.5}]
set channel_middle [expr {($channel_low + $channel_high) / 2}]
set control_ports [port_names {ctl_req ctl_we ctl_addr[*] ctl_wdata[*] ctl_ack ctl_rdata[*]}]
set scan_ports [port_names {scan_en scan_in[*] scan_out[*]}]
place_edge_pins $control_ports west $channel_low [expr {$channel_middle - 0.4}] {M4 M6}
place_edge_pins {clk rst_n} west [expr {$channel_middle - 0.4}] [expr {$channel_middle + 0.4}] {M4 M6}
place_edge_pins $scan_ports west [expr {$channel_middle + 0.4}] $channel_high {M4 M6}

save_stage floorplan
