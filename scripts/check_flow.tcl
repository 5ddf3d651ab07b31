# Flow checks on a kx_core database
# Reads KX_ODB and KX_SDC; prints one CHECK FAIL line for every fault found
set odb $::env(KX_ODB)
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

# Load the slow corner and the database
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
if {![file exists $odb]} { fail "no database $odb"; exit 1 }
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints as sign-off does; the caller fails on any STA warning that names nothing
puts "check: reading $::env(KX_SDC)"
read_sdc $::env(KX_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Find unconstrained endpoints
puts "check: unconstrained endpoints"
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops

# Check macros: inside the core, on the manufacturing grid, fixed, no overlap
puts "check: macros"
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "macro [$inst getName] is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro [$inst getName] is not fixed" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros"

# Check legality of every cell once the placement is detailed
set legal [regexp {^(3_[456]_|3_place\.|[4-6]_)} [file tail $odb]]
if {$legal} {
  puts "check: check_placement"
  if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }
}

# Check supply pins: every one on a net, and each supply net a connected grid
puts "check: supply pins"
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$open < 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
      incr open
    }
  }
}
if {$open} { fail "$open supply pins unconnected in all" }
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} { fail "no supply net $net"; continue }
  if {[llength [[$block findNet $net] getSWires]] == 0} { fail "$net has no grid"; continue }
  # Before legalization the cells sit off the rails, so judge the grid and the fixed macros only
  set scope [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$scope} message]} { fail "check_power_grid $net: $message" }
}

# Check that a grid via of its own net lands on every macro supply pin shape
puts "check: macro supply pins"
set bucket [expr {10 * $dbu}]
set landings [dict create]
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} continue
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
      set layer [[[$wire getBlockVia] getBottomLayer] getName]
      for {set column [expr {[$wire xMin] / $bucket}]} {$column <= [$wire xMax] / $bucket} {incr column} {
        dict lappend landings "$net $layer $column" [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set bare 0
set pin_shapes 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      incr pin_shapes
      set key "$net [$layer getName] [expr {([$rect xMin] + [$rect xMax]) / 2 / $bucket}]"
      set landed 0
      if {[dict exists $landings $key]} {
        foreach box [dict get $landings $key] {
          lassign $box x1 y1 x2 y2
          if {$x1 < [$rect xMax] && [$rect xMin] < $x2 && $y1 < [$rect yMax] && [$rect yMin] < $y2} { set landed 1; break }
        }
      }
      if {!$landed} {
        if {$bare < 10} {
          fail [format "supply pin %s/%s at (%.2f, %.2f) has no grid via" [$inst getName] [[$iterm getMTerm] getName] \
            [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}]]
        }
        incr bare
      }
    }
  }
}
if {$bare} { fail "$bare macro supply pin shapes without a grid via in all" }
puts "check: $pin_shapes macro supply pin shapes, $bare without a grid via"

puts "check: $failures failures"
exit [expr {$failures ? 1 : 0}]
