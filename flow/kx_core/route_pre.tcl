# Global route preparation
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Reserve more of the crowded lower layers. Set here and not in FASTROUTE_TCL, which the placer reads too.
# Every net that passes an inner connection bank runs north or south through its side channels on
# Metal2 and Metal4, since the bank blocks both and Metal5 runs east to west. With 0.65 on Metal2 and
# 0.15 on Metal4 a clean build overflowed there (635 edges over the banks), so those two keep more.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15

# Put a diode beside every input pin. The top's wire to the pin reaches the gates behind it, and the
# abstract that the top routes against carries no antenna area, so no check at either level sees it.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set width [$diode getWidth]
set height [$diode getHeight]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  set inst [odb::dbInst_create $block $diode "input_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"]
  [$inst findITerm A] connect [$bterm getNet]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
}
utl::report "Placed $added input diodes"

# Legalize the diodes and connect their supplies
detailed_placement
global_connect
check_placement -verbose

# Run the rest of the stage on one thread. Once pin access has run, every cell that repair adds gets its
# access points on several threads, and the order in which they are stored in the database then changes
# from run to run.
set_thread_count 1
