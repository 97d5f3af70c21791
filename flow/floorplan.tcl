# Die and core from the floorplan plan

source $::env(FLOORPLAN_PLAN)

set margin [dict get $::floorplan margin]
set core_right [expr {$margin + [dict get $::floorplan core_width]}]
set core_top [expr {$margin + [dict get $::floorplan core_height]}]
set ::env(CORE_AREA) "$margin $margin $core_right $core_top"
set ::env(DIE_AREA) "0 0 [dict get $::floorplan die_width] [dict get $::floorplan die_height]"
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
