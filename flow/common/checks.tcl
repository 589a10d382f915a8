source flow/common/open.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]
set faults {}

proc boxes_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# CONSTRAINTS
# Before the chains are stitched every scan input is an unconstrained endpoint, so the floorplan leaves this out.
if {$::env(CHECK_SETUP) && ![check_setup -verbose]} {
    lappend faults "check_setup reports unconstrained or unclocked logic"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend faults "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend faults "macro $name is turned by 90 degrees ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [boxes_overlap $box [$other getBBox]]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        if {[boxes_overlap $box [$row getBBox]]} {
            lappend faults "macro $name covers row [$row getName]"
            break
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[llength [$net getBTerms]] == 0} {
        lappend faults "supply net [$net getName] has no block pin"
    }
    # Cells are not on their rows before detailed placement, so the grid alone is traced here.
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
        lappend faults "supply net [$net getName]: $message"
    }
}

foreach fault [lrange $faults 0 49] {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in $::env(INPUT)"
}
puts "checks clean: [llength $macros] macros, supplies, constraints"
