# Scan flop swap

# Every flop becomes the scan flop of the same drive and threshold. SDFH has QN only,
# as the flops that synthesis used, so no data path changes polarity.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
            error "scan_swap: [$inst getName] is a [$master getName], which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt in the libraries"
    }

    # Rebuild the instance under its own name on the scan master
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setDoNotTouch $dont_touch
    incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"

# Deleting the flops dropped the exceptions that named them: read the constraints again
read_sdc $::env(FLOW_SDC_FILE)
