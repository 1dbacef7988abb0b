# Synthesis of one level with gatesyn, run from the project root:
#   gatesyn tools/gatesyn_synth.tcl TOP OUT_DIR SDC BLACKBOXES SOURCES..
# BLACKBOXES is a Tcl list (empty or a hardened partition such as txc_bank).

lassign $argv top out_dir sdc blackboxes
set sources [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Libraries
# Slow corner only. RVT and LVT come first, then SLVT, which may make up at
# most 32% of the cells in the end. The macros' views come last because the
# first file sets the units (ps, fF).
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
}

# Cells
# Flops are held to DFFHQNx1..3, whose scan twins SDFHx1..3 the layout swaps
# in. DFFHQx4 has no such twin. Scan flops and clock gates come from the RTL or
# the layout only, and the thin x1p and xp cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Each tied output gets a tie cell of its own, so that the layout can hang
# the scan outputs on their chains by removing that cell
set_tie_cells -per_port

# Registers
# Registers keep their names, polarity and number, so that the layout, the scan
# chains and the equivalence check all see the RTL's registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set read_options [list -top $top]
foreach box $blackboxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# Results
report_results
report_results > $out_dir/synth.results.rpt
report_cell_usage -flat > $out_dir/synth.cells.rpt
report_estimate > $out_dir/synth.estimate.rpt
report_checks -path_count 5 > $out_dir/synth.checks.rpt
write_register_record $out_dir/synth.registers.tsv
write_netlist $out_dir/synth.v
