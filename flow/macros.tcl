# Backlog memories in the ingress band

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set strip [dict get $::floorplan strip_width]
set channel [dict get $::floorplan channel_width]
set pitch [dict get $::floorplan tile_pitch]
set width [dict get $::floorplan macro_width]

# Find the memories and the input each belongs to
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_32x46"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^g_ingress\\?\[([0-9]+)\\?\]\.} $name -> input]} {
        error "macros: cannot tell the input of $name"
    }

    # Inputs 4r..4r+3 share tile row r; each pair faces its own channel
    set row [expr {$input / 4}]
    set pair [expr {($input % 4) / 2}]
    set east [expr {$input % 2}]
    set x [expr {$core_x + $strip + $pair * (2 * $width + $channel) + $east * ($width + $channel)}]
    set half [expr {$row < 4 ? "south" : "north"}]
    set y [expr {$core_y + $row * $pitch + [dict get $::floorplan macro_offset_$half]}]

    # The pins sit on the LEF's left edge: MY turns them east, R0 keeps them west
    set orientation [expr {$east ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 32} {
    error "macros: placed $placed memories, expected 32"
}
puts "macros: placed $placed memories"
