# Setup repair after detailed placement

# Only setup is repaired here: hold waits for the clock tree, whose skew it depends on.
# The stage does not bar the flow's dont-use cells by itself, so bar them first.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
