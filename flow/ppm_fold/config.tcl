# DESIGN
set design ppm_fold
set design_json designs/ppm_fold.json
set sdc_files {func constraints/ppm_fold_func.sdc shift constraints/ppm_fold_shift.sdc}
set flow_mode func
set clock_port clk
set clock_period 909                      ;# ps

# LIBRARIES
set vt_list {LVT}
# Placement is repaired at the slow corner. From the clock tree on, the stages load the fast corner as well
# (CORNERS in their environment), so that hold is repaired where it binds.
set corners {slow}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set sram_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef]
set macro_libs [dict create slow $sram_lib fast $sram_lib typical $sram_lib]

# DFFHQx4 has no scan twin, and the platform keeps the rest of this list out of mapping.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SYNTHESIS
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

# FLOORPLAN
set floorplan_script scripts/fold_floorplan.py
set utilization 46                        ;# percent, cells and macros over core
set utilization_limits {42 56}            ;# percent, placed with spares and repair
set core_aspect 1.2                       ;# width over height
set core_margin 1.08                      ;# um, die edge to core on every side
set macro_halo 2.16                       ;# um, keep-out around every SRAM
# R180 keeps the pin edge facing east, as MY does, and puts every SRAM pin on an M4 track. With MY at these
# heights the pins sat half a pitch off the tracks, and the router left shorts at 26 of them.
set macro_orient R180
set tap_cell TAPCELL_ASAP7_75t_L
set tap_pitch 24.0                        ;# um, largest distance between taps in a row
set pdn_script flow/ppm_fold/pdn.tcl

# PINS
set pin_script scripts/fold_pins.py
set pin_layer M5
set pin_depth 0.192                       ;# um
set pins_west {slot_valid slot_wrap slot_base* slot_data*}
set pins_east {rst_n cfg_restart cfg_order* cfg_frame_syms* cfg_window* rep_valid rep_data* scan_en scan_in* scan_out*}

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# PLACEMENT
set place_density 0.62
set spare_script scripts/fold_spares.py
set spare_share 0.01                      ;# of the placed cells
set spare_group {INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
set spare_dense_pattern {u_search.*}
set spare_dense_share 0.25                ;# of the spare groups, beside the guard-window search

# CLOCK TREE
set cts_buffer BUFx12_ASAP7_75t_L
set cts_max_slew 60                       ;# ps, clock pins at the slow corner
# With the default of 15 sinks, each clock gate's 128 registers took 25 BUFx12 in leaves of 8. Leaves of
# 16 take 13 and read 0.8 points less utilization. Leaves of 32 read 77 ps at clock pins at TT (F7).
set cts_leaf_sinks 20                     ;# leaf regions are divided until they hold fewer sinks
set cts_leaf_split 21                     ;# registers on one leaf buffer, above which it is split
set sram_clock_pins {fakeram_256x64 clk}  ;# SRAM masters and their clock pins
# The SRAM inputs had 470 ps of setup slack and still took 76 hold buffers at a lead of 40 ps, so the
# SRAMs are clocked earlier to cover their 50 ps input hold at the fast corner.
set sram_clock_lead 100                   ;# ps at the slow corner, ahead of the nearest register leaf

# TIMING REPAIR
set setup_margin 10                       ;# ps
# Hold inside the top's flat timing reads 4 to 6 ps worse than in the partition alone, and extraction took
# 5 ps off the hold slack seen at global route (run F2: 10 ps repaired, 4.8 ps at the fast corner after
# extraction), so hold is repaired to 15 ps over the SDC's uncertainty.
set hold_margin 15                        ;# ps

# GLOBAL ROUTING
# M2 held 36% of the demand and M5 and M6 under 6% at a flat 0.25, and the first detailed routing pass left
# most of its 10,000 markers on M2, so the lower layers are derated more.
set route_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15}
set route_slack_floor -15                 ;# ps, worst setup slack at which detailed routing may start

# DETAILED ROUTING
set route_end_iteration 64

# FINISH
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set view_corners {slow SS typical TT fast FF}

# GDS
# The ring SRAM ships no layout, so its cell stays empty in the GDS and is read as a black box.
set gds_allow_empty {fakeram_256x64}
