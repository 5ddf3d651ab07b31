# Top synthesis

# Run the stock script
source $::env(SCRIPTS_DIR)/synth.tcl

# Write the netlist again without the partition's parameter, which the SystemVerilog frontend keeps on
# the black box and which the timer's Verilog reader cannot parse. The partition is built with its default.
setparam -unset PATH_UNITS t:kx_core
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
