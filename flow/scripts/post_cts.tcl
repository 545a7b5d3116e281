# Repair after the clock tree, against port budgets that follow the tree

# The SDC asks the built tree for the mean register arrival, so it is read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
