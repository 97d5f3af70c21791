# Fill supplies

source [file join [file dirname [info script]] stage_report.tcl]
global_connect
::stage_check_supply
