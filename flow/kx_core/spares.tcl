# Spare cell groups and revision tie pairs
source $::env(KX_ROOT)/flow/kx_core/spare_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set core [$block getCoreArea]

# Free spans of every row, as {y xmin xmax orient site_width row_xorigin} in database units
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend taken [list [$box yMin] [$box xMin] [$box xMax]]
}
set ::spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set cuts {}
  foreach entry $taken {
    lassign $entry cut_y cut_min cut_max
    if {$cut_y == $y && $cut_max > [$box xMin] && $cut_min < [$box xMax]} { lappend cuts [list $cut_min $cut_max] }
  }
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    if {[lindex $cut 0] > $start} {
      lappend ::spans [list $y $start [lindex $cut 0] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
    }
    set start [expr {max($start, [lindex $cut 1])}]
  }
  if {$start < [$box xMax]} {
    lappend ::spans [list $y $start [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
  }
}
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_height $::row_height

# Find the site nearest a point where a run of the given width fits, as {span_index start}
proc find_span {x y width} {
  set best {}
  set best_cost {}
  set index 0
  foreach span $::spans {
    lassign $span span_y span_min span_max orient site origin
    if {$span_max - $span_min >= $width} {
      set start [expr {max($span_min, min($span_max - $width, $x - $width / 2))}]
      set start [expr {$origin + int(ceil(($start - $origin) / double($site))) * $site}]
      if {$start + $width <= $span_max} {
        set cost [expr {abs($start + $width / 2 - $x) + abs($span_y + $::row_height / 2 - $y)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $index $start]
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 921 "Spares: no free span of [expr {$width / double($::dbu)}] um near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
  }
  return $best
}

# Take the run from its span, as {start y orient}
proc take_span {x y width} {
  lassign [find_span $x $y $width] index start
  lassign [lindex $::spans $index] span_y span_min span_max orient site origin
  set pieces {}
  if {$start > $span_min} { lappend pieces [list $span_y $span_min $start $orient $site $origin] }
  if {$start + $width < $span_max} { lappend pieces [list $span_y [expr {$start + $width}] $span_max $orient $site $origin] }
  set ::spans [lreplace $::spans $index $index {*}$pieces]
  return [list $start $span_y $orient]
}

# Place a run of instances from the left, fixed
proc place_run {insts x y orient} {
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Build one half of a group near a place, with its ties, and return the half's centre
proc build_half {group contents tie_index x y} {
  set block [ord::get_db_block]
  set cells {}
  set inputs {}
  set flop ""
  foreach {kind master count} $contents {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "spare_${group}_${kind}_$k"]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set flop $inst
          $iterm connect $::spare(clock_net)
        } else {
          lappend inputs $iterm
        }
      }
    }
  }

  # Tie the inputs, at most the fanout limit on each tie
  set fanout $::spare(tie_fanout)
  for {set first 0} {$first < [llength $inputs]} {incr first $fanout} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::spare(tie_master)] "spare_${group}_tie_$tie_index"]
    set net [odb::dbNet_create $block "spare_${group}_low_$tie_index"]
    [$tie findITerm $::spare(tie_pin)] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $fanout - 1}]] { $iterm connect $net }
    $net setDoNotTouch 1
    lappend cells $tie
    incr tie_index
  }

  # Place the half, fixed
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  lassign [take_span $x $y $width] start row_y orient
  place_run $cells $start $row_y $orient
  foreach inst $cells {
    if {$inst ne $flop} { $inst setDoNotTouch 1 }
  }
  return [list $tie_index [expr {$start + $width / 2}] [expr {$row_y + $::row_height / 2}]]
}

# Build a group around a place, and return its centre. The second half goes beside the first, or at the
# nearest free span to that, so that the halves stay together in narrow channels.
proc build_group {group x y} {
  lassign $::spare(halves) first second
  set first_width [half_width $first]
  set second_width [half_width $second]
  lassign [build_half $group $first 0 [expr {$x - $second_width / 2}] $y] tie_index first_x first_y
  lassign [build_half $group $second $tie_index [expr {$first_x + $first_width / 2 + $second_width / 2}] $first_y] \
    tie_index second_x second_y
  return [list [expr {($first_x + $second_x) / 2}] [expr {($first_y + $second_y) / 2}]]
}

# Width of a half with its ties
proc half_width {contents} {
  set width 0
  set inputs 0
  foreach {kind master count} $contents {
    set master [[ord::get_db] findMaster $master]
    incr width [expr {$count * [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
        incr inputs $count
      }
    }
  }
  set ties [expr {($inputs + $::spare(tie_fanout) - 1) / $::spare(tie_fanout)}]
  return [expr {$width + $ties * [[[ord::get_db] findMaster $::spare(tie_master)] getWidth]}]
}

# Check whether a group's centre lies within a distance of a point
proc served {x y distance} {
  foreach centre $::groups {
    if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $distance} { return 1 }
  }
  return 0
}

