# Antenna repair on the global routes
# Repair from 70% of each limit, since detailed routing lengthens some nets beyond their global route
repair_antennas -iterations 5 -ratio_margin 30

# Repair slew and timing again. The diodes load the long nets that needed them, and their drivers are
# often the small gates at the end of a fanout tree. The diode insertion leaves the estimator with stale
# nets that only a placement estimate clears (EST-0104 otherwise), so estimate twice.
#
# Repair against higher wire capacitance than the platform's figures. A net that detours round an inner
# connection bank (1.2 mm, mostly on Metal5) extracted at twice the capacitance that these figures give,
# and the repair left its small driver at a 4.3 ns slew.
foreach {layer resistance capacitance} {
  Metal2 2.53519E-03 2.2E-04
  Metal3 1.54329E-03 2.4E-04
  Metal4 6.31424E-04 2.5E-04
  Metal5 6.84051E-04 1.7E-04
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 25 -verbose
repair_timing_helper

# Repair load again on the hold buffers, which are sized for delay: two of them drove a 400 um wire 1%
# over their limit at sign-off's slow corner
repair_design -slew_margin 30 -cap_margin 25 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize what moved and route the nets that changed
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt

# Protect what the repair moved or added, and report
repair_antennas -iterations 2 -ratio_margin 30
check_placement -verbose
global_connect
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Drop the cells' pin access before the database is written. Each incremental update during the repairs
# appends the instance pins to their access points' lists again, and how often that happens follows the
# process's memory layout, which changes with the machine and its environment. Detailed routing computes
# pin access again, so nothing later reads these lists.
set pin_access_count 1
foreach inst [[ord::get_db_block] getInsts] {
  set pin_access_count [expr {max($pin_access_count, [$inst getPinAccessIdx] + 1)}]
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    for {set idx 0} {$idx < $pin_access_count} {incr idx} {
      $master clearPinAccess $idx
    }
  }
}
utl::report "Cleared pin access $pin_access_count times per master"
