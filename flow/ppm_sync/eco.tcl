# HOLD ECO
# Paths from the partitions are already held to a derated view in the SDC, and the top's own paths time
# the same alone as flat, so only a small margin is kept. Any repair here costs a full detailed route.
set eco_hold_margin 3                     ;# ps
set eco_hold_modes {func shift}
