# Partition floorplan
source $::env(KX_ROOT)/flow/kx_core/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set outline_width [expr {[$die dx] / double($dbu)}]
set outline_height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Pad centres as the top places them; the chip's north and south rows span the outline plus both gaps
set pads [read_pad_table $::env(KX_ROOT)/flow/pads.tsv]
set row_length [dict create \
  west $::pad_ring(long_row) \
  east $::pad_ring(long_row) \
  north [expr {$outline_width + 2 * $::pad_ring(gap_x)}] \
  south [expr {$outline_width + 2 * $::pad_ring(gap_x)}]]
set centres [pad_centres $pads $row_length]

# Place every signal pin opposite its pad, on the same edge and in the same order
set pin_layer [dict create west Metal3 east Metal3 north Metal2 south Metal2]
set placed 0
foreach entry $centres {
  lassign $entry edge signal cell instance offset
  if {[pad_is_supply $cell]} continue
  switch $edge {
    west  { set location [list 0 [expr {$offset - $::pad_ring(gap_y)}]] }
    east  { set location [list $outline_width [expr {$offset - $::pad_ring(gap_y)}]] }
    north { set location [list [expr {$offset - $::pad_ring(gap_x)}] $outline_height] }
    south { set location [list [expr {$offset - $::pad_ring(gap_x)}] 0] }
  }
  if {[$block findBTerm $signal] eq "NULL"} {
    utl::error FLW 901 "pads.tsv names $signal, which kx_core does not have"
  }
  place_pin -pin_name $signal -layer [dict get $pin_layer $edge] -location $location \
    -pin_size {0.3 1.0} -force_to_die_boundary
  incr placed
}

# Give the tri-state enable the pin beside spi_miso, on the same pad
set miso [lsearch -exact -inline -index 1 $centres spi_miso]
set enable_x [expr {[lindex $miso 4] - $::pad_ring(gap_x) + 4.8}]
place_pin -pin_name spi_miso_en -layer Metal2 -location [list $enable_x 0] -pin_size {0.3 1.0} \
  -force_to_die_boundary
incr placed
utl::report "Placed $placed partition pins from pads.tsv"

# Find the pad-pair height of each bank pair: pair k carries data bits 8k+7 to 8k
proc pair_height {centres signal pair gap} {
  set sum 0.0
  for {set bit [expr {8 * $pair}]} {$bit < 8 * $pair + 8} {incr bit} {
    set row [lsearch -exact -inline -index 1 $centres "$signal\[$bit\]"]
    set sum [expr {$sum + [lindex $row 4]}]
  }
  return [expr {$sum / 8.0 - $gap}]
}

# Return the bank number of a macro instance such as u_conn_bank_2 or g_pair[2].u_conn_bank
proc bank_number {name kind} {
  if {[regexp "u_${kind}_bank_?(\\d+)" $name -> number]} { return $number }
  if {[regexp "\\\\?\\\[(\\d+)\\\\?\\\]\[^\\\[\]*u_${kind}_bank" $name -> number]} { return $number }
  utl::error FLW 902 "cannot tell the bank number of $name"
}

proc find_banks {kind} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match "*u_${kind}_bank*" [$inst getName]]} continue
    dict set found [bank_number [$inst getName] $kind] $inst
  }
  if {[dict size $found] != 4} {
    utl::error FLW 903 "expected 4 ${kind} banks, found [dict size $found]"
  }
  return $found
}

proc place_bank {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  utl::report [format "%-40s %-3s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

# Stack the connection banks at both short ends, centred, pins towards the middle
set conn [find_banks conn]
set conn_master [[dict get $conn 0] getMaster]
set conn_width [expr {[$conn_master getWidth] / double($dbu)}]
set bank_height [expr {[$conn_master getHeight] / double($dbu)}]
set conn_x [expr {$core_x + ($core_width - $conn_width) / 2.0}]
set side_channel [expr {$conn_x - $core_x}]
if {$side_channel < $::kx(side_channel_min) + $::kx(halo)} {
  utl::error FLW 904 "side channel of [format %.1f $side_channel] um beside the connection banks is too narrow"
}
set south_outer [expr {$core_y + $::kx(edge_channel)}]
set south_inner [expr {$south_outer + $bank_height + $::kx(bank_gap)}]
set north_outer [expr {$core_y + $core_height - $::kx(edge_channel) - $bank_height}]
set north_inner [expr {$north_outer - $::kx(bank_gap) - $bank_height}]
place_bank [dict get $conn 0] $conn_x $south_outer MX
place_bank [dict get $conn 1] $conn_x $south_inner MX
place_bank [dict get $conn 2] $conn_x $north_inner R0
place_bank [dict get $conn 3] $conn_x $north_outer R0

# Place ingress banks along the west edge and egress banks along the east edge, each at its pad pair
set low [expr {$south_inner + $bank_height + $::kx(bank_gap)}]
set high [expr {$north_inner - $::kx(bank_gap) - $bank_height}]
set middle [expr {$core_y + $core_height / 2.0}]
foreach {kind signal} {ingress in_data egress out_data} {
  set banks [find_banks $kind]
  set width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
  if {$kind eq "ingress"} {
    set x [expr {$core_x + $::kx(edge_column)}]
  } else {
    set x [expr {$core_x + $core_width - $::kx(edge_column) - $width}]
  }
  set floor $low
  for {set pair 0} {$pair < 4} {incr pair} {
    set centre [pair_height $centres $signal $pair $::pad_ring(gap_y)]
    set y [expr {$centre - $bank_height / 2.0}]
    set y [expr {max($y, $floor)}]
    set ceiling [expr {$high - (3 - $pair) * ($bank_height + $::kx(bank_spacing_min))}]
    set y [expr {min($y, $ceiling)}]
    set orient [expr {$y + $bank_height / 2.0 < $middle ? "MX" : "R0"}]
    place_bank [dict get $banks $pair] $x $y $orient
    set floor [expr {$y + $bank_height + $::kx(bank_spacing_min)}]
  }
}
