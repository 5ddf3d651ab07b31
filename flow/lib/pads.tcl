# Pad table and ring geometry

# Ring cross-section from the die edge inwards, in um
set ::pad_ring(seal) 70.0
set ::pad_ring(bond) 70.0
set ::pad_ring(length) 180.0
set ::pad_ring(pitch) 80.0
set ::pad_ring(inner) [expr {$::pad_ring(seal) + $::pad_ring(bond) + $::pad_ring(length)}]

# Space between the pad ring and the partition, for the TopMetal2 core ring
set ::pad_ring(gap_x) 30.0
set ::pad_ring(gap_y) 35.0

# Read flow/pads.tsv into a list of {edge signal cell instance}
proc read_pad_table {path} {
  set rows {}
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 4} { error "pads.tsv: expected 4 fields in '$line'" }
    lappend rows $fields
  }
  close $file
  return $rows
}

proc pad_is_supply {cell} {
  return [regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} $cell]
}

# Space every supply pad from its neighbours and from the corners with an I/O filler, since some of the
# kit's supply pads break its rules where they abut another pad
set ::pad_ring(supply_gap) 2.0

# Return the pads of one edge, each with the filler gap before it, and the length they take with the gaps
proc edge_slots {rows edge} {
  set slots {}
  set previous_supply 1
  set used 0.0
  foreach row $rows {
    if {[lindex $row 0] ne $edge} continue
    set supply [pad_is_supply [lindex $row 2]]
    set gap [expr {$supply || ($previous_supply && [llength $slots]) ? $::pad_ring(supply_gap) : 0.0}]
    lappend slots [list $row $gap]
    set used [expr {$used + $gap + $::pad_ring(pitch)}]
    set previous_supply $supply
  }
  if {$previous_supply && [llength $slots]} { set used [expr {$used + $::pad_ring(supply_gap)}] }
  return [list $slots $used]
}

# Pad centres along each edge, as an offset from the start of the pad row (south or west end).
# The room that the pads and gaps leave is shared out in whole microns between all spaces, so that
# every pad stays on the I/O site grid.
proc pad_centres {rows row_length} {
  set centres {}
  foreach edge {west east north south} {
    lassign [edge_slots $rows $edge] slots used
    if {![llength $slots]} continue
    set spare [expr {[dict get $row_length $edge] - $used}]
    if {$spare < -0.001} {
      error "pads.tsv: the $edge pads need [format %.1f $used] um of a [dict get $row_length $edge] um row"
    }
    set share [expr {floor($spare / ([llength $slots] + 1))}]
    set position [expr {floor(($spare - $share * ([llength $slots] - 1)) / 2.0)}]
    set first 1
    foreach slot $slots {
      lassign $slot row gap
      if {!$first} { set position [expr {$position + $share}] }
      set position [expr {$position + $gap}]
      lappend centres [list {*}$row [expr {$position + $::pad_ring(pitch) / 2.0}]]
      set position [expr {$position + $::pad_ring(pitch)}]
      set first 0
    }
  }
  return $centres
}

# Size the long edges: the longer of the west and east rows, with their fillers, between two corners
set ::pad_ring(table) [read_pad_table $::env(KX_ROOT)/flow/pads.tsv]
set ::pad_ring(long_row) [expr {max([lindex [edge_slots $::pad_ring(table) west] 1], \
  [lindex [edge_slots $::pad_ring(table) east] 1])}]
set ::pad_ring(die_height) [expr {$::pad_ring(long_row) + 2 * $::pad_ring(inner)}]
