yosys -import
package require json
source $::env(FLOW_CONFIG)
source flow/common/libraries.tcl
set results $::env(RESULTS)

# LIBERTY
set libs [concat [stdcell_libs slow] [dict get $macro_libs slow]]
foreach lib $libs {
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
if {[info exists ::env(DESIGN_JSON)]} {
    set design_json $::env(DESIGN_JSON)
}
set channel [open $design_json]
set spec [json::json2dict [read $channel]]
close $channel
read_slang -j $::env(THREADS) -D SYNTHESIS --ignore-assertions --top $design {*}[dict get $spec files]
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Adders get a Kogge-Stone carry tree instead of the platform's full-adder cells, to keep each
# accumulator's add and saturate inside one cycle.
synth -flatten -top $design -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# FLOPS
# Flops take the names of the registers they drive, which timing reports and the late ECO rely on.
# Tcl has a rename of its own, so the yosys command is called by name.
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
