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
# The top's tree reaches the partition's clock pin with 32, 24 and 19 ps of slew at SS, TT and FF, and each
# ps of it adds about 0.2 ps inside the partition. The view is timed with that slew, because with an ideal
# clock the top reads hold at the partition's inputs about 4 ps short at FF.
set clock_slew [dict get {slow 32 typical 24 fast 19} $corner]   ;# ps
set_input_transition $clock_slew [get_ports $clock_port]
set ::clock_tree_built 1
set ::sdc_no_driving_cell 1
read_constraints [dict get $sdc_files func]
set_propagated_clock [all_clocks]

# BUDGETS
# The partition's port budgets count from the clock arrival at the register that its SDC takes as reference,
# late for -max and early for -min, and are read back from the constraints as OpenSTA holds them. At the top
# that register is clocked from the partition's clock pin through the partition's own tree, with no port
# driver and with the top's slew, so its arrival is taken here in the view's conditions and written beside
# the view for the budget check. The partition's own sign-off counts the port driver in as well: on F9 its
# reference reads 293.7 ps late at SS against 278.8 ps here, and taken from there it would count the
# driver twice at the top.
set chosen [array names ::clock_arrival::chosen $clock_port,*]
if {[llength $chosen] != 1} { error "the SDC chose [llength $chosen] reference registers for $clock_port" }
set reference_pin $::clock_arrival::chosen([lindex $chosen 0])
set reference_late [get_property $reference_pin arrival_max_rise]
set reference_early [get_property $reference_pin arrival_min_rise]
set written $views/${design}_$tag.budgets.sdc
write_sdc -digits 4 $written
set stream [open $written]
set sdc_text [read $stream]
close $stream
file delete $written
foreach {key pattern} {setup_uncertainty {set_clock_uncertainty -setup (\S+)} hold_uncertainty {set_clock_uncertainty -hold (\S+)}} {
    if {![regexp -line "^$pattern" $sdc_text -> $key]} { error "the constraints give no $key" }
}
set budgets {}
foreach line [split $sdc_text \n] {
    if {![string match set_input_delay* $line] && ![string match set_output_delay* $line]} continue
    if {![regexp {^set_(input|output)_delay (\S+) .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
              $line -> direction value reference port]} {
        error "unparsed constraint: $line"
    }
    if {$reference ne [get_full_name $reference_pin]} { error "$port counts from $reference, not [get_full_name $reference_pin]" }
    set sides [lsearch -all -inline -regexp [split $line] {^-(max|min)$}]
    if {![llength $sides]} { set sides {-max -min} }
    foreach side $sides {
        set side [string range $side 1 end]
        if {[dict exists $budgets $port $side] && [dict get $budgets $port $side] != $value} {
            error "$port has two -$side budgets"
        }
        dict set budgets $port $side $value
    }
}
puts [format "budgets of %d ports from %s: late %.2f ps, early %.2f ps" [dict size $budgets] \
    [get_full_name $reference_pin] $reference_late $reference_early]
set stream [open $views/${design}_reference_$tag.txt w]
puts $stream "reference [get_full_name $reference_pin]"
puts $stream [format "late %.4f\nearly %.4f\nclock_slew %.1f" $reference_late $reference_early $clock_slew]
close $stream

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

# BUDGET VIEW
# The top closes against the stricter of each pin's own timing and its budget, so that a rebuild of the top
# can't spend the slack that the partition has behind a pin. An input's setup check becomes at least the
# period less the late reference and the -max budget, its hold check at least the early reference and the
# -min budget, both less the uncertainty that the top adds again. An output's late arrival becomes at least
# the late reference, the period less the setup uncertainty and the -max budget, and its early arrival at
# most the early reference and the hold uncertainty less the -min budget. The partition closes against
# the same budgets, so where it has closed the budget is the stricter. Sign-off and the hand-off read the
# partition's own view. The top times an input's setup against the early clock at the partition pin with
# credit for the common path, where the budget check counts from the late clock at the pin, so the view
# holds the top's inputs tighter than the check by the pin's clock spread past the common path: 16.4 ps
# at SS and 10.0 ps at FF on S9, on both sides.
proc bounded {text table bound side} {
    set pattern [format {(%s\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)} $table]
    if {![regexp $pattern $text -> head values]} { error "no $table table" }
    set values [join [lmap value [split $values ,] {format %.5f [expr {$side eq "max" ? max($value, $bound) : min($value, $bound)}]}] ,]
    regsub $pattern $text "\\1$values" text
    return $text
}

set budget_liberty ""
set cursor 0
set bounded_pins 0
foreach range [blocks $liberty {pin\("[^"]+"\) \{}] {
    lassign $range first last
    set pin [string range $liberty $first $last]
    regexp {pin\("([^"]+)"\)} $pin -> name
    append budget_liberty [string range $liberty $cursor [expr {$first - 1}]]
    set cursor [expr {$last + 1}]
    if {$name eq $clock_port || ![llength [blocks $pin {timing\(\) \{}]]} {
        append budget_liberty $pin
        continue
    }
    if {![dict exists $budgets $name max] || ![dict exists $budgets $name min]} { error "$name has no budget" }
    set late_budget [dict get $budgets $name max]
    set early_budget [dict get $budgets $name min]
    set edited $pin
    foreach group_range [blocks $pin {timing\(\) \{}] {
        set group [string range $pin {*}$group_range]
        if {![regexp {timing_type : (\w+);} $group -> type]} continue
        set replaced $group
        switch $type {
            setup_rising {
                set bound [expr {$period - $reference_late - $late_budget - $setup_uncertainty}]
                foreach table {rise_constraint fall_constraint} { set replaced [bounded $replaced $table $bound max] }
            }
            hold_rising {
                set bound [expr {$reference_early + $early_budget - $hold_uncertainty}]
                foreach table {rise_constraint fall_constraint} { set replaced [bounded $replaced $table $bound max] }
            }
            rising_edge {
                if {[string match "*when : \"($scan_enable) + (!$scan_enable)\"*" $group] && \
                        [string match "$scan_out*" $name]} {
                    # A scan output feeds the next partition's scan input, whose bound already counts from
                    # the launching edge. Its -max budget is one of mode shift, at a 10 ns period, and the
                    # flow times shift at the functional period: the two bounds together would ask for
                    # 966 ps of a 909 ps cycle. Its late arc keeps the partition's own timing, and the
                    # budget check holds it in mode shift.
                    continue
                } elseif {[string match "*when : \"($scan_enable) + (!$scan_enable)\"*" $group]} {
                    set bound [expr {$reference_late + $period - $setup_uncertainty - $late_budget}]
                    set side max
                } elseif {[string match "*when : \"(!$scan_enable) + ($scan_enable)\"*" $group]} {
                    set bound [expr {$reference_early + $hold_uncertainty - $early_budget}]
                    set side min
                } else {
                    error "arc of $name is neither the late nor the early copy"
                }
                foreach table {cell_rise cell_fall} { set replaced [bounded $replaced $table $bound $side] }
            }
            default continue
        }
        set edited [string map [list $group $replaced] $edited]
    }
    if {$edited ne $pin} { incr bounded_pins }
    append budget_liberty $edited
}
append budget_liberty [string range $liberty $cursor end]
if {![regsub "^library \\(${design}_$tag\\)" $budget_liberty "library (${design}_budget_$tag)" budget_liberty]} {
    error "no library header in the view"
}
set stream [open $views/${design}_budget_$tag.lib w]
puts -nonewline $stream $budget_liberty
close $stream
puts "view ${design}_budget_$tag: $bounded_pins pins bounded by their budgets"
