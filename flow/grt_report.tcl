# Global routing report

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] modes.tcl]

# Connect the supplies of the repair's new cells
global_connect

# Parasitics for the scenes of the shift mode too
estimate_parasitics -global_routing
::stage_report 5_1_grt
