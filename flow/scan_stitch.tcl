# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set no_end_pattern $::env(SCAN_NO_CHAIN_END)
set report_file $::env(REPORTS_DIR)/scan_chains.rpt

proc ::scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Follow a clock net back through clock gates and buffers to its port
proc ::scan_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [::scan_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Collect the scan flops with their place and clock
set flops {}
set roots {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock_net]} {
        dict set roots $clock_net [::scan_clock_root $clock_net]
    }
    set root [dict get $roots $clock_net]
    if {$root ni {sched_clk cfg_clk}} {
        error "scan_stitch: cannot trace the clock of [$inst getName] to a clock port"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $root]
}
set total [llength $flops]
if {$total < $chains} {
    error "scan_stitch: only $total scan flops"
}
set sched [lsearch -all -inline -index 3 $flops sched_clk]
set cfg [lsearch -all -inline -index 3 $flops cfg_clk]
puts "scan_stitch: $total scan flops, [llength $sched] on sched_clk, [llength $cfg] on cfg_clk"

# Lengths differ by one at most
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
    lappend lengths [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
}

# The cfg_clk flops close the chain of the strip nearest to them
set by_x [lsort -integer -index 1 $flops]
set cfg_x 0
foreach flop $cfg {
    incr cfg_x [lindex $flop 1]
}
set cfg_chain -1
if {[llength $cfg]} {
    set cfg_x [expr {$cfg_x / [llength $cfg]}]
    set start 0
    for {set k 0} {$k < $chains} {incr k} {
        set end [expr {$start + [lindex $lengths $k] - 1}]
        if {$cfg_chain < 0 && [lindex $by_x $end 1] >= $cfg_x} {
            set cfg_chain $k
        }
        set start [expr {$end + 1}]
    }
    if {$cfg_chain < 0} {
        set cfg_chain [expr {$chains - 1}]
    }
    if {[llength $cfg] >= [lindex $lengths $cfg_chain]} {
        error "scan_stitch: [llength $cfg] cfg_clk flops do not fit into one chain"
    }
}

# Cut the sched_clk flops into vertical strips; in each, up the west half and down the east
set sched [lsort -integer -index 1 $sched]
set start 0
set orders {}
for {set k 0} {$k < $chains} {incr k} {
    set count [lindex $lengths $k]
    if {$k == $cfg_chain} {
        set count [expr {$count - [llength $cfg]}]
    }
    set strip [lrange $sched $start [expr {$start + $count - 1}]]
    set start [expr {$start + $count}]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [concat $up $down]
    # The cfg_clk flops go in ahead of the chain's last sched_clk flop, so that the scan
    # output belongs to the clock that times it in the functional mode
    if {$k == $cfg_chain} {
        set order [concat [lrange $order 0 end-1] [lsort -integer -decreasing -index 2 $cfg] [lrange $order end end]]
    }
    lappend orders $order
}

# Find the flop of the same synchronizer that its first stage drives, through the
# buffers, inverters and reset gates between them
proc ::scan_next_stage {inst} {
    set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                set master [[$sink getMaster] getName]
                if {[string match SDFH* $master]} {
                    if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$sink getName]] == 0} {
                        return $sink
                    }
                    continue
                }
                foreach out [$sink getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return "NULL"
}

# A synchronizer's first stage may feed nothing but its second stage, so that stage
# follows it in the chain too. A second stage in another chain trades places with the
# flop behind the first stage, which keeps every chain's length.
for {set k 0} {$k < $chains} {incr k} {
    set position 0
    while {$position < [llength [lindex $orders $k]]} {
        set order [lindex $orders $k]
        set inst [lindex $order $position 0]
        if {![string match $no_end_pattern [$inst getName]]} {
            incr position
            continue
        }
        set second [::scan_next_stage $inst]
        if {$second eq "NULL"} {
            error "scan_stitch: no second stage found behind [$inst getName]"
        }
        set found [lsearch -exact -index 0 $order $second]
        if {$found >= 0 && $found != $position + 1} {
            set flop [lindex $order $found]
            set order [lreplace $order $found $found]
            if {$found < $position} {
                incr position -1
            }
            set order [linsert $order [expr {$position + 1}] $flop]
            lset orders $k $order
            puts "scan_stitch: [$second getName] moved behind [$inst getName]"
        } elseif {$found < 0} {
            set other -1
            for {set j 0} {$j < $chains} {incr j} {
                set found [lsearch -exact -index 0 [lindex $orders $j] $second]
                if {$found >= 0} {
                    set other $j
                    break
                }
            }
            set behind [lindex $order [expr {$position + 1}]]
            set flop [lindex $orders $other $found]
            if {$other < 0 || $behind eq "" || [lindex $behind 3] ne [lindex $flop 3]} {
                error "scan_stitch: cannot bring [$second getName] behind [$inst getName]"
            }
            lset orders $other $found $behind
            lset orders $k [expr {$position + 1}] $flop
            puts "scan_stitch: [$second getName] traded into chain $k behind [$inst getName]"
        }
        incr position
    }
}

