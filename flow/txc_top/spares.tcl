# Spare cells for later metal-only changes
# Clusters over the spine's standard cells east of its SRAM column, three
# across and seven down, as release 1.2 placed them. The kit has no two-input
# multiplexer, so AO22 stands for one with an inverter on the select. The
# spare flop is a scan flop on the free clock with its data input tied, so it
# is clocked, timed and shifted like any other flop. The others are
# dont_touch so that repair leaves them alone, while the flop stays free
# because the tree builder stops on a dont_touch sink.
set spare_mix {
    INVx2_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
    AND2x2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2
    SDFHx1_ASAP7_75t_R 1
}
set spare_columns {136.0 152.0 168.0}
set spare_rows {17.0 50.0 83.0 116.0 149.0 182.0 215.0}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set free_clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

set spares {}
set cluster 0
foreach y $spare_rows {
    foreach x $spare_columns {
        set left [expr {round($x * $dbu / $site) * $site}]
        set bottom [expr {round($y * $dbu / $row) * $row}]
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie]
        set low [odb::dbNet_create $block spare_${cluster}_low]
        [$tie findITerm L] connect $low
        set cells [list $tie]
        set index 0
        dict for {master count} $spare_mix {
            for {set i 0} {$i < $count} {incr i} {
                set kind [lindex [split $master _] 0]
                set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch [[$iterm getMTerm] getName] {
                        CLK { $iterm connect $free_clock }
                        SE { $iterm connect $scan_enable }
                        SI {}
                        default { $iterm connect $low }
                    }
                }
                if {[string match SDFH* $master]} {
                    [$inst findITerm QN] connect [odb::dbNet_create $block spare_${cluster}_q]
                }
                lappend cells $inst
                incr index
            }
        }

        # Side by side along two rows, held while the placer runs
        set along $left
        set half [expr {([llength $cells] + 1) / 2}]
        foreach inst $cells number [lsearch -all $cells *] {
            if {$number == $half} { set along $left }
            set y_cell [expr {$number < $half ? $bottom : $bottom + $row}]
            $inst setLocation $along $y_cell
            $inst setOrient [expr {(($y_cell / $row) % 2) ? "MX" : "R0"}]
            $inst setPlacementStatus FIRM
            set along [expr {$along + [[$inst getMaster] getWidth]}]
        }
        lappend spares {*}$cells
        incr cluster
    }
}
global_connect
set_dont_touch [get_cells [lmap inst $spares { if {[string match SDFH* [[$inst getMaster] getName]]} continue; $inst getName }]]
puts "spares: [llength $spares] cells in $cluster clusters"
