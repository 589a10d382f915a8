source flow/common/open.tcl
source $::env(ECO_CONFIG)
set ::clock_tree_built 1
load_design $::env(INPUT)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# EXTRACTION
# Hold after routing is judged on extracted wires. Global-route estimates put the tree's branches up to
# 10 ps closer than extraction does, so scan hops between branches came out under their repair margin.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef [file rootname $::env(OUTPUT)]_routed.spef
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "routed: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# HOLD REPAIR
# Only new cells may move, so every placed cell is locked around the legalisation.
set placed {}
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# Electrical repair on extracted wires, where the level asks for it
if {[info exists eco_slew_margin]} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -verbose
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Other modes
# A mode whose port budgets count from another mean clock arrival needs a repair of its own. In shift mode
# the clock gates pass the clock, so the top's inputs counted from 4 ps earlier and missed hold by 1.6 ps
# at FF after a repair in mode func alone (run S6). Its constraints are read over the first mode's.
if {[info exists eco_hold_modes]} {
    foreach mode $eco_hold_modes {
        if {$mode eq $flow_mode} continue
        read_constraints [dict get $sdc_files $mode]
        set_propagated_clock [all_clocks]
        puts "mode $mode: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps before repair"
        repair_timing -hold -hold_margin $eco_hold_margin -verbose
    }
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        incr added
    }
}
puts "hold ECO: $added cells added"

# Incremental global routing, once started, cut the wires of a routed database read from disk (a top
# written here with no cell added lost part of 20,000 nets' wiring). With nothing to add, the routed
# database goes on as it came.
if {!$added} {
    file copy -force $::env(INPUT) $::env(OUTPUT)
    exit
}

# The router does not keep the wires of a database read from disk. With the wires of only the 30 nets
# of 15 new cells removed, and guides left on those nets alone (485 guides), its first pass still stood at
# 336,357 markers at 30%, as with every guide kept. So every signal wire is removed, and the design is
# routed again in full on the new guides.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# DETAILED ROUTING
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set channel [open $reports/5_3_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "hold ECO detailed route: $markers markers"
if {$markers} {
    error "$markers routing markers remain after the hold ECO"
}
check_antennas -report_file $reports/5_3_eco_antennas.txt
write_db $::env(OUTPUT)
