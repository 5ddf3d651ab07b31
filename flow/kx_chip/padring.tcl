# Pad ring from the pad table
source $::env(KX_ROOT)/flow/lib/pads.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

# Connect pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Build the pad rows inside the seal ring and bond pads
make_fake_io_site -name IOLibSite -width 1 -height $::pad_ring(length)
make_fake_io_site -name IOLibCSite -width $::pad_ring(length) -height $::pad_ring(length)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::pad_ring(seal) + $::pad_ring(bond)}]

# Place each pad at its centre from the table, named one by one. Synthesis flattens the pad wrappers,
# so a pad cell is found by its wrapper's name and either hierarchy separator.
set rows [read_pad_table $::env(KX_ROOT)/flow/pads.tsv]
set row_length [dict create \
  west $::pad_ring(long_row) \
  east $::pad_ring(long_row) \
  north [expr {$die_width - 2 * $::pad_ring(inner)}] \
  south [expr {$die_width - 2 * $::pad_ring(inner)}]]
set row_name [dict create west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH]
set placed {}
foreach entry [pad_centres $rows $row_length] {
  lassign $entry edge signal cell instance offset
  set found ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $cell && [string range $name 0 [string length $instance]] in [list "$instance/" "$instance."]} {
      set found $inst
    }
  }
  if {$found eq ""} { utl::error FLW 922 "no $cell under $instance for $signal" }
  set location [expr {$::pad_ring(inner) + $offset - $::pad_ring(pitch) / 2.0}]
  place_pad -row [dict get $row_name $edge] -location $location [$found getName]
  lappend placed [$found getName]
}

# Close the ring with corners and I/O fillers, which also separate abutting supply pads
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} { place_io_fill -row $row {*}$fillers }
connect_by_abutment
foreach name $placed {
  place_bondpad -bond bondpad_70x70 $name -offset [list 5.0 [expr {-$::pad_ring(bond)}]]
}
remove_io_rows
