source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# legal cells straight after global placement, without repair, for the quick checks
detailed_placement
source $::env(POST_DETAIL_PLACE_TCL)
write_db $::env(RESULTS_DIR)/3_3_place_legal.odb
