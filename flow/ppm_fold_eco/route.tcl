source flow/common/open.tcl
source $::env(ECO_CONFIG)
set ::clock_tree_built 1
load_design $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
set attempt $::env(ATTEMPT)
set removed_file $reports/7_2_route_removed.txt

# DETAILED ROUTING
# Nets that kept their wires are held in the router's first passes, so only the nets that the patch
# touched are routed. The router can stop on a pin without an access point (DRT-1231), on a net that
# the patch did not touch. That net's wires are then removed too, and the route runs again from the
# patched database in a session of its own: a second route in one session kept 264 markers to the
# last pass where the same route in a fresh session routed clean. Each attempt is one session, and
# the make rule starts the next one while this stage exits with status 2.
set removed {}
if {$attempt > 1} {
    if {![file readable $removed_file]} { error "attempt $attempt has no list of removed nets" }
    set channel [open $removed_file]
    set removed [split [string trim [read $channel]] \n]
    close $channel
}
foreach name $removed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name to remove the wires of" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "attempt $attempt: wires of [llength $removed] kept nets removed: [join $removed {, }]"

set log $reports/7_2_route_attempt$attempt.log
utl::teeFileBegin $log
set failed [catch {
    detailed_route -output_drc $reports/7_2_route_drc.rpt -droute_end_iter $eco_route_end_iteration \
        -drc_report_iter_step 5 -verbose 1
} message]
utl::teeFileEnd
if {$failed} {
    set channel [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $pins] || $attempt >= $eco_route_attempts} {
        error "detailed routing failed in attempt $attempt: $message"
    }
    foreach {line pin} $pins {
        set name [[[$block findITerm $pin] getNet] getName]
        puts "attempt $attempt: $line, so the wires of $name are removed in the next attempt"
        if {$name ni $removed} { lappend removed $name }
    }
    set channel [open $removed_file w]
    puts $channel [join $removed \n]
    close $channel
    exit 2
}

set channel [open $reports/7_2_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "late change detailed route: $markers markers in attempt $attempt"
if {$markers} {
    error "$markers routing markers remain after the late change"
}
check_antennas -report_file $reports/7_2_antennas.txt
write_db $::env(OUTPUT)
