# FEED-THROUGHS
# A top input port that reaches partition pins through buffers alone (the scan inputs into u_fold0) is
# timed at both ends by budgets: the top's input delay after the top's mean register arrival, and the
# partition's hold and setup at its pin. At SS the window between the two is about 20 to 25 ps wide on
# each scan input (run T3), narrower than the top's setup margin and hold margin together, so the
# resizer's setup repair made the port buffers fast (BUFx6f in SLVT) and its hold repair then found no
# move: hold at u_fold0/scan_in[0] stayed at -4.5 ps at SS through 100 hold buffers (RSZ-0064).
#
# This step takes out the buffers that earlier hold repair put ahead of the buffer that drives the partition
# pins, gives that driver the buffer cell that leaves the most slack on the worse side, setup or hold, at
# either corner, adds delay cells ahead of it where hold is still short, and marks the chain's cells and
# nets dont_touch, so that the global route stage's repair does not take the balance apart; the ECO on
# extracted wires releases them. The long wire's delay follows the global router's layers and detours:
# on placement estimates it read about 20 ps faster than on its global route (run T4, scan_in[0] with BUFx3
# in SLVT: setup +16.5 ps and hold +6.4 ps at SS from placement, -5.2 ps and +23.9 ps from global route),
# and the route moves with the placement: a balance made before the mirroring pass read up to 32 ps worse
# at the global route stage, and one made after it, whose cells then changed width, still 28 ps on one
# input (T4). So the step runs last in the tree stage, in passes, each on a fresh global route of the
# placement left by the one before, until a pass moves no cell, which leaves the placement, and so the
# route, that the global route stage starts from. Ports and candidates go in a fixed order; a tie goes
# to the first candidate.

# Chains from a top input port through single-load buffers to a net whose loads are all partition pins,
# in order of port name: {port {cells from the port on} {partition pins}}.
proc feedthrough_chains {block} {
    set found {}
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        set cells {}
        while {1} {
            set loads [lmap iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set iterm
            }]
            set blocks [lmap iterm $loads {
                if {![[[$iterm getInst] getMaster] isBlock]} continue
                $iterm getName
            }]
            if {[llength $loads] && [llength $blocks] == [llength $loads]} {
                if {[llength $cells]} { lappend found [list [$bterm getName] $cells [lsort $blocks]] }
                break
            }
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} break
            lappend cells $inst
            set net [[$inst getFirstOutput] getNet]
            if {$net eq "NULL"} break
        }
    }
    return $found
}

# Worst setup and hold slack at the given pins, at each corner, in ps, less the offset of each key where
# offsets are given (feedthrough_offsets).
proc feedthrough_slacks {pins {offsets {}}} {
    global corners
    set slacks {}
    foreach corner $corners {
        foreach side {max min} {
            set worst ""
            foreach pin $pins {
                set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $corner] 0]
                if {$path eq ""} { error "no $side path to $pin at $corner" }
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {[dict exists $offsets $corner,$side]} {
                set worst [expr {$worst - [dict get $offsets $corner,$side]}]
            }
            dict set slacks $corner,$side $worst
        }
    }
    return $slacks
}

# The flow times mode func, and sign-off times mode shift too, where a scan input's hold read 11.7 ps
# worse at SS and 10.2 ps worse at FF on every scan input of S13, while its setup had about 9 ns to spare:
# the modes count from other clock arrivals, which moves each check by a constant. So each chain's
# figures in every other mode are taken once, on the chains as they stand, and the flow mode's figures
# are lowered by the largest amount that any mode reads worse: {port {key offset ...} ...}. The flow
# mode's constraints are read again after.
proc feedthrough_offsets {chains} {
    global sdc_files flow_mode feedthrough_modes
    set own {}
    foreach chain $chains {
        dict set own [lindex $chain 0] [feedthrough_slacks [lindex $chain 2]]
    }
    set offsets {}
    foreach chain $chains {
        dict set offsets [lindex $chain 0] {}
    }
    foreach mode $feedthrough_modes {
        if {$mode eq $flow_mode} continue
        read_constraints [dict get $sdc_files $mode]
        set_propagated_clock [all_clocks]
        foreach chain $chains {
            set port [lindex $chain 0]
            dict for {key slack} [feedthrough_slacks [lindex $chain 2]] {
                set offset [expr {max(0.0, [dict get $own $port $key] - $slack)}]
                if {![dict exists $offsets $port $key] || $offset > [dict get $offsets $port $key]} {
                    dict set offsets $port $key $offset
                }
            }
        }
    }
    read_constraints [dict get $sdc_files $flow_mode]
    set_propagated_clock [all_clocks]
    return $offsets
}

# The candidate cell for the driver that leaves the most slack on the worse side: {score master slacks}, or
# "" where every candidate takes the slew at the pins over the limit. Each candidate is timed on a full
# estimate from the global route: after a swap alone the timer estimated the driver's long net as if
# placed, about 20 ps fast, and chose a BUFx2 that read setup +1.6 ps once estimated in full (run T4).
# The driver is left as the best.
proc feedthrough_best {driver pins offsets} {
    global feedthrough_buffers feedthrough_max_slew
    set best ""
    set ::feedthrough_slews {}
    foreach cell $feedthrough_buffers {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { error "no cell $cell" }
        $driver swapMaster $master
        estimate_parasitics -global_routing
        set slew 0.0
        foreach pin $pins {
            set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
        }
        lappend ::feedthrough_slews [format "%s %.1f" $cell $slew]
        if {$slew > $feedthrough_max_slew} continue
        set slacks [feedthrough_slacks $pins $offsets]
        set score [tcl::mathfunc::min {*}[dict values $slacks]]
        if {$best eq "" || $score > [lindex $best 0]} {
            set best [list $score $master $slacks]
        }
    }
    if {$best ne ""} {
        $driver swapMaster [lindex $best 1]
        estimate_parasitics -global_routing
    }
    return $best
}

