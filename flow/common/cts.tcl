source flow/common/open.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, balanced apart from the registers around them. The
# SRAM clock pins are taken off the clock net here and joined to the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_clock_pins $master]} continue
    set iterm [$inst findITerm [dict get $sram_clock_pins $master]]
    lappend sram_clocks $iterm
    $iterm disconnect
}

# CLOCK TREE
# The builder's own sink clustering balanced the gated groups against the free-running registers within
# about 35 ps at the fast corner. A fixed cluster size of 20 in 30 um doubled that.
configure_cts_characterization -max_slew $cts_max_slew
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_buffer -sink_clustering_enable -repair_clock_nets

# LEAVES OF THE FREE-RUNNING TREE
# Nets reached from the clock port through tree buffers alone, and driving at least one register.
set leaves {}
set pending [list [[$block findBTerm $clock_port] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match $cts_buffer [$master getName]]} {
            # Dummy loads that balance the tree are buffers with an open output.
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
}

# Each SRAM gets a tree buffer of its own beside its clock pin, fed from the lowest net above the nearest
# register leaf that clocks the SRAM a set lead before that leaf at the slow corner. That covers most of the
# SRAM's 50 ps input hold time without hold buffers. The buffer must sit at the SRAM, because the 25 fF
# clock pin at the end of a long wire costs 50 ps.
set_propagated_clock [all_clocks]
set buffer_master [[ord::get_db] findMaster $cts_buffer]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set index 0
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach net $leaves {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set side [expr {[[$iterm getInst] getOrient] in {MY R180} ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * $halo}] [expr {$pin_y - [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED

    set sram_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set leaf_driver [[$nearest getFirstOutput] getInst]
    set target [expr {[get_property [get_pins [$leaf_driver getName]/Y] arrival_max_rise] - $sram_clock_lead}]
    set tap [[$leaf_driver findITerm A] getNet]
    while {1} {
        [$buffer findITerm A] connect $tap
        estimate_parasitics -placement
        set arrival [get_property $sram_pin arrival_max_rise]
        set driver [$tap getFirstOutput]
        if {$arrival <= $target || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cts_buffer} {
            break
        }
        [$buffer findITerm A] disconnect
        set tap [[[$driver getInst] findITerm A] getNet]
    }
    puts "[[$iterm getInst] getName] clocked by clkbuf_sram_$index from [$tap getName],\
        [format %.1f $arrival] ps against [format %.1f [expr {$target + $sram_clock_lead}]] ps at its nearest leaf"
    incr index
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the SDC takes from the built tree.
set ::clock_tree_built 1
read_constraints [dict get $sdc_files $flow_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner $corners {
    report_clock_skew -scenes $corner > $reports/4_cts_skew_$corner.txt
    report_clock_latency -scenes $corner >> $reports/4_cts_skew_$corner.txt
}
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# SUPPLY PINS
# global_connect skips dont_touch cells, which left the spare cells' supply pins open. Their flag is lifted
# while the new buffers and the spares are joined to the grid.
set untouched {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend untouched $inst
    }
}
global_connect
foreach inst $untouched {
    $inst setDoNotTouch 1
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_cts
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $reports/4_cts_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $reports/4_cts_hold_$corner.txt
}

# CLOCK SLEW
# Every pin of the tree, buffers and gates included, is held to the tree's slew limit at each corner.
set_max_transition -clock_path $cts_max_slew [all_clocks]
foreach corner $corners {
    report_check_types -max_slew -violators -scenes $corner > $reports/4_cts_clock_slew_$corner.txt
}

utl::redirectFileBegin $reports/4_cts_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd

write_db $::env(OUTPUT)
