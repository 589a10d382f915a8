yosys -import
package require json
source $::env(FLOW_CONFIG)
source flow/common/libraries.tcl
set results $::env(RESULTS)

# LIBERTY
set libs [concat [stdcell_libs slow] [list $sram_lib]]
foreach lib [concat $libs $synth_extra_libs] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# READ
# Each partition is a black box with the ports of its RTL, so the top
# synthesizes before the partition has any views.
if {[info exists ::env(DESIGN_JSON)]} {
    set design_json $::env(DESIGN_JSON)
}
set channel [open $design_json]
set spec [json::json2dict [read $channel]]
close $channel
set blackbox_args {}
foreach module $synth_blackboxes {
    lappend blackbox_args --blackboxed-module $module
}
read_slang -j $::env(THREADS) -D SYNTHESIS --ignore-assertions --top $design {*}$blackbox_args \
    {*}[dict get $spec files]
setattr -unset init
hierarchy -check -top $design

# slang carries the partition's generate variables over as parameters of the
# black box instances, and OpenROAD's Verilog reader refuses any parameter on
# a cell, so they are removed.
foreach module $synth_blackboxes {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

# GENERIC SYNTHESIS
# Adders get a Kogge-Stone carry tree and no full-adder cells, as in the partition.
synth -flatten -top $design -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# FLOPS
# Flops take the names of the registers they drive, which timing reports and
# the ECO rely on. Tcl has a rename of its own, so the yosys command is called
# by name.
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty [lsearch -inline [stdcell_libs slow] *_SEQ_[lindex $vt_list 0]_*] {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints $results/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load"
close $channel
abc -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}[lrange $tie_cells 0 1] -locell {*}[lrange $tie_cells 2 3]
insbuf -buf {*}$synth_buffer

# REPORTS
tee -o $results/1_synth_check.txt check -assert -mapped
tee -o $results/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
