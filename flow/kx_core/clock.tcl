# Clock tree follow-up
# Port budgets count from the mean register arrival, which exists only now: read the constraints again.
set ::clock_tree_built 1
read_sdc $::env(KX_SDC)

# Repair on the built tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
