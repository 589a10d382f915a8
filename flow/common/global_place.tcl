source flow/common/open.tcl
load_design $::env(INPUT)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT)
