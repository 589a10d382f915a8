# The sequential libraries are read as sign-off reads them, so that in mode shift the budgets count from
# the same reference register.
source scripts/liberty_gates.tcl
rename read_liberty read_kit_liberty
proc read_liberty {args} {
    read_kit_liberty {*}[lrange $args 0 end-1] [gate_liberty [lindex $args end] $::env(LIBERTY_DIR)]
}
source flow/common/open.tcl
source scripts/handoff_slacks.tcl
set corner [lindex $corners 0]
set tag [dict get $view_corners $corner]
set mode $::env(MODE)
set original [dict get $sdc_files $mode]
set output $::env(OUTPUT)

# DESIGN
# Read as the finish stage and sign-off read it: layout, parasitics, then the committed SDC, which resolves
# its port budgets against this layout's clock tree.
read_db $::env(RESULTS)/final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner $corner $::env(RESULTS)/final.spef
set ::clock_tree_built 1
read_constraints $original
set_propagated_clock [all_clocks]

# REFERENCE REGISTER
# at_mean_arrival gave the clock and the register clock pin nearest the mean arrival at this corner.
set chosen [array get ::clock_arrival::chosen]
if {[llength $chosen] != 2} {
    error "$original: expected one reference pin from at_mean_arrival, found [expr {[llength $chosen] / 2}]"
}
lassign $chosen key pin
set clock [lindex [split $key ,] 0]
set reference [get_full_name $pin]
set early [get_property $pin arrival_min_rise]
set late [get_property $pin arrival_max_rise]
foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} { error "no clock arrival at $reference: $value" }
}

# ORIGINAL SLACKS
set stream [open $::env(SLACKS) w]
puts $stream [join [port_slacks] \n]
close $stream

# HAND-OFF SDC
# OpenSTA times a budget with a reference pin from that pin's clock arrival, late for -max and early for
# -min, and for an output it takes the arrival at the capture edge off the budget. Each budget line is
# written with that arrival folded in, and every other line is kept as it is.
proc budget {direction side delay} {
    global early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    if {$direction eq "input"} { return [format %.3f [expr {$delay + $arrival}]] }
    return [format %.3f [expr {$delay - $arrival}]]
}

set stream [open $original]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

set handoff [list "# Written by scripts/handoff_sdc.tcl from $original on the routed layout. The port budgets" \
    "# hold at the $tag corner alone, with a propagated clock." ""]
set budgets 0
foreach line $lines {
    if {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
        lappend handoff "# The budgets count from the clock arrival at $reference, the register nearest the" \
            "# mean arrival at $tag, which is [format %.3f $early] ps early and [format %.3f $late] ps late. An input budget adds" \
            "# it and an output budget subtracts it, the late arrival for -max and the early one for -min." \
            "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> name]} {
        if {$name ne $clock} { error "$original: at_mean_arrival of $name, but the reference pin is of $clock" }
        continue
    }
    if {[regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+) (.+)$} $line -> direction side delay targets]} {
        if {![string is double -strict $delay]} { error "$original: budget is not a number: $line" }
        lappend handoff "set_${direction}_delay -clock $clock -$side [budget $direction $side $delay] $targets"
        incr budgets
        continue
    }
    if {[regexp {outside|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival} $line]} {
        error "$original: line not understood: $line"
    }
    lappend handoff $line
}
if {$budgets == 0} { error "$original: no port budget found" }

set stream [open $output w]
puts $stream [join $handoff \n]
close $stream
puts [format "budgets %s %s %s: reference %s early %.3f late %.3f, %d lines" \
    $::env(RESULTS) $mode $tag $reference $early $late $budgets]
