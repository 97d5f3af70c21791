# Stage summary

# Fill and taps are physical only; they count towards utilization, never as logic
proc ::stage_cell_kind {master} {
    if {[$master isBlock]} {
        return macro
    }
    switch -- [$master getType] {
        CORE_SPACER { return fill }
        CORE_WELLTAP { return tap }
    }
    return cell
}

# Trace each scan enable pin back through buffers and inverters to the scan_en port
proc ::stage_scan_enable {} {
    set block [ord::get_db_block]
    set counts {}
    set cells {}
    set deepest 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set kind flop
        } elseif {[string match ICG* $master]} {
            set kind gate
        } else {
            continue
        }
        set net [[$inst findITerm SE] getNet]
        set inverted 0
        set end open
        for {set depth 0} {$depth < 100} {incr depth} {
            if {$net eq "NULL"} {
                break
            }
            if {[llength [$net getBTerms]]} {
                set end [[lindex [$net getBTerms] 0] getName]
                break
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set driver_master [[$driver getMaster] getName]
            if {![regexp {^(BUF|HB|INV|CKINV)} $driver_master]} {
                set end logic
                break
            }
            if {[regexp {^(CK)?INV} $driver_master]} {
                set inverted [expr {!$inverted}]
            }
            dict set cells [$driver getName] 1
            set net [[$driver findITerm A] getNet]
        }
        set deepest [expr {max($deepest, $depth)}]
        if {$end eq "scan_en" && $inverted} {
            set end inverted
        }
        dict incr counts "$kind $end"
    }
    foreach key [dict keys $counts] {
        if {[lindex $key 0] eq "flop" && [lindex $key 1] ne "scan_en"} {
            error "stage_report: [dict get $counts $key] scan flops have SE from [lindex $key 1], not from scan_en"
        }
    }
    return [list $counts [dict size $cells] $deepest]
}

# Every supply pin must be on a supply net of its kind
proc ::stage_check_supply {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "stage_report: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open} {
        error "stage_report: $open supply pins are off the grid"
    }
}

proc ::stage_report {stage} {
    set reports $::env(REPORTS_DIR)
    set block [ord::get_db_block]
    set summary_file $reports/${stage}_summary.rpt
    set summary [open $summary_file w]

    ::stage_check_supply

    # Slack in every scene
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set setup [sta::worst_slack -max -scene $scene]
        set setup_total [sta::total_negative_slack -max -scene $scene]
        set hold [sta::worst_slack -min -scene $scene]
        set hold_total [sta::total_negative_slack -min -scene $scene]
        puts $summary [format "setup WNS (%s) %.1f ps" $scene $setup]
        puts $summary [format "setup TNS (%s) %.1f ps" $scene $setup_total]
        puts $summary [format "hold WNS (%s) %.1f ps" $scene $hold]
        puts $summary [format "hold TNS (%s) %.1f ps" $scene $hold_total]
    }

    # Slew, capacitance and fanout limits
    puts $summary "limit violations: slew [sta::max_slew_violation_count],\
        capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"

    # Cells, area and utilization over the core
    set counts {cell 0 fill 0 tap 0 macro 0}
    set areas {cell 0 fill 0 tap 0 macro 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [::stage_cell_kind $master]
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
    set dbu [$block getDbUnitsPerMicron]
    puts $summary "standard cells [dict get $counts cell]"
    puts $summary [format "cell area %.1f um2" [expr {[dict get $areas cell] / double($dbu * $dbu)}]]
    puts $summary "taps [dict get $counts tap], fill [dict get $counts fill], macros [dict get $counts macro]"
    puts $summary [format "utilization %.1f %%" [expr {100.0 * $used / $core_area}]]

    # Scan enable tree
    lassign [::stage_scan_enable] ends buffers depth
    set flops [expr {[dict exists $ends "flop scan_en"] ? [dict get $ends "flop scan_en"] : 0}]
    set gates [expr {[dict exists $ends "gate scan_en"] ? [dict get $ends "gate scan_en"] : 0}]
    set through_logic [expr {[dict exists $ends "gate logic"] ? [dict get $ends "gate logic"] : 0}]
    puts $summary "scan_en tree $buffers buffers and inverters, $depth levels, reaches $flops scan flops\
        and $gates clock gates ($through_logic more through logic)"
    close $summary

    # Worst paths and clocks
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack \
        -digits 1 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    file delete -force $reports/${stage}_clocks.rpt
    foreach scene {slow fast} {
        report_clock_latency -scenes $scene -digits 1 >> $reports/${stage}_clocks.rpt
        report_clock_skew -setup -scenes $scene -digits 1 >> $reports/${stage}_clocks.rpt
        report_clock_skew -hold -scenes $scene -digits 1 >> $reports/${stage}_clocks.rpt
    }

    puts "stage_report: wrote $summary_file"
    set file [open $summary_file]
    puts -nonewline [read $file]
    close $file
}
