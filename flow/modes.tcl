# Functional and shift modes at both corners

# Port budgets count from the built tree, so the constraints are read again. Naming the
# first mode drops the constraints that the stage loaded.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Shift mode beside it, as sign-off times it: the reset pins and one scan output are
# timed there alone, with cfg_clk's 150 ps of hold uncertainty
read_sdc -mode shift $::env(FLOW_SHIFT_SDC_FILE)
set_mode shift
set_propagated_clock [all_clocks]
define_scene slow_shift -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene fast_shift -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
puts "modes: scenes [lmap scene [sta::scenes] { $scene name }]"
