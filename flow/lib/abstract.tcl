# Partition abstract for the top's floorplan
read_db $::env(RESULTS_DIR)/2_floorplan.odb
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/kx_core.lef
