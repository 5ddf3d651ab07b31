# Partition power grid

# Connect cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Measure the rows, which set the Metal5 strap positions
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] \
  / double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Build the core grid: Metal1 rails, Metal5 and TopMetal1 straps, pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 runs east to west in this kit, parallel to the rails, so each rail reaches TopMetal1 by its own
# via stack, which lands a 0.62 um Metal5 pad on the rail. A strap over or beside a rail of the other net
# would remove those stacks and leave the rail unconnected. Each strap is therefore centred between two
# rails (the offset counts from the first rail to the strap's centre line), VDD and VSS one row apart,
# and is narrow enough to keep 0.48 um from the pads on both sides.
set m5_width 2.2
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing [expr {$row_height - $m5_width}] \
  -pitch [expr {20 * $row_height}] -offset [expr {10.5 * $row_height}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross each SRAM's upright Metal4 supply pins with Metal5 stripes
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
