# DESIGN
set design ppm_sync
set design_json design.json
set sdc_files {func constraints/ppm_sync_func.sdc shift constraints/ppm_sync_shift.sdc}
set flow_mode func
set clock_port clk
set clock_period 909                      ;# ps

# LIBRARIES
# Every cell of the top is LVT through placement, and SLVT is left for timing
# repair from the clock tree on. Both flavours are loaded in every session, so
# that each stage reads the same libraries, and only the dont_use list changes.
set vt_list {LVT SLVT}
# Placement is repaired at the slow corner. From the clock tree on, the stages
# load the fast corner as well (CORNERS in their environment).
set corners {slow}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_lib $platform_dir/lib/NLDM/fakeram7_256x256.lib
set fold_views build/ppm_fold/views
if {[info exists ::env(FOLD_VIEWS)]} {
    set fold_views $::env(FOLD_VIEWS)
}
set macro_lefs [list $platform_dir/lef/fakeram7_256x256.lef $fold_views/ppm_fold.lef]

# The port driver of the constraints is an RVT buffer, so its library comes
# in beside the macros. The RVT cells have no LEF here, so repair never
# picks them.
# The flow closes the top against the partition's budget views, which bound
# each pin's own timing by its port budget, so that the top can't spend the
# slack that the partition has behind a pin. The hand-off and sign-off read
# the partition's own views (FOLD_OWN_VIEWS=1).
set fold_lib ppm_fold_budget
if {[info exists ::env(FOLD_OWN_VIEWS)] && $::env(FOLD_OWN_VIEWS)} {
    set fold_lib ppm_fold
}
set macro_libs {}
foreach {corner tag} {slow SS typical TT fast FF} {
    set driver_lib $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    dict set macro_libs $corner [list $sram_lib $fold_views/${fold_lib}_$tag.lib $driver_lib]
}

# DFFHQx4 has no scan twin, and the platform keeps the rest of this list out of mapping.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
if {![info exists ::env(BACK_END)]} {
    lappend dont_use *_ASAP7_75t_SL
}

# SYNTHESIS
# The partition is a black box, but slang checks every module in the file
# list, so the partition's ring SRAM cell must be known too.
set synth_blackboxes {ppm_fold}
set synth_extra_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib]
set synth_driver BUFx2_ASAP7_75t_L
set synth_load 3.898                      ;# fF
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_chains 12
set scan_column 4.0                       ;# um, column width of the stitching order

# FLOORPLAN
set partition ppm_fold
set partition_orients {u_fold0 R0 u_fold1 MX u_fold2 R0 u_fold3 MX}
set fold_sram fakeram7_256x256
set die_aspect 1.5                        ;# width over height
set die_margin 2.0                        ;# um, die edge to partitions, SRAM and core
set channel_width 12.0                    ;# um, between partitions in both directions
set macro_halo 1.08                       ;# um, rows cut around every macro
set channel_logic_west 24.0               ;# um, input stage at the west end of the channel
set channel_density 20                    ;# percent, logic in the rest of the horizontal channel
set tap_cell TAPCELL_ASAP7_75t_L
set tap_pitch 24.0                        ;# um, largest distance between taps in a row
set pdn_script flow/ppm_sync/pdn.tcl

# PINS
set pin_layers {M4 M6}
set pin_depth 0.192                       ;# um
set pin_window 5.0                        ;# um, west pins from the channel centre line
set pins_west {clk rst_n in_* scan_en scan_in*}
set pins_east {out_* scan_out*}

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# PLACEMENT
set place_density 0.55

# BACK END
# Settings from the clock tree on stand in a file of their own, so that a change
# there starts the flow again from the clock tree and not from synthesis.
source flow/ppm_sync/back_end.tcl
