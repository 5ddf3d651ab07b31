# Core ring on TopMetal2

# pdngen draws each ring side in its layer's direction, so the east and west sides come out on TopMetal1.
# Redraw them on TopMetal2, which then carries the whole ring. A connection that crosses the other net's
# side passes under it on TopMetal1 instead: the inner net's pad connections run on TopMetal1 from the pad
# ring's rail, and the outer net's straps drop to TopMetal1 across the inner side.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set lower [$tech findLayer TopMetal1]
set upper [$tech findLayer TopMetal2]
set gap [expr {round(2.0 * $dbu)}]
set landing [expr {round(6.0 * $dbu)}]

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Fill a landing with single TopVia2 cuts at no less than 1.96 um pitch, every centre on the manufacturing
# grid, since the kit's deck flags a cut edge off it
proc add_cuts {swire x0 y0 x1 y1} {
  set tech [ord::get_db_tech]
  set cut [$tech findVia TopVia2EWNS]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [$tech getManufacturingGrid]
  set edge [expr {round(0.95 * $dbu)}]
  set pitch [expr {round(1.96 * $dbu)}]
  set centers {}
  foreach {low high} [list $x0 $x1 $y0 $y1] {
    set span [expr {$high - $low - 2 * $edge}]
    if {$span < 0} { error "ring.tcl: landing too small for a TopVia2 cut" }
    set count [expr {$span / $pitch + 1}]
    set step [expr {$count > 1 ? ($span / ($count - 1)) / $grid * $grid : 0}]
    set first [expr {($low + $edge + ($span - $step * ($count - 1)) / 2) / $grid * $grid}]
    set list {}
    for {set i 0} {$i < $count} {incr i} { lappend list [expr {$first + $i * $step}] }
    lappend centers $list
  }
  foreach x [lindex $centers 0] {
    foreach y [lindex $centers 1] {
      odb::dbSBox_create $swire $cut $x $y STRIPE
    }
  }
}

# Collect the ring's upright sides, each with its edge and whether it is the outer one
set sides {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $lower && [$box getWireShapeType] eq "RING"} {
        lappend sides [list $name $swire $box]
      }
    }
  }
}
if {[llength $sides] != 4} { error "ring.tcl: found [llength $sides] TopMetal1 ring sides, not 4" }
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set ring {}
foreach side $sides {
  lassign $side name swire box
  set edge [expr {[$box xMin] < $middle ? "west" : "east"}]
  dict set ring $edge $name [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
}

set jumpers 0
dict for {edge pair} $ring {
  lassign [dict keys $pair] first second
  set toward [expr {$edge eq "west" ? 1 : -1}]
  # The inner side lies toward the core
  if {$toward * ([lindex [dict get $pair $first] 1] - [lindex [dict get $pair $second] 1]) > 0} {
    set inner $first
    set outer $second
  } else {
    set inner $second
    set outer $first
  }
  lassign [dict get $pair $inner] inner_swire ix0 iy0 ix1 iy1 inner_box
  lassign [dict get $pair $outer] outer_swire ox0 oy0 ox1 oy1 outer_box

  # Find what crosses each side before anything is changed
  set pad_links {}
  set straps {}
  foreach swire [[$block findNet $inner] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $upper && [$box getWireShapeType] ne "RING" && [overlaps $box $ox0 $oy0 $ox1 $oy1]} {
        lappend pad_links [list $swire $box]
      }
    }
  }
  foreach swire [[$block findNet $outer] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $upper && [$box getWireShapeType] ne "RING" && [overlaps $box $ix0 $iy0 $ix1 $iy1]} {
        lappend straps [list $swire $box]
      }
    }
  }

  # Drop the vias that joined each TopMetal1 side to the straps and connections above it, and the pad
  # connections' vias onto the pad ring's rail, which the TopMetal1 connection now joins directly
  foreach name [list $inner $outer] {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && ([overlaps $box $ix0 $iy0 $ix1 $iy1] || [overlaps $box $ox0 $oy0 $ox1 $oy1])} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  foreach link $pad_links {
    lassign $link swire box
    foreach via [$swire getWires] {
      if {[$via isVia] && [overlaps $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbSBox_destroy $via
      }
    }
  }

  # Redraw both sides on TopMetal2
  foreach name [list $inner $outer] {
    lassign [dict get $pair $name] swire x0 y0 x1 y1 box
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $upper $x0 $y0 $x1 $y1 RING
  }

  # Run each inner pad connection on TopMetal1 and land it on the inner side
  foreach link $pad_links {
    lassign $link swire box
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $lower $x0 $y0 $x1 $y1 STRIPE
    add_cuts $swire $ix0 $y0 $ix1 $y1
    incr jumpers
  }

  # Take each outer strap under the inner side on TopMetal1
  foreach link $straps {
    lassign $link swire box
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set cut_low [expr {$ix0 - $gap}]
    set cut_high [expr {$ix1 + $gap}]
    if {$edge eq "west"} {
      set near [list $cut_high [expr {$cut_high + $landing}]]
    } else {
      set near [list [expr {$cut_low - $landing}] $cut_low]
    }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $upper $x0 $y0 $cut_low $y1 STRIPE
    odb::dbSBox_create $swire $upper $cut_high $y0 $x1 $y1 STRIPE
    set low [expr {min($ox0, [lindex $near 0])}]
    set high [expr {max($ox1, [lindex $near 1])}]
    odb::dbSBox_create $swire $lower $low $y0 $high $y1 STRIPE
    add_cuts $swire $ox0 $y0 $ox1 $y1
    add_cuts $swire [lindex $near 0] $y0 [lindex $near 1] $y1
    incr jumpers
  }
}
puts "ring: east and west sides redrawn on TopMetal2, $jumpers crossings on TopMetal1"