set ::spare(clock_net) [[$block findBTerm $::spare(clock)] getNet]

# Measure a whole group, to find where a lattice point lands
set group_width 0
foreach contents $::spare(halves) { incr group_width [half_width $contents] }

# Place a group near every point of the checkerboard that no group serves yet. The lattice runs one
# step past the core on every side and its points are clipped to the core, which keeps the sites along
# the core's edges within reach.
set reach [expr {int($::spare(reach) * $dbu)}]
set merge [expr {int($::spare(merge) * $dbu)}]
set ::groups {}
set y [expr {[$core yMin] - $reach / 2}]
for {set j 0} {$y - $reach < [$core yMax]} {incr j} {
  set x [expr {[$core xMin] - $reach / 2 - ($j % 2) * $reach}]
  while {$x - $reach < [$core xMax]} {
    set target_x [expr {max([$core xMin], min($x, [$core xMax]))}]
    set target_y [expr {max([$core yMin], min($y, [$core yMax]))}]
    lassign [find_span $target_x $target_y $group_width] index start
    set probe_x [expr {$start + $group_width / 2}]
    set probe_y [expr {[lindex $::spans $index 0] + $row_height / 2}]
    if {![served $probe_x $probe_y $merge]} {
      lappend ::groups [build_group [llength $::groups] $target_x $target_y]
    }
    incr x [expr {2 * $reach}]
  }
  incr y $reach
}
set lattice_groups [llength $::groups]

# Serve every row site still out of reach
set step [expr {int($::spare(sample) * $dbu)}]
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box yMin] [$box xMin] [$box xMax]]
}
foreach row_box [lsort -integer -index 0 [lsort -integer -index 1 $row_boxes]] {
  lassign $row_box row_y row_min row_max
  set sample_y [expr {$row_y + $row_height / 2}]
  for {set sample_x $row_min} {$sample_x <= $row_max} {incr sample_x $step} {
    if {![served $sample_x $sample_y $reach]} {
      # Aim half a reach up and to the right of the first site out of reach, since every site below and
      # to the left of it is already served
      set target_x [expr {min($sample_x + $reach / 2, [$core xMax])}]
      set target_y [expr {min($sample_y + $reach / 2, [$core yMax])}]
      lassign [find_span $target_x $target_y $group_width] index start
      set probe_x [expr {$start + $group_width / 2}]
      set probe_y [expr {[lindex $::spans $index 0] + $row_height / 2}]
      if {abs($probe_x - $sample_x) + abs($probe_y - $sample_y) > $reach} {
        set target_x $sample_x
        set target_y $sample_y
      }
      lappend ::groups [build_group [llength $::groups] $target_x $target_y]
      if {![served $sample_x $sample_y $reach]} {
        utl::error FLW 923 "Spares: no group fits within reach of ([expr {$sample_x / double($dbu)}], [expr {$sample_y / double($dbu)}])"
      }
    }
  }
}
set count [llength $::groups]
utl::report "Spares: $count groups, $lattice_groups from the checkerboard, [expr {$count - $lattice_groups}] added for reach"

# Place the revision tie pairs in bit order, at the free span nearest the centre
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp $::spare(revision_pattern) [$inst getName] -> bit]} continue
  lappend pairs [list $bit [[$inst getMaster] getName] $inst]
}
if {[llength $pairs] != 2 * $::spare(revision_bits)} {
  utl::error FLW 922 "Spares: [llength $pairs] revision tie cells found, expected [expr {2 * $::spare(revision_bits)}]"
}
set pairs [lsort -integer -index 0 [lsort -index 1 $pairs]]
set insts [lmap entry $pairs {lindex $entry 2}]
set width 0
foreach inst $insts { incr width [[$inst getMaster] getWidth] }
lassign [take_span [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}] $width] \
  start row_y orient
place_run $insts $start $row_y $orient
foreach inst $insts { $inst setDoNotTouch 1 }
utl::report "Spares: revision pairs at ([expr {$start / double($dbu)}], [expr {$row_y / double($dbu)}])"

# Join the new cells and the revision pairs to the supplies. Global connection skips dont_touch cells,
# so their flags are lifted around it.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
foreach inst $kept {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 925 "Spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
utl::report "Spares: [llength $kept] dont_touch cells joined to the supplies"
