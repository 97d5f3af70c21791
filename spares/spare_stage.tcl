# Spare stage on a routed database: spare groups put into the fill, tie nets routed

source $::env(SCRIPTS_DIR)/load.tcl
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/flow/stage_report.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start $::env(SPARE_START)
set stem $::env(SPARE_STEM)
set started [clock seconds]

foreach old [glob -nocomplain $results/$stem.* $results/${stem}-*] {
    file delete $old
}

# The routed database that the spares join, and its constraints
load_design $start.odb 6_final.sdc
source $project/flow/modes.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The lattice points and the group's cells, from the plan
source $::env(SPARE_PLAN)
puts "spares: [llength $spare_groups] groups planned"

# Remember every start cell and its place, and the nets that exist
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

# Fill cells by row, as runs of abutting cells
set row_orient {}
set site_width 0
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    set site_width [[$row getSite] getWidth]
}
set fill_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set box [$inst getBBox]
        dict lappend fill_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set fill_runs {}
dict for {y cells} $fill_cells {
    set runs {}
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 inst
        if {[llength $run] && [lindex $run 1] == $x0} {
            lset run 1 $x1
            lset run 2 [concat [lindex $run 2] [list $inst]]
        } else {
            if {[llength $run]} {
                lappend runs $run
            }
            set run [list $x0 $x1 [list $inst]]
        }
    }
    lappend runs $run
    dict set fill_runs $y $runs
}
unset fill_cells
set fill_rows [lsort -integer [dict keys $fill_runs]]

# Place a cell in the nearest run of fill that is wide enough, searching rows outward
# from the target, and take out only the fill cells that it covers; no other cell moves.
# The target is a cell's centre in x and its row in y, so at the plan's place the run is
# found at once.
set fill_removed 0
proc place_in_fill {inst target_x target_y} {
    global fill_runs fill_rows row_orient site_width fill_removed dbu
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost {}
    foreach y $fill_rows {
        set rise [expr {abs($y - $target_y)}]
        if {$rise > 20 * $dbu || ($best_cost ne "" && $rise >= $best_cost)} {
            continue
        }
        set index 0
        foreach run [dict get $fill_runs $y] {
            lassign $run x0 x1
            if {$x1 - $x0 >= $width} {
                set x [expr {min(max($target_x - $width / 2, $x0), $x1 - $width)}]
                set x [expr {$x0 + ($x - $x0) / $site_width * $site_width}]
                set cost [expr {$rise + abs($x - $target_x + $width / 2)}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $y $index $x]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "spares: no fill within 20 um for [$inst getName]"
    }
    lassign $best y index x
    set runs [dict get $fill_runs $y]
    lassign [lindex $runs $index] x0 x1 cells
    set left {}
    set right {}
    foreach cell $cells {
        set box [$cell getBBox]
        if {[$box xMax] <= $x} {
            lappend left $cell
        } elseif {[$box xMin] >= $x + $width} {
            lappend right $cell
        } else {
            incr fill_removed
            odb::dbInst_destroy $cell
        }
    }
    # The free space left and right of the cell stays in the run, down to the cell's edge:
    # a fill cell that it covers only in part is taken out, and its uncovered part is
    # filled again at the end, so the runs are those that the plan worked with
    set pieces {}
    if {$x > $x0} {
        lappend pieces [list $x0 $x $left]
    }
    if {$x1 > $x + $width} {
        lappend pieces [list [expr {$x + $width}] $x1 $right]
    }
    dict set fill_runs $y [lreplace $runs $index $index {*}$pieces]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Incremental global routing follows every edit from here on
global_route -start_incremental

# Each group: a tie cell and its gates, each at the place that the plan gives it in the
# fill, every input on the group's tie net and every output open
set places {}
foreach place $spare_places {
    lassign $place index master k x y
    dict set places "$index $master $k" [list $x $y]
}
set added {}
set tie_nets {}
set by_type {}
set off_plan 0
foreach group $spare_groups {
    lassign $group index region lattice_x lattice_y anchor_x anchor_y
    set prefix [format "spare_g%03d" $index]
    set net [odb::dbNet_create $block ${prefix}_tie]
    lappend tie_nets $net
    foreach cell $spare_group_cells {
        lassign $cell master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        set kind [string tolower [lindex [split $master_name _] 0]]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT" || $kind eq "tielox1"} {
                    $iterm connect $net
                }
            }
            if {![dict exists $places "$index $master_name $k"]} {
                error "spares: the plan gives no place for $master_name $k of group $index"
            }
            lassign [dict get $places "$index $master_name $k"] x y
            set width [$master getWidth]
            place_in_fill $inst [expr {$x + $width / 2}] $y
            if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} {
                incr off_plan
            }
            dict incr by_type $master_name
            lappend added $inst
        }
    }
}
puts "spares: [llength $added] cells added in [llength $spare_groups] groups, $fill_removed fill cells taken out"
if {$off_plan} {
    error "spares: $off_plan cells stand elsewhere than the plan's place, for want of fill there"
}
puts "spares: every cell stands at the plan's place"
dict for {master count} $by_type {
    puts "spares: $master $count"
}
global_connect
check_placement -verbose

# Only the tie nets are new; route them
puts "spares: [llength $tie_nets] tie nets to route"
global_route -end_incremental
set drc_report $reports/${stem}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations} {
    write_db $results/${stem}-violations.odb
    error "spares: detailed routing left $violations violations, see $drc_report"
}
puts "spares: detailed routing left no violation"

# Fill the gaps that the spares left, and the supplies
filler_placement -prefix SPARE_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# Count what changed against the start
set cells_added 0
set fill_added 0
set moved 0
set resized 0
set removed 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr fill_added
        } else {
            incr cells_added
        }
        continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
dict for {name entry} $before {
    if {![dict exists $present $name] && ![string match *FILLER* [lindex $entry 0]]} {
        incr removed
    }
}
puts "spares: $cells_added cells added, $fill_removed fill cells removed and $fill_added added,\
    $removed start cells removed, $resized resized, $moved moved,\
    [expr {[llength [$block getNets]] - $nets_before}] nets added"

# Every spare and tie net dont_touch, once the supplies are joined, so that no later
# repair or fill step takes them; a metal-only change clears it on the spares it takes
foreach inst $added {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# Database, DEF and netlist
write_db $results/$stem.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$stem.def
write_verilog -remove_cells [find_physical_only_masters] $results/$stem.v

# Parasitics of the spared layout, and its timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$stem.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $results/$stem.spef
}
::stage_report $stem
puts "spares: done in [expr {[clock seconds] - $started}] s"