# No chain ends on the first stage of a synchronizer: trade it for the nearest flop
# of the same clock before it
set reordered {}
foreach order $orders {
    set last [expr {[llength $order] - 1}]
    if {[string match $no_end_pattern [[lindex $order $last 0] getName]]} {
        set domain [lindex $order $last 3]
        for {set n [expr {$last - 1}]} {$n >= 0} {incr n -1} {
            set flop [lindex $order $n]
            if {[lindex $flop 3] eq $domain && ![string match $no_end_pattern [[lindex $flop 0] getName]]} {
                set order [lreplace $order $n $n [lindex $order $last]]
                set order [lreplace $order $last $last $flop]
                break
            }
        }
        if {$n < 0} {
            error "scan_stitch: a chain can only end on a synchronizer's first stage"
        }
    }
    lappend reordered $order
}
set orders $reordered

proc ::scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
        $iterm connect $net
    }
    return $net
}

# The scan input net, behind the port buffer if there is one
proc ::scan_input_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal]} {
                    return [$out getNet]
                }
            }
        }
    }
    return $net
}

# Drive a scan output port through a buffer of its own, in place of the tie cell and the
# buffers that held it low
proc ::scan_drive_output {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set current [$bterm getNet]
    set held {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [::scan_driver $current]
        if {$driver eq "NULL" || [llength [$current getITerms]] + [llength [$current getBTerms]] != 2} {
            error "scan_stitch: $port is not held low by a tie cell of its own"
        }
        set inst [$driver getInst]
        lappend held $inst $current
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            break
        }
        if {![string match BUF* $master]} {
            error "scan_stitch: $port is driven by $master, not by a tie cell"
        }
        set current [[$inst findITerm A] getNet]
    }
    $bterm disconnect
    foreach {inst old} $held {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_[string map {[ _ ] {}} $port]"]
    set out [odb::dbNet_create $block $port]
    $bterm connect $out
    [$buffer findITerm Y] connect $out
    [$buffer findITerm A] connect $net
    set pin [lindex [$bterm getBPins] 0]
    set core [$block getCoreArea]
    $buffer setLocation [[lindex [$pin getBoxes] 0] xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
}

# Stitch, with a lockup latch where a chain passes from one clock to the other
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latches 0
set report [open $report_file w]
puts $report [format "%-6s %7s %8s  %-40s %s" chain length latches first last]
for {set k 0} {$k < $chains} {incr k} {
    set order [lindex $orders $k]
    set previous ""
    set chain_latches 0
    set net [::scan_input_net "scan_in\[$k\]"]
    foreach flop $order {
        lassign $flop inst x y domain
        if {$previous ne "" && [lindex $previous 3] ne $domain} {
            # The latch holds the last bit of one clock for half a cycle of that clock
            lassign $previous before before_x before_y
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${k}_$chain_latches"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$before findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${k}_${chain_latches}_Q"]
            [$latch findITerm Q] connect $net
            $latch setLocation [expr {($before_x + $x) / 2}] [expr {($before_y + $y) / 2}]
            $latch setPlacementStatus PLACED
            incr chain_latches
        }
        [$inst findITerm SI] connect $net
        set net [::scan_output_net $inst]
        set previous $flop
    }
    ::scan_drive_output "scan_out\[$k\]" $net
    incr latches $chain_latches
    puts $report [format "%-6d %7d %8d  %-40s %s" $k [llength $order] $chain_latches \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report
global_connect
puts "scan_stitch: $chains chains of [lindex $lengths end] to [lindex $lengths 0] flops, $latches lockup latches"
puts "scan_stitch: wrote $report_file"
