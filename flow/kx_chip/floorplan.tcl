# Top floorplan
source $::env(KX_ROOT)/flow/kx_chip/setup.tcl

# Place the partition inside the pad ring, unrotated, so its pins meet their pads
set core [[ord::get_db_block] findInst u_core]
place_macro -macro_name u_core -location [list $::chip(core_x) $::chip(core_y)] -orientation R0 -exact
$core setPlacementStatus FIRM
