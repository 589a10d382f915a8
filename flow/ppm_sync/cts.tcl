source flow/common/open.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $cts_buffer]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# A tree buffer at (x, y) um, fed from net source. Returns its output net.
proc clock_buffer {name x y source} {
    set inst [odb::dbInst_create $::block $::buffer_master clkbuf_$name]
    set net [odb::dbNet_create $::block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Repeaters from (x0, y0) to (x1, y1), along x first and then y, no further apart than the hop length. The
# last one sits at the far end. Returns the net it drives.
proc clock_route {name x0 y0 x1 y1 source} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::clock_hop)))}]
    set net $source
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / $count}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
        }
        set suffix [expr {$index == $count ? "" : "_$index"}]
        set net [clock_buffer $name$suffix $x $y $net]
    }
    return $net
}

# Moves the pin behind a chain of count tree buffers placed beside it.
proc delay_chain {iterm count name} {
    if {$count <= 0} return
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set net [clock_buffer ${name}_$index [microns $x] [microns $y] $net]
    }
    $iterm connect $net
}

# SCAN WIRES
# The chains are stitched after placement repair, and a hop between two clock groups can be long. Its
# slew and load on the flop output are repaired before the tree is built.
estimate_parasitics -placement
repair_design
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAM and the partitions on one macro tree. The SRAM pin is taken off the
# clock net and gets a branch of its own from the top's registers' root.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_clock_pins $master]} continue
    set iterm [$inst findITerm [dict get $sram_clock_pins $master]]
    lappend sram_clocks $iterm
    $iterm disconnect
}

# FLOORPLAN FEATURES
set partitions {}
foreach {name orient} $partition_orients {
    lappend partitions [$block findInst $name]
}
set boxes [lmap inst $partitions {$inst getBBox}]
set rows [lsort -integer -index 0 [lmap box $boxes {list [$box yMin] [$box yMax]}]]
set channel_y [microns [expr {([lindex $rows 1 1] + [lindex $rows 2 0]) / 2}]]
set west [lsort -integer [lmap box $boxes {$box xMax}]]
set east [lsort -integer [lmap box $boxes {$box xMin}]]
set crossing_x [microns [expr {([lindex $west 0] + [lindex $east end]) / 2}]]
set strip_x [microns [lindex $west end]]
set clock_net [[$block findBTerm $clock_port] getNet]
set pin_x [microns [[[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox] xMax]]
puts [format "channel centre line y %.2f um, crossing x %.2f um, east strip from x %.2f um" \
    $channel_y $crossing_x $strip_x]

# TRUNK
# The clock runs from the west pin along the channel centre line to the crossing of the two channels. The
# partition taps hang off the crossing at equal distances, so the four partition pins see the same wire.
set root_net [clock_buffer trunk_root [expr {$pin_x + 1.0}] $channel_y $clock_net]
set crossing_net [clock_route trunk_crossing [expr {$pin_x + 1.0}] $channel_y $crossing_x $channel_y $root_net]
set fold_taps {}
foreach inst $partitions {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set side [expr {[microns $x] < $crossing_x ? "west" : "east"}]
    if {![dict exists $fold_taps $side]} {
        dict set fold_taps $side [clock_route fold_$side $crossing_x $channel_y [microns $x] $channel_y $crossing_net]
    }
    set iterm [$inst findITerm clk]
    $iterm disconnect
    $iterm connect [dict get $fold_taps $side]
}

# CLOCK GATES
# A gate placed far from its registers starts a long gated tree, which was the latest branch of the top.
# Each gate moves to the centroid of its registers before the tree is built.
set moved 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [$sink getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    lassign [$inst getLocation] x y
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    if {abs($centre_x - $x) + abs($centre_y - $y) > $gate_move_distance * $dbu} {
        $inst setLocation $centre_x $centre_y
        incr moved
    }
}
puts "$moved clock gates moved to their registers"

# TAPS OF THE TOP'S OWN REGISTERS
# Free-running registers and clock gates are split by region (channel west of the crossing, channel east of
# it, east strip). Each group gets a tap at its centroid, fed from one root at the crossing, and the tree
# builder makes the tree below each tap.
set top_root [clock_buffer top_root $crossing_x $channel_y $crossing_net]
set groups {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq [$block findInst clkbuf_trunk_root]} continue
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set region [expr {$x < $crossing_x ? "west" : ($x < $strip_x ? "channel" : "strip")}]
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
    dict lappend groups ${kind}_$region $iterm
}
set tap_nets {}
dict for {group iterms} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set tap_x [microns [expr {$sum_x / [llength $iterms]}]]
    set tap_y [microns [expr {$sum_y / [llength $iterms]}]]
    set net [clock_route $group $crossing_x $channel_y $tap_x $tap_y $top_root]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets $net
    puts [format "%-18s %4d sinks, tap at (%.1f, %.1f)" $group [llength $iterms] $tap_x $tap_y]
}

# SRAM branch, with its buffer beside the pin, because a 25 fF clock pin at the end of a long wire costs
# 50 ps.
set index 0
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set x [expr {[microns $x] + $side * ($macro_halo + [microns [$buffer_master getWidth]])}]
    set net [clock_route sram_$index $crossing_x $channel_y $x [microns $y] $top_root]
    $iterm connect $net
    incr index
}

# Gated nets get trees of their own below their gate.
set gated_nets {}
foreach net $tap_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
        }
    }
}
detailed_placement

# CLOCK TREE
# The builder makes the trees below the taps only. Its own latency balancing is off, because the taps are
# balanced below against the partitions' insertion delay.
configure_cts_characterization -max_slew $cts_max_slew
# The names go over as plain text, since list quoting would hide the escaped brackets from the lookup.
clock_tree_synthesis -clk_nets [join [lmap net [concat $tap_nets $gated_nets] {$net getName}]] \
    -buf_list $cts_buffer -root_buf $cts_buffer -sink_clustering_enable -no_insertion_delay -repair_clock_nets

write_db [file rootname $::env(OUTPUT)]_1_tree.odb

# LONG LEAVES
# The builder places a leaf buffer at its tap, which on a gated tree along the channel can lie far from the
# registers. A leaf that reaches a register or clock gate farther than cts_leaf_reach gets a buffer at the
# centroid of its sinks, which then drives them. Where the sinks are spread so far that the centroid is
# itself farther than cts_leaf_reach from one of them, they are split in two across their longer extent,
# again until each group lies within reach of its centroid, and each group gets its own buffer. The
# sinks are legalised first: in run T1 the tree left u_transit_gate inside u_fold2's outline, one buffer
# went to the centroid of seven gates, legalisation then moved that gate 23 um further into the channel,
# 86 um from the buffer, and its clock pin read 78.5 ps of slew at SS once routed. Nets and sinks are
# taken by name, so the order does not depend on memory.
detailed_placement
set units [$block getDbUnitsPerMicron]
proc center {inst units} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Sinks are {x y name}.
proc sink_centroid {sinks} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The groups of sinks, each within reach of its centroid.
proc sink_groups {sinks reach} {
    lassign [sink_centroid $sinks] cx cy
    set far 0.0
    foreach sink $sinks {
        set far [expr {max($far, abs([lindex $sink 0] - $cx) + abs([lindex $sink 1] - $cy))}]
    }
    if {$far <= $reach || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set ordered [lsort -real -index $axis [lsort -index 2 $sinks]]
    set half [expr {[llength $ordered] / 2}]
    concat [sink_groups [lrange $ordered 0 [expr {$half - 1}]] $reach] \
        [sink_groups [lrange $ordered $half end] $reach]
}

set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} { dict set leaves [$net getName] $net }
}
foreach name [lsort [dict keys $leaves]] {
    set net [dict get $leaves $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$master isSequential] && ![$master isBlock]} {
            lassign [center [$iterm getInst] $units] x y
            lappend sinks [list $x $y [$iterm getName]]
        }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    lassign [center $driver $units] driver_x driver_y
    set reach 0.0
    foreach sink $sinks {
        set reach [expr {max($reach, abs([lindex $sink 0] - $driver_x) + abs([lindex $sink 1] - $driver_y))}]
    }
    if {$reach <= $cts_leaf_reach} continue
    foreach group [sink_groups $sinks $cts_leaf_reach] {
        lassign [sink_centroid $group] x y
        set pins [lmap sink $group {get_pins [lindex $sink 2]}]
        insert_buffer -buffer_cell $cts_buffer -net [get_nets $name] -load_pins $pins -location [list $x $y] \
            -buffer_name clkbuf_leaf -net_name clknet_leaf
        puts [format "long leaf %s: %d of %d sinks, the farthest %.1f um from the leaf buffer, buffered at (%.1f, %.1f) um" \
            $name [llength $group] [llength $sinks] $reach $x $y]
    }
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the SDC takes from the built tree.
set ::clock_tree_built 1
read_constraints [dict get $sdc_files $flow_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION INSERTION DELAY
# The partition's registers count with their mean clock arrival, which its flow writes beside the view: late
# at the slow corner and early at the fast one, as the top's own units are measured. The view's clock tree
# paths give only the latest register, which put the partitions' registers 28 ps early at the fast corner.
set insertion {}
foreach {corner tag key} {slow SS late_mean_ps fast FF early_mean_ps} {
    set channel [open $fold_views/${partition}_insertion_$tag.txt]
    set text [read $channel]
    close $channel
    if {![regexp "$key (\\S+)" $text match value] || ![string is double -strict $value]} {
        error "$fold_views/${partition}_insertion_$tag.txt gives no $key"
    }
    dict set insertion $corner $value
}
puts "partition insertion delay: slow [format %.1f [dict get $insertion slow]] ps, fast [format %.1f [dict get $insertion fast]] ps"

# BALANCE UNITS
# Each unit has a root pin, where delay goes in, and sinks whose mean arrival it sets: every register tap,
# every clock gate, the SRAM branch, and each pair of partitions.
proc unit_roots {} {
    set roots {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[regexp {^clkbuf_((registers|fold)_[a-z]+|sram_[0-9]+)$} $name match unit]} {
            dict set roots $unit [$inst findITerm A]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            dict set roots $name [$inst findITerm CLK]
        }
    }
    return $roots
}

# Walks from a sink up the tree to the first unit root. Memoized by net.
proc unit_of {net} {
    global unit_by_net
    set key [$net getName]
    if {[info exists unit_by_net($key)]} {
        return $unit_by_net($key)
    }
    set inst [[$net getFirstOutput] getInst]
    set name [$inst getName]
    if {[regexp {^clkbuf_((registers|fold)_[a-z]+|sram_[0-9]+)$} $name match unit]} {
        # the unit is the name's tail
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set unit $name
    } elseif {[string match clkbuf_top_root* $name] || [string match clkbuf_trunk* $name]} {
        set unit ""
    } else {
        set unit [unit_of [[$inst findITerm A] getNet]]
    }
    set unit_by_net($key) $unit
    return $unit
}

# Mean arrival of each unit's sinks: late at the slow corner and early at the fast one. Partition units add
# their insertion delay, and the SRAM branch counts its lead so that it is balanced that much early.
proc measure_units {} {
    global unit_by_net
    array unset unit_by_net
    estimate_parasitics -placement
    set sums {}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]]} continue
        set unit [unit_of [$iterm getNet]]
        if {$unit eq ""} continue
        set slow [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        if {[$master getName] eq $::partition} {
            set slow [expr {$slow + [dict get $::insertion slow]}]
            set fast [expr {$fast + [dict get $::insertion fast]}]
        } elseif {[string match sram_* $unit]} {
            set slow [expr {$slow + $::sram_clock_lead}]
        }
        dict lappend sums $unit [list $slow $fast]
    }
    set units {}
    dict for {unit values} $sums {
        set slow [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
        set fast [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / [llength $values]}]
        dict set units $unit [list $slow $fast [llength $values]]
    }
    return $units
}

