# Procedures shared by both levels of the layout flow

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Views
proc read_lefs {macros blocks} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        # A level may set macro_lefs to a dictionary of run-time LEF copies
        if {[info exists ::macro_lefs] && [dict exists $::macro_lefs $macro]} {
            read_lef [dict get $::macro_lefs $macro]
        } else {
            read_lef $platform_dir/lef/$macro.lef
        }
    }
    foreach block $blocks {
        read_lef [dict get $block LEF]
    }
}

# Standard cells come before the macros, because the first Liberty file sets
# the units (ps and fF). The SRAMs have only a typical view, which serves
# every corner.
proc read_libs {macros blocks {corners SS}} {
    global platform_dir
    set lib_dir $platform_dir/lib/NLDM
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files {}
        foreach vt {RVT LVT SLVT} {
            lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        foreach macro $macros {
            lappend files $lib_dir/$macro.lib
        }
        foreach block $blocks {
            lappend files [dict get $block $corner]
        }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# The database of an earlier stage, with its constraints and wire values.
# Repair keeps to the cells that synthesis may use, apart from the scan flops
# and clock gates.
proc load_stage {stage {corners SS}} {
    global build_dir macros blocks
    read_libs $macros $blocks $corners
    read_db $build_dir/$stage.odb
    read_constraints
    set_wire_values
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
    # Settings and commands of the layout tool beyond OpenROAD's (LAYOUT_SETTINGS)
    source $::env(LAYOUT_SETTINGS)
}

# The functional constraints, and the layout steps' own margins where a
# level has them. Sign-off reads the functional constraints alone.
proc read_constraints {} {
    global sdc_file layout_sdc_file
    read_sdc $sdc_file
    if {[info exists layout_sdc_file]} {
        read_sdc $layout_sdc_file
    }
}

proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Area of the standard cells, or of the macros and blocks
proc cell_area {{kind cells}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] != ($kind eq "macros")} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Instances of the masters that match a pattern, in the dictionary order of their names
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Round a length in microns down to a multiple of a step
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Ports in the dictionary order of their names, so that buses keep their bit order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lsort -dictionary -unique $names
}

# The driver of a net, seen through the buffers and inverters in front of it
# (repair may put a pair of inverters in place of a buffer)
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Scan flops
# Each DFFHQNx1..3 is replaced by its scan twin SDFHx1..3 under the same name,
# which the equivalence check pairs with the RTL. Both store D and drive its
# complement on QN while SE is low. SI stays open until the chains are stitched.
proc swap_scan_flops {scan_enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]
    set count 0
    foreach inst [instances_of DFFHQNx*] {
        regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops swapped to SDFH"
    return $count
}

# Scan chains
# This level's chains run from the scan_in ports that drive nothing to the
# scan_out ports that the RTL ties low. A scan_out port that the RTL wires to
# a block's own chain takes a share of this level's flops behind the block,
# so that every chain comes out about equally long. Its share is found from
# the length of the block's chains (block_netlist and block_chains). The
# flops are cut into bands by height, taken in the order of the height at
# which each chain starts, and each chain serpentines through its band in an
# even number of lanes, so that it ends on the side of the pins.
proc stitch_scan_chains {pin_side {lanes 8}} {
    global block_netlist block_chains
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set chains {}
    set ports [lmap bterm [$block getBTerms] { list [$bterm getName] $bterm }]
    set inputs {}
    set outputs {}
    set through {}
    foreach bterm [lmap entry [lsort -dictionary -index 0 $ports] { lindex $entry 1 }] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {[string match scan_in* $name] && [llength [$net getITerms]] == 0} {
            lappend inputs $bterm
        }
        if {[string match scan_out* $name]} {
            if {[tied_net $net]} {
                lappend outputs $bterm
            } else {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                        lappend through [list $bterm $iterm]
                    }
                }
            }
        }
    }
    if {[llength $inputs] == 0 || [llength $inputs] != [llength $outputs]} {
        error "scan: [llength $inputs] free scan inputs against [llength $outputs] tied scan outputs"
    }

    set flops {}
    foreach inst [instances_of SDFHx*] {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]

    # Shares: a chain behind a block takes fewer flops by the block chain's length
    set inner 0
    if {[llength $through]} {
        set text [read [open $block_netlist]]
        set inner [expr {[regexp -all {\mSDFHx[0-9]} $text] / $block_chains}]
    }
    set count [expr {[llength $inputs] + [llength $through]}]
    set share [expr {double($total + [llength $through] * $inner) / $count}]
    if {$share < $inner} {
        error "scan: $total flops cannot balance chains behind blocks of $inner flops"
    }
    foreach bterm $inputs output $outputs {
        lappend chains [list [[$bterm getBBox] yCenter] [$bterm getNet] $output $share]
    }
    foreach entry $through {
        lassign $entry bterm iterm
        lappend chains [list [[$iterm getBBox] yCenter] [$iterm getNet] $bterm [expr {$share - $inner}]]
    }
    if {[llength $through]} {
        set chains [lsort -integer -index 0 $chains]
    }

    set taken 0.0
    set first 0
    foreach chain $chains {
        lassign $chain y previous output size
        set taken [expr {$taken + $size}]
        set last [expr {int(floor($taken + 1e-6)) - 1}]
        set band [lrange $flops $first $last]
        set first [expr {$last + 1}]
        set order {}
        set size [llength $band]
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set part [lrange $band [expr {$size * $lane / $lanes}] [expr {$size * ($lane + 1) / $lanes - 1}]]
            set outward [expr {$lane % 2 == 0}]
            set decreasing [expr {($pin_side eq "east") == $outward}]
            lappend order {*}[lsort -integer -index 1 {*}[expr {$decreasing ? "-decreasing" : ""}] $part]
        }

        set start [$previous getName]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        drive_port $output $previous
        puts "scan: chain from $start to [$output getName], [llength $order] flops of this level"
    }
    if {$first != $total} {
        error "scan: [expr {$total - $first}] flops left out of the chains"
    }
}

proc tied_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Hang an output port on a new driver net, removing the tie cell that held it
proc drive_port {bterm net} {
    set old [$bterm getNet]
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
            $iterm disconnect
            set loads 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
            }
        }
    }
    $bterm disconnect
    $bterm connect $net
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    } elseif {[$old getName] eq [$bterm getName]} {
        # A net that keeps the port's name but not the port is merged with
        # the port by every reader of the written netlist
        $old rename "[string map {[ _ ] {}} [$bterm getName]]_link"
    }
}

# Pins
# The ports are spread evenly over a stretch of one die edge, in list order
# from the low to the high coordinate, alternating between two layers. Each
# pin goes onto the nearest free track of its layer.
proc place_edge_pins {ports edge low high layers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $ports]
    set step [expr {($high - $low) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$low + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
            north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
