# Placed timing at SS

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Read the constraints again: the chains were stitched after they were first read, and
# the bound on the lockup latches' crossings only finds the latches now
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# Worst paths and totals
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_failing_paths -format tsv -scene slow -max_count 200 -file $reports/3_place_failing.tsv
set summary [open $reports/3_place_summary.rpt w]
puts $summary "setup WNS (slow) [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts $summary "setup TNS (slow) [format %.1f [sta::total_negative_slack -max -scene slow]] ps"
puts $summary "hold WNS (fast) [format %.1f [sta::worst_slack -min -scene fast]] ps"

# Cells, area and threshold mix
set block [ord::get_db_block]
set vt {L 0 R 0 SL 0}
set cells 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
        dict incr vt $flavor
    }
}
puts $summary "standard cells $cells, area [format %.1f [expr {$area / 1e6}]] um2"
foreach flavor {L R SL} {
    puts $summary "${flavor}VT [dict get $vt $flavor] ([format %.1f [expr {100.0 * [dict get $vt $flavor] / $cells}]]%)"
}
close $summary

# Routability of the placement, on a copy
check_routability -allow_congestion -report_file $reports/3_place_congestion.rpt
