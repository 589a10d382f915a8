# HOLD ECO
set eco_hold_margin 8                     ;# ps
