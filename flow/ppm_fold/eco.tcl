# HOLD ECO
# Hold is repaired once more on extracted wires, to leave the top's flat timing its 4 to 6 ps.
set eco_hold_margin 12                    ;# ps
