source flow/common/open.tcl
set corner [lindex $corners 0]
set tag [dict get $view_corners $corner]
set views $::env(VIEWS)
file mkdir $views

# DESIGN
# One corner a session: with several loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the top. The port driver is left out of the constraints, because write_timing_model would count
# the clock port's driver into every arc.
read_db $::env(RESULTS)/final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner $corner $::env(RESULTS)/final.spef
set ::clock_tree_built 1
set ::sdc_no_driving_cell 1
read_constraints [dict get $sdc_files func]
set_propagated_clock [all_clocks]

# The top's tree reaches the partition's clock pin with 32, 24 and 19 ps of slew at SS, TT and FF, and each
# ps of it adds about 0.2 ps inside the partition. The view is timed with that slew, because with an ideal
# clock the top reads hold at the partition's inputs about 4 ps short at FF.
set clock_slew [dict get {slow 32 typical 24 fast 19} $corner]   ;# ps
set_input_transition $clock_slew [get_ports $clock_port]

# TIMING MODEL
set model $views/${design}_$tag.model.lib
write_timing_model -library_name ${design}_$tag -cell_name $design $model
set stream [open $model]
set text [read $stream]
close $stream
file delete $model

# Start and end of each brace-delimited group that begins with the pattern.
proc blocks {text pattern} {
    set found {}
    foreach range [regexp -all -indices -inline $pattern $text] {
        set first [lindex $range 0]
        set depth 0
        for {set last [string first "\{" $text $first]} {$last < [string length $text]} {incr last} {
            set character [string index $text $last]
            if {$character eq "\{"} { incr depth }
            if {$character eq "\}" && [incr depth -1] == 0} break
        }
        lappend found [list $first $last]
    }
    return $found
}

# MODEL PINS
# The load axis and the pin capacitance of each output, which the top adds to the load that it looks up.
foreach range [blocks $text {pin\("[^"]+"\) \{}] {
    set pin [string range $text {*}$range]
    regexp {pin\("([^"]+)"\)} $pin -> name
    if {![regexp {timing_type : rising_edge;.*?index_1\("([^"]*)"\)} $pin -> axis]} continue
    if {![regexp {capacitance : ([0-9.]+);} $pin -> capacitance]} { error "no capacitance on pin $name" }
    dict set axes $name [split [string map {" " ""} $axis] ,]
    dict set pin_loads $name $capacitance
}
set points [lsort -unique [lmap axis [dict values $axes] {llength $axis}]]
if {[llength $points] != 1} { error "output load axes of unequal length: $points" }

# DERATED TIMING
# write_timing_model sets the SDC's derates aside, keeps only the late clock-to-output and gives each check
# one value for an ideal input edge, so the partition is timed again here with the derates in place. Every
# input changes at the clock source, with no uncertainty, so that a setup margin is the period less the
# slack and a hold margin is the negative slack.
set period [get_property [get_clocks $clock_port] period]
set_clock_uncertainty 0 [all_clocks]
set data_inputs [all_inputs -no_clocks]
unset_input_delay $data_inputs
set_input_delay 0 -clock [get_clocks $clock_port] $data_inputs

proc worst_path {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} { return "" }
    return [lindex $ends 0]
}

# The top drives the partition's inputs with 10 to 300 ps of slew at FF, which moves their setup and hold
# by several ps, so the checks are tables over the input slew. Between two points the top interpolates,
# and where the margin bends the line falls short of it (30 fs at a scan input at 138 ps at SS, between
# 120 and 160). Each interval is timed at its middle too, and both its points are raised by what the line
# misses there.
set input_slews {5 10 20 40 60 80 120 160 240 320 480}   ;# ps
set middles [lmap low [lrange $input_slews 0 end-1] high [lrange $input_slews 1 end] {expr {($low + $high) / 2.0}}]
foreach slew [concat $input_slews $middles] {
    set_input_transition $slew $data_inputs
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set path [worst_path -${edge}_from $port -path_delay max]
            if {$path ne ""} { lappend margin($name,setup,$edge) [expr {$period - [get_property $path slack]}] }
            set path [worst_path -${edge}_from $port -path_delay min]
            if {$path ne ""} { lappend margin($name,hold,$edge) [expr {-[get_property $path slack]}] }
        }
    }
}
set slew_points [llength $input_slews]
set raised 0.0
foreach key [array names margin] {
    set values $margin($key)
    if {[llength $values] != $slew_points + [llength $middles]} { error "$key timed at [llength $values] slews" }
    set table [lrange $values 0 $slew_points-1]
    set lift [lrepeat $slew_points 0.0]
    for {set index 0} {$index < $slew_points - 1} {incr index} {
        set line [expr {([lindex $table $index] + [lindex $table $index+1]) / 2.0}]
        set miss [expr {[lindex $values $slew_points+$index] - $line}]
        foreach point [list $index [expr {$index + 1}]] {
            lset lift $point [expr {max([lindex $lift $point], $miss)}]
        }
    }
    set margin($key) [lmap value $table extra $lift {expr {$value + $extra}}]
    set raised [expr {max($raised, [tcl::mathfunc::max {*}$lift])}]
}
puts [format "input checks raised by up to %.1f fs for interpolation" [expr {$raised * 1e3}]]
set_input_transition 0 $data_inputs

