# Final timing on extracted parasitics

source [file join [file dirname [info script]] stage_report.tcl]

# Both modes, with port budgets from the final tree, as sign-off reads them
source [file join [file dirname [info script]] modes.tcl]

# One reading for each scene: read once, the fast corner's hold came out a few ps off
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.rpt
::stage_report 6_final
