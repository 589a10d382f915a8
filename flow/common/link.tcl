source flow/common/open.tcl

# NETLIST
foreach lef [concat [stdcell_lefs] $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(RESULTS)/1_synth.v
link_design $design
set_dont_use $dont_use
read_constraints [dict get $sdc_files $flow_mode]

write_db $::env(OUTPUT)
