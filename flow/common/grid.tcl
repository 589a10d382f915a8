source flow/common/open.tcl
read_db $::env(INPUT)

# TRACKS
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# POWER GRID
source $pdn_script

write_db $::env(OUTPUT)
