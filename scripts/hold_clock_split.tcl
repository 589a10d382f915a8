source flow/common/open.tcl
set ::clock_tree_built 1
load_design $::env(INPUT)
set_propagated_clock [all_clocks]

# PARASITICS
# Global-route estimates, or the SPEF extracted from the routed database
if {[info exists ::env(SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    estimate_parasitics -global_routing
}

# ENDPOINTS
# Each line: endpoint, hold slack, early launch clock at the startpoint, late capture clock at the endpoint,
# startpoint.
proc clock_pin {pin} {
    if {[llength [get_ports -quiet $pin]]} {
        return ""
    }
    set inst [get_cells -of_objects [get_pins $pin]]
    foreach name {CLK clk} {
        set found [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $found]} {
            return $found
        }
    }
    return ""
}

# Path ends are read out first, since a pin query afterwards can free them.
set rows {}
set paths [find_timing_paths -path_delay min -group_path_count $::env(PATHS) -endpoint_path_count 1]
foreach path $paths {
    lappend rows [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
}

set channel [open $::env(OUTPUT) w]
puts $channel "endpoint slack launch capture startpoint"
foreach row $rows {
    lassign $row start end slack
    set launch_pin [clock_pin $start]
    set capture_pin [clock_pin $end]
    set launch [expr {$launch_pin eq "" ? "port" : [format %.2f [get_property $launch_pin arrival_min_rise]]}]
    set capture [expr {$capture_pin eq "" ? "port" : [format %.2f [get_property $capture_pin arrival_max_rise]]}]
    puts $channel "$end [format %.2f $slack] $launch $capture $start"
}
close $channel
