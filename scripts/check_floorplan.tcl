# Floorplan and scan rules on a placed kx_core
# Reads KX_ROOT, KX_ODB and KX_CONFIG; prints one RULE FAIL line for every rule broken
source $::env(KX_ROOT)/flow/kx_core/setup.tcl
source $::env(KX_ROOT)/flow/lib/scan.tcl
set failures 0
proc fail {message} {
  global failures
  puts "RULE FAIL: $message"
  incr failures
}
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

if {![file exists $::env(KX_ODB)]} { fail "no database $::env(KX_ODB)"; exit 1 }
read_db $::env(KX_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the routing layer settings of the flow
puts "rule: routing layers"
set config [read [open $::env(KX_CONFIG)]]
if {![regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $config -> top_layer] || $top_layer ne "Metal5"} {
  fail "MAX_ROUTING_LAYER must be Metal5 in $::env(KX_CONFIG)"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "signal pin [$bterm getName] on $layer" }
    }
  }
}

# Check utilization: cells and macros against the core
puts "rule: utilization"
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "rule: core %.1f x %.1f um, utilization %.1f%%" [um [$core dx]] [um [$core dy]] [expr {100 * $utilization}]]
if {$utilization < 0.40 || $utilization > 0.65} { fail [format "utilization %.1f%% outside 40%% to 65%%" [expr {100 * $utilization}]] }

# Check macro orientation: unrotated, pins towards the middle of the core
puts "rule: macro orientation"
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $macros {
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set wanted [expr {$centre < $middle ? "MX" : "R0"}]
  if {$orient ni {R0 MX}} {
    fail "[$inst getName] is $orient, not unrotated"
  } elseif {$orient ne $wanted} {
    fail "[$inst getName] is $orient, so its pins face away from the middle"
  }
}

# Check keep-outs: no cell within the halo of a macro, and the channels beside the connection banks
puts "rule: halos and channels"
set halo [expr {int($::kx(halo) * [$block getDbUnitsPerMicron]) - 1}]
proc in_halo {box macros halo} {
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      return $macro
    }
  }
  return ""
}

# Before legalization the cells may still overlap a halo, so judge the rows the legalizer will use
set legal [regexp {^(3_[456]_|3_place\.|[4-6]_)} [file tail $::env(KX_ODB)]]
set crowded 0
if {$legal} {
  set objects [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set inst
  }]
  set kind cells
} else {
  set objects [$block getRows]
  set kind rows
}
foreach object $objects {
  set macro [in_halo [$object getBBox] $macros $halo]
  if {$macro eq ""} continue
  if {$crowded < 5} { fail "[$object getName] lies inside the halo of [$macro getName]" }
  incr crowded
}
if {$crowded} { fail "$crowded $kind inside macro halos" }

# Measure the channels from the macro edge, so they must hold the halo as well as the channel itself
set channel [expr {$::kx(side_channel_min) + $::kx(halo)}]
foreach inst $macros {
  if {![string match "*u_conn_bank*" [$inst getName]]} continue
  set box [$inst getBBox]
  set west [um [expr {[$box xMin] - [$core xMin]}]]
  set east [um [expr {[$core xMax] - [$box xMax]}]]
  set south [um [expr {[$box yMin] - [$core yMin]}]]
  set north [um [expr {[$core yMax] - [$box yMax]}]]
  if {min($west, $east) < $channel} {
    fail [format "%s leaves side channels of %.1f and %.1f um, less than %.1f um" [$inst getName] $west $east $channel]
  }
  if {min($south, $north) < $channel} {
    fail [format "%s stands %.1f um off the short edge, less than %.1f um" [$inst getName] [expr {min($south, $north)}] $channel]
  }
}

