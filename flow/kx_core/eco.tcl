# Timing repair after placement

# Read the constraints again on the stitched chains. The flow's copy was written at the floorplan, when no
# chain head sat on in_data yet, so it lacks their exception.
read_sdc $::env(KX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Repair setup on the placed netlist, then legalize what moved
repair_timing -setup -repair_tns 100 -max_passes 50
detailed_placement
optimize_mirroring
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3

# Connect the supplies of every cell added since the grid was built
global_connect
