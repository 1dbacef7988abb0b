# Worst setup path of each class at one stage of a level's layout, at SS.
# Run by the layout tool with LEVEL, BUILD_DIR and STAGE set; prints one
# 'class NAME SLACK_PS STARTPOINT ENDPOINT' line per class and a last line
# 'classes N'.

source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl
load_stage $::env(STAGE)
if {$::env(STAGE) in {place scan floorplan}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

set block [ord::get_db_block]
proc cells_of {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                lappend found [$inst getName]
                break
            }
        }
    }
    if {$found eq ""} { return {} }
    return [get_cells $found]
}

set flops [cells_of {SDFH* DFF*}]
set srams [cells_of {fakeram* fakeregfile*}]
set banks [cells_of {txc_bank}]
set gates [cells_of {ICG*}]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]

set count 0
proc worst {name args} {
    global count
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        puts "class $name none"
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "class %s %.1f %s %s" $name $slack $start $end]
    incr count
}

worst register_to_register -from $flops -to $flops
worst input_port -from $data_inputs
worst output_port -to [all_outputs]
if {$srams ne ""} {
    worst sram_read -from $srams
    worst sram_write -to $srams
}
if {$gates ne ""} {
    worst clock_gate_enable -to [get_pins -of_objects $gates -filter "direction == input"]
}
if {$banks ne ""} {
    worst bank_to_top -from $banks -to $flops
    worst top_to_bank -from $flops -to $banks
    worst l2_fill_port -from [get_ports {l2_fill_valid l2_fill_id[*] l2_fill_data[*]}]
    worst fill_bus_to_bank -through [get_pins -of_objects $banks -filter "name =~ fill_*"]
}
puts "classes $count"
