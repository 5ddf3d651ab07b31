# Top power grid

# Connect the partition and the pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core ring in the gap between the pads and the partition, fed from the pad ring's core rails.
# pdngen draws the east and west sides on TopMetal1, which ring.tcl then moves to TopMetal2. The gap is
# 30 um, of which the core area's margin takes 3.78 um. The ring stands 6 um off the core area, so that a
# strap that drops under the inner side lands again before the partition's edge. Its sides are 6.5 um
# wide and 5 um apart: the kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a
# run of more than 50 um, and the ring then ends 2.22 um inside the pads' edge on the east and west.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 6.5 -spacings 5.0 -core_offsets 6.0 -connect_to_pads

# Cross the partition with TopMetal2 straps from ring to ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 100.0 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partition's TopMetal1 supply pins to the straps above them
define_pdn_grid -name partition -macro -instances u_core -voltage_domains CORE -halo {0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
