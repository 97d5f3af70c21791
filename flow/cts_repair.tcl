# Timing repair behind the clock tree

source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]

# Hang each memory on its gate again
foreach memory $::memory_clocks {
    lassign $memory name gate_name output
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "cts_repair: the clock gate $gate_name of $name is gone"
    }
    set net [[$gate findITerm $output] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${gate_name}_memory_clock"]
        [$gate findITerm $output] connect $net
    }
    $net setSigType CLOCK
    [[$block findInst $name] findITerm clk] connect $net
}
puts "cts_repair: [llength $::memory_clocks] memories back on their clock gates"

# Both modes, with port budgets from the built tree
source [file join [file dirname [info script]] modes.tcl]

# Free the HB delay cells, which the platform bars with the other weak xp cells, for
# hold repair: an HB4xp67 gives about 2.5 times the delay of a BUFx4 in the same area
unset_dont_use {HB*xp67_ASAP7_75t_*}

# Setup on placement estimates
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# Setup and hold at both corners on global routes
# Repaired on placement estimates alone, hold left 800 ends and 3,000 buffers to the
# global routing stage, which packed them into full rows that then overflowed.
source [file join [file dirname [info script]] grt_prepare.tcl]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper

# Limits once more: a weak hold cell can end up driving a long wire
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
global_connect

estimate_parasitics -global_routing
::stage_report 4_cts
