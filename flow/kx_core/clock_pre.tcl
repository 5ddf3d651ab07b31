# SRAM clock pins before the tree

# Take every SRAM's clock pin off its net. The tree builder would give the SRAMs a macro tree of their
# own, clocked apart from the registers that capture their read data; clock.tcl hangs them back on the
# branch of those registers once the tree stands.
set ::kx_sram_clock [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  dict set ::kx_sram_clock [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::report "Took [dict size $::kx_sram_clock] SRAM clock pins off the clock nets"
