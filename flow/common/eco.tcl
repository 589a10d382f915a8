source flow/common/open.tcl
source $::env(ECO_CONFIG)
set ::clock_tree_built 1
set reports $::env(REPORTS)
file mkdir $reports
set spef [file rootname $::env(OUTPUT)]_routed.spef
set reroute_db [file rootname $::env(OUTPUT)]_reroute.odb

# DETAILED ROUTING
# The router can stop on a pin without an access point (DRT-1231), on a net that the ECO did not touch.
# That net's wires are then removed too, and the router runs again.
proc route_eco {block reports step} {
    global route_end_iteration
    for {set attempt 1} {1} {incr attempt} {
        set log $reports/5_3_eco_route_${step}_attempt$attempt.log
        utl::teeFileBegin $log
        set failed [catch {
            detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
        } message]
        utl::teeFileEnd
        if {!$failed} break
        set channel [open $log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {![llength $pins] || $attempt >= 3} {
            error "detailed routing failed in attempt $attempt: $message"
        }
        foreach {line pin} $pins {
            set net [[$block findITerm $pin] getNet]
            puts "attempt $attempt: $line, so the wires of [$net getName] are removed"
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    set channel [open $reports/5_3_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "hold ECO detailed route ($step): $markers markers after $attempt attempts"
    return $markers
}

# The routed database with its changes, once no wire of a signal net is kept.
proc finish_eco {block reports markers} {
    if {$markers} {
        error "$markers routing markers remain after the hold ECO"
    }
    check_antennas -report_file $reports/5_3_eco_antennas.txt
    write_db $::env(OUTPUT)
}

# ROUTING EVERY NET AGAIN
# At the top (run S7), routing only the changed nets left 28 markers on them to the last pass, in the
# same session and in a session of its own alike. Routing every signal net again in the same session, on
# the same guides or after a new global route, left the same 28 markers at the same places, while the
# same database with every signal wire removed routed clean in a session of its own (0 markers in the 7th
# pass). They also went when the 17 kept nets that they name lost their wires too, in a session of its
# own; why the router leaves them beside kept wires was not traced. So where the level asks for it, or
# where routing the changed nets leaves markers, the repair step writes the database with every signal
# wire removed, and this step routes it in a session of its own. Otherwise the repair step has written
# the output, and this step does nothing.
if {$::env(ECO_STEP) eq "reroute"} {
    if {![file exists $reroute_db]} {
        exit
    }
    load_design $reroute_db
    set block [ord::get_db_block]
    finish_eco $block $reports [route_eco $block $reports reroute]
    file delete $reroute_db
    exit
}
file delete -force $reroute_db
load_design $::env(INPUT)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTION
# Hold after routing is judged on extracted wires. Global-route estimates put the tree's branches up to
# 10 ps closer than extraction does, so scan hops between branches came out under their repair margin.
# Extraction drops the router's patches from the database, and a router run after it in the same session
# met 336,357 markers at 30% of its first pass. It therefore runs in a session of its own.
if {$::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    exit
}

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
    dict set existing [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        $inst setPlacementStatus LOCKED
    }
}
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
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

# NETS TO ROUTE
# Every net that is new, lost or gained a pin, or reaches a new or resized cell loses its wires. The rest
# keep theirs.
set added 0
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]} continue
    if {![dict exists $existing $name]} {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "hold ECO: $added cells added, [dict size $touched] nets to route"

# Incremental global routing, once started, cut the wires of a routed database read from disk (a top
# written here with no cell added lost part of 20,000 nets' wiring). With nothing to add, the routed
# database goes on as it came.
if {![dict size $touched]} {
    file copy -force $::env(INPUT) $::env(OUTPUT)
    exit
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

if {![info exists eco_route] || $eco_route ne "all"} {
    set markers [route_eco $block $reports changed]
    if {!$markers} {
        finish_eco $block $reports 0
        exit
    }
    puts "hold ECO: $markers markers remain with the kept wires"
}
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "hold ECO: $removed signal nets lose their wires and are routed again in a session of their own"
write_db $reroute_db
