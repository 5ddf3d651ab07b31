# Signal wiring layers of a routed database
# Reads KX_ODB and KX_TOP_LAYER; fails on any signal or clock wire or via above the top layer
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
puts "signal_layers: $nets routed signal nets, [dict size $above] with wiring above $::env(KX_TOP_LAYER)"
puts "signal_layers: $ports port pins above $::env(KX_TOP_LAYER)"
if {$nets == 0} { puts "signal_layers: FAIL, no routed signal net"; exit 1 }
if {[dict size $above] > 0} {
  puts "signal_layers: FAIL, for example [lrange [dict keys $above] 0 4]"
  exit 1
}
puts "signal_layers: PASS"
