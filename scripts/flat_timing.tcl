proc option {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set faults {}
set summary {}
proc fault {text} {
    lappend ::faults $text
    lappend ::summary "FAIL $text"
    puts "FAIL $text"
}

proc figure {name value {verdict ""}} {
    set line [string trim "FIGURE $name $value $verdict"]
    lappend ::summary $line
    puts $line
}

# SETTINGS
set corner [option FLAT_CORNER SS]
set mode [option FLAT_MODE func]
set top_out [option FLAT_TOP_OUT build/signoff/ppm_sync]
set fold_out [option FLAT_FOLD_OUT build/signoff/ppm_fold]
set top_netlist [option FLAT_TOP_NETLIST $top_out/layout/final.v]
set fold_netlist [option FLAT_FOLD_NETLIST $fold_out/layout/final.v]
set parasitics [option FLAT_PARASITICS joined]
set clocks [option FLAT_CLOCKS propagated]
set sdc [option FLAT_SDC constraints/ppm_sync_$mode.sdc]
set partitions {u_fold0 u_fold1 u_fold2 u_fold3}
sta::set_thread_count [option THREADS 3]

if {$corner ni {SS FF}} {
    puts "FAIL corner $corner is neither SS nor FF"
    exit 1
}
if {$parasitics ni {joined none}} {
    puts "FAIL parasitics must be joined or none, not $parasitics"
    exit 1
}
if {$clocks ni {propagated ideal}} {
    puts "FAIL clocks must be propagated or ideal, not $clocks"
    exit 1
}
set inputs [list $top_netlist $fold_netlist $sdc]
if {$parasitics eq "joined"} {
    set flat_spef [option FLAT_SPEF build/targets/flat_$corner.spef]
    lappend inputs $flat_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL missing input $file"
        exit 1
    }
}
set opening [list "netlists $top_netlist and $fold_netlist"]
switch $parasitics {
    joined { lappend opening "parasitics $flat_spef, both levels joined at the partition ports" }
    none { lappend opening "no parasitics, estimate: wires carry no load" }
}
if {$clocks eq "ideal"} {
    lappend opening "ideal clocks, estimate: no clock tree"
}
puts "flat timing of ppm_sync, mode $mode, corner $corner"
puts [join $opening "\n"]

# LIBERTY
# Every threshold flavour is read, because repair may use SLVT and the port driver of the SDC is RVT.
# The partition's own Liberty view is left out, so that it links as a module.
suppress_msg 1212
source flow/common/libraries.tcl
set vt_list {LVT SLVT RVT}
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [concat [stdcell_libs [dict get {SS slow FF fast} $corner]] \
    [list $platform/fakeram_256x64.lib $platform/fakeram7_256x256.lib]]

source scripts/liberty_gates.tcl
set mended [option FLAT_LIBERTY_DIR build/targets/liberty]
foreach lib $libraries {
    read_liberty [gate_liberty $lib $mended]
}

