# Functional ECO of the routed kx_core
source $::env(SCRIPTS_DIR)/load.tcl
set spef_stem $::env(RESULTS_DIR)/6_0_eco

# Read the routed partition and the parasitics that eco_route.tcl extracted from it
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KX_ECO_ODB)
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner ${spef_stem}_$corner.spef
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_masters $::env(FILL_CELLS)

proc report_items {stage} {
  utl::report [format "ECO %s: setup WNS %.4f ns, TNS %.4f ns, %d endpoints; hold WNS %.4f ns, TNS %.4f ns, %d endpoints" \
    $stage [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min]]
}
report_items before

# Remember every cell and the pins of every signal net
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Remove the metal fill, which is drawn again once the new wires stand
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
utl::report "ECO: removed [llength $fills] metal fill shapes"

# Edit, repair and place on one thread, since the access points of new cells are stored in an order that
# follows the threads (see route_pre.tcl)
set_thread_count 1

# Make the netlist edits
global_route -start_incremental
utl::report "ECO: netlist edits from $::env(KX_ECO_EDITS)"
source $::env(KX_ECO_EDITS)
report_items "after the netlist edits, new nets without parasitics"

# Repair hold to the margin, by buffers beside the endpoints
repair_timing -hold -hold_margin $::env(KX_ECO_HOLD_MARGIN) -verbose
report_items "after hold repair, new nets without parasitics"

proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $::before $name] || [dict get $::before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}
set changed [changed_cells]
utl::report "ECO: [llength $changed] cells added or resized"
foreach inst $changed {
  utl::report "ECO: changed [[$inst getMaster] getName] [$inst getName]"
}

# Place each new cell in the nearest row span that holds only decap and filler cells
# The rows have no free site. Only the spacers under the new cell are taken out, and the sites that
# they leave over get new decap and filler cells once the routes stand.
set row_step [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]
}]
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupants [dict create]
set tall {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  set box [$inst getBBox]
  set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  if {[$box getDY] > $row_height} {
    lappend tall $item
  } else {
    dict lappend occupants [$box yMin] $item
  }
}

proc span_occupants {x0 y0 x1 y1} {
  set items $::tall
  if {[dict exists $::occupants $y0]} { lappend items {*}[dict get $::occupants $y0] }
  set found {}
  foreach item $items {
    lassign $item left bottom right top name
    if {$top > $y0 && $bottom < $y1 && $right > $x0 && $left < $x1} { lappend found $name }
  }
  return $found
}

proc place_in_spacers {inst reach} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] cell_x cell_y
  set candidates {}
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1 orient
    if {$ry1 - $ry0 != $height || abs($ry0 - $cell_y) > $reach} continue
    set first [expr {max($rx0, $rx0 + (($cell_x - $reach - $rx0) / $::row_step) * $::row_step)}]
    for {set x $first} {$x + $width <= $rx1 && $x <= $cell_x + $reach} {incr x $::row_step} {
      lappend candidates [list [expr {abs($x - $cell_x) + abs($ry0 - $cell_y)}] $x $ry0 $orient]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost x y orient
    set blocked 0
    foreach area $::blockages {
      lassign $area bx0 by0 bx1 by1
      if {$bx1 > $x && $bx0 < $x + $width && $by1 > $y && $by0 < $y + $height} { set blocked 1; break }
    }
    if {$blocked} continue
    set spacers {}
    foreach name [span_occupants $x $y [expr {$x + $width}] [expr {$y + $height}]] {
      if {$name eq [$inst getName]} continue
      set other [$block findInst $name]
      if {![[$other getMaster] isFiller]} { set blocked 1; break }
      lappend spacers $other
    }
    if {$blocked} continue
    set removed {}
    foreach spacer $spacers {
      lassign [$spacer getLocation] sx sy
      lappend removed [list [$spacer getName] [[$spacer getMaster] getName] $sx $sy]
      set items [dict get $::occupants $sy]
      set index [lsearch -exact -index 4 $items [$spacer getName]]
      dict set ::occupants $sy [lreplace $items $index $index]
      odb::dbInst_destroy $spacer
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::occupants $y [list $x $y [expr {$x + $width}] [expr {$y + $height}] [$inst getName]]
    return [list 1 $removed]
  }
  return [list 0 {}]
}

# Resized cells must still fit where they stand. New cells go in order of their names, and the search
# widens where the rows nearby hold no span of spacers wide enough.
set removed {}
set placed_new [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  if {[dict exists $before [$inst getName]]} {
    set box [$inst getBBox]
    foreach name [span_occupants [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$name ne [$inst getName]} {
        utl::error KX 25 "ECO: resized cell [$inst getName] overlaps $name"
      }
    }
    continue
  }
  lassign [$inst getLocation] start_x start_y
  set placed 0
  foreach reach {30 80 200} {
    lassign [place_in_spacers $inst [expr {round($reach * $dbu)}]] placed spacers
    if {$placed} break
  }
  if {!$placed} {
    utl::error KX 20 "ECO: no row span of spacers within $reach um of [$inst getName]"
  }
  lappend removed {*}$spacers
  dict set placed_new [$inst getName] 1
  lassign [$inst getLocation] x y
  utl::report [format "ECO: placed %s at (%.2f, %.2f), %.2f um from where it was made" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($dbu)}]]
}
utl::report "ECO: took out [llength $removed] decap and filler cells under the new cells"
global_connect
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set nets [dict create]
foreach inst [changed_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
utl::report "ECO: [dict size $nets] nets with new, changed or moved pins"

# Take the wires off every net that the router would misread
# Its reader merges a turn into an extended end point into one diagonal segment (DRT-1010).
set decoder [odb::dbWireDecoder]
set misread 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $nets [$net getName]]} continue
  $decoder begin $wire
  set points {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint] 0 1]
      if {[llength $points] >= 3 && $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [lrange $points end-2 end] first turn last
        if {([lindex $first 0] == [lindex $turn 0]) != ([lindex $turn 0] == [lindex $last 0])} {
          dict set nets [$net getName] $net
          incr misread
          break
        }
      }
    } elseif {$op <= $odb::dbWireDecoder_VWIRE || $op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set points {}
    }
  }
}
utl::report "ECO: $misread more nets with wires that the router would misread"