# Each output is timed at every load of its axis, less its pin capacitance. The parasitics are read again
# after each change of load, because OpenSTA keeps the wires reduced for the load that it timed first.
# A scan output on a flop that also drives logic has more pin capacitance than the axis's first loads,
# which no outside load can reach, and is timed there with no load of its own.
for {set point 0} {$point < $points} {incr point} {
    dict for {name axis} $axes {
        set_load [expr {max(0.0, [lindex $axis $point] - [dict get $pin_loads $name])}] [get_ports $name]
    }
    read_spef -corner $corner $::env(RESULTS)/final.spef
    dict for {name axis} $axes {
        foreach edge {rise fall} {
            foreach side {min max} {
                set path [worst_path -${edge}_to [get_ports $name] -path_delay $side]
                if {$path eq ""} { error "no $side path to $name $edge" }
                lappend arrival($name,$side,$edge) [get_property [lindex [get_property $path points] end] arrival]
            }
        }
    }
}

# LIBERTY
# Each clock-to-output arc is written twice, with the late and with the early arrivals, and the top times
# the view without derates. OpenSTA keeps one arc for a pin pair and condition, and drops an unconditional
# arc beside conditional ones, so each copy has a condition that is always true.
proc timed_arc {group name side condition} {
    global arrival
    set timed [string map [list "timing_type : rising_edge;" "timing_type : rising_edge;\n        when : \"$condition\";"] $group]
    foreach {table edge} {cell_rise rise cell_fall fall} {
        set values [join [lmap value $arrival($name,$side,$edge) {format %.5f $value}] ,]
        set pattern [format {(%s\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")[^"]*} $table]
        if {![regsub $pattern $timed "\\1$values" timed]} { error "no $table table in the arc of $name" }
    }
    return $timed
}

set liberty ""
set cursor 0
set arcs 0
set constraints 0
foreach range [blocks $text {pin\("[^"]+"\) \{}] {
    lassign $range first last
    set pin [string range $text $first $last]
    regexp {pin\("([^"]+)"\)} $pin -> name
    append liberty [string range $text $cursor [expr {$first - 1}]]
    set cursor [expr {$last + 1}]

    set edited $pin
    foreach group_range [blocks $pin {timing\(\) \{}] {
        set group [string range $pin {*}$group_range]
        if {![regexp {timing_type : (\w+);} $group -> type]} continue
        switch $type {
            rising_edge {
                set late [timed_arc $group $name max "($scan_enable) + (!$scan_enable)"]
                set early [timed_arc $group $name min "(!$scan_enable) + ($scan_enable)"]
                set edited [string map [list $group "$late\n      $early"] $edited]
                incr arcs
            }
            setup_rising - hold_rising {
                set check [dict get {setup_rising setup hold_rising hold} $type]
                set replaced $group
                foreach {table edge} {rise_constraint rise fall_constraint fall} {
                    if {![info exists margin($name,$check,$edge)]} { error "no $check margin measured at $name $edge" }
                    set values [join [lmap value $margin($name,$check,$edge) {format %.5f $value}] ,]
                    set pattern [format {%s\(scalar\) \{\s*values\("[^"]*"\);} $table]
                    set table_text "$table\(input_slew) \{\n          index_1(\"[join $input_slews ,]\");\n          values(\"$values\");"
                    if {![regsub $pattern $replaced $table_text replaced]} { error "no $table at $name" }
                }
                set edited [string map [list $group $replaced] $edited]
                incr constraints
            }
        }
    }
    append liberty $edited
}
append liberty [string range $text $cursor end]
set template "  lu_table_template(input_slew) \{\n    variable_1 : constrained_pin_transition;\n"
append template "    index_1(\"[join $input_slews ,]\");\n  \}\n"
if {![regsub {\n  lu_table_template\(} $liberty "\n$template  lu_table_template(" liberty]} { error "no table template in the model" }
if {$arcs != [dict size $axes]} { error "$arcs clock-to-output arcs written for [dict size $axes] outputs" }

set stream [open $views/${design}_$tag.lib w]
puts -nonewline $stream $liberty
close $stream
puts "view ${design}_$tag: $arcs outputs with early and late arcs, $constraints checks derated"

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
