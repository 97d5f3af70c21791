# Supply pins at the ends of the M7 straps

# The top level has no M8, so it reaches the straps only across the north and south
# die edges. Only the part of each strap between die edge and core edge is a pin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M7]
set die [$block getDieArea]
set core [$block getCoreArea]

set count 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
                error "supply_pins: an M7 strap of $name stops short of the die edges"
            }
            foreach {low high} [list [$die yMin] [$core yMin] [$core yMax] [$die yMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [$box xMin] $low [$box xMax] $high
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
}
if {$count == 0} {
    error "supply_pins: no M7 strap found"
}
puts "supply_pins: $count pin shapes at the strap ends"

# Every supply pin must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS
