# HOLD ECO
# Paths from the partitions are already held to a derated view in the SDC, and the top's own paths time
# the same alone as flat, so only a small margin is kept. Any repair here costs a full detailed route.
set eco_hold_margin 3                     ;# ps
set eco_hold_modes {func shift}

# A 182 um net from a placement buffer to input_base[16]_reg/D passed the repair at global route and read
# 321.6 ps of slew at SS after extraction, against the 320 ps limit (run S6).
set eco_slew_margin 10                    ;# %

# Every signal net is routed again after the repair, in a session of its own. Routing only the changed
# nets left 28 markers on them that the router did not remove (run S7).
set eco_route all
