# Abstract and netlist of the routed kx_core
# Reads KX_ODB and KX_VIEWS (output folder)
read_db $::env(KX_ODB)
write_abstract_lef -bloat_occupied_layers $::env(KX_VIEWS)/kx_core.lef

# Write the netlist without fill, which has no function
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(KX_VIEWS)/kx_core.v
puts "core_abstract: wrote kx_core.lef and kx_core.v"
