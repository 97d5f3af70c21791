# Read-back of the hand-off views

set views $::env(VIEWS_DIR)
set step $::env(VIEWS_CHECK_STEP)
set out [open $::env(VIEWS_CHECK_OUT) w]
set started [clock seconds]

# Write one line of the step's result
proc record {args} {
    puts $::out [join $args " "]
}

# Read the kit's technology, cells and memory
proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
}

# Record the ports and the instances with a supply pin open
proc record_block {} {
    set block [ord::get_db_block]
    record dbu [$block getDbUnitsPerMicron]
    foreach bterm [$block getBTerms] {
        record port [$bterm getName] [$bterm getIoType] [$bterm getSigType]
    }
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                break
            }
        }
    }
    record instances [llength [$block getInsts]] unsupplied $open
}

switch -- $step {
    physical {
        # Link the netlist beside the abstract
        read_kit_lefs
        read_lef $views/bolan_sched.lef
        read_verilog $views/bolan_sched.v
        link_design bolan_sched
        record_block

        # Record the routing layers and the abstract
        set tech [ord::get_db_tech]
        foreach layer [$tech getLayers] {
            if {[$layer getType] eq "ROUTING"} {
                record routing_layer [$layer getName]
            }
        }

        set master [[ord::get_db] findMaster bolan_sched]
        if {$master eq "NULL"} {
            error "views_check: the LEF has no macro bolan_sched"
        }
        record master [$master getName] [$master getType] [$master getWidth] [$master getHeight]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    record pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
                        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        foreach box [$master getObstructions] {
            record obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    supply {
        # Link the netlist with supplies
        read_kit_lefs
        read_verilog $views/bolan_sched_pg.v
        link_design bolan_sched
        record_block
    }
    timing {
        # Link the flat block at one corner
        set corner $::env(VIEWS_CHECK_CORNER)
        set mode $::env(VIEWS_CHECK_MODE)
        define_corners $corner
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
        read_kit_lefs
        read_verilog $views/bolan_sched.v
        link_design bolan_sched

        # Read one mode's constraints
        # The markers let the warnings of this read be told from the rest.
        puts "views_check: reading constraints"
        read_sdc $views/bolan_sched_$mode.sdc
        puts "views_check: constraints read"

        # Read the parasitics
        source $::env(PLATFORM_DIR)/setRC.tcl
        read_spef $views/bolan_sched_$corner.spef

        # Find the unannotated drivers that drive something
        # Adder outputs that drive nothing have no parasitics, which does no harm.
        with_output_to_variable text { report_parasitic_annotation -report_unannotated }
        set loaded {}
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq ""} {
                error "views_check: cannot find the unannotated driver $name"
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {[llength $loads]} {
                lappend loaded $name
            }
        }
        record unannotated_loaded [llength $loaded] [lrange $loaded 0 9]

        # Record the flat worst slacks
        record ns [sta::time_sta_ui 1e-9]
        record setup [sta::worst_slack -max]
        record hold [sta::worst_slack -min]

        # Record the mean clock arrival at the registers
        # The port budgets count from it.
        if {$mode eq "func"} {
            set ::clock_tree_built 1
            source /opt/signoff/sdc.tcl
            foreach clock [all_clocks] {
                record latency [get_name $clock] [mean_clock_arrival [get_name $clock]]
            }
        }
    }
    model {
        # Place the block in a top of its own
        # The top reads the abstract and the model, and nothing else of the block.
        set corner $::env(VIEWS_CHECK_CORNER)
        read_lef $::env(TECH_LEF)
        read_lef $views/bolan_sched.lef
        read_liberty $views/bolan_sched_$corner.lib
        read_verilog $::env(VIEWS_CHECK_TOP)
        link_design bolan_sched_top
        source $::env(VIEWS_CHECK_BUDGETS)

        # Propagate the real clocks
        # With an ideal clock the timer takes the model's clock tree delay off every arc.
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} {
                set_propagated_clock $clock
            }
        }
        # Record the worst slack through each block pin on each clock
        # First the clock reaches the block's pin on the edge, then it reaches it early by the
        # mean insertion delay, so that it meets the registers on the edge.
        foreach reference {pin mean} {
            if {$reference eq "mean"} {
                source $::env(VIEWS_CHECK_LATENCY)
            }
            foreach pin [get_pins u_block/*] {
                set name [get_property $pin lib_pin_name]
                foreach delay {max min} {
                    set worst {}
                    foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 100] {
                        set clock [get_name [get_property $path endpoint_clock]]
                        set slack [get_property $path slack]
                        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
                            dict set worst $clock $slack
                        }
                    }
                    dict for {clock slack} $worst {
                        record slack $reference $delay $name $clock $slack
                    }
                }
            }
        }
    }
    default {
        error "views_check: no step $step"
    }
}

record seconds [expr {[clock seconds] - $started}]
close $out
puts "views_check: $step done in [expr {[clock seconds] - $started}] s"
