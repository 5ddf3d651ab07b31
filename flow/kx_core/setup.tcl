# Partition setup
source $::env(KX_ROOT)/flow/lib/pads.tcl

# Floorplan targets
set ::kx(utilization) 0.52
set ::kx(core_margin) 10.08
set ::kx(halo) 10.0
set ::kx(edge_channel) 50.0
set ::kx(bank_gap) 50.0
set ::kx(side_channel_min) 40.0
set ::kx(edge_column) 60.0
set ::kx(bank_spacing_min) 40.0
set ::kx(conn_bank_width) 784.48

# Outline height: the pad ring's inner edge less the core ring gap at both ends
set ::kx(outline_height) [expr {$::pad_ring(die_height) - 2 * ($::pad_ring(inner) + $::pad_ring(gap_y))}]

# Size the outline once, from the synthesized netlist, before the floorplan exists
if {[info exists ::env(RESULTS_DIR)] && [ord::get_db_block] ne "NULL"
    && [llength [[ord::get_db_block] getRows]] == 0} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Widen the core until the cells and macros fill the target fraction of it
  set core_height [expr {$::kx(outline_height) - 2 * $::kx(core_margin)}]
  set by_area [expr {($cell_area + $macro_area) / $::kx(utilization) / $core_height}]
  set by_banks [expr {$::kx(conn_bank_width) + 2 * ($::kx(side_channel_min) + $::kx(halo))}]
  set core_width [expr {max($by_area, $by_banks)}]

  # Round the outline up to 10 um so the two levels agree on simple numbers
  set outline_width [expr {ceil(($core_width + 2 * $::kx(core_margin)) / 10.0) * 10.0}]
  set margin $::kx(core_margin)
  set ::env(DIE_AREA) "0 0 $outline_width $::kx(outline_height)"
  set ::env(CORE_AREA) "$margin $margin [expr {$outline_width - $margin}] [expr {$::kx(outline_height) - $margin}]"
  utl::report "kx_core sizing: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
  utl::report "kx_core sizing: core width by area [format %.1f $by_area] um, by banks [format %.1f $by_banks] um"
  utl::report "kx_core sizing: outline $outline_width x $::kx(outline_height) um"

  # Read the constraints again on the scan netlist. The flow's copy was written at synthesis, before any
  # scan flop existed, so it lacks the scan chain exceptions.
  read_sdc $::env(KX_SDC)

  # Keep both tie cells of every revision bit. The floorplan would remove the unloaded one as dead logic
  # and replace the other by a tie beside each load.
  source $::env(KX_ROOT)/flow/kx_core/spare_rules.tcl
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::spare(revision_pattern) [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  if {$kept != 2 * $::spare(revision_bits)} {
    utl::error FLW 924 "kx_core setup: $kept revision tie cells found, expected [expr {2 * $::spare(revision_bits)}]"
  }
  utl::report "kx_core setup: $kept revision tie cells kept"
}
