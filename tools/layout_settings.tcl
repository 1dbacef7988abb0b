# laypnr's own settings, beyond OpenROAD's commands. tools.mk names this file
# in LAYOUT_SETTINGS, and flow/common.tcl sources it each time a layout stage
# loads its database.

# Noise cures
# Without set_signoff_aim, laypnr's repair_design still buffers nets that run
# into or over hardened blocks against crosstalk from their neighbours, and
# sharpens the clock tree's edges among them (messages RSZ-9970 and
# RSZ-9972). No limit of the specification or of the sign-off asks for that:
# the Liberty's and the constraints' slew, capacitance and fanout limits stay
# in force, and sign-off checks them. At the top of release 1.0 the cures
# took 8,890 buffers at global route and about 250 clock buffers. The bank
# has no hardened block, and its layout is the same with or without them.
set_signoff_parts -noise_cures 0

# Commands of laypnr's own that the layout scripts use, under names of the
# project's, so that the scripts keep to OpenROAD's commands

# repair_design, buffering the nets of ports under case analysis too, such as
# the scan enable (the bank's repair round)
proc repair_design_held_ports {} {
    repair_design -case_ports
}

# Evens out the standing clock tree to a skew limit in ps (the top's global
# route, where the routes move its skew from the placement's estimate)
proc even_clock_tree {skew} {
    repair_clock_tree -max_skew $skew
}

# A step that can be taken back, wires and all (the top's detailed route)
proc trial_start {} {
    begin_trial
}
proc trial_finish {keep} {
    if {$keep} { end_trial -keep } else { end_trial -undo }
}

# Timing with crosstalk (the crosstalk record): laypnr's coupling model puts
# each net's late edge off and hastens its early edge by the wires around it
# whose timing windows meet it. Every other factor of its sign-off aim is
# held at the tables' own values, so that the two readings differ by
# coupling alone.
proc time_with_coupling {on} {
    set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling [expr {$on ? 2 : 1}]
}
