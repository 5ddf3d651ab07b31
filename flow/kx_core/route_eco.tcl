# Timing repair on the routed wires
# The channels beside the inner connection banks make some nets far longer than their global route
# promised, so slack is repaired once more on extracted parasitics and the changed nets are routed again.
# Slew and load are repaired at global routing, with margins for those longer wires.
set block [ord::get_db_block]

# Remember every cell, to find what the repair adds, moves or resizes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Extract once and scale the capacitance to each corner's RC, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set raw $::env(RESULTS_DIR)/5_2_eco.spef
write_spef $raw
set in [open $raw r]
set text [read $in]
close $in
foreach {corner scale} {slow 1.12 fast 0.88} {
  set out [open $::env(RESULTS_DIR)/5_2_eco_$corner.spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_$corner.spef
}
file delete $raw
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair and legalize on one thread, since the access points of new cells are stored in an order that
# follows the threads (see route_pre.tcl)
set_thread_count 1

# Repair setup and hold, and legalize. The flow passes HOLD_SLACK_MARGIN to the stages up to global
# routing only, so the margins are given here. The base keeps 0.05 ns of hold and 0.10 ns of setup
# slack for metal fixes, and routing the repaired nets took up to 0.035 ns of hold slack, so both
# margins are larger. The resizer has no wire estimate for a net that it creates on the extracted
# design, and buffers that it added here for fanout or setup drove 400 fF through long wires, so setup
# is repaired by sizing and pin swaps alone. Hold buffers stand beside their endpoint.
global_route -start_incremental
repair_timing -setup -setup_margin 0.15 -sequence sizeup,swap -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.12 -setup_margin 0.15 -match_cell_footprint -verbose
detailed_placement

# Take the wires off every net of a new, moved or resized cell
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
utl::report "Route ECO: $touched cells added, moved or resized"
global_route -end_incremental

# Clear the decaps around each gate of a violating net
# Antenna repair puts the diode of a Metal2 violation in the row above or below the gate. Where decaps
# fill those rows, the legalizer moved it 60 um away, the router joined it through Metal3, and the
# Metal2 wire at the gate stayed unprotected round after round.
proc clear_decaps_near_antennas {} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_2_eco_antennas.log
  check_antennas -report_violating_nets -report_file $report
  set in [open $report r]
  set names [regexp -all -inline -line {^Net: (\S+)} [read $in]]
  close $in
  if {$names eq ""} {
    utl::error FLW 902 "Route ECO: no violating net read from $report"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  set cleared 0
  foreach {line name} $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 903 "Route ECO: net $name of the antenna report not found"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set x0 [expr {[$box xMin] - $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y0 [expr {[$box yMin] - $row_height}]
      set y1 [expr {[$box yMax] + $row_height}]
      foreach inst [$block getInsts] {
        if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
        set decap [$inst getBBox]
        if {[$decap xMax] > $x0 && [$decap xMin] < $x1 && [$decap yMax] > $y0 && [$decap yMin] < $y1} {
          odb::dbInst_destroy $inst
          incr cleared
        }
      }
    }
  }
  utl::report "Route ECO: cleared $cleared decaps beside [expr {[llength $names] / 2}] violating nets"
}

# Route again, and repair the antennas of the new wires. A diode's own route can break the rule on a
# neighbouring net, so repeat until the check is clean, and stop the flow if it never is.
set_thread_count $::env(NUM_CORES)
detailed_route {*}$::all_args
set rounds 0
while {[check_antennas] && $rounds < 4} {
  set_thread_count 1
  clear_decaps_near_antennas
  repair_antennas
  set_thread_count $::env(NUM_CORES)
  detailed_route {*}$::all_args
  incr rounds
}
if {[check_antennas]} {
  utl::error FLW 901 "Route ECO: antenna violations remain after $rounds repair rounds"
}
utl::report "Route ECO: antennas clean after $rounds repair rounds"
global_connect
