# Signal wiring layers of a routed database
# Reads KX_ODB, KX_TOP_LAYER and, where the database has a core ring, KX_RING_LAYER; fails on any signal or
# clock wire or via above the top layer, and on any core ring shape off the ring layer
read_db $::env(KX_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [[$tech findLayer $::env(KX_TOP_LAYER)] getRoutingLevel]
if {$top == 0} { error "signal_layers: $::env(KX_TOP_LAYER) is no routing layer" }

# Walk every wire of every signal and clock net
set nets 0
set above [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} continue
    set level [$layer getRoutingLevel]
    if {$level == 0} { set level [[$layer getUpperLayer] getRoutingLevel] }
    if {$level > $top} { dict incr above [$net getName] }
  }
}

# Count the ports drawn above the top layer, such as the package pins on the bond pads
set ports 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} { incr ports; break }
    }
  }
}
# Count the core ring's shapes on each layer
set ring [dict create]
set straps [dict create]
if {[info exists ::env(KX_RING_LAYER)]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        switch [$box getWireShapeType] {
          RING { dict incr ring [[$box getTechLayer] getName] }
          STRIPE { dict incr straps [[$box getTechLayer] getName] }
        }
      }
    }
  }
  puts "signal_layers: core ring shapes by layer: $ring"
  puts "signal_layers: straps and pad connections by layer: $straps"
}

puts "signal_layers: $nets routed signal nets, [dict size $above] with wiring above $::env(KX_TOP_LAYER)"
puts "signal_layers: $ports port pins above $::env(KX_TOP_LAYER)"
if {[info exists ::env(KX_RING_LAYER)]} {
  if {[dict size $ring] == 0} { puts "signal_layers: FAIL, no core ring"; exit 1 }
  if {[dict keys $ring] ne [list $::env(KX_RING_LAYER)]} {
    puts "signal_layers: FAIL, core ring shapes off $::env(KX_RING_LAYER)"
    exit 1
  }
}
if {$nets == 0} { puts "signal_layers: FAIL, no routed signal net"; exit 1 }
if {[dict size $above] > 0} {
  puts "signal_layers: FAIL, for example [lrange [dict keys $above] 0 4]"
  exit 1
}
puts "signal_layers: PASS"
