# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_report.tcl]
set results $::env(RESULTS_DIR)
set started [clock seconds]

# Drop the outputs of an earlier ECO, so that none outlives the database it came from
foreach old [glob -nocomplain $results/7_eco.*] {
    file delete $old
}

# Routed database, constraints from the built tree and extracted parasitics
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] modes.tcl]
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $results/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use {HB*xp67_ASAP7_75t_*}

# Hold into the memories: sign-off read a memory input 0.5 ps under zero where this
# estimate read more than the flow's margin over, so their clock pins take more hold
# uncertainty here, in ps, than the clock's own
if {[env_var_exists_and_non_empty ECO_MEMORY_HOLD_UNCERTAINTY]} {
    set memory_clocks {}
    foreach memory [get_cells -hierarchical -filter "ref_name == fakeram_32x46"] {
        lappend memory_clocks [get_pins "[get_full_name $memory]/clk"]
    }
    set_clock_uncertainty -hold $::env(ECO_MEMORY_HOLD_UNCERTAINTY) $memory_clocks
    puts "eco: hold uncertainty $::env(ECO_MEMORY_HOLD_UNCERTAINTY) ps at [llength $memory_clocks] memory clock pins"
}

# Leave a clean database alone; the Makefile then copies the final files. Hold counts
# as clean only with the flow's margin in hand: sign-off read a memory input 2 ps
# under zero where this estimate read 0.5 ps over.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps (margin %s ps), %d limit violations" \
    $setup $hold $hold_margin $limits]
if {$setup >= 0 && $hold >= $hold_margin && $limits == 0} {
    ::stage_report 7_eco
    puts "eco: nothing to fix, 6_final stands"
    puts "eco: done in [expr {[clock seconds] - $started}] s"
    exit
}

# Remember every cell as it stands
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the fillers out of the way
remove_fillers
global_route -start_incremental
if {$limits} {
    repair_design_helper
}
set repair {}
if {$setup < 0} {
    lappend repair -setup
}
if {$hold < $hold_margin} {
    lappend repair -hold
}
if {[llength $repair] == 2} {
    set repair {}
}
if {$setup < 0 || $hold < $hold_margin} {
    repair_timing_helper {*}$repair {*}[env_var_or_empty ECO_REPAIR_ARGS]
}

# Limits again: a new hold cell can load a weak driver beyond its slew
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]} {
    repair_design_helper
}

# Only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] new or resized cells"

# Wires of every net whose pins changed or moved are routed anew
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Stop on any violation the router left
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations} {
    error "eco: detailed routing left $violations violations, see $drc_report"
}
puts "eco: detailed routing left no violation"

# Fill and supplies, then the database, DEF and netlist
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/7_eco.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/7_eco.def
write_verilog -remove_cells [find_physical_only_masters] $results/7_eco.v

# Timing of the patched layout on fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_eco.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $results/7_eco.spef
}
::stage_report 7_eco
puts "eco: done in [expr {[clock seconds] - $started}] s"
