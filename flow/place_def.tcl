# Placed DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Write it apart from the timing report, so that the early sign-off run can start at once
write_def $::env(RESULTS_DIR)/3_place.def
