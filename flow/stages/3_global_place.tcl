# Global placement, timing-driven, before the chains are stitched.
source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
source [env_value FASTROUTE_TCL]

global_placement -timing_driven -density [env_value PLACE_DENSITY]

# Supplies of the cells that repair added
global_connect

save_stage 3_global_place
