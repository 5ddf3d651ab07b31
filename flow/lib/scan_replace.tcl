# Scan flip-flop replacement on the synthesized database
# Runs between synthesis and floorplan, without constraints loaded, because scan_replace gives every
# flop a new instance and a new name, which would leave the constraints pointing at deleted cells.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
set odb $::env(RESULTS_DIR)/1_synth.odb
read_db $odb
set block [ord::get_db_block]

proc count_scan_flops {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr count }
  }
  return $count
}

# Replace once only
set before [count_scan_flops $block]
if {$before > 0} {
  utl::report "scan_replace: $before scan flip-flops present already, nothing to do"
} else {
  scan_replace

  # Give each scan flop its register's name back, so the constraints find it
  set renamed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[regexp {^(.*)_[0-9]+$} [$inst getName] -> original] && [$block findInst $original] eq "NULL"} {
      $inst rename $original
      incr renamed
    }
  }
  # Hold every flop in functional mode until stitching: enable from scan_en, scan data from its own D
  set enable [[$block findBTerm scan_en] getNet]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set sce [$inst findITerm SCE]
    set scd [$inst findITerm SCD]
    if {[$sce getNet] eq "NULL"} { $sce connect $enable }
    if {[$scd getNet] eq "NULL"} { $scd connect [[$inst findITerm D] getNet] }
  }

  set after [count_scan_flops $block]
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm SCD] eq "NULL" && ![string match "*slgcp*" [$master getName]]} { incr plain }
  }
  utl::report "scan_replace: $after scan flip-flops, $renamed renamed back, $plain sequential cells left without scan"
  write_db $odb
}
set stamp [open $::env(RESULTS_DIR)/1_3_scan_replace.ok w]
close $stamp
