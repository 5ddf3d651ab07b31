# Timing view and parasitics of the routed kx_core at one corner
# Reads KX_ODB, KX_SDC, KX_CORNER and KX_VIEWS (output folder). Run one corner per session: with several
# corners loaded, write_timing_model gives every view the slow corner's clock-to-output.
set corner $::env(KX_CORNER)
set views $::env(KX_VIEWS)
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
puts "core_views: $corner from [file tail $::env(KX_ODB)]"

# Libraries of this corner only; the SRAMs have no -40 C view, so their -55 C one stands in
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
set sram_corner [string map {m40C m55C} $corner]
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_corner.lib
}
read_db $::env(KX_ODB)

# Extract, and scale the capacitance to the corner's RC (max at slow, min at fast)
set scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set raw $views/kx_core_$corner.raw.spef
set spef $views/kx_core_$corner.spef
write_spef $raw
set in [open $raw r]
set text [read $in]
close $in
file delete $raw
set text [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
set out [open $spef w]
puts -nonewline $out $text
close $out
read_spef $spef

# Constraints of the func mode, without the pads' driving cells, which the model would count into every arc
set ::clock_tree_built 1
set kx_mode func
set kx_views 1
read_sdc $::env(KX_SDC)
read_spef $spef
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach clock {clk line_clk spi_sclk} {
  puts [format "core_views: %s mean register latency %.3f ns" $clock [mean_clock_arrival $clock]]
}

# Write the model; it would include any source latency, so set none
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name kx_core_$corner -cell_name kx_core $views/kx_core_$corner.lib
puts "core_views: wrote $views/kx_core_$corner.lib and $spef"
