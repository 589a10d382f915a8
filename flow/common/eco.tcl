source flow/common/open.tcl
source $::env(ECO_CONFIG)
set ::clock_tree_built 1
set reports $::env(REPORTS)
file mkdir $reports
set spef [file rootname $::env(OUTPUT)]_routed.spef
set round_db [file rootname $::env(OUTPUT)]_round.odb
set round_state [file rootname $::env(OUTPUT)]_round.tcl
set reroute_db [file rootname $::env(OUTPUT)]_reroute.odb

# DETAILED ROUTING
# The router can stop on a pin without an access point (DRT-1231), on a net that the ECO did not touch.
# That net's wires are then removed too, and the router runs again.
proc access_stops {block log} {
    set channel [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set nets {}
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$log: pin $pin is not in the design"
        }
        set net [$iterm getNet]
        puts "$line, so the wires of [$net getName] are removed"
        lappend nets $net
    }
    return $nets
}

proc remove_wires {nets} {
    set removed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    return $removed
}

proc remove_signal_wires {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        lappend nets $net
    }
    return [remove_wires $nets]
}

proc route_eco {block reports step} {
    global route_end_iteration
    for {set attempt 1} {1} {incr attempt} {
        set log $reports/5_3_eco_route_${step}_attempt$attempt.log
        file delete -force $reports/5_3_eco_drc.rpt
        utl::teeFileBegin $log
        set failed [catch {
            detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
        } message]
        utl::teeFileEnd
        if {!$failed} break
        puts "attempt $attempt stopped"
        set nets [access_stops $block $log]
        if {![llength $nets] || $attempt >= 3} {
            error "detailed routing failed in attempt $attempt: $message"
        }
        remove_wires $nets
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

# MARKERS
# Every marker in the router's report names its sources, nets and instances. A line of any other form
# stops the stage, because a marker that is not read would leave its nets out of the next round.
proc read_markers {block report} {
    set channel [open $report]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set markers 0
    set nets {}
    foreach {type sources box} $lines {
        incr markers
        if {![regexp {^violation type: \S} $type] || ![regexp {^\s+srcs:((?:\s+\S+)*)\s*$} $sources -> names]
                || ![regexp {^\s+bbox = \([-\d.]+, [-\d.]+\) - \([-\d.]+, [-\d.]+\) on Layer \S+$} $box]} {
            error "$report: marker $markers cannot be read"
        }
        foreach source [regexp -all -inline {\S+} $names] {
            if {![regexp {^(net|inst):(.+)$} $source -> kind name]} {
                error "$report: source $source of marker $markers cannot be read"
            }
            if {$kind eq "inst"} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "$report: net $name of marker $markers is not in the design"
            }
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            dict set nets $name $net
        }
    }
    return [list $markers $nets]
}

proc write_round {file round changed added} {
    set channel [open $file w]
    puts $channel [list set round $round]
    puts $channel [list set changed $changed]
    puts $channel [list set added $added]
    close $channel
}

# TIMING AFTER ROUTING
# The output is written first, since extraction drops the router's patches from the database.
proc report_eco_timing {} {
    global rcx_rules corners flow_mode sdc_files eco_hold_modes
    set spef [file rootname $::env(OUTPUT)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set modes $flow_mode
    if {[info exists eco_hold_modes]} {
        set modes $eco_hold_modes
    }
    foreach mode $modes {
        if {$mode ne $flow_mode} {
            read_constraints [dict get $sdc_files $mode]
        }
        set_propagated_clock [all_clocks]
        foreach corner $corners {
            puts [format "hold ECO, routed: mode %s at %s, setup %.1f ps, hold %.1f ps" $mode $corner \
                [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
        }
    }
}

# ROUNDS
# Where the level asks for rounds, the changed nets are routed in sessions of their own, one route a
# session. A second detailed_route in a session goes on from the router's own copy of the design: the
# first run's markers carry over (at the top a second attempt after DRT-1231 began with the 341 markers
# of the first), and removing every signal wire in between still left the first run's 28 markers at the
# same places (run S7). Markers that stay beside kept wires went at the top once the kept nets that they
# name were routed again too. So a round that ends with markers, or stops on DRT-1231, removes the wires
# of the kept nets named there, and the next round routes them with the changed nets. After the last
# round, or when the markers name no new kept net, every signal net is routed again in the reroute step.
if {$::env(ECO_STEP) eq "route"} {
    if {![file exists $round_db]} {
        exit
    }
    set start [clock milliseconds]
    source $round_state
    incr round
    load_design $round_db
    set block [ord::get_db_block]
    set log $reports/5_3_eco_route_round$round.log
    file delete -force $reports/5_3_eco_drc.rpt
    utl::teeFileBegin $log
    set failed [catch {
        detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $eco_round_iterations -verbose 1
    } message]
    utl::teeFileEnd
    set channel [open $log]
    set passes [lmap {line count} [regexp -all -inline {Number of violations = (\d+)\.} [read $channel]] {set count}]
    close $channel
    set named {}
    if {$failed} {
        set stops [access_stops $block $log]
        if {![llength $stops]} {
            error "detailed routing failed in round $round: $message"
        }
        foreach net $stops {
            dict set named [$net getName] $net
        }
        set result "stopped on DRT-1231"
    } else {
        lassign [read_markers $block $reports/5_3_eco_drc.rpt] markers named
        if {$markers != [lindex $passes end]} {
            error "round $round: the router counts [lindex $passes end] markers in its last pass, its report $markers"
        }
        set result "$markers markers"
    }
    set kept {}
    dict for {name net} $named {
        if {$name in $changed || $name in $added || [$net getWire] eq "NULL"} continue
        lappend kept $name
    }
    set summary "hold ECO route, round $round: [llength $changed] changed and [llength $added] kept nets, markers by pass {$passes}, $result"

    if {!$failed && !$markers} {
        finish_eco $block $reports 0
        file delete $round_db $round_state
        puts "$summary, [expr {([clock milliseconds] - $start) / 1000}] s"
        report_eco_timing
        exit
    }
    if {![llength $kept] || $round >= $eco_route_rounds} {
        set removed [remove_signal_wires $block]
        write_db $reroute_db
        file delete $round_db $round_state
        puts "$summary, [expr {([clock milliseconds] - $start) / 1000}] s"
        puts "hold ECO: routing falls back to every signal net after round $round ([llength $kept] new kept nets named):\
            $removed signal nets lose their wires and are routed again in a session of their own"
        exit
    }
    set added [concat $added $kept]
    remove_wires [lmap name [concat $changed $added] {$block findNet $name}]
    write_db $round_db
    write_round $round_state $round $changed $added
    puts "$summary, [expr {([clock milliseconds] - $start) / 1000}] s"
    puts "hold ECO route, round $round: [llength $kept] kept nets named lose their wires for round [expr {$round + 1}]: $kept"
    exit
}

# ROUTING EVERY NET AGAIN
# Where routing the changed nets leaves markers, every signal wire is removed and the level is routed in
# a session of its own, on the guides of the ECO's global route (at the top, clean in the 7th pass, run
# S7). Otherwise the repair step or a round has written the output, and this step does nothing.
if {$::env(ECO_STEP) eq "reroute"} {
    if {[file exists $round_db]} {
        error "$round_db is left: the stage ran fewer route steps than it has rounds"
    }
    if {![file exists $reroute_db]} {
        exit
    }
    load_design $reroute_db
    set block [ord::get_db_block]
    finish_eco $block $reports [route_eco $block $reports reroute]
    file delete $reroute_db
    report_eco_timing
    exit
}
file delete -force $reroute_db $round_db $round_state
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

# Clock slew on extracted wires, where the level asks for it. The registers over the limit on a leaf get a
# buffer of their own at their centroid.
if {[info exists eco_clock_slew]} {
    set far {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $eco_clock_slew} {
            dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    set units [$block getDbUnitsPerMicron]
    dict for {name pins} $far {
        set xs {}
        set ys {}
        foreach pin $pins {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        insert_buffer -buffer_cell $cts_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -location [list $x $y] -buffer_name clkbuf_eco -net_name clknet_eco
        puts [format "clock slew: %d registers of %s over %.0f ps, buffered at (%.1f, %.1f) um" \
            [llength $pins] $name $eco_clock_slew $x $y]
    }
}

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
remove_wires [dict values $touched]
global_connect
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

if {[info exists eco_route_rounds]} {
    write_db $round_db
    write_round $round_state 0 [dict keys $touched] {}
    puts "hold ECO: the changed nets are routed in sessions of their own, in at most $eco_route_rounds rounds"
    exit
}
set markers [route_eco $block $reports changed]
if {!$markers} {
    finish_eco $block $reports 0
    exit
}
puts "hold ECO: $markers markers remain with the kept wires"
set removed [remove_signal_wires $block]
puts "hold ECO: $removed signal nets lose their wires and are routed again in a session of their own"
write_db $reroute_db
