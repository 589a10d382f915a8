source flow/common/open.tcl
set ::clock_tree_built 1
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

if {$::env(FINISH_STEP) eq "fill"} {

    load_design $::env(INPUT)
    set_propagated_clock [all_clocks]

    # FILL
    # Plain fillers only: the decap cells carry M1 that can break spacing to wires routed before them.
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # CHECKS
    check_antennas -report_file $reports/6_antennas.txt
    utl::redirectFileBegin $reports/6_area.txt
    report_design_area
    report_cell_usage
    puts "hold buffers [llength [get_cells hold*]]"
    utl::redirectFileEnd

    # DATABASE, DEF AND NETLIST
    # All three are written before extraction, which drops the router's patches from the database.
    write_db $results/final.odb
    write_def $results/final.def
    write_verilog -remove_cells $fill_cells $results/final.v

    # EXTRACTION
    # The kit has one set of extraction rules, so every corner reads the same SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $results/final.spef

} else {

    # One mode and one corner a session, read in sign-off's order: layout, parasitics, then constraints.
    set mode $::env(MODE)
    set corner [lindex $corners 0]
    set stage 6_${mode}_$corner
    read_db $results/final.odb
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    read_spef -corner $corner $results/final.spef
    read_constraints [dict get $sdc_files $mode]
    set_propagated_clock [all_clocks]

    # TIMING
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_clock_skew > $reports/${stage}_clock.txt
    report_clock_latency >> $reports/${stage}_clock.txt

    # CLOCK SLEW
    # Every input pin of the tree is read: buffers, gates, SRAM and register clock pins.
    set slew 0
    set worst ""
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
        foreach transition {slew_max_rise slew_max_fall} {
            set value [get_property $pin $transition]
            if {$value > $slew} {
                set slew $value
                set worst [get_full_name $pin]
            }
        }
    }

    # REGISTER CLOCK ARRIVAL
    # Insertion delay and skew over the registers alone. The SRAMs are clocked early on purpose.
    set arrivals {}
    foreach pin [sta::all_registers -edge_triggered -clock_pins] {
        if {[dict exists $sram_clock_pins [get_property [$pin instance] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > -1e10} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set latency [format "late clock arrival %.1f to %.1f ps, mean %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] $mean]

    set_max_transition -clock_path $cts_max_slew [all_clocks]
    report_check_types -max_slew -violators >> $reports/${stage}_clock.txt

    set summary [format "%-6s %-8s setup %7.1f ps  tns %8.1f ps  hold %7.1f ps  clock slew %5.1f ps at %s  %s" \
        $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] $slew $worst $latency]
    puts $summary
    set channel [open $reports/6_summary.txt a]
    puts $channel $summary
    close $channel
}