# Route the nets again
set rerouted [open $::env(REPORTS_DIR)/6_0_eco_nets.txt w]
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $rerouted $name
}
close $rerouted
utl::report "ECO: [dict size $nets] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
file delete $drc_report
set_thread_count $::env(NUM_CORES)
detailed_route {*}$route_args

# Clear the spacers beside each gate of a violating net
# The rows hold no free site, so the legalizer inside the antenna repair finds room for a diode only where
# this stage has taken spacers out. Without it, a diode that lands far from such a gap stops the stage
# (DPL-0036). The sites left over are filled again at the end.
proc clear_spacers_near_antennas {round} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/6_0_eco_antennas_$round.log
  check_antennas -report_violating_nets -report_file $report
  set in [open $report r]
  set names [lmap {line name} [regexp -all -inline -line {^Net: (\S+)} [read $in]] {set name}]
  close $in
  if {![llength $names]} {
    utl::error KX 27 "ECO: no violating net read from $report"
  }
  set margin [expr {round(3 * $::dbu)}]
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error KX 28 "ECO: net $name of the antenna report not found"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      foreach y [list [expr {[$box yMin] - $::row_height}] [$box yMin] [expr {[$box yMin] + $::row_height}]] {
        foreach other [span_occupants [expr {[$box xMin] - $margin}] $y [expr {[$box xMax] + $margin}] \
                         [expr {$y + $::row_height}]] {
          set spacer [$block findInst $other]
          if {![[$spacer getMaster] isFiller]} continue
          lassign [$spacer getLocation] sx sy
          lappend ::removed [list $other [[$spacer getMaster] getName] $sx $sy]
          set items [dict get $::occupants $sy]
          set index [lsearch -exact -index 4 $items $other]
          dict set ::occupants $sy [lreplace $items $index $index]
          odb::dbInst_destroy $spacer
          incr cleared
        }
      }
    }
  }
  utl::report "ECO: antenna round $round, cleared $cleared spacers beside the gates of [llength [lsort -unique $names]] nets"
}

# Record the diodes that a repair made, and stop on one that stands on another cell or on a cell that the
# legalizer moved
proc take_new_diodes {changed_before} {
  set block [ord::get_db_block]
  foreach inst [changed_cells] {
    set name [$inst getName]
    if {[dict exists $::before $name] && $name ni $changed_before} {
      lassign [$inst getLocation] x y
      utl::error KX 30 [format "ECO: antenna repair moved %s to (%.2f, %.2f)" $name \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
    if {[dict exists $::before $name] || [dict exists $::placed_new $name]} continue
    set box [$inst getBBox]
    set where [format "(%.2f, %.2f)" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    foreach other [span_occupants [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      utl::error KX 26 "ECO: [$inst getName] at $where overlaps $other"
    }
    dict lappend ::occupants [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    dict set ::placed_new $name 1
    utl::report "ECO: antenna diode $name at $where"
  }
}

# Repair the antennas of the new wires
set rounds 0
while {[check_antennas] > 0 && $rounds < 4} {
  incr rounds
  set_thread_count 1
  clear_spacers_near_antennas $rounds
  set changed_before [lmap inst [changed_cells] {$inst getName}]
  if {[catch {repair_antennas} message]} {
    foreach inst [changed_cells] {
      if {[dict exists $before [$inst getName]] || [dict exists $placed_new [$inst getName]]} continue
      lassign [$inst getLocation] x y
      utl::report [format "ECO: %s %s at (%.2f, %.2f)" [[$inst getMaster] getName] [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    utl::error KX 29 "ECO: antenna repair round $rounds failed: $message"
  }
  take_new_diodes $changed_before
  set_thread_count $::env(NUM_CORES)
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {[check_antennas] > 0} {
  utl::error KX 21 "ECO: antenna violations remain after $rounds repair rounds"
}

# Stop on any router violation or open net
if {![file exists $drc_report]} {
  utl::error KX 22 "ECO: no router report $drc_report"
}
set in [open $drc_report r]
set violations [regexp -all -line {^violation type} [read $in]]
close $in
utl::report "ECO: $violations router violations after $rounds antenna repair rounds"
if {$violations > 0} {
  utl::error KX 23 "ECO: $violations router violations, see $drc_report"
}
if {![design_is_routed]} {
  utl::error KX 24 "ECO: the design has unrouted nets"
}

# Fill the sites left over with decap cells where they fit and filler cells elsewhere, in one call, since
# a gap narrower than the smallest decap cell takes filler cells only. Then draw the metal fill again.
filler_placement -prefix ECO_FILLER_ [concat sg13g2_decap_8 sg13g2_decap_4 $fill_masters]
density_fill -rules $::env(FILL_CONFIG)
global_connect
check_placement -verbose

# List the start cells taken out
set listing [open $::env(REPORTS_DIR)/6_0_eco_removed.txt w]
foreach spacer $removed {
  lassign $spacer name master x y
  puts $listing [format "%s %s %.3f %.3f" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing
utl::report "ECO: [llength $removed] start cells taken out, listed in $::env(REPORTS_DIR)/6_0_eco_removed.txt"
report_items "after routing, rerouted nets with their old parasitics"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::report "ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
