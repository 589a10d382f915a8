# DESIGN
set design ppm_fold
set design_json designs/ppm_fold.json
set sdc_files {func constraints/ppm_fold_func.sdc shift constraints/ppm_fold_shift.sdc}
set flow_mode func
set clock_port clk
set clock_period 909                      ;# ps

# LIBRARIES
set vt_list {LVT}
set corners {slow}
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
set macro_orient MY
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
