# Detailed routing report

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] modes.tcl]

# Time on the global routes: extraction here would drop the router's patches from the database
estimate_parasitics -global_routing
::stage_report 5_2_route
