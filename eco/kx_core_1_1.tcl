# Release 1.1 netlist edits
# Sourced by flow/kx_core/eco_functional.tcl on the routed 1.0 partition. Gate names come from the 1.0
# synthesis, which repeats exactly; each gate is checked for its cell and its inputs before it is used.
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error KX 30 "ECO edits: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error KX 31 "ECO edits: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error KX 34 "ECO edits: net [$net getName] has no driver"
}

# Follow buffers back to the net that the logic drives
proc net_source {net} {
  while {[string match sg13g2_buf_* [[[net_driver_inst $net] getMaster] getName]]} {
    set net [pin_net [net_driver_inst $net] A]
  }
  return $net
}

# Check a gate's cell, and that each named input comes from the given register or gate
proc expect_gate {name pattern inputs} {
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    utl::error KX 32 "ECO edits: $name is $master, not $pattern"
  }
  dict for {pin source} $inputs {
    set net [net_source [pin_net $inst $pin]]
    if {[[net_driver_inst $net] getName] ne $source} {
      utl::error KX 33 "ECO edits: $name/$pin comes from [[net_driver_inst $net] getName], not $source"
    }
  }
  return $inst
}

# Place a new cell on the first pin that it drives, for the legalizer to move
proc add_cell {master name connections sink} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}[[$sink getInst] getLocation]
  $inst setPlacementStatus PLACED
  utl::report "ECO edits: added $master $name"
  return $inst
}

# Hold out_fp through the low nibble
# line_fp's next state is take_high ? head[64] : 0, computed by _1581_. The and3 _1197_ gives take_low,
# which never coincides with take_high, so the new next state is that value or (take_low and line_fp).
set fp_register [find_inst {u_line_tx/out_fp$_DFF_PN0_}]
set fp_next [expect_gate u_line_tx/_1581_ sg13g2_a21oi_* {}]
set take_low [expect_gate u_line_tx/_1197_ sg13g2_and3_* [dict create B {u_line_tx/started$_DFFE_PN0P_} C {u_line_tx/low_next$_DFF_PN0_}]]
if {[pin_net $fp_register D] ne [pin_net $fp_next Y]} {
  utl::error KX 35 "ECO edits: u_line_tx/_1581_ does not drive the D pin of line_fp"
}
set old_next [pin_net $fp_register D]
set new_next [odb::dbNet_create $block u_line_tx/eco_fp_next]
set d_pin [$fp_register findITerm D]
$d_pin disconnect
$d_pin connect $new_next
add_cell sg13g2_a21o_1 u_line_tx/eco_fp_hold \
  [dict create A1 [pin_net $take_low X] A2 [pin_net $fp_register Q] B1 $old_next X $new_next] $d_pin

# Read revision 0x02 from ID
# _1119_ gives the read strobe (a new command that is not a write), and _1118_ is low exactly at address
# 0x00. Bit 8 of the held read word now reads 0 and bit 9 reads 1 when ID is read.
set strobe [expect_gate u_regs/_1119_ sg13g2_nor2_* [dict create A {u_spi/cmd_write$_DFFE_PN0P_}]]
set not_id [expect_gate u_regs/_1118_ sg13g2_nand2_* [dict create A u_regs/_1117_ B u_regs/_0780_]]
expect_gate u_regs/_0780_ sg13g2_nor2_* [dict create A {u_spi/cmd_addr\[1\]$_DFFE_PN0P_} B {u_spi/cmd_addr\[0\]$_DFFE_PN0P_}]
expect_gate u_regs/_1117_ sg13g2_nor2b_* [dict create A u_regs/_1116_ B_N u_regs/_0745_]
set id_read [odb::dbNet_create $block u_regs/eco_id_strobe]
foreach bit {8 9} master {sg13g2_nor2b_1 sg13g2_or2_1} {
  set register [find_inst [format {u_regs/rd_data\[%d\]$_DFFE_PN0P_} $bit]]
  set old_next [pin_net $register D]
  set new_next [odb::dbNet_create $block u_regs/eco_id_next$bit]
  set d_pin [$register findITerm D]
  $d_pin disconnect
  $d_pin connect $new_next
  if {$bit == 8} {
    add_cell sg13g2_nor2b_1 u_regs/eco_id_read \
      [dict create A [pin_net $not_id Y] B_N [pin_net $strobe Y] Y $id_read] $d_pin
    add_cell $master u_regs/eco_id_bit8 [dict create A $id_read B_N $old_next Y $new_next] $d_pin
  } else {
    add_cell $master u_regs/eco_id_bit9 [dict create A $old_next B $id_read X $new_next] $d_pin
  }
}
