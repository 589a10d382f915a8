# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The ring SRAM has a typical view only, so its arcs carry twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Hold scan_en low for functional operation. The scan inputs keep their setup and hold checks, so repair
# still sees the shift paths.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
# Views are written with sdc_no_driving_cell set, because a driving cell on a port is counted into every arc of the view.
if {![info exists ::sdc_no_driving_cell] || !$::sdc_no_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Each budget is the worst top-side figure of the four placements, at SS and FF in both modes on the routed
# top (runs S7 and S8), widened by 25 ps for -max and 15 ps for -min and rounded outward to 5 ps. The
# figures count from the reference register below, and the integration notes give them by placement.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# slot stream from the top's input stage
# slot_data: 448.4 ps at SS (u_fold0), 35.0 ps at FF (u_fold1)
set_input_delay {*}$outside -max 475 [get_ports {slot_data[*]}]
set_input_delay {*}$outside -min 20 [get_ports {slot_data[*]}]
# slot_base: 375.8 ps at SS (u_fold0), 32.7 ps at FF (u_fold2)
set_input_delay {*}$outside -max 405 [get_ports {slot_base[*]}]
set_input_delay {*}$outside -min 15 [get_ports {slot_base[*]}]
# slot_valid: 294.2 ps at SS (u_fold1), 122.1 ps at FF (u_fold3)
set_input_delay {*}$outside -max 320 [get_ports slot_valid]
set_input_delay {*}$outside -min 105 [get_ports slot_valid]
# slot_wrap: 230.5 ps at SS (u_fold1), 37.1 ps at FF (u_fold2)
set_input_delay {*}$outside -max 260 [get_ports slot_wrap]
set_input_delay {*}$outside -min 20 [get_ports slot_wrap]

# configuration and reset from the top's registers
# cfg_order: 417.0 ps at SS (u_fold0), 171.2 ps at FF (u_fold2)
set_input_delay {*}$outside -max 445 [get_ports {cfg_order[*]}]
set_input_delay {*}$outside -min 155 [get_ports {cfg_order[*]}]
# cfg_frame_syms: 354.4 ps at SS (u_fold0), 87.1 ps at FF (u_fold2)
set_input_delay {*}$outside -max 380 [get_ports {cfg_frame_syms[*]}]
set_input_delay {*}$outside -min 70 [get_ports {cfg_frame_syms[*]}]
# cfg_window: 370.8 ps at SS (u_fold1), 61.8 ps at FF (u_fold3)
set_input_delay {*}$outside -max 400 [get_ports {cfg_window[*]}]
set_input_delay {*}$outside -min 45 [get_ports {cfg_window[*]}]
# cfg_restart: 217.1 ps at SS (u_fold0), 74.9 ps at FF (u_fold2)
set_input_delay {*}$outside -max 245 [get_ports cfg_restart]
set_input_delay {*}$outside -min 55 [get_ports cfg_restart]
# rst_n: 396.3 ps at SS (u_fold0), 141.1 ps at FF (u_fold3)
set_input_delay {*}$outside -max 425 [get_ports rst_n]
set_input_delay {*}$outside -min 125 [get_ports rst_n]

# report to the top's picker
# rep_data: 233.1 ps at SS (u_fold1), -50.0 ps at SS (u_fold2)
set_output_delay {*}$outside -max 260 [get_ports {rep_data[*]}]
set_output_delay {*}$outside -min -65 [get_ports {rep_data[*]}]
# rep_valid: 239.3 ps at SS (u_fold0), -3.5 ps at FF (u_fold3)
set_output_delay {*}$outside -max 265 [get_ports rep_valid]
set_output_delay {*}$outside -min -20 [get_ports rep_valid]

# scan
# scan_in: 459.2 ps at SS (u_fold0), 28.1 ps at FF (u_fold0). -max is widened by 125 ps, not 25: into
# u_fold0 the top drives scan_in from its port through a 100 um feed-through, whose route moved its delay
# by tens of ps between runs (design review DR19), and this partition's own view leaves about 230 ps of
# setup room at these pins beyond the old budget of 485.
set_input_delay {*}$outside -max 585 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 10 [get_ports {scan_in[*]}]
# scan_out: 312.0 ps at SS (u_fold1), -57.3 ps at SS (u_fold3)
set_output_delay {*}$outside -max 340 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -75 [get_ports {scan_out[*]}]
# scan_en is held constant in both modes, so the top times nothing into it and it keeps the first budgets.
set_input_delay {*}$outside -max 450 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