# Check pins against the pad table: same edge, same order, and none facing an SRAM
puts "rule: pins"
set pads [read_pad_table $::env(KX_ROOT)/flow/pads.tsv]
set order [dict create]
foreach row $pads {
  lassign $row edge signal cell
  if {[pad_is_supply $cell]} continue
  dict lappend order $edge $signal
}
set reach [expr {int($::kx(side_channel_min) * [$block getDbUnitsPerMicron])}]
set found [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set along [expr {$edge in {west east} ? $y : $x}]
  dict lappend found $edge [list [$bterm getName] $along]

  # Look inwards from the pin over one channel width
  switch $edge {
    west  { set probe [list $x [expr {$y - 1}] [expr {$x + $reach}] [expr {$y + 1}]] }
    east  { set probe [list [expr {$x - $reach}] [expr {$y - 1}] $x [expr {$y + 1}]] }
    south { set probe [list [expr {$x - 1}] $y [expr {$x + 1}] [expr {$y + $reach}]] }
    north { set probe [list [expr {$x - 1}] [expr {$y - $reach}] [expr {$x + 1}] $y] }
  }
  lassign $probe x1 y1 x2 y2
  foreach macro $macros {
    set keep [$macro getBBox]
    if {$x2 > [$keep xMin] && $x1 < [$keep xMax] && $y2 > [$keep yMin] && $y1 < [$keep yMax]} {
      fail "pin [$bterm getName] faces [$macro getName] within $::kx(side_channel_min) um"
    }
  }
}
foreach edge {west east north south} {
  set placed [lmap item [lsort -integer -index 1 [dict get $found $edge]] {lindex $item 0}]
  set wanted [dict get $order $edge]
  if {$edge eq "south"} {
    # The tri-state enable has no pad of its own and sits beside spi_miso
    set placed [lsearch -all -inline -exact -not $placed spi_miso_en]
  }
  if {$placed ne $wanted} { fail "pins on the $edge edge are not in pad order: $placed" }
}

# Return a net and the nets behind the buffers and delay cells it drives
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
        set out [[[$iterm getInst] findITerm X] getNet]
        if {$out ne "NULL" && $out ni $nets} { lappend nets $out }
      }
    }
  }
  return $nets
}

# Return the clock port behind a clock pin, through a built clock tree
# The flow's clock_source stops at 16 cells, which covers a placed design but not a routed one, whose
# tree puts up to 18 buffers between clk and a register.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [lsearch -inline -all -not [lmap candidate [$net getITerms] {
      expr {[$candidate isOutputSignal] ? $candidate : ""}
    }] ""]
    if {[llength $driver] != 1} { return "" }
    set inst [[lindex $driver 0] getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Check scan chains by walking them in the netlist, from in_data[k] to the mux on out_data[k]
puts "rule: scan chains"
set scan_input [dict create]
foreach inst [scan_flops] {
  set net [[$inst findITerm SCD] getNet]
  if {$net ne "NULL"} { dict lappend scan_input [$net getName] $inst }
}
set chains 0
set stitched 0
for {set k 0} {$k < 64} {incr k} {
  set in_bterm [$block findBTerm "in_data\[$k\]"]
  if {$in_bterm eq "NULL"} break
  set heads {}
  foreach net [buffered_nets [$in_bterm getNet]] {
    if {[dict exists $scan_input [$net getName]]} { lappend heads {*}[dict get $scan_input [$net getName]] }
  }
  if {[llength $heads] == 0} continue
  if {[llength $heads] != 1} { fail "in_data\[$k\] feeds [llength $heads] chain heads"; continue }
  incr chains
  set inst [lindex $heads 0]
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain eq ""} { fail "chain $k starts on [$inst getName], whose clock reaches no port" }
  set length 0
  set visited [dict create]
  set strays 0
  while {1} {
    incr length
    dict set visited [$inst getName] 1
    set this_domain [clock_port [$inst findITerm CLK]]
    if {$domain ne "" && $this_domain ne $domain && [incr strays] == 1} {
      set stray [list [$inst getName] [expr {$this_domain eq "" ? "a clock that reaches no port" : $this_domain}]]
    }

    # List every scan input that the flop feeds, since a fork can hide a crossing into another domain
    set q [[$inst findITerm Q] getNet]
    set next {}
    foreach net [buffered_nets $q] {
      if {[dict exists $scan_input [$net getName]]} { lappend next {*}[dict get $scan_input [$net getName]] }
    }
    if {[llength $next] > 1} {
      fail "chain $k forks at [$inst getName] into [join [lmap flop $next {$flop getName}] { and }]"
    }
    set next [lindex $next 0]
    if {$next eq "" || [dict exists $visited [$next getName]]} break
    set inst $next
  }
  if {$strays} {
    fail "chain $k mixes $domain and [lindex $stray 1] at [lindex $stray 0], $strays [expr {$strays > 1 ? "flops" : "flop"}] outside $domain"
  }
  incr stitched $length
  if {[is_first_sync_stage $inst]} { fail "chain $k ends on the first synchronizer stage [$inst getName]" }
  set out_mux [find_scan_out_mux [$block findBTerm "out_data\[$k\]"]]
  if {$out_mux eq "" || [[$out_mux findITerm A1] getNet] ni [buffered_nets [[$inst findITerm Q] getNet]]} {
    fail "chain $k does not end on the scan output of out_data\[$k\]"
  }
  puts [format "rule: chain %2d %-9s %5d flops" $k $domain $length]
}
set total [llength [scan_flops]]
puts "rule: $chains chains hold $stitched of $total scan flops"
if {$chains == 0 || $chains > $::scan(max_chains)} { fail "$chains scan chains, allowed 1 to $::scan(max_chains)" }
if {$stitched != $total} { fail "[expr {$total - $stitched}] scan flops are on no chain" }

