source $::env(FLOW_CONFIG)
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212

# LIBERTY
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [stdcell_libs $corner] [dict get $macro_libs $corner]] {
        read_liberty -corner $corner $lib
    }
}

# A name in the SDC that matches nothing stops the stage. OpenSTA only warns about it, so its warning
# is raised to an error while the file is read.
proc read_constraints {file} {
    rename ::sta::sta_warn ::sta::sta_warn_loose
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            ::sta::sta_error $id $message
        }
        ::sta::sta_warn_loose $id $message
    }
    set failed [catch {read_sdc $file} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_loose ::sta::sta_warn
    if {$failed} {
        error "$file: $message"
    }
}

proc load_design {file} {
    global sdc_files flow_mode dont_use min_routing_layer max_routing_layer min_clock_layer
    read_db $file
    set_dont_use $dont_use
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    # The platform's clock wire estimate is 51 ohm/um, and the tree is routed on M5 with 19.
    set_wire_rc -clock -layer M5
    read_constraints [dict get $sdc_files $flow_mode]
}
