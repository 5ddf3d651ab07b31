# Slow-corner setup report of a kx_core database
# Reads KX_ODB, KX_SDC and KX_MODE (func or shift)
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(KX_ODB)
set kx_mode $::env(KX_MODE)
read_sdc $::env(KX_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

puts "timing: $::env(KX_MODE) mode, slow_1p08V_125C, placement parasitics, [file tail $::env(KX_ODB)]"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