# Check the spare groups: their cells, ties and fixed places, and a group within reach of every row site
source $::env(KX_ROOT)/flow/kx_core/spare_rules.tcl
puts "rule: spare cells"
set dbu [$block getDbUnitsPerMicron]
set expected [dict create]
set half_of [dict create]
set tie_half {}
set half 0
foreach contents $::spare(halves) {
  set inputs 0
  foreach {kind master count} $contents {
    dict set expected $kind [list $master $count]
    dict set half_of $kind $half
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
        incr inputs $count
      }
    }
  }
  for {set tie 0} {$tie < ($inputs + $::spare(tie_fanout) - 1) / $::spare(tie_fanout)} {incr tie} {
    lappend tie_half $half
  }
  incr half
}
dict set expected tie [list $::spare(tie_master) [llength $tie_half]]
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
    dict lappend members $group [list $kind $inst $index]
  }
}
set centres {}
set spread_worst 0.0
set cells 0
set clock_net [[$block findBTerm $::spare(clock)] getNet]
foreach group [lsort -integer [dict keys $members]] {
  set counts [dict create]
  set boxes [dict create]
  foreach entry [dict get $members $group] {
    lassign $entry kind inst index
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    incr cells
    dict incr counts $kind
    if {[$inst getPlacementStatus] ne "FIRM"} { fail "$name is [$inst getPlacementStatus], not fixed" }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail "$name/[[$iterm getMTerm] getName] has no supply"
      }
    }
    if {$kind eq "tie"} {
      if {$master ne $::spare(tie_master)} { fail "$name is $master, not $::spare(tie_master)" }
      if {$index < [llength $tie_half]} {
        set box [$inst getBBox]
        dict lappend boxes [lindex $tie_half $index] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {![$inst isDoNotTouch]} { fail "$name is not dont_touch" }
      set net [[$inst findITerm $::spare(tie_pin)] getNet]
      if {$net eq "NULL" || ![$net isDoNotTouch]} { fail "the tie net of $name is missing or not dont_touch"; continue }
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads < 1 || $loads > $::spare(tie_fanout)} { fail "$name ties $loads inputs, allowed 1 to $::spare(tie_fanout)" }
      continue
    }
    if {![dict exists $expected $kind] || [lindex [dict get $expected $kind] 0] ne $master} {
      fail "$name is $master, which no group holds as $kind"
      continue
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} { fail "$name is not dont_touch" }
    set box [$inst getBBox]
    dict lappend boxes [dict get $half_of $kind] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "$name/$pin drives [$net getName], but spare outputs stay open"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$pin eq "CLK"} {
          if {[clock_port $iterm] ne $::spare(clock)} { fail "$name/CLK does not reach $::spare(clock)" }
        } elseif {$net eq "NULL" || ![regexp "^spare_${group}_low_\\d+\$" [$net getName]]} {
          fail "$name/$pin is not on a tie net of group $group"
        }
      }
    }
  }
  dict for {kind entry} $expected {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != [lindex $entry 1]} { fail "spare group $group holds $found $kind, expected [lindex $entry 1]" }
  }
  set sum_x 0.0
  set sum_y 0.0
  dict for {half list} $boxes {
    set x0 [tcl::mathfunc::min {*}[lmap box $list {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $list {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $list {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $list {lindex $box 3}]]
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
  }
  if {[dict size $boxes] > 0} {
    set centre_x [expr {$sum_x / [dict size $boxes]}]
    set centre_y [expr {$sum_y / [dict size $boxes]}]
    lappend centres [list $centre_y $centre_x]
    dict for {half list} $boxes {
      foreach box $list {
        set spread [expr {max(abs([lindex $box 0] - $centre_x), abs([lindex $box 2] - $centre_x)) + abs(([lindex $box 1] + [lindex $box 3]) / 2.0 - $centre_y)}]
        if {$spread > $spread_worst} { set spread_worst $spread }
      }
    }
  }
}
puts [format "rule: %d spare groups, %d cells, every cell within %.1f um of its group's centre" [dict size $members] $cells [um $spread_worst]]
set numbers [lsort -integer [dict keys $members]]
if {[llength $numbers] > 0 && [lindex $numbers end] != [llength $numbers] - 1} {
  fail "spare groups are numbered 0 to [lindex $numbers end], but [llength $numbers] are present"
}
if {[dict size $members] == 0} { fail "no spare groups" }

# Sample every row every few micrometres, against the groups within reach in y
set reach [expr {$::spare(reach) * $dbu}]
set step [expr {int($::spare(sample) * $dbu)}]
set centres [lsort -real -index 0 $centres]
set samples 0
set far 0
set worst 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearby {}
  foreach centre $centres {
    if {abs([lindex $centre 0] - $y) <= $reach} { lappend nearby $centre }
  }
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    incr samples
    set best Inf
    foreach centre $nearby {
      set distance [expr {abs([lindex $centre 1] - $x) + abs([lindex $centre 0] - $y)}]
      if {$distance < $best} { set best $distance }
    }
    if {$best > $worst} { set worst $best }
    if {$best > $reach} {
      if {[incr far] <= 3} { fail [format "row site (%.1f, %.1f) has no spare group within %.0f um" [um $x] [um $y] $::spare(reach)] }
    }
  }
}
if {$far > 3} { fail "[expr {$far - 3}] more row sites have no spare group within reach" }
puts [format "rule: %d row sites sampled, farthest %.1f um from a group centre, reach %.0f um" $samples [um $worst] $::spare(reach)]