# Takes every buffer of the chain but the driver out, joining the driver to the port's net.
proc feedthrough_strip {block port cells} {
    set driver [lindex $cells end]
    set input [$driver findITerm A]
    $input disconnect
    foreach inst [lrange $cells 0 end-1] {
        set net [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    $input connect [[$block findBTerm $port] getNet]
}

# A delay cell between the driver and the net before it, placed on the driver; returns the new cell.
proc feedthrough_insert {block driver index} {
    global feedthrough_delay_cell
    set input [$driver findITerm A]
    set net [$input getNet]
    set name "[$driver getName]_delay$index"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $feedthrough_delay_cell] $name]
    set new [odb::dbNet_create $block "${name}_net"]
    $input disconnect
    $input connect $new
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $new
    $cell setLocation {*}[$driver getLocation]
    $cell setPlacementStatus PLACED
    return $cell
}

# Takes a delay cell out again, joining the driver to the net before it.
proc feedthrough_remove {driver cell} {
    set net [[$cell findITerm A] getNet]
    set new [[$cell findITerm Y] getNet]
    set input [$driver findITerm A]
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $new
    $input connect $net
}

proc balance_feedthroughs {block report} {
    global route_adjustments feedthrough_target feedthrough_delay_cells feedthrough_max_slew feedthrough_passes
    set channel [open $report w]
    puts $channel "# Feed-through ports by pass: the buffer that drives the partition pins, its cell before and after, the"
    puts $channel "# buffers taken out ahead of it and the delay cells put there, and the worst setup and hold slack in ps at"
    puts $channel "# SS and at FF, before and after, on a global route of the placement that the pass starts from, each the"
    puts $channel "# worst of the modes (flow/ppm_sync/feedthrough.tcl)."
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set marked {}
    for {set pass 1} {$pass <= $feedthrough_passes} {incr pass} {
        set chains [feedthrough_chains $block]
        if {![llength $chains]} {
            close $channel
            error "no port reaches a partition through buffers alone"
        }
        global_route
        estimate_parasitics -global_routing
        set offsets [feedthrough_offsets $chains]
        set moved 0
        set marked {}
        foreach chain $chains {
            lassign $chain port cells pins
            set driver [lindex $cells end]
            set first [$driver getMaster]
            set offset [dict get $offsets $port]
            set before [feedthrough_slacks $pins $offset]
            # In the first pass, the buffers that hold repair put ahead of the driver are taken out.
            set removed 0
            if {$pass == 1} {
                set removed [expr {[llength $cells] - 1}]
                feedthrough_strip $block $port $cells
                set cells [list $driver]
            }
            set best [feedthrough_best $driver $pins $offset]
            if {$best eq ""} {
                close $channel
                error "no buffer cell keeps the slew at $pins under $feedthrough_max_slew ps (cell, ps: [join $::feedthrough_slews {, }])"
            }
            # Where hold is the worse side and the best cell leaves less than the target, a delay cell goes
            # ahead of the driver, which adds delay without slowing the edge at the partition pin (a weaker
            # driver raises the partition's hold time there). It stays only where it raises the worse side.
            set added 0
            while {[lindex $best 0] < $feedthrough_target && $added < $feedthrough_delay_cells} {
                set slacks [lindex $best 2]
                if {min([dict get $slacks slow,min], [dict get $slacks fast,min]) >
                    min([dict get $slacks slow,max], [dict get $slacks fast,max])} break
                set cell [feedthrough_insert $block $driver $pass$added]
                set trial [feedthrough_best $driver $pins $offset]
                if {$trial eq "" || [lindex $trial 0] <= [lindex $best 0]} {
                    feedthrough_remove $driver $cell
                    $driver swapMaster [lindex $best 1]
                    estimate_parasitics -global_routing
                    break
                }
                set best $trial
                lappend cells $cell
                incr added
            }
            lassign $best score master slacks
            lappend marked {*}$cells
            if {$removed || $added || [$master getWidth] != [$first getWidth]} { incr moved }
            set line [format "pass %d %-12s %-10s %s -> %s, %d taken out, %d delay cells" $pass $port \
                [$driver getName] [$first getName] [$master getName] $removed $added]
            foreach figures [list $before $slacks] {
                foreach key {slow,max slow,min fast,max fast,min} {
                    append line [format " %6.1f" [dict get $figures $key]]
                }
            }
            puts $channel $line
            puts "feed-through $line"
        }
        # A pass that moved no cell leaves the placement, and so the global route, that it was timed on.
        if {!$moved} break
        detailed_placement
    }
    puts $channel "passes: [expr {min($pass, $feedthrough_passes)}], chains whose cells moved in the last: $moved"
    close $channel
    # global_connect skips dont_touch cells, so the new cells are connected to the supplies first.
    global_connect
    foreach inst $marked {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
}
