source $::env(FLOW_CONFIG)
source flow/common/libraries.tcl
source scripts/handoff_slacks.tcl
sta::set_thread_count 1
suppress_msg 1212
set corner $::env(CORNER)
set tag [dict get $view_corners $corner]
set mode $::env(MODE)
set views $::env(VIEWS)
set sdc $views/${design}_${mode}_$tag.sdc
set tolerance 0.1                         ;# ps

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

foreach file [list $views/$design.v $views/$design.spef $sdc $::env(REFERENCE)] {
    if {![file readable $file]} { fail "missing input $file" }
}

# DESIGN
# Hand-off netlist, SPEF and SDC with the kit's Liberty, read as sign-off reads it, and the partition's
# hand-off view, in a plain OpenSTA session.
source scripts/liberty_gates.tcl
foreach lib [concat [stdcell_libs $corner] [dict get $macro_libs $corner]] {
    read_liberty [gate_liberty $lib $::env(OUT)/liberty]
}
read_verilog $views/$design.v
link_design $design
read_spef $views/$design.spef
if {[catch {read_sdc $sdc} message]} { fail "$sdc: $message" }

# TIMING
report_checks -path_delay max -digits 3 > $::env(OUT)/${mode}_${tag}_setup.txt
report_checks -path_delay min -digits 3 > $::env(OUT)/${mode}_${tag}_hold.txt
set measured [port_slacks]

# COMPARISON
# Every line must name the same check, scope and port as the original SDC's table, and its slack must
# agree within the tolerance, or both must be none.
set stream [open $::env(REFERENCE)]
set expected [split [string trimright [read $stream] \n] \n]
close $stream
if {[llength $expected] != [llength $measured]} {
    fail "$sdc: [llength $measured] slack lines against [llength $expected] from the original SDC"
}
set misses 0
set largest 0.0
foreach want $expected have $measured {
    lassign $want check scope name want_slack
    lassign $have have_check have_scope have_name have_slack
    if {"$check $scope $name" ne "$have_check $have_scope $have_name"} { fail "$sdc: '$have' where '$want' was expected" }
    if {$want_slack eq "none" || $have_slack eq "none"} {
        if {$want_slack ne $have_slack} {
            puts "MISS $check $scope $name: $have_slack ps, original $want_slack ps"
            incr misses
        }
        continue
    }
    set difference [expr {abs($have_slack - $want_slack)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
        puts "MISS $check $scope $name: $have_slack ps, original $want_slack ps"
        incr misses
    }
}
set worst [lmap line [lsearch -all -inline $measured {* design -*}] {lindex $line 3}]
set summary [format "%s %s %s: setup %s ps, hold %s ps, %d lines, largest difference %.3f ps, %d misses" \
    $design $mode $tag {*}$worst [llength $measured] $largest $misses]
if {$misses} { fail $summary }
puts "PASS $summary"
