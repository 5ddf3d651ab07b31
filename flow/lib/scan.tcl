# Scan replacement and stitching by location

set ::scan(max_chains) 32
set ::scan(mux_master) sg13g2_mux2_1

# First stages: stage of every kx_sync (u_sync_*), stage[0] of every kx_reset_sync (u_*_reset)
set ::scan(first_stage_pattern) {u_sync_[^/]*/stage|_reset/stage\\?\[0\\?\]}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    # Spare flops stay out of the chains, since a metal fix may take them
    if {[string match spare_* [$inst getName]]} continue
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} { lappend found $inst }
  }
  return $found
}

# Follow a clock pin back through buffers, inverters and clock gates to a port.
# Returns {port inverted} or {} when no port is reached.
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match "*inv*" $cell]} { set inverted [expr {!$inverted}] }
    set next ""
    foreach name {CLK A} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL"} { set next $candidate; break }
    }
    if {$next eq ""} { return {} }
    set iterm $next
  }
  return {}
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A first synchronizer stage must never end a chain, since it would then feed more than its second stage
proc is_first_sync_stage {inst} {
  return [regexp $::scan(first_stage_pattern) [$inst getName]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Walk back from an output port through buffers to a mux whose name says it is a scan output
proc find_scan_out_mux {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match "sg13g2_mux2*" $cell] && [string match "*scan_out*" [$inst getName]]} { return $inst }
    if {![string match "sg13g2_buf*" $cell]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Remove a tie cell whose output no longer drives anything
proc remove_dead_tie {net} {
  if {$net eq "NULL"} return
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver ne "" && [string match "sg13g2_tie*" [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    odb::dbNet_destroy $net
  }
}

proc insert_scan_out_mux {block out_bterm tail mode_net chain} {
  set port_net [$out_bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { utl::error FLW 915 "[$out_bterm getName] has no driver" }
  set functional [odb::dbNet_create $block "scan_functional_$chain"]
  $driver disconnect
  $driver connect $functional
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster $::scan(mux_master)] "scan_out_mux_$chain"]
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $tail
  [$mux findITerm S] connect $mode_net
  [$mux findITerm X] connect $port_net
  lassign [bterm_location $out_bterm] x y
  set dbu [$block getDbUnitsPerMicron]
  $mux setLocation [expr {$x - 20 * $dbu}] $y
  $mux setPlacementStatus PLACED
}

proc stitch_scan_chains {scan_enable test_mode in_bus out_bus} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  if {![llength $flops]} { utl::error FLW 910 "no scan flip-flops to stitch" }

  # Group the flops by clock domain
  set domains [dict create]
  foreach inst $flops {
    set source [clock_source [$inst findITerm CLK]]
    if {![llength $source]} { utl::error FLW 911 "[$inst getName]: clock reaches no port" }
    dict lappend domains [lindex $source 0] [list $inst [lindex $source 1]]
  }
  set total [llength $flops]

  # Share the chains among the domains by their flop counts, at least one each
  set counts [dict create]
  dict for {port members} $domains {
    dict set counts $port [expr {max(1, round($::scan(max_chains) * [llength $members] / double($total)))}]
  }
  while {[tcl::mathop::+ {*}[dict values $counts]] > $::scan(max_chains)} {
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    dict incr counts $largest -1
  }

  # Cut each domain into bands by height; chains are numbered from south to north
  set groups {}
  dict for {port members} $domains {
    set located {}
    foreach member $members {
      lassign $member inst inverted
      lassign [iterm_location [$inst findITerm CLK]] x y
      lappend located [list $inst $inverted $x $y]
    }
    set located [lsort -integer -index 3 $located]
    set chains [dict get $counts $port]
    set size [expr {int(ceil([llength $located] / double($chains)))}]
    for {set start 0} {$start < [llength $located]} {incr start $size} {
      set band [lrange $located $start [expr {$start + $size - 1}]]
      set mean [expr {[tcl::mathop::+ {*}[lmap item $band {lindex $item 3}]] / double([llength $band])}]
      lappend groups [list $mean $port $band]
    }
  }
  set groups [lsort -real -index 0 $groups]
  if {[llength $groups] > $::scan(max_chains)} { utl::error FLW 912 "[llength $groups] chains exceed the limit" }

  set enable_net [[$block findBTerm $scan_enable] getNet]
  set mode_net [[$block findBTerm $test_mode] getNet]
  set report {}
  set chain 0
  foreach group $groups {
    lassign $group mean port band

    # Order west to east, with inverted-clock flops last so each captures once per shift cycle
    set upright [lsort -integer -index 2 [lsearch -all -inline -index 1 $band 0]]
    set inverted [lsort -integer -index 2 [lsearch -all -inline -index 1 $band 1]]
    set order [lmap item [concat $upright $inverted] {lindex $item 0}]

    # Keep a first synchronizer stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && [is_first_sync_stage [lindex $order $index]]} {incr index -1} {}
    if {$index < 0} { utl::error FLW 913 "chain $chain holds only first synchronizer stages" }
    if {$index != $last} {
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
    }

    # Connect scan input, shift path and enable
    set in_bterm [$block findBTerm "$in_bus\[$chain\]"]
    set out_bterm [$block findBTerm "$out_bus\[$chain\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} { utl::error FLW 914 "no port pair for chain $chain" }
    set previous [$in_bterm getNet]
    foreach inst $order {
      set si [$inst findITerm SCD]
      set se [$inst findITerm SCE]
      $si disconnect
      $si connect $previous
      $se disconnect
      $se connect $enable_net
      set previous [net_of [$inst findITerm Q] "scan_q_[incr ::scan(net_index)]"]
    }

    # Drive the chain's scan output mux: the RTL's own mux if it has one, else a new one
    set out_mux [find_scan_out_mux $out_bterm]
    if {$out_mux ne ""} {
      set a1 [$out_mux findITerm A1]
      set tie [$a1 getNet]
      $a1 disconnect
      $a1 connect $previous
      remove_dead_tie $tie
    } else {
      insert_scan_out_mux $block $out_bterm $previous $mode_net $chain
    }

    lappend report [list $chain $port [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }

  foreach row $report {
    lassign $row index port length first last
    utl::report [format "scan chain %2d  %-9s %5d flops  %s ... %s" $index $port $length $first $last]
  }
  return $report
}
