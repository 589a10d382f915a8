source flow/common/open.tcl
source $::env(ECO_CONFIG)
set ::clock_tree_built 1

# SETUP ON EXTRACTED WIRES
# The routed top can read setup up to 20 ps worse on extracted wires than at global route: on C1's
# partition (run T1) a port path into u_input.port_restart_reg went from +9.9 to -9.5 ps at SS, as the
# wire from a placement buffer to its last inverter came out longer than estimated. The hold ECO that
# follows repairs hold only. This step repairs setup by threshold-voltage swaps alone (repair_timing
# with only its swap move crashed here): a swap keeps the cell's outline and pins, so no wire changes,
# the extracted parasitics stay valid, and the hold ECO reads the swapped database as its input. The
# step fails if a swap changed a cell's outline or pins.
load_design $::env(INPUT)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
set before [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Outline and pin boxes of a master, to compare the masters before and after a swap.
proc master_shape {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shape [list [$mterm getName] [lsort $boxes]]
    }
    return $shape
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

# The faster flavour of a cell, or "" where there is none or it may not be used.
proc faster {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
        return ""
    }
    set name $stem[dict get {R L L SL} $flavour]
    set faster [[ord::get_db] findMaster $name]
    if {$faster eq "NULL" || [get_property [lindex [get_lib_cells */$name] 0] dont_use]} {
        return ""
    }
    return $faster
}

# CLOCK SLEW
# A leaf whose registers or clock gates read over the clock slew limit on extracted wires has its driver
# swapped to the faster flavour first. The hold ECO's own fix, a buffer at the registers' centroid, changes the tree
# where hold repair cannot see it before routing: in run T1 three registers at 60.1 to 60.3 ps got one,
# and once routed their clock came 54 ps late at FF and hold failed by 27 ps. A swap changes no wire, so
# the hold ECO sees the new clock arrivals as they are.
# Clock pins of registers and of clock gates (all_registers leaves the gates out).
proc clock_sinks {} {
    concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
}
set leaves {}
foreach pin [clock_sinks] {
    if {[get_property $pin slew_max] > $eco_clock_slew} {
        set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
        dict set leaves [$driver getName] $driver
    }
}
dict for {name driver} $leaves {
    set old [$driver getMaster]
    set new [faster $old]
    if {$new eq ""} {
        puts "clock slew: $name ([$old getName]) has no faster flavour"
        continue
    }
    $driver swapMaster $new
    puts "clock slew: $name from [$old getName] to [$new getName]"
}
set over 0
foreach pin [clock_sinks] {
    if {[get_property $pin slew_max] > $eco_clock_slew} {
        incr over
    }
}
puts "clock slew: [dict size $leaves] leaf drivers swapped, $over register and clock gate pins still over $eco_clock_slew ps"

# SCAN FEED-THROUGHS
# The tree stage balanced the scan inputs into u_fold0 and marked their chains dont_touch
# (flow/ppm_sync/feedthrough.tcl). On extracted wires their timing is final, so each chain's cells get the
# threshold flavours, LVT or SLVT, one outline, that leave the most slack on the worse side at SS and FF
# in either mode. The chains, cells and nets, are then released to the hold ECO. Under the scan_in -max budget of 585 ps
# every scan input keeps more than 100 ps of setup on extracted wires, while the routes come out about
# 30 ps faster than the tree stage's global route estimated, so hold delay on them costs no setup
# that matters (S14: hold -27.4 ps and setup +146.4 ps at SS on scan_in[5]).
source flow/ppm_sync/feedthrough.tcl
proc flavours {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
        return [list $master]
    }
    set found {}
    foreach flavour {L SL} {
        set candidate [[ord::get_db] findMaster $stem$flavour]
        if {$candidate ne "NULL" && ![get_property [lindex [get_lib_cells */$stem$flavour] 0] dont_use]} {
            lappend found $candidate
        }
    }
    return $found
}
set chains [feedthrough_chains $block]
if {![llength $chains]} {
    error "no port reaches a partition through buffers alone"
}
set offsets [feedthrough_offsets $chains]
foreach chain $chains {
    lassign $chain port cells pins
    set offset [dict get $offsets $port]
    set chain_before [feedthrough_slacks $pins $offset]
    set choices [list {}]
    foreach inst $cells {
        set next {}
        foreach choice $choices {
            foreach master [flavours [$inst getMaster]] {
                lappend next [concat $choice [list $master]]
            }
        }
        set choices $next
    }
    foreach inst $cells { $inst setDoNotTouch 0 }
    set best ""
    foreach choice $choices {
        foreach inst $cells master $choice { $inst swapMaster $master }
        set slacks [feedthrough_slacks $pins $offset]
        set score [tcl::mathfunc::min {*}[dict values $slacks]]
        if {$best eq "" || $score > [lindex $best 0]} {
            set best [list $score $choice $slacks]
        }
    }
    lassign $best score choice slacks
    foreach inst $cells master $choice {
        $inst swapMaster $master
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
    }
    set line [format "feed-through %-12s %s" $port [join [lmap master $choice {$master getName}] " "]]
    foreach figures [list $chain_before $slacks] {
        foreach key {slow,max slow,min fast,max fast,min} {
            append line [format " %6.1f" [dict get $figures $key]]
        }
    }
    puts $line
}

# The worst path's cells are swapped one at a time, the one with the longest stage first, while the worst
# setup slack is under the margin. A swap that takes the hold slack at the cell's output under the hold
# margin, or lower where it already was, is undone. Cells marked dont_touch are
# left as they are.
set tried {}
set limit 200
for {set step 0} {$step < $limit} {incr step} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $eco_setup_margin} break
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![dict exists $tried [$inst getName]] && ![$inst isDoNotTouch] && [faster [$inst getMaster]] ne ""} {
                lappend stages [list [expr {$arrival - $previous}] $inst [get_full_name $pin]]
            }
        }
        set previous $arrival
    }
    if {![llength $stages]} {
        puts "no cell left to swap on the path to [get_full_name [get_property $path_end endpoint]]"
        break
    }
    lassign [lindex [lsort -real -decreasing -index 0 $stages] 0] delay inst pin
    dict set tried [$inst getName] 1
    set hold_before [get_property [get_pins $pin] slack_min]
    set old [$inst getMaster]
    $inst swapMaster [faster $old]
    set hold_after [get_property [get_pins $pin] slack_min]
    if {$hold_after < $eco_hold_margin && $hold_after < $hold_before} {
        $inst swapMaster $old
        puts [format "kept %s as %s: hold at %s would go from %.1f to %.1f ps" [$inst getName] [$old getName] \
            $pin $hold_before $hold_after]
    }
}
if {$step >= $limit} {
    error "the setup repair took $limit steps"
}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "the setup repair added $name"
    }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {$old eq $new} continue
    if {[master_shape $old] ne [master_shape $new]} {
        error "$name went from [$old getName] to [$new getName], whose outline or pins differ"
    }
    incr swapped
    puts "swapped $name: [$old getName] to [$new getName]"
}
if {[dict size $masters] != [llength [$block getInsts]]} {
    error "the setup repair removed cells"
}
set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "setup ECO: %d cells swapped, setup %.1f ps before and %.1f ps after, on extracted wires at SS" \
    $swapped $before $after]
write_db $::env(OUTPUT)