proc report_units {units title} {
    set lines [list $title [format "%-52s %6s %9s %9s" unit sinks "slow ps" "fast ps"]]
    foreach unit [lsort [dict keys $units]] {
        lassign [dict get $units $unit] slow fast count
        lappend lines [format "%-52s %6d %9.1f %9.1f" $unit $count $slow $fast]
    }
    set values [lmap {unit value} $units {if {[string match sram_* $unit]} continue; set value}]
    set slow [lmap value $values {lindex $value 0}]
    set fast [lmap value $values {lindex $value 1}]
    lappend lines [format "spread of the unit means without the SRAM: slow %.1f ps, fast %.1f ps" \
        [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
        [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]
    return [join $lines \n]
}

# BALANCE
# Delay is added at the slow corner in steps of one tree buffer. The top's registers need most of it, since
# the partitions' own trees are long: the common part goes in once at the top's root, the rest at each unit.
set units [measure_units]
set balance_report [report_units $units "before balancing"]
puts $balance_report
set target [tcl::mathfunc::max {*}[lmap value [dict values $units] {lindex $value 0}]]
set common {}
dict for {unit value} $units {
    if {![string match fold_* $unit]} {
        lappend common [expr {$target - [lindex $value 0]}]
    }
}
set common_count [expr {int([tcl::mathfunc::min {*}$common] / $cts_delay_step)}]
puts "target $target ps, $common_count buffers common to the top's registers"
delay_chain [[$block findInst clkbuf_top_root] findITerm A] $common_count delay_top
detailed_placement

# The target stays that of the latest unit before balancing. A chain can't be taken back, so the first
# pass rounds down, and the second corrects each unit with the step that its own chain gave in the first.
set units [measure_units]
set steps {}
for {set pass 1} {$pass <= 2} {incr pass} {
    set roots [unit_roots]
    set added 0
    dict for {unit value} $units {
        set step [expr {[dict exists $steps $unit] ? [dict get $steps $unit] : $cts_delay_step}]
        set count [expr {($target - [lindex $value 0]) / $step}]
        set count [expr {$pass == 1 ? int($count) : int(round($count))}]
        if {$count <= 0} continue
        delay_chain [dict get $roots $unit] $count delay_${pass}_[string map {. _ / _ \\ {} \[ _ \] _} $unit]
        dict set added_count $unit $count
        incr added $count
    }
    puts "pass $pass: target [format %.1f $target] ps, $added delay buffers"
    if {!$added} break

    # Each chain is stacked on one spot until it is legalized, and the spread chain is slower.
    detailed_placement
    set before $units
    set units [measure_units]
    dict for {unit count} $added_count {
        set gain [expr {[lindex [dict get $units $unit] 0] - [lindex [dict get $before $unit] 0]}]
        if {$gain > 0} {
            dict set steps $unit [expr {$gain / $count}]
        }
    }
    unset added_count
}
set units [measure_units]
append balance_report \n\n [report_units $units "after balancing"]
set channel [open $reports/4_cts_balance.txt w]
puts $channel $balance_report
close $channel
puts [report_units $units "after balancing"]

write_db [file rootname $::env(OUTPUT)]_2_balanced.odb

# SCAN ORDER
# The chains were stitched by clock net before the tree, and the tree builder splits a net into leaves
# whose clocks differ. In S5 the hops between leaves took 917 hold buffers. Each chain is stitched again
# in the order of its clock leaves, latest leaf first, so that a hop stays on one leaf or goes to an
# earlier one. A chain still starts at the last partition's scan output and ends at the port's buffer.
proc buffer_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# A net left without loads goes, with the buffers that drove only it, up to the first net still in use.
proc remove_dangling {net} {
    while {$net ne "NULL" && ![load_count $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set enable_net [[$block findBTerm $scan_enable] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {[$inst findITerm SI] eq "NULL" || $enable eq "NULL" || [$enable getNet] eq "NULL"} continue
    if {[buffer_source [$enable getNet]] eq $enable_net} {
        lappend scan_flops $inst
    }
}

set old_nets {}
foreach inst $scan_flops {
    set pin [$inst findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
}
set last_partition [$block findInst [lindex [lsort [dict keys $partition_orients]] end]]
set chain_starts {}
set port_buffers {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend chain_starts [$last_partition findITerm ${scan_out}\[$index\]]
    set driver [[[$block findBTerm ${scan_out}\[$index\]] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "${scan_out}\[$index\] has no port buffer"
    }
    set input [[$driver getInst] findITerm A]
    lappend port_buffers $input
    lappend old_nets [$input getNet]
    $input disconnect
}

# Dangling nets go in order of name. Their handles sort by address, which changes from run to run, and the
# order of removal decides which freed ids the repair buffers get, and with them the cell order of every
# later step. Each net is looked up again, since it may have gone with the buffers of an earlier one.
set old_names {}
foreach net $old_nets {
    if {$net ne "NULL"} {
        lappend old_names [$net getName]
    }
}
foreach name [lsort -unique $old_names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_dangling $net
    }
}

# Clock leaves and their mean arrival at the slow corner
estimate_parasitics -placement
set leaf_flops [dict create]
foreach inst $scan_flops {
    dict lappend leaf_flops [[[$inst findITerm CLK] getNet] getName] $inst
}
set leaf_arrival [dict create]
set leaves {}
dict for {leaf flops} $leaf_flops {
    set arrival 0.0
    set x 0
    foreach inst $flops {
        set arrival [expr {$arrival + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr x [lindex [$inst getLocation] 0]
    }
    dict set leaf_arrival $leaf [expr {$arrival / [llength $flops]}]
    lappend leaves [list $leaf [expr {$x / [llength $flops]}]]
}

# Leaves from west to east, their flops from south to north, cut into chains of equal length
set sequence {}
foreach item [lsort -integer -index 1 $leaves] {
    set leaf [lindex $item 0]
    set flops [lmap inst [dict get $leaf_flops $leaf] {list $inst [lindex [$inst getLocation] 1]}]
    foreach pair [lsort -integer -index 1 $flops] {
        lappend sequence [list $leaf [lindex $pair 0]]
    }
}

# Within a chain the leaves go from the latest clock to the earliest, each leaf's flops nearest first.
set total [llength $sequence]
for {set index 0} {$index < $scan_chains} {incr index} {
    set first [expr {$total * $index / $scan_chains}]
    set last [expr {$total * ($index + 1) / $scan_chains - 1}]
    set groups [dict create]
    foreach item [lrange $sequence $first $last] {
        dict lappend groups {*}$item
    }
    set ranked [lmap leaf [dict keys $groups] {list $leaf [dict get $leaf_arrival $leaf]}]

    set start [lindex $chain_starts $index]
    lassign [$start getAvgXY] found x y
    set order {}
    foreach item [lsort -real -decreasing -index 1 $ranked] {
        set rest [dict get $groups [lindex $item 0]]
        while {[llength $rest]} {
            set best 0
            set best_distance -1
            set position 0
            foreach inst $rest {
                lassign [$inst getLocation] inst_x inst_y
                set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
                incr position
            }
            set inst [lindex $rest $best]
            set rest [lreplace $rest $best $best]
            lappend order $inst
            lassign [$inst getLocation] x y
        }
    }

    set net [$start getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_thread_[$last_partition getName]_$index]
        $start connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_[$inst getName]_QN]
            $output connect $net
        }
    }
    [lindex $port_buffers $index] connect $net
    puts "chain $index: [llength $order] flops on [dict size $groups] clock leaves"
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC chose on the tree
# before balancing. The balance moved the top's registers by up to a few tree buffers, and later stages
# read the SDC on the balanced tree: in run T4 the stale reference put the scan inputs 22 ps early against
# the global route stage's. The SDC is read again here, so that repair sees the reference that later stages see.
read_constraints [dict get $sdc_files $flow_mode]
set_propagated_clock [all_clocks]

# The estimates go stale with the new connections, and repair_timing stops on them (EST-0104). The long
# hops to and from the partition and the port are buffered by repair_design after global routing, because
# here it crashed after the edits (signal 11 in findFlatDbNet).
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

# The functional constraints hold scan_en low, which hides the scan inputs of the top's flops. Their hold is
# repaired with scan_en high under the same clock, which matches the shift mode in hold, and the functional
# case is set again after.
unset_case_analysis [get_ports $scan_enable]
set_case_analysis 1 [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin -verbose
report_worst_slack -min
unset_case_analysis [get_ports $scan_enable]
set_case_analysis 0 [get_ports $scan_enable]
global_connect

# DETAILED PLACEMENT
detailed_placement


# MIRRORING
# In place of optimize_mirroring, whose order follows addresses (flow/common/mirror.tcl).
source flow/common/mirror.tcl
mirror_cells $block
check_placement -verbose

# FEED-THROUGHS
# Last, on the placement that global routing starts from (flow/ppm_sync/feedthrough.tcl).
source flow/ppm_sync/feedthrough.tcl
balance_feedthroughs $block $reports/4_cts_feedthroughs.txt
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $reports/4_cts_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $reports/4_cts_hold_$corner.txt
}

# CLOCK SLEW
set_max_transition -clock_path $cts_max_slew [all_clocks]
foreach corner $corners {
    report_check_types -max_slew -violators -scenes $corner > $reports/4_cts_clock_slew_$corner.txt
}

utl::redirectFileBegin $reports/4_cts_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd

write_db $::env(OUTPUT)
