# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Hold scan_en low, so that the scan threads between partitions are not timed
# at the functional clock. The electrical repair (flow/common/repair.tcl) and
# the scan hold repair of the tree stage (flow/ppm_sync/cts.tcl) lift the case
# with unset_case_analysis for their own passes and set it again after.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fold SRAM has a typical view only, so it gets 10% in both directions.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# The partition's view is written with the partition's own derates and has an early and a late
# clock-to-output arc, so the 5% above is not applied to it again. Between the loads of its tables it
# reads up to 0.7 ps off the flat partition at SS and FF, which needs 0.9972 early and 1.0021 late.
set_timing_derate -early 0.997 -cell_delay [get_lib_cells */ppm_fold]
set_timing_derate -late 1.003 -cell_delay [get_lib_cells */ppm_fold]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# slot stream, west edge
set_input_delay {*}$outside -max 365 [get_ports {in_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {in_* rst_n}]

# beats, east edge
set_output_delay {*}$outside -max 455 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# scan
set_input_delay {*}$outside -max 365 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 455 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
