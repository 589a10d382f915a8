source flow/common/open.tcl
load_design $::env(INPUT)
estimate_parasitics -placement
set reports $::env(REPORTS)
file mkdir $reports
set stage $::env(STAGE)

# TIMING
report_worst_slack -max > $reports/${stage}_slack.txt
report_tns >> $reports/${stage}_slack.txt
report_worst_slack -min >> $reports/${stage}_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/${stage}_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/${stage}_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# AREA
# Neither area report takes a file argument.
utl::redirectFileBegin $reports/${stage}_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
