source flow/common/open.tcl
set corner [lindex $corners 0]
set tag [dict get $view_corners $corner]
set views $::env(VIEWS)
file mkdir $views

# DESIGN
# One corner a session: with several loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the top. The port driver is left out of the constraints, and every input is driven ideally,
# because write_timing_model would count the clock port's driver into every arc.
read_db $::env(RESULTS)/final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner $corner $::env(RESULTS)/final.spef
set ::clock_tree_built 1
set ::sdc_no_driving_cell 1
read_constraints [dict get $sdc_files func]
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
