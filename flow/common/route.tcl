source flow/common/open.tcl
set ::clock_tree_built 1
load_design $::env(INPUT)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
set step $::env(ROUTE_STEP)
file mkdir $reports

if {$step eq "global"} {

    # GLOBAL ROUTING
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # ELECTRICAL REPAIR
    # Extraction read long nets' slew 16% over the global-route estimate (a 93-load net at 370 ps against
    # 320 at the top), so slew and load are repaired with a fifth in hand.
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

    # TIMING REPAIR
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    global_route -start_incremental
    global_connect
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
    check_placement -verbose

    # REPORTS
    estimate_parasitics -global_routing
    foreach corner $corners {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
            > $reports/5_1_setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
            > $reports/5_1_hold_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.txt
    utl::redirectFileBegin $reports/5_1_area.txt
    report_design_area
    report_cell_usage
    utl::redirectFileEnd

    # GATE
    # Detailed routing starts only from a global route without overflow (global_route stops on one) and
    # with timing nearly met. A database that fails here is kept under another name for study.
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "global route: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    if {$setup < $route_slack_floor || $hold < 0} {
        write_db [file rootname $::env(OUTPUT)]_failed.odb
        error "timing at global route is too far off for detailed routing"
    }
    write_db $::env(OUTPUT)

} else {

    # DETAILED ROUTING
    detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $reports/5_2_maze.log \
        -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1
    check_antennas -report_file $reports/5_2_antennas.txt
    write_db $::env(OUTPUT)

    # The router writes one record a marker, each opening with its type.
    set channel [open $reports/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "detailed route: $markers markers"
    if {$markers} {
        error "$markers routing markers remain"
    }
}
