source flow/common/open.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]

# NETLIST
# Taps, fill and decaps have no signal pins and no timing, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# PARASITICS
# Placement estimates stand in for extraction until the level is routed.
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "[$block getName]: netlist $::env(NETLIST), placement parasitics $::env(SPEF)"