# Check the revision pairs: both cells of every bit, fixed side by side, and the value of the RTL
puts "rule: revision field"
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp $::spare(revision_pattern) [$inst getName] -> bit]} { dict lappend pairs $bit $inst }
}
set rtl [open $::env(KX_ROOT)/rtl/kx_regs.sv r]
set text [read $rtl]
close $rtl
if {![regexp {kx_revision\s*#\(\s*\.VALUE\(8'h([0-9A-Fa-f]{2})\)\s*\)} $text -> rtl_value]} {
  fail "no kx_revision VALUE found in rtl/kx_regs.sv"
  set rtl_value 00
}
set value 0
for {set bit 0} {$bit < $::spare(revision_bits)} {incr bit} {
  if {![dict exists $pairs $bit] || [llength [dict get $pairs $bit]] != 2} {
    fail "revision bit $bit does not have two tie cells"
    continue
  }
  set driven {}
  set places {}
  foreach inst [dict get $pairs $bit] {
    set master [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} { fail "[$inst getName] is not fixed and dont_touch" }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
    set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { lappend driven $master }
    lappend places [$inst getLocation]
  }
  lassign [lindex $places 0] x0 y0
  lassign [lindex $places 1] x1 y1
  if {$y0 != $y1 || abs($x1 - $x0) > 4 * [[[lindex [dict get $pairs $bit] 0] getMaster] getWidth]} {
    fail "the tie cells of revision bit $bit are not side by side"
  }
  if {[lsort [lmap inst [dict get $pairs $bit] {[$inst getMaster] getName}]] ne {sg13g2_tiehi sg13g2_tielo} || [llength $driven] != 1} {
    fail "revision bit $bit is not one tiehi and one tielo with one of them loaded"
    continue
  }
  if {$driven eq "sg13g2_tiehi"} { set value [expr {$value | (1 << $bit)}] }
}
puts [format "rule: revision 0x%02X in the layout, 0x%s in the RTL" $value $rtl_value]
if {$value != [scan $rtl_value %x]} { fail [format "the layout reads revision 0x%02X, the RTL 0x%s" $value $rtl_value] }

puts "rule: $failures failures"
exit [expr {$failures ? 1 : 0}]
