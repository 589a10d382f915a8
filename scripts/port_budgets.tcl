proc option {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

# SETTINGS
set step [option BUDGET_STEP ports]
set corner [option BUDGET_CORNER SS]
set mode [option BUDGET_MODE func]
set fold_odb [option BUDGET_FOLD_ODB build/ppm_fold/final.odb]
set fold_out [option BUDGET_FOLD_OUT build/signoff/ppm_fold]
set top_odb [option BUDGET_TOP_ODB build/ppm_sync/final.odb]
set top_out [option BUDGET_TOP_OUT build/signoff/ppm_sync]
set fold_views [option BUDGET_FOLD_VIEWS build/ppm_fold/views]
set out [option BUDGET_OUT build/targets/budgets]
set partitions {u_fold0 u_fold1 u_fold2 u_fold3}
set reference_file $out/reference_${corner}_$mode.txt
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift" }
if {$step ni {reference ports}} { fail "step $step is neither reference nor ports" }
file mkdir $out

# LIBERTY
suppress_message STA 1212
source flow/common/libraries.tcl
source scripts/liberty_gates.tcl
set vt_list {LVT SLVT RVT}
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [concat [stdcell_libs [dict get {SS slow FF fast} $corner]] \
    [list $platform/fakeram_256x64.lib $platform/fakeram7_256x256.lib]]
if {$step eq "ports"} {
    lappend libraries $fold_views/ppm_fold_$corner.lib
}
foreach lib $libraries {
    if {![file readable $lib]} { fail "missing input $lib" }
    read_liberty [gate_liberty $lib $out/liberty]
}

# LAYOUT AND PARASITICS
# The routed database and the sign-off command's own extraction of it
if {$step eq "reference"} {
    lassign [list ppm_fold $fold_odb $fold_out/parasitics/$corner.spef] design odb spef
} else {
    lassign [list ppm_sync $top_odb $top_out/parasitics/$corner.spef] design odb spef
}
foreach file [list $odb $spef constraints/${design}_$mode.sdc] {
    if {![file readable $file]} { fail "missing input $file" }
}
read_db $odb
read_spef $spef
source /opt/signoff/sdc.tcl
set clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
puts "$design, mode $mode, corner $corner: [file normalize $odb], [file normalize $spef]"

# PARTITION REFERENCE AND BUDGETS
# The partition's budgets count from the clock arrival at the register that its SDC takes as reference,
# late for -max and early for -min, as OpenSTA times a budget with a reference pin. Each port's budgets are
# read back from the constraints as OpenSTA holds them.
if {$step eq "reference"} {
    set chosen [array names ::clock_arrival::chosen clk,*]
    if {[llength $chosen] != 1} { fail "the SDC chose [llength $chosen] reference registers for clk" }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $late $early] {
        if {![string is double -strict $value] || abs($value) > 1e20} { fail "no clock arrival at [get_full_name $pin]" }
    }
    set written $out/constraints_${corner}_$mode.sdc
    write_sdc -digits 4 $written
    set stream [open $written]
    set text [read $stream]
    close $stream

    set lines [list "reference [get_full_name $pin]" [format "late %.4f" $late] [format "early %.4f" $early]]
    foreach {key pattern} {period {create_clock -name clk -period (\S+)} \
                           setup_uncertainty {set_clock_uncertainty -setup (\S+)} \
                           hold_uncertainty {set_clock_uncertainty -hold (\S+)}} {
        if {![regexp -line "^$pattern" $text -> value]} { fail "$written gives no $key" }
        lappend lines "$key $value"
    }

    # One budget for each port, side and transition
    set budgets {}
    foreach line [split $text \n] {
        if {![string match set_input_delay* $line] && ![string match set_output_delay* $line]} continue
        if {![regexp {^set_(input|output)_delay (\S+) .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
                  $line -> direction value reference port]} {
            fail "unparsed constraint: $line"
        }
        if {$reference ne [get_full_name $pin]} { fail "$port counts from $reference, not from [get_full_name $pin]" }
        set sides [lsearch -all -inline -regexp [split $line] {^-(max|min)$}]
        if {![llength $sides]} { set sides {-max -min} }
        foreach side $sides {
            set key [list $port $direction [string range $side 1 end]]
            if {[dict exists $budgets $key] && [dict get $budgets $key] != $value} {
                fail "$port has two $side budgets ([dict get $budgets $key] and $value)"
            }
            dict set budgets $key $value
        }
    }
    set count 0
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
        foreach side {max min} {
            if {![dict exists $budgets [list $name $direction $side]]} { fail "$name has no $side budget" }
            lappend lines "budget $name $direction $side [dict get $budgets [list $name $direction $side]]"
            incr count
        }
    }
    set stream [open $reference_file w]
    puts $stream [join $lines \n]
    close $stream
    puts "reference [get_full_name $pin]: late [format %.1f $late] ps, early [format %.1f $early] ps"
    puts "$count budgets written to $reference_file"
    exit 0
}

# TOP SIDE OF EACH PARTITION PORT
# For an input, the latest and earliest arrival at the partition pin. For an output, the latest and earliest
# required time that the top's capturing registers put on the pin, turned into the output delay that would
# give it. Both count from the partition's reference register, which sits behind the partition's clock pin.
if {![file readable $reference_file]} { fail "missing input $reference_file" }
set stream [open $reference_file]
set reference {}
set budgets {}
foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    if {[regexp {^budget (\S+) (input|output) (max|min) (\S+)$} $line -> port direction side value]} {
        dict set budgets $port $side $value
    } elseif {[regexp {^(reference|late|early|period|setup_uncertainty|hold_uncertainty) (\S+)$} $line -> key value]} {
        dict set reference $key $value
    } else {
        fail "unparsed line of $reference_file: $line"
    }
}
close $stream
foreach key {reference late early period setup_uncertainty hold_uncertainty} {
    if {![dict exists $reference $key]} { fail "$reference_file gives no $key" }
}
foreach {key value} $reference { set $key $value }

