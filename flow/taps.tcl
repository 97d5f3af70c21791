# Taps in every row segment

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
if {$master eq "NULL"} {
    error "taps: no master $::env(TAP_CELL_NAME)"
}
set tap_width [$master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Cut the rows around the memories
cut_rows -halo_width_x [dict get $::floorplan halo_x] -halo_width_y [dict get $::floorplan halo_y] \
    -row_min_width [ord::dbu_to_microns [expr {2 * $tap_width}]]

# A tap at each end of a segment and at most 25 um apart, so that no cell is over
# 12.5 um from one. Segments under 14 um beside a memory get theirs here too.
set step [ord::microns_to_dbu 25]
set count 0
set short 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [$box xMin]
    set right [expr {[$box xMax] - $tap_width}]
    if {$right < $left} {
        error "taps: row [$row getName] is narrower than a tap"
    }
    if {[$box xMax] - $left < [ord::microns_to_dbu 14]} {
        incr short
    }
    set spaces [expr {int(ceil(double($right - $left) / $step))}]
    set places [list $left]
    for {set k 1} {$k <= $spaces} {incr k} {
        set x [expr {$left + ($right - $left) * $k / $spaces}]
        lappend places [expr {$left + (($x - $left) / $site_width) * $site_width}]
    }
    set last -1
    foreach x [lsort -integer -unique $places] {
        if {$last >= 0 && $x < $last + $tap_width} {
            continue
        }
        set last $x
        set inst [odb::dbInst_create $block $master "TAP_[incr count]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
    }
}
puts "taps: $count taps in [llength [$block getRows]] row segments, $short of them under 14 um"
