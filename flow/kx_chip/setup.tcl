# Top setup
source $::env(KX_ROOT)/flow/lib/pads.tcl

# Size the die from the pad table and the partition's abstract. The long edges hold 41 pads of 80 um
# (east) and 12 fillers of 2 um beside its I/O supply pads, 3,304 um between two 320 um ring sections
# (70 um seal ring, 70 um bond pad, 180 um pad), so 3,944 um. The short edges are the 910 um partition,
# a 30 um core ring gap and a ring section on each side, so 1,610 um.
set partition [[ord::get_db] findMaster kx_core]
if {$partition eq "NULL"} { utl::error FLW 920 "no kx_core abstract loaded" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::chip(core_width) [expr {[$partition getWidth] / double($dbu)}]
set ::chip(core_height) [expr {[$partition getHeight] / double($dbu)}]
set ::chip(core_x) [expr {$::pad_ring(inner) + $::pad_ring(gap_x)}]
set ::chip(core_y) [expr {$::pad_ring(inner) + $::pad_ring(gap_y)}]
set ::chip(die_width) [expr {$::chip(core_width) + 2 * $::chip(core_x)}]
set ::chip(die_height) $::pad_ring(die_height)
if {abs($::chip(core_height) + 2 * $::chip(core_y) - $::chip(die_height)) > 0.01} {
  utl::error FLW 921 "kx_core is $::chip(core_height) um tall, which does not fit the pad ring"
}

# Leave a row's height round the partition in the core area, since the rows snap it inwards to their
# grid and the macro placer then finds the partition too large
set margin 3.78
if {[llength [[ord::get_db_block] getRows]] == 0} {
  set ::env(DIE_AREA) "0 0 $::chip(die_width) $::chip(die_height)"
  set ::env(CORE_AREA) [list [expr {$::chip(core_x) - $margin}] [expr {$::chip(core_y) - $margin}] \
    [expr {$::chip(core_x) + $::chip(core_width) + $margin}] [expr {$::chip(core_y) + $::chip(core_height) + $margin}]]
  utl::report "kx_chip die $::chip(die_width) x $::chip(die_height) um, kx_core at ($::chip(core_x), $::chip(core_y))"
}
