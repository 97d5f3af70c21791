# Crosspoint nets weighted for placement

# Each live weight is loaded from one narrow bus of its input and read by the condition
# bits, diagonal sums and merge. The placer left a seventh of the crosspoints west of
# the east memory column, near their bus, and their outputs crossed that column through
# the gaps between the memories, where global routing overflowed. Weighting the outputs
# four times pulls the crosspoints to their readers, and only the buses cross.
set weighted 0
foreach net [[ord::get_db_block] getNets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^u_weights\.g_row.*(weight_low|flag|u_gate)} [[$iterm getInst] getName]]} {
            $net setWeight 4
            incr weighted
        }
    }
}
if {$weighted < 5120} {
    error "place_weights: only $weighted crosspoint nets found"
}
puts "place_weights: $weighted crosspoint nets at weight 4"