# At the top the reference register is clocked from the partition's clock pin, with no port driver and with
# the top's slew. The partition's view session measures its arrival so and writes it beside the view; the
# reference step's arrival, taken with the partition's port driver, is printed beside it.
set view_reference_file $fold_views/ppm_fold_reference_$corner.txt
if {![file readable $view_reference_file]} { fail "missing input $view_reference_file" }
set stream [open $view_reference_file]
set view_reference {}
foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    if {![regexp {^(reference|late|early|clock_slew) (\S+)$} $line -> key value]} {
        fail "unparsed line of $view_reference_file: $line"
    }
    dict set view_reference $key $value
}
close $stream
foreach key {reference late early clock_slew} {
    if {![dict exists $view_reference $key]} { fail "$view_reference_file gives no $key" }
}
puts [format "reference with the port driver: %s late %.1f early %.1f ps; at the top: %s late %.1f early %.1f ps at %.0f ps of clock slew" \
    $reference $late $early [dict get $view_reference reference] [dict get $view_reference late] \
    [dict get $view_reference early] [dict get $view_reference clock_slew]]
set late [dict get $view_reference late]
set early [dict get $view_reference early]

# A budget given as NAME:SIDE=VALUE replaces the SDC's, to show that the check fails on a tight budget.
foreach item [option BUDGET_OVERRIDE ""] {
    if {![regexp {^(\S+):(max|min)=(\S+)$} $item -> pattern side value] || ![string is double -strict $value]} {
        fail "override $item is not NAME:max=VALUE or NAME:min=VALUE"
    }
    set matched 0
    foreach port [dict keys $budgets] {
        if {[string match $pattern $port]} {
            dict set budgets $port $side $value
            incr matched
        }
    }
    if {!$matched} { fail "override $item matches no partition port" }
    puts "budget override: $side $value ps on $matched ports matching $pattern"
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

set rows {}
set misses 0
set untimed 0
foreach partition $partitions {
    set instance [get_cells -quiet $partition]
    if {$instance eq ""} { fail "no instance $partition" }
    set clock_pin [get_pins $partition/clk]
    set clock_late [get_property $clock_pin arrival_max_rise]
    set clock_early [get_property $clock_pin arrival_min_rise]
    if {![finite $clock_late] || ![finite $clock_early]} { fail "no clock arrival at $partition/clk" }
    set reference_late [expr {$clock_late + $late}]
    set reference_early [expr {$clock_early + $early}]
    puts [format "%s: clock pin late %.1f early %.1f ps, reference late %.1f early %.1f ps" \
        $partition $clock_late $clock_early $reference_late $reference_early]

    foreach pin [get_pins -of_objects $instance] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk"} continue
        if {![dict exists $budgets $port]} { fail "$partition/$port has no budget in the partition's SDC" }
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set latest [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
            set earliest [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
            set most [expr {[finite $latest] ? $latest - $reference_late : "none"}]
            set least [expr {[finite $earliest] ? $earliest - $reference_early : "none"}]
        } else {
            set required_max {}
            set required_min {}
            foreach edge {rise fall} {
                set slack [get_property $pin slack_max_$edge]
                set arrival [get_property $pin arrival_max_$edge]
                if {[finite $slack] && [finite $arrival]} { lappend required_max [expr {$arrival + $slack}] }
                set slack [get_property $pin slack_min_$edge]
                set arrival [get_property $pin arrival_min_$edge]
                if {[finite $slack] && [finite $arrival]} { lappend required_min [expr {$arrival - $slack}] }
            }
            set most [expr {[llength $required_max] ? \
                $reference_late + $period - $setup_uncertainty - [tcl::mathfunc::min {*}$required_max] : "none"}]
            set least [expr {[llength $required_min] ? \
                $reference_early + $hold_uncertainty - [tcl::mathfunc::max {*}$required_min] : "none"}]
        }
        set budget_max [dict get $budgets $port max]
        set budget_min [dict get $budgets $port min]
        set verdict PASS
        if {$most eq "none" || $least eq "none"} {
            set verdict UNTIMED
            incr untimed
        }
        if {($most ne "none" && $most > $budget_max) || ($least ne "none" && $least < $budget_min)} {
            set verdict FAIL
            incr misses
        }
        lappend rows [list $partition $port $direction $most $least $budget_max $budget_min $verdict]
    }
}

# TABLE
set table $out/ports_${corner}_$mode[expr {[option BUDGET_OVERRIDE ""] eq "" ? "" : "_override"}].tsv
set stream [open $table w]
puts $stream [join {partition port direction top_max_ps top_min_ps budget_max_ps budget_min_ps verdict} \t]
foreach row $rows {
    lassign $row partition port direction most least budget_max budget_min verdict
    set most [expr {$most eq "none" ? $most : [format %.1f $most]}]
    set least [expr {$least eq "none" ? $least : [format %.1f $least]}]
    puts $stream [join [list $partition $port $direction $most $least $budget_max $budget_min $verdict] \t]
    if {$verdict ne "PASS"} {
        puts "$verdict $partition/$port $direction: top max $most, min $least ps against budget max $budget_max, min $budget_min ps"
    }
}
close $stream
puts "[llength $rows] partition pins, $misses outside their budgets, $untimed not timed at the top: $table"

# A pin that the top does not time in this mode has no figure on that side, and is listed, not failed.
if {$misses} {
    puts "FAIL port budgets, mode $mode, corner $corner: $misses partition pins outside their budgets"
    exit 1
}
puts "PASS port budgets, mode $mode, corner $corner"
