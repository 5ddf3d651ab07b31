# Routed ECO of kx_core
set db [ord::get_db]

# Read the routed partition
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KX_ECO_ODB)
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Edits
# The hold endpoint gets a delay cell in front of its pin. Both overloaded hold buffers drive a
# 400 um wire to the bank's address buffers, and every delay cell is limited to 300 fF, so they
# become buffers, which costs about 0.5 ns of their 0.8 ns hold slack at the fast corner.
set hold_pins {u_egress_bank_0/u_macro/A_DIN[2]}
set resized {
  u_conn_bank_0/hold9906 sg13g2_buf_2
  u_conn_bank_0/hold9926 sg13g2_buf_2
}

# Each of these flops hangs straight on a long upper-level clock net of the tree, past its leaf
# buffers, and sees a slow edge at the far end. A buffer beside the flop takes it off that wire.
set clock_pins {
  {u_conn_ctrl_0/sram_din[38]$_DFF_PN0_/CLK}
  {u_conn_ctrl_0/word[25]$_DFF_PN0_/CLK}
  {u_conn_ctrl_3/sram_din[46]$_DFF_PN0_/CLK}
}

# Check that every named object exists
foreach name [concat $hold_pins $clock_pins] {
  if {[llength [get_pins -quiet $name]] != 1} { utl::error KX 1 "ECO pin $name not found" }
}
foreach {name master} $resized {
  if {[llength [get_cells -quiet $name]] != 1} { utl::error KX 2 "ECO cell $name not found" }
}

# Extract, and scale the capacitance to each corner as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set raw $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $raw
set in [open $raw r]
set text [read $in]
close $in
foreach {corner scale} {slow 1.12 fast 0.88} {
  set out [open $::env(RESULTS_DIR)/6_0_eco_$corner.spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}
unset text
file delete $raw

# Report the items before the edits
foreach pin $hold_pins {
  utl::report [format "ECO before: hold slack %.4f ns at %s" [get_property [get_pins $pin] slack_min] $pin]
}
report_check_types -max_capacitance -violators
foreach pin $clock_pins {
  set slew [get_property [get_pins $pin] slew_max_rise]
  utl::report [format "ECO before: clock slew %.1f ps at %s" [expr {$slew * 1e3}] $pin]
}
report_worst_slack -min -digits 4
report_worst_slack -max -digits 4

# Remember every cell and its placement state
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Remove the fill and start the incremental route
remove_fillers
global_route -start_incremental

# Put a delay cell in front of each hold endpoint
set count 0
foreach name $hold_pins {
  incr count
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $name] \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
}

# Resize the overloaded hold buffers
foreach {name master} $resized {
  [sta::sta_to_db_inst [get_cells $name]] swapMaster [$db findMaster $master]
}

# Give each slow clock pin a buffer of its own beside the flop
set count 0
foreach name $clock_pins {
  incr count
  set location [[sta::sta_to_db_pin [get_pins $name]] getAvgXY]
  set x [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[lindex $location 2] / double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
}

# Lock every unchanged cell, so that only new and resized cells are legalized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
utl::report "ECO: [llength $changed] cells added or resized: [lmap inst $changed {$inst getName}]"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Take the wires off every net of a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend nets [$net getName]
  }
}
utl::report "ECO: [llength [lsort -unique $nets]] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the changed nets, and repair the antennas of the new wires
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# Fill, connect the supplies and write the database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::report "ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
