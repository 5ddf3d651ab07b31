# Abstract and netlist of the routed kx_core
# Reads KX_ODB and KX_VIEWS (output folder)
read_db $::env(KX_ODB)
write_abstract_lef -bloat_occupied_layers $::env(KX_VIEWS)/kx_core.lef

# Write the netlist without fill and decap cells, which have no signal pin
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals && [$master getName] ni $physical} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(KX_VIEWS)/kx_core.v
puts "core_abstract: wrote kx_core.lef and kx_core.v without [join [lsort $physical] {, }]"

# Add the gate area behind each input pin and the diffusion area behind each output pin to the abstract,
# which write_abstract_lef leaves out, so that the top's antenna check sees the nets that cross its edge
set gate_area [dict create]
set diff_area [dict create]
set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef r]
set macro ""
set pin ""
while {[gets $lef line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    MACRO { set macro [lindex $fields 1] }
    PIN { set pin [lindex $fields 1] }
    ANTENNAGATEAREA { dict set gate_area $macro/$pin [lindex $fields 1] }
    ANTENNADIFFAREA { dict set diff_area $macro/$pin [lindex $fields 1] }
  }
}
close $lef

set pin_area [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set direction [$bterm getIoType]
  set table [expr {$direction eq "INPUT" ? $gate_area : $diff_area}]
  set area 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    if {($direction eq "INPUT") != [$iterm isInputSignal]} continue
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $table $key]} { set area [expr {$area + [dict get $table $key]}] }
  }
  if {$area == 0.0} { utl::error FLW 940 "[$bterm getName] has no antenna area behind it" }
  dict set pin_area [$bterm getName] [list $direction $area]
}

set path $::env(KX_VIEWS)/kx_core.lef
set in [open $path r]
set text [split [read $in] "\n"]
close $in
set out [open $path w]
set added 0
set current ""
foreach line $text {
  puts $out $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set current $name }
  if {[regexp {^\s*USE SIGNAL ;} $line] && [dict exists $pin_area $current]} {
    lassign [dict get $pin_area $current] direction area
    if {$direction eq "INPUT"} {
      puts $out [format "    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA %.4f ;" $area]
    } else {
      puts $out [format "    ANTENNADIFFAREA %.4f ;" $area]
    }
    incr added
  }
}
close $out
if {$added != [dict size $pin_area]} { utl::error FLW 941 "gave $added of [dict size $pin_area] pins an antenna area" }
puts "core_abstract: antenna areas on $added pins"
