# Pins from the port table

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

# Check that plan and netlist name the same ports
set planned {}
foreach pin $::floorplan_pins {
    dict set planned [lindex $pin 0] $pin
}
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
foreach name $ports {
    if {![dict exists $planned $name]} {
        error "pins: port $name has no place in the plan"
    }
}
if {[dict size $planned] != [llength $ports]} {
    error "pins: the plan has [dict size $planned] pins and the netlist [llength $ports] ports"
}

# Place each pin on its edge, 0.24 um into the die
foreach pin $::floorplan_pins {
    lassign $pin name layer side x y
    switch $side {
        west  { set size {0.240 0.024}; set x 0.120 }
        east  { set size {0.240 0.024}; set x [expr {$x - 0.120}] }
        south { set size {0.024 0.240}; set y 0.120 }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
puts "pins: placed [llength $::floorplan_pins] pins"
