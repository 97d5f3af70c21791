# Metal-only ECO: the merge change of release 1.1 made from spare cells alone
#
# Every gate that the change needs is taken from the nearest unused spare of its kind:
# its dont_touch is cleared, its inputs leave the group's tie net for the functional
# nets and its output drives the pin that it feeds. Only the changed nets are routed
# again. No cell is added, removed, moved or resized, and the fill stays.

source $::env(SCRIPTS_DIR)/load.tcl
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/flow/stage_report.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start $::env(METAL_START)
set stem $::env(METAL_STEM)
set started [clock seconds]

foreach old [glob -nocomplain $results/$stem.* $results/${stem}-* $results/${stem}_*] {
    file delete $old
}

# The spared layout, its constraints
load_design $start.odb 6_final.sdc
source $project/flow/modes.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Remember every cell, its master and place, so that the stage can show that none changed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find the lookup nets by function in the netlist as it stands, as release 1.1's ECO does
set netlist $results/${stem}_start.v
write_verilog -remove_cells [find_physical_only_masters] $netlist
set lookup $results/${stem}_lookup.tcl
exec $::env(ECO_PYTHON) $project/eco/lookup_nets.py --netlist $netlist \
    --liberty {*}$::env(ECO_LIBERTY) --out $lookup >@ stdout 2>@ stderr
source $lookup

set inst_by_name {}
foreach inst [$block getInsts] {
    dict set inst_by_name [string map {\\ ""} [$inst getName]] $inst
}
set net_by_name {}
foreach net [$block getNets] {
    dict set net_by_name [string map {\\ ""} [$net getName]] $net
}
proc find_net {name} {
    global net_by_name
    if {![dict exists $net_by_name $name]} {
        error "metal: net $name is not in the database"
    }
    return [dict get $net_by_name $name]
}
proc find_inst {name} {
    global inst_by_name
    if {![dict exists $inst_by_name $name]} {
        error "metal: instance $name is not in the database"
    }
    return [dict get $inst_by_name $name]
}

# Unused spares by query: each cell whose every input is on a net that a tie cell drives
# and whose outputs are open, filed by master
set spares {}
set spare_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_R"} {
        continue
    }
    set tie [[$inst findITerm L] getNet]
    if {$tie eq "NULL"} {
        continue
    }
    set members {}
    foreach iterm [$tie getITerms] {
        set member [$iterm getInst]
        if {$member ne $inst} {
            dict set members [$member getName] $member
        }
    }
    dict for {name member} $members {
        set unused 1
        foreach iterm [$member getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT" && $net ne $tie} {
                set unused 0
            }
            if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
                set unused 0
            }
        }
        if {$unused} {
            dict lappend spares [[$member getMaster] getName] [list $member $tie]
            incr spare_count
        }
    }
}
puts "metal: $spare_count unused spares found"
dict for {master list} $spares {
    puts "metal: unused $master [llength $list]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the nearest unused spare of a master to a cell: clear its dont_touch and its tie
# net's, and free its inputs from the tie net
set taken {}
set touched {}
proc take_spare {master target purpose} {
    global spares taken touched dbu
    if {![dict exists $spares $master] || ![llength [dict get $spares $master]]} {
        error "metal: no unused $master is left for $purpose"
    }
    lassign [centre $target] tx ty
    set best -1
    set best_distance {}
    set index 0
    foreach entry [dict get $spares $master] {
        lassign [centre [lindex $entry 0]] x y
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    lassign [lindex [dict get $spares $master] $best] inst tie
    dict set spares $master [lreplace [dict get $spares $master] $best $best]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    dict set touched [$tie getName] $tie
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $tie} {
            $iterm disconnect
        }
    }
    lappend taken [list $master [$inst getName] $purpose [expr {$best_distance / double($dbu)}]]
    return $inst
}

# Connect a spare's pin to a net, and note the net as changed
proc join_pin {inst pin net} {
    global touched
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
}

# Give a spare's output a new net
proc output_net {inst name} {
    global block touched
    set net [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $net
    dict set touched $name $net
    return $net
}

# Move a register's D pin onto another net
proc feed_register {register net} {
    global touched
    set pin [$register findITerm D]
    set old [$pin getNet]
    $pin disconnect
    dict set touched [$old getName] $old
    $pin connect $net
    dict set touched [$net getName] $net
    return $old
}

# Incremental global routing follows every edit from here on
global_route -start_incremental

# Kept flag: the result edge's row stays open to the fill when its output is blocked;
# a row whose lookup exists only in its true form takes a spare inverter near the AND2
foreach entry $kept_d {
    lassign $entry row register d
    set flop [find_inst $register]
    set kept_next [[$flop findITerm D] getNet]
    set gate [take_spare AND2x2_ASAP7_75t_R $flop "kept $row"]
    lassign [lsearch -index 0 -inline $row_blocked $row] - name polarity
    set lookup [find_net $name]
    if {$polarity} {
        set inverter [take_spare INVx1_ASAP7_75t_R $gate "lookup $row"]
        join_pin $inverter A $lookup
        set lookup [output_net $inverter metal_row_blocked_n_$row]
    }
    join_pin $gate A $kept_next
    join_pin $gate B $lookup
    feed_register $flop [output_net $gate metal_kept_${row}_y]
}

# Used flag: a blocked output is closed to the fill
foreach entry $used_d {
    lassign $entry column register d
    set flop [find_inst $register]
    set used_next [[$flop findITerm D] getNet]
    lassign [lsearch -index 0 -inline $block_bits $column] - name polarity
    if {!$polarity} {
        error "metal: the block bit of output $column is found only inverted"
    }
    set gate [take_spare OR2x2_ASAP7_75t_R $flop "used $column"]
    join_pin $gate A $used_next
    join_pin $gate B [find_net $name]
    feed_register $flop [output_net $gate metal_used_${column}_y]
}

# Spares taken, by kind, with the distance from each to the cell that its output feeds
set by_kind {}
foreach entry $taken {
    lassign $entry master name purpose distance
    dict lappend by_kind $master $distance
}
dict for {master distances} $by_kind {
    set sorted [lsort -real $distances]
    puts [format "metal: taken %-20s %3d, distance to the fed cell min %.2f mean %.2f max %.2f um" $master \
        [llength $sorted] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] \
        [lindex $sorted end]]
}
set file [open $reports/${stem}_taken.rpt w]
puts $file "# spare master, instance, use, Manhattan distance in um from its centre to the fed cell's"
foreach entry $taken {
    puts $file [format "%-20s %-28s %-10s %6.2f" {*}$entry]
}
close $file

# Route again only the changed nets: their wires are destroyed, the new ones have none
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal: [dict size $touched] nets to route again"
set file [open $reports/${stem}_nets.rpt w]
puts $file "# nets whose pins changed, routed again by the metal-only stage"
foreach name [lsort [dict keys $touched]] {
    puts $file $name
}
close $file
global_route -end_incremental

set drc_report $reports/${stem}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations} {
    write_db $results/${stem}-violations.odb
    error "metal: detailed routing left $violations violations, see $drc_report"
}
puts "metal: detailed routing left no violation"

# No cell may have been added, removed, moved or resized, fill included
set changed 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
        puts "metal: added [$inst getName]"
        incr changed
        continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        puts "metal: moved or resized $name"
        incr changed
    }
}
dict for {name entry} $before {
    if {![dict exists $present $name]} {
        puts "metal: removed $name"
        incr changed
    }
}
if {$changed} {
    error "metal: $changed cells changed; a metal-only change may change none"
}
puts "metal: [llength $taken] spares taken, no cell added, removed, moved or resized"

# Database, DEF and netlist
write_db $results/$stem.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$stem.def
write_verilog -remove_cells [find_physical_only_masters] $results/$stem.v

# Timing on fresh extraction, and the new paths at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$stem.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $results/$stem.spef
}
set kept_lookup {}
set used_block {}
foreach entry $taken {
    lassign $entry master name purpose
    if {[string match "kept *" $purpose]} {
        lappend kept_lookup [get_pins [string map {\\ ""} $name]/B]
    } elseif {[string match "used *" $purpose]} {
        lappend used_block [get_pins [string map {\\ ""} $name]/B]
    }
}
set report $reports/${stem}_new_paths.rpt
file delete $report
foreach {label pins} [list "lookup to kept" $kept_lookup "block to used" $used_block] {
    foreach scene {slow fast} {
        foreach kind {max min} {
            set path [find_timing_paths -path_delay $kind -scenes $scene -through $pins -group_path_count 1]
            set slack [get_property $path slack]
            set line [format "%-15s %-5s %-5s worst slack %7.1f ps, %s" $label $scene \
                [expr {$kind eq "max" ? "setup" : "hold"}] $slack [get_full_name [get_property $path endpoint]]]
            puts "metal: $line"
            set channel [open $report a]
            puts $channel $line
            close $channel
        }
    }
}
::stage_report $stem
puts "metal: done in [expr {[clock seconds] - $started}] s"
