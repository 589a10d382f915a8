# CLOCK TREE
set cts_buffer BUFx12_ASAP7_75t_L
set cts_max_slew 60                       ;# ps, clock pins at the slow corner
set sram_clock_pins {fakeram7_256x256 clk}
# Hops of 75 to 90 um read 78 to 85 ps of clock slew on the routed trunk, so
# they are kept near the 60 ps limit's reach.
set clock_hop 60.0                        ;# um, longest trunk wire between two tree buffers
# A leaf of 19 registers up to 56.4 um from its buffer read 80.5 ps at SS once routed, while the leaves
# that reached 53.4 um at most stayed under 55 ps (run S10).
set cts_leaf_reach 50.0                   ;# um, leaf buffer to its farthest register
set gate_move_distance 15.0               ;# um, gate to the centroid of its registers
set cts_delay_step 22.0                   ;# ps, one tree buffer at the slow corner
# The fold SRAM is clocked this much ahead of the registers at the slow
# corner, about 40 ps at the fast one, which covers most of its 50 ps input
# hold time without hold buffers.
set sram_clock_lead 100.0                 ;# ps

# TIMING REPAIR
# Placement estimates read about 30 ps better than global routing at the top
# (+2 ps after the tree, -28 ps at global route), so repair aims higher.
set setup_margin 25                       ;# ps
# Extracted hold came out 5 ps under the global-route estimate in S4. The
# 14.5 ps loss of the F5 trial was a scan hop between two clock leaves, and
# hops now stay on one leaf or go to an earlier one (SCAN ORDER in the tree
# step), so the margin is back at the value of S4.
set hold_margin 10                        ;# ps

# FEED-THROUGHS
# Cells from which the tree stage picks each scan input's port buffer (flow/ppm_sync/feedthrough.tcl),
# in the order in which a tie goes to the first. Their nets are dont_touch until the ECO, so repair_design
# does not mend their slew at global route: extraction read long nets' slew 16% over the estimates, and 200 ps stays
# under the 320 ps limit of the cells' tables with that. The partition's hold time at a scan input rises
# with the slew there, which the step's figures include.
set feedthrough_buffers {}
foreach flavour {L SL} {
    foreach size {3 4 6f} {
        lappend feedthrough_buffers BUFx${size}_ASAP7_75t_$flavour
    }
}
set feedthrough_max_slew 200              ;# ps, at the partition pins on the global route estimate
# Where hold is the worse side, delay cells go ahead of the driver until the worse side reaches the target.
set feedthrough_target 8.0                ;# ps
set feedthrough_delay_cell BUFx2_ASAP7_75t_L
set feedthrough_delay_cells 2             ;# at most, per port
set feedthrough_passes 3                  ;# at most
set feedthrough_modes {func shift}        ;# each chain's worst over these modes

# GLOBAL ROUTING
set route_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route_slack_floor -15                 ;# ps, worst setup slack at which detailed routing may start

# DETAILED ROUTING
set route_end_iteration 64

# FINISH
# Each threshold flavour needs fillers of its own implant beside its cells.
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set view_corners {slow SS typical TT fast FF}

# GDS
# The partitions come from their own GDS in a second step. Neither SRAM ships
# a layout, so their cells stay empty and are read as black boxes.
set gds_allow_empty {ppm_fold fakeram7_256x256 fakeram_256x64}
set partition_gds build/ppm_fold/final.gds

# POWER SOURCES
set bump_pitch 50.0                       ;# um, between bumps of one rail
set bump_pad 16.0                         ;# um, pad width
set bump_layer M9
set bump_point_step 4.0                   ;# um, between feed points along a strap
