# Clock tree follow-up
set block [ord::get_db_block]
set fanout_limit 8

proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Registers that take an SRAM's read data straight from its pins
proc capture_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell ne $inst && [[$cell getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        dict set found [$cell getName] $cell
      }
    }
  }

  # Order by instance name, since a handle's text holds its heap address
  return [lmap name [lsort [dict keys $found]] {dict get $found $name}]
}

# Hang each SRAM on a leaf of its capture registers, or beside one on a copy of the leaf's buffer
foreach name [lsort [dict keys $::kx_sram_clock]] {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm A_CLK]
  set captures [capture_registers $inst]
  if {![llength $captures]} { utl::error FLW 930 "$name: no register takes its read data" }

  # Rank the leaves by the number of capture registers on each
  set leaves [dict create]
  foreach flop $captures {
    dict incr leaves [[[$flop findITerm CLK] getNet] getName]
  }
  set leaves [lsort -dictionary -stride 2 -index 0 $leaves]
  set ranked [lmap {leaf count} [lsort -integer -decreasing -stride 2 -index 1 $leaves] {set leaf}]

  set chosen ""
  foreach leaf $ranked {
    set net [$block findNet $leaf]
    if {[clock_sinks $net] < $fanout_limit} { set chosen $net; break }
  }
  if {$chosen ne ""} {
    $clock_pin connect $chosen
    utl::report "SRAM clock: $name on leaf [$chosen getName] with [llength $captures] capture registers"
    continue
  }

  # Every capture leaf is full: copy the busiest leaf's buffer onto its parent net
  set leaf_net [$block findNet [lindex $ranked 0]]
  set driver [net_driver $leaf_net]
  set buffer [$driver getInst]
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  set parent [$input getNet]
  if {[clock_sinks $parent] >= $fanout_limit} {
    utl::error FLW 931 "$name: leaf [$leaf_net getName] and its parent [$parent getName] are full"
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] "sram_clock_[string map {/ _} $name]"]
  set net [odb::dbNet_create $block "sram_clock_[string map {/ _} $name]"]
  $net setSigType CLOCK
  [$copy findITerm [[$input getMTerm] getName]] connect $parent
  [$copy findITerm [[$driver getMTerm] getName]] connect $net
  $clock_pin connect $net
  $copy setLocation {*}[$buffer getLocation]
  $copy setPlacementStatus PLACED
  utl::report "SRAM clock: $name on a copy of [$buffer getName] ([[$buffer getMaster] getName]), parent [$parent getName]"
}

# Split every clock net over the fanout limit. The tree builder skips sink clustering on a small clock
# (spi_sclk), whose leaves then drive up to 16 sinks. Each extra group of sinks, taken by position along
# the longer side, gets a copy of the leaf's buffer on the same parent net.
proc split_clock_net {block net limit} {
  set driver [net_driver $net]
  set buffer [$driver getInst]
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width > $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[$buffer getName]_split$group"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set split [odb::dbNet_create $block "[$net getName]_split$group"]
    $split setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $split
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $split
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
  }
  utl::report "Split clock net [$net getName] of [llength $sinks] sinks into $groups"
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [clock_sinks $net] > $fanout_limit && [net_driver $net] ne ""} {
    split_clock_net $block $net $fanout_limit
  }
}

# Give a buffer of its own to every register that the tree builder left on an inner net of the
# tree, beside that net's leaf buffers, far from the driver. On route-7 three such registers, each at the
# end of a wire of about 600 um on a level-6 net, saw a clock edge of up to 215 ps at the typical corner
# (the limit is 150). The new buffer is a copy of a leaf buffer on the same net, so the register also
# gains the leaf level's delay, as its neighbours on the leaves have it.
set far_limit 200.0
estimate_parasitics -placement
set far_sinks 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set leaf_master ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
      # SRAMs hang on the leaves chosen above, and the pair gates head their own balanced branches
    } elseif {[$master isSequential]} {
      lappend registers $iterm
    } elseif {[string match sg13g2_buf* [$master getName]]} {
      set leaf_master [$master getName]
    }
  }
  if {$leaf_master eq ""} continue
  set origin [[$driver getInst] getLocation]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / double($dbu)}]
    if {$distance <= $far_limit} continue
    lassign [[$iterm getInst] getLocation] ix iy
    utl::report [format "Clock: %s is %.0f um from the driver of %s" [$iterm getName] $distance [$net getName]]
    insert_buffer -buffer_cell $leaf_master -load_pins [get_pins [$iterm getName]] \
      -location [list [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]] \
      -buffer_name far_clock_sink_$far_sinks -net_name far_clock_sink_$far_sinks
    [$iterm getNet] setSigType CLOCK
    incr far_sinks
  }
}
utl::report "Clock: $far_sinks registers more than $far_limit um from an inner tree net's driver got a leaf buffer"

# Buffer scan_en and test_mode, which reach every scan flop and reset bypass. The case analysis of func
# holds them constant, so that the placement's repair left them unbuffered, and later repairs won't see
# them either: leave a margin on slew and load for the longer wires of the routed design.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20 -match_cell_footprint -verbose

# Port budgets count from the mean register arrival, which exists only now: read the constraints again
set ::clock_tree_built 1
read_sdc $::env(KX_SDC)
estimate_parasitics -placement

# Report the insertion delay that the port budgets assume to lie between 0 and 2.5 ns
foreach clock {clk line_clk spi_sclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner seconds} $means {
    utl::report [format "clock latency: %-8s %-5s mean %.3f ns over %d registers" $clock $corner \
      [sta::time_sta_ui $seconds] [dict size $pins]]
  }
}
report_clock_skew -digits 3

# Delay the scan input of every chain head. Func disables the SCD checks of the heads, so hold repair never
# sees them, while in shift their in_data pins count from the chain's own clock.
set heads 0
foreach bterm [$block getBTerms] {
  if {![string match {in_data*} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD"} continue
    set box [[$iterm getInst] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [$iterm getName]] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name scan_head_delay_$heads
    incr heads
  }
}
utl::report "Delayed the scan input of $heads chain heads"

# Repair on the built tree
repair_timing_helper
detailed_placement
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