# NETLISTS
read_verilog $fold_netlist
read_verilog $top_netlist
link_design ppm_sync
set registers [all_registers -cells]
foreach name $partitions {
    set instance [get_cells -quiet $name]
    if {$instance eq "" || ![get_property $instance is_hierarchical]} {
        fault "$name is not linked as a module"
        continue
    }
    set count 0
    foreach register $registers {
        if {[string match $name/* [get_full_name $register]]} { incr count }
    }
    figure ${name}_registers $count
    if {!$count} { fault "$name holds no register" }
}
set unlinked 0
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq ""} { incr unlinked }
}
if {$unlinked} { fault "$unlinked instances have no Liberty cell" }

# PARASITICS
# The file is read again after the SDC, because OpenSTA times a port load set after the first read
# wrongly. A read replaces the whole network of every net it names, so the two levels are read as one
# file joined at the partition ports. Reading the top's file again after the partitions' with -path
# left the partition side of every port net without wire.
proc read_parasitics {} {
    global parasitics flat_spef
    if {$parasitics eq "joined"} {
        read_spef $flat_spef
    }
}
read_parasitics

# CONSTRAINTS
# The port budgets of the SDC count from the tree's mean arrival only when clock_tree_built is set.
if {$clocks eq "propagated"} {
    set clock_tree_built 1
}
# The SDC's early derate of the partition's view finds no such cell here, where the partition is flat.
read_sdc $sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# PORT REFERENCE
# The SDC counts the port budgets from the register nearest the mean clock arrival. In the top's own
# sign-off the partitions are blocks and only the top's registers count, while here every partition
# register would too, which moved the reference 60 ps early at FF and put the input ports 15 ps under
# hold. The SDC's port lines are set again from the top register nearest the top's own mean.
if {$clocks eq "propagated"} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock [all_clocks]] {
        if {[string match u_fold* [get_full_name $pin]]} continue
        set first [get_property $pin arrival_min_rise]
        set last [get_property $pin arrival_max_rise]
        if {![string is double -strict $first] || ![string is double -strict $last] || abs($last) > 1e20} continue
        lappend arrivals [list [expr {($first + $last) / 2}] $pin]
    }
    if {![llength $arrivals]} {
        fault "no clocked register of the top for the port reference"
    } else {
        set port_mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
        set reference [lindex [lsort -real -index 0 [lmap item $arrivals {
            list [expr {abs([lindex $item 0] - $port_mean)}] [lindex $item 1]}]] 0 1]
        figure port_reference_arrival_ps [format %.1f $port_mean]
        set outside [list -clock [lindex [all_clocks] 0] -reference_pin $reference]
        set stream [open $sdc]
        set replayed 0
        foreach line [split [read $stream] "\n"] {
            if {[regexp {^\s*set_(input|output)_delay \{\*\}\$outside } $line]} {
                eval $line
                incr replayed
            }
        }
        close $stream
        if {!$replayed} { fault "no port budget line found in $sdc" }
        lappend summary "port budgets: $replayed lines of $sdc set again from [get_full_name $reference]"
        puts [lindex $summary end]
    }
}

# The top's SDC knows only its own SRAM, so the ring SRAMs inside the partitions get the same 10% derate
# for their typical-only view here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
read_parasitics

# ANNOTATION
# Every driver with a load must reach each of its loads through extracted wire, on both sides of a
# partition port. A driver with no load (a spare cell's output) has no wire to extract. With ideal clocks
# the clock nets are left out too, since placement estimates skip them.
if {$parasitics ne "none"} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set section ""
    set unparsed 0
    foreach kind {unannotated partial} {
        set found($kind) -1
        set listed($kind) {}
    }
    set partial_loads {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> number]} {
            set section unannotated
            set found($section) $number
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> number]} {
            set section partial
            set found($section) $number
        } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
            lappend partial_loads $name
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
            lappend listed($section) $name
        } elseif {[string trim $line] ne ""} {
            incr unparsed
        }
    }
    foreach kind {unannotated partial} {
        if {$found($kind) < 0 || $found($kind) != [llength $listed($kind)]} {
            fault "report_parasitic_annotation gave $found($kind) $kind drivers and listed [llength $listed($kind)]"
        }
    }
    if {$unparsed} { fault "$unparsed lines of report_parasitic_annotation not parsed" }

    if {$clocks eq "ideal"} {
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                set clock_source([get_full_name $source]) 1
            }
        }
    }
    set unloaded 0
    set skipped 0
    set missing {}
    foreach name $listed(unannotated) {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} {
            lappend missing "$name (not found)"
            continue
        }
        if {[info exists clock_source($name)] || ($clocks eq "ideal" && [sta::is_clock $pin])} {
            incr skipped
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {$net ne "" && $net ne "NULL"} {
            foreach other [sta::net_connected_pins_sorted $net] {
                if {[$other is_load] && ![$other is_hierarchical]} { incr loads }
            }
        }
        if {$loads} {
            lappend missing "$name (net [get_full_name [$net highest_connected_net]], $loads loads)"
        } else {
            incr unloaded
        }
    }
    figure unannotated_drivers_unloaded $unloaded
    if {$clocks eq "ideal"} { figure unannotated_clock_drivers_ideal $skipped }
    figure unannotated_drivers_loaded [llength $missing] [expr {[llength $missing] ? "FAIL" : "PASS"}]
    figure partially_annotated_drivers $found(partial) [expr {$found(partial) ? "FAIL" : "PASS"}]
    foreach line [lrange $missing 0 19] {
        puts "unannotated driver $line"
    }
    foreach name [lrange $listed(partial) 0 19] {
        puts "partially annotated driver $name"
    }
    if {[llength $missing]} { fault "[llength $missing] drivers with loads carry no parasitics" }
    if {$found(partial) > 0} {
        fault "$found(partial) drivers reach [llength $partial_loads] loads without parasitics"
    }
}

# CLOCKING
# Spare flops have their clock pin tied, so they are counted apart from registers that lost their clock.
set clocked [all_registers -clock_pins -clock [all_clocks]]
foreach pin $clocked {
    set has_clock([get_full_name $pin]) 1
}
set spares 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {[info exists has_clock([get_full_name $pin])]} continue
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr spares
    } else {
        incr unclocked
    }
}

# A register that the clock reaches with no rising edge is as good as unclocked, and its latency is
# kept for the skew below.
foreach group {top fold} {
    set early($group) {}
    set late($group) {}
}
set falling 0
foreach pin $clocked {
    set first [get_property $pin arrival_min_rise]
    set last [get_property $pin arrival_max_rise]
    if {![string is double -strict $first] || ![string is double -strict $last] || abs($last) > 1e20} {
        incr falling
        continue
    }
    set group [expr {[string match u_fold* [get_full_name $pin]] ? "fold" : "top"}]
    lappend early($group) $first
    lappend late($group) $last
}
figure spare_registers $spares
figure unclocked_registers $unclocked [expr {$unclocked ? "FAIL" : "PASS"}]
figure registers_without_rising_clock $falling [expr {$falling ? "FAIL" : "PASS"}]
if {$unclocked} { fault "$unclocked registers see no clock" }
if {$falling} { fault "$falling registers see no rising clock edge" }

# SETUP AND HOLD
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e20} {
        fault "no $check path was timed"
        continue
    }
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    figure ${check}_wns_ps [format %.1f $worst] $verdict
    figure ${check}_tns_ps [format %.1f $total]
    set expanded {-format full_clock_expanded -digits 1 -fields {slew cap fanout}}
    with_output_to_variable worst_path($check) [list report_checks -path_delay $side {*}$expanded]
    if {![string match "*slack (*" $worst_path($check)]} {
        fault "no worst $check path reported"
    }
    if {$worst < 0} {
        report_checks -path_delay $side -group_path_count 3 {*}$expanded
    } else {
        puts -nonewline $worst_path($check)
    }

    # Failing endpoints by the level that launches and the level that captures.
    set kinds {}
    set misses 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] >= 0} continue
        set from [expr {[string match u_fold* [get_full_name [get_property $path startpoint]]] ? "partition" : "top"}]
        set to [expr {[string match u_fold* [get_full_name [get_property $path endpoint]]] ? "partition" : "top"}]
        dict incr kinds "$from to $to"
        incr misses
    }
    figure ${check}_miss_endpoints $misses
    dict for {kind count} $kinds {
        lappend summary "$check misses, $kind: $count endpoints"
        puts [lindex $summary end]
    }
    if {$worst < 0} { fault "$check slack [format %.1f $worst] ps" }
}

# CLOCK SKEW
# Latency of the rising edge at every clocked register, the top's own against the partitions'. Without a
# tree these are the delays of one unbuffered net and mean nothing, but the figures are still printed.
if {$clocks eq "ideal"} {
    puts "clock latencies below are of the unbuffered clock net, not of a tree"
}
foreach group {top fold} {
    if {![llength $late($group)]} {
        fault "no clocked register in the $group group"
        continue
    }
    set low($group) [tcl::mathfunc::min {*}$early($group)]
    set high($group) [tcl::mathfunc::max {*}$late($group)]
    set mean($group) [expr {[tcl::mathop::+ {*}$late($group)] / [llength $late($group)]}]
    figure clock_latency_${group}_min_ps [format %.1f $low($group)]
    figure clock_latency_${group}_mean_ps [format %.1f $mean($group)]
    figure clock_latency_${group}_max_ps [format %.1f $high($group)]
}
if {[info exists mean(top)] && [info exists mean(fold)]} {
    figure clock_offset_fold_top_ps [format %.1f [expr {$mean(fold) - $mean(top)}]]
    figure clock_skew_top_fold_ps [format %.1f [expr {max($high(top) - $low(fold), $high(fold) - $low(top))}]]
}
set skew_report ""
if {$clocks eq "propagated"} {
    with_output_to_variable skew_report {
        report_clock_skew -setup -digits 1
        report_clock_skew -hold -digits 1
    }
    puts -nonewline $skew_report
    if {![string match "*setup skew*hold skew*" $skew_report]} { fault "report_clock_skew gave no skew" }
}

if {[llength $faults]} {
    lappend summary "FAIL flat timing, mode $mode, corner $corner: [llength $faults] faults"
} else {
    lappend summary "PASS flat timing, mode $mode, corner $corner"
}
puts [lindex $summary end]

# EXCERPT
set excerpt [option FLAT_EXCERPT ""]
if {$excerpt ne ""} {
    set design [option FLAT_DESIGN ""]
    set run [option FLAT_RUN ""]
    set commit [option FLAT_COMMIT ""]
    set target [option FLAT_TARGET ""]
    set arrival {^(FIGURE (clock|port_reference)_|port budgets)}
    file mkdir [file dirname $excerpt]
    set stream [open $excerpt w]
    puts $stream "flat timing of ppm_sync[expr {$design ne "" ? ", $design design" : ""}], mode $mode, corner $corner"
    puts $stream "[expr {$run ne "" ? "run $run" : "run not named"}], [expr {$commit ne "" ? "commit $commit" : "commit not known"}]"
    puts $stream "written by scripts/flat_timing.tcl[expr {$target ne "" ? " through make $target" : ""}]"
    puts $stream [join $opening "\n"]

    puts $stream "\nSUMMARY"
    puts $stream [join [lsearch -all -inline -not -regexp $summary $arrival] "\n"]
    foreach {check title} {setup "WORST SETUP PATH" hold "WORST HOLD PATH"} {
        puts $stream "\n$title"
        if {[info exists worst_path($check)]} {
            puts $stream [string trim $worst_path($check) "\n"]
        } else {
            puts $stream "no $check path was timed"
        }
    }

    puts $stream "\nCLOCK ARRIVAL"
    puts $stream [join [lsearch -all -inline -regexp $summary $arrival] "\n"]
    if {$skew_report ne ""} { puts $stream [string trim $skew_report "\n"] }
    close $stream
    puts "excerpt $excerpt"
}
exit [expr {[llength $faults] > 0}]
