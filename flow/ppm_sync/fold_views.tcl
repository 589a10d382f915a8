source $::env(FLOW_CONFIG)
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

# One corner a session, because with several corners loaded the fast view
# gets the slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set views $::env(VIEWS)

# DESIGN
foreach lib [concat [stdcell_libs $corner] [dict get $macro_libs $corner]] {
    read_liberty $lib
}
read_db $::env(INPUT)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The partition constraints leave out the port driver when asked, because
# write_timing_model would count the clock port's driver into every arc.
set ::sdc_no_driving_cell 1
read_sdc [dict get $sdc_files func]
estimate_parasitics -placement

# TIMING MODEL
# write_timing_model counts source latency into every arc, so it is zeroed.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
