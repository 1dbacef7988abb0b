# Spare cell clusters over the spine's standard cells, east of its SRAM
# column, three across and seven down. The kit has no two-input multiplexer
# cell, so AO22 stands for it with an inverter on the select. The spare
# flip-flop is a scan flop with its data input tied: it takes a clock leaf
# and a place on a chain as the new registers do, so that it is clocked,
# timed and shifted like every other flop.
set spare_mix {
    INVx2_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
    AND2x2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2
    SDFHx1_ASAP7_75t_R 1
}
set spare_columns {136.0 152.0 168.0}
set spare_rows {17.0 50.0 83.0 116.0 149.0 182.0 215.0}

set spares {}
set spare_flops {}
set cluster 0
foreach y $spare_rows {
    foreach x $spare_columns {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie]
        set low [odb::dbNet_create $block spare_${cluster}_low]
        [$tie findITerm L] connect $low
        lappend spares $tie
        set index 0
        dict for {master count} $spare_mix {
            for {set i 0} {$i < $count} {incr i} {
                set kind [lindex [split $master _] 0]
                set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} { $iterm connect $low }
                }
                if {[string match SDFH* $master]} { lappend spare_flops [$inst getName] }
                lappend spares $inst
                incr index
            }
        }
        foreach inst [lrange $spares end-$index end] {
            $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
            $inst setPlacementStatus PLACED
        }
        incr cluster
    }
}
puts "eco: [llength $spares] spare cells in $cluster clusters"

# The spare flops hang on the free clock, as the control unit's new
# registers do
set free_peer ""
foreach entry $eco_flops {
    if {[string match u_ctl.* [lindex $entry 0]]} { set free_peer [lindex $entry 1] }
}
foreach name $spare_flops { lappend eco_flops [list $name $free_peer] }
